module rtm_arbiter
  import rtm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        issue_macro,

  // descriptor fifo heads
  input  logic [1:0]  fifo_valid,
  input  desc_word_t  fifo_data_0,
  input  desc_word_t  fifo_data_1,
  output logic [1:0]  fifo_pop,

  // aging scanner
  input  logic        scan_request,
  input  logic [8:0]  scan_index,
  output logic        scan_take,

  output table_op_t   issue
);

  logic [1:0] ready;
  logic       pick;
  logic       last;
  logic       take_desc;

  // a head qualifies when its macro has the next read slot
  assign ready[0] = enable & fifo_valid[0] & (fifo_data_0.index[0] == issue_macro);
  assign ready[1] = enable & fifo_valid[1] & (fifo_data_1.index[0] == issue_macro);
  assign pick = ready[1] & (~ready[0] | ~last);
  assign take_desc = |ready;
  assign fifo_pop[0] = ready[0] & ~pick;
  assign fifo_pop[1] = ready[1] & pick;

  // the scanner takes a slot that no descriptor takes
  assign scan_take = enable & ~take_desc & scan_request & (scan_index[0] == issue_macro);

  always_comb begin
    issue.valid = take_desc | scan_take;
    issue.scan = ~take_desc;
    issue.word = pick ? fifo_data_1 : fifo_data_0;
    // The stream is the FIFO that the head came from. Taken from the FIFO's rows, the bit is constant in each
    // FIFO, and synthesis folds it into a register that the RTL leaves unknown until a row is written.
    issue.word.stream = pick;
    if (!take_desc) begin
      issue.word.index = scan_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 1'b0;
    end else if (take_desc) begin
      last <= pick;
    end
  end

endmodule
