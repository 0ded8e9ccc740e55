// Set table
module dlc_set_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         even_valid,
  input  logic [6:0]   even_word,
  input  logic [29:0]  even_tag,
  input  logic         even_slot,
  output logic         even_take,
  input  logic         odd_valid,
  input  logic [6:0]   odd_word,
  input  logic [29:0]  odd_tag,
  input  logic         odd_slot,
  output logic         odd_take,
  input  logic         drain_want,
  input  logic [7:0]   drain_set,
  input  logic         drain_slot,
  input  logic         drain_force,
  output logic         drain_grant,
  input  logic         filter_clear,
  input  logic         filter_clear_slot,
  output logic         result_valid,
  output logic [7:0]   result_set,
  output logic [119:0] result_tags,
  output logic [3:0]   result_present,
  output logic         even_landed,
  output logic         even_landed_slot,
  output logic         odd_landed,
  output logic         odd_landed_slot,
  output logic         spill_available,
  output logic [30:0]  spill_head_region,
  output logic         spill_head_slot,
  input  logic         spill_pop,
  output logic         init_done
);

  localparam int SPILL_DEPTH = 10;
  localparam int INIT_WORDS = 128;
  localparam int INIT_END = INIT_WORDS + 3;

  // step a spill FIFO index round the ring
  function automatic logic [3:0] ring_add(input logic [3:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= SPILL_DEPTH) begin
      sum = sum - SPILL_DEPTH;
    end
    return 4'(sum);
  endfunction

  logic [7:0]  init_count;
  logic        init_issue;
  logic        spill_hold;
  logic [2:0]  spill_risk;
  logic        lookup_allowed;
  logic        even_lookup;
  logic        odd_lookup;
  logic        even_drain;
  logic        odd_drain;

  logic [1:0]  even_in_flight;
  logic [1:0]  odd_in_flight;
  logic        even_decided_landed;
  logic        odd_decided_landed;
  logic        even_spill;
  logic        odd_spill;
  logic [30:0] even_region;
  logic [30:0] odd_region;
  logic        even_decision_slot;
  logic        odd_decision_slot;
  logic        even_drain_done;
  logic        odd_drain_done;
  logic [7:0]  even_drain_set;
  logic [7:0]  odd_drain_set;
  logic [119:0] even_drain_tags;
  logic [119:0] odd_drain_tags;
  logic [3:0]  even_drain_present;
  logic [3:0]  odd_drain_present;

  logic [30:0] last_region [2];
  logic [1:0]  last_valid;
  logic        even_repeat;
  logic        odd_repeat;
  logic        even_same_last;
  logic        odd_same_last;
  logic        odd_same_even;
  logic        even_pass;
  logic        odd_pass;

  logic [31:0] spill_entry [SPILL_DEPTH];
  logic [31:0] spill_head_entry;
  logic [3:0]  spill_head;
  logic [3:0]  spill_tail;
  logic [4:0]  spill_count;
  logic [4:0]  spill_count_next;

  // clear every table word after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (init_count != 8'(INIT_END)) begin
        init_count <= init_count + 8'd1;
      end
      init_done <= init_count == 8'(INIT_END);
    end
  end

  assign init_issue = !init_count[7];

  // hold lookups while the spill FIFO could not take every lookup in flight
  assign spill_risk = {1'b0, even_in_flight} + {1'b0, odd_in_flight};
  assign spill_hold = ({2'b00, spill_risk} + spill_count + 5'd2) > 5'(SPILL_DEPTH);
  assign lookup_allowed = init_done && !spill_hold;

  // share each pipeline between lookups and the drain
  assign even_lookup = even_valid && lookup_allowed;
  assign odd_lookup = odd_valid && lookup_allowed;
  assign even_drain = drain_want && init_done && !drain_set[0] && (!even_lookup || drain_force);
  assign odd_drain = drain_want && init_done && drain_set[0] && (!odd_lookup || drain_force);
  assign even_take = even_lookup && !even_drain;
  assign odd_take = odd_lookup && !odd_drain;
  assign drain_grant = even_drain || odd_drain;

  // even-set pipeline
  dlc_table_pipe #(
    .PARITY (1'b0)
  ) u_even (
    .clk               (clk),
    .rst               (rst),
    .issue_lookup      (even_take),
    .issue_drain       (even_drain),
    .issue_init        (init_issue),
    .issue_word        (init_issue ? init_count[6:0] : (even_drain ? drain_set[7:1] : even_word)),
    .issue_tag         (even_tag),
    .issue_slot        (even_drain ? drain_slot : even_slot),
    .lookups_in_flight (even_in_flight),
    .landed            (even_decided_landed),
    .spill             (even_spill),
    .spill_region      (even_region),
    .decision_slot     (even_decision_slot),
    .drain_done        (even_drain_done),
    .drain_set         (even_drain_set),
    .drain_tags        (even_drain_tags),
    .drain_present     (even_drain_present)
  );

  // odd-set pipeline
  dlc_table_pipe #(
    .PARITY (1'b1)
  ) u_odd (
    .clk               (clk),
    .rst               (rst),
    .issue_lookup      (odd_take),
    .issue_drain       (odd_drain),
    .issue_init        (init_issue),
    .issue_word        (init_issue ? init_count[6:0] : (odd_drain ? drain_set[7:1] : odd_word)),
    .issue_tag         (odd_tag),
    .issue_slot        (odd_drain ? drain_slot : odd_slot),
    .lookups_in_flight (odd_in_flight),
    .landed            (odd_decided_landed),
    .spill             (odd_spill),
    .spill_region      (odd_region),
    .decision_slot     (odd_decision_slot),
    .drain_done        (odd_drain_done),
    .drain_set         (odd_drain_set),
    .drain_tags        (odd_drain_tags),
    .drain_present     (odd_drain_present)
  );

  // pass on the drain result, one pipeline at a time
  assign result_valid = even_drain_done || odd_drain_done;
  assign result_set = even_drain_done ? even_drain_set : odd_drain_set;
  assign result_tags = even_drain_done ? even_drain_tags : odd_drain_tags;
  assign result_present = even_drain_done ? even_drain_present : odd_drain_present;

  // compare the spill regions before the decisions settle
  assign even_same_last = last_valid[even_decision_slot] && (last_region[even_decision_slot] == even_region);
  assign odd_same_last = last_valid[odd_decision_slot] && (last_region[odd_decision_slot] == odd_region);
  assign odd_same_even = (even_decision_slot == odd_decision_slot) && (even_region == odd_region);

  // drop a spill equal to the last one of its slot, the even pipeline counting first
  assign even_repeat = even_spill && even_same_last;
  assign odd_repeat = odd_spill && ((even_spill && (even_decision_slot == odd_decision_slot)) ? odd_same_even : odd_same_last);
  assign even_pass = even_spill && !even_repeat;
  assign odd_pass = odd_spill && !odd_repeat;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (odd_pass && (odd_decision_slot == s[0])) begin
        last_region[s] <= odd_region;
      end else if (even_pass && (even_decision_slot == s[0])) begin
        last_region[s] <= even_region;
      end
    end
  end

  // A drain start names a slot with no lookup in flight, so its clear never meets an update.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (filter_clear && (filter_clear_slot == s[0])) begin
          last_valid[s] <= 1'b0;
        end else if ((odd_pass && (odd_decision_slot == s[0])) || (even_pass && (even_decision_slot == s[0]))) begin
          last_valid[s] <= 1'b1;
        end
      end
    end
  end

  // report landings and filter drops
  assign even_landed = even_decided_landed || even_repeat;
  assign even_landed_slot = even_decision_slot;
  assign odd_landed = odd_decided_landed || odd_repeat;
  assign odd_landed_slot = odd_decision_slot;

  // queue the spills that pass
  always_ff @(posedge clk) begin
    if (even_pass) begin
      spill_entry[spill_tail] <= {even_region, even_decision_slot};
    end
    if (odd_pass) begin
      spill_entry[ring_add(spill_tail, int'(even_pass))] <= {odd_region, odd_decision_slot};
    end
  end

  assign spill_count_next = spill_count + {4'b0000, even_pass} + {4'b0000, odd_pass} - {4'b0000, spill_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_head <= 4'd0;
      spill_tail <= 4'd0;
      spill_count <= 5'd0;
    end else begin
      spill_tail <= ring_add(spill_tail, int'(even_pass) + int'(odd_pass));
      if (spill_pop) begin
        spill_head <= ring_add(spill_head, 1);
      end
      spill_count <= spill_count_next;
    end
  end

  // read the FIFO head
  always_comb begin
    spill_head_entry = '0;
    for (int e = 0; e < SPILL_DEPTH; e++) begin
      if (spill_head == 4'(e)) begin
        spill_head_entry = spill_entry[e];
      end
    end
  end

  assign spill_available = spill_count != 5'd0;
  assign spill_head_region = spill_head_entry[31:1];
  assign spill_head_slot = spill_head_entry[0];

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the spill FIFO and the drain issue order
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (spill_count_next <= 5'(SPILL_DEPTH));
      assert (!(spill_pop && !spill_available));
      assert (!(even_drain_done && odd_drain_done));
    end
  end

endmodule
