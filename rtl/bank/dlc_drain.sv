// Drain walk
module dlc_drain
  import dlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         start_slot,
  input  logic         grant,
  input  logic         result_valid,
  input  logic [7:0]   result_set,
  input  logic [119:0] result_tags,
  input  logic [3:0]   result_present,
  input  logic         credit_return,
  output logic         want,
  output logic [7:0]   walk_set,
  output logic         walk_slot,
  output logic         force_slot,
  output logic         drain_valid,
  output logic [37:0]  drain_key,
  output logic         drain_end,
  output logic         drain_none
);

  localparam int SETS_OUTSTANDING = 2;

  logic [8:0]   set_counter;
  logic         walking;
  logic [1:0]   outstanding;
  logic [2:0]   wait_count;
  logic [3:0]   credit_count;

  // unhashed keys
  logic         key_valid;
  logic [151:0] key_value;
  logic [3:0]   key_present;
  logic [151:0] unhashed;

  // sorted keys waiting to be sent
  logic         sorted_valid;
  logic [151:0] sorted_value;
  logic [2:0]   sorted_remaining;
  logic [151:0] sort_keys;
  logic [2:0]   sort_count;

  logic         emit;
  logic         emit_last;
  logic         sorted_ready;
  logic         key_advance;
  logic         key_ready;
  logic         busy;

  // Walk the sets in ascending order. At most two sets are issued and not yet sent, so a
  // set leaving the table always finds the key stage empty or moving on.
  assign walking = !set_counter[8];
  assign want = walking && (outstanding != 2'(SETS_OUTSTANDING));
  assign walk_set = set_counter[7:0];
  assign force_slot = wait_count == 3'd7;
  assign busy = walking || (outstanding != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_counter <= 9'h100;
      walk_slot <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      if (start) begin
        set_counter <= 9'd0;
        walk_slot <= start_slot;
      end else if (grant) begin
        set_counter <= set_counter + 9'd1;
      end
      if (grant || !want) begin
        wait_count <= 3'd0;
      end else if (wait_count != 3'd7) begin
        wait_count <= wait_count + 3'd1;
      end
    end
  end

  // count sets issued and not yet sent
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, grant} - {1'b0, emit_last};
    end
  end

  // send a word when a drain credit is left
  assign emit = sorted_valid && (credit_count != 4'd0);
  assign emit_last = emit && (sorted_remaining <= 3'd1);
  assign sorted_ready = !sorted_valid || emit_last;
  assign key_advance = key_valid && sorted_ready;
  assign key_ready = !key_valid || key_advance;

  // unhash the four entries straight from the table
  for (genvar w = 0; w < 4; w++) begin : g_unhash
    dlc_unhash u_unhash (
      .set_index (result_set),
      .tag       (result_tags[30*w +: 30]),
      .key       (unhashed[38*w +: 38])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
    end else if (result_valid) begin
      key_valid <= 1'b1;
    end else if (key_advance) begin
      key_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      key_value <= unhashed;
      key_present <= result_present;
    end
  end

  // sort the set's keys
  dlc_sort4 u_sort4 (
    .keys        (key_value),
    .present     (key_present),
    .sorted_keys (sort_keys),
    .count       (sort_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sorted_valid <= 1'b0;
    end else if (key_advance) begin
      sorted_valid <= 1'b1;
    end else if (emit_last) begin
      sorted_valid <= 1'b0;
    end
  end

  // A set with no entry keeps a count of zero and sends one end word.
  always_ff @(posedge clk) begin
    if (key_advance) begin
      sorted_value <= sort_keys;
      sorted_remaining <= sort_count;
    end else if (emit) begin
      sorted_value <= {38'd0, sorted_value[151:38]};
      sorted_remaining <= sorted_remaining - 3'd1;
    end
  end

  // register the drain port
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      drain_key <= sorted_value[37:0];
      drain_end <= sorted_remaining <= 3'd1;
      drain_none <= sorted_remaining == 3'd0;
    end
  end

  // track drain credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 4'(DRAIN_CREDITS);
    end else begin
      credit_count <= credit_count - {3'b000, emit} + {3'b000, credit_return};
    end
  end

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the capture room, the credits and the start
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(result_valid && !key_ready));
      assert (credit_count <= 4'(DRAIN_CREDITS));
      assert (!(start && busy));
    end
  end

endmodule
