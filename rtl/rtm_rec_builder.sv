module rtm_rec_builder
  import rtm_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           test_en,
  input  logic [2:0]     lane_id,

  // from U2
  output logic           room,
  input  logic           push,
  input  record_fields_t fields,
  output logic           drop,

  output logic           rec_valid,
  output logic [255:0]   rec_data,
  input  logic           rec_ready
);

  // The read pointer selects 240 record bits. As one register it drove a net of 101 loads across the
  // output edge, whose far gates missed setup at sign-off (route-4, rec_data outputs), so each quarter of the
  // record word has a copy of its own.
  localparam int COPIES = 4;
  localparam int COPY_BITS = 256 / COPIES;
  localparam int LANE_LSB = 4;

  logic [2:0]              count;
  logic [3:0]              write_slot;
  logic [COPIES-1:0][3:0]  read_slot;
  logic [2:0]              lane;
  logic                    accept;
  logic                    pop;
  logic [255:0]            slot_word [4];

  // a place freed by a pop in the same cycle is not counted
  assign room = ~count[2];
  assign accept = push & room;
  assign drop = push & ~room;
  assign pop = rec_valid & rec_ready;

  // one-hot slot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_slot <= 4'b0001;
      read_slot <= {COPIES{4'b0001}};
    end else begin
      count <= count + {2'd0, accept} - {2'd0, pop};
      if (accept) begin
        write_slot <= {write_slot[2:0], write_slot[3]};
      end
      if (pop) begin
        for (int copy = 0; copy < COPIES; copy++) begin
          read_slot[copy] <= {read_slot[copy][2:0], read_slot[copy][3]};
        end
      end
    end
  end

  // storage, one clock gate a place
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic           slot_clk;
    record_fields_t data;

    rtm_cell_icg u_gate (
      .clk     (clk),
      .en      (accept && write_slot[slot]),
      .test_en (test_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= fields;
    end

    // the record word of this place, with the lane field left to the output
    assign slot_word[slot] = {13'd0, data.tuple, data.epoch, data.srtt, data.rtt_min, data.retx1, data.retx0,
                              data.time16, data.stream, data.dir, data.tag, data.index, 3'd0, data.reason,
                              data.kind};
  end

  // output
  always_ff @(posedge clk) begin
    lane <= lane_id;
  end

  assign rec_valid = count != 3'd0;

  always_comb begin
    rec_data = '0;
    for (int pos = 0; pos < 256; pos++) begin
      for (int slot = 0; slot < 4; slot++) begin
        rec_data[pos] |= slot_word[slot][pos] & read_slot[pos / COPY_BITS][slot];
      end
    end
    rec_data[LANE_LSB +: 3] = lane;
  end

endmodule
