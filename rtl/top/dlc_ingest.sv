// Ingest ports
module dlc_ingest
  import dlc_pkg::*;
#(
  parameter int CREDIT_WIDTH = $clog2(BANK_CREDITS + 1)
) (
  input  logic                         clk,
  input  logic                         rst,

  // north-edge ports
  input  logic [3:0]                   ing_valid,
  input  logic [255:0]                 ing_record,
  output logic [3:0]                   ing_ready,

  // readiness of the banks and the bitmap
  input  logic                         init_done,
  input  logic [3:0][CREDIT_WIDTH-1:0] bank_credits_next,

  // E0 ingest registers
  output logic [3:0]                   e0_valid,
  output logic [3:0][63:0]             e0_record
);

  logic [3:0] ready_q;
  logic [3:0] bank_has_room;
  logic       ready_next;

  // check every bank against the threshold
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_has_room[bank] = bank_credits_next[bank] >= CREDIT_WIDTH'(READY_THRESHOLD);
    end
  end

  assign ready_next = init_done & (&bank_has_room);

  // register ready once per port
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
    end else begin
      ready_q <= {4{ready_next}};
    end
  end

  assign ing_ready = ready_q;

  // capture accepted records
  always_ff @(posedge clk) begin
    if (rst) begin
      e0_valid <= '0;
    end else begin
      e0_valid <= ing_valid & ready_q;
    end
  end

  // Load the records without an enable, because only valid lanes are read downstream.
  always_ff @(posedge clk) begin
    e0_record <= ing_record;
  end

endmodule
