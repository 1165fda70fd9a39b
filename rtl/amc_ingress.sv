// Input registers, east pipeline and analysis frame grid.
// Every west sample leaves east exactly three cycles later, and the core reset forces only the valid low.
// The grid counts valid samples into frames of FFT_POINTS. Outside a collection an in_sync restarts it; once
// col_arm is seen, the next frame start opens a collection of 2*FRAMES_PER_KIND frames, power first, during
// which the grid runs free and an in_sync off the grid is only reported.
module amc_ingress
  import amc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [11:0]         in_i,
  input  logic [11:0]         in_q,
  input  logic                in_sync,

  output logic                out_valid,
  output logic [11:0]         out_i,
  output logic [11:0]         out_q,
  output logic                out_sync,
  output logic                out_frame,

  input  logic                col_arm,
  output logic                col_busy,
  output logic                col_done,
  output logic                sync_off_grid,

  output logic                smp_valid,
  output logic [11:0]         smp_i,
  output logic [11:0]         smp_q,
  output logic [FFT_BITS-1:0] smp_index,
  output logic                smp_kind,
  output logic                smp_tag
);

  localparam int FRAME_BITS = $clog2(2 * FRAMES_PER_KIND);
  localparam logic [FFT_BITS-1:0] LAST_INDEX = FFT_BITS'(FFT_POINTS - 1);
  localparam logic [FRAME_BITS-1:0] LAST_FRAME = FRAME_BITS'(2 * FRAMES_PER_KIND - 1);

  // West input registers
  logic        west_valid;
  logic [11:0] west_i;
  logic [11:0] west_q;
  logic        west_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_i <= in_i;
    west_q <= in_q;
    west_sync <= in_sync;
  end

  // Frame grid
  logic [FFT_BITS-1:0]   grid_count;
  logic [FRAME_BITS-1:0] frame_count;
  logic                  collecting;

  logic                restart;
  logic [FFT_BITS-1:0] index;
  logic                frame_start;
  logic                begin_collection;
  logic                last_sample;

  assign restart = west_valid & west_sync & ~collecting;
  assign index = restart ? '0 : grid_count;
  assign frame_start = west_valid & (index == '0);
  assign begin_collection = frame_start & col_arm & ~collecting;
  assign last_sample = collecting & west_valid & (index == LAST_INDEX) & (frame_count == LAST_FRAME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_count <= '0;
      frame_count <= '0;
      collecting <= 1'b0;
    end else begin
      if (west_valid) begin
        grid_count <= index + 1'b1;
      end

      // The frame count wraps to zero with the last frame, ready for the next collection.
      if (collecting && west_valid && index == LAST_INDEX) begin
        frame_count <= frame_count + 1'b1;
      end

      if (begin_collection) begin
        collecting <= 1'b1;
      end else if (last_sample) begin
        collecting <= 1'b0;
      end
    end
  end

  // Sample stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_index <= '0;
      smp_kind <= KIND_POWER;
      smp_tag <= 1'b0;
      col_busy <= 1'b0;
      col_done <= 1'b0;
      sync_off_grid <= 1'b0;
    end else begin
      smp_valid <= west_valid;
      smp_tag <= west_valid & (collecting | begin_collection);
      col_busy <= collecting | begin_collection;
      col_done <= last_sample;
      sync_off_grid <= collecting & west_valid & west_sync & (index != '0);
      if (west_valid) begin
        smp_index <= index;
        smp_kind <= collecting ? frame_count[0] : KIND_POWER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      smp_i <= west_i;
      smp_q <= west_q;
    end
  end

  // East pipeline, middle stage
  logic        mid_valid;
  logic [11:0] mid_i;
  logic [11:0] mid_q;
  logic        mid_sync;
  logic        mid_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_frame <= 1'b0;
    end else begin
      mid_valid <= west_valid;
      mid_frame <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    mid_i <= west_i;
    mid_q <= west_q;
    mid_sync <= west_sync;
  end

  // East output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= mid_valid;
      out_frame <= mid_frame;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= mid_i;
    out_q <= mid_q;
    out_sync <= mid_sync;
  end

endmodule
