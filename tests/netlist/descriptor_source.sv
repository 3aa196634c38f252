`timescale 1ns/1ps

// Random descriptor inputs for the scan shift benches: new values on every change of shuffle.
module descriptor_source #(parameter int LANES = 1) (
  input  logic                    shuffle,
  output logic [2*LANES-1:0]      desc_valid,
  output logic [2*LANES-1:0]      desc_first,
  output logic [512*LANES-1:0]    desc_data
);

  initial begin
    desc_valid = '0;
    desc_first = '0;
    desc_data = '0;
  end

  always @(shuffle) begin
    desc_valid = (2 * LANES)'($urandom);
    desc_first = (2 * LANES)'($urandom);
    for (int word = 0; word < 16 * LANES; word++)
      desc_data[32 * word +: 32] = $urandom;
  end

endmodule
