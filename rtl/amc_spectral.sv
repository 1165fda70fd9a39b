// Spectral estimator: band figures from the averaged power spectrum.
// A first pass over the 256 bins, in signed-frequency order from -128 up, sums the power, finds the peak
// and builds the first moment from a running sum of the cumulative power. A second pass finds the 0.5% and
// 99.5% points of the cumulative power and the outermost bins at half the peak. One sequential divider
// serves the edge threshold, the band centre and the roll-off ratio.
module amc_spectral (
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
      if (read_index == 8'd255) begin
        rd_en <= 1'b0;
      end
    end
  end

  // Bin -128 is natural address 128
  assign rd_addr = read_index ^ 8'h80;

  // Read latency and bin index
  logic       read_valid;
  logic       data_valid;
  logic       data_valid_q;
  logic [7:0] data_index;
  logic [7:0] data_index_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_valid <= rd_en;
      data_valid <= read_valid;
      data_valid_q <= data_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_begin) begin
      data_index <= 8'd0;
    end else if (data_valid) begin
      data_index <= data_index + 8'd1;
    end
    if (data_valid) begin
      data_index_q <= data_index;
    end
  end

  logic pass_end;
  assign pass_end = data_valid_q && (data_index_q == 8'd255);

  // Divider
  logic        div_start;
  logic [73:0] div_dividend;
  logic [40:0] div_divisor;
  logic [5:0]  div_steps;
  logic        div_done;
  logic [32:0] div_quotient;

  amc_divider #(
    .DIVISOR_W(41),
    .QUOTIENT_W(33)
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
  // The moment register holds the sum of the cumulative power in the first pass, then the rounding
  // numerator of the centre, then the cumulative power itself in the second pass.
  logic [39:0] total;
  logic [31:0] peak;
  logic [48:0] moment;
  logic        moment_negative;
  logic [1:0]  prep_step;
  logic [32:0] edge_low;
  logic [39:0] edge_high;

  logic [7:0] low_index;
  logic [7:0] high_index;
  logic       low_found;
  logic       high_found;
  logic [7:0] half_first;
  logic [7:0] half_last;
  logic       half_found;

  logic [48:0] moment_base;
  logic        moment_above;
  assign moment_base = {2'd0, total, 7'd0};
  assign moment_above = (moment > moment_base);

  logic half_power;
  assign half_power = ({rd_data, 1'b0} >= {1'b0, peak});

  logic [8:0] band_bins;
  logic [8:0] half_bins;
  assign band_bins = {1'b0, high_index} - {1'b0, low_index} + 9'd1;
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

  // Datapath
  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        total <= 40'd0;
        peak <= 32'd0;
        moment <= 49'd0;
        prep_step <= 2'd0;
      end

      SUM: begin
        if (data_valid) begin
          total <= total + {8'd0, rd_data};
          if (rd_data > peak) begin
            peak <= rd_data;
          end
        end
        if (data_valid_q) begin
          moment <= moment + {9'd0, total};
        end
      end

      // Sign and magnitude of the moment 128 P - Q, then the rounding numerator 2|M| + P
      // The magnitude is taken as one of two differences rather than by a slow 49-bit negation.
      EDGE: begin
        if (prep_step == 2'd0) begin
          moment_negative <= moment_above;
          prep_step <= 2'd1;
        end else if (prep_step == 2'd1) begin
          moment <= moment_negative ? moment - moment_base : moment_base - moment;
          prep_step <= 2'd2;
        end else if (prep_step == 2'd2) begin
          moment <= {moment[47:0], 1'b0} + {9'd0, total};
          prep_step <= 2'd3;
        end
        if (div_done) begin
          edge_low <= div_quotient;
          edge_high <= total - {7'd0, div_quotient};
          moment <= 49'd0;
          low_found <= 1'b0;
          high_found <= 1'b0;
          half_found <= 1'b0;
        end
      end

      SCAN: begin
        if (data_valid) begin
          moment <= moment + {17'd0, rd_data};
          if (half_power) begin
            if (!half_found) begin
              half_first <= data_index;
            end
            half_found <= 1'b1;
            half_last <= data_index;
          end
        end
        if (data_valid_q) begin
          if (!low_found && (moment[39:0] > {7'd0, edge_low})) begin
            low_index <= data_index_q;
            low_found <= 1'b1;
          end
          if (!high_found && (moment[39:0] >= edge_high)) begin
            high_index <= data_index_q;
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
