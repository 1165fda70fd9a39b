// Radix-2 butterfly of one SDF stage, with the -j rotation of the second butterfly in a radix-2^2 pair
module amc_fft_butterfly #(
  parameter int TAG_W = 10,
  parameter int SPAN_BITS = 0,
  parameter bit ROTATE = 1'b0
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [TAG_W-1:0] early_tag,
  input  logic [31:0]      in_data,
  input  logic [31:0]      head,
  output logic [31:0]      feedback,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_data
);

  // Steering is decoded a cycle ahead, from the tag that in_tag takes at the next edge, so it leaves
  // flops instead of a tag bit with 130 loads. Each select has two copies of opposite polarity,
  // because synthesis merges flops that hold the same function.
  logic take_sum;
  logic take_input;
  logic rotate;
  logic straight;

  always_ff @(posedge pipe_clk) begin
    take_sum <= early_tag[SPAN_BITS];
    take_input <= ~early_tag[SPAN_BITS];
  end

  if (ROTATE) begin : g_rotate
    always_ff @(posedge pipe_clk) begin
      rotate <= early_tag[SPAN_BITS] & ~early_tag[SPAN_BITS+1];
      straight <= ~early_tag[SPAN_BITS] | early_tag[SPAN_BITS+1];
    end
  end else begin : g_plain
    assign rotate = 1'b0;
    assign straight = 1'b1;
  end

  // Both registers load on every pipe_clk edge, so the copies always match the tag beside the data.
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (take_sum == in_tag[SPAN_BITS] && take_input != in_tag[SPAN_BITS])
        else $error("amc_fft_butterfly: combine select out of step with the tag");
      assert (rotate == (ROTATE && in_tag[SPAN_BITS] && !in_tag[SPAN_BITS+1]) && straight != rotate)
        else $error("amc_fft_butterfly: rotate select out of step with the tag");
    end
  end

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;

  assign x_re = in_data[31:16];
  assign x_im = in_data[15:0];
  assign u_re = head[31:16];
  assign u_im = head[15:0];

  // Sum and difference, each one carry chain. Under rotation x becomes (x_im, -x_re), and the negation
  // is folded into the operand inversion and carry-in.
  logic [15:0] sum_re_operand;
  logic [15:0] sum_im_operand;
  logic [15:0] diff_re_operand;
  logic [15:0] diff_im_operand;
  logic        sum_im_carry;
  logic        diff_im_carry;

  assign sum_re_operand = rotate ? x_im : x_re;
  assign diff_re_operand = ~sum_re_operand;
  assign sum_im_operand = straight ? x_im : ~x_re;
  assign sum_im_carry = rotate;
  assign diff_im_operand = straight ? ~x_im : x_re;
  assign diff_im_carry = straight;

  logic [16:0] sum_re;
  logic [16:0] sum_im;
  logic [16:0] diff_re;
  logic [16:0] diff_im;

  assign sum_re = {u_re[15], u_re} + {sum_re_operand[15], sum_re_operand};
  assign sum_im = {u_im[15], u_im} + {sum_im_operand[15], sum_im_operand} + {16'd0, sum_im_carry};
  assign diff_re = {u_re[15], u_re} + {diff_re_operand[15], diff_re_operand} + 17'd1;
  assign diff_im = {u_im[15], u_im} + {diff_im_operand[15], diff_im_operand} + {16'd0, diff_im_carry};

  // Halve by dropping the low bit
  assign feedback = take_input ? in_data : {diff_re[16:1], diff_im[16:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_tag <= in_tag;
    out_data <= take_sum ? {sum_re[16:1], sum_im[16:1]} : head;
  end

endmodule
