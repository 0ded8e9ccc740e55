// Shared sizes
package dlc_pkg;

  // combining buffer and bank storage
  localparam int COMBINE_DEPTH = 28;
  localparam int INPUT_FIFO_DEPTH = 16;
  localparam int BANK_CREDITS = INPUT_FIFO_DEPTH + COMBINE_DEPTH;

  // ingest ready threshold, two acceptance cycles of four records
  localparam int READY_THRESHOLD = 8;

  // bank port flow control
  localparam int DRAIN_CREDITS = 8;

  // A spill credit takes six cycles from the bank's send to its reuse, so six credits
  // let a bank send a spill in every cycle.
  localparam int SPILL_CREDITS = 6;

  // record and key widths
  localparam int KEY_WIDTH = 38;
  localparam int REGION_WIDTH = 31;
  localparam int TAG_WIDTH = 30;
  localparam int SET_WIDTH = 8;

endpackage
