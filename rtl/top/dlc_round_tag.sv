// Round tag
module dlc_round_tag
  import dlc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // E0 records
  input  logic [3:0]                e0_valid,
  input  logic [3:0][63:0]          e0_record,

  // round state
  input  logic [15:0][15:0]         cut,
  input  logic [15:0]               passed,
  input  logic [15:0]               source_enable,
  input  logic                      older_closing,
  input  logic                      older_slot,
  input  logic                      newest_slot,

  // lane results for the watermark unit
  output logic [3:0]                lane_reached,
  output logic [3:0]                lane_page,
  output logic [3:0]                lane_slot,

  // E1 lane registers
  output logic [3:0]                e1_valid,
  output logic [3:0][KEY_WIDTH-1:0] e1_key,
  output logic [3:0]                e1_slot,
  output logic [3:0]                e1_marker,
  output logic [3:0]                e1_late
);

  logic [3:0][3:0]  source;
  logic [3:0][15:0] sequence_number;
  logic [3:0][15:0] lane_cut;
  logic [3:0][15:0] distance;
  logic [3:0]       before_cut;
  logic [3:0]       lane_enabled;
  logic [3:0]       lane_passed;
  logic [3:0]       lane_older;
  logic [3:0]       lane_late;
  logic [3:0]       lane_marker;

  // compare each lane against its source's cut
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source[lane] = e0_record[lane][43:40];
      sequence_number[lane] = e0_record[lane][59:44];
      lane_marker[lane] = e0_record[lane][63];
      lane_cut[lane] = cut[source[lane]];
      distance[lane] = lane_cut[lane] - sequence_number[lane];
      before_cut[lane] = (distance[lane] != 16'd0) & ~distance[lane][15];
      lane_reached[lane] = ~before_cut[lane];
      lane_enabled[lane] = source_enable[source[lane]];
    end
  end

  // count passes of lower lanes of the same source
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_passed[lane] = passed[source[lane]];
      for (int lower = 0; lower < lane; lower++) begin
        lane_passed[lane] = lane_passed[lane]
                          | (e0_valid[lower] & (source[lower] == source[lane]) & lane_reached[lower]);
      end
    end
  end

  // pick the round of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_page[lane] = e0_valid[lane] & ~lane_marker[lane];
      lane_older[lane] = older_closing & lane_enabled[lane] & ~lane_passed[lane] & before_cut[lane];
      lane_late[lane] = older_closing & lane_enabled[lane] & lane_passed[lane] & before_cut[lane];
      lane_slot[lane] = lane_older[lane] ? older_slot : newest_slot;
    end
  end

  // register the lanes at E1
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= '0;
      e1_marker <= '0;
      e1_late <= '0;
    end else begin
      e1_valid <= lane_page;
      e1_marker <= e0_valid & lane_marker;
      e1_late <= lane_page & lane_late;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_page[lane]) begin
        e1_key[lane] <= e0_record[lane][39:2];
        e1_slot[lane] <= lane_slot[lane];
      end
    end
  end

endmodule
