// Check guard
module dlc_check_guard #(
  parameter int RESET_CYCLES = 64
) (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  localparam int COUNT_WIDTH = $clog2(RESET_CYCLES + 1);

  // Count from the declared zero, which no random start of a simulation replaces, and
  // arm only after one unbroken reset of the specification's minimum length. Before the
  // first reset the scan inputs can shift any short pattern into the reset registers,
  // so a shorter pulse proves nothing. The count feeds only the checks, so synthesis
  // removes it.
  logic [COUNT_WIDTH-1:0] reset_length = '0;

  // count the cycles of one reset, then hold
  always_ff @(posedge clk) begin
    if (reset_length != COUNT_WIDTH'(RESET_CYCLES)) begin
      if (rst) begin
        reset_length <= reset_length + 1'b1;
      end else begin
        reset_length <= '0;
      end
    end
  end

  // arm once that reset is released
  assign armed = (reset_length == COUNT_WIDTH'(RESET_CYCLES)) && !rst;

endmodule
