// Iterative APSK ring fit on the amplitude histogram.
// A first pass finds the lowest and highest occupied bins and spreads the starting radii evenly between
// them. Each iteration then assigns every bin to its nearest radius (midpoint bounds, ties to the inner
// ring) and moves each radius to the count-weighted mean of its bins. A last pass measures the mean
// distance to the nearest radius while the ring ratios are divided. Radii are kept in sixteenths of a bin.
module amc_ring_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic [3:0]  iterations,
  input  logic [2:0]  rings,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [31:0] radii,
  output logic [31:0] ratio_1,
  output logic [31:0] ratio_2,
  output logic [31:0] ratio_3,
  output logic [31:0] spread
);

  typedef enum logic [3:0] {
    IDLE,
    FIND,
    HALF_LAUNCH,
    HALF_STEP,
    PLACE,
    BOUNDS,
    ASSIGN,
    UPDATE,
    UPDATE_WAIT,
    MEASURE,
    SPREAD,
    SPREAD_WAIT,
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
  // Free-running clock and synchronous reset, so the read enable changes only on an edge and clears
  // under a core reset even while the gate is shut.
  logic read_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else if (read_begin) begin
      rd_en <= 1'b1;
      rd_addr <= 8'd0;
    end else if (rd_en) begin
      rd_addr <= rd_addr + 8'd1;
      if (rd_addr == 8'd255) begin
        rd_en <= 1'b0;
      end
    end
  end

  // Configuration
  logic [1:0] ring_last;
  logic [3:0] iterations_left;

  // Divider
  logic        div_start;
  logic [35:0] div_dividend;
  logic [15:0] div_divisor;
  logic [4:0]  div_steps;
  logic        div_done;
  logic [19:0] div_quotient;

  amc_divider #(
    .DIVISOR_W(16),
    .QUOTIENT_W(20)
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

  // Fit state
  logic [11:0] radius [4];
  logic [12:0] bound [3];
  logic [15:0] weight [4];
  logic [27:0] moment [4];
  logic [3:0]  weight_carry;
  logic [3:0]  moment_carry;
  logic [3:0]  weight_used;
  logic [7:0]  low_bin;
  logic [7:0]  high_bin;
  logic        occupied;
  logic [10:0] half_step;
  logic [11:0] place_radius;
  logic [1:0]  ring_index;
  logic [2:0]  ratio_index;
  logic        ratio_running;

  // Pass pipeline
  // A has the histogram word, S the nearest ring, B the factor, C four 16x3 partial products, D two
  // partial sums, E and F the product and the accumulation in halves, G the pass end. The high halves
  // of the product and the sums run one cycle behind their low halves with a registered carry.
  logic       read_valid;
  logic       valid_a;
  logic       valid_s;
  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic       valid_e;
  logic       valid_f;
  logic       valid_g;
  logic [7:0] bin_a;
  logic       last_s;
  logic       last_b;
  logic       last_c;
  logic       last_d;
  logic       last_e;
  logic       last_f;
  logic       last_g;
  logic       measure_pass;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      valid_a <= 1'b0;
      valid_s <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      valid_g <= 1'b0;
    end else begin
      read_valid <= rd_en;
      valid_a <= read_valid;
      valid_s <= valid_a && (state != FIND);
      valid_b <= valid_s;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      valid_g <= valid_f;
    end
  end

  // Stage A: nearest ring
  logic [15:0] count_a;
  logic [12:0] position_a;
  logic [1:0]  ring_a;

  assign count_a = rd_data[15:0];
  assign position_a = {bin_a, 5'd0};

  always_comb begin
    ring_a = ring_last;
    if (ring_last > 2'd2 && position_a <= bound[2]) begin
      ring_a = 2'd2;
    end
    if (ring_last > 2'd1 && position_a <= bound[1]) begin
      ring_a = 2'd1;
    end
    if (ring_last > 2'd0 && position_a <= bound[0]) begin
      ring_a = 2'd0;
    end
  end

  logic [15:0] count_s;
  logic [7:0]  bin_s;
  logic [1:0]  ring_s;
  logic [11:0] radius_s;

  always_ff @(posedge gclk) begin
    if (valid_a) begin
      count_s <= count_a;
      bin_s <= bin_a;
      ring_s <= ring_a;
      radius_s <= radius[ring_a];
      last_s <= (bin_a == 8'd255);
    end
  end

  // Stage S: distance to the ring, both differences at once
  logic [12:0] offset_up;
  logic [12:0] offset_down;
  logic [11:0] distance_s;

  assign offset_up = {1'b0, bin_s, 4'd0} - {1'b0, radius_s};
  assign offset_down = {1'b0, radius_s} - {1'b0, bin_s, 4'd0};
  assign distance_s = offset_up[12] ? offset_down[11:0] : offset_up[11:0];

  logic [15:0] count_b;
  logic [1:0]  ring_b;
  logic [11:0] factor_b;

  always_ff @(posedge gclk) begin
    if (valid_s) begin
      count_b <= count_s;
      ring_b <= measure_pass ? 2'd0 : ring_s;
      factor_b <= measure_pass ? distance_s : {4'd0, bin_s};
      last_b <= last_s;
    end
  end

  // Stage B: four 16x3 partial products
  logic [18:0] partial_c [4];
  logic [15:0] count_c;
  logic [1:0]  ring_c;

  always_ff @(posedge gclk) begin
    if (valid_b) begin
      for (int k = 0; k < 4; k++) begin
        partial_c[k] <= count_b * factor_b[3*k +: 3];
      end
      count_c <= count_b;
      ring_c <= ring_b;
      last_c <= last_b;
    end
  end

  // Stage C: products by the low and high six factor bits
  logic [21:0] product_low;
  logic [21:0] product_high;
  logic [15:0] count_d;
  logic [1:0]  ring_d;

  always_ff @(posedge gclk) begin
    if (valid_c) begin
      product_low <= {3'd0, partial_c[0]} + {partial_c[1], 3'd0};
      product_high <= {3'd0, partial_c[2]} + {partial_c[3], 3'd0};
      count_d <= count_c;
      ring_d <= ring_c;
      last_d <= last_c;
    end
  end

  // Stage D: low half of the whole product
  logic [14:0] product_sum_d;
  logic [13:0] product_low_e;
  logic        product_carry_e;
  logic [7:0]  product_rest_e;
  logic [13:0] product_high_e;
  logic [15:0] count_e;
  logic [3:0]  ring_select_e;

  assign product_sum_d = {1'b0, product_low[13:0]} + {1'b0, product_high[7:0], 6'd0};

  always_ff @(posedge gclk) begin
    if (valid_d) begin
      product_low_e <= product_sum_d[13:0];
      product_carry_e <= product_sum_d[14];
      product_rest_e <= product_low[21:14];
      product_high_e <= product_high[21:8];
      count_e <= count_d;
      ring_select_e <= 4'b0001 << ring_d;
      last_e <= last_d;
    end
  end

  // Stage E: high half of the product
  logic [13:0] product_f;
  logic [7:0]  count_f;
  logic [3:0]  ring_select_f;

  always_ff @(posedge gclk) begin
    if (valid_e) begin
      product_f <= {6'd0, product_rest_e} + product_high_e + {13'd0, product_carry_e};
      count_f <= count_e[15:8];
      ring_select_f <= ring_select_e;
      last_f <= last_e;
    end
  end

  always_ff @(posedge gclk) begin
    if (valid_f) begin
      last_g <= last_f;
    end
  end

  logic pass_end;
  assign pass_end = valid_g && last_g;

  // Divider operands
  always_comb begin
    div_start = 1'b0;
    div_dividend = {15'd0, {1'b0, high_bin - low_bin} + 9'd1, 4'd0, 8'd0};
    div_divisor = {12'd0, {1'b0, ring_last} + 3'd1, 1'b0};
    div_steps = 5'd12;
    case (state)
      HALF_LAUNCH: begin
        div_start = 1'b1;
      end
      UPDATE: begin
        div_start = weight_used[ring_index];
        div_dividend = {moment[ring_index][23:0], 12'd0};
        div_divisor = weight[ring_index];
      end
      MEASURE: begin
        div_start = !ratio_running && (ratio_index <= 3'd3) && (ratio_index <= {1'b0, ring_last})
                    && (radius[0] != 12'd0);
        div_dividend = {16'd0, radius[ratio_index[1:0]], 8'd0};
        div_divisor = {4'd0, radius[0]};
        div_steps = 5'd20;
      end
      SPREAD: begin
        div_start = weight_used[0];
        div_dividend = {moment[0], 8'd0};
        div_divisor = weight[0];
        div_steps = 5'd16;
      end
      default: begin
      end
    endcase
  end

  assign read_begin = ((state == IDLE) && start) || (state == BOUNDS);

  // Control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            state <= FIND;
          end
        end
        FIND: begin
          if (valid_a && bin_a == 8'd255) begin
            state <= HALF_LAUNCH;
          end
        end
        HALF_LAUNCH: begin
          state <= HALF_STEP;
        end
        HALF_STEP: begin
          if (div_done) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          if (ring_index == 2'd3) begin
            state <= BOUNDS;
          end
        end
        BOUNDS: begin
          state <= measure_pass ? MEASURE : ASSIGN;
        end
        ASSIGN: begin
          if (pass_end) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          if (div_start) begin
            state <= UPDATE_WAIT;
          end else if (ring_index == ring_last) begin
            state <= BOUNDS;
          end
        end
        UPDATE_WAIT: begin
          if (div_done) begin
            state <= (ring_index == ring_last) ? BOUNDS : UPDATE;
          end
        end
        MEASURE: begin
          if (pass_end) begin
            state <= SPREAD;
          end
        end
        SPREAD: begin
          state <= div_start ? SPREAD_WAIT : FINISH;
        end
        SPREAD_WAIT: begin
          if (div_done) begin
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

  // Iteration count, after the last ring of each update
  logic update_last;
  assign update_last = (ring_index == ring_last)
                       && (((state == UPDATE) && !div_start) || ((state == UPDATE_WAIT) && div_done));

  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      iterations_left <= (iterations == 4'd0) ? 4'd1 : (iterations > 4'd8) ? 4'd8 : iterations;
      measure_pass <= 1'b0;
    end else if (update_last) begin
      iterations_left <= iterations_left - 4'd1;
      measure_pass <= (iterations_left == 4'd1);
    end
  end

  // Datapath
  always_ff @(posedge gclk) begin
    if (read_begin) begin
      bin_a <= 8'd0;
    end else if (valid_a) begin
      bin_a <= bin_a + 8'd1;
    end

    case (state)
      IDLE: begin
        ring_last <= (rings == 3'd0) ? 2'd0 : (rings > 3'd4) ? 2'd3 : 2'(rings - 3'd1);
        low_bin <= 8'd0;
        high_bin <= 8'd0;
        occupied <= 1'b0;
        ring_index <= 2'd0;
      end

      FIND: begin
        if (valid_a && count_a != 16'd0) begin
          if (!occupied) begin
            low_bin <= bin_a;
          end
          occupied <= 1'b1;
          high_bin <= bin_a;
        end
      end

      HALF_STEP: begin
        if (div_done) begin
          half_step <= div_quotient[10:0];
          place_radius <= {low_bin, 4'd0} + div_quotient[11:0];
        end
      end

      // Radius j is low + (2j+1) half steps, and unused rings read 0
      PLACE: begin
        radius[ring_index] <= (ring_index <= ring_last) ? place_radius : 12'd0;
        place_radius <= place_radius + {half_step, 1'b0};
        ring_index <= ring_index + 2'd1;
      end

      BOUNDS: begin
        bound[0] <= {1'b0, radius[0]} + {1'b0, radius[1]};
        bound[1] <= {1'b0, radius[1]} + {1'b0, radius[2]};
        bound[2] <= {1'b0, radius[2]} + {1'b0, radius[3]};
        for (int j = 0; j < 4; j++) begin
          weight[j] <= 16'd0;
          moment[j] <= 28'd0;
        end
        ring_index <= 2'd0;
        ratio_index <= 3'd1;
        ratio_running <= 1'b0;
      end

      UPDATE: begin
        if (!div_start) begin
          ring_index <= ring_index + 2'd1;
        end
      end

      UPDATE_WAIT: begin
        if (div_done) begin
          radius[ring_index] <= div_quotient[11:0];
          ring_index <= ring_index + 2'd1;
        end
      end

      default: begin
      end
    endcase

    // Registered so that the update division starts off a flop rather than a 16-bit OR of a muxed word
    for (int j = 0; j < 4; j++) begin
      weight_used[j] <= (weight[j] != 16'd0);
    end

    // Stages E and F: accumulate into the bin's ring, low halves first
    for (int j = 0; j < 4; j++) begin
      if (valid_e && ring_select_e[j]) begin
        {weight_carry[j], weight[j][7:0]} <= {1'b0, weight[j][7:0]} + {1'b0, count_e[7:0]};
        {moment_carry[j], moment[j][13:0]} <= {1'b0, moment[j][13:0]} + {1'b0, product_low_e};
      end
      if (valid_f && ring_select_f[j]) begin
        weight[j][15:8] <= weight[j][15:8] + count_f + {7'd0, weight_carry[j]};
        moment[j][27:14] <= moment[j][27:14] + product_f + {13'd0, moment_carry[j]};
      end
    end

    // Ring ratios, divided while the measuring pass runs
    if (state == MEASURE) begin
      if (div_start) begin
        ratio_running <= 1'b1;
      end else if (!ratio_running && ratio_index <= 3'd3) begin
        ratio_index <= ratio_index + 3'd1;
      end
      if (div_done) begin
        ratio_running <= 1'b0;
        ratio_index <= ratio_index + 3'd1;
      end
    end
  end

  // Results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      radii <= 32'd0;
      ratio_1 <= 32'd0;
      ratio_2 <= 32'd0;
      ratio_3 <= 32'd0;
      spread <= 32'd0;
    end else begin
      if (state == BOUNDS && measure_pass) begin
        ratio_1 <= 32'd0;
        ratio_2 <= 32'd0;
        ratio_3 <= 32'd0;
        spread <= 32'd0;
      end
      if (state == MEASURE && div_done) begin
        case (ratio_index[1:0])
          2'd1: ratio_1 <= {12'd0, div_quotient};
          2'd2: ratio_2 <= {12'd0, div_quotient};
          default: ratio_3 <= {12'd0, div_quotient};
        endcase
      end
      if (state == SPREAD_WAIT && div_done) begin
        spread <= {16'd0, div_quotient[15:0]};
      end
      if (state == FINISH) begin
        radii <= {radius[3][11:4], radius[2][11:4], radius[1][11:4], radius[0][11:4]};
      end
    end
  end

endmodule
