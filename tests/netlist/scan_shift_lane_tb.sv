`timescale 1ns/1ps

module scan_shift_lane_tb;

  parameter int CYCLES = 1;

  logic       sclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [CYCLES];
  string      pattern_file;
  string      out_file;
  int         out;

  // The descriptor inputs change at random twice a cycle: the flops that they reach take their scan inputs
  // while the chains shift, so no chain may see them. The shift mode's constraints hold them on that ground.
  logic shuffle = 1'b0;
  wire [1:0] desc_valid;
  wire [1:0] desc_first;
  wire [511:0] desc_data;
  descriptor_source #(.LANES(1)) descriptors (.shuffle, .desc_valid, .desc_first, .desc_data);

  // The lane's cclk pin carries the top's CCLK root, which passes SCLK in shift. The lane clocks are held
  // low and the resets asserted, so that the unscanned registers stay known.
  rtm_lane dut (
    .cclk              (sclk),
    .lclk_f            (1'b0),
    .lclk_s            (1'b0),
    .sclk              (sclk),
    .cclk_rst_n        (1'b0),
    .lclk_rst_n        (1'b0),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane_id           (3'd0),
    .desc_valid        (desc_valid),
    .desc_first        (desc_first),
    .desc_data         (desc_data),
    .tbl_addr_a        (),
    .tbl_addr_b        (),
    .tbl_ce_a          (),
    .tbl_ce_b          (),
    .tbl_we_a          (),
    .tbl_we_b          (),
    .tbl_wdata         (),
    .tbl_rdata_a       ('0),
    .tbl_rdata_b       ('0),
    .rec_valid         (),
    .rec_data          (),
    .rec_ready         (1'b0),
    .hist_valid        (),
    .hist_bin          (),
    .hist_count        (),
    .hist_ready        (1'b0),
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

  // one shift a cycle: new scan inputs while SCLK is low, scan outputs read just before it falls
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)) begin
      $display("SCAN ERROR +pattern= and +out= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    out = $fopen(out_file, "w");
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      shuffle = ~shuffle;
      #5 sclk = 1'b1;
      #1 shuffle = ~shuffle;
      #3 $fwrite(out, "%b\n", scan_out);
      #1 sclk = 1'b0;
    end
    $fclose(out);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
