// Twiddle multiplier after a radix-2^2 pair. The twiddle comes from the cosine table, radix-4 Booth
// digits of its magnitudes select the partial products, a carry-save tree reduces them, and a
// two-slice adder finishes the sum, rounded half up to 16 bits.
module amc_fft_twiddle #(
  parameter int TAG_W = 10,
  parameter int SPAN_BITS = 6
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [TAG_W-1:0] early_tag,
  input  logic [31:0]      in_data,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [TAG_W-1:0] out_early_tag,
  output logic [31:0]      out_data
);

  localparam int LATENCY = 4;
  localparam int WIDTH = 31;
  localparam int ROWS = 18;

  // Twiddle exponent from the position. The pair's output index is position + span, and its
  // exponent is (index mod span) times the bit-reversed two bits above.
  function automatic logic [7:0] angle_of(logic [TAG_W-1:0] tag);
    logic [1:0]           quarter;
    logic [1:0]           factor;
    logic [SPAN_BITS+1:0] exponent;
    quarter = tag[SPAN_BITS +: 2] + 2'd1;
    factor = {quarter[0], quarter[1]};
    exponent = tag[SPAN_BITS-1:0] * factor;
    return 8'(exponent) << (6 - SPAN_BITS);
  endfunction

  // The angle is registered a cycle ahead, from the tag that in_tag takes at the next edge, so the
  // first cycle holds only the table look-ups and the digit decode.
  logic [7:0] cos_angle;
  logic [7:0] sin_angle;

  always_ff @(posedge pipe_clk) begin
    cos_angle <= angle_of(early_tag);
  end

  assign sin_angle = cos_angle - 8'd64;

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (cos_angle == angle_of(in_tag))
        else $error("amc_fft_twiddle: angle out of step with the tag");
    end
  end

  logic [14:0] cos_magnitude;
  logic        cos_negative;
  logic [14:0] sin_magnitude;
  logic        sin_negative;

  amc_fft_cosine u_cos (
    .angle(cos_angle),
    .magnitude(cos_magnitude),
    .negative(cos_negative)
  );

  amc_fft_cosine u_sin (
    .angle(sin_angle),
    .magnitude(sin_magnitude),
    .negative(sin_negative)
  );

  // Booth digits of the magnitudes, as {negative, double, single}. Negating every digit negates the
  // value, so the table's sign costs no adder.
  logic [16:0] cos_bits;
  logic [16:0] sin_bits;
  logic [2:0]  cos_select [8];
  logic [2:0]  sin_select [8];

  assign cos_bits = {1'b0, cos_magnitude, 1'b0};
  assign sin_bits = {1'b0, sin_magnitude, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic [2:0] c;
    logic [2:0] s;

    assign c = cos_bits[2*i +: 3];
    assign s = sin_bits[2*i +: 3];
    assign cos_select[i] = {c[2] ^ cos_negative, (c == 3'b100) | (c == 3'b011), c[1] ^ c[0]};
    assign sin_select[i] = {s[2] ^ sin_negative, (s == 3'b100) | (s == 3'b011), s[1] ^ s[0]};
  end

  // Digit bits that stay zero at this stage's angles, three bits {negative, double, single} per digit.
  // With SPAN_BITS = 2 every angle is a multiple of 16 (magnitudes 32767, 30273, 23170, 12539 and 0),
  // so digit 1 is never a double and digit 2 is always zero. With SPAN_BITS = 1, at 128 points, the
  // angles are multiples of 32 (32767, 23170 and 0) and the sine is never negative. These bits are
  // constants rather than flops, because synthesis removes such flops and the netlist must keep the
  // RTL's registers. The table's own digits are checked against them below.
  function automatic logic [23:0] fixed_digits(input logic sine);
    case (SPAN_BITS)
      1: fixed_digits = sine ? 24'h8522D0 : 24'h0522D0;
      2: fixed_digits = 24'h0000D0;
      default: fixed_digits = '0;
    endcase
  endfunction

  localparam logic [23:0] COS_FIXED = fixed_digits(1'b0);
  localparam logic [23:0] SIN_FIXED = fixed_digits(1'b1);

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      for (int i = 0; i < 8; i++) begin
        assert (((cos_select[i] & COS_FIXED[3*i +: 3]) == '0) && ((sin_select[i] & SIN_FIXED[3*i +: 3]) == '0))
          else $error("amc_fft_twiddle: a fixed digit bit is set");
      end
    end
  end

  // Digits and data. The imaginary rows take inverted copies of the digits, because synthesis
  // merges flops of one function and each select would then drive 62 row bits.
  logic [2:0]         cos_digit [8];
  logic [2:0]         sin_digit [8];
  logic [2:0]         cos_digit_n [8];
  logic [2:0]         sin_digit_n [8];
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;

  for (genvar i = 0; i < 8; i++) begin : g_digit_flops
    for (genvar b = 0; b < 3; b++) begin : g_bit
      if (COS_FIXED[3*i+b]) begin : g_cos_fixed
        assign cos_digit[i][b] = 1'b0;
        assign cos_digit_n[i][b] = 1'b1;
      end else begin : g_cos
        always_ff @(posedge pipe_clk) begin
          cos_digit[i][b] <= cos_select[i][b];
          cos_digit_n[i][b] <= ~cos_select[i][b];
        end
      end

      if (SIN_FIXED[3*i+b]) begin : g_sin_fixed
        assign sin_digit[i][b] = 1'b0;
        assign sin_digit_n[i][b] = 1'b1;
      end else begin : g_sin
        always_ff @(posedge pipe_clk) begin
          sin_digit[i][b] <= sin_select[i][b];
          sin_digit_n[i][b] <= ~sin_select[i][b];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    a_re <= in_data[31:16];
    a_im <= in_data[15:0];
  end

  // Partial products: re = a_re*cos + a_im*sin, im = a_im*cos - a_re*sin. Single and double are
  // never both set, so each row bit is an AND-OR of the two.
  logic [WIDTH-1:0] re_wide;
  logic [WIDTH-1:0] im_wide;
  logic [WIDTH-1:0] re_rows [16];
  logic [WIDTH-1:0] im_rows [16];
  logic [WIDTH-1:0] re_correction;
  logic [WIDTH-1:0] im_correction;
  logic [15:0]      re_negative;
  logic [15:0]      im_negative;

  assign re_wide = WIDTH'(a_re);
  assign im_wide = WIDTH'(a_im);

  for (genvar i = 0; i < 8; i++) begin : g_rows
    logic             re_cos_flip;
    logic             re_sin_flip;
    logic             im_cos_flip;
    logic             im_sin_flip;
    logic [WIDTH-1:0] re_cos;
    logic [WIDTH-1:0] re_sin;
    logic [WIDTH-1:0] im_cos;
    logic [WIDTH-1:0] im_sin;

    assign re_cos_flip = cos_digit[i][2];
    assign re_sin_flip = sin_digit[i][2];
    assign im_cos_flip = ~cos_digit_n[i][2];
    assign im_sin_flip = sin_digit_n[i][2];

    assign re_cos = ({WIDTH{cos_digit[i][0]}} & re_wide) | ({WIDTH{cos_digit[i][1]}} & (re_wide << 1));
    assign re_sin = ({WIDTH{sin_digit[i][0]}} & im_wide) | ({WIDTH{sin_digit[i][1]}} & (im_wide << 1));
    assign im_cos = ({WIDTH{~cos_digit_n[i][0]}} & im_wide) | ({WIDTH{~cos_digit_n[i][1]}} & (im_wide << 1));
    assign im_sin = ({WIDTH{~sin_digit_n[i][0]}} & re_wide) | ({WIDTH{~sin_digit_n[i][1]}} & (re_wide << 1));

    assign re_rows[2*i] = (re_cos_flip ? ~re_cos : re_cos) << (2 * i);
    assign re_rows[2*i+1] = (re_sin_flip ? ~re_sin : re_sin) << (2 * i);
    assign im_rows[2*i] = (im_cos_flip ? ~im_cos : im_cos) << (2 * i);
    assign im_rows[2*i+1] = (im_sin_flip ? ~im_sin : im_sin) << (2 * i);

    assign re_negative[2*i] = re_cos_flip;
    assign re_negative[2*i+1] = re_sin_flip;
    assign im_negative[2*i] = im_cos_flip;
    assign im_negative[2*i+1] = im_sin_flip;
  end

  // The +1 of each inverted row, two per digit weight, packed into one row
  for (genvar i = 0; i < 8; i++) begin : g_correction
    assign re_correction[2*i] = re_negative[2*i] ^ re_negative[2*i+1];
    assign re_correction[2*i+1] = re_negative[2*i] & re_negative[2*i+1];
    assign im_correction[2*i] = im_negative[2*i] ^ im_negative[2*i+1];
    assign im_correction[2*i+1] = im_negative[2*i] & im_negative[2*i+1];
  end

  assign re_correction[WIDTH-1:16] = '0;
  assign im_correction[WIDTH-1:16] = '0;

  localparam logic [WIDTH-1:0] ROUND = WIDTH'(1) << 14;

  logic [ROWS*WIDTH-1:0] re_tree;
  logic [ROWS*WIDTH-1:0] im_tree;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      re_tree[i*WIDTH +: WIDTH] = re_rows[i];
      im_tree[i*WIDTH +: WIDTH] = im_rows[i];
    end
    re_tree[16*WIDTH +: WIDTH] = re_correction;
    im_tree[16*WIDTH +: WIDTH] = im_correction;
    re_tree[17*WIDTH +: WIDTH] = ROUND;
    im_tree[17*WIDTH +: WIDTH] = ROUND;
  end

  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  amc_fft_csa #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_re_tree (
    .rows(re_tree),
    .sum(re_sum),
    .carry(re_carry)
  );

  amc_fft_csa #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_im_tree (
    .rows(im_tree),
    .sum(im_sum),
    .carry(im_carry)
  );

  logic [WIDTH-1:0] re_sum_q;
  logic [WIDTH-1:0] re_carry_q;
  logic [WIDTH-1:0] im_sum_q;
  logic [WIDTH-1:0] im_carry_q;

  always_ff @(posedge pipe_clk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
  end

  // Final add over two cycles
  logic [WIDTH-1:0] re_total;
  logic [WIDTH-1:0] im_total;

  amc_fft_adder #(
    .WIDTH(WIDTH),
    .SLICE(16)
  ) u_re_adder (
    .clk(pipe_clk),
    .a(re_sum_q),
    .b(re_carry_q),
    .sum(re_total)
  );

  amc_fft_adder #(
    .WIDTH(WIDTH),
    .SLICE(16)
  ) u_im_adder (
    .clk(pipe_clk),
    .a(im_sum_q),
    .b(im_carry_q),
    .sum(im_total)
  );

  assign out_data = {re_total[30:15], im_total[30:15]};

  // Valid and tag beside the data
  logic [LATENCY-1:0] valid_line;
  logic [TAG_W-1:0]   tag_line [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge pipe_clk) begin
    tag_line[0] <= in_tag;
    for (int i = 1; i < LATENCY; i++) begin
      tag_line[i] <= tag_line[i-1];
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_tag = tag_line[LATENCY-1];
  assign out_early_tag = tag_line[LATENCY-2];

endmodule
