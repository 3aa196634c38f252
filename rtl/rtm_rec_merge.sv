module rtm_rec_merge (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,
  input  logic [7:0]    rec_valid,
  input  logic [2047:0] rec_data,
  output logic [7:0]    rec_ready,
  output logic [255:0]  exp_tdata,
  output logic          exp_tvalid,
  output logic          exp_tlast,
  input  logic          exp_tready,
  output logic [31:0]   exported
);

  // record bits 255:243 are always zero and are not carried
  localparam int WIDTH = 243;

  logic             stage_valid [8];
  logic [WIDTH-1:0] stage_data [8];
  logic             stage_up_ready [8];
  logic             stage_out_ready [8];

  logic             east_ready;
  logic             west_ready;

  // chains: lanes 0 to 3 eastward, lanes 7 to 4 westward
  for (genvar k = 0; k < 8; k++) begin : g_stage
    logic             up_valid;
    logic [WIDTH-1:0] up_data;

    if (k == 0 || k == 7) begin : g_end
      assign up_valid = 1'b0;
      assign up_data = '0;
    end else if (k < 4) begin : g_east
      assign up_valid = stage_valid[k-1];
      assign up_data = stage_data[k-1];
    end else begin : g_west
      assign up_valid = stage_valid[k+1];
      assign up_data = stage_data[k+1];
    end

    if (k == 3) begin : g_east_head
      assign stage_out_ready[k] = east_ready;
    end else if (k == 4) begin : g_west_head
      assign stage_out_ready[k] = west_ready;
    end else if (k < 4) begin : g_east_next
      assign stage_out_ready[k] = stage_up_ready[k+1];
    end else begin : g_west_next
      assign stage_out_ready[k] = stage_up_ready[k-1];
    end

    rtm_rec_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst       (rst),
      .test_en   (test_en),
      .own_valid (rec_valid[k]),
      .own_data  (rec_data[256*k +: WIDTH]),
      .own_ready (rec_ready[k]),
      .up_valid  (up_valid),
      .up_data   (up_data),
      .up_ready  (stage_up_ready[k]),
      .out_valid (stage_valid[k]),
      .out_data  (stage_data[k]),
      .out_ready (stage_out_ready[k])
    );
  end

  // export stage at the meeting point, whose output register drives the port
  logic             out_valid;
  logic [WIDTH-1:0] out_data;

  rtm_rec_stage #(
    .WIDTH (WIDTH),
    .GATED (1'b0)
  ) u_export (
    .clk       (clk),
    .rst       (rst),
    .test_en   (test_en),
    .own_valid (stage_valid[3]),
    .own_data  (stage_data[3]),
    .own_ready (east_ready),
    .up_valid  (stage_valid[4]),
    .up_data   (stage_data[4]),
    .up_ready  (west_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (exp_tready)
  );

  assign exp_tdata = {13'd0, out_data};
  assign exp_tvalid = out_valid;
  assign exp_tlast = 1'b1;

  // records sent. The handshake is registered first, because exp_tready arrives late from the north edge, so
  // the count follows a beat by one cycle. The upper half takes a sum prepared in advance, so that no carry
  // runs through all 32 bits in one cycle.
  logic        sent;
  logic [15:0] exported_high_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid && exp_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exported <= '0;
      exported_high_next <= 16'd1;
    end else begin
      exported_high_next <= exported[31:16] + 16'd1;
      if (sent) begin
        exported[15:0] <= exported[15:0] + 16'd1;
      end
      if (sent && exported[15:0] == 16'hFFFF) begin
        exported[31:16] <= exported_high_next;
      end
    end
  end

endmodule
