// Reset bench for unknown control outputs
`timescale 1ns/1ps
module reset_x_tb;

  // the core clock period of the grade, given by the check in ps
  localparam int CLK_PERIOD_PS = `RESET_X_CLK_PERIOD_PS;
  localparam int CLK_HIGH_PS = CLK_PERIOD_PS / 2;
  localparam int CLK_LOW_PS = CLK_PERIOD_PS - CLK_HIGH_PS;
  localparam real REG_CLK_HALF_NS = 5.0;
  localparam int RESET_NS = 80;
  localparam int RUN_CYCLES = 600;
  localparam int REG_TIMEOUT_CYCLES = 400;
  // the ID register's value, given by the check for the design it runs
`ifdef RESET_X_ID_VALUE
  localparam logic [31:0] ID_VALUE = `RESET_X_ID_VALUE;
`else
  localparam logic [31:0] ID_VALUE = 32'h444C4301;
`endif

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [3:0] ing_ready;
  logic list_valid;
  logic [63:0] list_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [39:0] scan_out;

  int core_edges = 0;
  int register_edges = 0;
  int samples = 0;
  int unknown_ready = 0;
  int unknown_list = 0;
  int unknown_ack = 0;
  int unknown_scan = 0;
  int ready_cycle = -1;
  int errors = 0;
  realtime first_edge_time;

  // Split an odd period into whole picoseconds, low first, so that 1.111 ns
  // stays 1.111 ns at the bench's 1 ps precision.
  always begin
    #(CLK_LOW_PS / 1000.0) clk = 1'b1;
    #(CLK_HIGH_PS / 1000.0) clk = 1'b0;
  end

  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  dlc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (4'd0),
    .ing_ready  (ing_ready),
    .ing_record (256'd0),
    .list_valid (list_valid),
    .list_ready (1'b1),
    .list_data  (list_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  // count the edges since the reset pins fell at time 0
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  // measure the core clock period over 100 cycles
  always @(posedge clk) begin
    if (core_edges == 0) begin
      first_edge_time = $realtime;
    end else if (core_edges == 100) begin
      $display("reset: core clock period %.3f ns over 100 cycles, given %0d ps", ($realtime - first_edge_time) / 100.0,
               CLK_PERIOD_PS);
    end
  end

  always @(posedge reg_clk) begin
    register_edges <= register_edges + 1;
  end

  // sample the core outputs in mid-cycle once the reset has acted
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      samples++;
      if ($isunknown(ing_ready)) begin
        if (unknown_ready == 0) $display("reset: ing_ready unknown at %0t ps", $time);
        unknown_ready++;
      end
      if ($isunknown(list_valid)) begin
        if (unknown_list == 0) $display("reset: list_valid unknown at %0t ps", $time);
        unknown_list++;
      end
      if ($isunknown(scan_out)) begin
        if (unknown_scan == 0) $display("reset: scan_out %b unknown at %0t ps", scan_out, $time);
        unknown_scan++;
      end
      if (ready_cycle < 0 && ing_ready === 4'hf) begin
        ready_cycle = core_edges;
      end
    end
  end

  // sample the register acknowledge once both resets have acted
  always @(negedge reg_clk) begin
    if (register_edges >= 3 && $isunknown(reg_ack)) begin
      if (unknown_ack == 0) $display("reset: reg_ack unknown at %0t ps", $time);
      unknown_ack++;
    end
  end

  initial begin
    $display("reset: both resets low for %0d ns from time 0, then %0d core cycles", RESET_NS, RUN_CYCLES);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    $display("reset: resets released at %0t ps", $time);

    // read ID through the register port
    repeat (4) @(posedge reg_clk);
    reg_addr = 8'h00;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        repeat (REG_TIMEOUT_CYCLES) @(posedge reg_clk);
      end
    join_any
    disable fork;
    if (reg_ack !== 1'b1) begin
      $display("reset: no acknowledge of the ID read");
      errors++;
    end else if (reg_rdata !== ID_VALUE) begin
      $display("reset: ID reads %h, expected %h", reg_rdata, ID_VALUE);
      errors++;
    end else begin
      $display("reset: ID read %h acknowledged at %0t ps", reg_rdata, $time);
    end
    @(negedge reg_clk);
    reg_req = 1'b0;

    // run on past the clear of the tables
    while (core_edges < RUN_CYCLES) begin
      @(posedge clk);
    end
    if (ready_cycle < 0) begin
      $display("reset: ing_ready never rose");
      errors++;
    end else begin
      $display("reset: ing_ready high at core edge %0d", ready_cycle);
    end
    $display("reset: %0d samples, unknown ing_ready %0d, list_valid %0d, reg_ack %0d, scan_out %0d",
             samples, unknown_ready, unknown_list, unknown_ack, unknown_scan);
    $display("reset: at the end ing_ready %b, list_valid %b, reg_ack %b, scan_out %b", ing_ready, list_valid,
             reg_ack, scan_out);
    if (unknown_ready + unknown_list + unknown_ack + unknown_scan + errors == 0) begin
      $display("reset: bench PASS");
    end else begin
      $display("reset: bench FAIL");
    end
    $finish;
  end

endmodule
