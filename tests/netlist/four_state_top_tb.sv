`timescale 1ns/1fs

module four_state_top_tb;

  logic cclk = 1'b0;
  logic lclk_f = 1'b0;
  logic lclk_s = 1'b0;
  logic rclk = 1'b0;
  logic cclk_rst_n;
  logic lclk_rst_n;
  logic rclk_rst_n;

  int    reset_ps;
  int    reg_reset_ps;
  int    cycles;
  int    cycle;
  string out_file;
  int    out;

  // f200 clocks
  always #0.4444445 cclk = ~cclk;
  always #0.5 lclk_f = ~lclk_f;
  always #0.7757575 lclk_s = ~lclk_s;
  always #5.0 rclk = ~rclk;

  sheriff_rtm dut (
    .cclk       (cclk),
    .lclk_f     (lclk_f),
    .lclk_s     (lclk_s),
    .rclk       (rclk),
    .sclk       (1'b0),
    .cclk_rst_n (cclk_rst_n),
    .lclk_rst_n (lclk_rst_n),
    .rclk_rst_n (rclk_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .desc_valid ('0),
    .desc_first ('0),
    .desc_data  ('0),
    .exp_tdata  (),
    .exp_tvalid (),
    .exp_tlast  (),
    .exp_tready (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  ()
  );

  `include "probes.vh"

  // The resets start unknown and are asserted together after the clocks have started. The register reset
  // is longer and is released later. Probes are written at every falling edge of cclk from the release of
  // the core and lane resets on.
  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps) || !$value$plusargs("reg_reset_ps=%d", reg_reset_ps)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("out=%s", out_file)) begin
      $display("FOUR STATE ERROR +reset_ps=, +reg_reset_ps=, +cycles= and +out= are required");
      $finish;
    end
    out = $fopen(out_file, "w");
    #1;
    cclk_rst_n = 1'b0;
    lclk_rst_n = 1'b0;
    rclk_rst_n = 1'b0;
    fork
      #(reg_reset_ps / 1000.0) rclk_rst_n = 1'b1;
      begin
        #(reset_ps / 1000.0);
        cclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        $fwrite(out, "release %0t\n", $realtime);
        for (cycle = 0; cycle < cycles; cycle++) begin
          @(negedge cclk);
          $fwrite(out, "%0d %b %b\n", cycle, control_probes, data_probes);
        end
      end
    join
    $fclose(out);
    $display("FOUR STATE DONE %0d cycles", cycles);
    $finish;
  end

endmodule
