// Watermarks and round completion
module dlc_watermark
  import dlc_pkg::*;
#(
  parameter int INFLIGHT_WIDTH = 12,
  parameter int SETTLE_CYCLES = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // E0 records and lane results
  input  logic [3:0]            e0_valid,
  input  logic [3:0][63:0]      e0_record,
  input  logic [3:0]            lane_reached,
  input  logic [3:0]            lane_page,
  input  logic [3:0]            lane_slot,

  // configuration
  input  logic [15:0]           source_enable,
  input  logic [15:0][15:0]     staging_cut,
  input  logic                  cuts_all_written,

  // arm request
  input  logic                  arm_request,
  input  logic [15:0]           arm_round,
  output logic                  arm_busy,
  output logic                  arm_done,
  output logic [2:0]            arm_result,

  // landed records
  input  logic [3:0][2:0]       bank_landed0,
  input  logic [3:0][2:0]       bank_landed1,
  input  logic [2:0]            bitmap_landed0,
  input  logic [2:0]            bitmap_landed1,

  // round state
  output logic [15:0][15:0]     cut,
  output logic [15:0]           passed,
  output logic [15:0][15:0]     watermark,
  output logic [15:0]           watermark_valid,
  output logic [15:0]           newest_round,
  output logic                  older_closing,
  output logic                  older_slot,
  output logic                  newest_slot,

  // drain control
  input  logic                  drain_over,
  output logic                  drain_busy,
  output logic                  drain_start,
  output logic                  drain_slot,
  output logic [15:0]           drain_round,
  output logic [3:0]            ctl_drain_start,
  output logic [3:0]            ctl_drain_slot
);

  localparam logic [2:0] RESULT_ARMED = 3'd1;
  localparam logic [2:0] RESULT_ALREADY_OPEN = 3'd2;
  localparam logic [2:0] RESULT_BUSY = 3'd3;
  localparam logic [2:0] RESULT_CUTS_MISSING = 3'd4;
  localparam logic [2:0] RESULT_WRONG_ROUND = 3'd5;
  localparam logic [2:0] RESULT_TOO_FAR = 3'd6;
  localparam logic [3:0] SETTLE_COUNT = 4'(SETTLE_CYCLES - 2);

  typedef enum logic [1:0] {
    ARM_IDLE,
    ARM_SCAN,
    ARM_DECIDE
  } arm_state_t;

  arm_state_t                  arm_state;
  logic [3:0]                  scan_index;
  logic                        too_far_any;
  logic [15:0]                 requested_round;
  logic [2:0]                  decision;
  logic                        arm_accept;
  logic [15:0]                 older_round;
  logic [15:0]                 passed_prev;
  logic                        pass_rose;
  logic [3:0]                  cycles_since_pass;
  logic                        settled;
  logic                        complete;
  logic [1:0][INFLIGHT_WIDTH-1:0] inflight;
  logic [1:0][5:0]             landed_sum;
  logic                        gated_cut_clk;
  logic [15:0]                 scan_distance;
  logic                        scan_too_far;
  logic [15:0]                 scan_reached;

  // update watermarks in lane order
  logic [15:0][15:0] watermark_next;
  logic [15:0]       watermark_valid_next;
  logic [15:0]       lane_pass;

  always_comb begin
    for (int src = 0; src < 16; src++) begin
      watermark_next[src] = watermark[src];
      watermark_valid_next[src] = watermark_valid[src];
      lane_pass[src] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (e0_valid[lane] && (e0_record[lane][43:40] == 4'(src))) begin
          watermark_next[src] = e0_record[lane][59:44];
          watermark_valid_next[src] = 1'b1;
          lane_pass[src] = lane_pass[src] | lane_reached[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      watermark_valid <= '0;
    end else begin
      watermark_valid <= watermark_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    watermark <= watermark_next;
  end

  // evaluate stored watermarks against the active cuts
  logic [15:0] watermark_reached;
  logic [15:0][15:0] cut_distance;

  always_comb begin
    for (int src = 0; src < 16; src++) begin
      cut_distance[src] = cut[src] - watermark[src];
      watermark_reached[src] = watermark_valid[src] & ((cut_distance[src] == 16'd0) | cut_distance[src][15]);
    end
  end

  // latch passed flags until the next arm
  // An arm evaluates the flags from the scan of the staging cuts. A watermark that
  // reaches its new cut after its scan step is caught by the compare a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      passed <= '0;
    end else if (arm_accept) begin
      passed <= ~source_enable | scan_reached;
    end else begin
      passed <= passed | ~source_enable | watermark_reached | lane_pass;
    end
  end

  // time the settling window after the last pass
  always_ff @(posedge clk) begin
    if (rst) begin
      passed_prev <= '0;
    end else begin
      passed_prev <= passed;
    end
  end

  assign pass_rose = |(passed & ~passed_prev);

  // The counter clears one edge after a flag rises and the start is
  // registered one edge after the compare, so the count stops two short.
  always_ff @(posedge clk) begin
    if (rst || arm_accept || pass_rose) begin
      cycles_since_pass <= '0;
    end else if (cycles_since_pass != SETTLE_COUNT) begin
      cycles_since_pass <= cycles_since_pass + 4'd1;
    end
  end

  assign settled = (cycles_since_pass == SETTLE_COUNT) & ~pass_rose;

  // sum the records of each slot that land in this cycle
  always_comb begin
    landed_sum[0] = 6'(bank_landed0[0]) + 6'(bank_landed0[1]) + 6'(bank_landed0[2])
                  + 6'(bank_landed0[3]) + 6'(bitmap_landed0);
    landed_sum[1] = 6'(bank_landed1[0]) + 6'(bank_landed1[1]) + 6'(bank_landed1[2])
                  + 6'(bank_landed1[3]) + 6'(bitmap_landed1);
  end

  // count records in flight per slot
  // Subtract the landings first and add every possible lane count ahead, because the
  // lane tags arrive late in the cycle.
  logic [1:0][2:0] tagged_count;
  logic [1:0][INFLIGHT_WIDTH-1:0] inflight_landed;
  logic [1:0][4:0][INFLIGHT_WIDTH-1:0] inflight_candidate;
  logic [1:0]      inflight_zero;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      tagged_count[slot] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        tagged_count[slot] = tagged_count[slot] + 3'(lane_page[lane] & (lane_slot[lane] == 1'(slot)));
      end
      inflight_landed[slot] = inflight[slot] - INFLIGHT_WIDTH'(landed_sum[slot]);
      for (int count = 0; count < 5; count++) begin
        inflight_candidate[slot][count] = inflight_landed[slot] + INFLIGHT_WIDTH'(count);
      end
      inflight_zero[slot] = inflight_landed[slot] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        case (tagged_count[slot])
          3'd0: inflight[slot] <= inflight_candidate[slot][0];
          3'd1: inflight[slot] <= inflight_candidate[slot][1];
          3'd2: inflight[slot] <= inflight_candidate[slot][2];
          3'd3: inflight[slot] <= inflight_candidate[slot][3];
          default: inflight[slot] <= inflight_candidate[slot][4];
        endcase
      end
    end
  end

  // scan the staging cuts against the watermarks
  assign scan_distance = staging_cut[scan_index] - watermark[scan_index];
  assign scan_too_far = source_enable[scan_index] & watermark_valid[scan_index]
                      & scan_distance[15] & (scan_distance[14:0] != 15'd0);

  always_ff @(posedge clk) begin
    if (arm_state == ARM_SCAN) begin
      scan_reached[scan_index] <= watermark_valid[scan_index] & ((scan_distance == 16'd0) | scan_distance[15]);
    end
  end

  // decide an arm in the order of the checks
  always_comb begin
    if (requested_round == newest_round) begin
      decision = RESULT_ALREADY_OPEN;
    end else if (older_closing || drain_busy) begin
      decision = RESULT_BUSY;
    end else if (!cuts_all_written) begin
      decision = RESULT_CUTS_MISSING;
    end else if (requested_round != newest_round + 16'd1) begin
      decision = RESULT_WRONG_ROUND;
    end else if (too_far_any) begin
      decision = RESULT_TOO_FAR;
    end else begin
      decision = RESULT_ARMED;
    end
  end

  assign arm_accept = (arm_state == ARM_DECIDE) && (decision == RESULT_ARMED);
  assign arm_busy = arm_state != ARM_IDLE;

  // step the arm sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_state <= ARM_IDLE;
      scan_index <= '0;
      too_far_any <= 1'b0;
      arm_done <= 1'b0;
      arm_result <= '0;
    end else begin
      arm_done <= 1'b0;
      case (arm_state)
        ARM_IDLE: begin
          scan_index <= '0;
          too_far_any <= 1'b0;
          if (arm_request) begin
            arm_state <= ARM_SCAN;
          end
        end
        ARM_SCAN: begin
          too_far_any <= too_far_any | scan_too_far;
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd15) begin
            arm_state <= ARM_DECIDE;
          end
        end
        default: begin
          arm_done <= 1'b1;
          arm_result <= decision;
          arm_state <= ARM_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (arm_request && arm_state == ARM_IDLE) begin
      requested_round <= arm_round;
    end
  end

  // copy the staging cuts on an accepted arm
  dlc_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (arm_accept | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_cut_clk)
  );

  always_ff @(posedge gated_cut_clk) begin
    if (rst) begin
      cut <= '0;
    end else begin
      cut <= staging_cut;
    end
  end

  // complete the older round
  assign complete = older_closing & (&passed) & settled & inflight_zero[older_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_round <= '0;
      older_round <= '0;
      older_closing <= 1'b0;
      drain_busy <= 1'b0;
      drain_start <= 1'b0;
      drain_slot <= 1'b0;
      drain_round <= '0;
      ctl_drain_start <= '0;
      ctl_drain_slot <= '0;
    end else begin
      drain_start <= complete;
      ctl_drain_start <= {4{complete}};
      if (arm_accept) begin
        older_round <= newest_round;
        newest_round <= requested_round;
        older_closing <= 1'b1;
      end
      if (complete) begin
        older_closing <= 1'b0;
        drain_busy <= 1'b1;
        drain_slot <= older_slot;
        drain_round <= older_round;
        ctl_drain_slot <= {4{older_slot}};
      end else if (drain_over) begin
        drain_busy <= 1'b0;
      end
    end
  end

  assign older_slot = older_round[0];
  assign newest_slot = newest_round[0];

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the in-flight counts
  for (genvar slot = 0; slot < 2; slot++) begin : g_inflight_check
    inflight_never_negative: assert property (
      @(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !inflight_landed[slot][INFLIGHT_WIDTH-1]
    );
  end

endmodule
