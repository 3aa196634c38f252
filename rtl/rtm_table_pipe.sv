module rtm_table_pipe
  import rtm_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,

  // issue
  input  table_op_t      issue,
  output logic           issue_macro,
  output logic           clear_done,
  output logic           desc_issued,
  output logic           desc_time_valid,
  output logic [25:0]    desc_time,
  input  logic [25:0]    scan_time,

  // time
  input  logic [7:0]     epoch,
  input  logic [7:0]     idle_epochs,

  // table macros
  output logic [7:0]     tbl_addr_a,
  output logic [7:0]     tbl_addr_b,
  output logic           tbl_ce_a,
  output logic           tbl_ce_b,
  output logic           tbl_we_a,
  output logic           tbl_we_b,
  output logic [255:0]   tbl_wdata,
  input  logic [255:0]   tbl_rdata_a,
  input  logic [255:0]   tbl_rdata_b,

  // records
  input  logic           rec_room,
  output logic           rec_push,
  output record_fields_t rec_fields,

  // histogram and counters
  output logic           sample_valid,
  output logic [5:0]     sample_bin,
  output logic           count_install,
  output logic           count_close,
  output logic           count_interim,
  output logic           count_collision,
  output logic           count_miss
);

  localparam int SOURCE_COPIES = 4;
  localparam int SOURCE_BITS = ENTRY_W / SOURCE_COPIES;

  logic           phase;
  logic           clearing;
  logic [8:0]     clear_index;

  // op pipeline; R1 and U1 hold the op inverted (see below)
  table_op_t      a_op;
  logic           r1_valid;
  logic           r1_scan_n;
  desc_word_t     r1_word_n;
  logic           r2_valid;
  logic           r2_scan;
  desc_word_t     r2_word;
  desc_word_t     r2_word_timed;
  logic           u1_valid;
  logic           u1_scan_n;
  desc_word_t     u1_word_n;
  logic           u1_scan;
  desc_word_t     u1_word;

  // macro pins, held inverted
  logic [7:0]     addr_a_n;
  logic [7:0]     addr_b_n;
  logic           ce_a_n;
  logic           ce_b_n;
  logic           we_a_n;
  logic           we_b_n;

  logic           read_a;
  logic           read_b;
  logic           gclk_a;
  logic           gclk_b;
  entry_t         data_a;
  entry_t         data_b;

  logic [8:0]     r1_index;
  logic           r1_from_hold;
  // one-hot read source, a copy for each quarter of the entry (see the R2 mux below)
  logic [SOURCE_COPIES-1:0][2:0] r2_source;
  logic           r2_from_write;
  entry_t         r2_entry;
  entry_t         u1_entry;
  entry_t         u1_forward;

  entry_plan_t    u1_plan;
  logic           u1_collision;
  logic           u1_miss;
  logic           u1_write;
  logic           u1_interim;
  logic           u1_record;
  logic [7:0]     u1_epoch_next;
  logic [25:0]    u1_sample;
  logic           u1_sample_below;
  logic [28:0]    u1_srtt_keep;

  logic           u2_valid;
  logic           u2_scan;
  logic [8:0]     u2_index;
  logic [23:0]    u2_tag;
  logic           u2_dir;
  logic           u2_stream;
  logic [31:0]    u2_seq_end;
  logic [15:0]    u2_tsval;
  logic [25:0]    u2_time16;
  logic [95:0]    u2_tuple;
  entry_t         u2_entry;
  entry_plan_t    u2_plan;
  logic           u2_collision;
  logic           u2_miss;
  logic           u2_write;
  logic           u2_interim;
  logic           u2_record;
  logic [25:0]    u2_sample;
  logic           u2_sample_below;
  logic [28:0]    u2_srtt_keep;

  entry_t         u2_next;
  logic [5:0]     u2_bin;
  logic           u2_closing;
  entry_t         w_entry_n;
  logic           w_valid;
  logic [8:0]     w_index;
  entry_t         h1_entry;

  logic           write_valid;
  logic [8:0]     write_index;

  // slots: macro a reads while phase is 0, macro b while it is 1
  assign issue_macro = ~phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // table clear after reset, one entry in each write slot
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      clearing <= clear_index != 9'd511;
    end
  end

  assign clear_done = ~clearing;

  // P to A: issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      a_op.valid <= 1'b0;
    end else begin
      a_op.valid <= issue.valid;
    end
  end

  always_ff @(posedge clk) begin
    a_op.scan <= issue.scan;
    a_op.word <= issue.word;
  end

  assign desc_issued = a_op.valid & ~a_op.scan;

  // Macro pins: each macro takes the next read in its read slot and the U2 write in the other.
  // Registers that feed a port or another register directly are kept inverted, because the
  // kit's flip-flops have only an inverted output: the port or the next stage then takes it
  // without an inverter.
  assign write_valid = clearing | (u2_valid & u2_write);
  assign write_index = clearing ? clear_index : u2_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_a_n <= 1'b1;
      ce_b_n <= 1'b1;
      we_a_n <= 1'b1;
      we_b_n <= 1'b1;
    end else if (phase) begin
      ce_a_n <= ~issue.valid;
      we_a_n <= 1'b1;
      ce_b_n <= ~write_valid;
      we_b_n <= ~write_valid;
    end else begin
      ce_a_n <= ~write_valid;
      we_a_n <= ~write_valid;
      ce_b_n <= ~issue.valid;
      we_b_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      addr_a_n <= ~issue.word.index[8:1];
      addr_b_n <= ~write_index[8:1];
    end else begin
      addr_a_n <= ~write_index[8:1];
      addr_b_n <= ~issue.word.index[8:1];
    end
  end

  assign tbl_addr_a = ~addr_a_n;
  assign tbl_addr_b = ~addr_b_n;
  assign tbl_ce_a = ~ce_a_n;
  assign tbl_ce_b = ~ce_b_n;
  assign tbl_we_a = ~we_a_n;
  assign tbl_we_b = ~we_b_n;

  // a single-port macro must never see its read and its write at one edge
  always_ff @(posedge clk) begin
    if (!rst) begin
      table_port_conflict: assert (!(issue.valid && write_valid && issue.word.index[0] == write_index[0]));
      table_read_slot: assert (!issue.valid || issue.word.index[0] == ~phase);
      table_write_slot: assert (!write_valid || write_index[0] == phase);
    end
  end

  // A to R1 to R2
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      read_a <= 1'b0;
      read_b <= 1'b0;
    end else begin
      r1_valid <= a_op.valid;
      r2_valid <= r1_valid;
      read_a <= tbl_ce_a & ~tbl_we_a;
      read_b <= tbl_ce_b & ~tbl_we_b;
    end
  end

  always_ff @(posedge clk) begin
    r1_scan_n <= ~a_op.scan;
    r1_word_n <= ~a_op.word;
    r2_scan <= ~r1_scan_n;
    r2_word <= ~r1_word_n;
  end

  // R1: read data registered at the pins, each macro on its own gated bank
  rtm_cell_icg u_gate_a (
    .clk     (clk),
    .en      (read_a),
    .test_en (test_en),
    .gclk    (gclk_a)
  );

  rtm_cell_icg u_gate_b (
    .clk     (clk),
    .en      (read_b),
    .test_en (test_en),
    .gclk    (gclk_b)
  );

  always_ff @(posedge gclk_a) begin
    data_a <= tbl_rdata_a;
  end

  always_ff @(posedge gclk_b) begin
    data_b <= tbl_rdata_b;
  end

  // R2 takes the read data or the update issued four cycles earlier, which is in W during R1 and in
  // H1 during R2. The choice is made one-hot in R1.
  assign r1_index = ~r1_word_n.index;
  assign r1_from_hold = w_valid & (w_index == r1_index);

  // Each source bit selects 256 entry bits. As one register a bit drove a net of 134 loads, whose far pins
  // saw 468 ps of slew against 320 at sign-off (route-5, u_table_pipe.r2_source[2]), so each quarter of the
  // entry has a copy of its own.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SOURCE_COPIES; copy++) begin
      r2_source[copy][0] <= ~r1_from_hold & ~r1_index[0];
      r2_source[copy][1] <= ~r1_from_hold & r1_index[0];
      r2_source[copy][2] <= r1_from_hold;
    end
  end

  // The update now in U2 is newer still. It is taken as it leaves U2, which closes the loop from
  // U1 through U2 back to U1 in two cycles and keeps the mux select off the U1 paths.
  assign r2_from_write = u2_valid & (u2_index == r2_word.index);
  always_comb begin
    for (int pos = 0; pos < ENTRY_W; pos++) begin
      r2_entry[pos] = (data_a[pos] & r2_source[pos / SOURCE_BITS][0])
                      | (data_b[pos] & r2_source[pos / SOURCE_BITS][1])
                      | (h1_entry[pos] & r2_source[pos / SOURCE_BITS][2]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
    end else begin
      u1_valid <= r2_valid;
    end
  end

  // a scan op takes its time here, with the reference load of the op now in U2
  always_comb begin
    r2_word_timed = r2_word;
    if (r2_scan) begin
      r2_word_timed.time16 = scan_time;
    end
  end

  always_ff @(posedge clk) begin
    u1_scan_n <= ~r2_scan;
    u1_word_n <= ~r2_word_timed;
    u1_entry <= r2_from_write ? u2_next : r2_entry;
  end

  // U1: compares and the rtt sample
  assign u1_scan = ~u1_scan_n;
  assign u1_word = ~u1_word_n;

  rtm_entry_decide u_decide (
    .valid           (u1_valid),
    .scan            (u1_scan),
    .tag             (u1_word.tag),
    .dir             (u1_word.dir),
    .syn             (u1_word.syn),
    .ack             (u1_word.ack),
    .fin             (u1_word.fin),
    .rst             (u1_word.rst),
    .close_only      (u1_word.close_only),
    .payload_nonzero (u1_word.payload_nonzero),
    .has_ts          (u1_word.has_ts),
    .seq_end         (u1_word.seq_end),
    .tsval           (u1_word.tsval),
    .tsecr           (u1_word.tsecr),
    .time16          (u1_word.time16),
    .entry           (u1_entry),
    .epoch           (epoch),
    .idle_epochs     (idle_epochs),
    .plan            (u1_plan),
    .collision       (u1_collision),
    .miss            (u1_miss),
    .write           (u1_write),
    .interim         (u1_interim),
    .record          (u1_record),
    .epoch_next      (u1_epoch_next),
    .sample          (u1_sample),
    .sample_below    (u1_sample_below),
    .srtt_keep       (u1_srtt_keep)
  );

  always_comb begin
    u1_forward = u1_entry;
    u1_forward.epoch = u1_epoch_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      u2_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_scan <= u1_scan;
    u2_index <= u1_word.index;
    u2_tag <= u1_word.tag;
    u2_dir <= u1_word.dir;
    u2_stream <= u1_word.stream;
    u2_seq_end <= u1_word.seq_end;
    u2_tsval <= u1_word.tsval;
    u2_time16 <= u1_word.time16;
    u2_tuple <= u1_word.tuple;
    u2_entry <= u1_forward;
    u2_plan <= u1_plan;
    u2_collision <= u1_collision;
    u2_miss <= u1_miss;
    u2_write <= u1_write;
    u2_interim <= u1_interim;
    u2_record <= u1_record;
    u2_sample <= u1_sample;
    u2_sample_below <= u1_sample_below;
    u2_srtt_keep <= u1_srtt_keep;
  end

  // U2: rtt statistics, counts, flags and the record
  rtm_entry_update u_update (
    .valid        (u2_valid),
    .scan         (u2_scan),
    .index        (u2_index),
    .tag          (u2_tag),
    .dir          (u2_dir),
    .stream       (u2_stream),
    .seq_end      (u2_seq_end),
    .tsval        (u2_tsval),
    .time16       (u2_time16),
    .tuple        (u2_tuple),
    .entry        (u2_entry),
    .plan         (u2_plan),
    .sample       (u2_sample),
    .sample_below (u2_sample_below),
    .srtt_keep    (u2_srtt_keep),
    .room         (rec_room),
    .next         (u2_next),
    .record       (rec_fields),
    .bin          (u2_bin),
    .closing      (u2_closing)
  );

  assign desc_time_valid = u2_valid & ~u2_scan;
  assign desc_time = u2_time16;

  assign rec_push = u2_valid & (u2_record | (u2_plan.aging & rec_room));

  // W: write register, then H1 for the op issued four cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_entry_n <= ~u2_next;
    w_index <= u2_index;
    h1_entry <= ~w_entry_n;
  end

  assign tbl_wdata = ~w_entry_n;

  // counters and histogram
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      count_install <= 1'b0;
      count_close <= 1'b0;
      count_interim <= 1'b0;
      count_collision <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      sample_valid <= u2_valid & u2_plan.sample;
      count_install <= u2_valid & u2_plan.install;
      count_close <= u2_valid & u2_closing;
      count_interim <= u2_valid & u2_interim;
      count_collision <= u2_valid & u2_collision;
      count_miss <= u2_valid & u2_miss;
    end
  end

  always_ff @(posedge clk) begin
    sample_bin <= u2_bin;
  end

endmodule
