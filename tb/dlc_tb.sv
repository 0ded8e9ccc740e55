// Consolidation engine testbench
`timescale 1ns / 1ps

module dlc_tb;
  import dlc_tb_pkg::*;

  // run settings
  localparam int REG_TIMEOUT = 400;
  localparam int INIT_TIMEOUT = 3000;
  localparam int IDLE_READY_CYCLES = 200;
  localparam int MAX_PRINTED_ERRORS = 40;

  string test_name = "basic";
  int seed = 1;
  real period_ns = 1.25;
  real watchdog_ns = 200000.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] ing_valid = 4'b0;
  wire [3:0] ing_ready;
  logic [255:0] ing_record = '0;
  wire list_valid;
  logic list_ready = 1'b0;
  wire [63:0] list_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  dlc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_record (ing_record),
    .list_valid (list_valid),
    .list_ready (list_ready),
    .list_data  (list_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // error reporting
  int error_count = 0;
  logic verdict_printed = 1'b0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state = value;
    return value * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:32] % limit);
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [39:0] random_frame_below_64g();
    logic [63:0] value;
    value = random64();
    return {16'd0, value[23:0]};
  endfunction

  // clocks
  real clk_half_ns = 0.625;
  real reg_clk_phase_ns = 3.141;

  initial begin
    #(reg_clk_phase_ns);
    forever begin
      #5.003;
      reg_clk = ~reg_clk;
      #5.004;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #0.001;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stop a run that hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #100;
    end
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    verdict_printed = 1'b1;
    $display("BENCH FAIL");
    $finish;
  end

  // reset windows

  int core_edges_in_reset = 0;
  int reg_edges_after_core_fall = 0;
  int reg_edges_after_core_rise = 99;
  int reg_edges_after_reg_fall = 0;
  int reg_edges_after_reg_rise = 99;
  int core_edges_after_rise = 0;
  logic core_quiet_required = 1'b0;
  logic reg_quiet_required = 1'b0;
  logic core_judged = 1'b0;
  logic reg_judged = 1'b0;
  logic model_live = 1'b0;
  int core_resets_seen = 0;

  // count core edges in and after a core reset
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      core_edges_after_rise <= 0;
      if (core_edges_in_reset >= 2) begin
        core_quiet_required <= 1'b1;
        core_judged <= 1'b1;
      end
    end else begin
      core_edges_in_reset <= 0;
      if (core_edges_after_rise < 100000) begin
        core_edges_after_rise <= core_edges_after_rise + 1;
      end
    end
  end

  // count register-clock edges after each reset pin moves
  always @(posedge reg_clk) begin
    if (rst_n === 1'b0) begin
      reg_edges_after_core_fall <= reg_edges_after_core_fall + 1;
      reg_edges_after_core_rise <= 0;
    end else begin
      if (reg_edges_after_core_rise < 99) begin
        reg_edges_after_core_rise <= reg_edges_after_core_rise + 1;
      end
      if (reg_edges_after_core_rise >= 2) begin
        reg_edges_after_core_fall <= 0;
      end
    end
    if (reg_rst_n === 1'b0) begin
      reg_edges_after_reg_fall <= reg_edges_after_reg_fall + 1;
      reg_edges_after_reg_rise <= 0;
      if (reg_edges_after_reg_fall >= 2) begin
        reg_judged <= 1'b1;
      end
    end else begin
      if (reg_edges_after_reg_rise < 99) begin
        reg_edges_after_reg_rise <= reg_edges_after_reg_rise + 1;
      end
      if (reg_edges_after_reg_rise >= 2) begin
        reg_edges_after_reg_fall <= 0;
      end
    end
  end

  // check reg_ack around each reset
  always @(negedge reg_clk) begin
    reg_quiet_required = (reg_edges_after_reg_fall >= 3 && reg_edges_after_reg_rise < 3) ||
                         (reg_edges_after_core_fall >= 3 && reg_edges_after_core_rise < 3);
    if (reg_judged && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end
    if (reg_quiet_required && reg_ack !== 1'b0) begin
      fail("reg_ack high while a domain is in reset");
    end
  end

  // find accesses near a reset
  function automatic logic reset_near();
    return rst_n !== 1'b1 || reg_rst_n !== 1'b1 || reg_edges_after_core_rise < 4 || reg_edges_after_reg_rise < 4;
  endfunction

  // round model

  // round state, copy 1 with a pending register write
  logic [15:0] model_watermark [0:1][0:15];
  logic model_watermark_valid [0:1][0:15];
  logic model_passed [0:1][0:15];
  logic [15:0] model_cut [0:1][0:15];
  logic [15:0] model_enable [0:1];
  logic [15:0] model_newest [0:1];
  logic model_older_valid [0:1];
  longint model_last_pass_cycle [0:1];
  logic model_last_pass_exact [0:1];
  longint model_arm_cycle [0:1];
  logic [15:0] model_drained_round = 16'h0;
  logic model_drained_valid = 1'b0;
  logic alternate_active = 1'b0;
  longint window_open_cycle = 0;
  logic end_word_in_window = 1'b0;

  // staging cuts and written flags
  logic [15:0] staging_cut [0:15];
  logic [15:0] cuts_written = 16'h0;

  // counters as the ports show them
  longint expected_records = 0;
  longint expected_markers = 0;
  longint expected_late_min = 0;
  longint expected_late_max = 0;
  longint sent_regions = 0;
  longint sent_runs = 0;
  longint sent_rounds = 0;
  longint repeats_offered = 0;
  logic [31:0] flags_required = 32'h0;
  logic [31:0] flags_possible = 32'h0;

  // Logged pages by round and frame. State 1 must appear, 2 may appear, and 3 may appear
  // or else moves to the next round.
  byte unsigned page_state [bit [55:0]];
  bit region_has_page [bit [30:0]];
  longint above_64g_missing = 0;

  // outputs fixed by directed steps
  bit required_run_page [bit [55:0]];
  bit forbidden_run_page [bit [55:0]];
  bit required_region [bit [30:0]];

  // accept cycle by round and page
  longint same_cycle_key [bit [55:0]];
  longint same_cycle_repeats = 0;

  // latest round by bank, set and frame
  logic [15:0] page_last_round [bit [49:0]];
  longint distinct_pages = 0;
  longint above_64g_records = 0;

  // log a page in a round
  function automatic void log_page(input logic [15:0] round_number, input logic [39:0] frame, input byte unsigned state);
    bit [55:0] key;
    bit [49:0] set_key;
    logic [15:0] age;
    key = {round_number, frame};
    if (page_state.exists(key)) begin
      if (page_state[key] != 8'd1 && state == 8'd1) begin
        page_state[key] = 8'd1;
        distinct_pages = distinct_pages + 1;
      end
    end else begin
      page_state[key] = state;
      if (state == 8'd1) begin
        distinct_pages = distinct_pages + 1;
      end
    end
    set_key = {bank_of(frame), set_of(frame), frame};
    if (page_last_round.exists(set_key)) begin
      age = round_number - page_last_round[set_key];
      if (age < 16'h8000) begin
        page_last_round[set_key] = round_number;
      end
    end else begin
      page_last_round[set_key] = round_number;
    end
    if (below_64g(frame)) begin
      region_has_page[{round_number, frame[23:9]}] = 1'b1;
    end else begin
      flags_possible[FLAG_ABOVE_64G] = 1'b1;
      above_64g_records = above_64g_records + 1;
    end
  endfunction

  // count a set's pages of the open rounds
  function automatic int set_load(input logic [15:0] round_number, input logic [1:0] bank, input logic [7:0] set);
    bit [49:0] key;
    bit [49:0] stale [$];
    logic [15:0] age;
    logic placeholder;
    int load;
    load = 0;

    // Start from a placeholder entry, because next() needs a key that exists.
    key = {bank, set, 40'h0};
    placeholder = !page_last_round.exists(key);
    if (placeholder) begin
      page_last_round[key] = round_number + 16'h4000;
    end
    while (key[49:40] == {bank, set}) begin
      age = round_number - page_last_round[key];
      if (age <= 16'd1 || age == 16'hFFFF) begin
        load = load + 1;
      end else if (age < 16'h8000) begin
        stale.push_back(key);
      end
      if (page_last_round.next(key) == 0) begin
        break;
      end
    end
    if (placeholder) begin
      page_last_round.delete({bank, set, 40'h0});
    end
    foreach (stale[index]) begin
      page_last_round.delete(stale[index]);
    end
    return load;
  endfunction

  // Tell whether a page record can meet a full set. Pages of the older round count until
  // its end-of-round word, because the record may reach its set before the drain frees
  // their way.
  function automatic logic spill_possible(input logic [15:0] round_number, input logic [39:0] frame);
    bit [49:0] key;
    logic [15:0] age;
    logic older_open;
    logic placeholder;
    int others;
    older_open = !model_drained_valid || model_drained_round - (round_number - 16'd1) >= 16'h8000;

    // Start from a placeholder entry, because next() needs a key that exists.
    others = 0;
    key = {bank_of(frame), set_of(frame), 40'h0};
    placeholder = !page_last_round.exists(key);
    if (placeholder) begin
      page_last_round[key] = round_number + 16'h4000;
    end
    while (key[49:40] == {bank_of(frame), set_of(frame)} && others < 4) begin
      age = round_number - page_last_round[key];
      if (key[39:0] != frame && (age == 16'd0 || age == 16'hFFFF || (age == 16'd1 && older_open))) begin
        others = others + 1;
      end
      if (page_last_round.next(key) == 0) begin
        break;
      end
    end
    if (placeholder) begin
      page_last_round.delete({bank_of(frame), set_of(frame), 40'h0});
    end
    return others >= 4;
  endfunction

  // clear the round model
  function automatic void model_reset_state();
    for (int copy = 0; copy < 2; copy++) begin
      for (int source = 0; source < 16; source++) begin
        model_watermark[copy][source] = 16'h0;
        model_watermark_valid[copy][source] = 1'b0;
        model_passed[copy][source] = 1'b0;
        model_cut[copy][source] = 16'h0;
      end
      model_enable[copy] = 16'hFFFF;
      model_newest[copy] = 16'h0;
      model_older_valid[copy] = 1'b0;
      model_last_pass_cycle[copy] = 0;
      model_last_pass_exact[copy] = 1'b0;
      model_arm_cycle[copy] = cycle;
    end
    model_drained_round = 16'h0;
    model_drained_valid = 1'b0;
    for (int source = 0; source < 16; source++) begin
      staging_cut[source] = 16'h0;
    end
    cuts_written = 16'h0;
    alternate_active = 1'b0;
    expected_records = 0;
    expected_markers = 0;
    expected_late_min = 0;
    expected_late_max = 0;
    sent_regions = 0;
    sent_runs = 0;
    sent_rounds = 0;
    repeats_offered = 0;
    flags_required = 32'h0;
    flags_possible = 32'h0;
    page_state.delete();
    region_has_page.delete();
    required_run_page.delete();
    forbidden_run_page.delete();
    required_region.delete();
    page_last_round.delete();
    same_cycle_key.delete();
    same_cycle_repeats = 0;
    distinct_pages = 0;
    above_64g_missing = 0;
    above_64g_records = 0;
  endfunction

  function automatic void copy_model(input int from, input int to);
    for (int source = 0; source < 16; source++) begin
      model_watermark[to][source] = model_watermark[from][source];
      model_watermark_valid[to][source] = model_watermark_valid[from][source];
      model_passed[to][source] = model_passed[from][source];
      model_cut[to][source] = model_cut[from][source];
    end
    model_enable[to] = model_enable[from];
    model_newest[to] = model_newest[from];
    model_older_valid[to] = model_older_valid[from];
    model_last_pass_cycle[to] = model_last_pass_cycle[from];
    model_last_pass_exact[to] = model_last_pass_exact[from];
    model_arm_cycle[to] = model_arm_cycle[from];
  endfunction

  function automatic logic all_passed(input int copy);
    logic result;
    result = 1'b1;
    for (int source = 0; source < 16; source++) begin
      if (!model_passed[copy][source]) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // predict an arm from a model copy
  function automatic int predict_arm(input int copy, input logic [15:0] round_number);
    logic [15:0] distance;
    if (round_number == model_newest[copy]) begin
      return ARM_ALREADY_OPEN;
    end
    if (model_older_valid[copy]) begin
      return ARM_BUSY;
    end
    if (cuts_written != 16'hFFFF) begin
      return ARM_CUTS_MISSING;
    end
    if (round_number != model_newest[copy] + 16'd1) begin
      return ARM_WRONG_ROUND;
    end
    for (int source = 0; source < 16; source++) begin
      distance = staging_cut[source] - model_watermark[copy][source];
      if (model_enable[copy][source] && model_watermark_valid[copy][source] && distance > 16'd32768) begin
        return ARM_TOO_FAR;
      end
    end
    return ARM_ARMED;
  endfunction

  // arm a round in one model copy
  function automatic void apply_arm(input int copy, input logic [15:0] round_number);
    model_older_valid[copy] = 1'b1;
    model_newest[copy] = round_number;
    for (int source = 0; source < 16; source++) begin
      model_cut[copy][source] = staging_cut[source];
      model_passed[copy][source] = !model_enable[copy][source] ||
        (model_watermark_valid[copy][source] && !sequence_before(model_watermark[copy][source], staging_cut[source]));
    end
    model_last_pass_cycle[copy] = cycle;
    model_last_pass_exact[copy] = 1'b0;

    // Take the start of the register access, because the arm acts at an edge inside it.
    model_arm_cycle[copy] = alternate_active ? window_open_cycle : cycle;
  endfunction

  // change the source mask in one model copy
  function automatic void apply_enable(input int copy, input logic [15:0] enable);
    model_enable[copy] = enable;
    for (int source = 0; source < 16; source++) begin
      if (!enable[source] && !model_passed[copy][source]) begin
        model_passed[copy][source] = 1'b1;
        model_last_pass_cycle[copy] = cycle;
        model_last_pass_exact[copy] = 1'b0;
      end
    end
  endfunction

  // tag one record in one model copy and update its watermark
  function automatic void tag_record(input int copy, input logic [63:0] record, input longint accept_cycle,
                                     output logic [15:0] round_number, output logic [1:0] late);
    logic [3:0] source;
    logic [15:0] sequence_number;
    logic is_before;
    source = record[43:40];
    sequence_number = record[59:44];
    is_before = sequence_before(sequence_number, model_cut[copy][source]);
    round_number = model_newest[copy];
    late = 2'd0;
    if (model_older_valid[copy] && model_enable[copy][source] && !model_passed[copy][source] && is_before) begin
      round_number = model_newest[copy] - 16'd1;
    end

    // Count only page records of enabled sources as late. After the last pass the
    // round may already have completed, so a late record there is only possible.
    if (model_older_valid[copy] && !record[63] && model_enable[copy][source] && model_passed[copy][source] && is_before) begin
      late = 2'd1;
      if (all_passed(copy) && (!model_last_pass_exact[copy] || accept_cycle >= model_last_pass_cycle[copy] + 10)) begin
        late = 2'd2;
      end
    end
    model_watermark[copy][source] = sequence_number;
    model_watermark_valid[copy][source] = 1'b1;
    if (!model_passed[copy][source] && model_enable[copy][source] && !is_before) begin
      model_passed[copy][source] = 1'b1;
      model_last_pass_cycle[copy] = accept_cycle;
      model_last_pass_exact[copy] = !alternate_active;
    end
  endfunction

  // records of an open register window
  logic [39:0] window_frame [$];
  logic [15:0] window_round_before [$];
  logic [15:0] window_round_after [$];
  int window_late_before = 0;
  int window_late_after = 0;
  logic window_late_uncertain = 1'b0;

  // tag and log an accepted record
  function automatic void model_accept(input logic [63:0] record, input longint accept_cycle);
    logic [15:0] round_before;
    logic [15:0] round_after;
    logic [1:0] late_before;
    logic [1:0] late_after;
    bit [55:0] key;
    tag_record(0, record, accept_cycle, round_before, late_before);
    round_after = round_before;
    late_after = late_before;
    if (alternate_active) begin
      tag_record(1, record, accept_cycle, round_after, late_after);
    end
    if (record[63]) begin
      expected_markers = expected_markers + 1;
    end else begin
      expected_records = expected_records + 1;
      pages_accepted_total = pages_accepted_total + 1;

      // count the records that can spill, before the page joins its set
      if (spill_possible(round_before, record[39:0]) ||
          (round_after != round_before && spill_possible(round_after, record[39:0]))) begin
        possible_spills_total = possible_spills_total + 1;
      end

      if (round_before == round_after) begin
        key = {round_before, record[39:0]};
        if (same_cycle_key.exists(key) && same_cycle_key[key] == accept_cycle) begin
          same_cycle_repeats = same_cycle_repeats + 1;
        end
        same_cycle_key[key] = accept_cycle;
        log_page(round_before, record[39:0], 8'd1);
      end else begin
        log_page(round_before, record[39:0], 8'd3);
        log_page(round_after, record[39:0], 8'd2);
        window_frame.push_back(record[39:0]);
        window_round_before.push_back(round_before);
        window_round_after.push_back(round_after);
      end
    end
    if (alternate_active) begin
      window_late_before = window_late_before + int'(late_before != 2'd0);
      window_late_after = window_late_after + int'(late_after != 2'd0);
      if (late_before == 2'd2 || late_after == 2'd2) begin
        window_late_uncertain = 1'b1;
      end
    end else if (late_before == 2'd1) begin
      expected_late_min = expected_late_min + 1;
      expected_late_max = expected_late_max + 1;
      flags_required[FLAG_LATE] = 1'b1;
      flags_possible[FLAG_LATE] = 1'b1;
    end else if (late_before == 2'd2) begin
      expected_late_max = expected_late_max + 1;
      flags_possible[FLAG_LATE] = 1'b1;
    end
  endfunction

  // open a register window on a copy of the model
  function automatic void open_window();
    copy_model(0, 1);
    alternate_active = 1'b1;
    window_open_cycle = cycle;
    end_word_in_window = 1'b0;
    window_frame.delete();
    window_round_before.delete();
    window_round_after.delete();
    window_late_before = 0;
    window_late_after = 0;
    window_late_uncertain = 1'b0;
    same_cycle_key.delete();
  endfunction

  // settle the window once the register result is known
  function automatic void close_window(input logic took_effect);
    if (took_effect) begin
      copy_model(1, 0);
      expected_late_max = expected_late_max + ((window_late_before > window_late_after) ? window_late_before : window_late_after);
      if (window_late_before > 0 || window_late_after > 0) begin
        flags_possible[FLAG_LATE] = 1'b1;
      end
    end else begin
      for (int index = 0; index < window_frame.size(); index++) begin
        log_page(window_round_before[index], window_frame[index], 8'd1);
      end
      if (!window_late_uncertain) begin
        expected_late_min = expected_late_min + window_late_before;
      end
      expected_late_max = expected_late_max + window_late_before;
      if (window_late_before > 0) begin
        flags_possible[FLAG_LATE] = 1'b1;
        if (!window_late_uncertain) begin
          flags_required[FLAG_LATE] = 1'b1;
        end
      end
    end
    alternate_active = 1'b0;
  endfunction

  // ingest driver

  typedef struct packed {
    logic [31:0] id;
    logic [3:0] valid;
    logic [255:0] record;
  } bundle_t;

  bundle_t bundle_queue [$];
  logic [3:0] offer_valid = 4'b0;
  logic [255:0] offer_record = '0;
  logic [31:0] offer_id = 32'h0;
  longint accept_cycle_of [int];
  logic random_inputs = 1'b0;
  longint accepted_total = 0;
  longint last_accept_cycle = 0;
  logic [15:0] next_sequence [0:15];
  longint ready_low_cycles = 0;
  int report_ready_low = 0;
  longint idle_cycles = 0;

  // running totals by edge for the drain bound
  longint ready_high_through [longint];
  longint pages_through [longint];
  longint pages_accepted_total = 0;
  longint possible_spills_through [longint];
  longint possible_spills_total = 0;
  longint ready_high_total = 0;

  // traffic generators
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_ONE_BANK = 3;
  localparam int TRAFFIC_SEQUENTIAL = 4;
  localparam int TRAFFIC_FAST_SOURCE = 5;
  localparam int TRAFFIC_SPILL_REGIONS = 6;
  localparam int TRAFFIC_POOL = 7;
  localparam int TRAFFIC_WALK_SPILLS = 8;
  int generator = TRAFFIC_NONE;
  longint generator_count = 0;
  longint generator_limit = 0;
  logic [39:0] generator_frame = 40'h0;
  logic [1:0] generator_bank = 2'd0;
  int generator_source = 0;
  int generator_repeat_percent = 0;
  int generator_pool_size = 64;
  logic [39:0] generator_pool_base = 40'h0;
  int generator_sources = 16;
  int generator_source_base = 0;
  int generator_lane_percent = 70;
  logic generator_parity_only = 1'b0;
  logic [39:0] recent_frames [0:63];
  logic [39:0] pool_frames [$];

  // spill pages taken in turn, and the round they spill in
  logic [39:0] spill_pages [$];
  int spill_page_next = 0;
  logic [15:0] spill_round = 16'h0;

  // make records with each source's next sequence
  function automatic logic [63:0] take_page(input int source, input logic [39:0] frame);
    logic [63:0] record;
    record = page_record(frame, source[3:0], next_sequence[source]);
    next_sequence[source] = next_sequence[source] + 16'd1;
    return record;
  endfunction

  function automatic logic [63:0] take_marker(input int source);
    logic [63:0] record;
    logic [63:0] value;
    value = random64();
    record = marker_record(value[39:0], source[3:0], next_sequence[source]);
    next_sequence[source] = next_sequence[source] + 16'd1;
    return record;
  endfunction

  // queue the records of one cycle
  function automatic void push_bundle(input logic [3:0] valid, input logic [63:0] record0, input logic [63:0] record1,
                                      input logic [63:0] record2, input logic [63:0] record3, input int id);
    bundle_t bundle;
    bundle.id = id;
    bundle.valid = valid;
    bundle.record = {record3, record2, record1, record0};
    bundle_queue.push_back(bundle);
  endfunction

  function automatic void push_idle(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      push_bundle(4'b0000, 64'h0, 64'h0, 64'h0, 64'h0, 0);
    end
  endfunction

  // push pages four per cycle from one source
  function automatic void push_pages(input logic [39:0] frames [$], input int source);
    logic [63:0] records [0:3];
    logic [3:0] valid;
    int index;
    index = 0;
    while (index < frames.size()) begin
      valid = 4'b0000;
      for (int lane = 0; lane < 4; lane++) begin
        records[lane] = 64'h0;
        if (index < frames.size()) begin
          records[lane] = take_page(source, frames[index]);
          valid[lane] = 1'b1;
          index = index + 1;
        end
      end
      push_bundle(valid, records[0], records[1], records[2], records[3], 0);
    end
  endfunction

  // workload streams per port
  logic [39:0] workload_next_frame [0:3];
  logic [39:0] workload_history [0:3][0:15];
  int workload_history_fill [0:3];

  // make the next generated bundle
  function automatic logic generate_bundle(output bundle_t bundle);
    logic [63:0] records [0:3];
    logic [39:0] frame;
    int source;
    bundle.id = 0;
    bundle.valid = 4'b0000;
    bundle.record = '0;
    if (generator == TRAFFIC_NONE || (generator_limit != 0 && generator_count >= generator_limit)) begin
      return 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      records[lane] = 64'h0;
      case (generator)
        TRAFFIC_WORKLOAD: begin
          source = 4 * lane + int'(generator_count % 4);
          if (workload_history_fill[lane] > 0 && chance(25)) begin
            frame = workload_history[lane][random_below(workload_history_fill[lane])];
          end else begin
            frame = workload_next_frame[lane];
            workload_next_frame[lane] = workload_next_frame[lane] + 40'd1;
          end
          workload_history[lane][int'(generator_count % 16)] = frame;
          if (workload_history_fill[lane] < 16) begin
            workload_history_fill[lane] = workload_history_fill[lane] + 1;
          end
          records[lane] = take_page(source, frame);
          bundle.valid[lane] = 1'b1;
        end
        TRAFFIC_SEQUENTIAL: begin
          records[lane] = take_page(generator_source, generator_frame);
          generator_frame = generator_frame + 40'd1;
          bundle.valid[lane] = 1'b1;
        end
        TRAFFIC_ONE_BANK: begin
          frame = random_frame_below_64g();
          if (generator_parity_only) begin
            while (set_of(frame) % 2 != 0) begin
              frame = random_frame_below_64g();
            end
          end
          records[lane] = take_page(generator_source, with_bank(frame, generator_bank));
          bundle.valid[lane] = 1'b1;
        end
        TRAFFIC_FAST_SOURCE: begin
          frame = generator_pool_base + 40'(random_below(generator_pool_size));
          records[lane] = take_page(generator_source, frame);
          bundle.valid[lane] = 1'b1;
        end
        TRAFFIC_POOL: begin
          records[lane] = take_page(generator_source, pool_frames[random_below(pool_frames.size())]);
          bundle.valid[lane] = 1'b1;
        end
        TRAFFIC_WALK_SPILLS: begin
          if (lane < 2) begin
            frame = spill_pages[spill_page_next];
            spill_page_next = (spill_page_next + 1) % spill_pages.size();
            records[lane] = take_page(generator_source + lane, frame);
            forbidden_run_page[{spill_round, frame}] = 1'b1;
            required_region[{spill_round, frame[23:9]}] = 1'b1;
            bundle.valid[lane] = 1'b1;
          end
        end
        TRAFFIC_SPILL_REGIONS: begin
          if (lane < 2) begin
            frame = random_frame_below_64g();
            records[lane] = take_page(generator_source, frame);
            bundle.valid[lane] = 1'b1;
          end
        end
        TRAFFIC_RANDOM: begin
          if (chance(generator_lane_percent)) begin
            source = generator_source_base + random_below(generator_sources);
            if (chance(8)) begin
              records[lane] = take_marker(source);
            end else if (chance(25)) begin
              records[lane] = take_page(source, recent_frames[random_below(64)]);
            end else begin
              frame = generator_pool_base + 40'(random_below(generator_pool_size));
              if (chance(3)) begin
                frame = random64();
              end
              recent_frames[random_below(64)] = frame;
              records[lane] = take_page(source, frame);
            end
            bundle.valid[lane] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
    bundle.record = {records[3], records[2], records[1], records[0]};
    generator_count = generator_count + 1;
    return 1'b1;
  endfunction

  function automatic logic traffic_idle();
    return bundle_queue.size() == 0 && offer_valid == 4'b0000 &&
      (generator == TRAFFIC_NONE || (generator_limit != 0 && generator_count >= generator_limit));
  endfunction

  // list port state
  localparam int LIST_ALWAYS = 0;
  localparam int LIST_RANDOM = 1;
  localparam int LIST_STOPPED = 2;
  int list_mode = LIST_ALWAYS;
  int list_ready_percent = 50;
  logic list_was_stalled = 1'b0;
  logic [63:0] list_stalled_data = 64'h0;

  // stream state of the round being sent
  logic stream_active = 1'b0;
  logic [15:0] stream_round = 16'h0;
  logic stream_in_runs = 1'b0;
  logic stream_has_region = 1'b0;
  logic [14:0] stream_last_region = 15'h0;
  logic stream_has_run = 1'b0;
  logic [7:0] stream_last_set = 8'h0;
  logic [35:0] stream_last_base = 36'h0;
  int stream_regions = 0;
  int stream_runs = 0;
  int stream_pages = 0;
  longint stream_first_cycle = 0;
  bit stream_page_seen [bit [39:0]];
  bit stream_region_seen [bit [14:0]];
  longint end_words_seen = 0;
  logic [15:0] last_end_round = 16'h0;
  longint last_end_cycle = 0;
  int rounds_checked = 0;

  // list word cycles of the measured round
  logic latency_capture = 1'b0;
  longint latency_word_cycles [$];
  longint latency_offsets [0:3][$];

  function automatic void stream_start(input logic [15:0] round_number);
    stream_active = 1'b1;
    stream_round = round_number;
    stream_in_runs = 1'b0;
    stream_has_region = 1'b0;
    stream_has_run = 1'b0;
    stream_regions = 0;
    stream_runs = 0;
    stream_pages = 0;
    stream_first_cycle = cycle;
    stream_page_seen.delete();
    stream_region_seen.delete();
  endfunction

  // check the outputs that directed steps fixed for a round
  function automatic void check_required(input logic [15:0] round_number);
    bit [55:0] page_keys [$];
    bit [30:0] region_keys [$];
    foreach (required_run_page[key]) begin
      if (key[55:40] == round_number) begin
        page_keys.push_back(key);
        if (!stream_page_seen.exists(key[39:0])) begin
          fail($sformatf("round %0d: page %h is in no run word, although it took a way", round_number, key[39:0]));
        end
      end
    end
    foreach (forbidden_run_page[key]) begin
      if (key[55:40] == round_number) begin
        page_keys.push_back(key);
        if (stream_page_seen.exists(key[39:0])) begin
          fail($sformatf("round %0d: page %h is in a run word, although its set was full", round_number, key[39:0]));
        end
      end
    end
    foreach (required_region[key]) begin
      if (key[30:15] == round_number) begin
        region_keys.push_back(key);
        if (!stream_region_seen.exists(key[14:0])) begin
          fail($sformatf("round %0d: region %h of a spilled page has no region word", round_number, key[14:0]));
        end
      end
    end

    // forget what was checked
    foreach (page_keys[index]) begin
      required_run_page.delete(page_keys[index]);
      forbidden_run_page.delete(page_keys[index]);
    end
    foreach (region_keys[index]) begin
      required_region.delete(region_keys[index]);
    end
  endfunction

  // check that every logged page of the round came out
  function automatic void finish_round(input logic [15:0] round_number);
    bit [55:0] key;
    bit [55:0] keys [$];
    bit [9:0] load_key;
    bit sets_done [bit [9:0]];
    logic [39:0] frame;
    logic covered;
    logic exact;
    logic placeholder;
    int missing;
    int logged;
    string full_note;
    missing = 0;
    logged = 0;
    // Start from a placeholder entry, because next() needs a key that exists.
    key = {round_number, 40'h0};
    placeholder = !page_state.exists(key);
    if (placeholder) begin
      page_state[key] = 8'd0;
    end else begin
      keys.push_back(key);
    end
    while (page_state.next(key) != 0 && key[55:40] == round_number) begin
      keys.push_back(key);
    end
    if (placeholder) begin
      page_state.delete({round_number, 40'h0});
    end

    // find whether any set can have spilled
    exact = 1'b1;
    foreach (keys[index]) begin
      frame = keys[index][39:0];
      load_key = {bank_of(frame), set_of(frame)};
      if (!sets_done.exists(load_key)) begin
        sets_done[load_key] = 1'b1;
        if (set_load(round_number, bank_of(frame), set_of(frame)) > 4) begin
          exact = 1'b0;
        end
      end
    end
    if (exact && stream_regions != 0) begin
      fail($sformatf("round %0d: %0d region words although no set held more than four pages", round_number, stream_regions));
    end

    foreach (keys[index]) begin
      frame = keys[index][39:0];
      covered = stream_page_seen.exists(frame) || (below_64g(frame) && stream_region_seen.exists(frame[23:9]));
      if (page_state[keys[index]] == 8'd1) begin
        logged = logged + 1;
        if (exact && !stream_page_seen.exists(frame)) begin
          missing = missing + 1;
          if (missing <= 5) begin
            fail($sformatf("round %0d: logged page %h is in no run word, and no set was full", round_number, frame));
          end
        end else if (!covered) begin
          if (below_64g(frame)) begin
            missing = missing + 1;
            if (missing <= 5) begin
              fail($sformatf("round %0d: logged page %h is in no run word and under no region word", round_number, frame));
            end
          end else begin
            above_64g_missing = above_64g_missing + 1;
          end
        end
      end else if (page_state[keys[index]] == 8'd3 && !covered) begin
        log_page(round_number + 16'd1, frame, 8'd1);
      end
      page_state.delete(keys[index]);
    end
    if (missing > 5) begin
      fail($sformatf("round %0d: %0d logged pages missing in all", round_number, missing));
    end

    check_required(round_number);
    full_note = "";
    if (exact) begin
      full_note = ", no set full";
    end
    note($sformatf("round %0d checked: %0d region words, %0d run words, %0d pages out, %0d logged pages%s", round_number,
                   stream_regions, stream_runs, stream_pages, logged, full_note));
    rounds_checked = rounds_checked + 1;
  endfunction

  // Time the drain from 10 cycles after the last pass, the earliest completion, because the
  // ports do not show completion itself. The list_ready cycles and the records counted for
  // L and S can then only come out larger than from the true completion.
  function automatic void check_drain_time(input logic [15:0] round_number);
    longint start;
    longint arm;
    longint ready_cycles;
    longint lookups;
    longint waits;
    longint spills_held;
    longint spills_later;
    longint spills;
    longint walk_waits;
    longint bound;
    start = -1;
    arm = -1;
    for (int copy = 0; copy < 2; copy++) begin
      if (model_older_valid[copy] && (copy == 0 || alternate_active)) begin
        if (start < 0 || model_last_pass_cycle[copy] + 10 < start) begin
          start = model_last_pass_cycle[copy] + 10;
        end
        if (arm < 0 || model_arm_cycle[copy] < arm) begin
          arm = model_arm_cycle[copy];
        end
      end
    end
    if (start < 0 || !ready_high_through.exists(start) || !pages_through.exists(start) ||
        !possible_spills_through.exists(start) || !possible_spills_through.exists(arm)) begin
      note($sformatf("round %0d: drain not timed, as its earliest completion is not in the run's record", round_number));
      return;
    end

    // count list_ready cycles and the lookups that can take the walk's table slots
    ready_cycles = ready_high_total - ready_high_through[start];
    lookups = pages_accepted_total - pages_through[start] + DRAIN_HELD_RECORDS;
    waits = (lookups < DRAIN_WAIT_CYCLES) ? lookups : DRAIN_WAIT_CYCLES;

    // The banks hold only records of the newer round at completion, all accepted since its
    // arm, and no more than they have credits for. Which of them are still held is not
    // known, so every record since the arm that can spill counts, up to that number.
    spills_held = possible_spills_through[start] - possible_spills_through[arm];
    if (spills_held > DRAIN_HELD_RECORDS) begin
      spills_held = DRAIN_HELD_RECORDS;
    end

    // count the spills that can hold up the region walk
    spills_later = possible_spills_total - possible_spills_through[start];
    spills = spills_held + spills_later;
    walk_waits = DRAIN_CYCLES_PER_SPILL * (spills + DRAIN_HELD_SPILLS);
    if (walk_waits > DRAIN_WALK_CYCLES) begin
      walk_waits = DRAIN_WALK_CYCLES;
    end
    bound = DRAIN_BASE_CYCLES + stream_regions + DRAIN_CYCLES_PER_RUN * stream_runs + waits + walk_waits;
    note($sformatf("round %0d drained in %0d cycles with list_ready high (%0d in all), bound %0d, S %0d (%0d held), walk %0d",
                   round_number, ready_cycles, cycle + 1 - start, bound, spills, spills_held, walk_waits));
    if (ready_cycles > bound) begin
      fail($sformatf("round %0d: end-of-round word %0d list_ready cycles after completion, over the bound of %0d",
                     round_number, ready_cycles, bound));
    end
  endfunction

  // check one accepted list word
  function automatic void take_list_word(input logic [63:0] word);
    logic [15:0] round_number;
    logic [35:0] base;
    logic [7:0] set;
    logic [39:0] frame;
    logic [14:0] region;
    int copy;
    if ($isunknown(word)) begin
      fail($sformatf("list word has unknown bits: %h", word));
      return;
    end
    if (!stream_active) begin
      copy = -1;
      if (model_older_valid[0]) begin
        copy = 0;
      end else if (alternate_active && model_older_valid[1]) begin
        copy = 1;
      end
      if (copy < 0) begin
        fail($sformatf("list word %h while no round is closing", word));
        return;
      end
      if (!all_passed(copy)) begin
        fail($sformatf("list word %h before every source passed its cut", word));
      end
      if (model_last_pass_exact[copy] && cycle + 1 < model_last_pass_cycle[copy] + 11) begin
        fail($sformatf("round sent %0d cycles after the last pass, under the 10-cycle completion delay",
                       cycle + 1 - model_last_pass_cycle[copy]));
      end
      stream_start(model_newest[copy] - 16'd1);
    end
    round_number = stream_round;
    case (word[63:62])
      WORD_REGION: begin
        region = word[14:0];
        if (word[61:15] != 0) begin
          fail($sformatf("region word %h has unused bits set", word));
        end
        if (stream_in_runs) begin
          fail($sformatf("region word %h after a run word", word));
        end
        if (stream_has_region && region <= stream_last_region) begin
          fail($sformatf("region word %h not ascending after region %h", word, stream_last_region));
        end
        if (!region_has_page.exists({round_number, region})) begin
          fail($sformatf("round %0d: region word %h holds no logged page of the round", round_number, word));
        end
        stream_has_region = 1'b1;
        stream_last_region = region;
        stream_region_seen[region] = 1'b1;
        stream_regions = stream_regions + 1;
        sent_regions = sent_regions + 1;
      end
      WORD_RUN: begin
        base = word[51:16];
        set = group_set(base);
        stream_in_runs = 1'b1;
        if (word[61:52] != 0) begin
          fail($sformatf("run word %h has unused bits set", word));
        end
        if (word[15:0] == 16'h0) begin
          fail($sformatf("run word %h has an empty mask", word));
        end
        if (stream_has_run) begin
          if (set < stream_last_set) begin
            fail($sformatf("run word %h of set %0d after set %0d", word, set, stream_last_set));
          end else if (set == stream_last_set && base <= stream_last_base) begin
            fail($sformatf("run word %h not ascending in set %0d after base %h", word, set, stream_last_base));
          end
        end
        stream_has_run = 1'b1;
        stream_last_set = set;
        stream_last_base = base;
        for (int page = 0; page < 16; page++) begin
          if (word[page]) begin
            frame = {base, page[3:0]};
            if (!page_state.exists({round_number, frame})) begin
              fail($sformatf("round %0d: run word %h holds page %h, not logged in the round", round_number, word, frame));
            end
            stream_page_seen[frame] = 1'b1;
            stream_pages = stream_pages + 1;
          end
        end
        stream_runs = stream_runs + 1;
        sent_runs = sent_runs + 1;
      end
      WORD_END: begin
        if (word[61:48] != 0) begin
          fail($sformatf("end-of-round word %h has unused bits set", word));
        end
        if (word[15:0] != round_number) begin
          fail($sformatf("end-of-round word %h names round %0d, expected %0d", word, word[15:0], round_number));
        end
        if (word[47:32] != 16'(stream_regions) || word[31:16] != 16'(stream_runs)) begin
          fail($sformatf("end-of-round word %h counts %0d regions %0d runs, sent %0d and %0d", word, word[47:32], word[31:16],
                         stream_regions, stream_runs));
        end
        check_drain_time(round_number);
        finish_round(round_number);
        for (int index = 0; index < 2; index++) begin
          model_older_valid[index] = 1'b0;
        end
        if (alternate_active) begin
          end_word_in_window = 1'b1;
        end
        stream_active = 1'b0;
        end_words_seen = end_words_seen + 1;
        last_end_round = round_number;
        model_drained_round = round_number;
        model_drained_valid = 1'b1;
        last_end_cycle = cycle + 1;
        sent_rounds = sent_rounds + 1;
      end
      default: begin
        fail($sformatf("list word %h has an undefined type", word));
      end
    endcase

    // time the words of a measured round
    if (latency_capture) begin
      latency_word_cycles.push_back(cycle + 1);
    end
  endfunction

  // drive the ingest and list ports at the falling edge
  always @(negedge clk) begin
    logic [3:0] ready_now;
    logic [3:0] accepted;
    logic list_valid_now;
    logic [63:0] list_data_now;
    logic list_ready_next;
    logic [255:0] noise;
    bundle_t bundle;

    ready_now = ing_ready;
    list_valid_now = list_valid;
    list_data_now = list_data;

    // check known outputs after reset
    if (core_judged) begin
      if ($isunknown(ready_now)) begin
        fail($sformatf("ing_ready is unknown: %b", ready_now));
      end
      if ($isunknown(list_valid_now)) begin
        fail("list_valid is unknown");
      end
      if (ready_now !== 4'b0000 && ready_now !== 4'b1111) begin
        fail($sformatf("ing_ready bits differ: %b", ready_now));
      end
    end

    // check quiet ports while the core is in reset
    if (core_quiet_required) begin
      if (rst_n === 1'b1 && ready_now === 4'b1111) begin
        core_quiet_required = 1'b0;
      end else begin
        if (rst_n === 1'b1 && core_edges_after_rise == 300) begin
          fail("ing_ready not high within 300 cycles of the reset rise");
        end
        if (ready_now !== 4'b0000) begin
          fail("ing_ready high while the core is in reset or clearing");
        end
        if (list_valid_now !== 1'b0) begin
          fail("list_valid high while the core is in reset or clearing");
        end
      end
    end

    // check ready after a long idle time
    if (model_live && rst_n === 1'b1 && !core_quiet_required) begin
      if (idle_cycles > IDLE_READY_CYCLES && ready_now !== 4'b1111) begin
        fail($sformatf("ing_ready low after %0d idle cycles", idle_cycles));
        idle_cycles = 0;
      end
    end

    // offer records
    noise = {random64(), random64(), random64(), random64()};
    if (random_inputs) begin
      ing_valid = noise[3:0];
      ing_record = {noise[127:0], noise[255:128]};
    end else begin
      if (offer_valid == 4'b0000) begin
        offer_id = 32'h0;
        if (bundle_queue.size() > 0) begin
          bundle = bundle_queue.pop_front();
          offer_valid = bundle.valid;
          offer_record = bundle.record;
          offer_id = bundle.id;
          if (bundle.valid == 4'b0000 && bundle.id != 0) begin
            accept_cycle_of[int'(bundle.id)] = cycle + 1;
          end
        end else if (generate_bundle(bundle)) begin
          offer_valid = bundle.valid;
          offer_record = bundle.record;
          offer_id = bundle.id;
        end
      end
      ing_valid = offer_valid;
      for (int lane = 0; lane < 4; lane++) begin
        ing_record[64*lane +: 64] = offer_valid[lane] ? offer_record[64*lane +: 64] : noise[64*lane +: 64];
      end
      accepted = 4'b0000;
      for (int lane = 0; lane < 4; lane++) begin
        if (offer_valid[lane] && ready_now[lane] === 1'b1) begin
          accepted[lane] = 1'b1;
        end
      end
      if (accepted != 4'b0000 && model_live && rst_n === 1'b1) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (accepted[lane]) begin
            model_accept(offer_record[64*lane +: 64], cycle + 1);
            accepted_total = accepted_total + 1;
          end
        end
        last_accept_cycle = cycle + 1;
      end
      if (accepted != 4'b0000) begin
        idle_cycles = 0;
      end else if (offer_valid == 4'b0000) begin
        idle_cycles = idle_cycles + 1;
      end
      if (offer_valid != 4'b0000 && ready_now !== 4'b1111) begin
        ready_low_cycles = ready_low_cycles + 1;
        if (report_ready_low > 0) begin
          report_ready_low = report_ready_low - 1;
          note($sformatf("ing_ready low with records offered, %0d end-of-round words so far", end_words_seen));
        end
      end
      offer_valid = offer_valid & ~accepted;
      if (offer_valid == 4'b0000 && accepted != 4'b0000 && offer_id != 0) begin
        accept_cycle_of[int'(offer_id)] = cycle + 1;
      end
    end

    // take list words
    if (random_inputs) begin
      list_ready = noise[200];
      list_was_stalled = 1'b0;
    end else begin
      case (list_mode)
        LIST_RANDOM: list_ready_next = chance(list_ready_percent);
        LIST_STOPPED: list_ready_next = 1'b0;
        default: list_ready_next = 1'b1;
      endcase
      list_ready = list_ready_next;
      ready_high_total = ready_high_total + longint'(list_ready_next);
      if (core_judged && rst_n === 1'b1 && !core_quiet_required) begin
        if (list_was_stalled) begin
          if (list_valid_now !== 1'b1) begin
            fail("list_valid dropped before the word was taken");
          end else if (list_data_now !== list_stalled_data) begin
            fail($sformatf("list_data changed from %h to %h while stalled", list_stalled_data, list_data_now));
          end
        end
        if (list_valid_now === 1'b1 && list_ready_next) begin
          if (model_live) begin
            take_list_word(list_data_now);
            case_word(list_data_now);
          end
          list_was_stalled = 1'b0;
        end else begin
          list_was_stalled = (list_valid_now === 1'b1);
          list_stalled_data = list_data_now;
        end
      end else begin
        list_was_stalled = 1'b0;
      end
    end
    ready_high_through[cycle + 1] = ready_high_total;
    pages_through[cycle + 1] = pages_accepted_total;
    possible_spills_through[cycle + 1] = possible_spills_total;
  end

  // register port

  logic [31:0] last_read = 32'h0;
  logic reg_access_ok = 1'b0;
  logic reg_noise = 1'b1;

  // perform every access in one process
  logic reg_job_pending = 1'b0;
  logic reg_job_write = 1'b0;
  logic [7:0] reg_job_address = 8'h00;
  logic [31:0] reg_job_data = 32'h0;

  // hand an access to the register process and wait
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_job_write = write;
    reg_job_address = address;
    reg_job_data = data;
    reg_job_pending = 1'b1;
    wait (reg_job_pending == 1'b0);
  endtask

  initial begin
    int waited;
    logic near_reset;
    logic [63:0] value;
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    forever begin
      wait (reg_job_pending == 1'b1);
      write = reg_job_write;
      address = reg_job_address;
      data = reg_job_data;
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      reg_access_ok = 1'b1;
      near_reset = reset_near();
      while (reg_ack !== 1'b1) begin
        @(negedge reg_clk);
        waited = waited + 1;
        near_reset = near_reset || reset_near();
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
          reg_access_ok = 1'b0;
          break;
        end
      end
      if (!near_reset && waited > 17) begin
        fail($sformatf("reg_ack took %0d reg_clk cycles for address %h", waited, address));
      end
      last_read = reg_rdata;
      if (reg_access_ok && !write && $isunknown(last_read)) begin
        fail($sformatf("reg_rdata unknown for address %h", address));
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge reg_clk);
        value = random64();
        reg_addr = reg_noise ? value[7:0] : address;
        reg_wdata = reg_noise ? value[39:8] : data;
        reg_write = reg_noise ? value[40] : write;
        waited = waited + 1;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stuck high after access to %h", address));
          break;
        end
      end
      value = random64();
      reg_addr = reg_noise ? value[7:0] : address;
      reg_wdata = reg_noise ? value[39:8] : data;
      reg_write = reg_noise ? value[40] : write;
      reg_job_pending = 1'b0;
    end
  end

  task automatic reg_write32(input logic [7:0] address, input logic [31:0] data);
    reg_access(1'b1, address, data);
  endtask

  task automatic reg_read32(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, data);
    data = last_read;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read32(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // write a staging cut
  task automatic write_cut(input int source, input logic [15:0] value);
    reg_write32(ADDR_CUT + 8'(source), {16'h0, value});
    staging_cut[source] = value;
    cuts_written[source] = 1'b1;
  endtask

  // write the source mask
  task automatic write_enable(input logic [15:0] enable);
    open_window();
    apply_enable(1, enable);
    reg_write32(ADDR_SRC_ENABLE, {16'h0, enable});
    repeat (2) @(negedge clk);
    close_window(1'b1);
  endtask

  // print the registers that decide an arm, after an unexpected result
  task automatic dump_arm_state();
    logic [31:0] data;
    logic [31:0] cut;
    reg_read32(ADDR_SRC_ENABLE, data);
    $display("  SRC_ENABLE %h, model %h", data, model_enable[0]);
    for (int source = 0; source < 16; source++) begin
      reg_read32(ADDR_WATERMARK + 8'(source), data);
      reg_read32(ADDR_CUT + 8'(source), cut);
      $display("  source %0d: WATERMARK %h CUT %h, model watermark %h valid %0d passed %0d staging cut %h", source, data, cut,
               model_watermark[0][source], model_watermark_valid[0][source], model_passed[0][source], staging_cut[source]);
    end
  endtask

  // Arm a round and check the result. An expected result of -1 takes the model's prediction.
  task automatic arm_round(input logic [15:0] round_number, input int expected, output int result);
    logic [31:0] data;
    int predicted;
    int predicted_after_end;
    predicted = predict_arm(0, round_number);
    open_window();
    if (predicted == ARM_ARMED) begin
      apply_arm(1, round_number);
    end
    reg_write32(ADDR_ARM, {16'h0, round_number});
    reg_read32(ADDR_ARM, data);
    result = int'(data[18:16]);
    if (data[15:0] !== round_number) begin
      fail($sformatf("ARM reads round %0d after arming %0d", data[15:0], round_number));
    end
    if (expected >= 0 && result != expected) begin
      fail($sformatf("arm of round %0d gave %s, expected %s", round_number, arm_result_name(result), arm_result_name(expected)));
    end
    // Records and a drain end during the access can move the outcome.
    predicted_after_end = predict_arm(0, round_number);
    if (result != predicted && result != predicted_after_end) begin
      fail($sformatf("arm of round %0d gave %s, model predicts %s", round_number, arm_result_name(result),
                     arm_result_name(predicted)));
      dump_arm_state();
    end
    if (result == ARM_ARMED && predicted != ARM_ARMED) begin
      apply_arm(1, round_number);
    end
    close_window(result == ARM_ARMED);
    case (result)
      ARM_BUSY: flags_required[FLAG_ARM_BUSY] = 1'b1;
      ARM_CUTS_MISSING: flags_required[FLAG_ARM_CUTS_MISSING] = 1'b1;
      ARM_WRONG_ROUND: flags_required[FLAG_ARM_WRONG_ROUND] = 1'b1;
      ARM_TOO_FAR: flags_required[FLAG_ARM_TOO_FAR] = 1'b1;
      default: begin
      end
    endcase
    flags_possible = flags_possible | flags_required;
    note($sformatf("arm of round %0d: %s", round_number, arm_result_name(result)));
  endtask

  // waits and round control

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_traffic_idle(input int extra, input int timeout);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("traffic not taken within %0d cycles", timeout));
        break;
      end
    end
    wait_cycles(extra);
  endtask

  task automatic wait_ready(input int timeout);
    int waited;
    waited = 0;
    while (ing_ready !== 4'b1111) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("ing_ready not high within %0d cycles", timeout));
        break;
      end
    end
  endtask

  // wait for the end-of-round word that follows a count of them
  task automatic wait_round_end(input logic [15:0] round_number, input longint ends_before, input int timeout);
    int waited;
    waited = 0;
    while (end_words_seen <= ends_before) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("round %0d not sent within %0d cycles", round_number, timeout));
        break;
      end
    end
    if (end_words_seen > ends_before && last_end_round != round_number) begin
      fail($sformatf("round %0d ended where round %0d was expected", last_end_round, round_number));
    end
  endtask

  // wait until no round is closing or draining
  task automatic wait_no_older(input int timeout);
    int waited;
    waited = 0;
    while (model_older_valid[0]) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("round %0d not sent within %0d cycles", model_newest[0] - 16'd1, timeout));
        break;
      end
    end
  endtask

  // assert one or both resets for a length from a random phase
  task automatic pulse_resets(input logic core, input logic register_side, input real length_ns);
    #(0.013 + real'(random_below(997)) / 100.0);
    if (core) begin
      rst_n = 1'b0;
      model_live = 1'b0;
      core_resets_seen = core_resets_seen + 1;
    end
    if (register_side) begin
      reg_rst_n = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (register_side) begin
      reg_rst_n = 1'b1;
    end
  endtask

  // forget every round after a core reset
  function automatic void model_after_core_reset();
    model_reset_state();
    stream_active = 1'b0;
    list_was_stalled = 1'b0;
    model_live = 1'b1;
  endfunction

  // start from random inputs and state, then reset both domains at the minimum length
  task automatic start_run();
    logic [63:0] value;
    random_inputs = 1'b1;
    reg_noise = 1'b1;
    for (int index = 0; index < 24; index++) begin
      @(negedge clk);
      value = random64();
      reg_req = value[0];
      reg_write = value[1];
      reg_addr = value[9:2];
      reg_wdata = value[41:10];
      scan_en = value[42];
      test_mode = value[43];
      scan_in = {value[63:44], value[19:0]};
    end

    // hold the test controls low through the reset, which is functional only then
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      pulse_resets(1'b1, 1'b1, 80.0);
      begin
        #(20.0);
        reg_req = 1'b0;
      end
    join
    random_inputs = 1'b0;
    scan_in = '0;
    model_after_core_reset();
    wait_ready(INIT_TIMEOUT);
    note("reset done, ports ready");
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after reset");
    reg_expect(ADDR_STATUS, 32'h00040000, 32'h000FFFFF, "STATUS after reset");
  endtask

  // write every cut at a distance from the next sequence of each source
  task automatic write_cuts_ahead(input int ahead);
    for (int source = 0; source < 16; source++) begin
      write_cut(source, next_sequence[source] + 16'(ahead));
    end
  endtask

  // send a marker at its cut from every source that has not passed
  task automatic pass_all_sources();
    logic [63:0] records [0:3];
    logic [3:0] valid;
    int lane;
    lane = 0;
    valid = 4'b0000;
    for (int source = 0; source < 16; source++) begin
      if (!model_passed[0][source]) begin
        if (sequence_before(next_sequence[source], model_cut[0][source])) begin
          next_sequence[source] = model_cut[0][source];
        end
        records[lane] = take_marker(source);
        valid[lane] = 1'b1;
        lane = lane + 1;
        if (lane == 4) begin
          push_bundle(valid, records[0], records[1], records[2], records[3], 0);
          lane = 0;
          valid = 4'b0000;
        end
      end
    end
    if (lane != 0) begin
      for (int index = lane; index < 4; index++) begin
        records[index] = 64'h0;
      end
      push_bundle(valid, records[0], records[1], records[2], records[3], 0);
    end
  endtask

  // close the open round and check its list
  task automatic close_round(input int timeout);
    int result;
    logic [15:0] closing;
    longint ends_before;
    closing = model_newest[0];
    ends_before = end_words_seen;
    write_cuts_ahead(0);
    arm_round(closing + 16'd1, ARM_ARMED, result);
    pass_all_sources();
    wait_round_end(closing, ends_before, timeout);
  endtask

  function automatic longint counted(input int which);
    case (which)
      0: return expected_records;
      1: return expected_markers;
      2: return sent_regions;
      3: return sent_runs;
      default: return sent_rounds;
    endcase
  endfunction

  // read a counter that may count during the access
  task automatic check_counter(input logic [7:0] address, input int which, input string what);
    logic [31:0] data;
    longint low;
    longint high;
    low = counted(which);
    reg_read32(address, data);
    high = counted(which);
    if (longint'(data) < low || longint'(data) > high) begin
      if (low == high) begin
        fail($sformatf("%s reads %0d, expected %0d", what, data, low));
      end else begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, low, high));
      end
    end
  endtask

  // check the counters that the ports fix exactly
  task automatic check_counters(input string what);
    logic [31:0] data;
    logic [31:0] above_64g;
    check_counter(ADDR_CNT_RECORDS, 0, {what, ": CNT_RECORDS"});
    check_counter(ADDR_CNT_MARKERS, 1, {what, ": CNT_MARKERS"});
    check_counter(ADDR_CNT_REGIONS, 2, {what, ": CNT_REGIONS"});
    check_counter(ADDR_CNT_RUNS, 3, {what, ": CNT_RUNS"});
    check_counter(ADDR_CNT_ROUNDS, 4, {what, ": CNT_ROUNDS"});
    reg_read32(ADDR_CNT_LATE, data);
    if (data < 32'(expected_late_min) || data > 32'(expected_late_max)) begin
      fail($sformatf("%s: CNT_LATE reads %0d, expected %0d to %0d", what, data, expected_late_min, expected_late_max));
    end
    reg_read32(ADDR_CNT_REPEATS, data);
    if (data < 32'(same_cycle_repeats) || data > 32'(expected_records - distinct_pages)) begin
      fail($sformatf("%s: CNT_REPEATS reads %0d, expected %0d to %0d", what, data, same_cycle_repeats,
                     expected_records - distinct_pages));
    end
    reg_read32(ADDR_CNT_ABOVE_64G, above_64g);
    if (above_64g > 32'(above_64g_records)) begin
      fail($sformatf("%s: CNT_ABOVE_64G reads %0d, above the %0d page records at or above 64 GB", what, above_64g,
                     above_64g_records));
    end
    reg_read32(ADDR_CNT_SPILLS, data);
    if (data < above_64g || data > 32'(expected_records)) begin
      fail($sformatf("%s: CNT_SPILLS reads %0d, with %0d dropped at or above 64 GB", what, data, above_64g));
    end
    if (above_64g_missing > 0 && above_64g == 32'h0) begin
      fail($sformatf("%s: %0d pages at or above 64 GB missing from the output, but CNT_ABOVE_64G is zero", what,
                     above_64g_missing));
    end
    reg_read32(ADDR_FLAGS, data);
    if ((data & flags_required) != flags_required || (data & ~flags_possible & 32'h3F) != 0) begin
      fail($sformatf("%s: FLAGS reads %h, required %h, possible %h", what, data, flags_required, flags_possible));
    end
  endtask

  // find a frame below 64 GB in a given bank and set
  function automatic logic [39:0] frame_in_set(input logic [1:0] bank, input logic [7:0] set, input logic [39:0] avoid_region);
    logic [39:0] frame;
    int tries;
    tries = 0;
    frame = with_bank(random_frame_below_64g(), bank);
    while (set_of(frame) != set || frame[39:9] == avoid_region[39:9]) begin
      frame = with_bank(random_frame_below_64g(), bank);
      tries = tries + 1;
    end
    return frame;
  endfunction

  // directed cases

  logic [127:0] case_operations [0:8191];
  logic [63:0] case_expect [0:4095];
  int case_expect_count = 0;
  int case_word_index = 0;
  logic case_active = 1'b0;

  // compare a list word with the case's expected stream
  function automatic void case_word(input logic [63:0] word);
    if (!case_active) begin
      return;
    end
    if (case_word_index >= case_expect_count) begin
      fail($sformatf("case: list word %h beyond the %0d expected", word, case_expect_count));
    end else if (word !== case_expect[case_word_index]) begin
      fail($sformatf("case: list word %0d is %h, expected %h", case_word_index, word, case_expect[case_word_index]));
    end
    case_word_index = case_word_index + 1;
  endfunction

  // name a case file in the folder that +cases= gives, tests/cases by default
  function automatic string case_file(input string name);
    string folder;
    folder = "tests/cases/";
    if ($value$plusargs("cases=%s", folder)) begin
    end
    return {folder, name};
  endfunction

  // check the bench's hash against the generated vectors
  task automatic check_hash_vectors();
    logic [127:0] vectors [0:511];
    logic [39:0] frame;
    int count;
    int bad;
    for (int index = 0; index < 512; index++) begin
      vectors[index] = '1;
    end
    $readmemh(case_file("hash_vectors.hex"), vectors);
    count = 0;
    bad = 0;
    for (int index = 0; index < 512; index++) begin
      if (vectors[index][127:120] == 8'h00) begin
        frame = vectors[index][119:80];
        count = count + 1;
        if (fold(frame[39:2]) != vectors[index][79:78] || bank_of(frame) != vectors[index][77:76] ||
            set_of(frame) != vectors[index][75:68] || {2'b00, tag_of(frame)} != vectors[index][67:36] ||
            mix(frame[39:4]) != vectors[index][35:0] || frame_from(bank_of(frame), set_of(frame), tag_of(frame)) != frame) begin
          bad = bad + 1;
        end
      end
    end
    if (count < 200 || bad != 0) begin
      fail($sformatf("hash vectors: %0d read, %0d differ from the bench's hash", count, bad));
    end
    for (int index = 0; index < HASH_EXAMPLES; index++) begin
      frame = HASH_EXAMPLE_FRAME[index];
      if (bank_of(frame) != HASH_EXAMPLE_BANK[index] || set_of(frame) != HASH_EXAMPLE_SET[index] ||
          tag_of(frame) != HASH_EXAMPLE_TAG[index]) begin
        fail($sformatf("the bench's hash differs from the specification's example of frame %h", frame));
      end
    end
  endtask

  // record the run words of a round
  logic order_watch = 1'b0;
  logic [35:0] order_bases [$];

  always @(posedge clk) begin
    if (order_watch && list_valid === 1'b1 && list_ready === 1'b1 && list_data[63:62] == WORD_RUN) begin
      order_bases.push_back(list_data[51:16]);
    end
  end

  // Log frames 0x1000 and 0x20 alone in a round and compare their run order with
  // the ID revision. Revision 0x01 carries the first mix, which sends 0x1000
  // first, and revision 0x02 the second, which sends 0x20 first.
  task automatic check_revision_order();
    logic [31:0] id;
    logic [35:0] first_base;
    reg_read32(ADDR_ID, id);
    case (id[7:0])
      8'h01: first_base = 36'h100;
      8'h02: first_base = 36'h2;
      default: begin
        fail($sformatf("ID revision %h names no set-index mix", id[7:0]));
        return;
      end
    endcase
    note($sformatf("run order of frames 0x1000 and 0x20 under revision %h", id[7:0]));
    if (set_of(40'h1000) == set_of(40'h20) || (set_of(40'h1000) < set_of(40'h20)) != (first_base == 36'h100)) begin
      fail($sformatf("the bench's hash puts frames 0x1000 and 0x20 in sets %h and %h, against revision %h",
                     set_of(40'h1000), set_of(40'h20), id[7:0]));
    end
    order_bases.delete();
    order_watch = 1'b1;
    push_bundle(4'b0011, take_page(0, 40'h1000), take_page(1, 40'h20), 64'h0, 64'h0, 0);
    wait_traffic_idle(40, 2000);
    close_round(20000);
    order_watch = 1'b0;
    if (order_bases.size() != 2) begin
      fail($sformatf("the round of frames 0x1000 and 0x20 sent %0d run words, not 2", order_bases.size()));
    end else if (order_bases[0] != first_base) begin
      fail($sformatf("revision %h sent the run of base %h first, expected base %h", id[7:0], order_bases[0], first_base));
    end
  endtask

  // perform a register write of a case through the model
  task automatic case_write(input logic [7:0] address, input logic [31:0] data);
    int result;
    if (address >= ADDR_CUT && address < ADDR_CUT + 8'd16) begin
      write_cut(int'(address - ADDR_CUT), data[15:0]);
    end else if (address == ADDR_ARM) begin
      arm_round(data[15:0], -1, result);
    end else if (address == ADDR_SRC_ENABLE) begin
      write_enable(data[15:0]);
    end else if (address == ADDR_FLAGS) begin
      reg_write32(address, data);
      flags_required = flags_required & ~data;
      flags_possible = flags_possible & ~data;
    end else begin
      reg_write32(address, data);
    end
  endtask

  // play a directed case and compare its list words
  task automatic play_case(input string name);
    logic [127:0] operation;
    logic [63:0] records [0:3];
    logic [3:0] valid;
    logic [31:0] data;
    int index;
    int kind;
    longint group_cycle;
    longint last_cycle;
    int waited;
    for (int position = 0; position < 8192; position++) begin
      case_operations[position] = '1;
    end
    for (int position = 0; position < 4096; position++) begin
      case_expect[position] = '1;
    end
    $readmemh(case_file({name, "_ops.hex"}), case_operations);
    $readmemh(case_file({name, "_expect.hex"}), case_expect);
    case_expect_count = 0;
    while (case_expect_count < 4096 && case_expect[case_expect_count] !== 64'hFFFFFFFFFFFFFFFF) begin
      case_expect_count = case_expect_count + 1;
    end
    if (case_operations[0] === '1) begin
      fail($sformatf("case %s: no operations read", name));
      return;
    end
    note($sformatf("case %s: %0d list words expected", name, case_expect_count));
    case_active = 1'b1;
    case_word_index = 0;
    index = 0;
    last_cycle = -1;
    while (index < 8192) begin
      operation = case_operations[index];
      kind = int'(operation[127:124]);
      if (kind == 0) begin
        group_cycle = longint'(operation[95:64]);
        if (group_cycle > last_cycle + 1) begin
          push_idle(int'(group_cycle - last_cycle - 1));
        end
        valid = 4'b0000;
        for (int lane = 0; lane < 4; lane++) begin
          records[lane] = 64'h0;
        end
        while (index < 8192 && case_operations[index][127:124] == 4'd0 &&
               longint'(case_operations[index][95:64]) == group_cycle) begin
          records[case_operations[index][121:120]] = case_operations[index][63:0];
          valid[case_operations[index][121:120]] = 1'b1;
          index = index + 1;
        end
        push_bundle(valid, records[0], records[1], records[2], records[3], 0);
        last_cycle = group_cycle;
      end else begin
        wait_traffic_idle(0, 20000);
        last_cycle = -1;
        if (kind == 1) begin
          case_write(operation[119:112], operation[31:0]);
        end else if (kind == 2) begin
          reg_read32(operation[119:112], data);
          if (((data ^ operation[31:0]) & operation[63:32]) != 32'h0) begin
            fail($sformatf("case %s operation %0d: register %h reads %h, expected %h under mask %h", name, index,
                           operation[119:112], data, operation[31:0], operation[63:32]));
          end
        end else if (kind == 3) begin
          waited = 0;
          while (case_word_index < int'(operation[95:64])) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > 40000) begin
              fail($sformatf("case %s operation %0d: %0d list words after %0d cycles, expected %0d", name, index,
                             case_word_index, waited, operation[95:64]));
              break;
            end
          end
        end else if (kind == 15) begin
          break;
        end else begin
          fail($sformatf("case %s operation %0d: unknown kind %0d", name, index, kind));
        end
        index = index + 1;
      end
    end
    wait_traffic_idle(0, 20000);
    if (case_word_index != case_expect_count) begin
      fail($sformatf("case %s: %0d list words, expected %0d", name, case_word_index, case_expect_count));
    end
    case_active = 1'b0;

    // continue every source after the case's sequences
    for (int source = 0; source < 16; source++) begin
      if (model_watermark_valid[0][source]) begin
        next_sequence[source] = model_watermark[0][source] + 16'd1;
      end
    end
    note($sformatf("case %s done, %0d list words", name, case_word_index));
  endtask

  // runs

  // time a round's words from its last pass
  task automatic latency_round(input logic [39:0] pages [$], input logic with_record, input int id, input int index);
    logic [63:0] page;
    logic [63:0] marker;
    logic [15:0] cut;
    longint ends_before;
    int result;

    // open a round that source 0 alone holds
    for (int source = 2; source < 16; source++) begin
      write_cut(source, next_sequence[source]);
    end
    write_cut(1, next_sequence[1] - 16'd1);
    cut = next_sequence[0] + 16'd4;
    write_cut(0, cut);
    ends_before = end_words_seen;
    arm_round(model_newest[0] + 16'd1, ARM_ARMED, result);

    // log the same pages in the newer round and let the banks go idle
    push_pages(pages, 1);
    wait_traffic_idle(60, 2000);

    // pass with a marker, beside a repeated page of the older round if asked
    next_sequence[0] = cut - 16'd1;
    page = take_page(0, pages[0]);
    marker = take_marker(0);
    latency_word_cycles.delete();
    latency_capture = 1'b1;
    if (with_record) begin
      push_bundle(4'b0011, page, marker, 64'h0, 64'h0, id);
    end else begin
      push_bundle(4'b0010, 64'h0, marker, 64'h0, 64'h0, id);
    end
    wait_round_end(model_newest[0] - 16'd1, ends_before, 20000);
    latency_capture = 1'b0;

    // keep each word's distance from the pass
    latency_offsets[index].delete();
    foreach (latency_word_cycles[position]) begin
      latency_offsets[index].push_back(latency_word_cycles[position] - accept_cycle_of[id]);
    end
  endtask

  // Compare a round passed by a lone marker with the same round whose marker has a page
  // record of the older round beside it. The record lands three cycles after its table
  // decision, so it delays completion and every word by exactly one cycle.
  task automatic check_latency_bound();
    logic [39:0] pages [$];
    longint last [0:3];
    longint delay;
    int mismatches;
    note("latency bound: marker-only pass against a pass beside a page record of the older round");
    write_enable(16'h0003);
    for (int index = 0; index < 24; index++) begin
      pages.push_back(random_frame_below_64g());
    end
    push_pages(pages, 1);
    push_bundle(4'b0001, take_marker(0), 64'h0, 64'h0, 64'h0, 0);
    wait_traffic_idle(40, 2000);

    // measure both slots without and with the record
    latency_round(pages, 1'b0, 101, 0);
    latency_round(pages, 1'b0, 102, 1);
    latency_round(pages, 1'b1, 103, 2);
    latency_round(pages, 1'b1, 104, 3);
    for (int index = 0; index < 4; index++) begin
      last[index] = (latency_offsets[index].size() > 0) ? latency_offsets[index][$] : -1;
    end
    note($sformatf("last pass to end-of-round word: %0d and %0d cycles marker only, %0d and %0d with a record", last[0],
                   last[1], last[2], last[3]));

    // require a delay of exactly one cycle on every word, in each slot
    for (int slot = 0; slot < 2; slot++) begin
      if (latency_offsets[2 + slot].size() != latency_offsets[slot].size() || latency_offsets[slot].size() == 0) begin
        fail($sformatf("slot %0d: %0d list words with the record, %0d without", slot, latency_offsets[2 + slot].size(),
                       latency_offsets[slot].size()));
        continue;
      end
      mismatches = 0;
      for (int position = 0; position < latency_offsets[slot].size(); position++) begin
        delay = latency_offsets[2 + slot][position] - latency_offsets[slot][position];
        if (delay != 1) begin
          mismatches = mismatches + 1;
          if (mismatches <= 3) begin
            fail($sformatf("slot %0d: a page record beside the last pass moved list word %0d by %0d cycles, not exactly 1",
                           slot, position, delay));
          end
        end
      end
    end
    write_enable(16'hFFFF);
  endtask

  // run the basic case, the latency bound and five-page bursts
  task automatic run_basic();
    watchdog_ns = 60000.0;
    start_run();
    play_case("basic");
    check_counters("after the basic case");
    check_latency_bound();

    // burst five pages into one set in each slot
    for (int slot = 0; slot < 2; slot++) begin
      check_five_page_burst();
      for (int bank = 0; bank < 4; bank++) begin
        check_waiting_repeats(2'(bank), model_newest[0][0]);
      end
      close_round(20000);
    end
    check_counters("end of basic");
  endtask

  // find a set of a bank that holds no page of the open rounds
  function automatic logic [7:0] empty_set(input logic [1:0] bank);
    logic [7:0] set;
    set = 8'(random_below(256));
    while (set_load(model_newest[0], bank, set) != 0) begin
      set = set + 8'd1;
    end
    return set;
  endfunction

  // find a page in a new region
  function automatic logic [39:0] page_in_new_region(input logic [1:0] bank, input logic [7:0] set, inout bit used [bit [14:0]]);
    logic [39:0] frame;
    frame = frame_in_set(bank, set, 40'hFF_FFFF_FFFF);
    while (used.exists(frame[23:9])) begin
      frame = frame_in_set(bank, set, 40'hFF_FFFF_FFFF);
    end
    used[frame[23:9]] = 1'b1;
    return frame;
  endfunction

  // find a set of a bank and parity that holds no page of the open rounds and that the
  // step has not taken yet
  function automatic logic [7:0] free_set(input logic [1:0] bank, input logic parity, inout bit taken [bit [7:0]]);
    logic [7:0] set;
    for (int index = 0; index < 128; index++) begin
      set = {index[6:0], parity};
      if (!taken.exists(set) && set_load(model_newest[0], bank, set) == 0) begin
        taken[set] = 1'b1;
        return set;
      end
    end
    fail($sformatf("bank %0d has no free set of parity %0d left", bank, parity));
    return {7'd0, parity};
  endfunction

  // make a page of a set from a random tag with bit 11 clear
  function automatic logic [39:0] page_with_tag_bit_clear(input logic [1:0] bank, input logic [7:0] set);
    logic [63:0] value;
    value = random64();
    return frame_from(bank, set, value[29:0] & ~30'h800);
  endfunction

  // Feed one table pipeline of a bank with one page per cycle behind a backlog of four,
  // and follow each page in the next cycle with its twin and with the page whose tag
  // differs in bit 11. A pipeline takes at most one record per cycle, so the backlog never
  // clears and every twin finds its page waiting in the combining buffer. Each twin must
  // be dropped, so CNT_REPEATS rises by exactly their number, and each near page must be
  // kept. A filler page every 14 pairs moves the waiting pages onto the other half of the
  // buffer entries, and the twin and near lanes turn every 28 pairs, so every entry meets
  // both on every lane. The step ends with a twin on all four lanes.
  task automatic check_waiting_repeats(input logic [1:0] bank, input logic parity);
    bit taken [bit [7:0]];
    logic [7:0] set;
    logic [7:0] filler_set;
    logic [39:0] page;
    logic [39:0] near_page;
    logic [63:0] records [0:3];
    logic [31:0] repeats_before;
    logic [31:0] repeats_after;
    int filler_count;
    int pair_count;
    int twins;
    int bundles;
    wait_no_older(20000);
    wait_traffic_idle(20, 2000);
    reg_read32(ADDR_CNT_REPEATS, repeats_before);
    note($sformatf("twins and near pages of waiting pages, bank %0d, sets of parity %0d, round %0d", bank, parity,
                   model_newest[0]));

    // queue four filler pages as the backlog
    filler_set = free_set(bank, parity, taken);
    for (int lane = 0; lane < 4; lane++) begin
      records[lane] = take_page(lane, frame_from(bank, filler_set, 30'(random64())));
    end
    push_bundle(4'b1111, records[0], records[1], records[2], records[3], 201);
    filler_count = 4;
    pair_count = 0;
    twins = 0;
    bundles = 1;

    // send the pairs, two to a set
    for (int turn = 0; turn < 4; turn++) begin
      for (int half = 0; half < 2; half++) begin
        if (filler_count % 4 == 0) begin
          filler_set = free_set(bank, parity, taken);
        end
        for (int lane = 0; lane < 4; lane++) begin
          records[lane] = 64'h0;
        end
        records[turn] = take_page(turn, frame_from(bank, filler_set, 30'(random64())));
        push_bundle(4'b0001 << turn, records[0], records[1], records[2], records[3], 0);
        filler_count = filler_count + 1;
        bundles = bundles + 1;
        for (int pair = 0; pair < 14; pair++) begin
          if (pair_count % 2 == 0) begin
            set = free_set(bank, parity, taken);
          end
          page = page_with_tag_bit_clear(bank, set);
          near_page = frame_from(bank, set, tag_of(page) | 30'h800);
          for (int lane = 0; lane < 4; lane++) begin
            records[lane] = 64'h0;
          end
          records[pair % 4] = take_page(pair % 4, page);
          push_bundle(4'b0001 << (pair % 4), records[0], records[1], records[2], records[3], 0);
          records[pair % 4] = 64'h0;
          records[turn] = take_page(turn, near_page);
          records[(turn + 1) % 4] = take_page((turn + 1) % 4, page);
          push_bundle((4'b0001 << turn) | (4'b0001 << ((turn + 1) % 4)), records[0], records[1], records[2], records[3], 0);
          pair_count = pair_count + 1;
          twins = twins + 1;
          bundles = bundles + 2;
        end
      end
    end

    // end with a twin on every lane
    page = page_with_tag_bit_clear(bank, free_set(bank, parity, taken));
    push_bundle(4'b0001, take_page(0, page), 64'h0, 64'h0, 64'h0, 0);
    push_bundle(4'b1111, take_page(0, page), take_page(1, page), take_page(2, page), take_page(3, page), 202);
    twins = twins + 4;
    bundles = bundles + 2;
    wait_traffic_idle(40, 4000);

    // require an unbroken stream and the exact repeat count
    if (accept_cycle_of[202] - accept_cycle_of[201] != longint'(bundles - 1)) begin
      fail($sformatf("bank %0d: %0d bundles took %0d cycles, so the backlog did not hold", bank, bundles,
                     accept_cycle_of[202] - accept_cycle_of[201] + 1));
    end
    reg_read32(ADDR_CNT_REPEATS, repeats_after);
    if (repeats_after - repeats_before != 32'(twins)) begin
      fail($sformatf("bank %0d: CNT_REPEATS rose by %0d for %0d twins of waiting pages", bank, repeats_after - repeats_before,
                     twins));
    end
  endtask

  // Five pages to one empty set, four in one cycle and the fifth in the next. The
  // table decides them back to back in lane order, so the first four take the ways
  // and the fifth spills.
  task automatic check_five_page_burst();
    logic [1:0] bank;
    logic [7:0] set;
    logic [39:0] frames [0:4];
    logic [15:0] round_number;
    bit used [bit [14:0]];
    wait_no_older(20000);
    bank = 2'(random_below(4));
    set = empty_set(bank);
    round_number = model_newest[0];
    note($sformatf("five pages to bank %0d set %0d in a burst, round %0d", bank, set, round_number));

    // make the pages, each in a region of its own
    for (int index = 0; index < 5; index++) begin
      frames[index] = page_in_new_region(bank, set, used);
    end
    push_bundle(4'b1111, take_page(0, frames[0]), take_page(1, frames[1]), take_page(2, frames[2]), take_page(3, frames[3]), 0);
    push_bundle(4'b0001, take_page(0, frames[4]), 64'h0, 64'h0, 64'h0, 0);
    wait_traffic_idle(20, 2000);

    // require the first four in run words and the fifth under its region only
    for (int index = 0; index < 4; index++) begin
      required_run_page[{round_number, frames[index]}] = 1'b1;
    end
    forbidden_run_page[{round_number, frames[4]}] = 1'b1;
    required_region[{round_number, frames[4][23:9]}] = 1'b1;
  endtask

  // Offer one page for both rounds in one cycle, and a second one for the older round
  // and then the newer, behind twelve older-round records of their table pipeline.
  // Both pages must come out in both rounds.
  task automatic check_two_rounds_one_page();
    logic [39:0] frame;
    logic [39:0] second_frame;
    logic [39:0] busy_frame;
    logic [63:0] records [0:3];
    logic [15:0] older_cut;
    logic [15:0] older_round;
    logic [7:0] set;
    logic [7:0] second_set;
    logic [1:0] bank;
    longint ends_before;
    int result;
    wait_no_older(20000);
    bank = 2'(random_below(4));
    set = empty_set(bank);
    second_set = set + 8'd2;
    while (set_load(model_newest[0], bank, second_set) != 0) begin
      second_set = second_set + 8'd2;
    end
    frame = frame_in_set(bank, set, 40'hFF_FFFF_FFFF);
    second_frame = frame_in_set(bank, second_set, 40'hFF_FFFF_FFFF);
    note($sformatf("pages %h and %h for both rounds behind twelve records of bank %0d", frame, second_frame, bank));

    // give sources 4 and 5 valid watermarks, then hold the older round on source 4 alone
    push_bundle(4'b0011, take_marker(4), take_marker(5), 64'h0, 64'h0, 0);
    wait_traffic_idle(10, 2000);
    write_enable(16'h0030);
    older_cut = next_sequence[4] + 16'd16;
    for (int source = 0; source < 16; source++) begin
      write_cut(source, next_sequence[source]);
    end
    write_cut(4, older_cut);
    write_cut(5, next_sequence[5] - 16'd1);
    ends_before = end_words_seen;
    arm_round(model_newest[0] + 16'd1, ARM_ARMED, result);
    older_round = model_newest[0] - 16'd1;

    // keep the pages' table pipeline busy with older-round pages of other sets
    for (int step = 0; step < 3; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        busy_frame = with_bank(random_frame_below_64g(), bank);
        while (set_of(busy_frame) == set || set_of(busy_frame) == second_set || set_of(busy_frame) % 2 != set % 2) begin
          busy_frame = with_bank(random_frame_below_64g(), bank);
        end
        records[lane] = take_page(4, busy_frame);
      end
      push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
    end

    // offer the first page for both rounds in one cycle, then the second one cycle apart
    push_bundle(4'b0011, take_page(4, frame), take_page(5, frame), 64'h0, 64'h0, 0);
    push_bundle(4'b0101, take_page(4, second_frame), 64'h0, take_page(5, frame), 64'h0, 0);
    push_bundle(4'b0010, 64'h0, take_page(5, second_frame), 64'h0, 64'h0, 0);
    push_idle(20);

    // pass source 4 and wait for the older round
    next_sequence[4] = older_cut;
    push_bundle(4'b0001, take_marker(4), 64'h0, 64'h0, 64'h0, 0);
    for (int round_offset = 0; round_offset < 2; round_offset++) begin
      required_run_page[{older_round + 16'(round_offset), frame}] = 1'b1;
      required_run_page[{older_round + 16'(round_offset), second_frame}] = 1'b1;
    end
    wait_round_end(older_round, ends_before, 20000);
    write_enable(16'hFFFF);
  endtask

  // Fill one empty set in every bank, then send 24 pages of new regions into each
  // full set on consecutive cycles, one bank per lane. That is four new regions per
  // cycle, twice the bitmap's rate, so the spill FIFOs fill and lookups must wait.
  task automatic check_spill_crowd();
    logic [7:0] sets [0:3];
    logic [39:0] frame;
    logic [63:0] records [0:3];
    logic [15:0] round_number;
    bit used [bit [14:0]];
    wait_no_older(20000);
    round_number = model_newest[0];
    for (int bank = 0; bank < 4; bank++) begin
      sets[bank] = empty_set(2'(bank));
    end
    note($sformatf("24 new regions into a full set of every bank (sets %0d %0d %0d %0d), round %0d", sets[0], sets[1],
                   sets[2], sets[3], round_number));

    // fill each set with four pages
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        frame = page_in_new_region(2'(bank), sets[bank], used);
        records[lane] = take_page(lane, frame);
        required_run_page[{round_number, frame}] = 1'b1;
      end
      push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
    end

    // spill 24 new regions from each full set, back to back
    for (int step = 0; step < 24; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        frame = page_in_new_region(2'(lane), sets[lane], used);
        records[lane] = take_page(lane, frame);
        forbidden_run_page[{round_number, frame}] = 1'b1;
        required_region[{round_number, frame[23:9]}] = 1'b1;
      end
      push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
    end
    wait_traffic_idle(20, 4000);
  endtask

  // Spill a page from a full odd set of each bank in the cycle in which the even pipeline
  // of that bank looks up a page of the same region that does not spill. The odd spill
  // must not be taken for a repeat of the even lookup, which names no spilled region.
  task automatic check_spill_beside_lookup();
    logic [7:0] odd_set;
    logic [7:0] even_set;
    logic [39:0] spill_frame;
    logic [39:0] even_frame;
    logic [39:0] frame;
    logic [63:0] records [0:3];
    logic [15:0] round_number;
    bit used [bit [14:0]];
    bit taken [bit [7:0]];
    round_number = model_newest[0];
    note($sformatf("odd spills beside even lookups of the same region, round %0d", round_number));
    for (int bank = 0; bank < 4; bank++) begin
      odd_set = free_set(2'(bank), 1'b1, taken);
      spill_frame = page_in_new_region(2'(bank), odd_set, used);

      // find a page of the same region and bank in an even set with a free way
      even_frame = 40'hFF_FFFF_FFFF;
      for (int page = 0; page < 512; page++) begin
        frame = {spill_frame[39:9], 9'(page)};
        even_set = set_of(frame);
        if (bank_of(frame) == 2'(bank) && !even_set[0] && set_load(round_number, 2'(bank), even_set) < 4) begin
          even_frame = frame;
          break;
        end
      end
      if (even_frame == 40'hFF_FFFF_FFFF) begin
        fail($sformatf("no even-set page of bank %0d in region %h", bank, spill_frame[23:9]));
        continue;
      end

      // fill the odd set from other regions
      for (int lane = 0; lane < 4; lane++) begin
        frame = page_in_new_region(2'(bank), odd_set, used);
        records[lane] = take_page(lane, frame);
        required_run_page[{round_number, frame}] = 1'b1;
      end
      push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
      wait_traffic_idle(20, 4000);

      // send both pages in one cycle
      push_bundle(4'b0011, take_page(0, even_frame), take_page(1, spill_frame), 64'h0, 64'h0, 0);
      required_run_page[{round_number, even_frame}] = 1'b1;
      forbidden_run_page[{round_number, spill_frame}] = 1'b1;
      required_region[{round_number, spill_frame[23:9]}] = 1'b1;
      wait_traffic_idle(20, 4000);
    end
  endtask

  // Spill one region as the last spill of a bank in a round, and again as that bank's
  // first spill two rounds later in the same slot. Both filters must have forgotten it
  // at completion, so the region word comes out in both rounds.
  task automatic check_filters_cleared();
    logic [1:0] bank;
    logic [7:0] set;
    logic [39:0] fill [0:3];
    logic [39:0] frame;
    logic [15:0] round_number;
    bit used [bit [14:0]];
    wait_no_older(20000);
    bank = 2'(random_below(4));
    set = empty_set(bank);
    round_number = model_newest[0];
    for (int index = 0; index < 4; index++) begin
      fill[index] = page_in_new_region(bank, set, used);
    end
    frame = page_in_new_region(bank, set, used);
    note($sformatf("region %h spilled from bank %0d in rounds %0d and %0d", frame[23:9], bank, round_number,
                   round_number + 16'd2));

    // fill the set and spill the region in this round and two rounds later
    for (int pass = 0; pass < 2; pass++) begin
      push_bundle(4'b1111, take_page(0, fill[0]), take_page(1, fill[1]), take_page(2, fill[2]), take_page(3, fill[3]), 0);
      push_bundle(4'b0001, take_page(0, frame), 64'h0, 64'h0, 64'h0, 0);
      wait_traffic_idle(20, 2000);
      for (int index = 0; index < 4; index++) begin
        required_run_page[{round_number, fill[index]}] = 1'b1;
      end
      forbidden_run_page[{round_number, frame}] = 1'b1;
      required_region[{round_number, frame[23:9]}] = 1'b1;
      close_round(20000);
      if (pass == 0) begin
        close_round(20000);
      end
      round_number = round_number + 16'd2;
    end
  endtask

  // run the spill case, crowded sets, the filters and random spills
  // Spill a region through an odd set of each bank as the slot's last spill. Two rounds later,
  // in the same slot, spill another region and then the first one again, both through an even
  // set. The bank's last-region filter must hold the other region by then, so the first one
  // passes and gets its region word again.
  task automatic check_filter_across_pipelines();
    logic [39:0] region_base [0:3];
    logic [39:0] odd_page [0:3];
    logic [39:0] even_page [0:3];
    logic [39:0] other_page [0:3];
    logic [39:0] page;
    logic [39:0] fill [0:3];
    logic [15:0] round_number;
    logic found_odd;
    logic found_even;
    bit used [bit [14:0]];
    wait_no_older(20000);
    round_number = model_newest[0];

    // find for each bank a new region with a page in an empty odd set and pages in even sets
    for (int bank = 0; bank < 4; bank++) begin
      found_odd = 1'b0;
      found_even = 1'b0;
      while (!found_odd || !found_even) begin
        region_base[bank] = random_frame_below_64g() & 40'hFF_FFFF_FE00;
        found_odd = 1'b0;
        found_even = 1'b0;
        if (used.exists(region_base[bank][23:9])) begin
          continue;
        end
        for (int offset = 0; offset < 512; offset = offset + 16) begin
          page = with_bank(region_base[bank] + 40'(offset), 2'(bank));
          if (set_of(page) % 2 == 0) begin
            found_even = 1'b1;
          end else if (!found_odd && set_load(round_number, 2'(bank), set_of(page)) == 0) begin
            odd_page[bank] = page;
            found_odd = 1'b1;
          end
        end
      end
      used[region_base[bank][23:9]] = 1'b1;
      note($sformatf("region %h spilled from odd set %0d of bank %0d in round %0d, and again from an even set in round %0d",
                     region_base[bank][23:9], set_of(odd_page[bank]), bank, round_number, round_number + 16'd2));
    end

    // fill each odd set and spill its region last in this round
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        fill[index] = page_in_new_region(2'(bank), set_of(odd_page[bank]), used);
        required_run_page[{round_number, fill[index]}] = 1'b1;
      end
      push_bundle(4'b1111, take_page(0, fill[0]), take_page(1, fill[1]), take_page(2, fill[2]), take_page(3, fill[3]), 0);
      push_bundle(4'b0001, take_page(0, odd_page[bank]), 64'h0, 64'h0, 64'h0, 0);
      forbidden_run_page[{round_number, odd_page[bank]}] = 1'b1;
      required_region[{round_number, odd_page[bank][23:9]}] = 1'b1;
    end
    wait_traffic_idle(20, 2000);
    close_round(20000);
    close_round(20000);
    round_number = round_number + 16'd2;

    // pick an empty even set that a page of each region maps to
    for (int bank = 0; bank < 4; bank++) begin
      found_even = 1'b0;
      for (int offset = 0; offset < 512 && !found_even; offset = offset + 16) begin
        even_page[bank] = with_bank(region_base[bank] + 40'(offset), 2'(bank));
        if (set_of(even_page[bank]) % 2 == 0 && set_load(round_number, 2'(bank), set_of(even_page[bank])) == 0) begin
          found_even = 1'b1;
        end
      end
      if (!found_even) begin
        fail($sformatf("no empty even set for region %h in bank %0d", region_base[bank][23:9], bank));
        return;
      end
    end

    // fill each even set and spill another region
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        fill[index] = page_in_new_region(2'(bank), set_of(even_page[bank]), used);
        required_run_page[{round_number, fill[index]}] = 1'b1;
      end
      other_page[bank] = page_in_new_region(2'(bank), set_of(even_page[bank]), used);
      push_bundle(4'b1111, take_page(0, fill[0]), take_page(1, fill[1]), take_page(2, fill[2]), take_page(3, fill[3]), 0);
      push_bundle(4'b0001, take_page(0, other_page[bank]), 64'h0, 64'h0, 64'h0, 0);
      forbidden_run_page[{round_number, other_page[bank]}] = 1'b1;
      required_region[{round_number, other_page[bank][23:9]}] = 1'b1;
    end
    wait_traffic_idle(20, 2000);

    // spill the first regions again
    for (int bank = 0; bank < 4; bank++) begin
      push_bundle(4'b0001, take_page(0, even_page[bank]), 64'h0, 64'h0, 64'h0, 0);
      forbidden_run_page[{round_number, even_page[bank]}] = 1'b1;
      required_region[{round_number, even_page[bank][23:9]}] = 1'b1;
    end
    wait_traffic_idle(20, 2000);
    close_round(20000);
  endtask

  task automatic run_spill();
    longint low_before;
    longint accepted_before;
    longint cycle_before;
    watchdog_ns = 80000.0;
    start_run();
    play_case("spill");
    check_counters("after the spill case");
    check_spill_crowd();
    check_spill_beside_lookup();
    close_round(20000);
    check_filters_cleared();
    for (int slot = 0; slot < 2; slot++) begin
      check_filter_across_pipelines();
    end

    // fill the tables, then spill random regions two per cycle
    note("random-region spills at two per cycle over full tables");
    generator = TRAFFIC_SEQUENTIAL;
    generator_source = 4;
    generator_frame = 40'h0080_0000;
    generator_count = 0;
    generator_limit = 1200;
    wait_traffic_idle(20, 20000);
    generator = TRAFFIC_SPILL_REGIONS;
    generator_source = 5;
    generator_count = 0;
    generator_limit = 600;
    low_before = ready_low_cycles;
    accepted_before = accepted_total;
    cycle_before = cycle;
    wait_traffic_idle(20, 20000);
    generator = TRAFFIC_NONE;
    note($sformatf("spill phase: %0d records in %0d cycles, ready low with records waiting in %0d cycles",
                   accepted_total - accepted_before, cycle - cycle_before, ready_low_cycles - low_before));
    close_round(40000);
    check_counters("end of spill");
  endtask

  // run the rounds case, both rounds on one page and round control
  task automatic run_rounds();
    logic [31:0] data;
    logic [15:0] slow_cut;
    longint ends_before;
    int result;
    watchdog_ns = 80000.0;
    start_run();
    play_case("rounds");
    check_counters("after the rounds case");
    check_two_rounds_one_page();
    close_round(20000);
    check_counters("after the page for both rounds");

    // arm straight after a core reset, with cuts far ahead of no valid watermark
    note("arm straight after a core reset");
    pulse_resets(1'b1, 1'b0, 80.0);
    model_after_core_reset();
    wait_ready(INIT_TIMEOUT);
    for (int source = 0; source < 16; source++) begin
      write_cut(source, 16'hA000);
    end
    ends_before = end_words_seen;
    arm_round(16'd1, ARM_ARMED, result);
    reg_expect(ADDR_WATERMARK + 8'd3, 32'h0, 32'h00030000, "source without records after the arm");
    reg_expect(ADDR_STATUS, 32'h00010001, 32'h0003FFFF, "round 0 closing");
    wait_cycles(100);
    write_enable(16'h0001);
    next_sequence[0] = 16'h9FF0;
    push_bundle(4'b0001, take_page(0, random_frame_below_64g()), 64'h0, 64'h0, 64'h0, 0);
    push_idle(30);
    next_sequence[0] = 16'hA000;
    push_bundle(4'b0001, take_marker(0), 64'h0, 64'h0, 64'h0, 0);
    wait_round_end(16'd0, ends_before, 20000);

    // run a fast source 40,000 records past its cut
    note("fast source 40,000 records past its cut, slow source holding the round");
    write_enable(16'h0006);
    for (int source = 0; source < 16; source++) begin
      write_cut(source, next_sequence[source]);
    end
    slow_cut = next_sequence[2] + 16'd1;
    write_cut(2, slow_cut);
    ends_before = end_words_seen;
    arm_round(16'd2, ARM_ARMED, result);
    generator = TRAFFIC_FAST_SOURCE;
    generator_source = 1;
    generator_pool_base = 40'h00_0050_0000;
    generator_pool_size = 64;
    generator_count = 0;
    generator_limit = 10000;
    wait_traffic_idle(20, 40000);
    generator = TRAFFIC_NONE;
    reg_expect(ADDR_STATUS, 32'h00010002, 32'h0003FFFF, "round 1 still closing after the fast source");
    reg_expect(ADDR_WATERMARK + 8'd1, 32'h00030000 | 32'(next_sequence[1] - 16'd1), 32'h0003FFFF,
               "fast source stays passed after wrapping");
    if (end_words_seen != ends_before) begin
      fail("round 1 completed while the slow source had not passed");
    end
    next_sequence[2] = slow_cut;
    push_bundle(4'b0001, take_marker(2), 64'h0, 64'h0, 64'h0, 0);
    wait_round_end(16'd1, ends_before, 20000);
    check_counters("after the fast source");

    // wrap a source's sequence across its cut
    note("sequence wrap across the cut");
    write_enable(16'h0020);
    next_sequence[5] = 16'hFFF0;
    push_bundle(4'b0001, take_marker(5), 64'h0, 64'h0, 64'h0, 0);
    wait_traffic_idle(10, 2000);
    for (int source = 0; source < 16; source++) begin
      write_cut(source, next_sequence[source]);
    end
    write_cut(5, 16'h0008);
    ends_before = end_words_seen;
    arm_round(16'd3, ARM_ARMED, result);
    arm_round(16'd4, ARM_BUSY, result);
    for (int index = 0; index < 6; index++) begin
      push_bundle(4'b1111, take_page(5, random_frame_below_64g()), take_page(5, random_frame_below_64g()),
                  take_page(5, random_frame_below_64g()), take_page(5, random_frame_below_64g()), 0);
    end
    wait_round_end(16'd2, ends_before, 20000);

    write_enable(16'hFFFF);
    close_round(20000);
    check_counters("end of rounds");
  endtask

  // Send five pages to each of many empty even sets of one bank, one to four records a
  // cycle on random lanes. That is more than the even pipeline takes, so the input FIFO and
  // the combining buffer fill and wrap round. Every queue keeps the order of acceptance,
  // so in each set the first four pages must take the ways and the fifth must spill.
  task automatic check_five_per_set(input logic [1:0] bank, input int set_count);
    bit taken [bit [7:0]];
    bit used [bit [14:0]];
    logic [39:0] frames [$];
    logic [39:0] frame;
    logic [63:0] records [0:3];
    logic [15:0] round_number;
    logic [7:0] set;
    logic [3:0] valid;
    int index;
    wait_no_older(20000);
    round_number = model_newest[0];
    note($sformatf("five pages to each of %0d even sets of bank %0d on random lanes, round %0d", set_count, bank,
                   round_number));

    // make the pages, each in a region of its own
    for (int group = 0; group < set_count; group++) begin
      set = free_set(bank, 1'b0, taken);
      for (int page = 0; page < 5; page++) begin
        frame = page_in_new_region(bank, set, used);
        frames.push_back(frame);
        if (page < 4) begin
          required_run_page[{round_number, frame}] = 1'b1;
        end else begin
          forbidden_run_page[{round_number, frame}] = 1'b1;
          required_region[{round_number, frame[23:9]}] = 1'b1;
        end
      end
    end

    // offer them in order on random lanes
    index = 0;
    while (index < frames.size()) begin
      valid = 4'(1 + random_below(15));
      for (int lane = 0; lane < 4; lane++) begin
        records[lane] = 64'h0;
        if (valid[lane] && index < frames.size()) begin
          records[lane] = take_page(lane, frames[index]);
          index = index + 1;
        end else begin
          valid[lane] = 1'b0;
        end
      end
      push_bundle(valid, records[0], records[1], records[2], records[3], 0);
    end
    wait_traffic_idle(20, 20000);
  endtask

  // Drain a round while a disabled source sends four records per cycle to one page of
  // every set of bank 0. The pages hit their ways, so nothing spills, and the bank's
  // credits keep both of its table pipelines busy, so its walk has only the forced slots.
  task automatic check_saturated_drain();
    logic [15:0] closing;
    longint ends_before;
    int result;
    note("drain with both table pipelines of bank 0 saturated");
    pool_frames.delete();
    for (int set = 0; set < 256; set++) begin
      pool_frames.push_back(frame_in_set(2'd0, 8'(set), 40'h0));
    end
    write_enable(16'hFFBF);
    push_pages(pool_frames, 6);
    wait_traffic_idle(20, 20000);

    // start the load, then close the round behind it
    write_cuts_ahead(0);
    generator = TRAFFIC_POOL;
    generator_source = 6;
    generator_count = 0;
    generator_limit = 0;
    wait_cycles(100);
    closing = model_newest[0];
    ends_before = end_words_seen;
    arm_round(closing + 16'd1, ARM_ARMED, result);
    pass_all_sources();
    wait_round_end(closing, ends_before, 40000);
    generator = TRAFFIC_NONE;
    wait_traffic_idle(20, 20000);
    write_enable(16'hFFFF);
  endtask

  // overload banks and stall the list port
  task automatic run_credits();
    longint low_before;
    longint accepted_before;
    longint cycle_before;
    logic [39:0] frame;
    logic [63:0] records [0:3];
    watchdog_ns = 60000.0;
    start_run();
    check_five_per_set(2'd0, 100);

    // send bursts of four records to one bank
    note("bursts of four records per cycle to one bank");
    for (int burst = 1; burst <= 6; burst++) begin
      for (int gap = 0; gap <= 3; gap++) begin
        for (int step = 0; step < burst + 2; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            frame = with_bank(random_frame_below_64g(), 2'd1);
            records[lane] = take_page(lane, frame);
          end
          push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
        end
        push_idle(gap);
      end
    end
    wait_traffic_idle(20, 20000);

    // overload one bank
    note("all records to one bank");
    low_before = ready_low_cycles;
    accepted_before = accepted_total;
    cycle_before = cycle;
    generator = TRAFFIC_ONE_BANK;
    generator_bank = 2'd0;
    generator_source = 6;
    generator_parity_only = 1'b0;
    generator_count = 0;
    generator_limit = 300;
    wait_traffic_idle(20, 20000);
    note($sformatf("one bank: %0d records in %0d cycles, ready low in %0d cycles", accepted_total - accepted_before,
                   cycle - cycle_before, ready_low_cycles - low_before));
    if (ready_low_cycles == low_before) begin
      fail("ing_ready never fell with four records per cycle to one bank");
    end

    // overload one table pipeline
    note("all records to the even sets of one bank");
    low_before = ready_low_cycles;
    accepted_before = accepted_total;
    cycle_before = cycle;
    generator = TRAFFIC_ONE_BANK;
    generator_bank = 2'd3;
    generator_source = 7;
    generator_parity_only = 1'b1;
    generator_count = 0;
    generator_limit = 200;
    wait_traffic_idle(20, 20000);
    generator = TRAFFIC_NONE;
    note($sformatf("even sets of one bank: %0d records in %0d cycles, ready low in %0d cycles",
                   accepted_total - accepted_before, cycle - cycle_before, ready_low_cycles - low_before));
    if (ready_low_cycles == low_before) begin
      fail("ing_ready never fell with four records per cycle to one table pipeline");
    end

    // stop, then throttle the list port
    note("list port stopped, then throttled");
    list_mode = LIST_STOPPED;
    close_round_start();
    wait_cycles(400);
    if (list_valid !== 1'b1) begin
      fail("no list word on offer after 400 stopped cycles");
    end
    list_mode = LIST_RANDOM;
    list_ready_percent = 30;
    close_round_finish(40000);
    list_mode = LIST_ALWAYS;
    check_saturated_drain();
    check_counters("end of credits");
  endtask

  // close a round in two parts
  longint split_ends_before = 0;
  logic [15:0] split_closing = 16'h0;

  task automatic close_round_start();
    int result;
    split_closing = model_newest[0];
    split_ends_before = end_words_seen;
    write_cuts_ahead(0);
    arm_round(split_closing + 16'd1, ARM_ARMED, result);
    pass_all_sources();
  endtask

  task automatic close_round_finish(input int timeout);
    wait_round_end(split_closing, split_ends_before, timeout);
  endtask

  // Stop the spills of a drain whose walk never gets its slot, so that the run ends.
  localparam int WALK_SPILL_CYCLES = 14000;

  // Drain the older round while the newer one spills into one bitmap SRAM in nearly
  // every cycle. Four sets that are empty in every bank first take four pages of the
  // newer round each. The older round's drain frees none of their ways, so every later
  // page of them spills. There is one spill page for each word of the SRAM, each in a
  // region of its own, and the banks take them in turn, so no filter drops them and no
  // two spills share a read-modify-write. Each walk word of the SRAM then meets a spill
  // on its insert port in every cycle, and only the forced slot lets it go. The older
  // round is kept small, so that the drain time comes closest to its bound.
  task automatic check_walk_under_spills();
    bit used [bit [14:0]];
    bit target [bit [7:0]];
    logic [7:0] sets [$];
    logic [39:0] fills [$];
    logic [39:0] pages [$];
    logic [7:0] set;
    logic [39:0] frame;
    logic [63:0] records [0:3];
    logic [35:0] base;
    logic [14:0] region;
    logic [7:0] word;
    logic [4:0] first_region;
    logic [4:0] low_region;
    logic [15:0] older;
    logic [15:0] newer;
    logic [1:0] ram;
    logic [1:0] older_bank;
    logic [3:0] valid;
    logic set_empty;
    logic found;
    longint ends_before;
    longint accepted_before;
    longint low_before;
    longint cycle_before;
    int even_sets;
    int odd_sets;
    int lane;
    int result;
    int waited;
    wait_no_older(20000);
    older = model_newest[0];
    newer = older + 16'd1;
    ram = 2'(random_below(4));
    note($sformatf("round %0d drained while round %0d spills into bitmap SRAM %0d", older, newer, ram));

    // log a few pages of the older round, then fill a set of one bank and spill from it
    for (int index = 0; index < 8; index++) begin
      pages.push_back(random_frame_below_64g());
    end
    push_pages(pages, 0);
    wait_traffic_idle(20, 4000);
    older_bank = 2'(random_below(4));
    set = empty_set(older_bank);
    for (int index = 0; index < 4; index++) begin
      frame = page_in_new_region(older_bank, set, used);
      records[index] = take_page(index, frame);
      required_run_page[{older, frame}] = 1'b1;
    end
    push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
    for (int index = 0; index < 6; index++) begin
      frame = page_in_new_region(older_bank, set, used);
      push_bundle(4'b0001, take_page(0, frame), 64'h0, 64'h0, 64'h0, 0);
      forbidden_run_page[{older, frame}] = 1'b1;
      required_region[{older, frame[23:9]}] = 1'b1;
    end
    wait_traffic_idle(20, 4000);

    // pick two even and two odd sets that hold no page of either round in any bank
    even_sets = 0;
    odd_sets = 0;
    set = 8'(random_below(256));
    for (int index = 0; index < 256 && sets.size() < 4; index++) begin
      set_empty = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        if (set_load(newer, 2'(bank), set) != 0) begin
          set_empty = 1'b0;
        end
      end
      if (set_empty && set[0] && odd_sets < 2) begin
        odd_sets = odd_sets + 1;
        sets.push_back(set);
      end else if (set_empty && !set[0] && even_sets < 2) begin
        even_sets = even_sets + 1;
        sets.push_back(set);
      end
      set = set + 8'd1;
    end
    if (sets.size() < 4) begin
      fail($sformatf("only %0d sets are empty in every bank", sets.size()));
      return;
    end
    foreach (sets[index]) begin
      target[sets[index]] = 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        for (int page = 0; page < 4; page++) begin
          fills.push_back(page_in_new_region(2'(bank), sets[index], used));
        end
      end
    end

    // Search each word of the SRAM for a page of one of the sets. The sets come from
    // the bench's own mix, so the search holds for either revision.
    spill_pages.delete();
    for (int address = 0; address < 256; address++) begin
      word = 8'(address);
      first_region = 5'(random_below(32));
      found = 1'b0;
      for (int index = 0; index < 32 && !found; index++) begin
        low_region = first_region + 5'(index);
        region = {word, ram, low_region};
        if (used.exists(region)) begin
          continue;
        end
        for (int offset = 0; offset < 32 && !found; offset++) begin
          base = {16'h0, region, 5'(offset)};
          if (target.exists(group_set(base))) begin
            frame = with_bank({base, 2'(random_below(4)), 2'b00}, 2'(address % 4));
            spill_pages.push_back(frame);
            used[region] = 1'b1;
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("no page of sets %0d %0d %0d %0d in word %0d of SRAM %0d", sets[0], sets[1], sets[2], sets[3],
                       address, ram));
        return;
      end
    end
    note($sformatf("sets %0d %0d %0d %0d, one spill page in each of the %0d words of SRAM %0d", sets[0], sets[1], sets[2],
                   sets[3], spill_pages.size(), ram));

    // arm the newer round and pass every source but 15
    write_cuts_ahead(0);
    ends_before = end_words_seen;
    arm_round(newer, ARM_ARMED, result);
    lane = 0;
    valid = 4'b0000;
    for (int source = 0; source < 15; source++) begin
      records[lane] = take_marker(source);
      valid[lane] = 1'b1;
      lane = lane + 1;
      if (lane == 4 || source == 14) begin
        push_bundle(valid, records[0], records[1], records[2], records[3], 0);
        lane = 0;
        valid = 4'b0000;
        for (int index = 0; index < 4; index++) begin
          records[index] = 64'h0;
        end
      end
    end

    // fill the sets with pages of the newer round
    for (int index = 0; index < fills.size(); index = index + 4) begin
      for (int page = 0; page < 4; page++) begin
        records[page] = take_page(page, fills[index + page]);
        required_run_page[{newer, fills[index + page]}] = 1'b1;
      end
      push_bundle(4'b1111, records[0], records[1], records[2], records[3], 0);
    end
    wait_traffic_idle(20, 4000);
    if (end_words_seen != ends_before) begin
      fail($sformatf("round %0d ended before its last source passed", older));
    end

    // pass source 15, then offer two spill pages per cycle until the older round is out
    spill_round = newer;
    spill_page_next = 0;
    push_bundle(4'b0001, take_marker(15), 64'h0, 64'h0, 64'h0, 0);
    generator = TRAFFIC_WALK_SPILLS;
    generator_source = 4;
    generator_count = 0;
    generator_limit = 0;
    accepted_before = accepted_total;
    low_before = ready_low_cycles;
    cycle_before = cycle;
    waited = 0;
    while (end_words_seen == ends_before && waited < WALK_SPILL_CYCLES) begin
      @(negedge clk);
      waited = waited + 1;
    end
    generator = TRAFFIC_NONE;
    note($sformatf("spills of round %0d: %0d records accepted in %0d cycles from the last pass, ready low in %0d",
                   newer, accepted_total - accepted_before, cycle - cycle_before, ready_low_cycles - low_before));
    if (end_words_seen == ends_before) begin
      note($sformatf("round %0d still draining after %0d cycles of spills, spills stopped", older, waited));
    end
    wait_round_end(older, ends_before, 20000);
    wait_traffic_idle(20, 20000);
  endtask

  // drain in both slots with the region walk's SRAM under spills
  task automatic run_walk();
    watchdog_ns = 60000.0;
    start_run();
    for (int slot = 0; slot < 2; slot++) begin
      check_walk_under_spills();
    end
    close_round(40000);
    check_counters("end of walk");

    // Go on with the walk order steps after a reset. The sign-off takes at most
    // twelve runs, so this run stands in for walk_order too.
    watchdog_ns = $realtime + 100000.0;
    restart_quiet();
    walk_order_steps();
  endtask

  // Distances in bitmap words from the region word just sent to the word that the newer
  // round's spill then joins, one for each step
  localparam int WALK_ORDER_STEPS = 4;
  localparam int WALK_ORDER_DISTANCE [WALK_ORDER_STEPS] = '{28, 28, 29, 29};

  // state of the walk order steps
  logic walk_order_watch = 1'b0;
  int walk_order_distance = 0;
  logic [15:0] walk_order_newer = 16'h0;
  logic [14:0] walk_order_fixed_region = 15'h0;
  logic [39:0] walk_order_pages [0:1023];
  logic [39:0] walk_order_fills [$];
  bit walk_order_groups [bit [35:0]];
  int walk_order_words = 0;

  // find a page of a region outside the groups that fill the sets
  function automatic logic [39:0] page_outside_fill(input logic [14:0] region);
    logic [39:0] frame;
    frame = {16'h0, region, 9'(random_below(512))};
    while (walk_order_groups.exists(frame[39:4])) begin
      frame = {16'h0, region, 9'(random_below(512))};
    end
    return frame;
  endfunction

  // Answer each region word of the draining round in the next cycle: on lane 0 a newer-round
  // page in the region of the older round's page walk_order_distance bitmap words further on,
  // and on lanes 1 to 3 newer-round pages of one fixed region. Every set is full, so each of
  // them spills.
  always @(posedge clk) begin
    logic [63:0] records [0:3];
    logic [39:0] frame;
    logic [3:0] valid;
    int word;
    if (walk_order_watch && list_valid === 1'b1 && list_ready === 1'b1 && list_data[63:62] == WORD_REGION) begin
      word = int'(list_data[14:5]);
      walk_order_words = walk_order_words + 1;
      valid = 4'b1110;
      records[0] = 64'h0;
      if (word + walk_order_distance < 1024) begin
        frame = page_outside_fill(walk_order_pages[word + walk_order_distance][23:9]);
        records[0] = take_page(1, frame);
        forbidden_run_page[{walk_order_newer, frame}] = 1'b1;
        required_region[{walk_order_newer, frame[23:9]}] = 1'b1;
        valid[0] = 1'b1;
      end
      for (int lane = 1; lane < 4; lane++) begin
        frame = page_outside_fill(walk_order_fixed_region);
        records[lane] = take_page(1 + lane, frame);
        forbidden_run_page[{walk_order_newer, frame}] = 1'b1;
      end
      required_region[{walk_order_newer, walk_order_fixed_region}] = 1'b1;
      push_bundle(valid, records[0], records[1], records[2], records[3], 0);
    end
  end

  // pick one 64 KB group below 64 GB for every set index, spread over the regions
  function automatic void pick_fill_groups();
    logic [35:0] base;
    logic [7:0] set;
    bit set_found [bit [7:0]];
    logic [35:0] fill_base [0:255];
    walk_order_groups.delete();
    walk_order_fills.delete();
    base = 36'(random_below(1 << 20));
    while (set_found.size() < 256) begin
      set = group_set(base);
      if (!set_found.exists(set)) begin
        set_found[set] = 1'b1;
        fill_base[set] = base;
        walk_order_groups[base] = 1'b1;
      end
      base = {16'h0, base[19:0] + 20'd40503};
    end
    for (int index = 0; index < 256; index++) begin
      for (int page = 0; page < 16; page++) begin
        walk_order_fills.push_back({fill_base[index], 4'(page)});
      end
    end
  endfunction

  // Fill every set of every bank with four pages of the newer round, then spill one new page
  // of the older round into every word of the bitmap. While the older round's region walk
  // runs, each of its region words brings a newer-round spill into a word that the walk has
  // not read yet, so walk words and spills meet in the pending writes of every SRAM. The
  // older round must send exactly one region word for each region that it spilled.
  task automatic check_walk_order(input int distance);
    logic [39:0] older_pages [$];
    logic [39:0] frame;
    logic [14:0] region;
    logic [15:0] older;
    logic [15:0] newer;
    logic [15:0] older_cut;
    logic [63:0] records [0:3];
    logic [3:0] valid;
    longint ends_before;
    int lane;
    int result;
    wait_no_older(20000);
    older = model_newest[0];
    newer = older + 16'd1;
    walk_order_newer = newer;
    walk_order_distance = distance;

    // pick one new page of the older round in every bitmap word
    for (int word = 0; word < 1024; word++) begin
      region = {10'(word), 5'(random_below(32))};
      frame = page_outside_fill(region);
      while (page_state.exists({older, frame})) begin
        frame = page_outside_fill(region);
      end
      walk_order_pages[word] = frame;
      older_pages.push_back(frame);
    end
    walk_order_fixed_region = 15'(random_below(32768));
    note($sformatf("round %0d walked while round %0d spills %0d bitmap words ahead, fixed region %h", older, newer,
                   distance, walk_order_fixed_region));

    // hold the older round on source 0 and pass every other source
    write_cuts_ahead(0);
    older_cut = next_sequence[0] + 16'd3000;
    write_cut(0, older_cut);
    ends_before = end_words_seen;
    arm_round(newer, ARM_ARMED, result);
    lane = 0;
    valid = 4'b0000;
    for (int source = 1; source < 16; source++) begin
      records[lane] = take_marker(source);
      valid[lane] = 1'b1;
      lane = lane + 1;
      if (lane == 4 || source == 15) begin
        for (int index = lane; index < 4; index++) begin
          records[index] = 64'h0;
        end
        push_bundle(valid, records[0], records[1], records[2], records[3], 0);
        lane = 0;
        valid = 4'b0000;
      end
    end

    // fill every set with the newer round, then spill the older round's pages
    push_pages(walk_order_fills, 1);
    foreach (walk_order_fills[index]) begin
      required_run_page[{newer, walk_order_fills[index]}] = 1'b1;
    end
    wait_traffic_idle(20, 8000);
    push_pages(older_pages, 0);
    foreach (older_pages[index]) begin
      forbidden_run_page[{older, older_pages[index]}] = 1'b1;
      required_region[{older, older_pages[index][23:9]}] = 1'b1;
    end
    wait_traffic_idle(20, 8000);
    if (end_words_seen != ends_before) begin
      fail($sformatf("round %0d ended before source 0 passed", older));
    end

    // pass source 0 and answer the walk's region words with spills
    walk_order_words = 0;
    walk_order_watch = 1'b1;
    next_sequence[0] = older_cut;
    push_bundle(4'b0001, take_marker(0), 64'h0, 64'h0, 64'h0, 0);
    wait_round_end(older, ends_before, 40000);
    walk_order_watch = 1'b0;
    wait_traffic_idle(20, 8000);
    if (walk_order_words < 1024) begin
      fail($sformatf("round %0d sent %0d region words, fewer than its 1024 bitmap words with a spilled page", older,
                     walk_order_words));
    end
  endtask

  // reset both sides again with the test controls low and the inputs idle
  task automatic restart_quiet();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    pulse_resets(1'b1, 1'b1, 80.0);
    model_after_core_reset();
    wait_ready(INIT_TIMEOUT);
    note("reset done, ports ready");
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after reset");
    reg_expect(ADDR_STATUS, 32'h00040000, 32'h000FFFFF, "STATUS after reset");
  endtask

  // Walk a round's regions while the newer round spills ahead of the walk, in both slots by
  // turns. Before each step the rounds are closed until an empty round is open in the step's
  // slot, so that every step starts from empty sets and an empty bitmap.
  task automatic run_walk_order();
    watchdog_ns = 100000.0;
    start_run();
    walk_order_steps();
  endtask

  task automatic walk_order_steps();
    pick_fill_groups();
    for (int step = 0; step < WALK_ORDER_STEPS; step++) begin
      if (step > 0) begin
        close_round(40000);
      end
      if (model_newest[0][0] != step[0]) begin
        close_round(40000);
      end
      check_walk_order(WALK_ORDER_DISTANCE[step]);
    end
    close_round(40000);
    check_counters("end of walk_order");
  endtask

  // run the drain case and a large drain under backpressure
  task automatic run_drain();
    logic [39:0] pages [$];
    watchdog_ns = 80000.0;
    start_run();
    play_case("drain");
    check_counters("after the drain case");

    // log more run words than staging holds
    note("round of 1,600 scattered pages");
    for (int index = 0; index < 1600; index++) begin
      pages.push_back(random_frame_below_64g());
    end
    push_pages(pages, 0);
    wait_traffic_idle(20, 20000);

    // drain it while newer-round records hit the same sets, with a throttled list port
    note("drain with newer-round lookups and list backpressure");
    list_mode = LIST_RANDOM;
    list_ready_percent = 40;
    close_round_start();
    for (int index = 0; index < 1600; index = index + 4) begin
      push_bundle(4'b1111, take_page(8, pages[index]), take_page(9, pages[index + 1]), take_page(10, random_frame_below_64g()),
                  take_page(11, pages[(index * 7) % 1600]), 0);
    end
    close_round_finish(60000);
    list_mode = LIST_ALWAYS;
    wait_traffic_idle(20, 20000);
    close_round(40000);
    check_counters("end of drain");
  endtask

  // exercise the register map
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] address;
    int result;
    watchdog_ns = 40000.0;
    start_run();

    // check reset values
    note("reset values");
    reg_expect(ADDR_SRC_ENABLE, 32'h0000FFFF, 32'hFFFFFFFF, "SRC_ENABLE reset");
    reg_expect(ADDR_ARM, 32'h0, 32'hFFFFFFFF, "ARM reset");
    reg_expect(ADDR_FLAGS, 32'h0, 32'hFFFFFFFF, "FLAGS reset");
    for (int source = 0; source < 16; source++) begin
      reg_expect(ADDR_CUT + 8'(source), 32'h0, 32'hFFFFFFFF, "CUT reset");
      reg_expect(ADDR_WATERMARK + 8'(source), 32'h0, 32'h0001FFFF, "WATERMARK reset");
    end
    for (int index = 0; index < 9; index++) begin
      reg_expect(ADDR_CNT_RECORDS + 8'(index), 32'h0, 32'hFFFFFFFF, "counter reset");
    end

    // write unmapped and read-only addresses
    note("unmapped addresses and read-only registers");
    for (int index = 0; index < 24; index++) begin
      address = 8'(random_below(256));
      while (address <= 8'h04 || (address >= 8'h10 && address <= 8'h2F) || (address >= 8'h30 && address <= 8'h38)) begin
        address = 8'(random_below(256));
      end
      reg_write32(address, 32'(random64()));
      reg_expect(address, 32'h0, 32'hFFFFFFFF, "unmapped address");
    end
    reg_write32(ADDR_ID, 32'h12345678);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write32(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h00040000, 32'hFFFFFFFF, "STATUS after a write");
    reg_write32(ADDR_WATERMARK + 8'd5, 32'hFFFFFFFF);
    reg_expect(ADDR_WATERMARK + 8'd5, 32'h0, 32'h0001FFFF, "WATERMARK after a write");
    reg_write32(ADDR_CNT_RUNS, 32'h77);
    reg_expect(ADDR_CNT_RUNS, 32'h0, 32'hFFFFFFFF, "counter after a write");

    // check field widths and repeated accesses
    note("read-write fields and repeated accesses");
    for (int source = 0; source < 16; source++) begin
      value = 32'(random64());
      write_cut(source, value[15:0]);
      reg_write32(ADDR_CUT + 8'(source), value);
      reg_expect(ADDR_CUT + 8'(source), {16'h0, value[15:0]}, 32'hFFFFFFFF, "CUT read back");
      reg_expect(ADDR_CUT + 8'(source), {16'h0, value[15:0]}, 32'hFFFFFFFF, "CUT read again");
    end
    reg_expect(ADDR_STATUS, 32'h000C0000, 32'hFFFFFFFF, "STATUS with all cuts written");
    write_enable(16'hA5C3);
    reg_write32(ADDR_SRC_ENABLE, 32'hFFFFA5C3);
    reg_expect(ADDR_SRC_ENABLE, 32'h0000A5C3, 32'hFFFFFFFF, "SRC_ENABLE read back");
    write_enable(16'hFFFF);

    // check arm results and sticky flags
    note("arm results and sticky flags");
    arm_round(16'd0, ARM_ALREADY_OPEN, result);
    reg_expect(ADDR_ARM, 32'h00020000, 32'hFFFFFFFF, "ARM after already open");
    arm_round(16'd7, ARM_WRONG_ROUND, result);
    reg_expect(ADDR_ARM, 32'h00050007, 32'hFFFFFFFF, "ARM after wrong round");
    push_bundle(4'b0001, take_marker(3), 64'h0, 64'h0, 64'h0, 0);
    wait_traffic_idle(10, 2000);
    write_cut(3, next_sequence[3] + 16'h8002);
    arm_round(16'd1, ARM_TOO_FAR, result);
    reg_expect(ADDR_FLAGS, 32'h0000000C, 32'hFFFFFFFF, "FLAGS after two refusals");
    reg_write32(ADDR_FLAGS, 32'h00000004);
    flags_required[FLAG_ARM_WRONG_ROUND] = 1'b0;
    flags_possible[FLAG_ARM_WRONG_ROUND] = 1'b0;
    reg_expect(ADDR_FLAGS, 32'h00000008, 32'hFFFFFFFF, "FLAGS after clearing bit 2");
    reg_write32(ADDR_FLAGS, 32'h00000004);
    reg_write32(ADDR_FLAGS, 32'h00000000);
    reg_expect(ADDR_FLAGS, 32'h00000008, 32'hFFFFFFFF, "FLAGS after a repeated clear and a zero write");
    reg_write32(ADDR_FLAGS, 32'hFFFFFFFF);
    flags_required = 32'h0;
    flags_possible = 32'h0;
    reg_expect(ADDR_FLAGS, 32'h0, 32'hFFFFFFFF, "FLAGS after clearing all");

    // check counters and watermarks
    note("counters and watermarks");
    push_bundle(4'b0011, take_page(0, 40'h1000), take_page(1, 40'h1000), 64'h0, 64'h0, 0);
    push_bundle(4'b1111, take_page(0, 40'h1001), take_marker(1), take_page(2, 40'h2000), take_page(3, 40'h3000), 0);
    push_idle(3);
    push_bundle(4'b0001, take_page(0, 40'h1001), 64'h0, 64'h0, 64'h0, 0);
    wait_traffic_idle(40, 2000);
    reg_expect(ADDR_CNT_RECORDS, 32'd6, 32'hFFFFFFFF, "CNT_RECORDS");
    reg_expect(ADDR_CNT_MARKERS, 32'd2, 32'hFFFFFFFF, "CNT_MARKERS");
    reg_read32(ADDR_CNT_REPEATS, data);
    if (data < 32'd1 || data > 32'd2) begin
      fail($sformatf("CNT_REPEATS reads %0d, expected 1 or 2", data));
    end
    for (int source = 0; source < 4; source++) begin
      reg_expect(ADDR_WATERMARK + 8'(source), {15'h0, 1'b1, next_sequence[source] - 16'd1}, 32'h0001FFFF, "WATERMARK after traffic");
    end
    reg_expect(ADDR_WATERMARK + 8'd9, 32'h0, 32'h0001FFFF, "WATERMARK of a silent source");

    // follow STATUS through a round
    note("status through a round");
    write_cuts_ahead(0);
    write_cut(3, next_sequence[3]);
    arm_round(16'd1, ARM_ARMED, result);
    reg_expect(ADDR_STATUS, 32'h000D0001, 32'hFFFFFFFF, "STATUS while closing");
    reg_expect(ADDR_WATERMARK + 8'd0, 32'h0, 32'h00020000, "passed flag before the cut");
    reg_expect(ADDR_ARM, 32'h00010001, 32'hFFFFFFFF, "ARM after arming");
    arm_round(16'd1, ARM_ALREADY_OPEN, result);
    arm_round(16'd2, ARM_BUSY, result);
    split_closing = 16'd0;
    split_ends_before = end_words_seen;
    pass_all_sources();
    close_round_finish(20000);
    reg_expect(ADDR_STATUS, 32'h000C0001, 32'hFFFFFFFF, "STATUS after the round");
    check_revision_order();
    check_counters("end of regs");
  endtask

  // measure the sustained workload
  task automatic run_workload();
    longint window_start;
    longint window_end;
    longint accepted_start;
    longint low_start;
    longint ends_before;
    longint figure;
    real window_start_ns;
    int result;
    watchdog_ns = 60000.0;
    start_run();
    note("sustained workload");
    generator = TRAFFIC_WORKLOAD;
    generator_count = 0;
    generator_limit = 0;
    for (int port = 0; port < 4; port++) begin
      workload_next_frame[port] = 40'h00_0010_0000 * (port + 1);
    end
    wait_cycles(200);
    window_start = cycle;
    window_start_ns = $realtime;
    accepted_start = accepted_total;
    low_start = ready_low_cycles;
    ends_before = end_words_seen;
    report_ready_low = 12;

    // close round 0 inside the window while every port keeps offering
    for (int source = 0; source < 16; source++) begin
      write_cut(source, next_sequence[source] + 16'd320);
    end
    arm_round(16'd1, ARM_ARMED, result);
    while (end_words_seen == ends_before && cycle < window_start + 5600) begin
      @(negedge clk);
    end
    if (end_words_seen == ends_before) begin
      fail("round 0 did not complete and drain inside the window");
    end
    wait_cycles(100);
    window_end = cycle;
    figure = (accepted_total - accepted_start) * 1000 / (window_end - window_start);
    note($sformatf("window of %0d cycles: %0d records accepted, ready low in %0d cycles", window_end - window_start,
                   accepted_total - accepted_start, ready_low_cycles - low_start));
    $display("FIGURE records_per_kcycle %0d", figure);
    $display("FIGURE window_start_ns %0.0f", window_start_ns);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    if (figure < 4000) begin
      fail($sformatf("throughput %0d records per 1000 cycles, under the specification's 4000", figure));
    end
    generator = TRAFFIC_NONE;
    wait_traffic_idle(40, 2000);
    close_round(40000);
    check_counters("end of workload");
  endtask

  // drive random ingest and list inputs, then pulse resets from a random phase
  task automatic reset_from_random_inputs(input logic core, input logic register_side);
    random_inputs = 1'b1;
    wait_cycles(4 + random_below(8));
    pulse_resets(core, register_side, 80.0);
    random_inputs = 1'b0;
    offer_valid = 4'b0000;
    bundle_queue.delete();
    if (core) begin
      model_after_core_reset();
    end
  endtask

  // wait until a domain has left reset
  task automatic wait_reg_domain_out_of_reset();
    while (reg_edges_after_reg_rise < 3 || reg_edges_after_core_rise < 3) begin
      @(posedge reg_clk);
    end
  endtask

  // reset the core alone
  task automatic run_reset_core();
    logic [31:0] data;
    int result;
    watchdog_ns = 60000.0;
    start_run();
    write_enable(16'h000F);

    // reset the core in mid-traffic and during a drain
    for (int round_index = 0; round_index < 2; round_index++) begin
      note($sformatf("core reset in mid-traffic, pass %0d", round_index));
      generator = TRAFFIC_RANDOM;
      generator_sources = 4;
      generator_pool_base = 40'h00_0020_0000;
      generator_pool_size = 2000;
      generator_count = 0;
      generator_limit = 0;
      wait_cycles(300);
      if (round_index == 1) begin
        list_mode = LIST_RANDOM;
        list_ready_percent = 20;
        write_cuts_ahead(0);
        for (int source = 0; source < 4; source++) begin
          write_cut(source, next_sequence[source] + 16'd400);
        end
        arm_round(model_newest[0] + 16'd1, ARM_ARMED, result);
        while (list_valid !== 1'b1) begin
          @(negedge clk);
        end
        wait_cycles(20);
      end
      reset_from_random_inputs(1'b1, 1'b0);
      list_mode = LIST_ALWAYS;
      wait_reg_domain_out_of_reset();
      reg_expect(ADDR_STATUS, 32'h0, 32'h000BFFFF, "STATUS read in the first cycle after the core reset");
      wait_ready(INIT_TIMEOUT);
      wait_cycles(200);
      generator = TRAFFIC_NONE;
      wait_traffic_idle(40, 4000);
      check_counters("after a core reset in mid-traffic");
      write_enable(16'h000F);
      close_round(40000);
    end

    // hold an arm across a core reset
    note("arm held across a core reset");
    write_cuts_ahead(0);
    fork
      begin
        open_window();
        reg_write32(ADDR_ARM, {16'h0, model_newest[0] + 16'd1});
      end
      begin
        while (reg_req !== 1'b1) begin
          @(posedge reg_clk);
        end
        pulse_resets(1'b1, 1'b0, 80.0);
      end
    join
    alternate_active = 1'b0;
    model_after_core_reset();
    wait_ready(INIT_TIMEOUT);
    reg_read32(ADDR_ARM, data);
    if (data[18:16] != 3'd4) begin
      fail($sformatf("arm held across a core reset reads ARM %h, expected result 4", data));
    end
    flags_required[FLAG_ARM_CUTS_MISSING] = 1'b1;
    flags_possible[FLAG_ARM_CUTS_MISSING] = 1'b1;
    reg_expect(ADDR_STATUS, 32'h00040000, 32'h000FFFFF, "STATUS after the arm held across the reset");

    // restart normally
    note("restart after the reset");
    push_pages({random_frame_below_64g(), random_frame_below_64g(), random_frame_below_64g()}, 0);
    wait_traffic_idle(20, 2000);
    close_round(20000);
    check_counters("end of reset_core");
  endtask

  // reset the register port at a chosen cycle of an access
  task automatic reg_access_with_reset(input logic write, input logic [7:0] address, input logic [31:0] data, input int reset_cycle,
                                       input logic core);
    fork
      reg_access(write, address, data);
      begin
        while (reg_req !== 1'b1) begin
          @(posedge reg_clk);
        end
        repeat (reset_cycle) @(posedge reg_clk);
        pulse_resets(core, 1'b1, 80.0);
      end
    join
  endtask

  // reset the register port alone
  task automatic run_reset_reg();
    logic [31:0] data;
    longint records_at_start;
    logic [15:0] round_number;
    int result;
    watchdog_ns = 80000.0;
    start_run();

    // Send traffic from disabled sources, so that it can neither hold nor refuse an arm.
    write_enable(16'h0001);
    write_cuts_ahead(0);
    generator = TRAFFIC_RANDOM;
    generator_source_base = 1;
    generator_sources = 3;
    generator_pool_base = 40'h00_0030_0000;
    generator_pool_size = 600;
    generator_count = 0;
    generator_limit = 0;

    // reset the register port in each cycle of an arm write
    for (int reset_cycle = 0; reset_cycle < 14; reset_cycle++) begin
      note($sformatf("register reset %0d register clocks into an arm", reset_cycle));
      write_cut(0, next_sequence[0]);
      round_number = model_newest[0] + 16'd1;
      open_window();
      if (predict_arm(0, round_number) != ARM_ARMED) begin
        fail("arm not expected to succeed");
      end
      apply_arm(1, round_number);
      reg_access_with_reset(1'b1, ADDR_ARM, {16'h0, round_number}, reset_cycle, 1'b0);
      wait_reg_domain_out_of_reset();
      reg_read32(ADDR_ARM, data);
      if (data[15:0] != round_number || (data[18:16] != 3'd1 && data[18:16] != 3'd2)) begin
        fail($sformatf("arm with a register reset reads ARM %h", data));
        dump_arm_state();
      end
      close_window(1'b1);
      reg_expect(ADDR_STATUS, {16'h0, round_number}, 32'h0000FFFF, "newest round after the arm");
      reg_read32(ADDR_FLAGS, data);
      if (data[3:0] != 4'h0) begin
        fail($sformatf("arm with a register reset set FLAGS %h", data));
      end
      push_bundle(4'b0001, take_marker(0), 64'h0, 64'h0, 64'h0, 0);
      wait_no_older(20000);
    end

    // reset the register port in each cycle of a counter read
    for (int reset_cycle = 0; reset_cycle < 14; reset_cycle++) begin
      note($sformatf("register reset %0d register clocks into a counter read", reset_cycle));
      records_at_start = expected_records;
      reg_access_with_reset(1'b0, ADDR_CNT_RECORDS, 32'h0, reset_cycle, 1'b0);
      data = last_read;
      if (longint'(data) < records_at_start || longint'(data) > expected_records) begin
        fail($sformatf("CNT_RECORDS read across a register reset gives %0d, outside %0d to %0d", data, records_at_start,
                       expected_records));
      end
      wait_reg_domain_out_of_reset();
      reg_read32(ADDR_ID, data);
      if (data != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after a register reset gives %h", data));
      end
    end
    generator = TRAFFIC_NONE;
    wait_traffic_idle(40, 4000);
    close_round(40000);
    check_counters("end of reset_reg");

    // Go on with the arm sweep, whose tries start with resets of their own. The
    // sign-off takes at most twelve runs, so this run stands in for arm_reset too.
    watchdog_ns = $realtime + 100000.0;
    arm_reset_sweep();
  endtask

  // time the rising edges of both clocks
  longint clk_rise_ps = 0;
  longint clk_period_ps = 0;
  longint reg_clk_rise_ps = 0;
  longint reg_clk_period_ps = 0;

  // Take the time through a real variable, because Verilator rounds $realtime to whole
  // nanoseconds inside an expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  always @(posedge clk) begin
    clk_period_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
  end

  always @(posedge reg_clk) begin
    reg_clk_period_ps = now_ps() - reg_clk_rise_ps;
    reg_clk_rise_ps = now_ps();
  end

  // Sweep of the register reset's fall, in quarter clk periods from the first clk edge after
  // the reg_clk edge that samples the arm request. Each fall lies an eighth of a period off
  // the clk edges, so that no fall meets an edge.
  localparam int ARM_RESET_TRIES = 24;
  localparam int ARM_RESET_FIRST_QUARTER = -8;
  localparam string ARM_RESET_OUTCOMES = "ARM 00050007 with round 0 open, or ARM 00010001 with round 1 open and round 0 closing";

  // Write ARM with a register reset whose fall comes a chosen time after the edge that
  // samples the request, and drop the request during the reset. The arm then either took
  // effect with its own result or left ARM and the rounds as they were.
  task automatic arm_with_reset(input int quarter, inout int refused, inout int armed);
    logic [31:0] arm;
    logic [31:0] status;
    longint now;
    longint sample_edge;
    longint first_clk_edge;
    longint offset;
    longint fall;
    int result;

    // reset both domains, write every cut and leave a refused arm in ARM
    reset_from_random_inputs(1'b1, 1'b1);
    wait_reg_domain_out_of_reset();
    wait_ready(INIT_TIMEOUT);
    write_cuts_ahead(0);
    arm_round(16'd7, ARM_WRONG_ROUND, result);
    reg_expect(ADDR_ARM, 32'h00050007, 32'hFFFFFFFF, "ARM after the refused arm");
    open_window();
    apply_arm(1, 16'd1);

    // raise the request just after a reg_clk edge of an idle port and place the reset's fall
    repeat (8) @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_ARM;
    reg_wdata = 32'h00000001;
    now = now_ps();
    sample_edge = reg_clk_rise_ps + reg_clk_period_ps;
    first_clk_edge = clk_rise_ps + ((sample_edge - clk_rise_ps) / clk_period_ps + 1) * clk_period_ps;
    offset = (2 * longint'(quarter) + 1) * clk_period_ps / 8;
    fall = first_clk_edge + offset;
    #(real'(fall - now) / 1000.0);
    reg_rst_n = 1'b0;
    #40.0;
    reg_req = 1'b0;
    #40.0;
    reg_rst_n = 1'b1;
    wait_reg_domain_out_of_reset();

    // accept either the refused state or the performed arm
    reg_read32(ADDR_ARM, arm);
    reg_read32(ADDR_STATUS, status);
    if (arm == 32'h00050007 && (status & 32'h000FFFFF) == 32'h000C0000) begin
      refused = refused + 1;
      close_window(1'b0);
      note($sformatf("reset fall %0d ps from the first clk edge, %0d ps after the sampling edge: arm not performed",
                     offset, fall - sample_edge));
    end else if (arm == 32'h00010001 && (status & 32'h000FFFFF) == 32'h000D0001) begin
      armed = armed + 1;
      close_window(1'b1);
      note($sformatf("reset fall %0d ps from the first clk edge, %0d ps after the sampling edge: arm performed", offset,
                     fall - sample_edge));
    end else begin
      fail($sformatf("register reset %0d ps after the edge sampling an arm of round 1: ARM %h, STATUS %h, expected %s",
                     fall - sample_edge, arm, status, ARM_RESET_OUTCOMES));
      close_window(status[15:0] == 16'd1);
    end
  endtask

  // sweep a register reset over the execution of an arm
  task automatic run_arm_reset();
    watchdog_ns = 100000.0;
    start_run();
    arm_reset_sweep();
  endtask

  task automatic arm_reset_sweep();
    int refused;
    int armed;
    refused = 0;
    armed = 0;
    for (int index = 0; index < ARM_RESET_TRIES; index++) begin
      arm_with_reset(ARM_RESET_FIRST_QUARTER + index, refused, armed);
    end
    note($sformatf("%0d arms with a register reset: %0d not performed, %0d performed", ARM_RESET_TRIES, refused, armed));
    if (refused == 0 || armed == 0) begin
      fail($sformatf("the sweep gave %0d arms not performed and %0d performed, so it missed the edge that performs the arm",
                     refused, armed));
    end

    // finish the rounds of the last try
    if (model_older_valid[0]) begin
      pass_all_sources();
      wait_no_older(20000);
    end
    close_round(20000);
    check_counters("end of arm_reset");
  endtask

  // reset both domains together
  task automatic run_reset_both();
    logic [31:0] data;
    int result;
    watchdog_ns = 80000.0;
    start_run();

    // reset both domains in each cycle of an arm write
    for (int reset_cycle = 0; reset_cycle < 12; reset_cycle++) begin
      note($sformatf("both resets %0d register clocks into an arm, in mid-traffic", reset_cycle));
      write_enable(16'h000F);
      generator = TRAFFIC_RANDOM;
      generator_sources = 4;
      generator_pool_base = 40'h00_0040_0000;
      generator_pool_size = 800;
      generator_count = 0;
      generator_limit = 0;
      list_mode = LIST_RANDOM;
      list_ready_percent = 50;
      write_cuts_ahead(6);
      open_window();
      if (predict_arm(0, model_newest[0] + 16'd1) == ARM_ARMED) begin
        apply_arm(1, model_newest[0] + 16'd1);
      end
      fork
        reg_access(1'b1, ADDR_ARM, {16'h0, model_newest[0] + 16'd1});
        begin
          while (reg_req !== 1'b1) begin
            @(posedge reg_clk);
          end
          repeat (reset_cycle) @(posedge reg_clk);
          reset_from_random_inputs(1'b1, 1'b1);
        end
      join
      alternate_active = 1'b0;
      list_mode = LIST_ALWAYS;
      wait_reg_domain_out_of_reset();
      reg_read32(ADDR_ARM, data);
      if (data[18:16] != 3'd0 && data[18:16] != 3'd4) begin
        fail($sformatf("arm across both resets reads ARM %h, expected result 0 or 4", data));
      end
      if (data[18:16] == 3'd4) begin
        flags_required[FLAG_ARM_CUTS_MISSING] = 1'b1;
        flags_possible[FLAG_ARM_CUTS_MISSING] = 1'b1;
      end
      wait_ready(INIT_TIMEOUT);
      wait_cycles(100);
      generator = TRAFFIC_NONE;
      wait_traffic_idle(40, 4000);
      if (reset_cycle % 4 == 3) begin
        check_counters("after both resets");
        write_enable(16'h000F);
        close_round(40000);
      end
    end
    check_counters("end of reset_both");
  endtask

  // run random traffic, arms and masks
  task automatic run_random();
    int result;
    int action;
    logic [15:0] enable;
    watchdog_ns = 100000.0;
    start_run();
    note("random mixed traffic");
    generator = TRAFFIC_RANDOM;
    generator_sources = 16;
    generator_pool_base = random_frame_below_64g() & 40'hFF_FFF0_0000;
    generator_pool_size = 2500;
    generator_count = 0;
    generator_limit = 0;
    for (int step = 0; step < 40; step++) begin
      action = random_below(10);
      list_mode = chance(60) ? LIST_ALWAYS : LIST_RANDOM;
      list_ready_percent = 10 + random_below(80);
      if (action < 5) begin
        if (!model_older_valid[0]) begin
          generator = TRAFFIC_NONE;
          wait_traffic_idle(0, 4000);
          write_cuts_ahead(1 + random_below(60));
          generator = TRAFFIC_RANDOM;
          if (chance(10)) begin
            arm_round(model_newest[0] + 16'd2, ARM_WRONG_ROUND, result);
          end
          arm_round(model_newest[0] + 16'd1, -1, result);
        end else begin
          arm_round(model_newest[0] + 16'd1, -1, result);
        end
      end else if (action < 7) begin
        enable = 16'(random64()) | 16'h00FF;
        if (chance(50)) begin
          enable = 16'hFFFF;
        end
        write_enable(enable);
      end else if (action == 7) begin
        generator = TRAFFIC_NONE;
        wait_traffic_idle(30, 4000);
        check_counters("random, quiet point");
        generator = TRAFFIC_RANDOM;
      end else begin
        wait_cycles(100 + random_below(400));
      end
    end
    generator = TRAFFIC_NONE;
    list_mode = LIST_ALWAYS;
    wait_traffic_idle(40, 4000);
    write_enable(16'hFFFF);
    while (model_older_valid[0]) begin
      pass_all_sources();
      wait_cycles(200);
    end
    close_round(40000);
    check_counters("end of random");
  endtask


  // select and run the test
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_half_ns = period_ns / 2.0;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state ^ (64'(test_name[index]) << (index % 56));
      void'(random64());
    end
    for (int source = 0; source < 16; source++) begin
      next_sequence[source] = 16'(source * 977);
    end
    for (int index = 0; index < 64; index++) begin
      recent_frames[index] = random_frame_below_64g();
    end
    for (int port = 0; port < 4; port++) begin
      workload_next_frame[port] = 40'h0;
      workload_history_fill[port] = 0;
      for (int index = 0; index < 16; index++) begin
        workload_history[port][index] = 40'h0;
      end
    end
    check_hash_vectors();
    model_reset_state();
    watchdog_ns = 150000.0;
    $display("[%s] start, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "basic": run_basic();
      "spill": run_spill();
      "walk_order": run_walk_order();
      "rounds": run_rounds();
      "credits": run_credits();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "arm_reset": run_arm_reset();
      "reset_both": run_reset_both();
      "drain": run_drain();
      "walk": run_walk();
      "regs": run_regs();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // fail directed outputs whose round never came out
    if (required_run_page.size() != 0 || forbidden_run_page.size() != 0 || required_region.size() != 0) begin
      fail($sformatf("%0d pages and %0d regions that directed steps fixed were never checked",
                     required_run_page.size() + forbidden_run_page.size(), required_region.size()));
    end
    $display("[%s] done at cycle %0d, %0d records accepted, %0d rounds checked, %0d errors", test_name, cycle,
             accepted_total, rounds_checked, error_count);
    $display("FIGURE cycles %0d", cycle);
    verdict_printed = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // fail a run that something else ends early
  final begin
    if (!verdict_printed) begin
      $display("[%s] ended at cycle %0d before the test was done", test_name, cycle);
      $display("BENCH FAIL");
    end
  end

endmodule
