// Feedback delay line in flops, shifted once per sample behind its own clock gate
module amc_fft_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] feedback,
  output logic [WIDTH-1:0] head
);

  logic gclk;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(advance),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge gclk) begin
    line[0] <= feedback;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign head = line[DEPTH-1];

endmodule
