// Averaged power and envelope spectra, one 256 x 32 macro each.
// Every FFT output adds |X|^2 >> 6 with saturation into its bin of the spectrum of its frame's kind,
// through a read-add-write pipeline (read in stage 2, data and the low half of the add in stage 4, high
// half in stage 5, write in stage 6). The first frame of each kind after col_begin writes without reading, and frames_done rises
// once 64 frames of each kind are written. Port B of each macro is shared with the spectral units and the window.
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
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6;

  // Stage 1: input registers
  logic signed [15:0] re_1;
  logic signed [15:0] im_1;
  logic [7:0]         bin_1;
  logic               kind_1;
  logic               fresh_1;

  always_ff @(posedge gclk) begin
    re_1 <= fft_re;
    im_1 <= fft_im;
    bin_1 <= 8'(fft_bin);
    kind_1 <= fft_kind;
    fresh_1 <= fresh;
  end

  // Stage 2: read, partial products, x^2 = x * x[7:0] + (x * x[15:8]) << 8 with the high byte signed
  logic signed [8:0]  re_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  im_low;
  logic signed [7:0]  im_high;
  logic signed [24:0] re_part_low;
  logic signed [23:0] re_part_high;
  logic signed [24:0] im_part_low;
  logic signed [23:0] im_part_high;
  logic [7:0]         bin_2;
  logic               kind_2;
  logic               fresh_2;

  assign re_low = {1'b0, re_1[7:0]};
  assign re_high = re_1[15:8];
  assign im_low = {1'b0, im_1[7:0]};
  assign im_high = im_1[15:8];

  always_ff @(posedge gclk) begin
    re_part_low <= re_1 * re_low;
    re_part_high <= re_1 * re_high;
    im_part_low <= im_1 * im_low;
    im_part_high <= im_1 * im_high;
    bin_2 <= bin_1;
    kind_2 <= kind_1;
    fresh_2 <= fresh_1;
  end

  logic power_rd;
  logic env_rd;
  assign power_rd = valid_2 & ~fresh_2 & (kind_2 == KIND_POWER);
  assign env_rd = valid_2 & ~fresh_2 & (kind_2 == KIND_ENVELOPE);

  // Stage 3: squares
  logic signed [31:0] square_re;
  logic signed [31:0] square_im;
  logic [7:0]         bin_3;
  logic               kind_3;
  logic               fresh_3;

  always_ff @(posedge gclk) begin
    square_re <= 32'(re_part_low) + (32'(re_part_high) <<< 8);
    square_im <= 32'(im_part_low) + (32'(im_part_high) <<< 8);
    bin_3 <= bin_2;
    kind_3 <= kind_2;
    fresh_3 <= fresh_2;
  end

  // Stage 4: power
  logic [31:0] power_4;
  logic [31:0] sum_3;
  logic [7:0]  bin_4;
  logic        kind_4;
  logic        fresh_4;

  assign sum_3 = square_re + square_im;

  always_ff @(posedge gclk) begin
    power_4 <= sum_3 >> POWER_SHIFT;
    bin_4 <= bin_3;
    kind_4 <= kind_3;
    fresh_4 <= fresh_3;
  end

  // Low half of the add, on the word read in stage 2. The first frame of a kind adds to zero, so its
  // words are never read.
  logic [31:0] old_word;
  logic [16:0] low_sum;

  assign old_word = fresh_4 ? 32'd0 : (kind_4 ? ev_rd_data : pw_rd_data);
  assign low_sum = {1'b0, old_word[15:0]} + {1'b0, power_4[15:0]};

  // Stage 5: high half of the add, saturation
  logic [15:0] low_5;
  logic        carry_5;
  logic [15:0] old_high_5;
  logic [15:0] power_high_5;
  logic [7:0]  bin_5;
  logic        kind_5;
  logic [16:0] high_sum;

  always_ff @(posedge gclk) begin
    low_5 <= low_sum[15:0];
    carry_5 <= low_sum[16];
    old_high_5 <= old_word[31:16];
    power_high_5 <= power_4[31:16];
    bin_5 <= bin_4;
    kind_5 <= kind_4;
  end

  assign high_sum = {1'b0, old_high_5} + {1'b0, power_high_5} + 17'(carry_5);

  // Stage 6: write
  logic [31:0] word_6;
  logic [7:0]  bin_6;
  logic        kind_6;

  always_ff @(posedge gclk) begin
    if (high_sum[16]) begin
      word_6 <= 32'hFFFF_FFFF;
    end else begin
      word_6 <= {high_sum[15:0], low_5};
    end
    bin_6 <= bin_5;
    kind_6 <= kind_5;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || col_begin) begin
      saturated <= 1'b0;
    end else if (valid_5 && high_sum[16]) begin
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

  assign power_a_en = valid_6 & (kind_6 == KIND_POWER);
  assign env_a_en = valid_6 & (kind_6 == KIND_ENVELOPE);

  always_comb begin
    if (win_sel) begin
      power_b_en = win_rd_en[0];
      power_b_addr = win_rd_addr;
      env_b_en = win_rd_en[1];
      env_b_addr = win_rd_addr;
    end else begin
      power_b_en = pw_rd_en | power_rd;
      power_b_addr = pw_rd_en ? pw_rd_addr : bin_2;
      env_b_en = ev_rd_en | env_rd;
      env_b_addr = ev_rd_en ? ev_rd_addr : bin_2;
    end
  end

  amc_sram_2p u_spec_power (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(power_a_en),
    .a_addr(bin_6),
    .a_wdata(word_6),
    .b_en(power_b_en),
    .b_addr(power_b_addr),
    .b_rdata(pw_rd_data)
  );

  amc_sram_2p u_spec_env (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(env_a_en),
    .a_addr(bin_6),
    .a_wdata(word_6),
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
      assert (!((power_rd || env_rd) && ((valid_3 && kind_3 == kind_2 && bin_3 == bin_2)
                                         || (valid_4 && kind_4 == kind_2 && bin_4 == bin_2)
                                         || (valid_5 && kind_5 == kind_2 && bin_5 == bin_2)
                                         || (valid_6 && kind_6 == kind_2 && bin_6 == bin_2))))
        else $error("amc_accum: bin %0d read while its update is in flight", bin_2);
      assert (!((pw_rd_en || ev_rd_en || win_sel) && busy))
        else $error("amc_accum: port B read while updates are in flight");
    end
  end

endmodule
