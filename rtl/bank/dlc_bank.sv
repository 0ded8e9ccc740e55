// Bank partition
module dlc_bank
  import dlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   rec_valid,
  input  logic [151:0] rec_key,
  input  logic [3:0]   rec_round,
  output logic [2:0]   rec_credit,
  output logic [2:0]   rec_landed0,
  output logic [2:0]   rec_landed1,
  input  logic         ctl_drain_start,
  input  logic         ctl_drain_slot,
  input  logic         ctl_drain_credit,
  input  logic         ctl_spill_credit,
  output logic         drain_valid,
  output logic [37:0]  drain_key,
  output logic         drain_end,
  output logic         drain_none,
  output logic         spill_valid,
  output logic [30:0]  spill_region,
  output logic         spill_slot,
  output logic         stat_init_done,
  output logic [2:0]   stat_repeat,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst;

  logic         drain_start;
  logic         drain_slot;
  logic         drain_credit;
  logic         spill_credit;

  logic [3:0]   lane_valid;
  logic [31:0]  lane_set;
  logic [119:0] lane_tag;
  logic [3:0]   lane_slot;
  logic [2:0]   lane_count;
  logic [6:0]   held_count;
  logic [6:0]   buffer_free;
  logic [6:0]   buffer_occupancy;

  logic         even_valid;
  logic [6:0]   even_word;
  logic [29:0]  even_tag;
  logic         even_slot;
  logic         even_take;
  logic         odd_valid;
  logic [6:0]   odd_word;
  logic [29:0]  odd_tag;
  logic         odd_slot;
  logic         odd_take;
  logic [2:0]   drop_count;
  logic [2:0]   drop_slot0;
  logic [2:0]   drop_slot1;
  logic [1:0]   freed_count;

  logic         walk_want;
  logic [7:0]   walk_set;
  logic         walk_slot;
  logic         walk_force;
  logic         walk_grant;
  logic         result_valid;
  logic [7:0]   result_set;
  logic [119:0] result_tags;
  logic [3:0]   result_present;

  logic         even_landed;
  logic         even_landed_slot;
  logic         odd_landed;
  logic         odd_landed_slot;
  logic         spill_available;
  logic [30:0]  spill_head_region;
  logic         spill_head_slot;
  logic         spill_pop;
  logic [2:0]   spill_credit_count;
  logic         init_done;

  logic [2:0]   report_drop_count;
  logic [2:0]   report_drop_slot0;
  logic [2:0]   report_drop_slot1;
  logic [1:0]   report_freed;
  logic [1:0]   report_landed0;
  logic [1:0]   report_landed1;

  // register the reset once more
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // register the control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_credit <= 1'b0;
      spill_credit <= 1'b0;
    end else begin
      drain_start <= ctl_drain_start;
      drain_credit <= ctl_drain_credit;
      spill_credit <= ctl_spill_credit;
    end
  end

  always_ff @(posedge clk) begin
    drain_slot <= ctl_drain_slot;
  end

  // input registers, FIFO and hash
  dlc_bank_in u_bank_in (
    .clk         (clk),
    .rst         (rst),
    .rec_valid   (rec_valid),
    .rec_key     (rec_key),
    .rec_round   (rec_round),
    .buffer_free (buffer_free),
    .lane_valid  (lane_valid),
    .lane_set    (lane_set),
    .lane_tag    (lane_tag),
    .lane_slot   (lane_slot),
    .lane_count  (lane_count),
    .held_count  (held_count)
  );

  // combining buffer
  dlc_combine_buf u_combine_buf (
    .clk         (clk),
    .rst         (rst),
    .lane_valid  (lane_valid),
    .lane_set    (lane_set),
    .lane_tag    (lane_tag),
    .lane_slot   (lane_slot),
    .lane_count  (lane_count),
    .free_count  (buffer_free),
    .occupancy   (buffer_occupancy),
    .even_valid  (even_valid),
    .even_word   (even_word),
    .even_tag    (even_tag),
    .even_slot   (even_slot),
    .even_take   (even_take),
    .odd_valid   (odd_valid),
    .odd_word    (odd_word),
    .odd_tag     (odd_tag),
    .odd_slot    (odd_slot),
    .odd_take    (odd_take),
    .drop_count  (drop_count),
    .drop_slot0  (drop_slot0),
    .drop_slot1  (drop_slot1),
    .freed_count (freed_count)
  );

  // set table pipelines, spill filter and FIFO
  dlc_set_table u_set_table (
    .clk               (clk),
    .rst               (rst),
    .even_valid        (even_valid),
    .even_word         (even_word),
    .even_tag          (even_tag),
    .even_slot         (even_slot),
    .even_take         (even_take),
    .odd_valid         (odd_valid),
    .odd_word          (odd_word),
    .odd_tag           (odd_tag),
    .odd_slot          (odd_slot),
    .odd_take          (odd_take),
    .drain_want        (walk_want),
    .drain_set         (walk_set),
    .drain_slot        (walk_slot),
    .drain_force       (walk_force),
    .drain_grant       (walk_grant),
    .filter_clear      (drain_start),
    .filter_clear_slot (drain_slot),
    .result_valid      (result_valid),
    .result_set        (result_set),
    .result_tags       (result_tags),
    .result_present    (result_present),
    .even_landed       (even_landed),
    .even_landed_slot  (even_landed_slot),
    .odd_landed        (odd_landed),
    .odd_landed_slot   (odd_landed_slot),
    .spill_available   (spill_available),
    .spill_head_region (spill_head_region),
    .spill_head_slot   (spill_head_slot),
    .spill_pop         (spill_pop),
    .init_done         (init_done)
  );

  // drain walk, unhash and sort
  dlc_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .start          (drain_start),
    .start_slot     (drain_slot),
    .grant          (walk_grant),
    .result_valid   (result_valid),
    .result_set     (result_set),
    .result_tags    (result_tags),
    .result_present (result_present),
    .credit_return  (drain_credit),
    .want           (walk_want),
    .walk_set       (walk_set),
    .walk_slot      (walk_slot),
    .force_slot     (walk_force),
    .drain_valid    (drain_valid),
    .drain_key      (drain_key),
    .drain_end      (drain_end),
    .drain_none     (drain_none)
  );

  // send a spill when a spill credit is left
  assign spill_pop = spill_available && (spill_credit_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_credit_count <= 3'(SPILL_CREDITS);
      spill_valid <= 1'b0;
    end else begin
      spill_credit_count <= spill_credit_count - {2'b00, spill_pop} + {2'b00, spill_credit};
      spill_valid <= spill_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pop) begin
      spill_region <= spill_head_region;
      spill_slot <= spill_head_slot;
    end
  end

  // Collect the counts in one register stage and add them in the next, to keep the
  // compare and decision paths short. Credits and landings reach the top a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_drop_count <= 3'd0;
      report_drop_slot0 <= 3'd0;
      report_drop_slot1 <= 3'd0;
      report_freed <= 2'd0;
      report_landed0 <= 2'd0;
      report_landed1 <= 2'd0;
    end else begin
      report_drop_count <= drop_count;
      report_drop_slot0 <= drop_slot0;
      report_drop_slot1 <= drop_slot1;
      report_freed <= freed_count;
      report_landed0 <= {1'b0, even_landed && !even_landed_slot} + {1'b0, odd_landed && !odd_landed_slot};
      report_landed1 <= {1'b0, even_landed && even_landed_slot} + {1'b0, odd_landed && odd_landed_slot};
    end
  end

  // register the count and status outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_credit <= 3'd0;
      rec_landed0 <= 3'd0;
      rec_landed1 <= 3'd0;
      stat_repeat <= 3'd0;
      stat_init_done <= 1'b0;
    end else begin
      rec_credit <= report_drop_count + {1'b0, report_freed};
      rec_landed0 <= report_drop_slot0 + {1'b0, report_landed0};
      rec_landed1 <= report_drop_slot1 + {1'b0, report_landed1};
      stat_repeat <= report_drop_count;
      stat_init_done <= init_done;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // The top holds a credit for every record from its debit until the bank returns it, so
  // the bank never holds more than BANK_CREDITS records. The input stage and the buffer
  // check their own bounds from that.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((held_count + buffer_occupancy) <= 7'(BANK_CREDITS));
      assert (spill_credit_count <= 3'(SPILL_CREDITS));
    end
  end

endmodule
