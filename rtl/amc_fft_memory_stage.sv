// SDF stage whose feedback delay sits in a two-port SRAM. Each sample reads its slot (its position
// modulo the span) on arrival, waits out the two-cycle read with the slot, and writes its feedback
// back to the same slot one cycle later, so the delay counts samples however valid is spaced.
module amc_fft_memory_stage #(
  parameter int TAG_W = 10,
  parameter int SPAN_BITS = 7,
  parameter bit ROTATE = 1'b0
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_data,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [TAG_W-1:0] out_early_tag,
  output logic [31:0]      out_data,
  output logic             read_en,
  output logic [7:0]       read_addr,
  input  logic [31:0]      read_data,
  output logic             write_en,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data
);

  // Read on arrival. A restart that cuts a frame short can bring a slot round again while its write
  // is pending, so the read is dropped then; it belongs to a cut frame whose outputs are discarded.
  logic [7:0] slot;

  assign slot = 8'(in_tag[SPAN_BITS-1:0]);
  assign read_addr = slot;
  assign read_en = in_valid & ~(write_en & (write_addr == slot));

  // Wait for the read data
  logic             wait_valid [2];
  logic [TAG_W-1:0] wait_tag [2];
  logic [31:0]      wait_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= in_valid;
      wait_valid[1] <= wait_valid[0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    wait_tag[0] <= in_tag;
    wait_data[0] <= in_data;
    wait_tag[1] <= wait_tag[0];
    wait_data[1] <= wait_data[0];
  end

  logic [31:0] feedback;

  amc_fft_butterfly #(
    .TAG_W(TAG_W),
    .SPAN_BITS(SPAN_BITS),
    .ROTATE(ROTATE)
  ) u_butterfly (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(wait_valid[1]),
    .in_tag(wait_tag[1]),
    .early_tag(wait_tag[0]),
    .in_data(wait_data[1]),
    .head(read_data),
    .feedback(feedback),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_data(out_data)
  );

  assign out_early_tag = wait_tag[1];

  // Write back to the same slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= wait_valid[1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_addr <= 8'(wait_tag[1][SPAN_BITS-1:0]);
    write_data <= feedback;
  end

endmodule
