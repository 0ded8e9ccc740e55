// Inverse set-index mix
module dlc_unhash (
  input  logic [7:0]  set_index,
  input  logic [29:0] tag,
  output logic [37:0] key
);

  logic [17:0] left_1;
  logic [17:0] right_2;
  logic [17:0] right_1;
  logic [17:0] left;
  logic [17:0] right;

  // rotate an 18-bit half left
  function automatic logic [17:0] rotl(input logic [17:0] value, input int amount);
    return (value << amount) | (value >> (18 - amount));
  endfunction

  // split the mixed value
  assign left_1 = tag[29:12];
  assign right_2 = {tag[11:2], set_index};

  // undo the rounds in reverse order
  assign right_1 = right_2 ^ rotl(left_1, 7) ^ rotl(left_1, 14);
  assign left = left_1 ^ rotl(right_1, 3) ^ rotl(right_1, 10);
  assign right = right_1 ^ rotl(left, 5) ^ rotl(left, 12);

  // rebuild frame bits 39:2
  assign key = {left, right, tag[1:0]};

endmodule
