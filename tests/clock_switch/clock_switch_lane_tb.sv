`timescale 1ns/1ps

module clock_switch_lane_tb;

  localparam real CCLK_PERIOD = 0.888889;
  localparam real LCLK_F_PERIOD = 1.0;
  localparam real LCLK_S_PERIOD = 1.551515;
  localparam real SCLK_PERIOD = 10.0;
  localparam int REG_TIMEOUT = 400;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SEEN_0 = 8'h04;
  localparam logic [7:0] KEPT_0 = 8'h06;
  localparam logic [7:0] OVERFLOW_0 = 8'h08;
  localparam logic [7:0] FRAMING = 8'h0a;
  localparam logic [7:0] PROCESSED = 8'h0b;

  // clocks
  logic cclk = 1'b0;
  logic lclk_f = 1'b0;
  logic lclk_s = 1'b0;
  logic sclk = 1'b0;
  real cclk_phase;
  real lclk_f_phase;
  real lclk_s_phase;
  logic clocks_go = 1'b0;

  // CCLK and LCLK_F share a period every 8 ns, so a select launched on CCLK would meet LCLK_F at nine
  // phases only. A slip stretches the next low phase of CCLK by a random part of a period before each
  // write, which gives the select a random offset to both lane clocks; a longer cycle is safe everywhere.
  real cclk_slip = 0.0;

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = cclk_phase;
    forever begin
      #(edge_time - $realtime);
      cclk = ~cclk;
      edge_time = edge_time + CCLK_PERIOD / 2.0;
      if (!cclk) begin
        edge_time = edge_time + cclk_slip;
        cclk_slip = 0.0;
      end
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = lclk_f_phase;
    forever begin
      #(edge_time - $realtime);
      lclk_f = ~lclk_f;
      edge_time = edge_time + LCLK_F_PERIOD / 2.0;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_go);
    edge_time = lclk_s_phase;
    forever begin
      #(edge_time - $realtime);
      lclk_s = ~lclk_s;
      edge_time = edge_time + LCLK_S_PERIOD / 2.0;
    end
  end

  always #(SCLK_PERIOD / 2.0) sclk = ~sclk;

  // lane pins
  logic cclk_rst_n = 1'b1;
  logic lclk_rst_n = 1'b1;
  logic [2:0] lane_id = '0;
  logic [1:0] desc_valid = '0;
  logic [1:0] desc_first = '0;
  logic [511:0] desc_data = '0;
  logic [7:0] tbl_addr_a;
  logic [7:0] tbl_addr_b;
  logic tbl_ce_a;
  logic tbl_ce_b;
  logic tbl_we_a;
  logic tbl_we_b;
  logic [255:0] tbl_wdata;
  logic [255:0] tbl_rdata_a;
  logic [255:0] tbl_rdata_b;
  logic rec_valid;
  logic [255:0] rec_data;
  logic hist_valid;
  logic [5:0] hist_bin;
  logic [7:0] hist_count;
  logic lreg_in_valid = 1'b0;
  logic lreg_in_we = 1'b0;
  logic [10:0] lreg_in_addr = '0;
  logic [31:0] lreg_in_wdata = '0;
  logic lreg_out_valid;
  logic lreg_out_we;
  logic [10:0] lreg_out_addr;
  logic [31:0] lreg_out_wdata;
  logic lreg_rsp_out_valid;
  logic [31:0] lreg_rsp_out_data;
  logic [7:0] scan_out;

  rtm_lane dut (
    .cclk               (cclk),
    .lclk_f             (lclk_f),
    .lclk_s             (lclk_s),
    .sclk               (sclk),
    .cclk_rst_n         (cclk_rst_n),
    .lclk_rst_n         (lclk_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .lane_id            (lane_id),
    .desc_valid         (desc_valid),
    .desc_first         (desc_first),
    .desc_data          (desc_data),
    .tbl_addr_a         (tbl_addr_a),
    .tbl_addr_b         (tbl_addr_b),
    .tbl_ce_a           (tbl_ce_a),
    .tbl_ce_b           (tbl_ce_b),
    .tbl_we_a           (tbl_we_a),
    .tbl_we_b           (tbl_we_b),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata_a        (tbl_rdata_a),
    .tbl_rdata_b        (tbl_rdata_b),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_ready          (1'b1),
    .hist_valid         (hist_valid),
    .hist_bin           (hist_bin),
    .hist_count         (hist_count),
    .hist_ready         (1'b1),
    .lreg_in_valid      (lreg_in_valid),
    .lreg_in_we         (lreg_in_we),
    .lreg_in_addr       (lreg_in_addr),
    .lreg_in_wdata      (lreg_in_wdata),
    .lreg_out_valid     (lreg_out_valid),
    .lreg_out_we        (lreg_out_we),
    .lreg_out_addr      (lreg_out_addr),
    .lreg_out_wdata     (lreg_out_wdata),
    .lreg_rsp_in_valid  (1'b0),
    .lreg_rsp_in_data   (32'd0),
    .lreg_rsp_out_valid (lreg_rsp_out_valid),
    .lreg_rsp_out_data  (lreg_rsp_out_data)
  );

  fakeram7_256x256 u_table_a (
    .rd_out  (tbl_rdata_a),
    .addr_in (tbl_addr_a),
    .we_in   (tbl_we_a),
    .wd_in   (tbl_wdata),
    .clk     (cclk),
    .ce_in   (tbl_ce_a)
  );

  fakeram7_256x256 u_table_b (
    .rd_out  (tbl_rdata_b),
    .addr_in (tbl_addr_b),
    .we_in   (tbl_we_b),
    .wd_in   (tbl_wdata),
    .clk     (cclk),
    .ce_in   (tbl_ce_b)
  );

  // mux nets, found in the netlist by instance and pin
  wire probe_select;
  wire probe_gate_f;
  wire probe_gate_s;
  wire probe_out;
  logic monitor_on = 1'b0;

  `include "probes.svh"

  clock_switch_monitor u_monitor (
    .on     (monitor_on),
    .lane   (lane_id),
    .lclk_f (lclk_f),
    .lclk_s (lclk_s),
    .select (probe_select),
    .out    (probe_out),
    .gate_f (probe_gate_f),
    .gate_s (probe_gate_s)
  );

  // result reporting
  int errors = 0;
  int switches = 200;
  int sent [2] = '{0, 0};
  logic [31:0] seen [2] = '{0, 0};
  logic [31:0] kept [2] = '{0, 0};
  logic [31:0] processed = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("CHECK FAIL lane=%0d %0.3f ns: %s", lane_id, $realtime, message);
  endtask

  task automatic finish_run();
    $display("SUMMARY lane=%0d switches=%0d completed=%0d shortest_high_ps=%0.1f shortest_low_ps=%0.1f slowest_switch_ps=%0.1f sent=%0d seen=%0d kept=%0d processed=%0d errors=%0d",
             lane_id, u_monitor.switches, u_monitor.completed, u_monitor.shortest_high, u_monitor.shortest_low,
             u_monitor.slowest, sent[0] + sent[1], seen[0] + seen[1], kept[0] + kept[1], processed,
             errors + u_monitor.errors);
    $finish;
  endtask

  // descriptor streams, driven on the falling edge of the selected source
  typedef struct {
    int idle;
    logic first;
    logic [255:0] data;
  } beat_t;

  beat_t beat_queue [2][$];
  beat_t beat_current [2];
  logic beat_loaded [2] = '{1'b0, 1'b0};
  int beat_idle [2] = '{0, 0};
  logic lane_slow = 1'b0;
  logic [31:0] arrival_ns = 32'd1000;

  task automatic step_stream(input int s);
    if (!beat_loaded[s] && beat_queue[s].size() != 0) begin
      beat_current[s] = beat_queue[s].pop_front();
      beat_idle[s] = beat_current[s].idle;
      beat_loaded[s] = 1'b1;
    end
    if (beat_loaded[s] && beat_idle[s] == 0) begin
      desc_valid[s] = 1'b1;
      desc_first[s] = beat_current[s].first;
      desc_data[256*s +: 256] = beat_current[s].data;
      beat_loaded[s] = 1'b0;
    end else begin
      if (beat_loaded[s])
        beat_idle[s]--;
      desc_valid[s] = 1'b0;
      desc_first[s] = 1'($urandom);
    end
  endtask

  always @(negedge lclk_f)
    if (!lane_slow)
      for (int s = 0; s < 2; s++)
        step_stream(s);

  always @(negedge lclk_s)
    if (lane_slow)
      for (int s = 0; s < 2; s++)
        step_stream(s);

  function automatic logic streams_busy();
    return beat_loaded[0] || beat_loaded[1] || beat_queue[0].size() != 0 || beat_queue[1].size() != 0;
  endfunction

  // a kept TCP segment with NOP, NOP and the timestamp option, which misses in the empty table
  function automatic void make_descriptor(output logic [255:0] beat0, output logic [255:0] beat1);
    logic [31:0] tsval;
    logic [31:0] tsecr;
    int payload;
    tsval = $urandom;
    tsecr = $urandom;
    payload = $urandom_range(0, 1400);
    arrival_ns = arrival_ns + 32'($urandom_range(1, 50));
    beat0 = '0;
    beat0[31:0] = arrival_ns;
    beat0[47:32] = 16'h0800;
    beat0[51:48] = 4'd4;
    beat0[55:52] = 4'd5;
    beat0[63:56] = 8'd6;
    beat0[79:64] = 16'(52 + payload);
    beat0[111:80] = {8'd10, 24'($urandom)};
    beat0[143:112] = {16'hc0a8, 16'($urandom)};
    beat0[159:144] = 16'($urandom_range(1024, 65535));
    beat0[175:160] = 16'd443;
    beat0[207:176] = $urandom;
    beat0[239:208] = $urandom;
    beat0[243:240] = 4'd8;
    beat0[255:248] = 8'h18;
    for (int k = 0; k < 8; k++)
      beat1[32*k +: 32] = $urandom;
    beat1[7:0] = 8'd1;
    beat1[15:8] = 8'd1;
    beat1[23:16] = 8'd8;
    beat1[31:24] = 8'd10;
    for (int i = 0; i < 4; i++) begin
      beat1[8*(4 + i) +: 8] = tsval[31 - 8*i -: 8];
      beat1[8*(8 + i) +: 8] = tsecr[31 - 8*i -: 8];
    end
  endfunction

  task automatic send_burst();
    int count [2];
    count[0] = $urandom_range(0, 3);
    count[1] = $urandom_range(0, 3);
    if (count[0] + count[1] == 0)
      count[$urandom_range(0, 1)] = 1;
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < count[s]; i++) begin
        beat_t beat;
        logic [255:0] beat0;
        logic [255:0] beat1;
        make_descriptor(beat0, beat1);
        beat.idle = $urandom_range(0, 3);
        beat.first = 1'b1;
        beat.data = beat0;
        beat_queue[s].push_back(beat);
        beat.idle = $urandom_range(0, 2);
        beat.first = 1'b0;
        beat.data = beat1;
        beat_queue[s].push_back(beat);
        sent[s]++;
      end
    while (streams_busy())
      @(negedge cclk);
  endtask

  // lane register chain, as the register engine drives it
  logic chain_dead = 1'b0;

  task automatic reg_access(input logic write, input logic [7:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    if (chain_dead)
      return;
    @(negedge cclk);
    lreg_in_valid = 1'b1;
    lreg_in_we = write;
    lreg_in_addr = {lane_id, offset};
    lreg_in_wdata = wdata;
    @(negedge cclk);
    lreg_in_valid = 1'b0;
    waited = 0;
    while (!lreg_rsp_out_valid && waited < REG_TIMEOUT) begin
      @(negedge cclk);
      waited++;
    end
    if (!lreg_rsp_out_valid) begin
      fail($sformatf("no answer to register 0x%02h", offset));
      chain_dead = 1'b1;
      return;
    end
    rdata = lreg_rsp_out_data;
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, offset, wdata, unused);
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] rdata);
    reg_access(1'b0, offset, '0, rdata);
  endtask

  task automatic poll(input logic [7:0] offset, input logic [31:0] mask, input logic [31:0] expected,
                      input real limit_ns, input string what);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + limit_ns;
    do
      reg_read(offset, value);
    while ((value & mask) != expected && $realtime < limit && !chain_dead);
    if ((value & mask) != expected)
      fail($sformatf("%s: register 0x%02h stays %08h", what, offset, value));
  endtask

  task automatic wait_lane_cycles(input int cycles);
    for (int i = 0; i < cycles; i++)
      if (lane_slow)
        @(negedge lclk_s);
      else
        @(negedge lclk_f);
  endtask

  // every descriptor sent is seen, kept and processed, and nothing else is counted
  task automatic check_counts(input int number);
    logic [31:0] value;
    logic [31:0] overflow [2];
    logic [31:0] framing;
    realtime limit;
    limit = $realtime + 3000.0;
    do
      reg_read(PROCESSED, processed);
    while (processed != 32'(sent[0] + sent[1]) && $realtime < limit && !chain_dead);
    for (int s = 0; s < 2; s++) begin
      reg_read(SEEN_0 + 8'(s), seen[s]);
      reg_read(KEPT_0 + 8'(s), kept[s]);
      reg_read(OVERFLOW_0 + 8'(s), overflow[s]);
    end
    reg_read(FRAMING, framing);
    if (seen[0] != 32'(sent[0]) || seen[1] != 32'(sent[1]) || kept[0] != 32'(sent[0]) ||
        kept[1] != 32'(sent[1]) || processed != 32'(sent[0] + sent[1]) || overflow[0] != 0 ||
        overflow[1] != 0 || framing != 0)
      fail($sformatf("after switch %0d: sent %0d+%0d, SEEN %0d+%0d, KEPT %0d+%0d, PROCESSED %0d, OVERFLOW %0d+%0d, FRAMING %0d",
                     number, sent[0], sent[1], seen[0], seen[1], kept[0], kept[1], processed, overflow[0],
                     overflow[1], framing));
  endtask

  // main sequence
  initial begin
    int seed;
    int lane;
    seed = 1;
    lane = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lane_id=%d", lane));
    void'($value$plusargs("switches=%d", switches));
    lane_id = 3'(lane);
    void'($urandom(seed));

    cclk_phase = real'($urandom_range(0, 999)) / 1000.0 * CCLK_PERIOD;
    lclk_f_phase = real'($urandom_range(0, 999)) / 1000.0 * LCLK_F_PERIOD;
    lclk_s_phase = real'($urandom_range(0, 999)) / 1000.0 * LCLK_S_PERIOD;
    $display("lane %0d, seed %0d, phases cclk %0.3f lclk_f %0.3f lclk_s %0.3f ns", lane, seed, cclk_phase,
             lclk_f_phase, lclk_s_phase);

    // joint reset, asserted before the first clock edge, then table clear and capture on with LCLK_F
    #(0.1);
    cclk_rst_n = 1'b0;
    lclk_rst_n = 1'b0;
    #(0.1);
    clocks_go = 1'b1;
    #(40.0);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;

    // the register engine holds requests for 1,024 core cycles after a core reset
    repeat (1024)
      @(negedge cclk);
    poll(STATUS, 32'h8, 32'h8, 5000.0, "table clear");
    reg_write(CTRL, 32'd0);
    poll(STATUS, 32'hf, 32'he, 2000.0, "settle on LCLK_F");
    wait_lane_cycles(4);
    monitor_on = 1'b1;

    for (int n = 1; n <= switches && !chain_dead; n++) begin
      logic target;
      target = ~lane_slow;
      #(real'($urandom_range(0, 20000)) / 1000.0);
      cclk_slip = real'($urandom_range(0, 999)) / 1000.0 * CCLK_PERIOD;
      @(posedge cclk);
      reg_write(CTRL, {31'd0, target});
      poll(STATUS, 32'h7, {29'd0, 3'b110 | {2'b00, target}}, 2000.0, $sformatf("switch %0d", n));
      lane_slow = target;

      // capture_go reaches the lane clock through a synchronizer after STATUS shows it
      wait_lane_cycles(4);
      if (u_monitor.pending)
        fail($sformatf("switch %0d has not completed", n));
      send_burst();
      check_counts(n);
    end
    finish_run();
  end

  initial begin
    real limit_ns;
    #1;
    limit_ns = 10000.0 + 3000.0 * real'(switches);
    #(limit_ns);
    fail($sformatf("watchdog at %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
