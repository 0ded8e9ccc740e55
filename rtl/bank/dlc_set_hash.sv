// Set-index mix
module dlc_set_hash (
  input  logic [37:0] key,
  output logic [7:0]  set_index,
  output logic [29:0] tag
);

  logic [17:0] left;
  logic [17:0] right;
  logic [17:0] right_1;
  logic [17:0] left_1;
  logic [17:0] right_2;

  // rotate an 18-bit half left
  function automatic logic [17:0] rotl(input logic [17:0] value, input int amount);
    return (value << amount) | (value >> (18 - amount));
  endfunction

  // split frame bits 39:4
  assign left = key[37:20];
  assign right = key[19:2];

  // run the three rounds
  assign right_1 = right ^ rotl(left, 5) ^ rotl(left, 12);
  assign left_1 = left ^ rotl(right_1, 3) ^ rotl(right_1, 10);
  assign right_2 = right_1 ^ rotl(left_1, 7) ^ rotl(left_1, 14);

  // take set index and tag
  assign set_index = right_2[7:0];
  assign tag = {left_1, right_2[17:8], key[1:0]};

endmodule
