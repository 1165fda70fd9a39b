// Spectral estimator: band figures from the averaged power spectrum.
// A first pass over the FFT_POINTS bins, in signed-frequency order from -FFT_POINTS/2 up, sums the power, finds the peak
// and builds the first moment from a running sum of the cumulative power. A second pass finds the 0.5% and
// 99.5% points of the cumulative power and the outermost bins at half the peak. One sequential divider
// serves the edge threshold, the band centre and the roll-off ratio.
module amc_spectral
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
  output logic [31:0] total_power,
  output logic [31:0] centre,
  output logic [31:0] bandwidth,
  output logic [31:0] width_3db,
  output logic [31:0] rolloff
);

  // Last read index, and the address of bin -FFT_POINTS/2
  localparam logic [7:0] LAST_INDEX = 8'(FFT_POINTS - 1);
  localparam logic [7:0] LOW_BIN_ADDR = 8'(FFT_POINTS / 2);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    EDGE,
    SCAN,
    WIDTH,
    RATIO,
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

  // Read port
  // These flops sit on the free-running clock with a synchronous reset, so the read enable only ever
  // changes on an edge and still clears when a core reset shuts the unit's gate.
  logic       read_begin;
  logic [7:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      read_index <= 8'd0;
    end else if (read_begin) begin
      rd_en <= 1'b1;
      read_index <= 8'd0;
    end else if (rd_en) begin
      read_index <= read_index + 8'd1;
      if (read_index == LAST_INDEX) begin
        rd_en <= 1'b0;
      end
    end
  end

  // Bin -FFT_POINTS/2 is natural address FFT_POINTS/2
  assign rd_addr = read_index ^ LOW_BIN_ADDR;

  // Read latency and bin index
  // The read word is registered here before any arithmetic, because it arrives from the wrapper's own
  // read register on the far side of the macro.
  logic        read_valid;
  logic        data_valid;
  logic        word_valid;
  logic        low_valid;
  logic        high_valid;
  logic [7:0]  data_index;
  logic [7:0]  word_index;
  logic [7:0]  low_index;
  logic [7:0]  high_index;
  logic [31:0] word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      word_valid <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
      data_valid <= read_valid;
      word_valid <= data_valid;
      low_valid <= word_valid;
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_begin) begin
      data_index <= 8'd0;
    end else if (data_valid) begin
      data_index <= data_index + 8'd1;
    end
    if (data_valid) begin
      word <= rd_data;
      word_index <= data_index;
    end
    if (word_valid) begin
      low_index <= word_index;
    end
    if (low_valid) begin
      high_index <= low_index;
    end
  end

  logic pass_end;
  assign pass_end = high_valid && (high_index == LAST_INDEX);

  // Divider
  logic        div_start;
  logic [73:0] div_dividend;
  logic [40:0] div_divisor;
  logic [5:0]  div_steps;
  logic        div_done;
  logic [32:0] div_quotient;

  amc_divider #(
    .DIVISOR_W(41),
    .QUOTIENT_W(33),
    .SPLIT(1'b1)
  ) u_divider (
    .clk(gclk),
    .rst_n(rst_n),
    .start(div_start),
    .dividend(div_dividend),
    .divisor(div_divisor),
    .steps(div_steps),
    .done(div_done),
    .quotient(div_quotient)
  );

  // Sums and extremes
  // Every wide sum is split at bit 20 with a registered carry. The high half of the cumulative power
  // follows its low half by one cycle, and the moment and the edge tests follow the same skew.
  // The total register holds the cumulative power in both passes. The moment register holds the sum of
  // the cumulative power in the first pass, then the rounding numerator of the centre.
  logic [39:0] total;
  logic        total_carry;
  logic [11:0] word_high;
  logic [31:0] peak;
  logic [48:0] moment;
  logic        moment_carry;
  logic        moment_negative;
  logic [2:0]  prep_step;
  logic        prep_borrow;
  logic        prep_bit;
  logic [32:0] edge_low;
  logic [39:0] edge_high;
  logic        edge_borrow;
  logic [1:0]  edge_step;
  logic        low_borrow;
  logic        high_borrow;

  logic [7:0] low_bin;
  logic [7:0] high_bin;
  logic       low_found;
  logic       high_found;
  logic [7:0] half_first;
  logic [7:0] half_last;
  logic       half_found;

  logic [48:0] moment_base;
  assign moment_base = {9'd0, total} << (FFT_BITS - 1);

  // Operands of |(FFT_POINTS/2) P - Q|, larger first once the sign is known
  logic [48:0] minuend;
  logic [48:0] subtrahend;
  assign minuend = moment_negative ? moment : moment_base;
  assign subtrahend = moment_negative ? moment_base : moment;

  logic half_power;
  assign half_power = ({word, 1'b0} >= {1'b0, peak});

  logic [20:0] total_low_sum;
  logic [20:0] moment_low_sum;
  logic [20:0] base_low_difference;
  logic [29:0] base_high_difference;
  logic [20:0] magnitude_low;
  logic [20:0] numerator_low;
  logic [20:0] edge_low_difference;
  logic [20:0] low_test;
  logic [20:0] high_test;
  logic [20:0] low_test_high;
  logic [20:0] high_test_high;
  assign total_low_sum = {1'b0, total[19:0]} + {1'b0, word[19:0]};
  assign moment_low_sum = {1'b0, moment[19:0]} + {1'b0, total[19:0]};
  assign base_low_difference = {1'b0, moment_base[19:0]} - {1'b0, moment[19:0]};
  assign base_high_difference = {1'b0, moment_base[48:20]} - {1'b0, moment[48:20]} - {29'd0, prep_borrow};
  assign magnitude_low = {1'b0, minuend[19:0]} - {1'b0, subtrahend[19:0]};
  assign numerator_low = {1'b0, moment[18:0], 1'b0} + {1'b0, total[19:0]};
  assign edge_low_difference = {1'b0, total[19:0]} - {1'b0, edge_low[19:0]};
  assign low_test = {1'b0, edge_low[19:0]} - {1'b0, total[19:0]};
  assign high_test = {1'b0, total[19:0]} - {1'b0, edge_high[19:0]};
  assign low_test_high = {8'd0, edge_low[32:20]} - {1'b0, total[39:20]} - {20'd0, low_borrow};
  assign high_test_high = {1'b0, total[39:20]} - {1'b0, edge_high[39:20]} - {20'd0, high_borrow};

  logic [8:0] band_bins;
  logic [8:0] half_bins;
  assign band_bins = {1'b0, high_bin} - {1'b0, low_bin} + 9'd1;
  assign half_bins = {1'b0, half_last} - {1'b0, half_first} + 9'd1;

  always_comb begin
    read_begin = 1'b0;
    div_start = 1'b0;
    div_dividend = {34'd0, total};
    div_divisor = 41'd200;
    div_steps = 6'd33;
    case (state)
      IDLE: begin
        read_begin = start;
      end
      SUM: begin
        div_start = pass_end && (total != 40'd0);
      end
      EDGE: begin
        read_begin = div_done;
        div_start = div_done;
        div_dividend = {moment, 25'd0};
        div_divisor = {total, 1'b0};
        div_steps = 6'd8;
      end
      WIDTH: begin
        div_start = 1'b1;
        div_dividend = {41'd0, band_bins, 8'd0, 16'd0};
        div_divisor = {32'd0, half_bins};
        div_steps = 6'd17;
      end
      default: begin
      end
    endcase
  end

  // Control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            done <= 1'b0;
          end
        end
        SUM: begin
          if (pass_end) begin
            state <= (total == 40'd0) ? FINISH : EDGE;
          end
        end
        EDGE: begin
          if (div_done) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (pass_end) begin
            state <= WIDTH;
          end
        end
        WIDTH: begin
          state <= RATIO;
        end
        RATIO: begin
          if (div_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Edge threshold steps
  // P - D is formed in the two cycles after the edge division, and the cumulative power is cleared
  // in the second, well before the first word of the second pass.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      edge_step <= 2'd0;
    end else begin
      edge_step <= {edge_step[0], (state == EDGE) && div_done};
    end
  end

  // Datapath
  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        total <= 40'd0;
        peak <= 32'd0;
        moment <= 49'd0;
        prep_step <= 3'd0;
      end

      SUM: begin
        if (word_valid) begin
          total[19:0] <= total_low_sum[19:0];
          total_carry <= total_low_sum[20];
          word_high <= word[31:20];
          if (word > peak) begin
            peak <= word;
          end
        end
        if (low_valid) begin
          total[39:20] <= total[39:20] + {8'd0, word_high} + {19'd0, total_carry};
          moment[19:0] <= moment_low_sum[19:0];
          moment_carry <= moment_low_sum[20];
        end
        if (high_valid) begin
          moment[48:20] <= moment[48:20] + {9'd0, total[39:20]} + {28'd0, moment_carry};
        end
      end

      // Sign and magnitude of the moment (FFT_POINTS/2) P - Q, then the rounding numerator 2|M| + P
      // The magnitude is taken as one of two differences rather than by a slow 49-bit negation.
      EDGE: begin
        case (prep_step)
          3'd0: begin
            prep_borrow <= base_low_difference[20];
          end
          3'd1: begin
            moment_negative <= base_high_difference[29];
          end
          3'd2: begin
            moment[19:0] <= magnitude_low[19:0];
            prep_borrow <= magnitude_low[20];
          end
          3'd3: begin
            moment[48:20] <= minuend[48:20] - subtrahend[48:20] - {28'd0, prep_borrow};
          end
          3'd4: begin
            moment[19:0] <= numerator_low[19:0];
            prep_borrow <= numerator_low[20];
            prep_bit <= moment[19];
          end
          3'd5: begin
            moment[48:20] <= {moment[47:20], prep_bit} + {9'd0, total[39:20]} + {28'd0, prep_borrow};
          end
          default: begin
          end
        endcase
        if (prep_step != 3'd6) begin
          prep_step <= prep_step + 3'd1;
        end
        if (div_done) begin
          edge_low <= div_quotient;
          low_found <= 1'b0;
          high_found <= 1'b0;
          half_found <= 1'b0;
        end
      end

      SCAN: begin
        if (edge_step[0]) begin
          edge_high[19:0] <= edge_low_difference[19:0];
          edge_borrow <= edge_low_difference[20];
        end
        if (edge_step[1]) begin
          edge_high[39:20] <= total[39:20] - {7'd0, edge_low[32:20]} - {19'd0, edge_borrow};
          total <= 40'd0;
        end
        if (word_valid) begin
          total[19:0] <= total_low_sum[19:0];
          total_carry <= total_low_sum[20];
          word_high <= word[31:20];
          if (half_power) begin
            if (!half_found) begin
              half_first <= word_index;
            end
            half_found <= 1'b1;
            half_last <= word_index;
          end
        end
        if (low_valid) begin
          total[39:20] <= total[39:20] + {8'd0, word_high} + {19'd0, total_carry};
          low_borrow <= low_test[20];
          high_borrow <= high_test[20];
        end
        if (high_valid) begin
          if (!low_found && low_test_high[20]) begin
            low_bin <= high_index;
            low_found <= 1'b1;
          end
          if (!high_found && !high_test_high[20]) begin
            high_bin <= high_index;
            high_found <= 1'b1;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      total_power <= 32'd0;
      centre <= 32'd0;
      bandwidth <= 32'd0;
      width_3db <= 32'd0;
      rolloff <= 32'd0;
    end else begin
      if (state == SUM && pass_end) begin
        total_power <= total[39:8];
        centre <= 32'd0;
        bandwidth <= 32'd0;
        width_3db <= 32'd0;
        rolloff <= 32'd0;
      end
      if (state == SCAN && div_done) begin
        centre <= moment_negative ? -{24'd0, div_quotient[7:0]} : {24'd0, div_quotient[7:0]};
      end
      if (state == WIDTH) begin
        bandwidth <= {23'd0, band_bins};
        width_3db <= {23'd0, half_bins};
      end
      if (state == RATIO && div_done) begin
        rolloff <= (div_quotient[16:0] > 17'd256) ? {15'd0, div_quotient[16:0] - 17'd256} : 32'd0;
      end
    end
  end

endmodule
