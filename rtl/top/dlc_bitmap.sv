// Region bitmap
module dlc_bitmap
  import dlc_pkg::*;
#(
  parameter int FILTER_DEPTH = 16,
  parameter int PENDING_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // bank spill ports
  input  logic [3:0]                   spill_valid,
  input  logic [3:0][REGION_WIDTH-1:0] spill_region,
  input  logic [3:0]                   spill_slot,
  output logic [3:0]                   ctl_spill_credit,

  // drain control
  input  logic                         drain_start,
  input  logic                         drain_slot,

  // landed spills and counts
  output logic [2:0]                   bitmap_landed0,
  output logic [2:0]                   bitmap_landed1,
  output logic [2:0]                   bitmap_above_64g,
  output logic [2:0]                   bitmap_spills,
  output logic                         bitmap_init_done,

  // region words
  output logic                         region_valid,
  output logic [14:0]                  region_index,
  input  logic                         region_ready,
  output logic                         walk_done
);

  localparam int QUEUE_DEPTH = SPILL_CREDITS;
  localparam int ABSORB_DEPTH = 4;
  localparam int FILTER_INDEX = $clog2(FILTER_DEPTH);
  localparam logic [63:0] SLOT0_BITS = {32{2'b01}};
  localparam logic [63:0] SLOT1_BITS = {32{2'b10}};

  // E11 spill registers
  logic [3:0]                   input_valid;
  logic [3:0][14:0]             input_region;
  logic [3:0]                   input_slot;
  logic [3:0]                   input_above;

  // per-bank spill queues, head at entry 0
  logic [3:0][QUEUE_DEPTH-1:0]       queue_valid;
  logic [3:0][QUEUE_DEPTH-1:0][14:0] queue_region;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_above;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_slot;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_valid_next;
  logic [3:0][QUEUE_DEPTH-1:0][14:0] queue_region_next;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_above_next;
  logic [3:0][QUEUE_DEPTH-1:0]       queue_slot_next;
  logic [3:0]                        queue_pop;
  logic [3:0]                        queue_overflow;
  logic [3:0]                        queue_placed;

  // recent-region filter
  logic [1:0][FILTER_DEPTH-1:0]       filter_valid;
  logic [1:0][FILTER_DEPTH-1:0][14:0] filter_region;
  logic [1:0][FILTER_INDEX-1:0]       filter_pointer;
  logic [3:0]                         head_hit;
  logic [3:0]                         head_new;
  logic [3:0][3:0]                    head_same;
  logic [3:0]                         head_order;
  logic [3:0]                         head_repeat;
  logic [3:0]                         candidate_drop;
  logic [3:0]                         candidate_take;
  logic [1:0]                         take_rotate;
  logic                               take_first;
  logic                               take_second;
  logic [1:0]                         first_bank;
  logic [1:0]                         second_bank;
  logic [1:0]                         bank_index;
  logic [1:0]                         take_position [4];
  logic [14:0]                        first_region;
  logic [14:0]                        second_region;
  logic                               first_slot;
  logic                               second_slot;

  // absorb queue between the filter and the pending writes
  logic [ABSORB_DEPTH-1:0]         absorb_valid;
  logic [ABSORB_DEPTH-1:0][14:0]   absorb_region;
  logic [ABSORB_DEPTH-1:0]         absorb_slot;
  logic [ABSORB_DEPTH-1:0]         absorb_valid_shifted;
  logic [ABSORB_DEPTH-1:0][14:0]   absorb_region_shifted;
  logic [ABSORB_DEPTH-1:0]         absorb_slot_shifted;
  logic [ABSORB_DEPTH-1:0]         absorb_first_here;
  logic [ABSORB_DEPTH-1:0]         absorb_second_here;
  logic [1:0]                      absorb_pop_count;
  logic                            absorb_room_one;
  logic                            absorb_room_two;

  // spills A and B at the absorb queue head
  logic [1:0]  bank_a;
  logic [1:0]  bank_b;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [63:0] bit_a;
  logic [63:0] bit_b;
  logic        accept_a;
  logic        accept_b;
  logic        same_word_ab;

  // pending read-modify-writes per SRAM, head at entry 0
  logic [3:0][PENDING_DEPTH-1:0]       pending_valid;
  logic [3:0][PENDING_DEPTH-1:0][7:0]  pending_address;
  logic [3:0][PENDING_DEPTH-1:0][63:0] pending_mask;
  logic [3:0][PENDING_DEPTH-1:0]       pending_walk;
  logic [3:0][PENDING_DEPTH-1:0]       pending_valid_next;
  logic [3:0][PENDING_DEPTH-1:0][7:0]  pending_address_next;
  logic [3:0][PENDING_DEPTH-1:0][63:0] pending_mask_next;
  logic [3:0][PENDING_DEPTH-1:0]       pending_walk_next;
  logic [3:0][PENDING_DEPTH-1:0]       match_a;
  logic [3:0][PENDING_DEPTH-1:0]       match_b;
  logic [3:0][PENDING_DEPTH-1:0]       match_walk;
  logic [3:0][PENDING_DEPTH-1:0]       walk_behind;
  logic [3:0]                          pending_full;
  logic [3:0]                          room_a;
  logic [3:0]                          room_b;
  logic [3:0]                          room_walk;
  logic [3:0]                          insert_valid;
  logic [3:0][7:0]                     insert_address;
  logic [3:0][63:0]                    insert_mask;
  logic [3:0]                          insert_walk;
  logic [3:0][PENDING_DEPTH-1:0]       insert_match;
  logic [3:0]                          pending_overflow;
  logic [3:0][PENDING_DEPTH-1:0]       pending_shifted_match;
  logic [3:0]                          pending_placed;

  // SRAM engines
  logic [3:0]        engine_start;
  logic [3:0]        engine_write;
  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [3:0][63:0]  ram_write_data;
  logic [3:0][63:0]  ram_read_data;
  logic [3:0][63:0]  merged_word;
  logic [3:0][31:0]  captured_bits;
  logic [63:0]       walk_clear;

  // reset clear
  logic [8:0] init_count;
  logic       init_active;

  // region walk
  logic        walk_running;
  logic        walk_slot;
  logic [10:0] walk_pointer;
  logic [1:0]  walk_bank;
  logic [7:0]  walk_address;
  logic        walk_want;
  logic        walk_go;
  logic        walk_force;
  logic [2:0]  walk_wait;
  logic [3:0][1:0] walk_outstanding;

  // walk results per SRAM
  logic [3:0][1:0]        result_valid;
  logic [3:0][1:0][31:0]  result_bits;
  logic [3:0][1:0]        result_valid_next;
  logic [3:0][1:0][31:0]  result_bits_next;
  logic [3:0]                         result_push;
  logic [3:0]                         result_pop;
  logic [3:0]                         result_overflow;

  // region emitter
  logic [10:0] emit_pointer;
  logic [9:0]  emit_word;
  logic [31:0] emit_bits;
  logic [31:0] emit_bits_after;
  logic [4:0]  emit_first;
  logic        emit_now;
  logic        emit_load;
  logic [1:0]  emit_bank;
  logic        output_free;

  // landed counts
  logic [2:0] landed_count0;
  logic [2:0] landed_count1;
  logic [2:0] above_count;
  logic [2:0] spill_count;

  // register the bank spill ports
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= spill_valid;
    end
  end

  // Keep only the 15 region bits inside 64 GB and one flag for the bits above, which
  // nothing reads one by one.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (spill_valid[bank]) begin
        input_region[bank] <= spill_region[bank][14:0];
        input_above[bank] <= |spill_region[bank][REGION_WIDTH-1:15];
        input_slot[bank] <= spill_slot[bank];
      end
    end
  end

  // shift the spill queues and append the new spill
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin
        queue_valid_next[bank][entry] = queue_pop[bank] ? queue_valid[bank][entry + 1] : queue_valid[bank][entry];
        queue_region_next[bank][entry] = queue_pop[bank] ? queue_region[bank][entry + 1] : queue_region[bank][entry];
        queue_above_next[bank][entry] = queue_pop[bank] ? queue_above[bank][entry + 1] : queue_above[bank][entry];
        queue_slot_next[bank][entry] = queue_pop[bank] ? queue_slot[bank][entry + 1] : queue_slot[bank][entry];
      end
      queue_valid_next[bank][QUEUE_DEPTH-1] = queue_pop[bank] ? 1'b0 : queue_valid[bank][QUEUE_DEPTH-1];
      queue_region_next[bank][QUEUE_DEPTH-1] = queue_region[bank][QUEUE_DEPTH-1];
      queue_above_next[bank][QUEUE_DEPTH-1] = queue_above[bank][QUEUE_DEPTH-1];
      queue_slot_next[bank][QUEUE_DEPTH-1] = queue_slot[bank][QUEUE_DEPTH-1];
      queue_overflow[bank] = input_valid[bank] & queue_valid_next[bank][QUEUE_DEPTH-1];
      queue_placed[bank] = ~input_valid[bank];
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (!queue_placed[bank] && !queue_valid_next[bank][entry]) begin
          queue_valid_next[bank][entry] = 1'b1;
          queue_region_next[bank][entry] = input_region[bank];
          queue_above_next[bank][entry] = input_above[bank];
          queue_slot_next[bank][entry] = input_slot[bank];
          queue_placed[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_region <= queue_region_next;
    queue_above <= queue_above_next;
    queue_slot <= queue_slot_next;
  end

  // return one credit per spill taken off a queue
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_spill_credit <= '0;
    end else begin
      ctl_spill_credit <= queue_pop;
    end
  end

  // compare every queue head with the filter of its slot
  // Each bank can send a spill in every cycle, and most are repeats, so every head is
  // judged in every cycle and only new regions wait for the two absorb places.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_hit[bank] = 1'b0;
      for (int entry = 0; entry < FILTER_DEPTH; entry++) begin
        if (filter_valid[queue_slot[bank][0]][entry] && filter_region[queue_slot[bank][0]][entry] == queue_region[bank][0]) begin
          head_hit[bank] = 1'b1;
        end
      end
      head_new[bank] = queue_valid[bank][0] & ~queue_above[bank][0] & ~head_hit[bank];
    end
  end

  // find heads that repeat another new head
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int other = 0; other < 4; other++) begin
        head_same[bank][other] = (queue_slot[bank][0] == queue_slot[other][0])
                               && (queue_region[bank][0] == queue_region[other][0]);
      end
    end
  end

  // Hold a head that repeats a new head ahead of it in this cycle's order. That head
  // enters the filter when it is taken, so the repeat drops a cycle later. Each bit is
  // written at a constant index, so that no reader of the RTL sees a loop through it.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      take_position[bank] = 2'(bank) - take_rotate;
    end
    for (int bank = 0; bank < 4; bank++) begin
      head_repeat[bank] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (head_new[other] && head_same[bank][other] && (take_position[other] < take_position[bank])) begin
          head_repeat[bank] = 1'b1;
        end
      end
    end
    head_order = head_new & ~head_repeat;
  end

  // take up to two new regions, starting at a rotating bank
  assign absorb_room_one = ~absorb_valid[ABSORB_DEPTH-1];
  assign absorb_room_two = ~absorb_valid[ABSORB_DEPTH-2];

  always_comb begin
    take_first = 1'b0;
    take_second = 1'b0;
    first_bank = '0;
    second_bank = '0;
    for (int offset = 0; offset < 4; offset++) begin
      bank_index = take_rotate + 2'(offset);
      if (head_order[bank_index]) begin
        if (!take_first) begin
          take_first = absorb_room_one;
          first_bank = bank_index;
        end else if (!take_second) begin
          take_second = absorb_room_two;
          second_bank = bank_index;
        end
      end
    end
    first_region = queue_region[first_bank][0];
    first_slot = queue_slot[first_bank][0];
    second_region = queue_region[second_bank][0];
    second_slot = queue_slot[second_bank][0];
  end

  // drop heads above 64 GB and heads that hit the filter
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      candidate_drop[bank] = queue_valid[bank][0] & (queue_above[bank][0] | head_hit[bank]);
      candidate_take[bank] = 1'b0;
    end
    if (take_first) begin
      candidate_take[first_bank] = 1'b1;
    end
    if (take_second) begin
      candidate_take[second_bank] = 1'b1;
    end
  end

  assign queue_pop = candidate_drop | candidate_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_rotate <= '0;
    end else begin
      take_rotate <= take_rotate + 2'd1;
    end
  end

  // insert taken regions into the filter of their slot
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid <= '0;
      filter_pointer <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (take_first && first_slot == slot[0]) begin
          filter_valid[slot][filter_pointer[slot]] <= 1'b1;
          filter_region[slot][filter_pointer[slot]] <= first_region;
          if (take_second && second_slot == slot[0]) begin
            filter_valid[slot][filter_pointer[slot] + FILTER_INDEX'(1)] <= 1'b1;
            filter_region[slot][filter_pointer[slot] + FILTER_INDEX'(1)] <= second_region;
            filter_pointer[slot] <= filter_pointer[slot] + FILTER_INDEX'(2);
          end else begin
            filter_pointer[slot] <= filter_pointer[slot] + FILTER_INDEX'(1);
          end
        end else if (take_second && second_slot == slot[0]) begin
          filter_valid[slot][filter_pointer[slot]] <= 1'b1;
          filter_region[slot][filter_pointer[slot]] <= second_region;
          filter_pointer[slot] <= filter_pointer[slot] + FILTER_INDEX'(1);
        end
      end

      // forget the drained slot's regions
      if (drain_start) begin
        filter_valid[drain_slot] <= '0;
      end
    end
  end

  // shift the absorb queue by the spills absorbed
  assign absorb_pop_count = {1'b0, accept_a} + {1'b0, accept_b};

  always_comb begin
    case (absorb_pop_count)
      2'd1: begin
        absorb_valid_shifted = absorb_valid >> 1;
        absorb_region_shifted = absorb_region >> 15;
        absorb_slot_shifted = absorb_slot >> 1;
      end
      2'd2: begin
        absorb_valid_shifted = absorb_valid >> 2;
        absorb_region_shifted = absorb_region >> 30;
        absorb_slot_shifted = absorb_slot >> 2;
      end
      default: begin
        absorb_valid_shifted = absorb_valid;
        absorb_region_shifted = absorb_region;
        absorb_slot_shifted = absorb_slot;
      end
    endcase
    absorb_first_here = ~absorb_valid_shifted & {absorb_valid_shifted[ABSORB_DEPTH-2:0], 1'b1};
    absorb_second_here = {absorb_first_here[ABSORB_DEPTH-2:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      absorb_valid <= '0;
    end else begin
      absorb_valid <= absorb_valid_shifted
                    | (take_first || take_second ? absorb_first_here : '0)
                    | (take_first && take_second ? absorb_second_here : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ABSORB_DEPTH; entry++) begin
      if (take_first && absorb_first_here[entry]) begin
        absorb_region[entry] <= first_region;
        absorb_slot[entry] <= first_slot;
      end else if (take_second && (take_first ? absorb_second_here[entry] : absorb_first_here[entry])) begin
        absorb_region[entry] <= second_region;
        absorb_slot[entry] <= second_slot;
      end else begin
        absorb_region[entry] <= absorb_region_shifted[entry];
        absorb_slot[entry] <= absorb_slot_shifted[entry];
      end
    end
  end

  // split the region into SRAM, address and bit
  assign bank_a = absorb_region[0][6:5];
  assign bank_b = absorb_region[1][6:5];
  assign address_a = absorb_region[0][14:7];
  assign address_b = absorb_region[1][14:7];
  assign bit_a = 64'd1 << {absorb_region[0][4:0], absorb_slot[0]};
  assign bit_b = 64'd1 << {absorb_region[1][4:0], absorb_slot[1]};
  assign walk_bank = walk_pointer[1:0];
  assign walk_address = walk_pointer[9:2];

  // look up the pending writes of every SRAM
  // The head being written is frozen, so a later spill to its word opens a new entry.
  // A walk word merges only into an entry with no walk word behind it, so that each
  // SRAM writes its walk words, and queues their results, in walk order.
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      walk_behind[ram][PENDING_DEPTH-1] = 1'b0;
      for (int entry = PENDING_DEPTH - 2; entry >= 0; entry--) begin
        walk_behind[ram][entry] = walk_behind[ram][entry + 1]
                                | (pending_valid[ram][entry + 1] & pending_walk[ram][entry + 1]);
      end
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        match_a[ram][entry] = pending_valid[ram][entry] && pending_address[ram][entry] == address_a && !(entry == 0 && engine_write[ram]);
        match_b[ram][entry] = pending_valid[ram][entry] && pending_address[ram][entry] == address_b && !(entry == 0 && engine_write[ram]);
        match_walk[ram][entry] = pending_valid[ram][entry] && pending_address[ram][entry] == walk_address && !(entry == 0 && engine_write[ram])
                               && !walk_behind[ram][entry];
      end
      pending_full[ram] = pending_valid[ram][PENDING_DEPTH-1];
      room_a[ram] = (|match_a[ram]) | ~pending_full[ram];
      room_b[ram] = (|match_b[ram]) | ~pending_full[ram];
      room_walk[ram] = (|match_walk[ram]) | ~pending_full[ram];
    end
  end

  // absorb up to two spills and one walk word
  // A waiting walk word takes its SRAM's insert port after six refused cycles.
  assign walk_want = walk_running & ~walk_pointer[10] & (walk_outstanding[walk_bank] != 2'd2);
  assign walk_force = walk_wait == 3'd6;
  assign same_word_ab = bank_b == bank_a && address_b == address_a;

  always_comb begin
    accept_a = absorb_valid[0] && room_a[bank_a] && !(walk_want && walk_force && walk_bank == bank_a);
    accept_b = accept_a && absorb_valid[1]
             && (same_word_ab || (bank_b != bank_a && room_b[bank_b] && !(walk_want && walk_force && walk_bank == bank_b)));
    walk_go = walk_want && room_walk[walk_bank]
            && !(accept_a && bank_a == walk_bank)
            && !(accept_b && bank_b == walk_bank);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_wait <= '0;
    end else if (walk_want && !walk_go && !walk_force) begin
      walk_wait <= walk_wait + 3'd1;
    end else if (!walk_want || walk_go) begin
      walk_wait <= '0;
    end
  end

  // route the inserts to their SRAM
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      insert_valid[ram] = 1'b0;
      insert_address[ram] = address_a;
      insert_mask[ram] = '0;
      insert_walk[ram] = 1'b0;
      insert_match[ram] = match_a[ram];
      if (accept_a && bank_a == 2'(ram)) begin
        insert_valid[ram] = 1'b1;
        insert_mask[ram] = insert_mask[ram] | bit_a;
      end
      if (accept_b && bank_b == 2'(ram)) begin
        insert_valid[ram] = 1'b1;
        insert_address[ram] = address_b;
        insert_mask[ram] = insert_mask[ram] | bit_b;
        insert_match[ram] = match_b[ram];
      end
      if (walk_go && walk_bank == 2'(ram)) begin
        insert_valid[ram] = 1'b1;
        insert_address[ram] = walk_address;
        insert_walk[ram] = 1'b1;
        insert_match[ram] = match_walk[ram];
      end
    end
  end

  // update the pending writes: pop the written head, merge or append the insert
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      for (int entry = 0; entry < PENDING_DEPTH - 1; entry++) begin
        pending_valid_next[ram][entry] = engine_write[ram] ? pending_valid[ram][entry + 1] : pending_valid[ram][entry];
        pending_address_next[ram][entry] = engine_write[ram] ? pending_address[ram][entry + 1] : pending_address[ram][entry];
        pending_mask_next[ram][entry] = engine_write[ram] ? pending_mask[ram][entry + 1] : pending_mask[ram][entry];
        pending_walk_next[ram][entry] = engine_write[ram] ? pending_walk[ram][entry + 1] : pending_walk[ram][entry];
        pending_shifted_match[ram][entry] = engine_write[ram] ? insert_match[ram][entry + 1] : insert_match[ram][entry];
      end
      pending_valid_next[ram][PENDING_DEPTH-1] = engine_write[ram] ? 1'b0 : pending_valid[ram][PENDING_DEPTH-1];
      pending_address_next[ram][PENDING_DEPTH-1] = pending_address[ram][PENDING_DEPTH-1];
      pending_mask_next[ram][PENDING_DEPTH-1] = pending_mask[ram][PENDING_DEPTH-1];
      pending_walk_next[ram][PENDING_DEPTH-1] = pending_walk[ram][PENDING_DEPTH-1];
      pending_shifted_match[ram][PENDING_DEPTH-1] = engine_write[ram] ? 1'b0 : insert_match[ram][PENDING_DEPTH-1];

      // merge into the matching entry
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        if (insert_valid[ram] && pending_shifted_match[ram][entry]) begin
          pending_mask_next[ram][entry] = pending_mask_next[ram][entry] | insert_mask[ram];
          pending_walk_next[ram][entry] = pending_walk_next[ram][entry] | insert_walk[ram];
        end
      end

      // append at the first free entry
      pending_placed[ram] = |pending_shifted_match[ram];
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        if (insert_valid[ram] && !pending_placed[ram] && !pending_valid_next[ram][entry]) begin
          pending_valid_next[ram][entry] = 1'b1;
          pending_address_next[ram][entry] = insert_address[ram];
          pending_mask_next[ram][entry] = insert_mask[ram];
          pending_walk_next[ram][entry] = insert_walk[ram];
          pending_placed[ram] = 1'b1;
        end
      end
      pending_overflow[ram] = insert_valid[ram] & ~pending_placed[ram];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= pending_address_next;
    pending_mask <= pending_mask_next;
    pending_walk <= pending_walk_next;
  end

  // clear every word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_active = ~init_count[8];
  assign bitmap_init_done = init_count[8];

  // read the head word, then write it back one cycle later
  // The write data is formed from the SRAM output in the write cycle itself.
  assign walk_clear = walk_slot ? SLOT1_BITS : SLOT0_BITS;

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      engine_start[ram] = ~init_active & ~engine_write[ram] & pending_valid[ram][0];
      merged_word[ram] = ram_read_data[ram] | pending_mask[ram][0];
      for (int pair = 0; pair < 32; pair++) begin
        captured_bits[ram][pair] = merged_word[ram][2*pair + int'(walk_slot)];
      end
      ram_enable[ram] = init_active | engine_start[ram] | engine_write[ram];
      ram_write[ram] = init_active | engine_write[ram];
      ram_address[ram] = init_active ? init_count[7:0] : pending_address[ram][0];
      if (init_active) begin
        ram_write_data[ram] = '0;
      end else if (pending_walk[ram][0]) begin
        ram_write_data[ram] = merged_word[ram] & ~walk_clear;
      end else begin
        ram_write_data[ram] = merged_word[ram];
      end
      result_push[ram] = engine_write[ram] & pending_walk[ram][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_write <= '0;
    end else begin
      engine_write <= engine_start;
    end
  end

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    dlc_ram_sp u_ram (
      .clk          (clk),
      .enable       (ram_enable[ram]),
      .write_enable (ram_write[ram]),
      .address      (ram_address[ram]),
      .write_data   (ram_write_data[ram]),
      .read_data    (ram_read_data[ram])
    );
  end

  // start the walk of the drained slot
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_running <= 1'b0;
      walk_done <= 1'b0;
      walk_pointer <= '0;
      walk_slot <= 1'b0;
    end else if (drain_start) begin
      walk_running <= 1'b1;
      walk_done <= 1'b0;
      walk_pointer <= '0;
      walk_slot <= drain_slot;
    end else begin
      if (walk_go) begin
        walk_pointer <= walk_pointer + 11'd1;
      end
      if (walk_running && emit_pointer[10] && emit_bits == '0 && !region_valid) begin
        walk_running <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // count walk words per SRAM until the emitter takes their result
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_outstanding <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        walk_outstanding[ram] <= walk_outstanding[ram]
                               + 2'(walk_go && walk_bank == 2'(ram))
                               - 2'(result_pop[ram]);
      end
    end
  end

  // queue the captured bits of each walked word
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      result_valid_next[ram] = result_pop[ram] ? {1'b0, result_valid[ram][1]} : result_valid[ram];
      result_bits_next[ram][0] = result_pop[ram] ? result_bits[ram][1] : result_bits[ram][0];
      result_bits_next[ram][1] = result_bits[ram][1];
      result_overflow[ram] = result_push[ram] & result_valid_next[ram][1];
      if (result_push[ram] && !result_valid_next[ram][0]) begin
        result_valid_next[ram][0] = 1'b1;
        result_bits_next[ram][0] = captured_bits[ram];
      end else if (result_push[ram]) begin
        result_valid_next[ram][1] = 1'b1;
        result_bits_next[ram][1] = captured_bits[ram];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= result_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    result_bits <= result_bits_next;
  end

  // find the lowest set region of the current word
  always_comb begin
    emit_first = '0;
    for (int pair = 31; pair >= 0; pair--) begin
      if (emit_bits[pair]) begin
        emit_first = 5'(pair);
      end
    end
  end

  // emit one region per cycle, and load the next word in ascending order
  assign output_free = ~region_valid | region_ready;
  assign emit_now = (|emit_bits) & output_free;
  assign emit_bits_after = emit_now ? emit_bits & ~(32'd1 << emit_first) : emit_bits;
  assign emit_bank = emit_pointer[1:0];
  assign emit_load = walk_running & ~emit_pointer[10] & (emit_bits_after == '0) & result_valid[emit_bank][0];

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      result_pop[ram] = emit_load && emit_bank == 2'(ram);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_pointer <= '0;
      emit_bits <= '0;
      region_valid <= 1'b0;
    end else begin
      if (drain_start) begin
        emit_pointer <= '0;
      end else if (emit_load) begin
        emit_pointer <= emit_pointer + 11'd1;
      end
      if (emit_load) begin
        emit_bits <= result_bits[emit_bank][0];
      end else begin
        emit_bits <= emit_bits_after;
      end
      if (emit_now) begin
        region_valid <= 1'b1;
      end else if (region_ready) begin
        region_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      emit_word <= emit_pointer[9:0];
    end
    if (emit_now) begin
      region_index <= {emit_word, emit_first};
    end
  end

  // count landed, dropped and arriving spills
  always_comb begin
    landed_count0 = '0;
    landed_count1 = '0;
    above_count = '0;
    spill_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      landed_count0 = landed_count0 + 3'(candidate_drop[bank] && !queue_slot[bank][0]);
      landed_count1 = landed_count1 + 3'(candidate_drop[bank] & queue_slot[bank][0]);
      above_count = above_count + 3'(queue_valid[bank][0] & queue_above[bank][0]);
      spill_count = spill_count + 3'(input_valid[bank]);
    end
    landed_count0 = landed_count0 + 3'(accept_a && !absorb_slot[0]) + 3'(accept_b && !absorb_slot[1]);
    landed_count1 = landed_count1 + 3'(accept_a & absorb_slot[0]) + 3'(accept_b & absorb_slot[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bitmap_landed0 <= '0;
      bitmap_landed1 <= '0;
      bitmap_above_64g <= '0;
      bitmap_spills <= '0;
    end else begin
      bitmap_landed0 <= landed_count0;
      bitmap_landed1 <= landed_count1;
      bitmap_above_64g <= above_count;
      bitmap_spills <= spill_count;
    end
  end

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the queues and the ordering that the walk relies on
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (queue_overflow == '0);
      assert (pending_overflow == '0);
      assert (result_overflow == '0);
      assert (!(init_active && input_valid != '0));
      assert (!(drain_start && walk_running));
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(walk_running && input_valid[bank] && input_slot[bank] == walk_slot));
      end
    end
  end

endmodule
