// Combining buffer
module dlc_combine_buf
  import dlc_pkg::*;
#(
  parameter int DEPTH = COMBINE_DEPTH
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   lane_valid,
  input  logic [31:0]  lane_set,
  input  logic [119:0] lane_tag,
  input  logic [3:0]   lane_slot,
  input  logic [2:0]   lane_count,
  output logic [6:0]   free_count,
  output logic [6:0]   occupancy,
  output logic         even_valid,
  output logic [6:0]   even_word,
  output logic [29:0]  even_tag,
  output logic         even_slot,
  input  logic         even_take,
  output logic         odd_valid,
  output logic [6:0]   odd_word,
  output logic [29:0]  odd_tag,
  output logic         odd_slot,
  input  logic         odd_take,
  output logic [2:0]   drop_count,
  output logic [2:0]   drop_slot0,
  output logic [2:0]   drop_slot1,
  output logic [1:0]   freed_count
);

  localparam int INDEX_WIDTH = index_width(DEPTH);

  // bits of an index into depth entries
  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  // rotate a one-hot slot pointer forward round the ring
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input int step);
    logic [DEPTH-1:0] moved;
    for (int e = 0; e < DEPTH; e++) begin
      moved[(e + step) % DEPTH] = pointer[e];
    end
    return moved;
  endfunction

  // keep the lowest set bit
  function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] below;
    below = request;
    for (int distance = 1; distance < DEPTH; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return request & ~(below << 1);
  endfunction

  // Entry layout: set index in 38:31, tag in 30:1, round slot in 0.
  logic [38:0]            entry_key [DEPTH];
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_odd;
  logic [1:0]             tail_column;
  logic [DEPTH-1:0]       tail_pointer;
  logic [DEPTH-1:0]       head_pointer;
  logic [INDEX_WIDTH-1:0] head_index;
  logic [DEPTH-1:0]       head_onward;
  logic [6:0]             occupied;

  logic [38:0]      lane_key [4];
  logic [DEPTH-1:0] match [4];
  logic [3:0]       buffer_match;
  logic [3:0]       drop;
  logic [3:0]       keep;
  logic [1:0]       keep_position [4];
  logic [2:0]       keep_count;
  logic [38:0]      column_key [4];
  logic [3:0]       position_valid;
  logic [DEPTH-1:0] slot_select [4];
  logic [DEPTH-1:0] data_write;
  logic [DEPTH-1:0] valid_write;

  logic [DEPTH-1:0] even_request;
  logic [DEPTH-1:0] odd_request;
  logic [DEPTH-1:0] even_grant;
  logic [DEPTH-1:0] odd_grant;
  logic [38:0]      even_key;
  logic [38:0]      odd_key;

  logic             head_free_0;
  logic             head_free_1;
  logic [1:0]       advance;
  logic [INDEX_WIDTH-1:0] head_index_next;
  logic [6:0]       occupied_base;
  logic [6:0]       occupied_next;

  // gather the lane keys
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_key[l] = {lane_set[8*l +: 8], lane_tag[30*l +: 30], lane_slot[l]};
    end
  end

  // compare every lane with every waiting entry
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        match[l][e] = entry_valid[e] && (entry_key[e] == lane_key[l]);
      end
      buffer_match[l] = |match[l];
    end
  end

  // drop repeats of waiting entries and of lower lanes
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drop[l] = lane_valid[l] && buffer_match[l];
      for (int i = 0; i < l; i++) begin
        if (lane_valid[i] && (lane_key[i] == lane_key[l])) begin
          drop[l] = lane_valid[l];
        end
      end
    end
  end

  assign keep = lane_valid & ~drop;

  // pack the kept lanes in lane order
  always_comb begin
    keep_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      keep_position[l] = keep_count[1:0];
      keep_count = keep_count + {2'b00, keep[l]};
    end
  end

  // Steer each kept lane to the column of its slot, the column being the slot index mod 4.
  // Every entry then loads from one fixed column, so DEPTH must be a multiple of 4.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_key[j] = '0;
      for (int l = 0; l < 4; l++) begin
        if (keep[l] && ((tail_column + keep_position[l]) == j[1:0])) begin
          column_key[j] = column_key[j] | lane_key[l];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      position_valid[k] = 3'(k) < keep_count;
    end
  end

  // Data goes into the first lane_count slots from the tail whether or not a lane was
  // dropped, so the wide write enables come from registers. Only the valid bits wait for
  // the compare. Those slots are free because occupancy plus the hash stage never exceeds DEPTH.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_select[k] = rotate(tail_pointer, k);
    end
    data_write = '0;
    valid_write = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < lane_count) begin
        data_write = data_write | slot_select[k];
      end
      if (position_valid[k]) begin
        valid_write = valid_write | slot_select[k];
      end
    end
  end

  // pick the oldest even and odd entries from the head onward
  assign even_request = entry_valid & ~entry_odd;
  assign odd_request = entry_valid & entry_odd;

  always_comb begin
    if (|(even_request & head_onward)) begin
      even_grant = first_one(even_request & head_onward);
    end else begin
      even_grant = first_one(even_request);
    end
    if (|(odd_request & head_onward)) begin
      odd_grant = first_one(odd_request & head_onward);
    end else begin
      odd_grant = first_one(odd_request);
    end
  end

  // read the granted entries
  always_comb begin
    even_key = '0;
    odd_key = '0;
    for (int e = 0; e < DEPTH; e++) begin
      even_key = even_key | ({39{even_grant[e]}} & entry_key[e]);
      odd_key = odd_key | ({39{odd_grant[e]}} & entry_key[e]);
    end
  end

  assign even_valid = |even_request;
  assign even_word = even_key[38:32];
  assign even_tag = even_key[30:1];
  assign even_slot = even_key[0];
  assign odd_valid = |odd_request;
  assign odd_word = odd_key[38:32];
  assign odd_tag = odd_key[30:1];
  assign odd_slot = odd_key[0];

  // store the kept lanes
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (data_write[e]) begin
        entry_key[e] <= column_key[e % 4];
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_parity
    assign entry_odd[e] = entry_key[e][31];
  end

  // set valid bits on insert, clear them on issue
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~({DEPTH{even_take}} & even_grant) & ~({DEPTH{odd_take}} & odd_grant)) | valid_write;
    end
  end

  // pass the head over issued slots, two at most per cycle
  assign head_free_0 = (occupied >= 7'd1) && !(|(entry_valid & head_pointer));
  assign head_free_1 = (occupied >= 7'd2) && !(|(entry_valid & rotate(head_pointer, 1)));

  always_comb begin
    advance = 2'd0;
    if (head_free_0) begin
      advance = head_free_1 ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    int sum;
    sum = int'(head_index) + int'(advance);
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    head_index_next = INDEX_WIDTH'(sum);
  end

  // add the kept lanes last, as they settle late
  assign occupied_base = occupied - {5'b00000, advance};

  always_comb begin
    occupied_next = occupied_base;
    for (int k = 1; k <= 4; k++) begin
      if (keep_count == 3'(k)) begin
        occupied_next = occupied_base + 7'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_pointer <= DEPTH'(1);
      tail_column <= 2'd0;
      head_pointer <= DEPTH'(1);
      head_index <= '0;
      head_onward <= '1;
      occupied <= 7'd0;
    end else begin
      case (keep_count)
        3'd1: tail_pointer <= rotate(tail_pointer, 1);
        3'd2: tail_pointer <= rotate(tail_pointer, 2);
        3'd3: tail_pointer <= rotate(tail_pointer, 3);
        3'd4: tail_pointer <= rotate(tail_pointer, 4);
        default: tail_pointer <= tail_pointer;
      endcase
      tail_column <= tail_column + keep_count[1:0];
      case (advance)
        2'd1: head_pointer <= rotate(head_pointer, 1);
        2'd2: head_pointer <= rotate(head_pointer, 2);
        default: head_pointer <= head_pointer;
      endcase
      head_index <= head_index_next;
      for (int e = 0; e < DEPTH; e++) begin
        head_onward[e] <= INDEX_WIDTH'(e) >= head_index_next;
      end
      occupied <= occupied_next;
    end
  end

  assign occupancy = occupied;
  assign free_count = 7'(DEPTH) - occupied;

  // count drops and freed slots for the credit return
  always_comb begin
    drop_count = 3'd0;
    drop_slot0 = 3'd0;
    drop_slot1 = 3'd0;
    for (int l = 0; l < 4; l++) begin
      drop_count = drop_count + {2'b00, drop[l]};
      drop_slot0 = drop_slot0 + {2'b00, drop[l] & ~lane_slot[l]};
      drop_slot1 = drop_slot1 + {2'b00, drop[l] & lane_slot[l]};
    end
  end

  assign freed_count = advance;

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the depth and that inserts only land in free slots
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (DEPTH % 4 == 0);
      assert (occupied_next <= 7'(DEPTH));
      assert ((valid_write & entry_valid) == '0);
      assert (!(even_take && !even_valid));
      assert (!(odd_take && !odd_valid));
    end
  end

endmodule
