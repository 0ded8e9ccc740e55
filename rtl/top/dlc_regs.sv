// Core registers and counters
module dlc_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              handshake_rst,
  input  logic              scan_en,

  // request from the register port
  input  logic              request_level,
  input  logic              request_write,
  input  logic [7:0]        request_addr,
  input  logic [15:0]       request_wdata,
  output logic              answer_level,
  output logic [31:0]       answer_rdata,

  // bank status
  input  logic [3:0]        stat_init_done,
  input  logic [3:0][2:0]   stat_repeat,

  // events of the other units
  input  logic              bitmap_init_done,
  input  logic [2:0]        bitmap_spills,
  input  logic [2:0]        bitmap_above_64g,
  input  logic [3:0]        e1_valid,
  input  logic [3:0]        e1_marker,
  input  logic [3:0]        e1_late,
  input  logic              sent_region,
  input  logic              sent_run,
  input  logic              drain_over,

  // round state
  input  logic [15:0][15:0] watermark,
  input  logic [15:0]       watermark_valid,
  input  logic [15:0]       passed,
  input  logic [15:0]       newest_round,
  input  logic              older_closing,
  input  logic              drain_busy,

  // arm request
  input  logic              arm_busy,
  input  logic              arm_done,
  input  logic [2:0]        arm_result,
  output logic              arm_request,
  output logic [15:0]       arm_round,

  // configuration
  output logic [15:0]       source_enable,
  output logic [15:0][15:0] staging_cut,
  output logic              cuts_all_written,
  output logic              init_done
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SRC_ENABLE = 8'h02;
  localparam logic [7:0] ADDR_ARM = 8'h03;
  localparam logic [7:0] ADDR_FLAGS = 8'h04;
  localparam logic [3:0] PAGE_CUT = 4'h1;
  localparam logic [3:0] PAGE_WATERMARK = 4'h2;
  localparam logic [3:0] PAGE_COUNTER = 4'h3;
  localparam logic [23:0] ID_DESIGN = 24'h444C43;
  localparam logic [7:0] ID_REVISION = 8'h01;

  localparam logic [2:0] RESULT_BUSY = 3'd3;
  localparam logic [2:0] RESULT_CUTS_MISSING = 3'd4;
  localparam logic [2:0] RESULT_WRONG_ROUND = 3'd5;
  localparam logic [2:0] RESULT_TOO_FAR = 3'd6;

  localparam int COUNTERS = 9;
  localparam int COUNT_RECORDS = 0;
  localparam int COUNT_MARKERS = 1;
  localparam int COUNT_REPEATS = 2;
  localparam int COUNT_SPILLS = 3;
  localparam int COUNT_ABOVE_64G = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_REGIONS = 6;
  localparam int COUNT_RUNS = 7;
  localparam int COUNT_ROUNDS = 8;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_ARM,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic          access_write;
  logic [7:0]    access_addr;
  logic [15:0]   access_wdata;
  logic          write_strobe;
  logic          read_strobe;
  logic          cut_write;
  logic [15:0]   cuts_written;
  logic [5:0]    flags;
  logic [2:0]    last_result;
  logic [31:0]   read_value;
  logic          gated_cut_clk;

  // synchronize the request level
  // Leave the synchronizer without a reset, so that no gate stands in the crossing.
  // The port drops its request long before this side leaves a reset.
  dlc_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // step the core side of the handshake
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      state <= ACCESS_IDLE;
      answer_level <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      arm_request <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (request_seen) begin
            state <= ACCESS_EXECUTE;
          end
        end
        ACCESS_EXECUTE: begin
          if (access_write && access_addr == ADDR_ARM) begin
            if (!arm_busy) begin
              arm_request <= 1'b1;
              state <= ACCESS_ARM;
            end
          end else begin
            answer_level <= 1'b1;
            state <= ACCESS_ANSWER;
          end
        end
        ACCESS_ARM: begin
          if (arm_done) begin
            answer_level <= 1'b1;
            state <= ACCESS_ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            answer_level <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // capture the request fields from the port
  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE && request_seen) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  assign write_strobe = (state == ACCESS_EXECUTE) & access_write & (access_addr != ADDR_ARM);
  assign read_strobe = (state == ACCESS_EXECUTE) & ~access_write;
  assign cut_write = write_strobe & (access_addr[7:4] == PAGE_CUT);

  // write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      source_enable <= 16'hFFFF;
      cuts_written <= '0;
    end else if (write_strobe) begin
      if (access_addr == ADDR_SRC_ENABLE) begin
        source_enable <= access_wdata;
      end
      if (cut_write) begin
        cuts_written[access_addr[3:0]] <= 1'b1;
      end
    end
  end

  assign cuts_all_written = &cuts_written;

  // write the staging cuts through their own clock gate
  dlc_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_write | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_cut_clk)
  );

  always_ff @(posedge gated_cut_clk) begin
    if (rst) begin
      staging_cut <= '0;
    end else begin
      staging_cut[access_addr[3:0]] <= access_wdata;
    end
  end

  // record the arm request and its result
  // The round loads only where the handshake issues the request in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_round <= '0;
      last_result <= '0;
    end else begin
      if (!handshake_rst && state == ACCESS_EXECUTE && access_write && access_addr == ADDR_ARM && !arm_busy) begin
        arm_round <= access_wdata;
      end
      if (arm_done) begin
        last_result <= arm_result;
      end
    end
  end

  // register the bank status
  logic [3:0]      stat_init_done_q;
  logic [3:0][2:0] stat_repeat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_init_done_q <= '0;
      stat_repeat_q <= '0;
      init_done <= 1'b0;
    end else begin
      stat_init_done_q <= stat_init_done;
      stat_repeat_q <= stat_repeat;
      init_done <= (&stat_init_done_q) & bitmap_init_done;
    end
  end

  // register the counter increments
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment[COUNT_RECORDS] <= 5'(count_ones(e1_valid));
      increment[COUNT_MARKERS] <= 5'(count_ones(e1_marker));
      increment[COUNT_REPEATS] <= 5'(stat_repeat_q[0]) + 5'(stat_repeat_q[1])
                                + 5'(stat_repeat_q[2]) + 5'(stat_repeat_q[3]);
      increment[COUNT_SPILLS] <= 5'(bitmap_spills);
      increment[COUNT_ABOVE_64G] <= 5'(bitmap_above_64g);
      increment[COUNT_LATE] <= 5'(count_ones(e1_late));
      increment[COUNT_REGIONS] <= 5'(sent_region);
      increment[COUNT_RUNS] <= 5'(sent_run);
      increment[COUNT_ROUNDS] <= 5'(drain_over);
    end
  end

  // advance the counters
  // The carry out of the low byte reaches the upper bits one cycle later, so that no
  // 32-bit carry chain stands in one cycle. A read adds a carry still on its way.
  logic [COUNTERS-1:0][8:0] low_sum;
  logic [COUNTERS-1:0]      carry_pending;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      low_sum[index] = 9'(counter[index][7:0]) + 9'(increment[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
      carry_pending <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index][7:0] <= low_sum[index][7:0];
        carry_pending[index] <= low_sum[index][8];
        if (carry_pending[index]) begin
          counter[index][31:8] <= counter[index][31:8] + 24'd1;
        end
      end
    end
  end

  // keep the sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= (write_strobe && access_addr == ADDR_FLAGS) ? flags & ~access_wdata[5:0] : flags;
      if (arm_done && arm_result == RESULT_BUSY) begin
        flags[0] <= 1'b1;
      end
      if (arm_done && arm_result == RESULT_CUTS_MISSING) begin
        flags[1] <= 1'b1;
      end
      if (arm_done && arm_result == RESULT_WRONG_ROUND) begin
        flags[2] <= 1'b1;
      end
      if (arm_done && arm_result == RESULT_TOO_FAR) begin
        flags[3] <= 1'b1;
      end
      if (increment[COUNT_ABOVE_64G] != '0) begin
        flags[4] <= 1'b1;
      end
      if (increment[COUNT_LATE] != '0) begin
        flags[5] <= 1'b1;
      end
    end
  end

  // Build the revision field from tie cells, one per bit, which an ECO swaps in place
  // to change the revision without a new synthesis.
  logic [7:0] revision;

  dlc_tie_cell #(.VALUE(ID_REVISION[0])) u_revision_bit_0 (.value(revision[0]));
  dlc_tie_cell #(.VALUE(ID_REVISION[1])) u_revision_bit_1 (.value(revision[1]));
  dlc_tie_cell #(.VALUE(ID_REVISION[2])) u_revision_bit_2 (.value(revision[2]));
  dlc_tie_cell #(.VALUE(ID_REVISION[3])) u_revision_bit_3 (.value(revision[3]));
  dlc_tie_cell #(.VALUE(ID_REVISION[4])) u_revision_bit_4 (.value(revision[4]));
  dlc_tie_cell #(.VALUE(ID_REVISION[5])) u_revision_bit_5 (.value(revision[5]));
  dlc_tie_cell #(.VALUE(ID_REVISION[6])) u_revision_bit_6 (.value(revision[6]));
  dlc_tie_cell #(.VALUE(ID_REVISION[7])) u_revision_bit_7 (.value(revision[7]));

  // select the read value
  logic [3:0] register_index;

  assign register_index = access_addr[3:0];

  always_comb begin
    read_value = '0;
    case (access_addr[7:4])
      4'h0: begin
        case (access_addr)
          ADDR_ID: read_value = {ID_DESIGN, revision};
          ADDR_STATUS: read_value = {12'd0, cuts_all_written, init_done, drain_busy, older_closing, newest_round};
          ADDR_SRC_ENABLE: read_value = {16'd0, source_enable};
          ADDR_ARM: read_value = {13'd0, last_result, arm_round};
          ADDR_FLAGS: read_value = {26'd0, flags};
          default: read_value = '0;
        endcase
      end
      PAGE_CUT: read_value = {16'd0, staging_cut[register_index]};
      PAGE_WATERMARK: begin
        read_value = {14'd0, passed[register_index], watermark_valid[register_index],
                      watermark[register_index] & {16{watermark_valid[register_index]}}};
      end
      PAGE_COUNTER: begin
        if (register_index < 4'(COUNTERS)) begin
          read_value[7:0] = counter[register_index][7:0];
          read_value[31:8] = counter[register_index][31:8] + 24'(carry_pending[register_index]);
        end
      end
      default: read_value = '0;
    endcase
  end

  // hold the read data for the port
  always_ff @(posedge clk) begin
    if (read_strobe) begin
      answer_rdata <= read_value;
    end
  end

endmodule
