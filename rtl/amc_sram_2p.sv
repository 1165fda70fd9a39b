// Two-port 256x32 SRAM: port A writes, port B reads into a register at DOUT
module amc_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] dout;
  logic b_en_q;

  // Shift data must never reach the array, so scan_en closes both ports.
  logic a_men;
  logic b_men;
  assign a_men = a_en & ~scan_en;
  assign b_men = b_en & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_men),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_wdata),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(b_men),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Read register at the DOUT pins
  always_ff @(posedge clk) begin
    b_en_q <= b_men;
  end

  always_ff @(posedge clk) begin
    if (b_en_q) begin
      b_rdata <= dout;
    end
  end

  // The macro has no conflict handling, so one address must never be read and written in one cycle.
  always_ff @(posedge clk) begin
    if (!scan_mode) begin
      assert (!(a_en && b_en && a_addr == b_addr))
        else $error("amc_sram_2p: read and write of address %0d in one cycle", a_addr);
    end
  end

endmodule
