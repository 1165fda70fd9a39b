// Cosine of angle*2*pi/256 at 32767 full scale, as magnitude and sign
module amc_fft_cosine (
  input  logic [7:0]  angle,
  output logic [14:0] magnitude,
  output logic        negative
);

  // Fold onto the first quadrant
  logic [6:0] index;

  assign index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
  assign negative = angle[7] ^ angle[6];

  amc_fft_cosine_table u_table (
    .index(index),
    .value(magnitude)
  );

endmodule
