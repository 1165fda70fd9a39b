// Averaged power and envelope spectra, one 256 x 32 macro each.
// Every FFT output adds |X|^2 >> 6 with saturation into its bin of the spectrum of its frame's kind,
// through a nine-stage read-add-write pipeline (squares in stages 2 to 4, read in stage 3, power and
// read data in stage 5, the add in halves in stages 7 and 8, saturation and write in stage 9). The
// first frame of each kind after col_begin writes without reading, and frames_done rises once 64
// frames of each kind are written.
// Port B of each macro is shared with the spectral units and the window.
module amc_accum
  import amc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic                col_begin,
  input  logic                fft_valid,
  input  logic [15:0]         fft_re,
  input  logic [15:0]         fft_im,
  input  logic [FFT_BITS-1:0] fft_bin,
  input  logic                fft_first,
  input  logic                fft_kind,
  output logic                frames_done,
  output logic                saturated,
  input  logic                pw_rd_en,
  input  logic [7:0]          pw_rd_addr,
  output logic [31:0]         pw_rd_data,
  input  logic                ev_rd_en,
  input  logic [7:0]          ev_rd_addr,
  output logic [31:0]         ev_rd_data,
  input  logic                win_sel,
  input  logic [1:0]          win_rd_en,
  input  logic [7:0]          win_rd_addr
);

  localparam int OUTPUTS_PER_KIND = FRAMES_PER_KIND * FFT_POINTS;
  localparam int COUNT_W = $clog2(OUTPUTS_PER_KIND) + 1;
  localparam int POWER_SHIFT = 6;

  // Clock gate
  logic gclk;
  logic busy;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(fft_valid | col_begin | busy | ~rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Outputs taken per kind since col_begin
  logic [COUNT_W-1:0] count_power;
  logic [COUNT_W-1:0] count_env;
  logic [COUNT_W-1:0] count;
  logic               full_power;
  logic               full_env;
  logic               accept;
  logic               fresh;

  assign full_power = count_power == COUNT_W'(OUTPUTS_PER_KIND);
  assign full_env = count_env == COUNT_W'(OUTPUTS_PER_KIND);
  assign count = fft_kind ? count_env : count_power;
  assign accept = fft_valid & ~(fft_kind ? full_env : full_power);
  assign fresh = count < COUNT_W'(FFT_POINTS);

  // The counters decide whether a word is read, so they take a synchronous reset.
  always_ff @(posedge gclk) begin
    if (!rst_n || col_begin) begin
      count_power <= '0;
      count_env <= '0;
    end else if (accept && fft_kind == KIND_ENVELOPE) begin
      count_env <= count_env + 1'b1;
    end else if (accept) begin
      count_power <= count_power + 1'b1;
    end
  end

  // Pipeline valid flags
  localparam int STAGES = 9;

  logic [STAGES:1] valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], accept};
    end
  end

  assign busy = |valid;

  // Bin, kind and first-frame flag along the pipeline
  logic [7:0] bin [1:STAGES];
  logic       kind [1:STAGES];
  logic       fresh_1;
  logic       fresh_2;
  logic       fresh_3;
  logic       fresh_4;

  always_ff @(posedge gclk) begin
    bin[1] <= 8'(fft_bin);
    kind[1] <= fft_kind;
    for (int stage = 2; stage <= STAGES; stage++) begin
      bin[stage] <= bin[stage-1];
      kind[stage] <= kind[stage-1];
    end
    fresh_1 <= fresh;
    fresh_2 <= fresh_1;
    fresh_3 <= fresh_2;
    fresh_4 <= fresh_3;
  end

  // Squares of re and im over stages 1 to 4, from nibble products. With x = sum of n_k 16^k, n_3 signed,
  // x^2 = 65536 h^2 + 512 h l + l^2 for the bytes h and l, and every byte product is a sum of at most
  // three nibble products.
  logic signed [31:0] square [0:1];

  for (genvar part = 0; part < 2; part++) begin : g_square
    logic [15:0]        value;
    logic signed [4:0]  nibble_0;
    logic signed [4:0]  nibble_1;
    logic signed [4:0]  nibble_2;
    logic signed [3:0]  nibble_3;
    logic [7:0]         square_0;
    logic [7:0]         square_1;
    logic [7:0]         square_2;
    logic [7:0]         square_3;
    logic [7:0]         product_01;
    logic [7:0]         product_02;
    logic [7:0]         product_12;
    logic signed [7:0]  product_03;
    logic signed [7:0]  product_13;
    logic signed [7:0]  product_23;
    logic [15:0]        low_square;
    logic [15:0]        high_square;
    logic [15:0]        cross_term;

    // Stage 1: input registers
    always_ff @(posedge gclk) begin
      value <= (part == 0) ? fft_re : fft_im;
    end

    assign nibble_0 = {1'b0, value[3:0]};
    assign nibble_1 = {1'b0, value[7:4]};
    assign nibble_2 = {1'b0, value[11:8]};
    assign nibble_3 = value[15:12];

    // Stage 2: nibble products
    always_ff @(posedge gclk) begin
      square_0 <= value[3:0] * value[3:0];
      square_1 <= value[7:4] * value[7:4];
      square_2 <= value[11:8] * value[11:8];
      square_3 <= 8'(nibble_3 * nibble_3);
      product_01 <= value[3:0] * value[7:4];
      product_02 <= value[3:0] * value[11:8];
      product_12 <= value[7:4] * value[11:8];
      product_03 <= nibble_0 * nibble_3;
      product_13 <= nibble_1 * nibble_3;
      product_23 <= nibble_2 * nibble_3;
    end

    // Stage 3: l^2, h^2 and h l
    always_ff @(posedge gclk) begin
      low_square <= {square_1, square_0} + (16'(product_01) << 5);
      high_square <= {square_3, square_2} + (16'(product_23) << 5);
      cross_term <= {product_13, product_02} + (16'(product_12) << 4) + (16'(product_03) << 4);
    end

    // Stage 4: square
    always_ff @(posedge gclk) begin
      square[part] <= {high_square, low_square} + ({{16{cross_term[15]}}, cross_term} << 9);
    end
  end

  // Read in stage 3, unless the frame is the first
  logic power_rd;
  logic env_rd;
  assign power_rd = valid[3] & ~fresh_3 & (kind[3] == KIND_POWER);
  assign env_rd = valid[3] & ~fresh_3 & (kind[3] == KIND_ENVELOPE);

  // Stage 5: power. The word selects are decoded a stage early, so the read data passes one AND-OR.
  logic [31:0] sum_4;
  logic [31:0] power_5;
  logic        take_power_5;
  logic        take_env_5;

  assign sum_4 = square[0] + square[1];

  always_ff @(posedge gclk) begin
    power_5 <= sum_4 >> POWER_SHIFT;
    take_power_5 <= ~fresh_4 & (kind[4] == KIND_POWER);
    take_env_5 <= ~fresh_4 & (kind[4] == KIND_ENVELOPE);
  end

  // Stage 6: the word read in stage 3. The first frame of a kind adds to zero, so its words are never
  // read.
  logic [31:0] old_6;
  logic [31:0] power_6;

  always_ff @(posedge gclk) begin
    old_6 <= ({32{take_power_5}} & pw_rd_data) | ({32{take_env_5}} & ev_rd_data);
    power_6 <= power_5;
  end

  // Stage 7: low half of the add
  logic [16:0] low_sum;
  logic [15:0] low_7;
  logic        carry_7;
  logic [15:0] old_high_7;
  logic [15:0] power_high_7;

  assign low_sum = {1'b0, old_6[15:0]} + {1'b0, power_6[15:0]};

  always_ff @(posedge gclk) begin
    low_7 <= low_sum[15:0];
    carry_7 <= low_sum[16];
    old_high_7 <= old_6[31:16];
    power_high_7 <= power_6[31:16];
  end

  // Stage 8: high half of the add
  logic [16:0] high_sum;
  logic [31:0] sum_8;
  logic        clip_8;

  assign high_sum = {1'b0, old_high_7} + {1'b0, power_high_7} + 17'(carry_7);

  always_ff @(posedge gclk) begin
    sum_8 <= {high_sum[15:0], low_7};
    clip_8 <= high_sum[16];
  end

  // Stage 9: saturation, write
  logic [31:0] word_9;

  always_ff @(posedge gclk) begin
    if (clip_8) begin
      word_9 <= 32'hFFFF_FFFF;
    end else begin
      word_9 <= sum_8;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || col_begin) begin
      saturated <= 1'b0;
    end else if (valid[8] && clip_8) begin
      saturated <= 1'b1;
    end
  end

  assign frames_done = full_power & full_env & ~busy;

  // Macros
  logic       power_a_en;
  logic       env_a_en;
  logic       power_b_en;
  logic [7:0] power_b_addr;
  logic       env_b_en;
  logic [7:0] env_b_addr;

  assign power_a_en = valid[9] & (kind[9] == KIND_POWER);
  assign env_a_en = valid[9] & (kind[9] == KIND_ENVELOPE);

  always_comb begin
    if (win_sel) begin
      power_b_en = win_rd_en[0];
      power_b_addr = win_rd_addr;
      env_b_en = win_rd_en[1];
      env_b_addr = win_rd_addr;
    end else begin
      power_b_en = pw_rd_en | power_rd;
      power_b_addr = pw_rd_en ? pw_rd_addr : bin[3];
      env_b_en = ev_rd_en | env_rd;
      env_b_addr = ev_rd_en ? ev_rd_addr : bin[3];
    end
  end

  amc_sram_2p u_spec_power (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(power_a_en),
    .a_addr(bin[9]),
    .a_wdata(word_9),
    .b_en(power_b_en),
    .b_addr(power_b_addr),
    .b_rdata(pw_rd_data)
  );

  amc_sram_2p u_spec_env (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(env_a_en),
    .a_addr(bin[9]),
    .a_wdata(word_9),
    .b_en(env_b_en),
    .b_addr(env_b_addr),
    .b_rdata(ev_rd_data)
  );

  // A bin comes back to one spectrum only a whole frame of the other kind later, well past the
  // read-add-write loop, so the loop needs no forwarding. Check both assumptions here.
  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode) begin
      assert (!(fft_valid && accept && fft_first != (count[FFT_BITS-1:0] == '0)))
        else $error("amc_accum: frame start out of step with the output count");
      assert (!((power_rd || env_rd) && ((valid[4] && kind[4] == kind[3] && bin[4] == bin[3])
                                         || (valid[5] && kind[5] == kind[3] && bin[5] == bin[3])
                                         || (valid[6] && kind[6] == kind[3] && bin[6] == bin[3])
                                         || (valid[7] && kind[7] == kind[3] && bin[7] == bin[3])
                                         || (valid[8] && kind[8] == kind[3] && bin[8] == bin[3])
                                         || (valid[9] && kind[9] == kind[3] && bin[9] == bin[3]))))
        else $error("amc_accum: bin %0d read while its update is in flight", bin[3]);
      assert (!((pw_rd_en || ev_rd_en || win_sel) && busy))
        else $error("amc_accum: port B read while updates are in flight");
    end
  end

endmodule
