// Run word staging buffers
module dlc_staging (
  input  logic        clk,
  input  logic        rst,

  // run words from the merge
  input  logic        run_valid,
  input  logic [51:0] run_word,
  output logic        run_ready,
  input  logic        merge_done,

  // run words to the list port
  output logic        stage_valid,
  output logic [51:0] stage_word,
  input  logic        stage_ready,
  output logic        stage_empty
);

  localparam int OUTPUT_DEPTH = 3;

  // buffer state
  logic [1:0]      closed;
  logic [1:0][8:0] stored_count;
  logic            write_buffer;
  logic [8:0]      write_count;
  logic            read_buffer;
  logic [8:0]      read_count;
  logic            write_go;
  logic            read_go;
  logic            read_last;
  logic            merge_done_seen;
  logic            close_partial;

  // SRAM ports
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [1:0][63:0] ram_read_data;

  // read data in flight and the output queue, head at entry 0
  logic                          read_pending;
  logic                          read_pending_buffer;
  logic [OUTPUT_DEPTH-1:0]       output_valid;
  logic [OUTPUT_DEPTH-1:0][51:0] output_word;
  logic [OUTPUT_DEPTH-1:0]       output_valid_next;
  logic [OUTPUT_DEPTH-1:0][51:0] output_word_next;
  logic                          output_pop;
  logic                          output_placed;
  logic                          output_overflow;
  logic [1:0]                    output_used;

  // write into the open buffer
  assign run_ready = ~closed[write_buffer];
  assign write_go = run_valid & run_ready;

  // close a partly filled buffer when the merge finishes
  assign close_partial = merge_done & ~merge_done_seen & ~closed[write_buffer] & (write_count != '0);

  // read the oldest closed buffer while the output queue has room
  assign output_used = 2'(output_valid[0]) + 2'(output_valid[1]) + 2'(output_valid[2]) + 2'(read_pending);
  assign read_go = closed[read_buffer] & (output_used < 2'(OUTPUT_DEPTH));
  assign read_last = read_count + 9'd1 == stored_count[read_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
      write_buffer <= 1'b0;
      write_count <= '0;
      read_buffer <= 1'b0;
      read_count <= '0;
      merge_done_seen <= 1'b0;
    end else begin
      merge_done_seen <= merge_done;

      // fill the open buffer and close it when full
      if (write_go) begin
        if (write_count == 9'd255) begin
          closed[write_buffer] <= 1'b1;
          stored_count[write_buffer] <= 9'd256;
          write_buffer <= ~write_buffer;
          write_count <= '0;
        end else begin
          write_count <= write_count + 9'd1;
        end
      end else if (close_partial) begin
        closed[write_buffer] <= 1'b1;
        stored_count[write_buffer] <= write_count;
        write_buffer <= ~write_buffer;
        write_count <= '0;
      end

      // free the read buffer once its last word is read
      if (read_go) begin
        if (read_last) begin
          closed[read_buffer] <= 1'b0;
          read_buffer <= ~read_buffer;
          read_count <= '0;
        end else begin
          read_count <= read_count + 9'd1;
        end
      end
    end
  end

  // drive the two SRAMs
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      ram_write[buffer] = write_go && write_buffer == buffer[0];
      ram_enable[buffer] = ram_write[buffer] || (read_go && read_buffer == buffer[0]);
      ram_address[buffer] = ram_write[buffer] ? write_count[7:0] : read_count[7:0];
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
    dlc_ram_sp u_ram (
      .clk          (clk),
      .enable       (ram_enable[buffer]),
      .write_enable (ram_write[buffer]),
      .address      (ram_address[buffer]),
      .write_data   ({12'd0, run_word}),
      .read_data    (ram_read_data[buffer])
    );
  end

  // track the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_pending_buffer <= read_buffer;
    end
  end

  // queue the read data for the list port
  assign output_pop = output_valid[0] & stage_ready;

  always_comb begin
    for (int entry = 0; entry < OUTPUT_DEPTH - 1; entry++) begin
      output_valid_next[entry] = output_pop ? output_valid[entry + 1] : output_valid[entry];
      output_word_next[entry] = output_pop ? output_word[entry + 1] : output_word[entry];
    end
    output_valid_next[OUTPUT_DEPTH-1] = output_pop ? 1'b0 : output_valid[OUTPUT_DEPTH-1];
    output_word_next[OUTPUT_DEPTH-1] = output_word[OUTPUT_DEPTH-1];
    output_overflow = read_pending & output_valid_next[OUTPUT_DEPTH-1];
    output_placed = ~read_pending;
    for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
      if (!output_placed && !output_valid_next[entry]) begin
        output_valid_next[entry] = 1'b1;
        output_word_next[entry] = ram_read_data[read_pending_buffer][51:0];
        output_placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= '0;
    end else begin
      output_valid <= output_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    output_word <= output_word_next;
  end

  assign stage_valid = output_valid[0];
  assign stage_word = output_word[0];
  assign stage_empty = (closed == '0) & (write_count == '0) & ~read_pending & ~output_valid[0];

  // arm the checks after a full reset
  logic reset_seen;

  dlc_check_guard u_check_guard (
    .clk   (clk),
    .rst   (rst),
    .armed (reset_seen)
  );

  // check the buffer order and the output queue
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!output_overflow);
      assert (!(write_go && close_partial));
      assert (!(closed[read_buffer] == 1'b0 && closed[~read_buffer] == 1'b1));
    end
  end

endmodule
