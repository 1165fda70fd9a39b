// Classification sequence and the memory window.
// A start clears the histograms, arms the ingress for the next frame boundary, waits for the collection
// and the FFT drain, then runs the spectral estimator, ring fitter and phase statistics side by side, the
// line search after the spectral estimator, and finally the tree walk. While idle it serves one window
// command at a time; a command during a classification, or one that names no valid memory word, is answered
// with an error at once and touches no memory.
module amc_sequencer
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        done,
  output logic [31:0] cycles,

  input  logic        sync_off_grid,
  input  logic        env_saturated,
  input  logic        accum_saturated,
  output logic        flag_sync_off_grid,
  output logic        flag_env_saturated,
  output logic        flag_spec_saturated,

  output logic        hist_clear,
  input  logic        hist_clear_busy,
  input  logic        hist_busy,
  output logic        col_arm,
  output logic        col_begin,
  input  logic        col_busy,
  input  logic        col_done,
  output logic        fft_drain,
  input  logic        frames_done,

  output logic        spectral_start,
  input  logic        spectral_done,
  output logic        line_start,
  input  logic        line_done,
  output logic        fit_start,
  input  logic        fit_done,
  output logic        phase_start,
  input  logic        phase_done,
  output logic        tree_start,
  input  logic        tree_done,

  input  logic        win_valid,
  input  logic [2:0]  win_mem,
  input  logic [7:0]  win_addr,
  input  logic        win_write,
  input  logic [63:0] win_wdata,
  output logic        win_done,
  output logic        win_error,
  output logic [63:0] win_rdata,

  output logic        win_sel,
  output logic [1:0]  win_rd_en_spec,
  output logic [1:0]  win_rd_en_hist,
  output logic [7:0]  win_rd_addr,
  input  logic [31:0] pw_rd_data,
  input  logic [31:0] ev_rd_data,
  input  logic [31:0] am_rd_data,
  input  logic [31:0] ph_rd_data,

  output logic        tree_win_en,
  output logic        tree_win_we,
  output logic [5:0]  tree_win_addr,
  output logic [63:0] tree_win_wdata,
  input  logic [63:0] tree_win_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    WIN_ACCESS,
    WIN_WAIT,
    WIN_DATA,
    CLEAR,
    ARM,
    COLLECT,
    DRAIN,
    ANALYSE,
    TREE
  } state_t;

  state_t state;
  logic   busy;

  // Window command check
  logic win_bad;
  logic win_tree;

  assign win_tree = (win_mem == MEM_TREE);
  assign win_bad = (win_mem > MEM_PHASE) | (win_write & ~win_tree) | (win_tree & (win_addr[7:6] != 2'b00));

  // Unit done flags, taken as pulses or levels. A level left high by the previous run is cleared by the
  // unit on our start, so a done counts only after its start and not in the cycle of the start pulse.
  logic frames_seen;
  logic spectral_seen;
  logic line_seen;
  logic fit_seen;
  logic phase_seen;
  logic tree_seen;
  logic col_done_seen;
  logic fit_issued;
  logic line_issued;

  // Saturation and sync flags count from col_begin, after the units have dropped the last run's levels.
  logic flag_window;
  assign flag_window = ((state == ARM) | (state == COLLECT) | (state == DRAIN)) & ~col_begin;

  // Every flop here uses synchronous reset, because the window and drain outputs reach SRAM enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
      flag_sync_off_grid <= 1'b0;
      flag_env_saturated <= 1'b0;
      flag_spec_saturated <= 1'b0;
      hist_clear <= 1'b0;
      col_arm <= 1'b0;
      col_begin <= 1'b0;
      fft_drain <= 1'b0;
      spectral_start <= 1'b0;
      line_start <= 1'b0;
      fit_start <= 1'b0;
      phase_start <= 1'b0;
      tree_start <= 1'b0;
      frames_seen <= 1'b0;
      spectral_seen <= 1'b0;
      line_seen <= 1'b0;
      fit_seen <= 1'b0;
      phase_seen <= 1'b0;
      tree_seen <= 1'b0;
      col_done_seen <= 1'b0;
      fit_issued <= 1'b0;
      line_issued <= 1'b0;
      win_done <= 1'b0;
      win_error <= 1'b0;
      win_sel <= 1'b0;
      win_rd_en_spec <= 2'b00;
      win_rd_en_hist <= 2'b00;
      win_rd_addr <= '0;
      tree_win_en <= 1'b0;
      tree_win_we <= 1'b0;
      tree_win_addr <= '0;
    end else begin
      done <= 1'b0;
      hist_clear <= 1'b0;
      col_begin <= 1'b0;
      spectral_start <= 1'b0;
      line_start <= 1'b0;
      fit_start <= 1'b0;
      phase_start <= 1'b0;
      tree_start <= 1'b0;
      win_done <= 1'b0;
      win_rd_en_spec <= 2'b00;
      win_rd_en_hist <= 2'b00;
      tree_win_en <= 1'b0;
      tree_win_we <= 1'b0;

      if (busy) begin
        cycles <= cycles + 1'b1;
      end

      // Done capture
      frames_seen <= frames_seen | (frames_done & ~col_begin);
      spectral_seen <= spectral_seen | (spectral_done & ~spectral_start);
      line_seen <= line_seen | (line_done & line_issued & ~line_start);
      fit_seen <= fit_seen | (fit_done & fit_issued & ~fit_start);
      phase_seen <= phase_seen | (phase_done & ~phase_start);
      tree_seen <= tree_seen | (tree_done & ~tree_start);
      col_done_seen <= col_done_seen | col_done;

      // Classification flags
      if (flag_window) begin
        flag_sync_off_grid <= flag_sync_off_grid | sync_off_grid;
        flag_env_saturated <= flag_env_saturated | env_saturated;
        flag_spec_saturated <= flag_spec_saturated | accum_saturated;
      end

      // A window command outside the idle state is refused here, whatever it names.
      if (win_valid && state != IDLE) begin
        win_done <= 1'b1;
        win_error <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
            busy <= 1'b1;
            hist_clear <= 1'b1;
            // Count from the cycle in which the link accepted the start, one before this pulse.
            cycles <= 32'd2;
            flag_sync_off_grid <= 1'b0;
            flag_env_saturated <= 1'b0;
            flag_spec_saturated <= 1'b0;
          end else if (win_valid) begin
            if (win_bad) begin
              win_done <= 1'b1;
              win_error <= 1'b1;
            end else begin
              state <= WIN_ACCESS;
              win_sel <= 1'b1;
              win_rd_addr <= win_addr;
              tree_win_addr <= win_addr[5:0];
              tree_win_en <= win_tree;
              tree_win_we <= win_tree & win_write;
              win_rd_en_spec <= {win_mem == MEM_ENVELOPE, win_mem == MEM_POWER};
              win_rd_en_hist <= {win_mem == MEM_PHASE, win_mem == MEM_AMPLITUDE};
            end
          end
        end

        // Window access: address in WIN_ACCESS, read data registered two cycles later
        WIN_ACCESS: begin
          if (win_write) begin
            state <= IDLE;
            win_sel <= 1'b0;
            win_done <= 1'b1;
            win_error <= 1'b0;
          end else begin
            state <= WIN_WAIT;
          end
        end

        WIN_WAIT: begin
          state <= WIN_DATA;
        end

        WIN_DATA: begin
          state <= IDLE;
          win_sel <= 1'b0;
          win_done <= 1'b1;
          win_error <= 1'b0;
        end

        // Histogram clear; the busy flag is read from the cycle after the clear pulse
        CLEAR: begin
          if (!hist_clear && !hist_clear_busy) begin
            state <= ARM;
            col_begin <= 1'b1;
            col_arm <= 1'b1;
            col_done_seen <= 1'b0;
            frames_seen <= 1'b0;
          end
        end

        ARM: begin
          if (col_busy) begin
            state <= COLLECT;
            col_arm <= 1'b0;
          end
        end

        COLLECT: begin
          if (col_done_seen) begin
            state <= DRAIN;
            fft_drain <= 1'b1;
          end
        end

        DRAIN: begin
          if (frames_seen) begin
            state <= ANALYSE;
            fft_drain <= 1'b0;
            spectral_start <= 1'b1;
            phase_start <= 1'b1;
            spectral_seen <= 1'b0;
            line_seen <= 1'b0;
            fit_seen <= 1'b0;
            phase_seen <= 1'b0;
            fit_issued <= 1'b0;
            line_issued <= 1'b0;
          end
        end

        // Post-processing; the ring fitter waits for the last histogram update
        ANALYSE: begin
          if (!fit_issued && !hist_busy) begin
            fit_start <= 1'b1;
            fit_issued <= 1'b1;
          end
          if (!line_issued && spectral_seen) begin
            line_start <= 1'b1;
            line_issued <= 1'b1;
          end
          if (spectral_seen && line_seen && fit_seen && phase_seen) begin
            state <= TREE;
            tree_start <= 1'b1;
            tree_seen <= 1'b0;
          end
        end

        TREE: begin
          if (tree_seen) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // The link holds the command until the next one, which cannot come before win_done.
  assign tree_win_wdata = win_wdata;

  always_ff @(posedge clk) begin
    if (state == WIN_DATA) begin
      case (win_mem)
        MEM_POWER: win_rdata <= {32'd0, pw_rd_data};
        MEM_ENVELOPE: win_rdata <= {32'd0, ev_rd_data};
        MEM_AMPLITUDE: win_rdata <= {32'd0, am_rd_data};
        MEM_PHASE: win_rdata <= {32'd0, ph_rd_data};
        default: win_rdata <= tree_win_rdata;
      endcase
    end
  end

endmodule
