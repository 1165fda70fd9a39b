// Symbol-rate line search on the envelope spectrum.
// The envelope is symmetric about DC, so we scan the positive half from the DC guard up to the occupied
// bandwidth B (at most bin FFT_POINTS/2 - 1), where the line at Rs = B/(1+alpha) must sit. One pass keeps
// the first largest bin and the sum, then the line strength is the peak over the mean of the searched
// bins, built by a short shift-and-add multiply and the sequential divider.
module amc_line_search
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic [31:0] bandwidth,
  input  logic [7:0]  guard,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [31:0] rate_bin,
  output logic [31:0] line_strength
);

  localparam logic [7:0] HALF_LAST = 8'(FFT_POINTS / 2 - 1);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SCALE,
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
  logic [7:0] first_bin;
  logic [7:0] last_bin;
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
      rd_addr <= guard;
    end else if (rd_en) begin
      rd_addr <= rd_addr + 8'd1;
      if (rd_addr == last_bin) begin
        rd_en <= 1'b0;
      end
    end
  end

  assign read_begin = (state == IDLE) && start && !start_empty;

  // Read latency
  logic       read_valid;
  logic       data_valid;
  logic [7:0] data_index;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
      data_valid <= read_valid;
    end
  end

  logic scan_end;
  assign scan_end = data_valid && (data_index == last_bin);

  // Divider
  logic        div_start;
  logic        div_done;
  logic [15:0] div_quotient;
  logic [38:0] sum;
  logic [38:0] product;

  amc_divider #(
    .DIVISOR_W(39),
    .QUOTIENT_W(16)
  ) u_divider (
    .clk(gclk),
    .rst_n(rst_n),
    .start(div_start),
    .dividend({8'd0, product, 8'd0}),
    .divisor(sum),
    .steps(5'd16),
    .done(div_done),
    .quotient(div_quotient)
  );

  // Peak, sum and peak times bin count
  logic [31:0] peak;
  logic [7:0]  peak_bin;
  logic [7:0]  bin_count;
  logic [2:0]  scale_step;

  assign div_start = (state == LAUNCH);

  always_ff @(posedge gclk) begin
    case (state)
      IDLE: begin
        first_bin <= guard;
        last_bin <= start_last;
        data_index <= guard;
        peak <= 32'd0;
        peak_bin <= guard;
        sum <= 39'd0;
        product <= 39'd0;
        scale_step <= 3'd0;
      end

      SCAN: begin
        if (data_valid) begin
          data_index <= data_index + 8'd1;
          sum <= sum + {7'd0, rd_data};
          if (rd_data > peak) begin
            peak <= rd_data;
            peak_bin <= data_index;
          end
        end
        bin_count <= last_bin - first_bin + 8'd1;
      end

      // Most significant bit of the count first
      SCALE: begin
        product <= {product[37:0], 1'b0} + (bin_count[3'd7 - scale_step] ? {7'd0, peak} : 39'd0);
        scale_step <= scale_step + 3'd1;
      end

      default: begin
      end
    endcase
  end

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
            state <= SCALE;
          end
        end
        SCALE: begin
          if (scale_step == 3'd7) begin
            rate_bin <= {24'd0, peak_bin};
            state <= (sum != 39'd0) ? LAUNCH : FINISH;
          end
        end
        LAUNCH: begin
          state <= DIVIDE;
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
