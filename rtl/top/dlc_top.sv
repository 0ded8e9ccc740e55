// Consolidation engine top level
module dlc_top
  import dlc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   ing_valid,
  output logic [3:0]   ing_ready,
  input  logic [255:0] ing_record,

  output logic         list_valid,
  input  logic         list_ready,
  output logic [63:0]  list_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int CREDIT_WIDTH = $clog2(BANK_CREDITS + 1);

  // synchronize both resets in both domains
  logic core_rst_n;
  logic core_rst;
  logic reg_rst_n_local;
  logic core_rst_n_at_reg;
  logic reg_rst_n_at_core;
  logic port_rst;
  logic handshake_rst;

  dlc_sync u_core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  dlc_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_n_local)
  );

  dlc_sync u_core_reset_to_reg (
    .clk      (reg_clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_rst_n_at_reg)
  );

  dlc_sync u_reg_reset_to_core (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_n_at_core)
  );

  assign core_rst = ~core_rst_n;
  assign port_rst = ~reg_rst_n_local | ~core_rst_n_at_reg;
  assign handshake_rst = core_rst | ~reg_rst_n_at_core;

  // register the reset beside each bank
  logic [3:0] bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
  end

  // ingest
  logic [3:0]                   e0_valid;
  logic [3:0][63:0]             e0_record;
  logic [3:0][CREDIT_WIDTH-1:0] bank_credits_next;
  logic                         init_done;

  dlc_ingest u_ingest (
    .clk               (clk),
    .rst               (core_rst),
    .ing_valid         (ing_valid),
    .ing_record        (ing_record),
    .ing_ready         (ing_ready),
    .init_done         (init_done),
    .bank_credits_next (bank_credits_next),
    .e0_valid          (e0_valid),
    .e0_record         (e0_record)
  );

  // round tag
  logic [15:0][15:0]         cut;
  logic [15:0]               passed;
  logic [15:0]               source_enable;
  logic                      older_closing;
  logic                      older_slot;
  logic                      newest_slot;
  logic [3:0]                lane_reached;
  logic [3:0]                lane_page;
  logic [3:0]                lane_slot;
  logic [3:0]                e1_valid;
  logic [3:0][KEY_WIDTH-1:0] e1_key;
  logic [3:0]                e1_slot;
  logic [3:0]                e1_marker;
  logic [3:0]                e1_late;

  dlc_round_tag u_round_tag (
    .clk           (clk),
    .rst           (core_rst),
    .e0_valid      (e0_valid),
    .e0_record     (e0_record),
    .cut           (cut),
    .passed        (passed),
    .source_enable (source_enable),
    .older_closing (older_closing),
    .older_slot    (older_slot),
    .newest_slot   (newest_slot),
    .lane_reached  (lane_reached),
    .lane_page     (lane_page),
    .lane_slot     (lane_slot),
    .e1_valid      (e1_valid),
    .e1_key        (e1_key),
    .e1_slot       (e1_slot),
    .e1_marker     (e1_marker),
    .e1_late       (e1_late)
  );

  // watermarks and completion
  logic [15:0][15:0] staging_cut;
  logic              cuts_all_written;
  logic              arm_request;
  logic [15:0]       arm_round;
  logic              arm_busy;
  logic              arm_done;
  logic [2:0]        arm_result;
  logic [3:0][2:0]   bank_landed0;
  logic [3:0][2:0]   bank_landed1;
  logic [2:0]        bitmap_landed0;
  logic [2:0]        bitmap_landed1;
  logic [15:0][15:0] watermark;
  logic [15:0]       watermark_valid;
  logic [15:0]       newest_round;
  logic              drain_over;
  logic              drain_busy;
  logic              drain_start;
  logic              drain_slot;
  logic [15:0]       drain_round;
  logic [3:0]        ctl_drain_start;
  logic [3:0]        ctl_drain_slot;

  dlc_watermark u_watermark (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .e0_valid         (e0_valid),
    .e0_record        (e0_record),
    .lane_reached     (lane_reached),
    .lane_page        (lane_page),
    .lane_slot        (lane_slot),
    .source_enable    (source_enable),
    .staging_cut      (staging_cut),
    .cuts_all_written (cuts_all_written),
    .arm_request      (arm_request),
    .arm_round        (arm_round),
    .arm_busy         (arm_busy),
    .arm_done         (arm_done),
    .arm_result       (arm_result),
    .bank_landed0     (bank_landed0),
    .bank_landed1     (bank_landed1),
    .bitmap_landed0   (bitmap_landed0),
    .bitmap_landed1   (bitmap_landed1),
    .cut              (cut),
    .passed           (passed),
    .watermark        (watermark),
    .watermark_valid  (watermark_valid),
    .newest_round     (newest_round),
    .older_closing    (older_closing),
    .older_slot       (older_slot),
    .newest_slot      (newest_slot),
    .drain_over       (drain_over),
    .drain_busy       (drain_busy),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .drain_round      (drain_round),
    .ctl_drain_start  (ctl_drain_start),
    .ctl_drain_slot   (ctl_drain_slot)
  );

  // crossbar
  logic [3:0][3:0]           rec_valid;
  logic [3:0][4*KEY_WIDTH-1:0] rec_key;
  logic [3:0][3:0]           rec_round;
  logic [3:0][2:0]           rec_credit;
  logic [3:0][2:0]           rec_landed0;
  logic [3:0][2:0]           rec_landed1;

  dlc_xbar u_xbar (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .e0_valid          (e0_valid),
    .e0_record         (e0_record),
    .e1_valid          (e1_valid),
    .e1_key            (e1_key),
    .e1_slot           (e1_slot),
    .rec_valid         (rec_valid),
    .rec_key           (rec_key),
    .rec_round         (rec_round),
    .rec_credit        (rec_credit),
    .rec_landed0       (rec_landed0),
    .rec_landed1       (rec_landed1),
    .bank_credits_next (bank_credits_next),
    .bank_landed0      (bank_landed0),
    .bank_landed1      (bank_landed1)
  );

  // banks
  logic [3:0]                  ctl_drain_credit;
  logic [3:0]                  ctl_spill_credit;
  logic [3:0]                  drain_valid;
  logic [3:0][KEY_WIDTH-1:0]   drain_key;
  logic [3:0]                  drain_end;
  logic [3:0]                  drain_none;
  logic [3:0]                  spill_valid;
  logic [3:0][REGION_WIDTH-1:0] spill_region;
  logic [3:0]                  spill_slot;
  logic [3:0]                  stat_init_done;
  logic [3:0][2:0]             stat_repeat;

  dlc_bank u_bank_sw (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .rec_valid        (rec_valid[0]),
    .rec_key          (rec_key[0]),
    .rec_round        (rec_round[0]),
    .rec_credit       (rec_credit[0]),
    .rec_landed0      (rec_landed0[0]),
    .rec_landed1      (rec_landed1[0]),
    .ctl_drain_start  (ctl_drain_start[0]),
    .ctl_drain_slot   (ctl_drain_slot[0]),
    .ctl_drain_credit (ctl_drain_credit[0]),
    .ctl_spill_credit (ctl_spill_credit[0]),
    .drain_valid      (drain_valid[0]),
    .drain_key        (drain_key[0]),
    .drain_end        (drain_end[0]),
    .drain_none       (drain_none[0]),
    .spill_valid      (spill_valid[0]),
    .spill_region     (spill_region[0]),
    .spill_slot       (spill_slot[0]),
    .stat_init_done   (stat_init_done[0]),
    .stat_repeat      (stat_repeat[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  dlc_bank u_bank_se (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .rec_valid        (rec_valid[1]),
    .rec_key          (rec_key[1]),
    .rec_round        (rec_round[1]),
    .rec_credit       (rec_credit[1]),
    .rec_landed0      (rec_landed0[1]),
    .rec_landed1      (rec_landed1[1]),
    .ctl_drain_start  (ctl_drain_start[1]),
    .ctl_drain_slot   (ctl_drain_slot[1]),
    .ctl_drain_credit (ctl_drain_credit[1]),
    .ctl_spill_credit (ctl_spill_credit[1]),
    .drain_valid      (drain_valid[1]),
    .drain_key        (drain_key[1]),
    .drain_end        (drain_end[1]),
    .drain_none       (drain_none[1]),
    .spill_valid      (spill_valid[1]),
    .spill_region     (spill_region[1]),
    .spill_slot       (spill_slot[1]),
    .stat_init_done   (stat_init_done[1]),
    .stat_repeat      (stat_repeat[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  dlc_bank u_bank_nw (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .rec_valid        (rec_valid[2]),
    .rec_key          (rec_key[2]),
    .rec_round        (rec_round[2]),
    .rec_credit       (rec_credit[2]),
    .rec_landed0      (rec_landed0[2]),
    .rec_landed1      (rec_landed1[2]),
    .ctl_drain_start  (ctl_drain_start[2]),
    .ctl_drain_slot   (ctl_drain_slot[2]),
    .ctl_drain_credit (ctl_drain_credit[2]),
    .ctl_spill_credit (ctl_spill_credit[2]),
    .drain_valid      (drain_valid[2]),
    .drain_key        (drain_key[2]),
    .drain_end        (drain_end[2]),
    .drain_none       (drain_none[2]),
    .spill_valid      (spill_valid[2]),
    .spill_region     (spill_region[2]),
    .spill_slot       (spill_slot[2]),
    .stat_init_done   (stat_init_done[2]),
    .stat_repeat      (stat_repeat[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  dlc_bank u_bank_ne (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .rec_valid        (rec_valid[3]),
    .rec_key          (rec_key[3]),
    .rec_round        (rec_round[3]),
    .rec_credit       (rec_credit[3]),
    .rec_landed0      (rec_landed0[3]),
    .rec_landed1      (rec_landed1[3]),
    .ctl_drain_start  (ctl_drain_start[3]),
    .ctl_drain_slot   (ctl_drain_slot[3]),
    .ctl_drain_credit (ctl_drain_credit[3]),
    .ctl_spill_credit (ctl_spill_credit[3]),
    .drain_valid      (drain_valid[3]),
    .drain_key        (drain_key[3]),
    .drain_end        (drain_end[3]),
    .drain_none       (drain_none[3]),
    .spill_valid      (spill_valid[3]),
    .spill_region     (spill_region[3]),
    .spill_slot       (spill_slot[3]),
    .stat_init_done   (stat_init_done[3]),
    .stat_repeat      (stat_repeat[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // tie the top's own chains until the flow stitches them
  assign scan_out[39:32] = '0;

  // region bitmap
  logic [2:0]  bitmap_above_64g;
  logic [2:0]  bitmap_spills;
  logic        bitmap_init_done;
  logic        region_valid;
  logic [14:0] region_index;
  logic        region_ready;
  logic        walk_done;

  dlc_bitmap u_bitmap (
    .clk              (clk),
    .rst              (core_rst),
    .spill_valid      (spill_valid),
    .spill_region     (spill_region),
    .spill_slot       (spill_slot),
    .ctl_spill_credit (ctl_spill_credit),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .bitmap_landed0   (bitmap_landed0),
    .bitmap_landed1   (bitmap_landed1),
    .bitmap_above_64g (bitmap_above_64g),
    .bitmap_spills    (bitmap_spills),
    .bitmap_init_done (bitmap_init_done),
    .region_valid     (region_valid),
    .region_index     (region_index),
    .region_ready     (region_ready),
    .walk_done        (walk_done)
  );

  // merge of the bank drain streams
  logic        run_valid;
  logic [51:0] run_word;
  logic        run_ready;
  logic        merge_done;

  dlc_merge u_merge (
    .clk              (clk),
    .rst              (core_rst),
    .drain_valid      (drain_valid),
    .drain_key        (drain_key),
    .drain_end        (drain_end),
    .drain_none       (drain_none),
    .ctl_drain_credit (ctl_drain_credit),
    .drain_start      (drain_start),
    .run_valid        (run_valid),
    .run_word         (run_word),
    .run_ready        (run_ready),
    .merge_done       (merge_done)
  );

  // staging buffers
  logic        stage_valid;
  logic [51:0] stage_word;
  logic        stage_ready;
  logic        stage_empty;

  dlc_staging u_staging (
    .clk         (clk),
    .rst         (core_rst),
    .run_valid   (run_valid),
    .run_word    (run_word),
    .run_ready   (run_ready),
    .merge_done  (merge_done),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .stage_ready (stage_ready),
    .stage_empty (stage_empty)
  );

  // list port
  logic sent_region;
  logic sent_run;

  dlc_list_out u_list_out (
    .clk          (clk),
    .rst          (core_rst),
    .drain_start  (drain_start),
    .drain_round  (drain_round),
    .region_valid (region_valid),
    .region_index (region_index),
    .region_ready (region_ready),
    .walk_done    (walk_done),
    .stage_valid  (stage_valid),
    .stage_word   (stage_word),
    .stage_ready  (stage_ready),
    .stage_empty  (stage_empty),
    .merge_done   (merge_done),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_data    (list_data),
    .drain_over   (drain_over),
    .sent_region  (sent_region),
    .sent_run     (sent_run)
  );

  // register port
  logic        request_level;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic        answer_level;
  logic [31:0] answer_rdata;

  dlc_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reset         (port_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer_level  (answer_level),
    .answer_rdata  (answer_rdata)
  );

  dlc_regs u_regs (
    .clk              (clk),
    .rst              (core_rst),
    .handshake_rst    (handshake_rst),
    .scan_en          (scan_en),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .answer_level     (answer_level),
    .answer_rdata     (answer_rdata),
    .stat_init_done   (stat_init_done),
    .stat_repeat      (stat_repeat),
    .bitmap_init_done (bitmap_init_done),
    .bitmap_spills    (bitmap_spills),
    .bitmap_above_64g (bitmap_above_64g),
    .e1_valid         (e1_valid),
    .e1_marker        (e1_marker),
    .e1_late          (e1_late),
    .sent_region      (sent_region),
    .sent_run         (sent_run),
    .drain_over       (drain_over),
    .watermark        (watermark),
    .watermark_valid  (watermark_valid),
    .passed           (passed),
    .newest_round     (newest_round),
    .older_closing    (older_closing),
    .drain_busy       (drain_busy),
    .arm_busy         (arm_busy),
    .arm_done         (arm_done),
    .arm_result       (arm_result),
    .arm_request      (arm_request),
    .arm_round        (arm_round),
    .source_enable    (source_enable),
    .staging_cut      (staging_cut),
    .cuts_all_written (cuts_all_written),
    .init_done        (init_done)
  );

endmodule
