`timescale 1ns/1fs

module four_state_lane_tb;

  logic cclk = 1'b0;
  logic lclk_f = 1'b0;
  logic lclk_s = 1'b0;
  logic cclk_rst_n;
  logic lclk_rst_n;

  wire [7:0]   addr_a;
  wire [7:0]   addr_b;
  wire         ce_a;
  wire         ce_b;
  wire         we_a;
  wire         we_b;
  wire [255:0] wdata;
  wire [255:0] rdata_a;
  wire [255:0] rdata_b;

  int          reset_ps;
  int          cycles;
  int          cycle;
  string       out_file;
  int          out;

  // f200 clocks
  always #0.4444445 cclk = ~cclk;
  always #0.5 lclk_f = ~lclk_f;
  always #0.7757575 lclk_s = ~lclk_s;

  rtm_lane dut (
    .cclk              (cclk),
    .lclk_f            (lclk_f),
    .lclk_s            (lclk_s),
    .sclk              (1'b0),
    .cclk_rst_n        (cclk_rst_n),
    .lclk_rst_n        (lclk_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .lane_id           (3'd0),
    .desc_valid        ('0),
    .desc_first        ('0),
    .desc_data         ('0),
    .tbl_addr_a        (addr_a),
    .tbl_addr_b        (addr_b),
    .tbl_ce_a          (ce_a),
    .tbl_ce_b          (ce_b),
    .tbl_we_a          (we_a),
    .tbl_we_b          (we_b),
    .tbl_wdata         (wdata),
    .tbl_rdata_a       (rdata_a),
    .tbl_rdata_b       (rdata_b),
    .rec_valid         (),
    .rec_data          (),
    .rec_ready         (1'b1),
    .hist_valid        (),
    .hist_bin          (),
    .hist_count        (),
    .hist_ready        (1'b1),
    .lreg_in_valid     (1'b0),
    .lreg_in_we        (1'b0),
    .lreg_in_addr      ('0),
    .lreg_in_wdata     ('0),
    .lreg_out_valid    (),
    .lreg_out_we       (),
    .lreg_out_addr     (),
    .lreg_out_wdata    (),
    .lreg_rsp_in_valid (1'b0),
    .lreg_rsp_in_data  ('0),
    .lreg_rsp_out_valid(),
    .lreg_rsp_out_data ()
  );

  // table macros as the top connects them
  fakeram7_256x256 u_table_a (
    .rd_out (rdata_a),
    .addr_in(addr_a),
    .we_in  (we_a),
    .wd_in  (wdata),
    .clk    (cclk),
    .ce_in  (ce_a)
  );

  fakeram7_256x256 u_table_b (
    .rd_out (rdata_b),
    .addr_in(addr_b),
    .we_in  (we_b),
    .wd_in  (wdata),
    .clk    (cclk),
    .ce_in  (ce_b)
  );

  `include "probes.vh"

  // The resets start unknown, are asserted together after the clocks have started and are released
  // together. Probes are written at every falling edge of cclk from the release on.
  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("out=%s", out_file)) begin
      $display("FOUR STATE ERROR +reset_ps=, +cycles= and +out= are required");
      $finish;
    end
    out = $fopen(out_file, "w");
    #1;
    cclk_rst_n = 1'b0;
    lclk_rst_n = 1'b0;
    #(reset_ps / 1000.0);
    cclk_rst_n = 1'b1;
    lclk_rst_n = 1'b1;
    $fwrite(out, "release %0t\n", $realtime);
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge cclk);
      $fwrite(out, "%0d %b %b\n", cycle, control_probes, data_probes);
    end
    $fclose(out);
    $display("FOUR STATE DONE %0d cycles", cycles);
    $finish;
  end

endmodule
