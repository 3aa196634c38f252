module rtm_lane
  import rtm_pkg::*;
(
  input  logic         cclk,
  input  logic         lclk_f,
  input  logic         lclk_s,
  input  logic         sclk,
  input  logic         cclk_rst_n,
  input  logic         lclk_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   lane_id,

  // descriptors
  input  logic [1:0]   desc_valid,
  input  logic [1:0]   desc_first,
  input  logic [511:0] desc_data,

  // table macros
  output logic [7:0]   tbl_addr_a,
  output logic [7:0]   tbl_addr_b,
  output logic         tbl_ce_a,
  output logic         tbl_ce_b,
  output logic         tbl_we_a,
  output logic         tbl_we_b,
  output logic [255:0] tbl_wdata,
  input  logic [255:0] tbl_rdata_a,
  input  logic [255:0] tbl_rdata_b,

  // records
  output logic         rec_valid,
  output logic [255:0] rec_data,
  input  logic         rec_ready,

  // histogram
  output logic         hist_valid,
  output logic [5:0]   hist_bin,
  output logic [7:0]   hist_count,
  input  logic         hist_ready,

  // register chain
  input  logic         lreg_in_valid,
  input  logic         lreg_in_we,
  input  logic [10:0]  lreg_in_addr,
  input  logic [31:0]  lreg_in_wdata,
  output logic         lreg_out_valid,
  output logic         lreg_out_we,
  output logic [10:0]  lreg_out_addr,
  output logic [31:0]  lreg_out_wdata,
  input  logic         lreg_rsp_in_valid,
  input  logic [31:0]  lreg_rsp_in_data,
  output logic         lreg_rsp_out_valid,
  output logic [31:0]  lreg_rsp_out_data
);

  localparam int WORD_W = $bits(desc_word_t);

  logic           lane_clk;
  logic           core_rst;
  logic           lane_rst;
  logic           lane_rst_c;
  logic           core_rst_l;
  logic           joint_rst;
  logic           fifo_wr_rst;
  logic           fifo_rd_rst;

  logic           ctrl_sel;
  logic           en_f;
  logic           en_s;
  logic           capture_go;
  logic           capture_on;

  logic [1:0]     captured;
  logic [255:0]   beat0 [2];
  logic [255:0]   beat1 [2];
  logic [1:0]     framing;
  logic [1:0]     parsed_valid;
  parsed_t        parsed [2];
  logic [1:0]     kept;
  logic [1:0]     hashed_valid;
  desc_word_t     hashed [2];
  logic [1:0]     overflow;
  logic [1:0]     fifo_valid;
  logic [1:0]     fifo_ready;
  desc_word_t     fifo_data [2];
  logic [1:0]     fifo_pop;

  logic           lclk_req;
  logic [2:0]     lclk_sel;
  logic           lclk_done;
  logic [31:0]    lclk_data;

  logic           issue_macro;
  logic           clear_done;
  table_op_t      issue;
  logic           desc_issued;
  logic           desc_time_valid;
  logic [25:0]    desc_time;
  logic           scan_request;
  logic [8:0]     scan_index;
  logic [25:0]    scan_time;
  logic           scan_take;
  logic [7:0]     epoch;
  logic [31:0]    epoch_cycles;
  logic           epoch_cycles_write;
  logic [7:0]     idle_epochs;
  logic           rec_room;

  logic           rec_push;
  record_fields_t rec_fields;
  logic           rec_drop;
  logic           sample_valid;
  logic [5:0]     sample_bin;
  logic           count_install;
  logic           count_close;
  logic           count_interim;
  logic           count_collision;
  logic           count_miss;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  rtm_reset_sync u_core_rst_sync (
    .clk      (cclk),
    .rst_n_in (cclk_rst_n),
    .rst_out  (core_rst)
  );

  rtm_reset_sync u_lane_rst_sync (
    .clk      (lane_clk),
    .rst_n_in (lclk_rst_n),
    .rst_out  (lane_rst)
  );

  rtm_reset_sync u_lane_rst_c_sync (
    .clk      (cclk),
    .rst_n_in (lclk_rst_n),
    .rst_out  (lane_rst_c)
  );

  rtm_reset_sync u_core_rst_l_sync (
    .clk      (lane_clk),
    .rst_n_in (cclk_rst_n),
    .rst_out  (core_rst_l)
  );

  assign joint_rst = core_rst & lane_rst_c;
  assign fifo_wr_rst = lane_rst | core_rst_l;
  assign fifo_rd_rst = core_rst | lane_rst_c;

  // lane clock
  rtm_clk_mux u_clk_mux (
    .lclk_f    (lclk_f),
    .lclk_s    (lclk_s),
    .sclk      (sclk),
    .test_mode (test_mode),
    .sel       (ctrl_sel),
    .clk_out   (lane_clk),
    .en_f      (en_f),
    .en_s      (en_s)
  );

  rtm_cell_sync u_capture_sync (
    .clk (lane_clk),
    .d   (capture_go),
    .q   (capture_on)
  );

  // stream 0
  rtm_desc_capture u_capture_0 (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .capture_on  (capture_on),
    .desc_valid  (desc_valid[0]),
    .desc_first  (desc_first[0]),
    .desc_data   (desc_data[255:0]),
    .out_valid   (captured[0]),
    .out_beat0   (beat0[0]),
    .out_beat1   (beat1[0]),
    .framing_err (framing[0])
  );

  rtm_parser u_parser_0 (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (captured[0]),
    .in_beat0  (beat0[0]),
    .in_beat1  (beat1[0]),
    .out_valid (parsed_valid[0]),
    .out       (parsed[0]),
    .kept      (kept[0])
  );

  rtm_flow_hash u_hash_0 (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (parsed_valid[0]),
    .in        (parsed[0]),
    .stream    (1'b0),
    .out_valid (hashed_valid[0]),
    .out       (hashed[0])
  );

  rtm_async_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (16)
  ) u_fifo_0 (
    .wr_clk      (lane_clk),
    .wr_rst      (fifo_wr_rst),
    .wr_valid    (hashed_valid[0]),
    .wr_data     (hashed[0]),
    .wr_overflow (overflow[0]),
    .rd_clk      (cclk),
    .rd_rst      (fifo_rd_rst),
    .rd_valid    (fifo_valid[0]),
    .rd_data     (fifo_data[0]),
    .rd_pop      (fifo_pop[0]),
    .test_en     (scan_en)
  );

  // stream 1
  rtm_desc_capture u_capture_1 (
    .clk         (lane_clk),
    .rst         (lane_rst),
    .capture_on  (capture_on),
    .desc_valid  (desc_valid[1]),
    .desc_first  (desc_first[1]),
    .desc_data   (desc_data[511:256]),
    .out_valid   (captured[1]),
    .out_beat0   (beat0[1]),
    .out_beat1   (beat1[1]),
    .framing_err (framing[1])
  );

  rtm_parser u_parser_1 (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (captured[1]),
    .in_beat0  (beat0[1]),
    .in_beat1  (beat1[1]),
    .out_valid (parsed_valid[1]),
    .out       (parsed[1]),
    .kept      (kept[1])
  );

  rtm_flow_hash u_hash_1 (
    .clk       (lane_clk),
    .rst       (lane_rst),
    .in_valid  (parsed_valid[1]),
    .in        (parsed[1]),
    .stream    (1'b1),
    .out_valid (hashed_valid[1]),
    .out       (hashed[1])
  );

  rtm_async_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (16)
  ) u_fifo_1 (
    .wr_clk      (lane_clk),
    .wr_rst      (fifo_wr_rst),
    .wr_valid    (hashed_valid[1]),
    .wr_data     (hashed[1]),
    .wr_overflow (overflow[1]),
    .rd_clk      (cclk),
    .rd_rst      (fifo_rd_rst),
    .rd_valid    (fifo_valid[1]),
    .rd_data     (fifo_data[1]),
    .rd_pop      (fifo_pop[1]),
    .test_en     (scan_en)
  );

  // lane-clock counters
  rtm_lclk_counters u_lclk_counters (
    .clk           (lane_clk),
    .rst           (lane_rst),
    .seen          (captured),
    .kept          (kept),
    .overflow      (overflow),
    .framing       (framing),
    .cclk          (cclk),
    .crst          (core_rst),
    .lane_in_reset (lane_rst_c),
    .rd_req        (lclk_req),
    .rd_sel        (lclk_sel),
    .rd_done       (lclk_done),
    .rd_data       (lclk_data)
  );

  // core side

  // A FIFO whose read side is in reset may still see the old write pointer for a few cycles, so
  // its head is not taken until the reset ends.
  assign fifo_ready = fifo_valid & {2{~fifo_rd_rst}};

  rtm_arbiter u_arbiter (
    .clk          (cclk),
    .rst          (core_rst),
    .enable       (clear_done),
    .issue_macro  (issue_macro),
    .fifo_valid   (fifo_ready),
    .fifo_data_0  (fifo_data[0]),
    .fifo_data_1  (fifo_data[1]),
    .fifo_pop     (fifo_pop),
    .scan_request (scan_request),
    .scan_index   (scan_index),
    .scan_take    (scan_take),
    .issue        (issue)
  );

  rtm_table_pipe u_table_pipe (
    .clk             (cclk),
    .rst             (core_rst),
    .test_en         (scan_en),
    .issue           (issue),
    .issue_macro     (issue_macro),
    .clear_done      (clear_done),
    .desc_issued     (desc_issued),
    .desc_time_valid (desc_time_valid),
    .desc_time       (desc_time),
    .scan_time       (scan_time),
    .epoch           (epoch),
    .idle_epochs     (idle_epochs),
    .tbl_addr_a      (tbl_addr_a),
    .tbl_addr_b      (tbl_addr_b),
    .tbl_ce_a        (tbl_ce_a),
    .tbl_ce_b        (tbl_ce_b),
    .tbl_we_a        (tbl_we_a),
    .tbl_we_b        (tbl_we_b),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata_a     (tbl_rdata_a),
    .tbl_rdata_b     (tbl_rdata_b),
    .rec_room        (rec_room),
    .rec_push        (rec_push),
    .rec_fields      (rec_fields),
    .sample_valid    (sample_valid),
    .sample_bin      (sample_bin),
    .count_install   (count_install),
    .count_close     (count_close),
    .count_interim   (count_interim),
    .count_collision (count_collision),
    .count_miss      (count_miss)
  );

  rtm_rec_builder u_rec_builder (
    .clk           (cclk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .lane_id       (lane_id),
    .room          (rec_room),
    .push          (rec_push),
    .fields        (rec_fields),
    .drop          (rec_drop),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

  rtm_bin_counters u_bins (
    .clk          (cclk),
    .rst          (core_rst),
    .clearing     (~clear_done),
    .sample_valid (sample_valid),
    .sample_bin   (sample_bin),
    .hist_valid   (hist_valid),
    .hist_bin     (hist_bin),
    .hist_count   (hist_count),
    .hist_ready   (hist_ready)
  );

  rtm_aging_scanner u_scanner (
    .clk           (cclk),
    .rst           (core_rst),
    .enable        (clear_done),
    .epoch_cycles  (epoch_cycles),
    .epoch_restart (epoch_cycles_write),
    .desc_valid    (desc_time_valid),
    .desc_time     (desc_time),
    .scan_request  (scan_request),
    .scan_index    (scan_index),
    .scan_time     (scan_time),
    .scan_take     (scan_take),
    .epoch         (epoch)
  );

  rtm_lane_regs u_regs (
    .clk                (cclk),
    .rst                (core_rst),
    .joint_rst          (joint_rst),
    .lane_id            (lane_id),
    .lreg_in_valid      (lreg_in_valid),
    .lreg_in_we         (lreg_in_we),
    .lreg_in_addr       (lreg_in_addr),
    .lreg_in_wdata      (lreg_in_wdata),
    .lreg_out_valid     (lreg_out_valid),
    .lreg_out_we        (lreg_out_we),
    .lreg_out_addr      (lreg_out_addr),
    .lreg_out_wdata     (lreg_out_wdata),
    .lreg_rsp_in_valid  (lreg_rsp_in_valid),
    .lreg_rsp_in_data   (lreg_rsp_in_data),
    .lreg_rsp_out_valid (lreg_rsp_out_valid),
    .lreg_rsp_out_data  (lreg_rsp_out_data),
    .en_f               (en_f),
    .en_s               (en_s),
    .ctrl_sel           (ctrl_sel),
    .capture_go         (capture_go),
    .clear_done         (clear_done),
    .epoch_cycles       (epoch_cycles),
    .epoch_cycles_write (epoch_cycles_write),
    .idle_epochs        (idle_epochs),
    .count_processed    (desc_issued),
    .count_install      (count_install),
    .count_close        (count_close),
    .count_interim      (count_interim),
    .count_collision    (count_collision),
    .count_miss         (count_miss),
    .count_sample       (sample_valid),
    .count_drop         (rec_drop),
    .lclk_req           (lclk_req),
    .lclk_sel           (lclk_sel),
    .lclk_done          (lclk_done),
    .lclk_data          (lclk_data)
  );

endmodule
