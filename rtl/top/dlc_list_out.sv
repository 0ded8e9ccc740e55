// List output port
module dlc_list_out (
  input  logic        clk,
  input  logic        rst,

  // drain control
  input  logic        drain_start,
  input  logic [15:0] drain_round,
  output logic        drain_over,

  // region words from the bitmap
  input  logic        region_valid,
  input  logic [14:0] region_index,
  output logic        region_ready,
  input  logic        walk_done,

  // run words from staging
  input  logic        stage_valid,
  input  logic [51:0] stage_word,
  output logic        stage_ready,
  input  logic        stage_empty,
  input  logic        merge_done,

  // east-edge list port
  output logic        list_valid,
  output logic [63:0] list_data,
  input  logic        list_ready,

  // sent words
  output logic        sent_region,
  output logic        sent_run
);

  localparam logic [1:0] TYPE_RUN = 2'b00;
  localparam logic [1:0] TYPE_REGION = 2'b01;
  localparam logic [1:0] TYPE_END = 2'b10;

  typedef enum logic [2:0] {
    LIST_IDLE,
    LIST_REGIONS,
    LIST_RUNS,
    LIST_END,
    LIST_WAIT
  } list_state_t;

  list_state_t state;
  logic [15:0] region_count;
  logic [15:0] run_count;
  logic        push_ready;
  logic        push_valid;
  logic [63:0] push_word;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        port_taken;

  // pick the word source for the current part of the round
  assign push_ready = ~skid_valid;
  assign region_ready = push_ready & (state == LIST_REGIONS);
  assign stage_ready = push_ready & (state == LIST_RUNS);

  always_comb begin
    push_valid = 1'b0;
    push_word = '0;
    case (state)
      LIST_REGIONS: begin
        push_valid = region_valid;
        push_word = {TYPE_REGION, 47'd0, region_index};
      end
      LIST_RUNS: begin
        push_valid = stage_valid;
        push_word = {TYPE_RUN, 10'd0, stage_word};
      end
      LIST_END: begin
        push_valid = 1'b1;
        push_word = {TYPE_END, 14'd0, region_count, run_count, drain_round};
      end
      default: begin
        push_valid = 1'b0;
      end
    endcase
  end

  // step through regions, runs and the end word
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LIST_IDLE;
    end else begin
      case (state)
        LIST_IDLE: begin
          if (drain_start) begin
            state <= LIST_REGIONS;
          end
        end
        LIST_REGIONS: begin
          if (walk_done && !region_valid) begin
            state <= LIST_RUNS;
          end
        end
        LIST_RUNS: begin
          if (merge_done && stage_empty && !stage_valid) begin
            state <= LIST_END;
          end
        end
        LIST_END: begin
          if (push_ready) begin
            state <= LIST_WAIT;
          end
        end
        LIST_WAIT: begin
          if (port_taken && list_data[63:62] == TYPE_END) begin
            state <= LIST_IDLE;
          end
        end
        default: begin
          state <= LIST_IDLE;
        end
      endcase
    end
  end

  // count the words of the round
  always_ff @(posedge clk) begin
    if (rst || drain_start) begin
      region_count <= '0;
      run_count <= '0;
    end else if (push_valid && push_ready) begin
      if (state == LIST_REGIONS) begin
        region_count <= region_count + 16'd1;
      end
      if (state == LIST_RUNS) begin
        run_count <= run_count + 16'd1;
      end
    end
  end

  // hold a word in the skid register while the port is stalled
  // list_ready only steers the port and skid registers, so the pin sees a short path.
  assign port_taken = list_valid & list_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (list_valid && !list_ready) begin
      if (push_valid && push_ready) begin
        skid_valid <= 1'b1;
      end
    end else if (skid_valid) begin
      list_valid <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      list_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (list_valid && !list_ready) begin
      if (push_valid && push_ready) begin
        skid_word <= push_word;
      end
    end else if (skid_valid) begin
      list_data <= skid_word;
    end else if (push_valid) begin
      list_data <= push_word;
    end
  end

  // report accepted words
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_region <= 1'b0;
      sent_run <= 1'b0;
      drain_over <= 1'b0;
    end else begin
      sent_region <= port_taken & (list_data[63:62] == TYPE_REGION);
      sent_run <= port_taken & (list_data[63:62] == TYPE_RUN);
      drain_over <= port_taken & (list_data[63:62] == TYPE_END);
    end
  end

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the round order
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(drain_start && state != LIST_IDLE));
      assert (!(region_valid && state != LIST_REGIONS && state != LIST_IDLE));
    end
  end

endmodule
