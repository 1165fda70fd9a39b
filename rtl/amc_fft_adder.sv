// Carry-propagate adder cut into slices, one slice a cycle, low slice first
module amc_fft_adder #(
  parameter int WIDTH = 32,
  parameter int SLICE = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0] stage_a [SLICES+1];
  logic [WIDTH-1:0] stage_b [SLICES+1];
  logic [WIDTH-1:0] stage_sum [SLICES+1];
  logic             stage_carry [SLICES+1];

  assign stage_a[0] = a;
  assign stage_b[0] = b;
  assign stage_sum[0] = '0;
  assign stage_carry[0] = 1'b0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic [BITS:0] part;

    assign part = {1'b0, stage_a[s][LOW +: BITS]} + {1'b0, stage_b[s][LOW +: BITS]} + {{BITS{1'b0}}, stage_carry[s]};

    // Operand bits below the slice and sum bits above it are never read, so synthesis drops them.
    always_ff @(posedge clk) begin
      stage_a[s+1] <= stage_a[s];
      stage_b[s+1] <= stage_b[s];
      stage_sum[s+1] <= stage_sum[s];
      stage_sum[s+1][LOW +: BITS] <= part[BITS-1:0];
      stage_carry[s+1] <= part[BITS];
    end
  end

  assign sum = stage_sum[SLICES];

endmodule
