// Symbol-rate line search on the envelope spectrum.
// We read the positive half from two bins below the DC guard to two bins above min(B, 127) and slide a
// five-word window along it. The centre bin is a line candidate when it stands at least 1.5 times above
// the mean of the bins two away on either side, and the candidate with the largest excess over that
// mean wins. The line strength is the centre over that mean, from the sequential divider. A -3 dB width
// of half the FFT length or more marks a symbol rate above half the sample rate, whose line we see at
// its alias, so the winning bin k is then reported as FFT_POINTS - k.
module amc_line_search
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic [31:0] bandwidth,
  input  logic [31:0] width_3db,
  input  logic [7:0]  guard,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [31:0] rate_bin,
  output logic [31:0] line_strength
);

  localparam logic [7:0] HALF_LAST = 8'(FFT_POINTS / 2 - 1);

  // Spectrum addresses wrap at the FFT length: the side bins of bins 0 and 1 are bins -2 and -1
  localparam logic [7:0] ADDR_MASK = 8'(FFT_POINTS - 1);

  // The width reads up to 22 bins below Rs, yet 127 at Rs = 126, so the fold moves down one bin only
  localparam logic [31:0] FOLD_WIDTH = 32'(FFT_POINTS / 2 - 1);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    CHECK,
    LAUNCH,
    DIVIDE,
    FINISH
  } state_t;

  state_t state;
  logic busy;
  assign busy = (state != IDLE);

  logic gclk;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(busy | start),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Search range
  logic [7:0] last_bin;
  logic [7:0] read_last;
  logic [7:0] start_last;
  logic       start_empty;

  assign start_last = (bandwidth > {24'd0, HALF_LAST}) ? HALF_LAST : bandwidth[7:0];
  assign start_empty = (guard > start_last);

  // Read port
  // Free-running clock and synchronous reset, so the read enable changes only on an edge and clears
  // under a core reset even while the gate is shut.
  logic read_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else if (read_begin) begin
      rd_en <= 1'b1;
      rd_addr <= (guard - 8'd2) & ADDR_MASK;
    end else if (rd_en) begin
      rd_addr <= (rd_addr + 8'd1) & ADDR_MASK;
      if (rd_addr == read_last) begin
        rd_en <= 1'b0;
      end
    end
  end

  assign read_begin = (state == IDLE) && start && !start_empty;

  // Read latency and window fill
  logic       read_valid;
  logic       data_valid;
  logic       window_valid;
  logic       stage_a_valid;
  logic       stage_b_valid;
  logic       stage_c_valid;
  logic       stage_d_valid;
  logic       stage_e_valid;
  logic [2:0] fill;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      window_valid <= 1'b0;
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_d_valid <= 1'b0;
      stage_e_valid <= 1'b0;
      fill <= 3'd0;
    end else begin
      read_valid <= rd_en;
      data_valid <= read_valid;
      window_valid <= data_valid && (fill == 3'd4);
      stage_a_valid <= window_valid;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
      stage_d_valid <= stage_c_valid;
      stage_e_valid <= stage_d_valid;
      if (state == IDLE) begin
        fill <= 3'd0;
      end else if (data_valid && (fill != 3'd4)) begin
        fill <= fill + 3'd1;
      end
    end
  end

  // Window, newest word first
  logic [31:0] window [5];
  logic [7:0]  arrive_index;
  logic [7:0]  window_index;

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      arrive_index <= guard - 8'd2;
    end else if (data_valid) begin
      arrive_index <= arrive_index + 8'd1;
    end
    if (data_valid) begin
      window[0] <= rd_data;
      for (int slot = 1; slot < 5; slot++) begin
        window[slot] <= window[slot - 1];
      end
      window_index <= arrive_index - 8'd2;
    end
  end

  // Candidate pipeline
  // Every sum and comparison is split at bit 16 or 17 with the carry or borrow registered, so no stage
  // holds a carry chain of more than about 18 bits.

  // Stage A: low half of the side sum
  logic [16:0] sides_low_a;
  logic [15:0] side_far_a;
  logic [15:0] side_near_a;
  logic [31:0] line_a;
  logic [7:0]  index_a;

  always_ff @(posedge gclk) begin
    if (window_valid) begin
      sides_low_a <= {1'b0, window[4][15:0]} + {1'b0, window[0][15:0]};
      side_far_a <= window[4][31:16];
      side_near_a <= window[0][31:16];
      line_a <= window[2];
      index_a <= window_index;
    end
  end

  // Stage B: high half of the side sum
  logic [32:0] sides_b;
  logic [31:0] line_b;
  logic [7:0]  index_b;

  always_ff @(posedge gclk) begin
    if (stage_a_valid) begin
      sides_b[32:16] <= {1'b0, side_far_a} + {1'b0, side_near_a} + {16'd0, sides_low_a[16]};
      sides_b[15:0] <= sides_low_a[15:0];
      line_b <= line_a;
      index_b <= index_a;
    end
  end

  // Stage C: low parts of 2 L - S and 3 S
  logic [17:0] excess_low_c;
  logic [18:0] triple_low_c;
  logic [31:0] line_c;
  logic [32:0] sides_c;
  logic [7:0]  index_c;

  always_ff @(posedge gclk) begin
    if (stage_b_valid) begin
      excess_low_c <= {1'b0, line_b[15:0], 1'b0} - {1'b0, sides_b[16:0]};
      triple_low_c <= {1'b0, sides_b[17:0]} + {1'b0, sides_b[16:0], 1'b0};
      line_c <= line_b;
      sides_c <= sides_b;
      index_c <= index_b;
    end
  end

  // Stage D: high parts, and the low part of the test 4 L >= 3 S
  logic [16:0] excess_high_d;
  logic [32:0] excess_d;
  logic [16:0] triple_high_d;
  logic [18:0] test_low_d;
  logic        test_borrow_d;
  logic [31:0] line_d;
  logic [32:0] sides_d;
  logic [7:0]  index_d;

  assign excess_high_d = {1'b0, line_c[31:16]} - {1'b0, sides_c[32:17]} - {16'd0, excess_low_c[17]};
  assign test_low_d = {1'b0, line_c[15:0], 2'd0} - {1'b0, triple_low_c[17:0]};

  always_ff @(posedge gclk) begin
    if (stage_c_valid) begin
      excess_d <= {excess_high_d[15:0], excess_low_c[16:0]};
      triple_high_d <= {2'd0, sides_c[32:18]} + {1'b0, sides_c[32:17]} + {16'd0, triple_low_c[18]};
      test_borrow_d <= test_low_d[18];
      line_d <= line_c;
      sides_d <= sides_c;
      index_d <= index_c;
    end
  end

  // Stage E: candidate test
  logic [17:0] test_high_e;
  logic        candidate_e;
  logic [32:0] excess_e;
  logic [31:0] line_e;
  logic [32:0] sides_e;
  logic [7:0]  index_e;

  assign test_high_e = {2'd0, line_d[31:16]} - {1'b0, triple_high_d} - {17'd0, test_borrow_d};

  always_ff @(posedge gclk) begin
    if (stage_d_valid) begin
      candidate_e <= !test_high_e[17];
      excess_e <= excess_d;
      line_e <= line_d;
      sides_e <= sides_d;
      index_e <= index_d;
    end
  end

  // Stage F: best candidate
  logic [32:0] best_excess;
  logic [31:0] best_line;
  logic [32:0] best_sides;
  logic [7:0]  best_bin;
  logic        saturate;
  logic        folded;

  logic scan_end;
  assign scan_end = stage_e_valid && (index_e == last_bin);

  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        last_bin <= start_last;
        read_last <= start_last + 8'd2;
        folded <= (width_3db > FOLD_WIDTH);
        best_excess <= 33'd0;
        best_line <= 32'd0;
        best_sides <= 33'd0;
        best_bin <= 8'd0;
      end

      SCAN: begin
        if (stage_e_valid && candidate_e && (excess_e > best_excess)) begin
          best_excess <= excess_e;
          best_line <= line_e;
          best_sides <= sides_e;
          best_bin <= index_e;
        end
      end

      // Quotient of 65,536 or more saturates, which also covers zero side bins
      CHECK: begin
        saturate <= ({8'd0, best_line[31:7]} >= best_sides);
      end

      default: begin
      end
    endcase
  end

  // Divider
  logic        div_start;
  logic        div_done;
  logic [15:0] div_quotient;

  assign div_start = (state == LAUNCH) && !saturate;

  amc_divider #(
    .DIVISOR_W(33),
    .QUOTIENT_W(16),
    .SPLIT(1'b1)
  ) u_divider (
    .clk(gclk),
    .rst_n(rst_n),
    .start(div_start),
    .dividend({8'd0, best_line, 9'd0}),
    .divisor(best_sides),
    .steps(5'd16),
    .done(div_done),
    .quotient(div_quotient)
  );

  // Control and results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      rate_bin <= 32'd0;
      line_strength <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            state <= start_empty ? FINISH : SCAN;
            rate_bin <= 32'd0;
            line_strength <= 32'd0;
          end
        end
        SCAN: begin
          if (scan_end) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= (best_excess != 33'd0) ? LAUNCH : FINISH;
        end
        LAUNCH: begin
          if (folded) begin
            rate_bin <= 32'(FFT_POINTS) - {24'd0, best_bin};
          end else begin
            rate_bin <= {24'd0, best_bin};
          end
          if (saturate) begin
            line_strength <= 32'h0000_FFFF;
            state <= FINISH;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (div_done) begin
            line_strength <= {16'd0, div_quotient};
            state <= FINISH;
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
