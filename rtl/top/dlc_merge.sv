// Four-way merge of the bank drain streams
module dlc_merge
  import dlc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // bank drain ports
  input  logic [3:0]                drain_valid,
  input  logic [3:0][KEY_WIDTH-1:0] drain_key,
  input  logic [3:0]                drain_end,
  input  logic [3:0]                drain_none,
  output logic [3:0]                ctl_drain_credit,

  // drain control
  input  logic                      drain_start,

  // run words to staging
  output logic                      run_valid,
  output logic [51:0]               run_word,
  input  logic                      run_ready,
  output logic                      merge_done
);

  localparam int FIFO_DEPTH = DRAIN_CREDITS;
  localparam int BASE_WIDTH = KEY_WIDTH - 2;

  // drain input registers
  logic [3:0]                input_valid;
  logic [3:0][KEY_WIDTH-1:0] input_key;
  logic [3:0]                input_end;
  logic [3:0]                input_none;
  logic [3:0][1:0]           input_low;

  // drain FIFOs, head at entry 0
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_valid;
  logic [3:0][FIFO_DEPTH-1:0][BASE_WIDTH-1:0] fifo_base;
  logic [3:0][FIFO_DEPTH-1:0][3:0]            fifo_page;
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_end;
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_none;
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_valid_next;
  logic [3:0][FIFO_DEPTH-1:0][BASE_WIDTH-1:0] fifo_base_next;
  logic [3:0][FIFO_DEPTH-1:0][3:0]            fifo_page_next;
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_end_next;
  logic [3:0][FIFO_DEPTH-1:0]                 fifo_none_next;
  logic [3:0]                                 fifo_placed;
  logic [3:0]                                 fifo_overflow;
  logic [3:0]                                 fifo_pop;

  // merge state
  logic                  merging;
  logic [8:0]            set_count;
  logic [3:0]            bank_done;
  logic [3:0]            bank_done_next;
  logic                  step;
  logic                  stall;
  logic                  heads_ready;
  logic [3:0]            candidate;
  logic [3:0][3:0]       less;
  logic [3:0]            is_min;
  logic                  any_candidate;
  logic                  group_hit;
  logic [BASE_WIDTH-1:0] min_base;
  logic [15:0]           min_mask;
  logic                  flush;
  logic                  emit;

  // group being built
  logic                  group_valid;
  logic [BASE_WIDTH-1:0] group_base;
  logic [15:0]           group_mask;
  logic                  group_in_set;

  // register the bank drain ports
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (drain_valid[bank]) begin
        input_key[bank] <= drain_key[bank];
        input_end[bank] <= drain_end[bank];
        input_none[bank] <= drain_none[bank];
      end
    end
  end

  // restore frame bits 1:0 from the bank index and the fold of the key
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      input_low[bank] = 2'(bank);
      for (int chunk = 0; chunk < KEY_WIDTH / 2; chunk++) begin
        input_low[bank] = input_low[bank] ^ input_key[bank][2*chunk +: 2];
      end
    end
  end

  // shift the drain FIFOs and append the new word
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < FIFO_DEPTH - 1; entry++) begin
        fifo_valid_next[bank][entry] = fifo_pop[bank] ? fifo_valid[bank][entry + 1] : fifo_valid[bank][entry];
        fifo_base_next[bank][entry] = fifo_pop[bank] ? fifo_base[bank][entry + 1] : fifo_base[bank][entry];
        fifo_page_next[bank][entry] = fifo_pop[bank] ? fifo_page[bank][entry + 1] : fifo_page[bank][entry];
        fifo_end_next[bank][entry] = fifo_pop[bank] ? fifo_end[bank][entry + 1] : fifo_end[bank][entry];
        fifo_none_next[bank][entry] = fifo_pop[bank] ? fifo_none[bank][entry + 1] : fifo_none[bank][entry];
      end
      fifo_valid_next[bank][FIFO_DEPTH-1] = fifo_pop[bank] ? 1'b0 : fifo_valid[bank][FIFO_DEPTH-1];
      fifo_base_next[bank][FIFO_DEPTH-1] = fifo_base[bank][FIFO_DEPTH-1];
      fifo_page_next[bank][FIFO_DEPTH-1] = fifo_page[bank][FIFO_DEPTH-1];
      fifo_end_next[bank][FIFO_DEPTH-1] = fifo_end[bank][FIFO_DEPTH-1];
      fifo_none_next[bank][FIFO_DEPTH-1] = fifo_none[bank][FIFO_DEPTH-1];
      fifo_overflow[bank] = input_valid[bank] & fifo_valid_next[bank][FIFO_DEPTH-1];
      fifo_placed[bank] = ~input_valid[bank];
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (!fifo_placed[bank] && !fifo_valid_next[bank][entry]) begin
          fifo_valid_next[bank][entry] = 1'b1;
          fifo_base_next[bank][entry] = input_key[bank][KEY_WIDTH-1:2];
          fifo_page_next[bank][entry] = {input_key[bank][1:0], input_low[bank]};
          fifo_end_next[bank][entry] = input_end[bank];
          fifo_none_next[bank][entry] = input_none[bank];
          fifo_placed[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
    end else begin
      fifo_valid <= fifo_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fifo_base <= fifo_base_next;
    fifo_page <= fifo_page_next;
    fifo_end <= fifo_end_next;
    fifo_none <= fifo_none_next;
  end

  // return one credit per word taken off a FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_drain_credit <= '0;
    end else begin
      ctl_drain_credit <= fifo_pop;
    end
  end

  // wait until every bank still in the set shows its head
  assign stall = run_valid & ~run_ready;

  always_comb begin
    heads_ready = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      candidate[bank] = ~bank_done[bank] & fifo_valid[bank][0] & ~fifo_none[bank][0];
      if (!bank_done[bank] && !fifo_valid[bank][0]) begin
        heads_ready = 1'b0;
      end
    end
    any_candidate = |candidate;
    step = merging & ~set_count[8] & heads_ready & ~stall;
  end

  // compare the head bases pairwise
  always_comb begin
    less = '0;
    for (int row = 0; row < 4; row++) begin
      for (int column = row + 1; column < 4; column++) begin
        less[row][column] = fifo_base[row][0] < fifo_base[column][0];
        less[column][row] = ~less[row][column] & (fifo_base[row][0] != fifo_base[column][0]);
      end
    end
  end

  // pop every head that holds the lowest base, and every lone end word
  always_comb begin
    min_base = '0;
    min_mask = '0;
    for (int bank = 0; bank < 4; bank++) begin
      is_min[bank] = candidate[bank];
      for (int other = 0; other < 4; other++) begin
        if (other != bank && candidate[other] && less[other][bank]) begin
          is_min[bank] = 1'b0;
        end
      end
      if (is_min[bank]) begin
        min_base = min_base | fifo_base[bank][0];
        min_mask = min_mask | (16'd1 << fifo_page[bank][0]);
      end
      fifo_pop[bank] = step & (is_min[bank] | (~bank_done[bank] & fifo_valid[bank][0] & fifo_none[bank][0]));
    end

    // Compare the group with the lowest base once, since every popped head holds that base.
    // Without a candidate the result is not used.
    group_hit = group_valid & (min_base == group_base);
  end

  // finish the set once every bank has popped its end word
  always_comb begin
    bank_done_next = bank_done;
    for (int bank = 0; bank < 4; bank++) begin
      if (fifo_pop[bank] && fifo_end[bank][0]) begin
        bank_done_next[bank] = 1'b1;
      end
    end
  end

  // emit the group when a new base starts, and the last group after set 255
  assign flush = merging & set_count[8] & group_valid & ~stall;
  assign emit = (step & any_candidate & ~group_hit & group_valid) | flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      merging <= 1'b0;
      merge_done <= 1'b0;
      set_count <= '0;
      bank_done <= '0;
      group_valid <= 1'b0;
      group_in_set <= 1'b0;
      run_valid <= 1'b0;
    end else if (drain_start) begin
      merging <= 1'b1;
      merge_done <= 1'b0;
      set_count <= '0;
      bank_done <= '0;
      group_valid <= 1'b0;
      group_in_set <= 1'b0;
    end else begin
      if (step) begin
        if (&bank_done_next) begin
          bank_done <= '0;
          set_count <= set_count + 9'd1;
          group_in_set <= 1'b0;
        end else begin
          bank_done <= bank_done_next;
        end
        if (any_candidate && !group_hit) begin
          group_valid <= 1'b1;
          group_in_set <= ~(&bank_done_next);
        end
      end
      if (flush) begin
        group_valid <= 1'b0;
      end
      if (emit) begin
        run_valid <= 1'b1;
      end else if (run_ready) begin
        run_valid <= 1'b0;
      end
      if (merging && set_count[8] && !group_valid && !run_valid) begin
        merging <= 1'b0;
        merge_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      run_word <= {group_base, group_mask};
    end
    if (step && any_candidate) begin
      if (group_hit) begin
        group_mask <= group_mask | min_mask;
      end else begin
        group_base <= min_base;
        group_mask <= min_mask;
      end
    end
  end

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the FIFOs, the drain window and the ascending bases within a set
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (fifo_overflow == '0);
      assert (!(input_valid != '0 && !merging));
      assert (!(step && any_candidate && !group_hit && group_valid && group_in_set && min_base <= group_base));
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(fifo_valid[bank][0] && fifo_none[bank][0] && !fifo_end[bank][0]));
      end
    end
  end

endmodule
