// Spill rate measurement bench
`timescale 1ns / 1ps

module dlc_spill_rate_tb;
  import dlc_tb_pkg::*;

  localparam int REG_TIMEOUT = 400;
  localparam int READY_TIMEOUT = 3000;
  localparam int SETTLE_CYCLES = 200;
  localparam int DRAIN_TIMEOUT = 60000;
  localparam int GROUPS = 256;
  localparam int FILL_SLOTS = GROUPS * 4;
  localparam int RECENT_REGIONS = 4;
  localparam int MAX_PRINTED_ERRORS = 20;

  // phases of the ingest driver
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_FILL = 1;
  localparam int PHASE_WINDOW = 2;
  localparam int PHASE_MARKERS = 3;

  // record kinds of the window
  localparam int KIND_HIT = 0;
  localparam int KIND_NEW = 1;
  localparam int KIND_REPEAT = 2;

  // case settings
  string case_name = "none";
  string bad_input = "";
  int seed = 1;
  real period_ns = 1.25;
  real new_rate = 0.0;
  real repeat_rate = 0.0;
  int window_cycles = 1500;
  int new_milli = 0;
  int repeat_milli = 0;
  int sram_count = 4;
  // bank modes: turn, frame, distinct, one, split, most
  string bank_mode = "";
  real bank_hit_rate = 0.0;
  int bank_hit_milli = 0;
  // set parity of the loaded bank's records: none, odd or even, and the hits
  // per cycle of the loaded bank in sets of that parity (all of them when
  // negative), the rest going to sets of the other parity
  string parity_mode = "none";
  real parity_hit_rate = -1.0;
  int parity_hit_milli = -1000;
  logic parity_odd = 1'b0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] ing_valid = 4'b0;
  wire [3:0] ing_ready;
  logic [255:0] ing_record = '0;
  wire list_valid;
  logic list_ready = 1'b1;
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

  // errors
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("spill rate: case %s seed %0d, cycle %0d: %s", case_name, seed, cycle, message);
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

  // read the case from the plusargs
  task automatic read_settings();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("bad=%s", bad_input));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("new=%f", new_rate));
    void'($value$plusargs("repeats=%f", repeat_rate));
    void'($value$plusargs("cycles=%d", window_cycles));
    void'($value$plusargs("srams=%d", sram_count));
    void'($value$plusargs("banks=%s", bank_mode));
    void'($value$plusargs("bank_hits=%f", bank_hit_rate));
    void'($value$plusargs("parity=%s", parity_mode));
    void'($value$plusargs("parity_hits=%f", parity_hit_rate));
    if (bank_mode == "") begin
      bank_mode = sram_count == 0 ? "frame" : "turn";
    end
    new_milli = int'(new_rate * 1000.0);
    repeat_milli = int'(repeat_rate * 1000.0);
    bank_hit_milli = int'(bank_hit_rate * 1000.0);
    parity_hit_milli = parity_hit_rate < 0.0 ? bank_hit_milli : int'(parity_hit_rate * 1000.0);
    parity_odd = parity_mode == "odd";
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    repeat (4) begin
      void'(random64());
    end
  endtask

  // clocks
  logic settings_read = 1'b0;

  initial begin
    read_settings();
    settings_read = 1'b1;
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.141;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stop a run that hangs
  initial begin
    wait (settings_read);
    wait (cycle > longint'(DRAIN_TIMEOUT + 20000 + window_cycles));
    fail("watchdog expired");
    $display("SPILL RATE FAIL: case %s seed %0d did not finish", case_name, seed);
    $finish;
  end

  // register port
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", address));
        break;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after address %h", address));
        break;
      end
    end
  endtask

  task automatic reg_write32(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read32(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // table fill: one 64 KB group per set index
  logic [35:0] group_base [GROUPS];
  bit table_page [logic [39:0]];

  task automatic build_groups();
    logic [27:0] high;
    logic [35:0] base;
    int count [4][GROUPS];
    high = 28'h5A3_C1E7 ^ 28'(seed * 7919);
    for (int set = 0; set < GROUPS; set++) begin
      base = unmix({high, 8'(set)});
      while (base[35:20] == 16'd0) begin
        high = high + 28'd1;
        base = unmix({high, 8'(set)});
      end
      group_base[set] = base;
    end

    // check the placement of every fill page
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < GROUPS; set++) begin
        count[bank][set] = 0;
      end
    end
    for (int set = 0; set < GROUPS; set++) begin
      for (int page = 0; page < 16; page++) begin
        logic [39:0] frame;
        frame = {group_base[set], 4'(page)};
        if (set_of(frame) != 8'(set) || below_64g(frame)) begin
          fail($sformatf("fill page %h lands in set %h, expected %h, or below 64 GB", frame, set_of(frame), set));
        end
        count[bank_of(frame)][set] = count[bank_of(frame)][set] + 1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < GROUPS; set++) begin
        if (count[bank][set] != 4) begin
          fail($sformatf("bank %0d set %0d takes %0d fill pages, expected 4", bank, set, count[bank][set]));
        end
      end
    end
  endtask

  // new regions round the bitmap SRAMs
  int new_count = 0;
  int address_offset = 0;
  int bit_offset = 0;
  int bank_offset = 0;
  int single_sram = 0;
  logic [14:0] recent [$];

  // Region bits 14:7 pick the word, 6:5 the SRAM and 4:0 the bit, as the
  // bitmap splits them. A word comes round again only after 1,024 new regions,
  // 512 in two SRAMs or 256 in one, so no two new regions of a run meet in a
  // pending write.
  // With an SRAM count of 0 the regions are drawn at random, never twice, and
  // may share a word.
  bit used_region [logic [14:0]];

  function automatic logic [14:0] next_new_region();
    int sram;
    int address;
    int bit_index;
    logic [14:0] region;
    if (sram_count == 0) begin
      region = 15'(random_below(32768));
      while (used_region.exists(region)) begin
        region = 15'(random_below(32768));
      end
      used_region[region] = 1'b1;
      new_count = new_count + 1;
      return region;
    end
    if (sram_count == 1) begin
      sram = single_sram;
      address = (address_offset + new_count) % 256;
      bit_index = (bit_offset + new_count / 256) % 32;
    end else if (sram_count == 2) begin
      sram = (single_sram + 2 * (new_count % 2)) % 4;
      address = (address_offset + new_count / 2) % 256;
      bit_index = (bit_offset + new_count / 512) % 32;
    end else begin
      sram = new_count % 4;
      address = (address_offset + new_count / 4) % 256;
      bit_index = (bit_offset + new_count / 1024) % 32;
    end
    new_count = new_count + 1;
    return {8'(address), 2'(sram), 5'(bit_index)};
  endfunction

  function automatic logic [39:0] page_in_region(input logic [14:0] region);
    logic [63:0] value;
    value = random64();
    return {16'd0, region, value[8:0]};
  endfunction

  // the parity of a frame's set
  function automatic logic set_odd(input logic [39:0] frame);
    logic [7:0] set;
    set = set_of(frame);
    return set[0];
  endfunction

  // draw pages of the frame's region, in the frame's bank, until one lies in a
  // set of the wanted parity
  function automatic logic [39:0] page_in_parity(input logic [39:0] frame, input logic odd);
    logic [39:0] page;
    int tries;
    page = frame;
    tries = 0;
    while (set_odd(page) != odd && tries < 1000) begin
      page = with_bank(page_in_region(frame[23:9]), bank_of(frame));
      tries = tries + 1;
    end
    if (set_odd(page) != odd) begin
      fail($sformatf("no page of region %h in a set of parity %0d", frame[23:9], odd));
    end
    return page;
  endfunction

  // ingest driver state
  int phase = PHASE_IDLE;
  logic offer_pending = 1'b0;
  logic [3:0] offer_valid = 4'b0;
  logic [255:0] offer_record = '0;
  logic [3:0] offer_new = 4'b0;
  logic [3:0] offer_placed = 4'b0;
  logic [3:0] offer_odd = 4'b0;
  logic [15:0] next_sequence [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
  int fill_index = 0;
  int window_slot = 0;
  int window_count = 0;
  int ready_low = 0;
  int ready_low_port [4] = '{0, 0, 0, 0};
  int ready_split = 0;
  int first_low = -1;
  int longest_low = 0;
  int current_low = 0;
  int window_accepted = 0;
  int window_new = 0;
  int window_repeats = 0;
  int window_hits = 0;
  int window_bank_spills [4] = '{0, 0, 0, 0};
  int window_loaded_sets [2] = '{0, 0};
  logic markers_done = 1'b0;
  logic core_up = 1'b0;

  // accepted records
  logic [39:0] accepted_pages [$];
  int markers_accepted = 0;
  bit spilled_region [logic [14:0]];
  bit distinct_page [logic [39:0]];
  int spilled_records = 0;

  function automatic logic [63:0] take_page(input int lane, input logic [39:0] frame);
    logic [63:0] record;
    record = page_record(frame, 4'(lane), next_sequence[lane]);
    next_sequence[lane] = next_sequence[lane] + 16'd1;
    return record;
  endfunction

  // build one fill slot: four pages of one group, one in each bank
  task automatic make_fill_slot();
    int group;
    int quarter;
    group = fill_index % GROUPS;
    quarter = fill_index / GROUPS;
    for (int lane = 0; lane < 4; lane++) begin
      offer_record[64*lane +: 64] = take_page(lane, {group_base[group], 2'(quarter), 2'(lane)});
    end
    offer_valid = 4'b1111;
    offer_new = 4'b0000;
    offer_placed = 4'b0000;
    offer_pending = 1'b1;
    fill_index = fill_index + 1;
  endtask

  // build one window slot: new regions, repeats of recent ones, hits
  task automatic make_window_slot();
    int new_here;
    int repeat_here;
    int kinds [4];
    int swap;
    int other;
    logic [14:0] earlier [$];
    logic [14:0] region;
    logic [39:0] frame;
    int banks [4];
    int spill_index;
    int bank_hits_here;
    int parity_hits_here;
    logic one_bank;

    // Round new regions up and repeats down, so that rates that add up to four
    // fill every slot exactly.
    new_here = (((window_slot + 1) * new_milli + 999) / 1000) - ((window_slot * new_milli + 999) / 1000);
    repeat_here = (((window_slot + 1) * repeat_milli) / 1000) - ((window_slot * repeat_milli) / 1000);
    if (new_here + repeat_here > 4) begin
      fail($sformatf("slot %0d asks for %0d new regions and %0d repeats", window_slot, new_here, repeat_here));
      repeat_here = 4 - new_here;
    end
    for (int lane = 0; lane < 4; lane++) begin
      kinds[lane] = lane < new_here ? KIND_NEW : (lane < new_here + repeat_here ? KIND_REPEAT : KIND_HIT);
    end

    // shuffle the kinds over the lanes
    for (int lane = 3; lane > 0; lane--) begin
      other = random_below(lane + 1);
      swap = kinds[lane];
      kinds[lane] = kinds[other];
      kinds[other] = swap;
    end

    // The one, split and most modes load one bank, bank_offset, with spills
    // and send it only the hits that bank_hits asks for.
    one_bank = bank_mode == "one" || bank_mode == "split" || bank_mode == "most";
    bank_hits_here = (((window_slot + 1) * bank_hit_milli) / 1000) - ((window_slot * bank_hit_milli) / 1000);
    parity_hits_here = (((window_slot + 1) * parity_hit_milli) / 1000) - ((window_slot * parity_hit_milli) / 1000);
    if (bank_hits_here > 4 - new_here - repeat_here) begin
      fail($sformatf("slot %0d has %0d hit lanes for %0d hits in one bank", window_slot, 4 - new_here - repeat_here,
                     bank_hits_here));
    end

    // Draw distinct banks for the slot's spilling pages. The split and most
    // modes keep bank_offset for the new regions and shuffle only the other
    // three, one to each repeat.
    spill_index = (bank_mode == "split" || bank_mode == "most") ? 1 : 0;
    if (spill_index == 1 && repeat_here > 3) begin
      fail($sformatf("slot %0d has %0d repeats, more than the three other banks", window_slot, repeat_here));
    end
    if (bank_mode == "distinct" || spill_index == 1) begin
      for (int bank = 0; bank < 4; bank++) begin
        banks[bank] = (bank_offset + bank) % 4;
      end
      for (int bank = 3; bank > spill_index; bank--) begin
        other = spill_index + random_below(bank - spill_index + 1);
        swap = banks[bank];
        banks[bank] = banks[other];
        banks[other] = swap;
      end
    end

    earlier = recent;
    offer_new = 4'b0000;
    offer_placed = 4'b0000;
    for (int lane = 0; lane < 4; lane++) begin
      if (kinds[lane] == KIND_REPEAT && earlier.size() == 0) begin
        kinds[lane] = KIND_HIT;
      end
      case (kinds[lane])
        KIND_NEW: begin
          region = next_new_region();
          frame = page_in_region(region);
          if (bank_mode == "turn") begin
            frame = with_bank(frame, 2'((new_count + bank_offset) % 4));
          end else if (bank_mode == "one" || bank_mode == "split") begin
            frame = with_bank(frame, 2'(bank_offset));
          end else if (bank_mode == "most") begin
            frame = with_bank(frame, 2'(new_count % 4 != 0 ? bank_offset : bank_offset + 1 + (new_count / 4) % 3));
          end else if (bank_mode == "distinct") begin
            frame = with_bank(frame, 2'(banks[spill_index % 4]));
            spill_index = spill_index + 1;
          end
          recent.push_back(region);
          if (recent.size() > RECENT_REGIONS) begin
            void'(recent.pop_front());
          end
          offer_new[lane] = 1'b1;
        end
        KIND_REPEAT: begin
          frame = page_in_region(earlier[random_below(earlier.size())]);
          if (bank_mode == "one") begin
            frame = with_bank(frame, 2'(bank_offset));
          end else if (bank_mode != "turn" && bank_mode != "frame") begin
            frame = with_bank(frame, 2'(banks[spill_index % 4]));
            spill_index = spill_index + 1;
          end
        end
        default: begin
          frame = {group_base[random_below(GROUPS)], 4'(random_below(16))};
          if (one_bank && bank_hits_here > 0) begin
            // a hit of the loaded bank in a fill group whose set has the parity
            if (parity_mode != "none") begin
              offer_odd[lane] = parity_hits_here > 0 ? parity_odd : !parity_odd;
              offer_placed[lane] = 1'b1;
              frame = {group_base[2 * random_below(GROUPS / 2) + int'(offer_odd[lane])], 4'(random_below(16))};
              if (parity_hits_here > 0) begin
                parity_hits_here = parity_hits_here - 1;
              end
            end
            frame = with_bank(frame, 2'(bank_offset));
            bank_hits_here = bank_hits_here - 1;
          end else if (one_bank) begin
            frame = with_bank(frame, 2'((bank_offset + 1 + random_below(3)) % 4));
          end
        end
      endcase
      // a spilling page of the loaded bank in a set of the parity
      if (parity_mode != "none" && kinds[lane] != KIND_HIT && bank_of(frame) == 2'(bank_offset)) begin
        frame = page_in_parity(frame, parity_odd);
        offer_odd[lane] = parity_odd;
        offer_placed[lane] = 1'b1;
      end
      offer_record[64*lane +: 64] = take_page(lane, frame);
    end
    offer_valid = 4'b1111;
    offer_pending = 1'b1;
    window_slot = window_slot + 1;
  endtask

  // build the markers that pass every enabled source
  task automatic make_marker_slot();
    for (int lane = 0; lane < 4; lane++) begin
      offer_record[64*lane +: 64] = marker_record(40'h0, 4'(lane), next_sequence[lane]);
    end
    offer_valid = 4'b1111;
    offer_new = 4'b0000;
    offer_placed = 4'b0000;
    offer_pending = 1'b1;
  endtask

  // note an accepted slot
  function automatic void accept_slot();
    logic [63:0] record;
    logic [39:0] frame;
    for (int lane = 0; lane < 4; lane++) begin
      record = offer_record[64*lane +: 64];
      frame = record[39:0];
      if (record[63]) begin
        markers_accepted = markers_accepted + 1;
      end else begin
        accepted_pages.push_back(frame);
        distinct_page[frame] = 1'b1;
        if (phase == PHASE_FILL) begin
          table_page[frame] = 1'b1;
        end else if (!table_page.exists(frame)) begin
          spilled_region[frame[23:9]] = 1'b1;
          spilled_records = spilled_records + 1;
        end
        if (phase == PHASE_WINDOW) begin
          window_accepted = window_accepted + 1;
          if (bank_of(frame) == 2'(bank_offset)) begin
            window_loaded_sets[set_odd(frame)] = window_loaded_sets[set_odd(frame)] + 1;
          end
          if (offer_placed[lane] && set_odd(frame) != offer_odd[lane]) begin
            fail($sformatf("page %h lies in set %0d, not in a set of parity %0d", frame, set_of(frame), offer_odd[lane]));
          end
          if (!table_page.exists(frame)) begin
            window_bank_spills[bank_of(frame)] = window_bank_spills[bank_of(frame)] + 1;
          end
          if (offer_new[lane]) begin
            window_new = window_new + 1;
          end else if (table_page.exists(frame)) begin
            window_hits = window_hits + 1;
          end else begin
            window_repeats = window_repeats + 1;
          end
        end
      end
    end
  endfunction

  // drive the ingest port at the falling edge
  always @(negedge clk) begin
    logic [3:0] ready_now;
    logic in_window;
    ready_now = ing_ready;
    in_window = 1'b0;

    if (!offer_pending) begin
      case (phase)
        PHASE_FILL: begin
          if (fill_index < FILL_SLOTS) begin
            make_fill_slot();
          end
        end
        PHASE_WINDOW: begin
          if (window_count < window_cycles) begin
            make_window_slot();
          end
        end
        PHASE_MARKERS: begin
          if (!markers_done) begin
            make_marker_slot();
          end
        end
        default: begin
        end
      endcase
    end
    if (phase == PHASE_WINDOW && window_count >= window_cycles) begin
      offer_pending = 1'b0;
    end
    ing_valid = offer_pending ? offer_valid : 4'b0000;
    ing_record = offer_record;

    // count the window's cycles with ready low
    if (phase == PHASE_WINDOW && offer_pending) begin
      in_window = 1'b1;
      if (ready_now !== 4'b1111) begin
        ready_low = ready_low + 1;
        current_low = current_low + 1;
        if (current_low > longest_low) begin
          longest_low = current_low;
        end
        if (first_low < 0) begin
          first_low = window_count;
        end
      end else begin
        current_low = 0;
      end
      for (int port = 0; port < 4; port++) begin
        if (ready_now[port] !== 1'b1) begin
          ready_low_port[port] = ready_low_port[port] + 1;
        end
      end
      window_count = window_count + 1;
    end
    if (core_up && ready_now !== 4'b0000 && ready_now !== 4'b1111) begin
      ready_split = ready_split + 1;
    end

    // take the slot at the next edge when ready
    if (offer_pending && ready_now === 4'b1111) begin
      accept_slot();
      offer_pending = 1'b0;
      if (phase == PHASE_MARKERS) begin
        markers_done = 1'b1;
      end
    end
  end

  // list port
  bit region_word [logic [14:0]];
  logic [15:0] run_word [logic [35:0]];
  int region_words = 0;
  int run_words = 0;
  logic end_seen = 1'b0;
  logic [63:0] end_word = '0;
  logic region_skipped = 1'b0;
  logic [14:0] last_region = '0;
  logic [43:0] last_run_order = '0;
  logic run_seen = 1'b0;

  function automatic void take_list_word(input logic [63:0] word);
    logic [14:0] region;
    logic [35:0] base;
    logic [43:0] order;
    if (end_seen) begin
      fail($sformatf("list word %h after the end-of-round word", word));
    end
    case (word[63:62])
      WORD_REGION: begin
        region = word[14:0];

        // drop one region word on the bad input
        if (bad_input == "region" && !region_skipped) begin
          region_skipped = 1'b1;
          note($sformatf("bad input: region word %h left out", region));
          return;
        end
        if (word[61:15] != '0) begin
          fail($sformatf("region word %h has bits set outside its fields", word));
        end
        if (run_seen) begin
          fail($sformatf("region word %h after a run word", word));
        end
        if (region_words > 0 && region <= last_region) begin
          fail($sformatf("region word %h not above the last, %h", region, last_region));
        end
        if (region_word.exists(region)) begin
          fail($sformatf("region %h sent twice", region));
        end
        region_word[region] = 1'b1;
        last_region = region;
        region_words = region_words + 1;
      end
      WORD_RUN: begin
        base = word[51:16];
        order = {group_set(base), base};
        if (word[61:52] != '0) begin
          fail($sformatf("run word %h has bits set outside its fields", word));
        end
        if (run_seen && order <= last_run_order) begin
          fail($sformatf("run word %h out of order", word));
        end
        if (run_word.exists(base)) begin
          fail($sformatf("run of base %h sent twice", base));
        end
        run_word[base] = word[15:0];
        last_run_order = order;
        run_seen = 1'b1;
        run_words = run_words + 1;
      end
      WORD_END: begin
        end_word = word;
        end_seen = 1'b1;
      end
      default: begin
        fail($sformatf("list word %h has an undefined type", word));
      end
    endcase
  endfunction

  always @(negedge clk) begin
    if (core_up && list_valid === 1'b1) begin
      take_list_word(list_data);
    end else if (core_up && list_valid !== 1'b0) begin
      fail("list_valid is unknown");
    end
  end

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(input int timeout, input string what);
    int waited;
    waited = 0;
    while (ing_ready !== 4'b1111) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout) begin
        fail($sformatf("ing_ready not high within %0d cycles %s", timeout, what));
        break;
      end
    end
  endtask

  // compare a counter
  task automatic expect_counter(input logic [7:0] address, input longint expected, input string name);
    logic [31:0] data;
    reg_read32(address, data);
    if (longint'(data) != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    end
  endtask

  // judge the round's output against every accepted page
  int lost = 0;
  int extra = 0;

  task automatic check_output();
    logic [15:0] expected_mask [logic [35:0]];
    logic [31:0] data;
    longint records_expected;
    logic [14:0] region;
    logic [35:0] base;
    int distinct_regions;

    // every accepted page in a run word or under a region word
    foreach (accepted_pages[index]) begin
      logic [39:0] frame;
      logic covered;
      frame = accepted_pages[index];
      if (table_page.exists(frame)) begin
        covered = run_word.exists(frame[39:4]) && run_word[frame[39:4]][frame[3:0]];
        if (!expected_mask.exists(frame[39:4])) begin
          expected_mask[frame[39:4]] = 16'h0;
        end
        expected_mask[frame[39:4]][frame[3:0]] = 1'b1;
      end else begin
        covered = below_64g(frame) && region_word.exists(frame[23:9]);
      end
      if (!covered) begin
        lost = lost + 1;
        if (lost <= 5) begin
          fail($sformatf("page %h accepted and in no run word or region word", frame));
        end
      end
    end

    // nothing sent beyond the accepted pages
    if (region_word.first(region)) begin
      do begin
        if (!spilled_region.exists(region)) begin
          extra = extra + 1;
          fail($sformatf("region word %h names no spilled region", region));
        end
      end while (region_word.next(region));
    end
    if (run_word.first(base)) begin
      do begin
        if (!expected_mask.exists(base) || run_word[base] != expected_mask[base]) begin
          extra = extra + 1;
          fail($sformatf("run word of base %h holds mask %h, expected %h", base, run_word[base],
                         expected_mask.exists(base) ? expected_mask[base] : 16'h0));
        end
      end while (run_word.next(base));
    end

    // end-of-round word
    if (end_word[15:0] != 16'd0 || end_word[31:16] != 16'(run_words) || end_word[47:32] != 16'(region_words)
        || end_word[61:48] != '0) begin
      fail($sformatf("end-of-round word %h, expected round 0 with %0d region and %0d run words", end_word,
                     region_words, run_words));
    end

    // counters
    records_expected = longint'(accepted_pages.size());
    if (bad_input == "count") begin
      records_expected = records_expected - 1;
      note("bad input: one accepted record left out of the count");
    end
    distinct_regions = spilled_region.num();
    expect_counter(ADDR_CNT_RECORDS, records_expected, "CNT_RECORDS");
    expect_counter(ADDR_CNT_MARKERS, longint'(markers_accepted), "CNT_MARKERS");
    expect_counter(ADDR_CNT_ABOVE_64G, 0, "CNT_ABOVE_64G");
    expect_counter(ADDR_CNT_LATE, 0, "CNT_LATE");
    expect_counter(ADDR_CNT_REGIONS, longint'(region_words), "CNT_REGIONS");
    expect_counter(ADDR_CNT_RUNS, longint'(run_words), "CNT_RUNS");
    expect_counter(ADDR_CNT_ROUNDS, 1, "CNT_ROUNDS");
    reg_read32(ADDR_CNT_SPILLS, data);
    if (int'(data) < distinct_regions || int'(data) > spilled_records) begin
      fail($sformatf("CNT_SPILLS reads %0d, outside %0d to %0d", data, distinct_regions, spilled_records));
    end
    reg_read32(ADDR_CNT_REPEATS, data);
    if (longint'(data) > longint'(accepted_pages.size() - distinct_page.num())) begin
      fail($sformatf("CNT_REPEATS reads %0d, above %0d", data, accepted_pages.size() - distinct_page.num()));
    end
    reg_read32(ADDR_FLAGS, data);
    if (data != 32'h0) begin
      fail($sformatf("FLAGS reads %h, expected 0", data));
    end
    reg_read32(ADDR_STATUS, data);
    if (data[17:0] != 18'h00001) begin
      fail($sformatf("STATUS reads %h, expected round 1 open and no round closing or draining", data));
    end
  endtask

  // run the case
  initial begin
    logic [31:0] data;
    logic [31:0] revision;
    int waited;
    wait (settings_read);
    if (new_milli + repeat_milli > 4000 || new_milli < 0 || repeat_milli < 0 || window_cycles < 1
        || (sram_count != 0 && sram_count != 1 && sram_count != 2 && sram_count != 4)) begin
      fail($sformatf("case settings out of range: new %0.3f repeats %0.3f srams %0d cycles %0d", new_rate, repeat_rate,
                     sram_count, window_cycles));
    end
    if (bank_mode != "turn" && bank_mode != "frame" && bank_mode != "distinct" && bank_mode != "one"
        && bank_mode != "split" && bank_mode != "most") begin
      fail($sformatf("unknown bank mode %s", bank_mode));
    end
    if (bank_hit_milli < 0 || (bank_hit_milli > 0 && bank_mode != "one" && bank_mode != "split" && bank_mode != "most")) begin
      fail($sformatf("bank hits %0.3f need the one, split or most bank mode", bank_hit_rate));
    end
    if (parity_mode != "none" && ((parity_mode != "odd" && parity_mode != "even") || !(bank_mode == "one"
        || bank_mode == "split" || bank_mode == "most"))) begin
      fail($sformatf("parity %s needs odd or even and the one, split or most bank mode", parity_mode));
    end
    if (parity_hit_milli < 0 || parity_hit_milli > bank_hit_milli) begin
      fail($sformatf("parity hits %0.3f outside 0 to the bank hits %0.3f", parity_hit_rate, bank_hit_rate));
    end
    if (bad_input != "" && bad_input != "count" && bad_input != "region") begin
      fail($sformatf("unknown bad input %s", bad_input));
    end
    address_offset = random_below(256);
    bit_offset = random_below(32);
    bank_offset = random_below(4);
    single_sram = random_below(4);
    build_groups();

    // reset both domains for 100 ns
    #(7.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    core_up = 1'b1;
    wait_ready(READY_TIMEOUT, "after reset");
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
    end

    // check the sources against the package
    reg_read32(ADDR_ID, data);
    revision = data;
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h, the bench package expects %h", data, ID_VALUE));
    end

    // enable the four sending sources and write every cut
    reg_write32(ADDR_SRC_ENABLE, 32'h0000_000F);
    for (int source = 0; source < 16; source++) begin
      reg_write32(ADDR_CUT + 8'(source), 32'h0);
    end
    note($sformatf("ID %h, new %0.3f, repeats %0.3f, SRAMs %0d, banks %s, parity %s, period %0.3f ns", revision,
                   new_rate, repeat_rate, sram_count, bank_mode, parity_mode, period_ns));

    // fill every set of every bank
    phase = PHASE_FILL;
    waited = 0;
    while (fill_index < FILL_SLOTS || offer_pending) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 20 * FILL_SLOTS) begin
        fail("fill not taken");
        break;
      end
    end
    @(negedge clk);
    phase = PHASE_IDLE;
    wait_cycles(SETTLE_CYCLES);
    wait_ready(READY_TIMEOUT, "after the fill");
    note($sformatf("table filled with %0d pages in %0d cycles", table_page.num(), waited));

    // offer the case's traffic
    phase = PHASE_WINDOW;
    while (window_count < window_cycles) begin
      @(negedge clk);
    end
    @(negedge clk);
    phase = PHASE_IDLE;
    note($sformatf("window done: %0d cycles with ing_ready low, %0d records accepted", ready_low, window_accepted));

    // close round 0 and pass every enabled source
    wait_cycles(20);
    for (int source = 0; source < 4; source++) begin
      reg_write32(ADDR_CUT + 8'(source), {16'h0, next_sequence[source]});
    end
    reg_write32(ADDR_ARM, 32'd1);
    reg_read32(ADDR_ARM, data);
    if (data[18:16] != 3'(ARM_ARMED) || data[15:0] != 16'd1) begin
      fail($sformatf("arm of round 1 reads back %h, not armed", data));
    end
    phase = PHASE_MARKERS;
    waited = 0;
    while (!end_seen) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("no end-of-round word within %0d cycles of the arm", DRAIN_TIMEOUT));
        break;
      end
    end
    phase = PHASE_IDLE;
    note($sformatf("round 0 sent in %0d cycles: %0d region words, %0d run words", waited, region_words, run_words));
    wait_cycles(10);

    // judge and report
    check_output();
    if (ready_split != 0) begin
      fail($sformatf("ing_ready bits differed in %0d cycles", ready_split));
    end
    if (window_accepted != 4 * (window_cycles - ready_low)) begin
      fail($sformatf("%0d records taken in the window, expected %0d", window_accepted, 4 * (window_cycles - ready_low)));
    end
    $display("RATE case=%s seed=%0d period_ns=%0.3f revision=%02h new=%0.3f repeats=%0.3f srams=%0d banks=%s bank_hits=%0.3f parity=%s parity_hits=%0.3f cycles=%0d ready_low=%0d ready_low_ports=%0d,%0d,%0d,%0d first_low=%0d longest_low=%0d accepted=%0d new_regions=%0d repeat_records=%0d hit_records=%0d bank_spills=%0d,%0d,%0d,%0d loaded_sets=%0d,%0d records_per_kcycle=%0d lost=%0d extra=%0d errors=%0d",
             case_name, seed, period_ns, revision[7:0], new_rate, repeat_rate, sram_count, bank_mode, bank_hit_rate, parity_mode,
             real'(parity_hit_milli) / 1000.0, window_cycles,
             ready_low,
             ready_low_port[0], ready_low_port[1], ready_low_port[2], ready_low_port[3], first_low, longest_low,
             window_accepted, window_new, window_repeats, window_hits, window_bank_spills[0], window_bank_spills[1],
             window_bank_spills[2], window_bank_spills[3], window_loaded_sets[0], window_loaded_sets[1], (window_accepted * 1000) / window_cycles, lost,
             extra, error_count);
    if (error_count == 0) begin
      $display("SPILL RATE PASS: case %s seed %0d, every accepted record is in the output and counted", case_name, seed);
    end else begin
      $display("SPILL RATE FAIL: case %s seed %0d, %0d errors", case_name, seed, error_count);
    end
    $finish;
  end

endmodule
