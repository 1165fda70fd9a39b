// Carry-save reduction of partial-product rows to a sum row and a carry row
module amc_fft_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Rows wait in a queue. Each 3:2 compressor takes the oldest three and appends its two results,
  // which builds a Wallace tree without a hand-drawn schedule.
  logic [WIDTH-1:0] queue [3*ROWS-4];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign queue[r] = rows[r*WIDTH +: WIDTH];
  end

  for (genvar k = 0; k < ROWS - 2; k++) begin : g_compress
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    assign x = queue[3*k];
    assign y = queue[3*k+1];
    assign z = queue[3*k+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign queue[ROWS+2*k] = x ^ y ^ z;
    assign queue[ROWS+2*k+1] = {majority[WIDTH-2:0], 1'b0};
  end

  assign sum = queue[3*ROWS-6];
  assign carry = queue[3*ROWS-5];

endmodule
