module rtm_aging_scanner (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [31:0] epoch_cycles,
  input  logic        epoch_restart,

  // descriptors as they reach U2
  input  logic        desc_valid,
  input  logic [25:0] desc_time,

  // scan ops; scan_time is the reference time that an op entering U1 takes
  output logic        scan_request,
  output logic [8:0]  scan_index,
  output logic [25:0] scan_time,
  input  logic        scan_take,

  output logic [7:0]  epoch
);

  logic [4:0]  tick_count;
  logic        tick;
  logic [25:0] ref_time;
  logic [25:0] time_behind;
  logic        time_load;
  logic [31:0] epoch_count;
  logic        epoch_end;

  // walk
  assign scan_request = enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
    end else if (scan_take) begin
      scan_index <= scan_index + 9'd1;
    end
  end

  // Reference time: one 16 ns unit every 18 cycles, or the time of an arrival. An arrival up to
  // 1023 units behind comes from the other stream and is passed over.
  assign tick = tick_count == 5'd17;
  assign time_behind = ref_time - desc_time;
  assign time_load = desc_valid & ~((time_behind != 26'd0) & (time_behind[25:10] == 16'd0));

  // A scan op takes the next value as it enters U1, so that the load by the op in U2, whose update it
  // may read through the bypass, is never older than the first-seen times it judges.
  always_comb begin
    if (time_load) begin
      scan_time = desc_time;
    end else if (tick) begin
      scan_time = ref_time + 26'd1;
    end else begin
      scan_time = ref_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      ref_time <= '0;
    end else begin
      tick_count <= tick ? 5'd0 : tick_count + 5'd1;
      ref_time <= scan_time;
    end
  end

  // Epoch: the count runs from 1 to EPOCH_CYCLES, so the end of an epoch is a compare of
  // registers. A write of EPOCH_CYCLES starts a new count.
  assign epoch_end = epoch_count == epoch_cycles;

  always_ff @(posedge clk) begin
    if (rst || epoch_restart) begin
      epoch_count <= 32'd1;
    end else if (epoch_cycles != 32'd0) begin
      epoch_count <= epoch_end ? 32'd1 : epoch_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
    end else if (!epoch_restart && epoch_cycles != 32'd0 && epoch_end) begin
      epoch <= epoch + 8'd1;
    end
  end

endmodule
