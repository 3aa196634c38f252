module rtm_rec_stage #(
  parameter int WIDTH = 243,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  input  logic             own_valid,
  input  logic [WIDTH-1:0] own_data,
  output logic             own_ready,
  input  logic             up_valid,
  input  logic [WIDTH-1:0] up_data,
  output logic             up_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             own_take;
  logic             up_take;
  logic             both_take;
  logic             in_valid;
  logic             out_free;
  logic             out_valid_next;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             empty_next;
  logic             own_wait;
  logic             up_wait;
  logic             own_first;
  logic             last_up;
  logic             last_up_next;
  logic             grant_up_next;

  assign own_take = own_valid && own_ready;
  assign up_take = up_valid && up_ready;
  assign both_take = own_take && up_take;
  assign in_valid = own_take || up_take;
  assign out_free = !out_valid || out_ready;
  assign out_valid_next = out_free ? (skid_valid || in_valid) : out_valid;

  // Both readies are high only while the stage is empty, where the output register is free, so two records
  // taken together go to the output and the skid register.
  assign skid_valid_next = skid_valid ? !out_free : ((in_valid && !out_free) || both_take);
  assign empty_next = !out_valid_next && !skid_valid_next;

  // round robin while both wait or both are taken, otherwise the input that waits or was taken last
  assign own_first = own_valid && (!up_valid || last_up);
  assign own_wait = own_valid && !own_take;
  assign up_wait = up_valid && !up_take;
  assign last_up_next = both_take ? own_first : (up_take || (last_up && !own_take));

  always_comb begin
    if (own_wait && up_wait) begin
      grant_up_next = !last_up_next;
    end else if (own_wait || up_wait) begin
      grant_up_next = up_wait;
    end else begin
      grant_up_next = last_up_next;
    end
  end

  // readies are registered, and the skid register takes the record that arrives while the output
  // register is held
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      own_ready <= 1'b0;
      up_ready <= 1'b0;
      last_up <= 1'b1;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      own_ready <= !skid_valid_next && (empty_next || !grant_up_next);
      up_ready <= !skid_valid_next && (empty_next || grant_up_next);
      last_up <= last_up_next;
    end
  end

  // Data selects. The skid register holds a record only while both readies are low, and with both readies
  // high the output takes the first record and the skid register the second.
  logic             out_own;
  logic             out_up;
  logic             skid_own;
  logic             skid_up;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] skid_next;

  assign out_own = own_ready && (!up_ready || own_first);
  assign out_up = up_ready && (!own_ready || !own_first);
  assign skid_own = own_ready && (!up_ready || !own_first);
  assign skid_up = up_ready && (!own_ready || own_first);

  assign next_data = ({WIDTH{skid_valid}} & skid_data) | ({WIDTH{out_own}} & own_data) | ({WIDTH{out_up}} & up_data);
  assign skid_next = ({WIDTH{skid_valid}} & skid_data) | ({WIDTH{skid_own}} & own_data) | ({WIDTH{skid_up}} & up_data);

  // A stage whose out_ready comes from a port loads its output register by enable. A clock gate's enable
  // is timed to the gate's clock pin, which runs about 200 ps ahead of the registers that the port's
  // budget counts from.
  if (GATED) begin : g_gated
    logic out_clk;

    rtm_cell_icg u_out_gate (
      .clk     (clk),
      .en      (out_free),
      .test_en (test_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= next_data;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (out_free) begin
        out_data <= next_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    skid_data <= skid_next;
  end

endmodule
