`timescale 1ns/1ps

module scan_shift_top_tb;

  parameter int CYCLES = 1;

  logic        sclk = 1'b0;
  logic [67:0] scan_in = '0;
  wire  [67:0] scan_out;
  logic [67:0] pattern [CYCLES];
  string       pattern_file;
  string       out_file;
  int          out;

  // The descriptor inputs change at random twice a cycle: the flops that they reach take their scan inputs
  // while the chains shift, so no chain may see them. The shift mode's constraints hold them on that ground.
  logic shuffle = 1'b0;
  wire [15:0] desc_valid;
  wire [15:0] desc_first;
  wire [4095:0] desc_data;
  descriptor_source #(.LANES(8)) descriptors (.shuffle, .desc_valid, .desc_first, .desc_data);

  // The clock roots and the lanes' test muxes pass SCLK, so cclk, rclk and the lane clocks are held low.
  // The resets are asserted, so that the unscanned registers stay known.
  sheriff_rtm dut (
    .cclk       (1'b0),
    .lclk_f     (1'b0),
    .lclk_s     (1'b0),
    .rclk       (1'b0),
    .sclk       (sclk),
    .cclk_rst_n (1'b0),
    .lclk_rst_n (1'b0),
    .rclk_rst_n (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .desc_valid (desc_valid),
    .desc_first (desc_first),
    .desc_data  (desc_data),
    .exp_tdata  (),
    .exp_tvalid (),
    .exp_tlast  (),
    .exp_tready (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  ()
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
