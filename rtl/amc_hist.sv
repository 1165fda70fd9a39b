// Amplitude and phase histograms, 256 bins of 32-bit counts each.
// Every bin_valid increments one amplitude bin and one phase bin through a read-increment-write pipeline
// with forwarding (amc_hist_update). A clear pulse writes zero to every address of both macros. Port B
// of each macro is shared by the update reads, the post-processing reads and the memory window.
module amc_hist
  import amc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        clear,
  output logic        clear_busy,
  input  logic        bin_valid,
  input  logic [7:0]  amp_bin,
  input  logic [7:0]  phase_bin,
  output logic        busy,
  input  logic        am_rd_en,
  input  logic [7:0]  am_rd_addr,
  output logic [31:0] am_rd_data,
  input  logic        ph_rd_en,
  input  logic [7:0]  ph_rd_addr,
  output logic [31:0] ph_rd_data,
  input  logic        win_sel,
  input  logic [1:0]  win_rd_en,
  input  logic [7:0]  win_rd_addr
);

  // Clock gate
  logic gclk;
  logic amp_busy;
  logic phase_busy;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(bin_valid | clear | clear_busy | busy | ~rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Clear sweep
  logic [7:0] clear_addr;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else if (clear) begin
      clear_busy <= 1'b1;
    end else if (clear_addr == 8'hFF) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      clear_addr <= 8'd0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // Bins that arrive while a clear runs are dropped.
  logic accept;
  assign accept = bin_valid & ~clear & ~clear_busy;

  // Update pipelines
  logic        amp_upd_rd_en;
  logic [7:0]  amp_upd_rd_addr;
  logic        amp_wr_en;
  logic [7:0]  amp_wr_addr;
  logic [31:0] amp_wr_data;
  logic        phase_upd_rd_en;
  logic [7:0]  phase_upd_rd_addr;
  logic        phase_wr_en;
  logic [7:0]  phase_wr_addr;
  logic [31:0] phase_wr_data;

  amc_hist_update u_amp_update (
    .clk(gclk),
    .rst_n(rst_n),
    .flush(clear),
    .in_valid(accept),
    .in_bin(amp_bin),
    .rd_en(amp_upd_rd_en),
    .rd_addr(amp_upd_rd_addr),
    .rd_data(am_rd_data),
    .wr_en(amp_wr_en),
    .wr_addr(amp_wr_addr),
    .wr_data(amp_wr_data),
    .busy(amp_busy)
  );

  amc_hist_update u_phase_update (
    .clk(gclk),
    .rst_n(rst_n),
    .flush(clear),
    .in_valid(accept),
    .in_bin(phase_bin),
    .rd_en(phase_upd_rd_en),
    .rd_addr(phase_upd_rd_addr),
    .rd_data(ph_rd_data),
    .wr_en(phase_wr_en),
    .wr_addr(phase_wr_addr),
    .wr_data(phase_wr_data),
    .busy(phase_busy)
  );

  assign busy = amp_busy | phase_busy;

  // Port A: clear sweep or update write
  logic        amp_a_en;
  logic [7:0]  amp_a_addr;
  logic [31:0] amp_a_wdata;
  logic        phase_a_en;
  logic [7:0]  phase_a_addr;
  logic [31:0] phase_a_wdata;

  assign amp_a_en = clear_busy | amp_wr_en;
  assign amp_a_addr = clear_busy ? clear_addr : amp_wr_addr;
  assign amp_a_wdata = clear_busy ? 32'd0 : amp_wr_data;
  assign phase_a_en = clear_busy | phase_wr_en;
  assign phase_a_addr = clear_busy ? clear_addr : phase_wr_addr;
  assign phase_a_wdata = clear_busy ? 32'd0 : phase_wr_data;

  // Port B: window, then post-processing, then update reads
  logic       amp_b_en;
  logic [7:0] amp_b_addr;
  logic       phase_b_en;
  logic [7:0] phase_b_addr;

  always_comb begin
    if (win_sel) begin
      amp_b_en = win_rd_en[0];
      amp_b_addr = win_rd_addr;
      phase_b_en = win_rd_en[1];
      phase_b_addr = win_rd_addr;
    end else begin
      amp_b_en = am_rd_en | amp_upd_rd_en;
      amp_b_addr = am_rd_en ? am_rd_addr : amp_upd_rd_addr;
      phase_b_en = ph_rd_en | phase_upd_rd_en;
      phase_b_addr = ph_rd_en ? ph_rd_addr : phase_upd_rd_addr;
    end
  end

  amc_sram_2p u_hist_amp (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(amp_a_en),
    .a_addr(amp_a_addr),
    .a_wdata(amp_a_wdata),
    .b_en(amp_b_en),
    .b_addr(amp_b_addr),
    .b_rdata(am_rd_data)
  );

  amc_sram_2p u_hist_phase (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .a_en(phase_a_en),
    .a_addr(phase_a_addr),
    .a_wdata(phase_a_wdata),
    .b_en(phase_b_en),
    .b_addr(phase_b_addr),
    .b_rdata(ph_rd_data)
  );

  // Port B users take turns: the sequencer opens the window and starts post-processing only when the
  // histograms are idle. An overlap would hand an update the wrong word.
  always_ff @(posedge clk) begin
    if (rst_n && !scan_mode) begin
      assert (!((am_rd_en || ph_rd_en || win_sel) && busy))
        else $error("amc_hist: port B read while updates are in flight");
    end
  end

endmodule
