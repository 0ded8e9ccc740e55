// Testbench functions
package dlc_tb_pkg;

  // list word types
  localparam logic [1:0] WORD_RUN = 2'b00;
  localparam logic [1:0] WORD_REGION = 2'b01;
  localparam logic [1:0] WORD_END = 2'b10;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SRC_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_ARM = 8'h03;
  localparam logic [7:0] ADDR_FLAGS = 8'h04;
  localparam logic [7:0] ADDR_CUT = 8'h10;
  localparam logic [7:0] ADDR_WATERMARK = 8'h20;
  localparam logic [7:0] ADDR_CNT_RECORDS = 8'h30;
  localparam logic [7:0] ADDR_CNT_MARKERS = 8'h31;
  localparam logic [7:0] ADDR_CNT_REPEATS = 8'h32;
  localparam logic [7:0] ADDR_CNT_SPILLS = 8'h33;
  localparam logic [7:0] ADDR_CNT_ABOVE_64G = 8'h34;
  localparam logic [7:0] ADDR_CNT_LATE = 8'h35;
  localparam logic [7:0] ADDR_CNT_REGIONS = 8'h36;
  localparam logic [7:0] ADDR_CNT_RUNS = 8'h37;
  localparam logic [7:0] ADDR_CNT_ROUNDS = 8'h38;
  localparam logic [31:0] ID_VALUE = 32'h444C4301;

  // arm results
  localparam int ARM_NONE = 0;
  localparam int ARM_ARMED = 1;
  localparam int ARM_ALREADY_OPEN = 2;
  localparam int ARM_BUSY = 3;
  localparam int ARM_CUTS_MISSING = 4;
  localparam int ARM_WRONG_ROUND = 5;
  localparam int ARM_TOO_FAR = 6;

  // sticky flag bits
  localparam int FLAG_ARM_BUSY = 0;
  localparam int FLAG_ARM_CUTS_MISSING = 1;
  localparam int FLAG_ARM_WRONG_ROUND = 2;
  localparam int FLAG_ARM_TOO_FAR = 3;
  localparam int FLAG_ABOVE_64G = 4;
  localparam int FLAG_LATE = 5;

  // drain time bound, in cycles with list_ready high
  localparam int DRAIN_BASE_CYCLES = 1100;
  localparam int DRAIN_CYCLES_PER_RUN = 2;
  localparam int DRAIN_HELD_RECORDS = 176;
  localparam int DRAIN_WAIT_CYCLES = 1792;
  localparam int DRAIN_CYCLES_PER_SPILL = 7;
  localparam int DRAIN_HELD_SPILLS = 32;
  localparam int DRAIN_WALK_CYCLES = 7168;

  // set-index hash examples
  localparam int HASH_EXAMPLES = 3;
  localparam logic [39:0] HASH_EXAMPLE_FRAME [HASH_EXAMPLES] = '{40'h00_0000_0010, 40'h00_0001_2345, 40'h12_3456_789A};
  localparam logic [1:0] HASH_EXAMPLE_BANK [HASH_EXAMPLES] = '{2'd1, 2'd1, 2'd1};
  localparam logic [7:0] HASH_EXAMPLE_SET [HASH_EXAMPLES] = '{8'h41, 8'h27, 8'hF6};
  localparam logic [29:0] HASH_EXAMPLE_TAG [HASH_EXAMPLES] = '{30'h0040_8010, 30'h041B_213D, 30'h10DF_F10E};

  // rotate an 18-bit half left
  function automatic logic [17:0] rotate_left(input logic [17:0] value, input int amount);
    logic [35:0] doubled;
    doubled = {value, value} << amount;
    return doubled[35:18];
  endfunction

  // mix frame bits 39:4
  function automatic logic [35:0] mix(input logic [35:0] x);
    logic [17:0] left;
    logic [17:0] right;
    logic [17:0] right1;
    logic [17:0] left1;
    logic [17:0] right2;
    left = x[35:18];
    right = x[17:0];
    right1 = right ^ rotate_left(left, 5) ^ rotate_left(left, 12);
    left1 = left ^ rotate_left(right1, 3) ^ rotate_left(right1, 10);
    right2 = right1 ^ rotate_left(left1, 7) ^ rotate_left(left1, 14);
    return {left1, right2};
  endfunction

  // invert the mix
  function automatic logic [35:0] unmix(input logic [35:0] y);
    logic [17:0] left1;
    logic [17:0] right2;
    logic [17:0] right1;
    logic [17:0] left;
    logic [17:0] right;
    left1 = y[35:18];
    right2 = y[17:0];
    right1 = right2 ^ rotate_left(left1, 7) ^ rotate_left(left1, 14);
    left = left1 ^ rotate_left(right1, 3) ^ rotate_left(right1, 10);
    right = right1 ^ rotate_left(left, 5) ^ rotate_left(left, 12);
    return {left, right};
  endfunction

  // fold the key into a bank index
  function automatic logic [1:0] fold(input logic [37:0] key);
    logic [1:0] result;
    result = 2'b00;
    for (int i = 0; i < 19; i++) begin
      result = result ^ key[2*i +: 2];
    end
    return result;
  endfunction

  // place a frame by bank, set and tag
  function automatic logic [1:0] bank_of(input logic [39:0] frame);
    return frame[1:0] ^ fold(frame[39:2]);
  endfunction

  function automatic logic [7:0] set_of(input logic [39:0] frame);
    logic [35:0] y;
    y = mix(frame[39:4]);
    return y[7:0];
  endfunction

  function automatic logic [7:0] group_set(input logic [35:0] base);
    logic [35:0] y;
    y = mix(base);
    return y[7:0];
  endfunction

  function automatic logic [29:0] tag_of(input logic [39:0] frame);
    logic [35:0] y;
    y = mix(frame[39:4]);
    return {y[35:8], frame[3:2]};
  endfunction

  // build a frame from bank, set and tag
  function automatic logic [39:0] frame_from(input logic [1:0] bank, input logic [7:0] set, input logic [29:0] tag);
    logic [35:0] x;
    logic [37:0] key;
    x = unmix({tag[29:2], set});
    key = {x, tag[1:0]};
    return {key, bank ^ fold(key)};
  endfunction

  // give a frame the wanted bank by its two low bits
  function automatic logic [39:0] with_bank(input logic [39:0] frame, input logic [1:0] bank);
    return {frame[39:2], bank ^ fold(frame[39:2])};
  endfunction

  function automatic logic below_64g(input logic [39:0] frame);
    return frame[39:24] == 16'd0;
  endfunction

  // compare sequences over half the space
  function automatic logic sequence_before(input logic [15:0] sequence_number, input logic [15:0] cut);
    logic [15:0] distance;
    distance = cut - sequence_number;
    return (distance >= 16'd1) && (distance <= 16'd32767);
  endfunction

  // build records
  function automatic logic [63:0] page_record(input logic [39:0] frame, input logic [3:0] source, input logic [15:0] sequence_number);
    return {1'b0, 3'b000, sequence_number, source, frame};
  endfunction

  function automatic logic [63:0] marker_record(input logic [39:0] frame, input logic [3:0] source, input logic [15:0] sequence_number);
    return {1'b1, 3'b000, sequence_number, source, frame};
  endfunction

  function automatic string arm_result_name(input int result);
    case (result)
      ARM_NONE: return "none";
      ARM_ARMED: return "armed";
      ARM_ALREADY_OPEN: return "already open";
      ARM_BUSY: return "busy";
      ARM_CUTS_MISSING: return "cuts missing";
      ARM_WRONG_ROUND: return "wrong round";
      ARM_TOO_FAR: return "too far";
      default: return "unknown";
    endcase
  endfunction

endpackage
