// Single-port 64x64 SRAM with a read register at DOUT
module amc_sram_1p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] dout;
  logic read_q;

  logic men;
  logic wen;
  logic ren;
  assign men = en & ~scan_en;
  assign wen = men & we;
  assign ren = men & ~we;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  always_ff @(posedge clk) begin
    read_q <= ren;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
