// Bank crossbar and credits
module dlc_xbar
  import dlc_pkg::*;
#(
  parameter int CREDIT_WIDTH = $clog2(BANK_CREDITS + 1)
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // E0 records
  input  logic [3:0]                      e0_valid,
  input  logic [3:0][63:0]                e0_record,

  // E1 lanes
  input  logic [3:0]                      e1_valid,
  input  logic [3:0][KEY_WIDTH-1:0]       e1_key,
  input  logic [3:0]                      e1_slot,

  // bank ports, one entry per bank
  output logic [3:0][3:0]                 rec_valid,
  output logic [3:0][4*KEY_WIDTH-1:0]     rec_key,
  output logic [3:0][3:0]                 rec_round,
  input  logic [3:0][2:0]                 rec_credit,
  input  logic [3:0][2:0]                 rec_landed0,
  input  logic [3:0][2:0]                 rec_landed1,

  // credits after this cycle's debits
  output logic [3:0][CREDIT_WIDTH-1:0]    bank_credits_next,

  // landed records per bank
  output logic [3:0][2:0]                 bank_landed0,
  output logic [3:0][2:0]                 bank_landed1
);

  logic [3:0][1:0]              lane_bank;
  logic [3:0][1:0]              e1_bank;
  logic [3:0][CREDIT_WIDTH-1:0] credits;
  logic [3:0][2:0]              credit_return;
  logic [3:0][2:0]              debit;
  logic [3:0][3:0]              lane_hit;

  // select the bank by the fold of the key
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank[lane] = e0_record[lane][1:0];
      for (int chunk = 0; chunk < 19; chunk++) begin
        lane_bank[lane] = lane_bank[lane] ^ e0_record[lane][2 + 2*chunk +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (e0_valid[lane] && !e0_record[lane][63]) begin
        e1_bank[lane] <= lane_bank[lane];
      end
    end
  end

  // debit one credit per page record at E1
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      debit[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_hit[bank][lane] = e0_valid[lane] & ~e0_record[lane][63] & (lane_bank[lane] == 2'(bank));
        debit[bank] = debit[bank] + 3'(lane_hit[bank][lane]);
      end
      bank_credits_next[bank] = credits[bank] + CREDIT_WIDTH'(credit_return[bank]) - CREDIT_WIDTH'(debit[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= {4{CREDIT_WIDTH'(BANK_CREDITS)}};
    end else begin
      credits <= bank_credits_next;
    end
  end

  // steer each E1 lane to its bank
  logic [3:0][3:0] e1_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        e1_hit[bank][lane] = e1_valid[lane] & (e1_bank[lane] == 2'(bank));
      end
    end
  end

  // keep the registers of each bank port in one group beside that bank
  logic [3:0] gated_bank_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_crosspoint
    logic [3:0]             valid_q;
    logic [4*KEY_WIDTH-1:0] key_q;
    logic [3:0]             round_q;
    logic [2:0]             credit_q;
    logic [2:0]             landed0_q;
    logic [2:0]             landed1_q;

    // register the lane valid bits at E2
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= e1_hit[bank];
      end
    end

    // gate the key registers by the bank's lane hits
    dlc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (|e1_hit[bank]),
      .test_enable (scan_en),
      .gated_clk   (gated_bank_clk[bank])
    );

    // Lanes without a hit load too, because their valid bits stay low.
    always_ff @(posedge gated_bank_clk[bank]) begin
      key_q <= e1_key;
      round_q <= e1_slot;
    end

    // register the bank's returns
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= '0;
        landed0_q <= '0;
        landed1_q <= '0;
      end else begin
        credit_q <= rec_credit[bank];
        landed0_q <= rec_landed0[bank];
        landed1_q <= rec_landed1[bank];
      end
    end

    assign rec_valid[bank] = valid_q;
    assign rec_key[bank] = key_q;
    assign rec_round[bank] = round_q;
    assign credit_return[bank] = credit_q;
    assign bank_landed0[bank] = landed0_q;
    assign bank_landed1[bank] = landed1_q;
  end

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the credit counts
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_check
    logic signed [CREDIT_WIDTH+1:0] balance;

    assign balance = (CREDIT_WIDTH+2)'(credits[bank]) + (CREDIT_WIDTH+2)'(credit_return[bank])
                   - (CREDIT_WIDTH+2)'(debit[bank]);

    credit_never_negative: assert property (
      @(posedge clk) disable iff (!reset_seen || rst !== 1'b0) balance >= 0
    );
    credit_never_above_pool: assert property (
      @(posedge clk) disable iff (!reset_seen || rst !== 1'b0) balance <= (CREDIT_WIDTH+2)'(BANK_CREDITS)
    );
  end

endmodule
