// Simulation model of the 128x64 register file
module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input  [6:0]  raddr_in;
  output [63:0] rdata_out;
  input         wen_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] memory [0:127];
  reg [63:0] rdata_out;

  // read, and return the inverted old word when a write to the same address shares the edge
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
