// Set table pipeline
module dlc_table_pipe #(
  parameter logic PARITY = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         issue_lookup,
  input  logic         issue_drain,
  input  logic         issue_init,
  input  logic [6:0]   issue_word,
  input  logic [29:0]  issue_tag,
  input  logic         issue_slot,
  output logic [1:0]   lookups_in_flight,
  output logic         landed,
  output logic         spill,
  output logic [30:0]  spill_region,
  output logic         decision_slot,
  output logic         drain_done,
  output logic [7:0]   drain_set,
  output logic [119:0] drain_tags,
  output logic [3:0]   drain_present
);

  // T0, read address registered
  logic        s0_lookup;
  logic        s0_drain;
  logic        s0_init;
  logic [6:0]  s0_word;
  logic [29:0] s0_tag;
  logic        s0_slot;

  // T1, SRAM read
  logic        s1_lookup;
  logic        s1_drain;
  logic        s1_init;
  logic [6:0]  s1_word;
  logic [29:0] s1_tag;
  logic        s1_slot;
  logic        s1_collision;
  logic [37:0] s1_key;

  // T2, read data registered, decision
  logic         s2_lookup;
  logic         s2_drain;
  logic         s2_init;
  logic [6:0]   s2_word;
  logic [29:0]  s2_tag;
  logic         s2_slot;
  logic         s2_near;
  logic         s2_far;
  logic         s2_collision;
  logic [30:0]  s2_region;
  logic [127:0] s2_data;

  // updated sets of the two operations ahead
  logic         near_valid;
  logic [6:0]   near_word;
  logic [127:0] near_data;
  logic [127:0] far_data;

  logic         read_enable;
  logic [63:0]  read_low;
  logic [63:0]  read_high;
  logic         s2_valid;
  logic         write_low;
  logic         write_high;

  logic [127:0] current;
  logic [3:0]   way_used;
  logic [3:0]   way_hit;
  logic [3:0]   way_free;
  logic [3:0]   way_slot_bit;
  logic         hit;
  logic         any_free;
  logic         already_set;
  logic [127:0] write_mask;
  logic [127:0] write_data;
  logic [127:0] updated;

  // register the issued operation
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_lookup <= 1'b0;
      s0_drain <= 1'b0;
      s0_init <= 1'b0;
    end else begin
      s0_lookup <= issue_lookup;
      s0_drain <= issue_drain;
      s0_init <= issue_init;
    end
  end

  always_ff @(posedge clk) begin
    s0_word <= issue_word;
    s0_tag <= issue_tag;
    s0_slot <= issue_slot;
  end

  // read both halves of the set
  assign read_enable = s0_lookup | s0_drain;

  dlc_ram_regfile u_ram_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s0_word),
    .read_data     (read_low),
    .write_enable  (write_low),
    .write_address (s2_word),
    .write_data    (write_data[63:0]),
    .write_mask    (write_mask[63:0])
  );

  dlc_ram_regfile u_ram_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (s0_word),
    .read_data     (read_high),
    .write_enable  (write_high),
    .write_address (s2_word),
    .write_data    (write_data[127:64]),
    .write_mask    (write_mask[127:64])
  );

  // follow the operation through the read
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lookup <= 1'b0;
      s1_drain <= 1'b0;
      s1_init <= 1'b0;
    end else begin
      s1_lookup <= s0_lookup;
      s1_drain <= s0_drain;
      s1_init <= s0_init;
    end
  end

  always_ff @(posedge clk) begin
    s1_word <= s0_word;
    s1_tag <= s0_tag;
    s1_slot <= s0_slot;
    s1_collision <= read_enable && (write_low || write_high) && (s2_word == s0_word);
  end

  // rebuild the key for a possible spill
  dlc_unhash u_unhash (
    .set_index ({s1_word, PARITY}),
    .tag       (s1_tag),
    .key       (s1_key)
  );

  // Choose the forwarding source one cycle early: the operation now deciding becomes the
  // near one and the near one becomes the far one.
  assign s2_valid = s2_lookup | s2_drain | s2_init;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup <= 1'b0;
      s2_drain <= 1'b0;
      s2_init <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_drain <= s1_drain;
      s2_init <= s1_init;
    end
  end

  always_ff @(posedge clk) begin
    s2_word <= s1_word;
    s2_tag <= s1_tag;
    s2_slot <= s1_slot;
    s2_near <= s2_valid && (s2_word == s1_word);
    s2_far <= near_valid && (near_word == s1_word);
    s2_collision <= s1_collision;
    s2_region <= s1_key[37:7];
    s2_data <= {read_high, read_low};
  end

  // correct the read data with the two operations ahead
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (s2_near) begin
        current[32*w +: 32] = near_data[32*w +: 32];
      end else if (s2_far) begin
        current[32*w +: 32] = far_data[32*w +: 32];
      end else begin
        current[32*w +: 32] = s2_data[32*w +: 32];
      end
    end
  end

  // look for a hit and the lowest free way
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_used[w] = current[32*w + 1] | current[32*w];
      way_hit[w] = way_used[w] && (current[32*w + 2 +: 30] == s2_tag);
      way_slot_bit[w] = current[32*w + int'(s2_slot)];
    end
    way_free[0] = ~way_used[0];
    way_free[1] = ~way_used[1] & way_used[0];
    way_free[2] = ~way_used[2] & way_used[1] & way_used[0];
    way_free[3] = ~way_used[3] & way_used[2] & way_used[1] & way_used[0];
    hit = |way_hit;
    any_free = |way_free;
    already_set = |(way_hit & way_slot_bit);
  end

  // build the masked write
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_data[32*w +: 32] = s2_lookup ? {s2_tag, s2_slot, ~s2_slot} : 32'd0;
      write_mask[32*w +: 32] = 32'd0;
      if (s2_init) begin
        write_mask[32*w +: 32] = 32'hffff_ffff;
      end
      if (s2_drain) begin
        write_mask[32*w + int'(s2_slot)] = 1'b1;
      end
      if (s2_lookup && hit && way_hit[w] && !already_set) begin
        write_mask[32*w + int'(s2_slot)] = 1'b1;
      end
      if (s2_lookup && !hit && way_free[w]) begin
        write_mask[32*w +: 32] = 32'hffff_ffff;
      end
    end
  end

  always_comb begin
    write_low = s2_init || s2_drain || (s2_lookup && hit && !already_set && (way_hit[0] || way_hit[1]))
                || (s2_lookup && !hit && (way_free[0] || way_free[1]));
    write_high = s2_init || s2_drain || (s2_lookup && hit && !already_set && (way_hit[2] || way_hit[3]))
                 || (s2_lookup && !hit && (way_free[2] || way_free[3]));
  end

  assign updated = (current & ~write_mask) | (write_data & write_mask);

  // keep the complete updated set for forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    near_word <= s2_word;
    near_data <= updated;
    far_data <= near_data;
  end

  // report the outcome
  assign landed = s2_lookup && (hit || any_free);
  assign spill = s2_lookup && !hit && !any_free;
  assign spill_region = s2_region;
  assign decision_slot = s2_slot;

  assign drain_done = s2_drain;
  assign drain_set = {s2_word, PARITY};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      drain_tags[30*w +: 30] = current[32*w + 2 +: 30];
      drain_present[w] = current[32*w + int'(s2_slot)];
    end
  end

  // count lookups that may still spill
  assign lookups_in_flight = {1'b0, s0_lookup} + {1'b0, s1_lookup} + {1'b0, s2_lookup};

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check that a decision never uses a word read while it was written
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      if ((s2_lookup || s2_drain) && !s2_near && !s2_far) begin
        assert (!s2_collision);
      end
      assert (!(issue_lookup && issue_drain) && !(issue_lookup && issue_init) && !(issue_drain && issue_init));
    end
  end

endmodule
