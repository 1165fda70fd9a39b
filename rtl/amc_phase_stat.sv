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

  // Shared multiplier, split over two stages: partial products of the two halves of operand_b, then
  // their sum
  localparam int SPLIT = 9;

  logic [QUOTIENT_W-1:0]       operand_a;
  logic [QUOTIENT_W-1:0]       operand_b;
  logic [QUOTIENT_W+SPLIT-1:0] part_low;
  logic [RADICAND_W-SPLIT-1:0] part_high;
  logic [RADICAND_W-1:0]       product;
  logic                        operand_valid;
  logic                        operand_negative;
  logic [2:0]                  operand_step;
  logic                        part_valid;
  logic                        part_negative;
  logic [2:0]                  part_step;
  logic                        product_valid;
  logic                        product_negative;
  logic [2:0]                  product_step;
  logic signed [ACC_W-1:0]     sum [0:SUMS-1];

  always_ff @(posedge gclk) begin
    if (state == SQUARE) begin
      operand_a <= sum[0][QUOTIENT_W-1:0];
      operand_b <= sum[0][QUOTIENT_W-1:0];
    end else begin
      operand_a <= {1'b0, rd_data[15:0]};
      operand_b <= {2'b00, quarter_cos};
    end
    operand_negative <= coef_negative;
    operand_step <= mac_step_2;
    part_low <= operand_a * operand_b[SPLIT-1:0];
    part_high <= operand_a * operand_b[QUOTIENT_W-1:SPLIT];
    part_negative <= operand_negative;
    part_step <= operand_step;
    product <= RADICAND_W'(part_low) + {part_high, {SPLIT{1'b0}}};
    product_negative <= part_negative;
    product_step <= part_step;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      operand_valid <= 1'b0;
      part_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= mac_valid_2;
      part_valid <= operand_valid;
      product_valid <= part_valid;
    end
  end

  // Total count, low 16 bits of each word
  logic [TOTAL_W-1:0] total;

  always_ff @(posedge gclk) begin
    if (start) begin
      total <= '0;
    end else if (mac_valid_2 && mac_step_2 == 3'd0) begin
      total <= total + TOTAL_W'(rd_data[15:0]);
    end
  end

  // Divider: quotient = floor(4 |sum[0]| / total), 17 bits
  logic [ACC_W-1:0]       magnitude;
  logic [ACC_W:0]         dividend;
  logic [TOTAL_W-1:0]     div_remainder;
  logic [QUOTIENT_W-1:0]  div_shift;
  logic [TOTAL_W:0]       div_trial;
  logic [TOTAL_W+1:0]     div_difference;
  logic                   div_bit;
  logic                   div_load;
  logic [4:0]             div_count;
  logic [2:0]             sum_index;
  logic [QUOTIENT_W-1:0]  quotient;

  assign magnitude = sum[0][ACC_W-1] ? -sum[0] : sum[0];
  assign dividend = {magnitude[ACC_W-2:0], 2'b00};
  assign div_trial = {div_remainder, div_shift[QUOTIENT_W-1]};
  assign div_difference = {1'b0, div_trial} - {2'b00, total};
  assign div_bit = ~div_difference[TOTAL_W+1];
  assign quotient = (total == '0) ? '0 : {div_shift[QUOTIENT_W-2:0], div_bit};

  always_ff @(posedge gclk) begin
    if (div_load) begin
      div_remainder <= dividend[ACC_W:QUOTIENT_W];
      div_shift <= dividend[QUOTIENT_W-1:0];
    end else begin
      div_remainder <= div_bit ? div_difference[TOTAL_W-1:0] : div_trial[TOTAL_W-1:0];
      div_shift <= {div_shift[QUOTIENT_W-2:0], div_bit};
    end
  end

  // Square root of c^2 + s^2, one root bit per cycle
  logic [RADICAND_W-1:0]  radicand;
  logic [REMAINDER_W-3:0] root_remainder;
  logic [QUOTIENT_W-1:0]  root;
  logic [REMAINDER_W-1:0] root_next;
  logic [REMAINDER_W-1:0] root_trial;
  logic [REMAINDER_W:0]   root_difference;
  logic                   root_bit;
  logic [4:0]             root_count;
  logic [2:0]             square_step;
  logic [1:0]             harmonic;

  assign root_next = {root_remainder, radicand[RADICAND_W-1:RADICAND_W-2]};
  assign root_trial = {2'b00, root, 2'b01};
  assign root_difference = {1'b0, root_next} - {1'b0, root_trial};
  assign root_bit = ~root_difference[REMAINDER_W];

  // c^2 + s^2 is added in two halves over two cycles, to keep the adder short.
  localparam int RADICAND_HALF = RADICAND_W / 2;

  logic [RADICAND_HALF:0]   radicand_low;
  logic [RADICAND_HALF-1:0] square_high;
  logic                     radicand_carry;

  assign radicand_low = {1'b0, radicand[RADICAND_HALF-1:0]} + {1'b0, product[RADICAND_HALF-1:0]};

  always_ff @(posedge gclk) begin
    square_high <= product[RADICAND_W-1:RADICAND_HALF];
    radicand_carry <= radicand_low[RADICAND_HALF];
  end

  always_ff @(posedge gclk) begin
    if (state == SQUARE && square_step == 3'd3) begin
      radicand <= product;
    end else if (state == SQUARE && square_step == 3'd4) begin
      radicand[RADICAND_HALF-1:0] <= radicand_low[RADICAND_HALF-1:0];
    end else if (state == SQUARE && square_step == 3'd5) begin
      radicand[RADICAND_W-1:RADICAND_HALF] <= radicand[RADICAND_W-1:RADICAND_HALF] + square_high
                                              + RADICAND_HALF'(radicand_carry);
    end else if (state == ROOT) begin
      radicand <= {radicand[RADICAND_W-3:0], 2'b00};
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SQUARE) begin
      root_remainder <= '0;
      root <= '0;
    end else begin
      root_remainder <= root_bit ? root_difference[REMAINDER_W-3:0] : root_next[REMAINDER_W-3:0];
      root <= {root[QUOTIENT_W-2:0], root_bit};
    end
  end

  // Sums are accumulated in two halves on consecutive cycles, to keep the adders short. A sum comes round
  // again only six cycles later, so the high half is always done first.
  localparam int HALF = ACC_W / 2;

  logic [ACC_W-1:0] addend;
  logic [HALF:0]    low_total;
  logic [HALF-1:0]  high_total;
  logic             high_valid;
  logic [2:0]       high_step;
  logic             high_carry;
  logic [HALF-1:0]  high_addend;

  assign addend = product_negative ? ~ACC_W'(product) : ACC_W'(product);
  assign low_total = {1'b0, sum[product_step][HALF-1:0]} + {1'b0, addend[HALF-1:0]} + (HALF+1)'(product_negative);
  assign high_total = sum[high_step][ACC_W-1:HALF] + high_addend + HALF'(high_carry);

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    high_step <= product_step;
    high_carry <= low_total[HALF];
    high_addend <= addend[ACC_W-1:HALF];
  end

  // Sums: cleared at start, accumulated in the pass, rotated through the divider and the squares
  logic rotate;
  assign rotate = (state == DIVIDE && !div_load && div_count == 5'd16) || (state == SQUARE && square_step < 3'd2);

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
        if (product_valid && product_step == 3'(index)) begin
          sum[index][HALF-1:0] <= low_total[HALF-1:0];
        end
        if (high_valid && high_step == 3'(index)) begin
          sum[index][ACC_W-1:HALF] <= high_total;
        end
      end
    end
  end

  // Sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= PASS;
    end else begin
      case (state)
        PASS: begin
          if (!reading && !mac_valid_1 && !mac_valid_2 && !operand_valid && !part_valid && !product_valid
              && !high_valid) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (rotate && sum_index == 3'd5) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (square_step == 3'd5) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (root_count == 5'd16 && harmonic == 2'd2) begin
            state <= FINISH;
          end else if (root_count == 5'd16) begin
            state <= SQUARE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PASS) begin
      div_load <= 1'b1;
      div_count <= '0;
      sum_index <= '0;
    end else if (div_load) begin
      div_load <= 1'b0;
      div_count <= '0;
    end else if (rotate && state == DIVIDE) begin
      div_load <= 1'b1;
      sum_index <= sum_index + 3'd1;
    end else begin
      div_count <= div_count + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SQUARE) begin
      square_step <= square_step + 3'd1;
      root_count <= '0;
    end else begin
      square_step <= '0;
      root_count <= root_count + 5'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == PASS) begin
      harmonic <= '0;
    end else if (state == ROOT && root_count == 5'd16) begin
      harmonic <= harmonic + 2'd1;
    end
  end

  // Results hold until replaced by the next pass
  logic [QUOTIENT_W-1:0] result [0:2];

  always_ff @(posedge gclk) begin
    if (state == ROOT && root_count == 5'd16) begin
      result[harmonic] <= {root[QUOTIENT_W-2:0], root_bit};
    end
  end

  assign harm_2 = 32'(result[0]);
  assign harm_4 = 32'(result[1]);
  assign harm_8 = 32'(result[2]);
  assign done = state == FINISH;

endmodule
