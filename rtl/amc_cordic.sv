// Amplitude and phase bins of each tagged sample.
// A vectoring CORDIC turns the sample into the right half plane and then runs one iteration per
// pipeline stage, giving the magnitude (gain not compensated, 4 fraction bits) and the angle in units
// of 2*pi/65536. The amplitude bin is the magnitude times amp_scale, saturated to 8 bits. The phase bin
// is the top byte of the angle less a ramp that advances by phase_step per sample from col_begin, and
// with a nonzero phase_delay less the bin of the tagged sample that many samples earlier.
module amc_cordic
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] amp_scale,
  input  logic [15:0] phase_step,
  input  logic [5:0]  phase_delay,
  input  logic        col_begin,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        bin_valid,
  output logic [7:0]  amp_bin,
  output logic [7:0]  phase_bin
);

  localparam int ITERATIONS = 12;
  localparam int FRACTION = 4;
  localparam int WIDTH = 18;
  localparam int AMP_SHIFT = 18;
  localparam int DELAY_MAX = 63;

  function automatic logic [15:0] atan_step(input int step);
    case (step)
      0: atan_step = 16'd8192;
      1: atan_step = 16'd4836;
      2: atan_step = 16'd2555;
      3: atan_step = 16'd1297;
      4: atan_step = 16'd651;
      5: atan_step = 16'd326;
      6: atan_step = 16'd163;
      7: atan_step = 16'd81;
      8: atan_step = 16'd41;
      9: atan_step = 16'd20;
      10: atan_step = 16'd10;
      default: atan_step = 16'd5;
    endcase
  endfunction

  // Angle bits that never change. z[k] = z[0] + sum(atan) - 2 * sum(atan subtracted), and z[0] is 0 or
  // 0x8000, so z[k] keeps the low bits of the first k arctangents' sum up to one above the lowest set
  // bit among them. These bits are constants rather than flops, because synthesis removes such flops
  // and the netlist must keep the RTL's registers.
  function automatic int angle_fixed(input int stage);
    logic [15:0] step_angle;
    int zeros;
    angle_fixed = 15;
    for (int step = 0; step < stage; step++) begin
      step_angle = atan_step(step);
      zeros = 0;
      while (!step_angle[zeros]) begin
        zeros++;
      end
      if (zeros + 1 < angle_fixed) begin
        angle_fixed = zeros + 1;
      end
    end
  endfunction

  function automatic logic [15:0] angle_base(input int stage);
    angle_base = '0;
    for (int step = 0; step < stage; step++) begin
      angle_base = angle_base + atan_step(step);
    end
  endfunction

  // Clock gate
  logic [ITERATIONS+5:0] valid;
  logic gclk;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(smp_valid | col_begin | (|valid)),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[ITERATIONS+4:0], smp_valid};
    end
  end

  // Turn into the right half plane
  logic signed [WIDTH-1:0] x [0:ITERATIONS];
  logic signed [WIDTH-1:0] y [0:ITERATIONS];
  logic [15:0]             z [0:ITERATIONS];

  logic signed [WIDTH-1:0] in_i;
  logic signed [WIDTH-1:0] in_q;
  assign in_i = {{(WIDTH-12-FRACTION){smp_i[11]}}, smp_i, {FRACTION{1'b0}}};
  assign in_q = {{(WIDTH-12-FRACTION){smp_q[11]}}, smp_q, {FRACTION{1'b0}}};

  logic half;

  always_ff @(posedge gclk) begin
    if (smp_i[11]) begin
      x[0] <= -in_i;
      y[0] <= -in_q;
    end else begin
      x[0] <= in_i;
      y[0] <= in_q;
    end
    half <= smp_i[11];
  end

  assign z[0] = {half, 15'd0};

  // Iterations
  for (genvar step = 0; step < ITERATIONS; step++) begin : g_iteration
    localparam int FIXED = angle_fixed(step + 1);
    localparam logic [15:0] BASE = angle_base(step + 1);

    logic [15:FIXED] angle;

    always_ff @(posedge gclk) begin
      if (!y[step][WIDTH-1]) begin
        x[step+1] <= x[step] + (y[step] >>> step);
        y[step+1] <= y[step] - (x[step] >>> step);
        angle <= (16-FIXED)'((z[step] + atan_step(step)) >> FIXED);
      end else begin
        x[step+1] <= x[step] - (y[step] >>> step);
        y[step+1] <= y[step] + (x[step] >>> step);
        angle <= (16-FIXED)'((z[step] - atan_step(step)) >> FIXED);
      end
    end

    assign z[step+1] = {angle, BASE[FIXED-1:0]};
  end

  // Phase ramp, applied as samples leave the iterations
  logic [15:0] ramp;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ramp <= '0;
    end else if (col_begin) begin
      ramp <= '0;
    end else if (valid[ITERATIONS]) begin
      ramp <= ramp + phase_step;
    end
  end

  // Scale and bin over four stages: six products of the halves of the magnitude with the nibbles of
  // amp_scale, one row per nibble, the first two rows added, then the third, then the saturation.
  // amp_scale is registered here, because it comes from the configuration at the far side of the core.
  logic [11:0]       scale;
  logic [WIDTH-1:0]  magnitude;
  logic [12:0]       part_low [0:2];
  logic [12:0]       part_high [0:2];
  logic [WIDTH+3:0]  row [0:2];
  logic [WIDTH+7:0]  pair;
  logic [WIDTH+3:0]  row_last;
  logic [WIDTH+11:0] product;
  logic [15:0]       phase [0:3];
  logic [7:0]        earlier;

  assign magnitude = x[ITERATIONS];

  always_ff @(posedge gclk) begin
    scale <= amp_scale;
  end

  always_ff @(posedge gclk) begin
    for (int slice = 0; slice < 3; slice++) begin
      part_low[slice] <= magnitude[8:0] * scale[4*slice +: 4];
      part_high[slice] <= magnitude[WIDTH-1:9] * scale[4*slice +: 4];
      row[slice] <= (WIDTH+4)'(part_low[slice]) + ((WIDTH+4)'(part_high[slice]) << 9);
    end
    pair <= (WIDTH+8)'(row[0]) + ((WIDTH+8)'(row[1]) << 4);
    row_last <= row[2];
    product <= (WIDTH+12)'(pair) + ((WIDTH+12)'(row_last) << 8);
    phase[0] <= z[ITERATIONS] - ramp;
    phase[1] <= phase[0];
    phase[2] <= {phase[1][15:8] - earlier, phase[1][7:0]};
    phase[3] <= phase[2];
  end

  // Phase of the sample phase_delay earlier
  // The line shifts on tagged samples only, so gaps in smp_valid do not stretch the delay. A new bin enters
  // at stage DELAY_MAX - phase_delay and always leaves from the last stage, which keeps a 63-way select
  // off the path. Until the line holds phase_delay samples of the collection, nothing is subtracted.
  logic [5:0]           delay;
  logic [DELAY_MAX-1:1] entry;
  logic [5:0]           fill;
  logic [7:0]           history [DELAY_MAX];
  logic                 history_clk;

  always_ff @(posedge gclk) begin
    delay <= phase_delay;
  end

  always_comb begin
    for (int slot = 1; slot < DELAY_MAX; slot++) begin
      entry[slot] = (delay == 6'(DELAY_MAX - slot));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (col_begin) begin
      fill <= '0;
    end else if (valid[ITERATIONS+1] && (fill != 6'(DELAY_MAX))) begin
      fill <= fill + 6'd1;
    end
  end

  amc_clock_gate u_history_gate (
    .clk(clk),
    .en(valid[ITERATIONS+1] & (delay != 6'd0)),
    .scan_en(scan_en),
    .gclk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= phase[0][15:8];
    for (int slot = 1; slot < DELAY_MAX; slot++) begin
      history[slot] <= entry[slot] ? phase[0][15:8] : history[slot-1];
    end
  end

  always_ff @(posedge gclk) begin
    if ((delay != 6'd0) && (fill >= delay)) begin
      earlier <= history[DELAY_MAX-1];
    end else begin
      earlier <= 8'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (|product[WIDTH+11:AMP_SHIFT+8]) begin
      amp_bin <= 8'hFF;
    end else begin
      amp_bin <= product[AMP_SHIFT+7:AMP_SHIFT];
    end
    phase_bin <= phase[3][15:8];
  end

  assign bin_valid = valid[ITERATIONS+5];

endmodule
