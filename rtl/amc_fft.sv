// Streaming FFT of FFT_POINTS points, radix-2^2 single-path delay feedback with 16+16-bit words.
// Samples enter shifted left by 3 and every butterfly halves its result, so the output is the DFT over
// FFT_POINTS/8 and cannot overflow. Each sample carries its frame position down the pipeline and every
// stage steers itself from that position, so gaps in valid only stretch the stream. Bins leave in
// bit-reversed order, out_bin naming each, and only frames made wholly of real samples raise out_valid.
module amc_fft
  import amc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic                in_valid,
  input  logic [11:0]         in_re,
  input  logic [11:0]         in_im,
  input  logic                in_first,
  input  logic                in_kind,
  input  logic                drain,
  output logic                out_valid,
  output logic [15:0]         out_re,
  output logic [15:0]         out_im,
  output logic [FFT_BITS-1:0] out_bin,
  output logic                out_first,
  output logic                out_kind
);

  localparam int STAGES = FFT_BITS;
  localparam int TAG_W = FFT_BITS + 2;
  localparam int WHOLE = FFT_BITS + 1;
  localparam int KIND = FFT_BITS;

  // Control flops take a synchronous reset because they reach the SRAM enables, which may change
  // only on clock edges.

  // Input position and frame tags
  logic                advance;
  logic [FFT_BITS-1:0] count;
  logic [FFT_BITS-1:0] position;
  logic                whole;
  logic                whole_q;
  logic                frame_open;

  // A drain sample never enters a frame that is still arriving. The window's pipeline can hold the
  // last samples of a collection behind a gap in valid after the drain has been raised, and a zero
  // slipped into that gap would spoil the last frame.
  assign advance = in_valid | (drain & ~frame_open);
  assign position = (in_valid & in_first) ? '0 : count;
  assign whole = (position == '0) ? in_valid : whole_q & in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      whole_q <= 1'b0;
    end else if (advance) begin
      count <= position + 1'b1;
      whole_q <= whole;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (in_valid) begin
      frame_open <= (position != FFT_BITS'(FFT_POINTS - 1));
    end
  end

  // Pipeline clock, kept on until the last sample has reached the output register
  localparam int LATENCY = STAGES + 17;

  logic [5:0] activity;
  logic       pipe_enable;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity <= '0;
    end else if (advance) begin
      activity <= 6'(LATENCY);
    end else if (activity != '0) begin
      activity <= activity - 1'b1;
    end
  end

  assign pipe_enable = advance | (activity != '0);

  amc_clock_gate u_pipe_gate (
    .clk(clk),
    .en(pipe_enable),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  // Links between stages
  logic             link_valid [STAGES+1];
  logic [TAG_W-1:0] link_tag [STAGES+1];
  logic [31:0]      link_data [STAGES+1];

  // The tag each flop-stage link takes at the next edge, from which the stages decode their steering
  logic [TAG_W-1:0] link_early_tag [2:STAGES];

  // Input register; drain samples are zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid[0] <= 1'b0;
    end else begin
      link_valid[0] <= advance;
    end
  end

  always_ff @(posedge pipe_clk) begin
    link_tag[0] <= {whole, in_kind, position};
    if (in_valid) begin
      link_data[0] <= {{{4{in_re[11]}}, in_re} << 3, {{4{in_im[11]}}, in_im} << 3};
    end else begin
      link_data[0] <= '0;
    end
  end

  // Stage 0, span FFT_POINTS/2, delay in SRAM
  logic        delay0_read_en;
  logic [7:0]  delay0_read_addr;
  logic [31:0] delay0_read_data;
  logic        delay0_write_en;
  logic [7:0]  delay0_write_addr;
  logic [31:0] delay0_write_data;

  amc_fft_memory_stage #(
    .TAG_W(TAG_W),
    .SPAN_BITS(FFT_BITS - 1),
    .ROTATE(1'b0)
  ) u_stage0 (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(link_valid[0]),
    .in_tag(link_tag[0]),
    .in_data(link_data[0]),
    .out_valid(link_valid[1]),
    .out_tag(link_tag[1]),
    .out_early_tag(),
    .out_data(link_data[1]),
    .read_en(delay0_read_en),
    .read_addr(delay0_read_addr),
    .read_data(delay0_read_data),
    .write_en(delay0_write_en),
    .write_addr(delay0_write_addr),
    .write_data(delay0_write_data)
  );

  amc_sram_2p u_delay128 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(delay0_write_en),
    .a_addr(delay0_write_addr),
    .a_wdata(delay0_write_data),
    .b_en(delay0_read_en),
    .b_addr(delay0_read_addr),
    .b_rdata(delay0_read_data)
  );

  // Stage 1, span FFT_POINTS/4, delay in SRAM, then the first twiddle
  logic        delay1_read_en;
  logic [7:0]  delay1_read_addr;
  logic [31:0] delay1_read_data;
  logic        delay1_write_en;
  logic [7:0]  delay1_write_addr;
  logic [31:0] delay1_write_data;

  logic             stage1_valid;
  logic [TAG_W-1:0] stage1_tag;
  logic [TAG_W-1:0] stage1_early_tag;
  logic [31:0]      stage1_data;

  amc_fft_memory_stage #(
    .TAG_W(TAG_W),
    .SPAN_BITS(FFT_BITS - 2),
    .ROTATE(1'b1)
  ) u_stage1 (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(link_valid[1]),
    .in_tag(link_tag[1]),
    .in_data(link_data[1]),
    .out_valid(stage1_valid),
    .out_tag(stage1_tag),
    .out_early_tag(stage1_early_tag),
    .out_data(stage1_data),
    .read_en(delay1_read_en),
    .read_addr(delay1_read_addr),
    .read_data(delay1_read_data),
    .write_en(delay1_write_en),
    .write_addr(delay1_write_addr),
    .write_data(delay1_write_data)
  );

  amc_sram_2p u_delay64 (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(delay1_write_en),
    .a_addr(delay1_write_addr),
    .a_wdata(delay1_write_data),
    .b_en(delay1_read_en),
    .b_addr(delay1_read_addr),
    .b_rdata(delay1_read_data)
  );

  amc_fft_twiddle #(
    .TAG_W(TAG_W),
    .SPAN_BITS(FFT_BITS - 2)
  ) u_twiddle1 (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(rst_n),
    .in_valid(stage1_valid),
    .in_tag(stage1_tag),
    .early_tag(stage1_early_tag),
    .in_data(stage1_data),
    .out_valid(link_valid[2]),
    .out_tag(link_tag[2]),
    .out_early_tag(link_early_tag[2]),
    .out_data(link_data[2])
  );

  // Stages 2 on, delays in flops; twiddles follow stages 3 and 5
  for (genvar k = 2; k < STAGES; k++) begin : g_stage
    localparam int SPAN_BITS = FFT_BITS - 1 - k;

    logic [31:0] head;
    logic [31:0] feedback;

    amc_fft_delay #(
      .DEPTH(1 << SPAN_BITS),
      .WIDTH(32)
    ) u_delay (
      .clk(clk),
      .scan_en(scan_en),
      .advance(link_valid[k]),
      .feedback(feedback),
      .head(head)
    );

    logic             butterfly_valid;
    logic [TAG_W-1:0] butterfly_tag;
    logic [31:0]      butterfly_data;

    amc_fft_butterfly #(
      .TAG_W(TAG_W),
      .SPAN_BITS(SPAN_BITS),
      .ROTATE(k % 2 == 1)
    ) u_butterfly (
      .clk(clk),
      .pipe_clk(pipe_clk),
      .rst_n(rst_n),
      .in_valid(link_valid[k]),
      .in_tag(link_tag[k]),
      .early_tag(link_early_tag[k]),
      .in_data(link_data[k]),
      .head(head),
      .feedback(feedback),
      .out_valid(butterfly_valid),
      .out_tag(butterfly_tag),
      .out_data(butterfly_data)
    );

    if (k % 2 == 1 && k <= STAGES - 2) begin : g_twiddle
      amc_fft_twiddle #(
        .TAG_W(TAG_W),
        .SPAN_BITS(SPAN_BITS)
      ) u_twiddle (
        .clk(clk),
        .pipe_clk(pipe_clk),
        .rst_n(rst_n),
        .in_valid(butterfly_valid),
        .in_tag(butterfly_tag),
        .early_tag(link_tag[k]),
        .in_data(butterfly_data),
        .out_valid(link_valid[k+1]),
        .out_tag(link_tag[k+1]),
        .out_early_tag(link_early_tag[k+1]),
        .out_data(link_data[k+1])
      );
    end else begin : g_direct
      assign link_valid[k+1] = butterfly_valid;
      assign link_tag[k+1] = butterfly_tag;
      assign link_early_tag[k+1] = link_tag[k];
      assign link_data[k+1] = butterfly_data;
    end
  end

  // Output. The SDF holds FFT_POINTS-1 samples, so element e of a frame leaves beside the sample one
  // position before it in the next frame, and element 0 beside the frame's own last sample.
  logic                last_valid;
  logic [TAG_W-1:0]    last_tag;
  logic [FFT_BITS-1:0] last_position;
  logic [FFT_BITS-1:0] element;
  logic [FFT_BITS-1:0] previous_position;
  logic [FFT_BITS-1:0] element_reversed;
  logic                starts;
  logic                follows;
  logic                frame_real;
  logic                frame_real_q;
  logic                frame_kind;
  logic                frame_kind_q;

  assign last_valid = link_valid[STAGES];
  assign last_tag = link_tag[STAGES];
  assign last_position = last_tag[FFT_BITS-1:0];
  assign element = last_position + 1'b1;
  assign starts = (element == '0);

  for (genvar b = 0; b < FFT_BITS; b++) begin : g_reverse
    assign element_reversed[b] = element[FFT_BITS-1-b];
  end

  // A restart breaks the position sequence, and the frame then leaving is dropped.
  assign follows = (last_position == previous_position + 1'b1);
  assign frame_real = starts ? last_tag[WHOLE] : frame_real_q & follows;
  assign frame_kind = starts ? last_tag[KIND] : frame_kind_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_real_q <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_kind <= KIND_POWER;
    end else begin
      if (last_valid) begin
        frame_real_q <= frame_real;
      end
      out_valid <= last_valid & frame_real;
      out_first <= last_valid & starts;
      out_kind <= frame_kind;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (last_valid) begin
      previous_position <= last_position;
      frame_kind_q <= frame_kind;
    end
    out_re <= link_data[STAGES][31:16];
    out_im <= link_data[STAGES][15:0];
    out_bin <= element_reversed;
  end

endmodule
