// Window and envelope ahead of the FFT. Power frames pass I and Q through the Hann window. Envelope
// frames first form (I^2+Q^2)^2, shift it right by env_shift and saturate it to 2047, and window that
// as the real part. Squares and products are carry-save trees with sliced final adders, and both
// kinds take the same 12 cycles, so frames leave in order. Only tagged samples leave.
module amc_window
  import amc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [5:0]          env_shift,
  input  logic                smp_valid,
  input  logic [11:0]         smp_i,
  input  logic [11:0]         smp_q,
  input  logic [FFT_BITS-1:0] smp_index,
  input  logic                smp_kind,
  input  logic                smp_tag,
  output logic                win_valid,
  output logic [11:0]         win_re,
  output logic [11:0]         win_im,
  output logic                win_first,
  output logic                win_kind,
  output logic                env_saturated
);

  localparam int LATENCY = 12;
  localparam int SHIFT_STAGE = 8;

  // Datapath clock, on while a tagged sample is in flight
  logic [LATENCY-1:0] valid_line;
  logic               take;
  logic               gclk;

  assign take = smp_valid & smp_tag;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(take | (|valid_line[LATENCY-2:0])),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], take};
    end
  end

  // Sample, index and kind, carried to the window multipliers
  logic [11:0]         line_i [SHIFT_STAGE+1];
  logic [11:0]         line_q [SHIFT_STAGE+1];
  logic [FFT_BITS-1:0] line_index [SHIFT_STAGE];
  logic                line_kind [LATENCY];

  always_ff @(posedge gclk) begin
    line_i[0] <= smp_i;
    line_q[0] <= smp_q;
    line_index[0] <= smp_index;
    line_kind[0] <= smp_kind;
    for (int s = 1; s <= SHIFT_STAGE; s++) begin
      line_i[s] <= line_i[s-1];
      line_q[s] <= line_q[s-1];
    end
    for (int s = 1; s < SHIFT_STAGE; s++) begin
      line_index[s] <= line_index[s-1];
    end
    for (int s = 1; s < LATENCY; s++) begin
      line_kind[s] <= line_kind[s-1];
    end
  end

  // Cycle 0: magnitudes of I and Q
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;

  always_ff @(posedge gclk) begin
    magnitude_i <= smp_i[11] ? 12'd0 - smp_i : smp_i;
    magnitude_q <= smp_q[11] ? 12'd0 - smp_q : smp_q;
  end

  // Cycle 1: I^2 + Q^2 as carry-save rows
  logic [24*24-1:0] square_rows;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      square_rows[j*24 +: 24] = magnitude_i[j] ? 24'(magnitude_i) << j : 24'd0;
      square_rows[(j+12)*24 +: 24] = magnitude_q[j] ? 24'(magnitude_q) << j : 24'd0;
    end
  end

  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [23:0] square_sum_q;
  logic [23:0] square_carry_q;

  amc_fft_csa #(
    .ROWS(24),
    .WIDTH(24)
  ) u_square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge gclk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
  end

  // Cycles 2-3: power p = I^2 + Q^2
  logic [23:0] power;

  amc_fft_adder #(
    .WIDTH(24),
    .SLICE(12)
  ) u_power_adder (
    .clk(gclk),
    .a(square_sum_q),
    .b(square_carry_q),
    .sum(power)
  );

  // Cycle 4: p^2 as carry-save rows
  logic [24*47-1:0] envelope_rows;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      envelope_rows[j*47 +: 47] = power[j] ? 47'(power) << j : 47'd0;
    end
  end

  logic [46:0] envelope_sum;
  logic [46:0] envelope_carry;
  logic [46:0] envelope_sum_q;
  logic [46:0] envelope_carry_q;

  amc_fft_csa #(
    .ROWS(24),
    .WIDTH(47)
  ) u_envelope_tree (
    .rows(envelope_rows),
    .sum(envelope_sum),
    .carry(envelope_carry)
  );

  always_ff @(posedge gclk) begin
    envelope_sum_q <= envelope_sum;
    envelope_carry_q <= envelope_carry;
  end

  // Cycles 5-7: envelope e = p^2, 47 bits
  logic [46:0] envelope;

  amc_fft_adder #(
    .WIDTH(47),
    .SLICE(16)
  ) u_envelope_adder (
    .clk(gclk),
    .a(envelope_sum_q),
    .b(envelope_carry_q),
    .sum(envelope)
  );

  // Cycle 8: shift, saturate, and look up the window coefficient
  logic [46:0] shifted;
  logic        over;
  logic [10:0] envelope_value;
  logic        envelope_over;

  assign shifted = envelope >> env_shift;
  assign over = |shifted[46:11];

  logic [7:0]  angle;
  logic [14:0] cos_magnitude;
  logic        cos_negative;
  logic [15:0] cos_offset;
  logic [11:0] coefficient;

  assign angle = 8'(line_index[SHIFT_STAGE-1]) << (8 - FFT_BITS);

  amc_fft_cosine u_cosine (
    .angle(angle),
    .magnitude(cos_magnitude),
    .negative(cos_negative)
  );

  // Hann coefficient (32767 - cos) >> 4, so 4095 at the centre of the frame
  assign cos_offset = cos_negative ? 16'd32767 + 16'(cos_magnitude) : 16'd32767 - 16'(cos_magnitude);

  always_ff @(posedge gclk) begin
    envelope_value <= over ? 11'd2047 : shifted[10:0];
    envelope_over <= over;
    coefficient <= cos_offset[15:4];
  end

  // Cycle 9: the two window products as carry-save rows, rounded half up at bit 11
  logic signed [11:0] operand_re;
  logic signed [11:0] operand_im;
  logic               envelope_kind;

  assign envelope_kind = line_kind[SHIFT_STAGE] == KIND_ENVELOPE;
  assign operand_re = envelope_kind ? {1'b0, envelope_value} : line_i[SHIFT_STAGE];
  assign operand_im = envelope_kind ? 12'sd0 : line_q[SHIFT_STAGE];

  logic [13*24-1:0] re_rows;
  logic [13*24-1:0] im_rows;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      re_rows[j*24 +: 24] = coefficient[j] ? 24'(operand_re) << j : 24'd0;
      im_rows[j*24 +: 24] = coefficient[j] ? 24'(operand_im) << j : 24'd0;
    end
    re_rows[12*24 +: 24] = 24'd2048;
    im_rows[12*24 +: 24] = 24'd2048;
  end

  logic [23:0] re_sum;
  logic [23:0] re_carry;
  logic [23:0] im_sum;
  logic [23:0] im_carry;
  logic [23:0] re_sum_q;
  logic [23:0] re_carry_q;
  logic [23:0] im_sum_q;
  logic [23:0] im_carry_q;
  logic        saturated_q;

  amc_fft_csa #(
    .ROWS(13),
    .WIDTH(24)
  ) u_re_tree (
    .rows(re_rows),
    .sum(re_sum),
    .carry(re_carry)
  );

  amc_fft_csa #(
    .ROWS(13),
    .WIDTH(24)
  ) u_im_tree (
    .rows(im_rows),
    .sum(im_sum),
    .carry(im_carry)
  );

  always_ff @(posedge gclk) begin
    re_sum_q <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q <= im_sum;
    im_carry_q <= im_carry;
    saturated_q <= envelope_kind & envelope_over;
  end

  // Cycles 10-11: final adds; the upper 12 bits are the result
  logic [23:0] re_total;
  logic [23:0] im_total;
  logic [1:0]  saturated_line;

  amc_fft_adder #(
    .WIDTH(24),
    .SLICE(12)
  ) u_re_adder (
    .clk(gclk),
    .a(re_sum_q),
    .b(re_carry_q),
    .sum(re_total)
  );

  amc_fft_adder #(
    .WIDTH(24),
    .SLICE(12)
  ) u_im_adder (
    .clk(gclk),
    .a(im_sum_q),
    .b(im_carry_q),
    .sum(im_total)
  );

  logic first_line [LATENCY];

  always_ff @(posedge gclk) begin
    saturated_line <= {saturated_line[0], saturated_q};
    first_line[0] <= smp_index == '0;
    for (int s = 1; s < LATENCY; s++) begin
      first_line[s] <= first_line[s-1];
    end
  end

  assign win_valid = valid_line[LATENCY-1];
  assign win_re = re_total[23:12];
  assign win_im = im_total[23:12];
  assign win_first = first_line[LATENCY-1];
  assign win_kind = line_kind[LATENCY-1];
  assign env_saturated = win_valid & saturated_line[1];

endmodule
