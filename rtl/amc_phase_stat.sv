// Normalized 2nd, 4th and 8th circular harmonics of the phase histogram.
// One pass reads every bin once and spends six cycles on it, one multiply-accumulate for each of the sums
// C_m and S_m (m = 2, 4, 8) with a quarter-wave cosine table scaled by 2^14. Each sum is then divided by
// the total count (times 4, for 16 fraction bits) and each harmonic is the integer square root of
// c^2 + s^2. The six sums rotate through one divider, and one multiplier serves the pass and the squares.
module amc_phase_stat
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [31:0] harm_2,
  output logic [31:0] harm_4,
  output logic [31:0] harm_8
);

  localparam int SUMS = 6;
  localparam int ACC_W = 40;
  localparam int TOTAL_W = 24;
  localparam int QUOTIENT_W = 17;
  localparam int RADICAND_W = 34;
  localparam int REMAINDER_W = 21;

  typedef enum logic [2:0] {
    IDLE,
    PASS,
    DIVIDE,
    SQUARE,
    ROOT,
    FINISH
  } state_t;

  state_t state;

  // Clock gate
  logic gclk;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(start | (state != IDLE) | ~rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Read sequence: one read every six cycles
  logic       reading;
  logic [7:0] read_bin;
  logic [2:0] read_step;
  logic       last_read;

  assign last_read = read_bin == 8'hFF && read_step == 3'd5;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (last_read) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      read_bin <= 8'd0;
      read_step <= 3'd0;
    end else if (read_step == 3'd5) begin
      read_bin <= read_bin + 8'd1;
      read_step <= 3'd0;
    end else begin
      read_step <= read_step + 3'd1;
    end
  end

  assign rd_en = reading && read_step == 3'd0;
  assign rd_addr = read_bin;

  // Two cycles of read latency
  logic       mac_valid_1;
  logic       mac_valid_2;
  logic [7:0] mac_bin_1;
  logic [7:0] mac_bin_2;
  logic [2:0] mac_step_1;
  logic [2:0] mac_step_2;

  // A start in mid-pass flushes the products still on their way.
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      mac_valid_1 <= 1'b0;
      mac_valid_2 <= 1'b0;
    end else begin
      mac_valid_1 <= reading;
      mac_valid_2 <= mac_valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    mac_bin_1 <= read_bin;
    mac_bin_2 <= mac_bin_1;
    mac_step_1 <= read_step;
    mac_step_2 <= mac_step_1;
  end

  // Coefficient: step 0, 2, 4 take the cosine and 1, 3, 5 the sine of m*b, m = 2, 4, 8
  logic [6:0]  base_angle;
  logic [6:0]  angle;
  logic [5:0]  quarter_index;
  logic [14:0] quarter_cos;
  logic        coef_negative;

  always_comb begin
    case (mac_step_2[2:1])
      2'd0: base_angle = mac_bin_2[6:0];
      2'd1: base_angle = {mac_bin_2[5:0], 1'b0};
      default: base_angle = {mac_bin_2[4:0], 2'b00};
    endcase
  end

  assign angle = mac_step_2[0] ? base_angle - 7'd32 : base_angle;
  assign quarter_index = angle[5] ? 6'd32 - {1'b0, angle[4:0]} : {1'b0, angle[4:0]};
  assign coef_negative = angle[6] ^ angle[5];

  // Quarter-wave table, round(2^14 cos(2 pi a / 128)), printed by model/phase_stat.py
  always_comb begin
    case (quarter_index)
      6'd0: quarter_cos = 15'd16384;
      6'd1: quarter_cos = 15'd16364;
      6'd2: quarter_cos = 15'd16305;
      6'd3: quarter_cos = 15'd16207;
      6'd4: quarter_cos = 15'd16069;
      6'd5: quarter_cos = 15'd15893;
      6'd6: quarter_cos = 15'd15679;
      6'd7: quarter_cos = 15'd15426;
      6'd8: quarter_cos = 15'd15137;
      6'd9: quarter_cos = 15'd14811;
      6'd10: quarter_cos = 15'd14449;
      6'd11: quarter_cos = 15'd14053;
      6'd12: quarter_cos = 15'd13623;
      6'd13: quarter_cos = 15'd13160;
      6'd14: quarter_cos = 15'd12665;
      6'd15: quarter_cos = 15'd12140;
      6'd16: quarter_cos = 15'd11585;
      6'd17: quarter_cos = 15'd11003;
      6'd18: quarter_cos = 15'd10394;
      6'd19: quarter_cos = 15'd9760;
      6'd20: quarter_cos = 15'd9102;
      6'd21: quarter_cos = 15'd8423;
      6'd22: quarter_cos = 15'd7723;
      6'd23: quarter_cos = 15'd7005;
      6'd24: quarter_cos = 15'd6270;
      6'd25: quarter_cos = 15'd5520;
      6'd26: quarter_cos = 15'd4756;
      6'd27: quarter_cos = 15'd3981;
      6'd28: quarter_cos = 15'd3196;
      6'd29: quarter_cos = 15'd2404;
      6'd30: quarter_cos = 15'd1606;
      6'd31: quarter_cos = 15'd804;
      6'd32: quarter_cos = 15'd0;
      default: quarter_cos = 15'd0;
    endcase
  end

  // Shared multiplier over five stages: eight products of the halves of operand_a with slices of
  // operand_b, one row per slice, the rows summed in pairs, then the low 20 bits of the product with its
  // carry and, a cycle later, the high 14 bits. Both halves leave already inverted for a negative
  // coefficient, and the +1 of the negation is added with the low half of the sum.
  localparam int LOW_W = 20;
  localparam int HIGH_W = RADICAND_W - LOW_W;

  logic [QUOTIENT_W-1:0]   operand_a;
  logic [QUOTIENT_W-1:0]   operand_b;
  logic [13:0]             part_low_0;
  logic [12:0]             part_low_1;
  logic [12:0]             part_low_2;
  logic [12:0]             part_low_3;
  logic [12:0]             part_high_0;
  logic [11:0]             part_high_1;
  logic [11:0]             part_high_2;
  logic [11:0]             part_high_3;
  logic [QUOTIENT_W+4:0]   row_0;
  logic [QUOTIENT_W+3:0]   row_1;
  logic [QUOTIENT_W+3:0]   row_2;
  logic [QUOTIENT_W+3:0]   row_3;
  logic [QUOTIENT_W+8:0]   pair_low;
  logic [QUOTIENT_W+7:0]   pair_high;
  logic [LOW_W:0]          product_sum;
  logic [LOW_W-1:0]        product_low;
  logic                    product_carry;
  logic [5:0]              product_top_low;
  logic [HIGH_W-1:0]       product_top_high;
  logic [HIGH_W-1:0]       product_high;
  logic                    operand_valid;
  logic                    operand_negative;
  logic [2:0]              operand_step;
  logic                    part_valid;
  logic                    part_negative;
  logic [2:0]              part_step;
  logic                    row_valid;
  logic                    row_negative;
  logic [2:0]              row_step;
  logic                    pair_valid;
  logic                    pair_negative;
  logic [2:0]              pair_step;
  logic                    product_valid;
  logic                    product_negative;
  logic [2:0]              product_step;
  logic                    high_valid;
  logic                    high_negative;
  logic signed [ACC_W-1:0] sum [0:SUMS-1];

  assign product_sum = {1'b0, pair_low[LOW_W-1:0]} + {1'b0, pair_high[LOW_W-10:0], 9'd0};

  always_ff @(posedge gclk) begin
    if (state == SQUARE) begin
      operand_a <= sum[0][QUOTIENT_W-1:0];
      operand_b <= sum[0][QUOTIENT_W-1:0];
    end else begin
      operand_a <= {1'b0, rd_data[15:0]};
      operand_b <= {2'b00, quarter_cos};
    end
    operand_negative <= coef_negative && state != SQUARE;
    operand_step <= mac_step_2;

    part_low_0 <= operand_a[8:0] * operand_b[4:0];
    part_low_1 <= operand_a[8:0] * operand_b[8:5];
    part_low_2 <= operand_a[8:0] * operand_b[12:9];
    part_low_3 <= operand_a[8:0] * operand_b[16:13];
    part_high_0 <= operand_a[16:9] * operand_b[4:0];
    part_high_1 <= operand_a[16:9] * operand_b[8:5];
    part_high_2 <= operand_a[16:9] * operand_b[12:9];
    part_high_3 <= operand_a[16:9] * operand_b[16:13];
    part_negative <= operand_negative;
    part_step <= operand_step;

    row_0 <= (QUOTIENT_W+5)'(part_low_0) + ((QUOTIENT_W+5)'(part_high_0) << 9);
    row_1 <= (QUOTIENT_W+4)'(part_low_1) + ((QUOTIENT_W+4)'(part_high_1) << 9);
    row_2 <= (QUOTIENT_W+4)'(part_low_2) + ((QUOTIENT_W+4)'(part_high_2) << 9);
    row_3 <= (QUOTIENT_W+4)'(part_low_3) + ((QUOTIENT_W+4)'(part_high_3) << 9);
    row_negative <= part_negative;
    row_step <= part_step;

    pair_low <= (QUOTIENT_W+9)'(row_0) + ((QUOTIENT_W+9)'(row_1) << 5);
    pair_high <= (QUOTIENT_W+8)'(row_2) + ((QUOTIENT_W+8)'(row_3) << 4);
    pair_negative <= row_negative;
    pair_step <= row_step;

    product_low <= product_sum[LOW_W-1:0] ^ {LOW_W{pair_negative}};
    product_carry <= product_sum[LOW_W];
    product_top_low <= pair_low[QUOTIENT_W+8:LOW_W];
    product_top_high <= pair_high[QUOTIENT_W+7:LOW_W-9];
    product_negative <= pair_negative;
    product_step <= pair_step;

    product_high <= (product_top_high + HIGH_W'(product_top_low) + HIGH_W'(product_carry))
                    ^ {HIGH_W{product_negative}};
    high_negative <= product_negative;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      row_valid <= 1'b0;
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      operand_valid <= mac_valid_2;
      part_valid <= operand_valid;
      row_valid <= part_valid;
      pair_valid <= row_valid;
      product_valid <= pair_valid;
      high_valid <= product_valid;
    end
  end

  // Total count, low 16 bits of each word, added in two parts on consecutive cycles
  logic [15:0]         total_low;
  logic [TOTAL_W-17:0] total_high;
  logic                total_carry;
  logic [16:0]         total_sum;
  logic [TOTAL_W-1:0]  total;
  logic                total_zero;

  assign total_sum = {1'b0, total_low} + {1'b0, rd_data[15:0]};
  assign total = {total_high, total_low};

  always_ff @(posedge gclk) begin
    if (start) begin
      total_low <= '0;
      total_high <= '0;
      total_carry <= 1'b0;
    end else begin
      if (mac_valid_2 && mac_step_2 == 3'd0) begin
        total_low <= total_sum[15:0];
      end
      total_carry <= mac_valid_2 && mac_step_2 == 3'd0 && total_sum[16];
      total_high <= total_high + (TOTAL_W-16)'(total_carry);
    end
    total_zero <= total == '0;
  end

  // Sequence counters
  logic [5:0] step_count;
  logic [2:0] sum_index;
  logic [1:0] harmonic;
  logic       rotate;

  // Magnitude of sum[0] in two halves. The divider loads it two cycles after sum[0] last changed.
  logic [LOW_W:0]       magnitude_low;
  logic [ACC_W-LOW_W-1:0] magnitude_high;
  logic [ACC_W-1:0]     magnitude;
  logic                 sum_sign;

  assign sum_sign = sum[0][ACC_W-1];
  assign magnitude = {magnitude_high, magnitude_low[LOW_W-1:0]};

  always_ff @(posedge gclk) begin
    magnitude_low <= {1'b0, sum[0][LOW_W-1:0] ^ {LOW_W{sum_sign}}} + (LOW_W+1)'(sum_sign);
    magnitude_high <= (sum[0][ACC_W-1:LOW_W] ^ {(ACC_W-LOW_W){sum_sign}}) + (ACC_W-LOW_W)'(magnitude_low[LOW_W]);
  end

  // Divider: quotient = floor(4 |sum[0]| / total), 17 bits, one bit every two cycles. The difference is
  // registered in the cycle between two selects, while the remainder holds.
  logic [ACC_W:0]         dividend;
  logic [TOTAL_W-1:0]     div_remainder;
  logic [QUOTIENT_W-1:0]  div_shift;
  logic [TOTAL_W:0]       div_trial;
  logic [TOTAL_W+1:0]     div_difference;
  logic                   div_bit;
  logic                   div_load;
  logic                   div_select;
  logic [QUOTIENT_W-1:0]  quotient;

  assign dividend = {magnitude[ACC_W-2:0], 2'b00};
  assign div_trial = {div_remainder, div_shift[QUOTIENT_W-1]};
  assign div_bit = ~div_difference[TOTAL_W+1];
  assign quotient = total_zero ? '0 : div_shift;

  always_ff @(posedge gclk) begin
    div_difference <= {1'b0, div_trial} - {2'b00, total};
    if (div_load) begin
      div_remainder <= dividend[ACC_W:QUOTIENT_W];
      div_shift <= dividend[QUOTIENT_W-1:0];
    end else if (div_select) begin
      div_remainder <= div_bit ? div_difference[TOTAL_W-1:0] : div_trial[TOTAL_W-1:0];
      div_shift <= {div_shift[QUOTIENT_W-2:0], div_bit};
    end
  end

  // Square root of c^2 + s^2, one root bit every two cycles
  logic [RADICAND_W-1:0]  radicand;
  logic [REMAINDER_W-3:0] root_remainder;
  logic [QUOTIENT_W-1:0]  root;
  logic [REMAINDER_W-1:0] root_next;
  logic [REMAINDER_W-1:0] root_trial;
  logic [REMAINDER_W:0]   root_difference;
  logic                   root_bit;
  logic                   root_select;

  assign root_next = {root_remainder, radicand[RADICAND_W-1:RADICAND_W-2]};
  assign root_trial = {2'b00, root, 2'b01};
  assign root_bit = ~root_difference[REMAINDER_W];

  // c^2 + s^2 is added in two halves over two cycles, to keep the adders short.
  logic [LOW_W:0] radicand_low;
  logic           radicand_carry;

  assign radicand_low = {1'b0, radicand[LOW_W-1:0]} + {1'b0, product_low};

  always_ff @(posedge gclk) begin
    radicand_carry <= radicand_low[LOW_W];
  end

  logic square_load;
  logic square_low;
  logic square_high;

  always_ff @(posedge gclk) begin
    if (square_load) begin
      radicand[LOW_W-1:0] <= product_low;
    end else if (square_low) begin
      radicand[LOW_W-1:0] <= radicand_low[LOW_W-1:0];
      radicand[RADICAND_W-1:LOW_W] <= product_high;
    end else if (square_high) begin
      radicand[RADICAND_W-1:LOW_W] <= radicand[RADICAND_W-1:LOW_W] + product_high + HIGH_W'(radicand_carry);
    end else if (root_select) begin
      radicand <= {radicand[RADICAND_W-3:0], 2'b00};
    end
  end

  always_ff @(posedge gclk) begin
    root_difference <= {1'b0, root_next} - {1'b0, root_trial};
    if (state == SQUARE) begin
      root_remainder <= '0;
      root <= '0;
    end else if (root_select) begin
      root_remainder <= root_bit ? root_difference[REMAINDER_W-3:0] : root_next[REMAINDER_W-3:0];
      root <= {root[QUOTIENT_W-2:0], root_bit};
    end
  end

  // Sums are accumulated in two halves on consecutive cycles, to keep the adders short. A sum comes round
  // again only six cycles later, so both halves of its old value can be taken a cycle before they are
  // added, and the write selects are decoded a stage early.
  logic [LOW_W-1:0]       old_low;
  logic [ACC_W-LOW_W-1:0] old_high;
  logic [SUMS-1:0]        low_select;
  logic [SUMS-1:0]        high_select;
  logic                   high_carry;
  logic [LOW_W:0]         low_total;
  logic [ACC_W-LOW_W-1:0] high_addend;
  logic [ACC_W-LOW_W-1:0] high_total;

  assign low_total = {1'b0, old_low} + {1'b0, product_low} + (LOW_W+1)'(product_negative);
  assign high_addend = {{(ACC_W-RADICAND_W){high_negative}}, product_high};
  assign high_total = old_high + high_addend + (ACC_W-LOW_W)'(high_carry);

  always_ff @(posedge gclk) begin
    old_low <= sum[pair_step][LOW_W-1:0];
    old_high <= sum[product_step][ACC_W-1:LOW_W];
    high_carry <= low_total[LOW_W];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      low_select <= '0;
      high_select <= '0;
    end else begin
      for (int index = 0; index < SUMS; index++) begin
        low_select[index] <= pair_valid && pair_step == 3'(index);
      end
      high_select <= low_select;
    end
  end

  // Sums: cleared at start, accumulated in the pass, rotated through the divider and the squares
  for (genvar index = 0; index < SUMS; index++) begin : g_sum
    logic signed [ACC_W-1:0] next_in_line;

    if (index == SUMS - 1) begin : g_last
      assign next_in_line = (state == DIVIDE) ? ACC_W'(quotient) : sum[0];
    end else begin : g_inner
      assign next_in_line = sum[index+1];
    end

    always_ff @(posedge gclk) begin
      if (start) begin
        sum[index] <= '0;
      end else if (rotate) begin
        sum[index] <= next_in_line;
      end else begin
        if (low_select[index]) begin
          sum[index][LOW_W-1:0] <= low_total[LOW_W-1:0];
        end
        if (high_select[index]) begin
          sum[index][ACC_W-1:LOW_W] <= high_total;
        end
      end
    end
  end

  // Sequence. In DIVIDE each sum takes 38 cycles: two for its magnitude, the load, 17 pairs of a
  // difference and a select, and the rotate. SQUARE takes 9 cycles and ROOT 35.
  localparam int DIVIDE_LAST = 37;
  localparam int SQUARE_LAST = 8;
  localparam int ROOT_LAST = 34;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_count <= '0;
    end else if (start) begin
      state <= PASS;
      step_count <= '0;
    end else begin
      case (state)
        PASS: begin
          step_count <= '0;
          if (!reading && !mac_valid_1 && !mac_valid_2 && !operand_valid && !part_valid && !row_valid
              && !pair_valid && !product_valid && !high_valid) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (rotate) begin
            step_count <= '0;
            if (sum_index == 3'd5) begin
              state <= SQUARE;
            end
          end else begin
            step_count <= step_count + 6'd1;
          end
        end
        SQUARE: begin
          if (step_count == 6'(SQUARE_LAST)) begin
            step_count <= '0;
            state <= ROOT;
          end else begin
            step_count <= step_count + 6'd1;
          end
        end
        ROOT: begin
          if (step_count == 6'(ROOT_LAST)) begin
            step_count <= '0;
            state <= (harmonic == 2'd2) ? FINISH : SQUARE;
          end else begin
            step_count <= step_count + 6'd1;
          end
        end
        default: begin
          step_count <= '0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Rotate, load and select strobes are registered one cycle ahead of their use, because each one
  // fans out to a whole register bank. The squares of c and s leave the multiplier in SQUARE steps 6
  // to 8.
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      rotate <= 1'b0;
      div_load <= 1'b0;
      div_select <= 1'b0;
      root_select <= 1'b0;
      square_load <= 1'b0;
      square_low <= 1'b0;
      square_high <= 1'b0;
    end else begin
      rotate <= (state == DIVIDE && step_count == 6'(DIVIDE_LAST - 1))
                || (state == SQUARE && step_count < 6'd2);
      div_load <= state == DIVIDE && step_count == 6'd1;
      div_select <= state == DIVIDE && step_count[0] && step_count >= 6'd3
                    && step_count <= 6'(DIVIDE_LAST - 2);
      root_select <= state == ROOT && !step_count[0] && step_count <= 6'(ROOT_LAST - 2);
      square_load <= state == SQUARE && step_count == 6'd5;
      square_low <= state == SQUARE && step_count == 6'd6;
      square_high <= state == SQUARE && step_count == 6'd7;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PASS) begin
      sum_index <= '0;
    end else if (rotate && state == DIVIDE) begin
      sum_index <= sum_index + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PASS) begin
      harmonic <= '0;
    end else if (state == ROOT && step_count == 6'(ROOT_LAST)) begin
      harmonic <= harmonic + 2'd1;
    end
  end

  // Results hold until replaced by the next pass
  logic [QUOTIENT_W-1:0] result [0:2];

  always_ff @(posedge gclk) begin
    if (state == ROOT && step_count == 6'(ROOT_LAST)) begin
      result[harmonic] <= root;
    end
  end

  // The old halves of a sum are taken a cycle before the add, which holds only while no write to the same
  // sum is pending.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_valid && (low_select[pair_step] || high_select[pair_step])))
        else $error("amc_phase_stat: sum %0d read while its low half is being written", pair_step);
      assert (!(product_valid && high_select[product_step]))
        else $error("amc_phase_stat: sum %0d read while its high half is being written", product_step);
    end
  end

  assign harm_2 = 32'(result[0]);
  assign harm_4 = 32'(result[1]);
  assign harm_8 = 32'(result[2]);
  assign done = state == FINISH;

endmodule
