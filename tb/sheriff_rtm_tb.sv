`timescale 1ns/1ps

module sheriff_rtm_tb;

  localparam int LANES = 8;
  localparam int STREAMS = 16;
  localparam int DESC_W = 344;
  localparam int RAW_W = 512;
  localparam int EXP_W = 544;
  localparam int MAX_DESC = 32768;
  localparam int MAX_RAW = 8192;
  localparam int MAX_EXP = 8192;
  localparam int REG_TIMEOUT = 400;

  localparam logic [15:0] TOP_EXPORTED = 16'h0003;
  localparam logic [7:0] LANE_PROCESSED = 8'h0b;
  localparam logic [7:0] LANE_RECORD_DROPS = 8'h12;

  // clocks
  logic cclk = 1'b0;
  logic lclk_f = 1'b0;
  logic lclk_s = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  real cclk_period = 0.888889;
  localparam real LCLK_F_NOMINAL = 1.0;
  localparam real LCLK_S_NOMINAL = 1.551515;
  real lclk_f_period = LCLK_F_NOMINAL;
  real lclk_s_period = LCLK_S_NOMINAL;
  real rclk_period = 10.0;
  real sclk_period = 10.0;
  real cclk_phase;
  real lclk_f_phase;
  real lclk_s_phase;
  real rclk_phase;
  real sclk_phase;
  logic clocks_go = 1'b0;

  // resets and test pins
  logic cclk_rst_n = 1'b0;
  logic lclk_rst_n = 1'b0;
  logic rclk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  // descriptor inputs
  logic [15:0] desc_valid = '0;
  logic [15:0] desc_first = '0;
  logic [4095:0] desc_data = '0;

  // export stream
  logic [255:0] exp_tdata;
  logic exp_tvalid;
  logic exp_tlast;
  logic exp_tready = 1'b1;

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  sheriff_rtm dut (
    .cclk       (cclk),
    .lclk_f     (lclk_f),
    .lclk_s     (lclk_s),
    .rclk       (rclk),
    .sclk       (sclk),
    .cclk_rst_n (cclk_rst_n),
    .lclk_rst_n (lclk_rst_n),
    .rclk_rst_n (rclk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_first (desc_first),
    .desc_data  (desc_data),
    .exp_tdata  (exp_tdata),
    .exp_tvalid (exp_tvalid),
    .exp_tlast  (exp_tlast),
    .exp_tready (exp_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // result reporting
  int errors = 0;
  string test_name = "";
  real watchdog_ns = 200000.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // clock generators
  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = cclk_phase;
    forever begin
      #(edge_time - $realtime);
      cclk = ~cclk;
      edge_time = edge_time + cclk_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = lclk_f_phase;
    forever begin
      #(edge_time - $realtime);
      lclk_f = ~lclk_f;
      edge_time = edge_time + lclk_f_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = lclk_s_phase;
    forever begin
      #(edge_time - $realtime);
      lclk_s = ~lclk_s;
      edge_time = edge_time + lclk_s_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = rclk_phase;
    forever begin
      #(edge_time - $realtime);
      rclk = ~rclk;
      edge_time = edge_time + rclk_period / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = sclk_phase;
    forever begin
      #(edge_time - $realtime);
      sclk = ~sclk;
      edge_time = edge_time + sclk_period / 2.0;
    end
  end

  // edge counts, for latencies in whole cycles
  int unsigned cclk_edges = 0;
  int unsigned lclk_f_edges = 0;

  always @(posedge cclk)
    cclk_edges++;

  always @(negedge lclk_f)
    lclk_f_edges++;

  // vector memories
  logic [DESC_W-1:0] desc_mem [MAX_DESC];
  logic [RAW_W-1:0] raw_mem [MAX_RAW];
  logic [EXP_W-1:0] exp_mem [MAX_EXP];
  int desc_count = 0;
  int exp_count = 0;

  // descriptor beats
  typedef struct packed {
    logic [15:0]  idle;
    logic         first;
    logic [255:0] data;
  } beat_t;

  beat_t beat_queue [STREAMS][$];
  beat_t beat_current [STREAMS];
  logic beat_loaded [STREAMS];
  int unsigned beat_idle [STREAMS];
  int unsigned beats_sent [STREAMS];
  int unsigned beat_edge [STREAMS];
  // lane clock of each lane's streams: 0 LCLK_F, 1 LCLK_S, 2 SCLK in test mode
  int lane_clock [LANES];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      beat_loaded[s] = 1'b0;
      beat_idle[s] = 0;
      beats_sent[s] = 0;
    end
    for (int k = 0; k < LANES; k++) begin
      lane_clock[k] = 0;
      lane_exported[k] = 0;
      lane_marked[k] = 0;
    end
  end

  function automatic logic stream_busy(input int s);
    return beat_loaded[s] || beat_queue[s].size() != 0;
  endfunction

  function automatic logic any_stream_busy();
    for (int s = 0; s < STREAMS; s++)
      if (stream_busy(s))
        return 1'b1;
    return 1'b0;
  endfunction

  // each stream changes its inputs on the falling edge of its lane clock source
  task automatic step_stream(input int s);
    if (!beat_loaded[s] && beat_queue[s].size() != 0) begin
      beat_current[s] = beat_queue[s].pop_front();
      beat_idle[s] = 32'(beat_current[s].idle);
      beat_loaded[s] = 1'b1;
    end
    if (beat_loaded[s] && beat_idle[s] == 0) begin
      desc_valid[s] = 1'b1;
      desc_first[s] = beat_current[s].first;
      desc_data[256*s +: 256] = beat_current[s].data;
      beat_loaded[s] = 1'b0;
      beats_sent[s]++;
      beat_edge[s] = cclk_edges;
    end else begin
      if (beat_loaded[s])
        beat_idle[s]--;
      desc_valid[s] = 1'b0;
      desc_first[s] = 1'($urandom);
    end
  endtask

  always @(negedge lclk_f)
    for (int s = 0; s < STREAMS; s++)
      if (lane_clock[s / 2] == 0)
        step_stream(s);

  always @(negedge lclk_s)
    for (int s = 0; s < STREAMS; s++)
      if (lane_clock[s / 2] == 1)
        step_stream(s);

  always @(negedge sclk)
    for (int s = 0; s < STREAMS; s++)
      if (lane_clock[s / 2] == 2)
        step_stream(s);

  // option layouts, mirrored by the vector generator
  function automatic void put_timestamp(ref logic [7:0] option [40], input int k, input logic [31:0] tsval,
                                        input logic [31:0] tsecr);
    option[k] = 8'd8;
    option[k + 1] = 8'd10;
    for (int i = 0; i < 4; i++) begin
      option[k + 2 + i] = tsval[31 - 8*i -: 8];
      option[k + 6 + i] = tsecr[31 - 8*i -: 8];
    end
  endfunction

  function automatic void build_beats(input logic [DESC_W-1:0] d, output logic [255:0] beat0,
                                      output logic [255:0] beat1);
    logic [7:0] option [40];
    logic [7:0] filler [12];
    int length;
    logic [3:0] offset;
    logic [31:0] tsval;
    logic [31:0] tsecr;
    logic [31:0] seq;

    filler = '{8'h01, 8'h08, 8'h0a, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99};
    for (int k = 0; k < 40; k++)
      option[k] = 8'h01;
    tsval = d[199:168];
    tsecr = d[231:200];
    seq = d[135:104];

    case (d[31:28])
      4'd0: begin
        length = 12;
        put_timestamp(option, 2, tsval, tsecr);
      end
      4'd1: begin
        length = 20;
        option[0] = 8'd2;
        option[1] = 8'd4;
        option[2] = 8'h05;
        option[3] = 8'hb4;
        option[4] = 8'd4;
        option[5] = 8'd2;
        put_timestamp(option, 6, tsval, tsecr);
        option[17] = 8'd3;
        option[18] = 8'd3;
        option[19] = 8'd7;
      end
      4'd2: length = 0;
      4'd3: begin
        length = 12;
        put_timestamp(option, 0, tsval, tsecr);
      end
      4'd4: begin
        length = 24;
        option[2] = 8'd5;
        option[3] = 8'd10;
        for (int i = 0; i < 4; i++) begin
          option[4 + i] = seq[31 - 8*i -: 8];
          option[8 + i] = 8'(32'(seq + 32'd1448) >> (24 - 8*i));
        end
        put_timestamp(option, 14, tsval, tsecr);
      end
      4'd5: begin
        length = 40;
        put_timestamp(option, 28, tsval, tsecr);
        option[38] = 8'd0;
        option[39] = 8'd0;
      end
      4'd6: begin
        length = 12;
        option[0] = 8'd0;
        put_timestamp(option, 2, tsval, tsecr);
      end
      4'd7: begin
        length = 12;
        option[0] = 8'd30;
        option[1] = 8'd1;
        put_timestamp(option, 2, tsval, tsecr);
      end
      4'd8: begin
        length = 20;
        option[0] = 8'd8;
        option[1] = 8'd8;
        for (int i = 2; i < 8; i++)
          option[i] = 8'h5a;
        put_timestamp(option, 10, tsval, tsecr);
      end
      4'd9: begin
        length = 32;
        put_timestamp(option, 22, tsval, tsecr);
      end
      4'd10: begin
        length = 36;
        put_timestamp(option, 23, tsval, tsecr);
        option[33] = 8'd0;
        option[34] = 8'd0;
        option[35] = 8'd0;
      end
      4'd11: begin
        length = 8;
        put_timestamp(option, 2, tsval, tsecr);
      end
      4'd12: begin
        length = 16;
        option[0] = 8'd99;
        option[1] = 8'd3;
        option[2] = 8'd0;
        put_timestamp(option, 3, tsval, tsecr);
      end
      4'd13: begin
        length = 4;
        option[3] = 8'd8;
      end
      4'd14: begin
        length = 24;
        put_timestamp(option, 2, tsval, tsecr);
        put_timestamp(option, 12, ~tsval, ~tsecr);
        option[22] = 8'd0;
        option[23] = 8'd0;
      end
      default: begin
        length = 16;
        option[2] = 8'd8;
        option[3] = 8'd1;
        put_timestamp(option, 4, tsval, tsecr);
      end
    endcase

    offset = 4'(5 + length / 4);
    beat0 = '0;
    beat0[31:0] = d[103:72];
    beat0[47:32] = 16'h0800;
    beat0[51:48] = 4'd4;
    beat0[55:52] = 4'd5;
    beat0[63:56] = 8'd6;
    beat0[79:64] = 16'(20 + 4 * int'(offset) + int'(d[55:40]));
    beat0[111:80] = d[263:232];
    beat0[143:112] = d[295:264];
    beat0[159:144] = d[311:296];
    beat0[175:160] = d[327:312];
    beat0[207:176] = d[135:104];
    beat0[239:208] = d[167:136];
    beat0[243:240] = offset;
    beat0[255:248] = d[39:32];

    for (int k = 0; k < 32; k++)
      beat1[8*k +: 8] = (k < length) ? option[k] : filler[(k - length) % 12];
  endfunction

  task automatic send_part(input int part, input int repeats);
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat_t beat;
    int sent = 0;
    for (int r = 0; r < repeats; r++)
      for (int i = 0; i < desc_count; i++) begin
        logic [DESC_W-1:0] d;
        int s;
        d = desc_mem[i];
        if (int'(d[71:56]) != part)
          continue;
        s = int'(d[3:0]);
        if (d[7:4] == 4'd1) begin
          beat0 = raw_mem[d[343:328]][255:0];
          beat1 = raw_mem[d[343:328]][511:256];
        end else
          build_beats(d, beat0, beat1);
        if (d[7:4] != 4'd3) begin
          beat.idle = d[23:8];
          beat.first = 1'b1;
          beat.data = beat0;
          beat_queue[s].push_back(beat);
        end
        if (d[7:4] != 4'd2) begin
          beat.idle = (d[7:4] == 4'd3) ? d[23:8] : 16'(d[27:24]);
          beat.first = 1'b0;
          beat.data = beat1;
          beat_queue[s].push_back(beat);
        end
        sent++;
      end
    if (sent == 0)
      fail($sformatf("part %0d has no descriptors", part));
  endtask

  // export collector
  logic [255:0] got_queue [$];
  int unsigned exported_count = 0;
  int unsigned lane_exported [LANES];
  int unsigned lane_marked [LANES];
  int unsigned lane_export_edge [LANES];
  int unsigned lane_previous_edge [LANES];
  logic export_watch = 1'b0;
  logic export_held = 1'b0;
  logic [255:0] export_held_data = '0;
  int ready_mode = 0;
  int ready_percent = 100;
  int reset_edges = 0;

  always @(negedge cclk) begin
    logic ready;
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = 1'b0;
      default: ready = ($urandom_range(99) < ready_percent);
    endcase
    exp_tready = ready;

    // a core reset drops the record on offer, and the stream stays idle from the third edge of the reset
    if (!cclk_rst_n) begin
      if (export_watch && reset_edges >= 3 && exp_tvalid)
        fail("exp_tvalid high during a core reset");
      reset_edges++;
    end else
      reset_edges = 0;

    if (!cclk_rst_n || !export_watch) begin
      export_held = 1'b0;
    end else begin
      if (export_held && (!exp_tvalid || exp_tdata != export_held_data))
        fail("export stream changed a record that was not taken");
      if (exp_tvalid && !exp_tlast)
        fail("exp_tlast low on a valid beat");
      if (exp_tvalid && ready) begin
        got_queue.push_back(exp_tdata);
        exported_count++;
        lane_exported[exp_tdata[6:4]]++;
        lane_previous_edge[exp_tdata[6:4]] = lane_export_edge[exp_tdata[6:4]];
        lane_export_edge[exp_tdata[6:4]] = cclk_edges;
      end
      export_held = exp_tvalid && !ready;
      export_held_data = exp_tdata;
    end
  end

  // register port
  realtime reg_request_time;
  logic reg_aborted = 1'b0;
  logic reg_watch = 1'b0;
  logic reg_ack_last = 1'b0;
  logic reg_req_last = 1'b0;
  logic [31:0] reg_rdata_last = '0;

  // in test mode the register side runs on SCLK, and the host follows it
  task automatic host_edge();
    if (test_mode)
      @(negedge sclk);
    else
      @(negedge rclk);
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    reg_aborted = 1'b0;
    host_edge();
    #(0.5);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_request_time = $realtime;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (!reg_ack && rclk_rst_n && waited < REG_TIMEOUT);
    if (!rclk_rst_n) begin
      reg_req = 1'b0;
      reg_aborted = 1'b1;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for register 0x%04h", address));
      reg_req = 1'b0;
      reg_aborted = 1'b1;
      return;
    end
    rdata = reg_rdata;
    #(0.5);
    reg_req = 1'b0;
    waited = 0;
    do begin
      host_edge();
      waited++;
    end while (reg_ack && rclk_rst_n && waited < REG_TIMEOUT);
    if (reg_ack)
      fail($sformatf("acknowledge of register 0x%04h stays high", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  // four-phase rules, judged only out of register reset. The host moves its pins half a nanosecond after
  // the falling edge, so this sample never races it.
  always begin
    host_edge();
    if (reg_watch && rclk_rst_n) begin
      if (reg_ack && !reg_ack_last && !reg_req)
        fail("reg_ack rose without a request");
      if (reg_ack && !reg_ack_last && !cclk_rst_n)
        fail("reg_ack rose during a core reset");
      if (!reg_ack && reg_ack_last && reg_req && reg_req_last)
        fail("reg_ack fell while the request was held");
      if (reg_ack && reg_ack_last && reg_rdata != reg_rdata_last)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_ack_last = reg_ack;
    reg_req_last = reg_req;
    reg_rdata_last = reg_rdata;
  end

  // resets
  logic [31:0] drops_counted [LANES];

  initial
    for (int k = 0; k < LANES; k++)
      drops_counted[k] = '0;


  task automatic flush_streams();
    for (int s = 0; s < STREAMS; s++) begin
      beat_queue[s].delete();
      beat_loaded[s] = 1'b0;
    end
  endtask

  task automatic assert_resets(input logic [2:0] mask, input logic flush);
    if (flush)
      flush_streams();
    if (mask[0]) begin
      cclk_rst_n = 1'b0;
      exported_count = 0;
      for (int k = 0; k < LANES; k++)
        drops_counted[k] = '0;
    end
    if (mask[1])
      lclk_rst_n = 1'b0;
    if (mask[2])
      rclk_rst_n = 1'b0;
  endtask

  // the register domain may be held longer than the other two
  task automatic hold_resets(input logic [2:0] mask, input real length_ns, input real reg_length_ns);
    if (mask[2] && reg_length_ns > length_ns) begin
      #(length_ns);
      cclk_rst_n = 1'b1;
      lclk_rst_n = 1'b1;
      #(reg_length_ns - length_ns);
      rclk_rst_n = 1'b1;
    end else begin
      #(length_ns);
      cclk_rst_n = 1'b1;
      lclk_rst_n = 1'b1;
      rclk_rst_n = 1'b1;
    end
  endtask

  task automatic apply_reset(input logic [2:0] mask, input real length_ns, input real reg_length_ns,
                             input logic flush);
    #(real'($urandom_range(0, 9999)) / 1000.0);
    assert_resets(mask, flush);
    hold_resets(mask, length_ns, reg_length_ns);
  endtask

  task automatic wait_lane_cycles(input int lane, input int cycles);
    for (int i = 0; i < cycles; i++)
      case (lane_clock[lane])
        0: @(negedge lclk_f);
        1: @(negedge lclk_s);
        default: @(negedge sclk);
      endcase
  endtask

  // reset at a given lane cycle after the last beat of a part leaves the bench
  task automatic sweep_fifo(input logic [2:0] mask, input real length_ns, input int stream, input int part,
                            input int offset);
    int unsigned target;
    int unsigned queued;
    queued = beats_sent[stream] + beat_queue[stream].size() + 32'(beat_loaded[stream]);
    send_part(part, 1);
    target = beats_sent[stream] + beat_queue[stream].size() + 32'(beat_loaded[stream]);
    if (target == queued)
      fail($sformatf("part %0d has nothing for stream %0d", part, stream));
    wait (beats_sent[stream] >= target);
    wait_lane_cycles(stream / 2, offset);
    #(real'($urandom_range(0, 400)) / 1000.0);
    assert_resets(mask, 1'b0);
    hold_resets(mask, length_ns, length_ns);
  endtask

  // A read with a reset timed from its request: whole register cycles, a delay and up to jitter_ps more, then,
  // for a lane given, 50 ps ahead of that lane's next rising edge, the latest that edge still sees it.
  task automatic read_across_reset(input logic [2:0] mask, input real length_ns, input logic [15:0] address,
                                   input int offset, input real delay_ns, input int jitter_ps, input int lane,
                                   output logic [31:0] value);
    fork
      begin
        reg_read(address, value);
      end
      begin
        wait (reg_req);
        for (int i = 0; i < offset; i++)
          @(negedge rclk);
        if (delay_ns > 0.0)
          #(delay_ns);
        if (jitter_ps > 0)
          #(real'($urandom_range(0, jitter_ps)) / 1000.0);
        if (lane >= 0) begin
          wait_lane_cycles(lane, 1);
          case (lane_clock[lane])
            0: #(lclk_f_period / 2.0 - 0.05);
            1: #(lclk_s_period / 2.0 - 0.05);
            default: #(sclk_period / 2.0 - 0.05);
          endcase
        end
        assert_resets(mask, 1'b0);
        hold_resets(mask, length_ns, length_ns);
      end
    join
  endtask

  // reset at a given register clock cycle after a request is raised
  task automatic sweep_register(input logic [2:0] mask, input real length_ns, input logic [15:0] address,
                                input int offset, input logic [31:0] expected, input logic [31:0] other);
    logic [31:0] value;
    read_across_reset(mask, length_ns, address, offset, 0.0, 9000, -1, value);
    if (!reg_aborted && value != expected && value != other)
      fail($sformatf("register 0x%04h read %08h across a reset, expected %08h or %08h", address, value,
                     expected, other));
  endtask

  // reset a given time after a request is raised, finer than sweep_register, accepting 0 or low to high
  task automatic reset_at(input logic [2:0] mask, input real length_ns, input logic [15:0] address,
                          input real delay_ns, input logic [31:0] low, input logic [31:0] high);
    logic [31:0] value;
    read_across_reset(mask, length_ns, address, 0, delay_ns, 0, int'(address[10:8]), value);
    if (!reg_aborted && value != 0 && (value < low || value > high))
      fail($sformatf("register 0x%04h read %0d across a reset %0.3f ns into the request, expected 0 or %0d to %0d",
                     address, value, delay_ns, low, high));
  endtask

  // record checks
  function automatic string describe(input logic [255:0] record);
    return $sformatf("kind %0d reason %0d lane %0d index %0d tag %06h dir %0d time %07h retx %0d/%0d min %07h srtt %08h epoch %0d",
                     record[1:0], record[3:2], record[6:4], record[15:7], record[39:16], record[40], record[67:42],
                     record[75:68], record[83:76], record[109:84], record[138:110], record[146:139]);
  endfunction

  task automatic check_records(input int part, input int flags);
    int index_list [$];
    logic matched [];
    int expected_lane [LANES];
    int matched_lane [LANES];
    int unexpected = 0;
    int missing = 0;

    for (int i = 0; i < exp_count; i++)
      if (int'(exp_mem[i][527:512]) == part)
        index_list.push_back(i);
    matched = new[index_list.size()];
    for (int j = 0; j < index_list.size(); j++)
      matched[j] = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      expected_lane[k] = 0;
      matched_lane[k] = 0;
    end
    foreach (index_list[j])
      expected_lane[exp_mem[index_list[j]][6:4]]++;

    foreach (got_queue[g]) begin
      logic found = 1'b0;
      for (int j = 0; j < index_list.size() && !found; j++) begin
        logic [EXP_W-1:0] e;
        e = exp_mem[index_list[j]];
        if (!matched[j] && ((got_queue[g] ^ e[255:0]) & e[511:256]) == '0) begin
          matched[j] = 1'b1;
          matched_lane[got_queue[g][6:4]]++;
          found = 1'b1;
        end
      end
      if (!found) begin
        unexpected++;
        fail($sformatf("unexpected record %s", describe(got_queue[g])));
      end
    end

    foreach (index_list[j])
      if (!matched[j] && exp_mem[index_list[j]][528]) begin
        missing++;
        fail($sformatf("missing record %s", describe(exp_mem[index_list[j]][255:0])));
      end

    // drops are judged against the count at the previous check, since the counter is cumulative
    if (flags[0])
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] drops;
        if (expected_lane[k] == 0)
          continue;
        reg_read(16'h1000 + 16'(k) * 16'h0100 + 16'(LANE_RECORD_DROPS), drops);
        if (int'(drops - drops_counted[k]) != expected_lane[k] - matched_lane[k])
          fail($sformatf("lane %0d RECORD_DROPS moved by %0d, %0d records of %0d missing", k,
                         drops - drops_counted[k], expected_lane[k] - matched_lane[k], expected_lane[k]));
        drops_counted[k] = drops;
      end

    // a lane record FIFO holds four, so no lane may lose one of its first four records
    if (flags[1])
      for (int k = 0; k < LANES; k++)
        if (matched_lane[k] < expected_lane[k] && matched_lane[k] < 4)
          fail($sformatf("lane %0d delivered %0d of %0d records", k, matched_lane[k], expected_lane[k]));

    $display("records part %0d: %0d received, %0d expected, %0d unexpected, %0d missing", part,
             got_queue.size(), index_list.size(), unexpected, missing);
    got_queue.delete();
  endtask

  // records of two groups of lanes since the mark, equal within a tolerance
  task automatic check_share(input logic [7:0] first, input logic [7:0] second, input int percent);
    int count [2];
    int limit;
    count = '{0, 0};
    for (int k = 0; k < LANES; k++) begin
      if (first[k])
        count[0] += int'(lane_exported[k] - lane_marked[k]);
      if (second[k])
        count[1] += int'(lane_exported[k] - lane_marked[k]);
    end
    limit = 4 + (count[0] + count[1]) * percent / 100;
    $display("share of lanes %08b: %0d, of lanes %08b: %0d", first, count[0], second, count[1]);
    if (count[0] - count[1] > limit || count[1] - count[0] > limit || count[0] == 0)
      fail($sformatf("lanes %08b exported %0d records and lanes %08b %0d", first, count[0], second, count[1]));
  endtask

  // Record latency through the merge. Every lane runs on LCLK_F, and 16 lane cycles are 18 core cycles, so a
  // descriptor sent on a multiple of 16 lane cycles meets the crossing and the slot phase the same way each
  // time, and lanes differ only in the merge.
  int latency_lane [$];
  int latency_stages [$];
  int latency_cycles [$];

  task automatic timed_record(input int part, input logic [2:0] lane, input int stages);
    int stream;
    int unsigned target;
    int unsigned earlier;
    stream = -1;
    for (int i = 0; i < desc_count; i++)
      if (int'(desc_mem[i][71:56]) == part)
        stream = int'(desc_mem[i][3:0]);
    if (stream < 0 || stream / 2 != int'(lane)) begin
      fail($sformatf("part %0d has no descriptor for lane %0d", part, lane));
      return;
    end
    earlier = lane_exported[lane];
    do begin
      @(negedge lclk_f);
      #(0.1);
    end while (lclk_f_edges % 16 != 15 || stream_busy(stream));
    send_part(part, 1);
    target = beats_sent[stream] + beat_queue[stream].size() + 32'(beat_loaded[stream]);
    wait (beats_sent[stream] >= target);
    wait (lane_exported[lane] != earlier);
    latency_lane.push_back(int'(lane));
    latency_stages.push_back(stages);
    latency_cycles.push_back(int'(lane_export_edge[lane] - beat_edge[stream]));
  endtask

  // Two records of one lane, from descriptors on both streams at one lane edge, which issue two cycles apart.
  // The second one's latency is judged in check_latencies against the single records, within slack cycles.
  int pair_lane [$];
  int pair_stages [$];
  int pair_cycles [$];
  int pair_slack [$];

  task automatic timed_pair(input int part, input logic [2:0] lane, input int stages, input int slack);
    int stream;
    int unsigned target [2];
    int unsigned earlier;
    stream = 2 * int'(lane);
    earlier = lane_exported[lane];
    do begin
      @(negedge lclk_f);
      #(0.1);
    end while (lclk_f_edges % 16 != 15 || stream_busy(stream) || stream_busy(stream + 1));
    send_part(part, 1);
    for (int s = 0; s < 2; s++)
      target[s] = beats_sent[stream + s] + beat_queue[stream + s].size() + 32'(beat_loaded[stream + s]);
    wait (beats_sent[stream] >= target[0] && beats_sent[stream + 1] >= target[1]);
    if (beat_edge[stream] != beat_edge[stream + 1])
      fail($sformatf("lane %0d pair sent on two edges", lane));
    wait (lane_exported[lane] >= earlier + 2);
    #(0.1);
    pair_lane.push_back(int'(lane));
    pair_stages.push_back(stages);
    pair_cycles.push_back(int'(lane_export_edge[lane] - beat_edge[stream]));
    pair_slack.push_back(slack);
    $display("pair lane %0d: records %0d cycles apart", lane, lane_export_edge[lane] - lane_previous_edge[lane]);
  endtask

  // one cycle a stage: less its stages, every lane's latency is the same
  task automatic check_latencies();
    int least;
    least = 1 << 30;
    foreach (latency_cycles[i])
      if (latency_cycles[i] - latency_stages[i] < least)
        least = latency_cycles[i] - latency_stages[i];
    foreach (pair_cycles[i]) begin
      int extra;
      extra = pair_cycles[i] - pair_stages[i] - least;
      $display("latency lane %0d pair: %0d cycles from the last beat to the second export, %0d stages",
               pair_lane[i], pair_cycles[i], pair_stages[i]);
      if (extra < 2 || extra > 2 + pair_slack[i])
        fail($sformatf("lane %0d second record of a pair took %0d cycles to the export, %0d more than its stages and the two-cycle issue allow",
                       pair_lane[i], pair_cycles[i], extra - 2));
    end
    pair_lane.delete();
    pair_stages.delete();
    pair_cycles.delete();
    pair_slack.delete();
    foreach (latency_cycles[i]) begin
      $display("latency lane %0d: %0d cycles from the last beat to the export, %0d stages", latency_lane[i],
               latency_cycles[i], latency_stages[i]);
      if (latency_cycles[i] - latency_stages[i] != least)
        fail($sformatf("lane %0d record took %0d cycles to the export, %0d more than %0d stages allow",
                       latency_lane[i], latency_cycles[i], latency_cycles[i] - latency_stages[i] - least,
                       latency_stages[i]));
    end
    latency_lane.delete();
    latency_stages.delete();
    latency_cycles.delete();
  endtask

  // a few shift cycles in test mode, with the monitors off because every register then runs on SCLK. Only a
  // joint reset may follow.
  task automatic scan_shift(input int cycles);
    export_watch = 1'b0;
    reg_watch = 1'b0;
    test_mode = 1'b1;
    repeat (2)
      @(negedge sclk);
    scan_en = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge sclk);
      scan_in = {$urandom, $urandom, 4'($urandom)};
    end
    @(negedge sclk);
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge sclk);
    test_mode = 1'b0;
  endtask

  // Test mode without shift: every clock root passes SCLK and the registers keep their function. The pin
  // moves while SCLK is low, so the roots never pass a short SCLK pulse.
  task automatic set_test_mode(input logic on);
    @(negedge sclk);
    #1;
    test_mode = on;
  endtask

  // throughput window, timed from the request edges
  task automatic measure_rate(input logic [7:0] lane_mask, input real window_ns, input int minimum);
    logic [31:0] start_count [LANES];
    logic [31:0] end_count [LANES];
    real start_time [LANES];
    real end_time [LANES];
    real lowest = 1.0e9;
    for (int k = 0; k < LANES; k++)
      if (lane_mask[k]) begin
        reg_read(16'h1000 + 16'(k) * 16'h0100 + 16'(LANE_PROCESSED), start_count[k]);
        start_time[k] = reg_request_time;
      end
    #(window_ns);
    for (int k = 0; k < LANES; k++)
      if (lane_mask[k]) begin
        real rate;
        reg_read(16'h1000 + 16'(k) * 16'h0100 + 16'(LANE_PROCESSED), end_count[k]);
        end_time[k] = reg_request_time;
        rate = real'(end_count[k] - start_count[k]) * 1000.0 / (end_time[k] - start_time[k]);
        $display("lane %0d processed %0d in %0.1f ns, %0.1f M descriptors/s", k, end_count[k] - start_count[k],
                 end_time[k] - start_time[k], rate);
        if (rate < lowest)
          lowest = rate;
      end
    $display("FIGURE desc_mps %0d", int'($floor(lowest)));
    if (lowest < real'(minimum))
      fail($sformatf("lowest lane sustains %0.1f M descriptors/s, below %0d", lowest, minimum));
  endtask

  // every kept descriptor was either processed or dropped at its FIFO
  task automatic check_balance(input logic [2:0] lane, input logic overflowed);
    logic [31:0] value [5];
    logic [31:0] seen [2];
    logic [15:0] base;
    base = 16'h1000 + 16'(lane) * 16'h0100;
    reg_read(base + 16'h06, value[0]);
    reg_read(base + 16'h07, value[1]);
    reg_read(base + 16'h08, value[2]);
    reg_read(base + 16'h09, value[3]);
    reg_read(base + 16'(LANE_PROCESSED), value[4]);
    if (value[4] != value[0] + value[1] - value[2] - value[3])
      fail($sformatf("lane %0d PROCESSED %0d, KEPT %0d + %0d less OVERFLOW %0d + %0d", lane, value[4], value[0],
                     value[1], value[2], value[3]));

    // traffic that the parser keeps whole and that overflows both FIFOs
    if (overflowed) begin
      reg_read(base + 16'h04, seen[0]);
      reg_read(base + 16'h05, seen[1]);
      for (int s = 0; s < 2; s++) begin
        if (seen[s] != value[s])
          fail($sformatf("lane %0d SEEN_%0d %0d, KEPT_%0d %0d", lane, s, seen[s], s, value[s]));
        if (value[2 + s] == 0)
          fail($sformatf("lane %0d OVERFLOW_%0d stays 0", lane, s));
      end
    end
  endtask

  // script
  task automatic load_vectors(input int descs, input int raws, input int expects);
    string base;
    base = {"tests/cases/bench/", test_name};
    if (descs > MAX_DESC || raws > MAX_RAW || expects > MAX_EXP) begin
      fail("vector set larger than the bench memories");
      finish_run();
    end
    desc_count = descs;
    exp_count = expects;
    if (descs > 0)
      $readmemh({base, ".desc"}, desc_mem, 0, descs - 1);
    if (raws > 0)
      $readmemh({base, ".raw"}, raw_mem, 0, raws - 1);
    if (expects > 0)
      $readmemh({base, ".rec"}, exp_mem, 0, expects - 1);
  endtask

  function automatic void split_line(input string line, ref string words [$]);
    string word;
    word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else
        word = {word, string'(c)};
    end
    if (word.len() != 0)
      words.push_back(word);
  endfunction

  task automatic run_script();
    int fd;
    string line;
    string words [$];
    string op;
    logic [63:0] arg [4];
    logic [63:0] extra;
    logic [63:0] other;
    logic [31:0] value;
    logic [31:0] snapshot [logic [15:0]];
    int line_number = 0;
    logic done = 1'b0;

    fd = $fopen({"tests/cases/bench/", test_name, ".script"}, "r");
    if (fd == 0) begin
      fail({"no script for test ", test_name});
      finish_run();
    end

    while (!done && $fgets(line, fd) > 0) begin
      line_number++;
      split_line(line, words);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      op = words[0];
      for (int i = 0; i < 4; i++) begin
        arg[i] = '0;
        if (i + 1 < words.size())
          void'($sscanf(words[i + 1], "%h", arg[i]));
      end
      extra = '0;
      other = '0;
      if (words.size() > 5)
        void'($sscanf(words[5], "%h", extra));
      if (words.size() > 6)
        void'($sscanf(words[6], "%h", other));

      case (op)
        "load": load_vectors(int'(arg[0]), int'(arg[1]), int'(arg[2]));
        "watchdog": watchdog_ns = real'(arg[0]);
        "case": $display("CASE %s", (words.size() > 1) ? words[1] : "");
        "reset": apply_reset(arg[0][2:0], real'(arg[1]), (words.size() > 3) ? real'(arg[2]) : real'(arg[1]),
                             arg[3][0]);
        "flush": flush_streams();
        "scan": scan_shift(int'(arg[0]));
        "watch": begin
          export_watch = 1'b1;
          reg_watch = 1'b1;
        end
        "sweepfifo": sweep_fifo(arg[0][2:0], real'(arg[1]), int'(arg[2]), int'(arg[3]),
                                (words.size() > 5) ? int'(extra) : 0);
        "sweepreg": sweep_register(arg[0][2:0], real'(arg[1]), arg[2][15:0], int'(arg[3]), extra[31:0],
                                   other[31:0]);
        "snap": begin
          reg_read(arg[0][15:0], value);
          snapshot[arg[0][15:0]] = value;
        end
        "delta": begin
          reg_read(arg[0][15:0], value);
          value = value - snapshot[arg[0][15:0]];
          if (((value ^ arg[2][31:0]) & arg[1][31:0]) != '0)
            fail($sformatf("register 0x%04h moved by %0d, expected %0d", arg[0][15:0], value, arg[2][31:0]));
        end
        "deltarange": begin
          reg_read(arg[0][15:0], value);
          value = value - snapshot[arg[0][15:0]];
          if (value < arg[1][31:0] || value > arg[2][31:0])
            fail($sformatf("register 0x%04h moved by %0d, expected %0d to %0d", arg[0][15:0], value,
                           arg[1][31:0], arg[2][31:0]));
        end
        "equal": begin
          logic [31:0] second;
          reg_read(arg[0][15:0], value);
          reg_read(arg[1][15:0], second);
          if (value != second)
            fail($sformatf("register 0x%04h reads %0d, 0x%04h reads %0d", arg[0][15:0], value, arg[1][15:0],
                           second));
        end
        "rdeither": begin
          reg_read(arg[0][15:0], value);
          if (!reg_aborted && value != arg[1][31:0] && value != arg[2][31:0])
            fail($sformatf("register 0x%04h read %08h, expected %08h or %08h", arg[0][15:0], value,
                           arg[1][31:0], arg[2][31:0]));
        end
        "lanemode": lane_clock[arg[0][2:0]] = int'(arg[1][1:0]);
        "laneperiods": begin
          lclk_f_period = (arg[0] == 0) ? LCLK_F_NOMINAL : real'(arg[0]) / 1000.0;
          lclk_s_period = (arg[1] == 0) ? LCLK_S_NOMINAL : real'(arg[1]) / 1000.0;
        end
        "testmode": set_test_mode(arg[0][0]);
        "wr": reg_write(arg[0][15:0], arg[1][31:0]);
        "rd": begin
          reg_read(arg[0][15:0], value);
          if (!reg_aborted && ((value ^ arg[2][31:0]) & arg[1][31:0]) != '0)
            fail($sformatf("register 0x%04h read %08h, expected %08h under mask %08h", arg[0][15:0], value,
                           arg[2][31:0], arg[1][31:0]));
        end
        "rdrange": begin
          reg_read(arg[0][15:0], value);
          if (!reg_aborted && (value < arg[1][31:0] || value > arg[2][31:0]))
            fail($sformatf("register 0x%04h read %0d, expected %0d to %0d", arg[0][15:0], value, arg[1][31:0],
                           arg[2][31:0]));
        end
        "pollvia": begin
          realtime limit;
          logic passed;
          limit = $realtime + real'(extra);
          passed = 1'b0;
          do begin
            reg_read(arg[0][15:0], value);
            if (((value ^ arg[3][31:0]) & arg[1][31:0]) == '0)
              passed = 1'b1;
          end while (((value ^ arg[2][31:0]) & arg[1][31:0]) != '0 && $realtime < limit);
          if (((value ^ arg[2][31:0]) & arg[1][31:0]) != '0)
            fail($sformatf("register 0x%04h stays %08h, waiting for %08h under mask %08h", arg[0][15:0], value,
                           arg[2][31:0], arg[1][31:0]));
          else if (!passed)
            fail($sformatf("register 0x%04h reached %08h without reading %08h under mask %08h", arg[0][15:0],
                           arg[2][31:0], arg[3][31:0], arg[1][31:0]));
        end
        "poll": begin
          realtime limit;
          limit = $realtime + real'(arg[3]);
          do
            reg_read(arg[0][15:0], value);
          while (((value ^ arg[2][31:0]) & arg[1][31:0]) != '0 && $realtime < limit);
          if (((value ^ arg[2][31:0]) & arg[1][31:0]) != '0)
            fail($sformatf("register 0x%04h stays %08h, waiting for %08h under mask %08h", arg[0][15:0], value,
                           arg[2][31:0], arg[1][31:0]));
        end
        "send": send_part(int'(arg[0]), (words.size() > 2) ? int'(arg[1]) : 1);
        "drain": begin
          while (any_stream_busy())
            #10;
          #(real'(arg[0]));
        end
        "wait": #(real'(arg[0]));
        "ready": begin
          ready_mode = int'(arg[0]);
          ready_percent = int'(arg[1]);
        end
        "records": check_records(int'(arg[0]), int'(arg[1]));
        "clear": got_queue.delete();
        "mark": lane_marked = lane_exported;
        "share": check_share(arg[0][7:0], arg[1][7:0], int'(arg[2]));
        "exported": begin
          reg_read(TOP_EXPORTED, value);
          if (value != exported_count)
            fail($sformatf("EXPORTED %0d, %0d records seen on the stream", value, exported_count));
        end
        "balance": check_balance(arg[0][2:0], arg[1][0]);
        "timed": timed_record(int'(arg[0]), arg[1][2:0], int'(arg[2]));
        "timedpair": timed_pair(int'(arg[0]), arg[1][2:0], int'(arg[2]), int'(arg[3]));
        "latencies": check_latencies();
        "resetat": reset_at(arg[0][2:0], real'(arg[1]), arg[2][15:0], real'(arg[3]) / 1000.0, extra[31:0],
                            other[31:0]);
        "rate": measure_rate(arg[0][7:0], real'(arg[1]), int'(arg[2]));
        "figure": $display("FIGURE %s %0d", (words.size() > 1) ? words[1] : "", int'($realtime));
        "end": done = 1'b1;
        default: fail($sformatf("script line %0d: unknown operation %s", line_number, op));
      endcase
    end
    $fclose(fd);
    if (!done)
      fail("script ended without end");
  endtask

`ifdef RTL_PROBES
  // The core side takes a lane-clock count at the edge after rd_done. A count loaded at a handshake has passed
  // the answer's two-flop synchronizer and one more edge by then, so it must not have moved since the third
  // edge before. These names exist only in the RTL, and the sign-off bench may not reach inside the design,
  // so this is built only where RTL_PROBES is defined, never for a netlist.
  for (genvar k = 0; k < LANES; k++) begin : g_held_probe
    realtime changed;
    realtime edges [3];

    initial begin
      changed = 0.0;
      edges = '{0.0, 0.0, 0.0};
      forever begin
        @(dut.g_lane[k].u_lane.u_lclk_counters.held);
        changed = $realtime;
      end
    end

    always @(posedge dut.g_lane[k].u_lane.u_lclk_counters.cclk) begin
      realtime taken;
      realtime since;
      taken = $realtime;
      since = edges[0];
      edges = '{edges[1], edges[2], taken};
      if (dut.g_lane[k].u_lane.u_lclk_counters.rd_done && !dut.g_lane[k].u_lane.u_lclk_counters.answer_zero)
        fork
          begin
            #(0.001);
            if (changed > since)
              fail($sformatf("lane %0d lane-clock count changed %0.3f ns before the core side took it", k,
                             taken - changed));
          end
        join_none
    end
  end
`endif

  // main sequence
  initial begin
    int seed;
    real period;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period))
      cclk_period = period;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end

    cclk_phase = real'($urandom_range(0, 999)) / 1000.0 * cclk_period;
    lclk_f_phase = real'($urandom_range(0, 999)) / 1000.0 * lclk_f_period;
    lclk_s_phase = real'($urandom_range(0, 999)) / 1000.0 * lclk_s_period;
    rclk_phase = real'($urandom_range(0, 999)) / 1000.0 * rclk_period;
    sclk_phase = real'($urandom_range(0, 999)) / 1000.0 * sclk_period;
    $display("test %s, cclk %0.6f ns", test_name, cclk_period);
    clocks_go = 1'b1;

    // power-on: every reset together, then every domain released
    #(40.0);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    rclk_rst_n = 1'b1;
    export_watch = 1'b1;
    reg_watch = 1'b1;

    run_script();
    finish_run();
  end

endmodule
