module rtm_lclk_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  seen,
  input  logic [1:0]  kept,
  input  logic [1:0]  overflow,
  input  logic [1:0]  framing,
  input  logic        cclk,
  input  logic        crst,
  input  logic        lane_in_reset,
  input  logic        rd_req,
  input  logic [2:0]  rd_sel,
  output logic        rd_done,
  output logic [31:0] rd_data
);

  logic [1:0]  seen_q;
  logic [1:0]  kept_q;
  logic [1:0]  overflow_q;
  logic [1:0]  framing_q;
  logic [31:0] counts [7];
  logic [31:0] held;
  logic [2:0]  sel_held;
  logic        req_toggle;
  logic        req_at_lane;
  logic        ack_toggle;
  logic        ack_at_core;
  logic        waiting;
  logic        busy;
  logic        answer_zero;

  // lane-domain counters; the pulses are registered first because kept comes late in the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_q <= '0;
      kept_q <= '0;
      overflow_q <= '0;
      framing_q <= '0;
      for (int i = 0; i < 7; i++) begin
        counts[i] <= '0;
      end
    end else begin
      seen_q <= seen;
      kept_q <= kept;
      overflow_q <= overflow;
      framing_q <= framing;
      counts[0] <= counts[0] + 32'(seen_q[0]);
      counts[1] <= counts[1] + 32'(seen_q[1]);
      counts[2] <= counts[2] + 32'(kept_q[0]);
      counts[3] <= counts[3] + 32'(kept_q[1]);
      counts[4] <= counts[4] + 32'(overflow_q[0]);
      counts[5] <= counts[5] + 32'(overflow_q[1]);
      counts[6] <= counts[6] + 32'({framing_q[0] & framing_q[1], framing_q[0] ^ framing_q[1]});
    end
  end

  // request toggle into the lane domain
  rtm_cell_sync u_req_sync (
    .clk(clk),
    .d  (req_toggle),
    .q  (req_at_lane)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_at_lane;
    end
  end

  // sel_held is stable from before the toggle was sent until the answer returns. The count is taken only
  // at the edge that answers a request and is not cleared by the lane reset, because the core side may be
  // taking it at that edge.
  always_ff @(posedge clk) begin
    if (!rst && req_at_lane != ack_toggle) begin
      held <= counts[sel_held];
    end
  end

  // answer toggle back to the core domain
  rtm_cell_sync u_ack_sync (
    .clk(cclk),
    .d  (ack_toggle),
    .q  (ack_at_core)
  );

  // A request waits until the previous handshake has settled, because after a core reset alone
  // the lane side may still return an old toggle. A lane in reset answers at once with zero.
  always_ff @(posedge cclk) begin
    if (crst) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      busy <= 1'b0;
      rd_done <= 1'b0;
      answer_zero <= 1'b0;
    end else if (lane_in_reset) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      busy <= 1'b0;
      rd_done <= rd_req | waiting | busy;
      answer_zero <= 1'b1;
    end else begin
      rd_done <= 1'b0;
      answer_zero <= 1'b0;
      if (rd_req) begin
        waiting <= 1'b1;
      end else if (waiting && ack_at_core == req_toggle) begin
        waiting <= 1'b0;
        busy <= 1'b1;
        req_toggle <= ~req_toggle;
      end else if (busy && ack_at_core == req_toggle) begin
        busy <= 1'b0;
        rd_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (rd_req) begin
      sel_held <= rd_sel;
    end
  end

  assign rd_data = answer_zero ? '0 : held;

endmodule
