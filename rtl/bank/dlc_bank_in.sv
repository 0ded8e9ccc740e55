// Bank input stage
module dlc_bank_in
  import dlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   rec_valid,
  input  logic [151:0] rec_key,
  input  logic [3:0]   rec_round,
  input  logic [6:0]   buffer_free,
  output logic [3:0]   lane_valid,
  output logic [31:0]  lane_set,
  output logic [119:0] lane_tag,
  output logic [3:0]   lane_slot,
  output logic [2:0]   lane_count,
  output logic [6:0]   held_count
);

  localparam int FIFO_DEPTH = INPUT_FIFO_DEPTH;
  localparam int INDEX_WIDTH = index_width(FIFO_DEPTH);

  // bits of an index into depth entries
  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  // step an index round the ring
  function automatic logic [INDEX_WIDTH-1:0] ring_add(input logic [INDEX_WIDTH-1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= FIFO_DEPTH) begin
      sum = sum - FIFO_DEPTH;
    end
    return INDEX_WIDTH'(sum);
  endfunction

  logic [3:0]  in_valid;
  logic [37:0] in_key [4];
  logic [3:0]  in_slot;

  logic [38:0] fifo_entry [FIFO_DEPTH];
  logic [INDEX_WIDTH-1:0] fifo_head;
  logic [INDEX_WIDTH-1:0] fifo_tail;
  logic [6:0]  fifo_count;

  logic [2:0]  in_count;
  logic [1:0]  in_position [4];
  logic [6:0]  room;
  logic        bypass;
  logic [2:0]  read_count;
  logic [6:0]  fifo_count_next;

  logic [38:0] column_entry [4];
  logic [FIFO_DEPTH-1:0] fifo_write;
  logic [3:0]  select_valid;
  logic [37:0] select_key [4];
  logic [3:0]  select_slot;
  logic [7:0]  hash_set [4];
  logic [29:0] hash_tag [4];

  // register the bank port lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      in_key[l] <= rec_key[38*l +: 38];
    end
    in_slot <= rec_round;
  end

  // count and place the arriving lanes
  always_comb begin
    in_count = 3'd0;
    for (int l = 0; l < 4; l++) begin
      in_position[l] = in_count[1:0];
      in_count = in_count + {2'b00, in_valid[l]};
    end
  end

  // find the room left in the combining buffer
  assign room = buffer_free - {4'b0000, lane_count};

  // pass straight on when nothing waits and the buffer has room
  assign bypass = (fifo_count == 7'd0) && ({4'b0000, in_count} <= room);

  // take up to four waiting records
  always_comb begin
    read_count = 3'd4;
    if (fifo_count < 7'd4) begin
      read_count = fifo_count[2:0];
    end
    if ({4'b0000, read_count} > room) begin
      read_count = room[2:0];
    end
  end

  // select the lanes for the hash stage
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (bypass) begin
        select_valid[l] = in_valid[l];
        select_key[l] = in_key[l];
        select_slot[l] = in_slot[l];
      end else begin
        select_valid[l] = 3'(l) < read_count;
        select_key[l] = fifo_entry[ring_add(fifo_head, l)][38:1];
        select_slot[l] = fifo_entry[ring_add(fifo_head, l)][0];
      end
    end
  end

  // hash the four lanes
  for (genvar l = 0; l < 4; l++) begin : g_hash
    dlc_set_hash u_set_hash (
      .key       (select_key[l]),
      .set_index (hash_set[l]),
      .tag       (hash_tag[l])
    );
  end

  // register the hash stage
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 4'b0000;
      lane_count <= 3'd0;
    end else begin
      lane_valid <= select_valid;
      lane_count <= bypass ? in_count : read_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      lane_set[8*l +: 8] <= hash_set[l];
      lane_tag[30*l +: 30] <= hash_tag[l];
    end
    lane_slot <= select_slot;
  end

  // Steer each arriving lane to the column of its FIFO entry, the column being the entry
  // index mod 4, so every entry loads from one fixed column.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      column_entry[j] = '0;
      for (int l = 0; l < 4; l++) begin
        if (in_valid[l] && ((fifo_tail[1:0] + in_position[l]) == j[1:0])) begin
          column_entry[j] = column_entry[j] | {in_key[l], in_slot[l]};
        end
      end
    end
  end

  // write arriving lanes behind the waiting ones
  always_comb begin
    fifo_write = '0;
    for (int k = 0; k < 4; k++) begin
      if (!bypass && (3'(k) < in_count)) begin
        fifo_write[ring_add(fifo_tail, k)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (fifo_write[e]) begin
        fifo_entry[e] <= column_entry[e % 4];
      end
    end
  end

  // move the FIFO pointers
  assign fifo_count_next = fifo_count + (bypass ? 7'd0 : {4'b0000, in_count}) - {4'b0000, read_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= 7'd0;
    end else begin
      fifo_head <= ring_add(fifo_head, int'(read_count));
      if (!bypass) begin
        fifo_tail <= ring_add(fifo_tail, int'(in_count));
      end
      fifo_count <= fifo_count_next;
    end
  end

  // report the records held here for the storage check
  assign held_count = fifo_count + {4'b0000, in_count} + {4'b0000, lane_count};

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // The bank holds at most BANK_CREDITS records, and the hash stage is only loaded into
  // the buffer's free slots, so a FIFO that cannot drain holds at most
  // BANK_CREDITS - COMBINE_DEPTH = INPUT_FIFO_DEPTH records.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (fifo_count_next <= 7'(FIFO_DEPTH));
      assert (lane_count <= 3'd4);
    end
  end

endmodule
