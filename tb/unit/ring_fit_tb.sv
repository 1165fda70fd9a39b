// Unit testbench of amc_ring_fit against vectors from the reference model
`timescale 1ns/1ps
module ring_fit_tb;

  localparam int RECORD = 256 + 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [3:0] iterations;
  logic [2:0] rings;
  logic rd_en;
  logic [7:0] rd_addr;
  logic [31:0] rd_data;
  logic [31:0] radii;
  logic [31:0] ratio_1;
  logic [31:0] ratio_2;
  logic [31:0] ratio_3;
  logic [31:0] spread;

  always #5 clk = ~clk;

  amc_ring_fit dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .iterations(iterations),
    .rings(rings),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .radii(radii),
    .ratio_1(ratio_1),
    .ratio_2(ratio_2),
    .ratio_3(ratio_3),
    .spread(spread)
  );

  // Histogram memory, data two cycles after the address
  logic [31:0] memory [256];
  logic [7:0] read_addr_q;
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= rd_en;
    if (rd_en) begin
      read_addr_q <= rd_addr;
    end
    if (read_q) begin
      rd_data <= memory[read_addr_q];
    end
  end

  logic [31:0] vectors [1 << 20];
  int cases;
  int errors = 0;
  int cycles;
  int worst_cycles = 0;
  string path;

  task automatic check(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("MISMATCH case %0d %s: got 0x%08x, model 0x%08x", index, name, got, want);
      errors++;
    end
  endtask

  task automatic run_case(input int index);
    int base;
    base = 1 + index * RECORD;
    for (int bin = 0; bin < 256; bin++) begin
      memory[bin] = vectors[base + bin];
    end
    iterations = vectors[base + 256][3:0];
    rings = vectors[base + 257][2:0];
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (done !== 1'b0) begin
      $display("MISMATCH case %0d: done still high after start", index);
      errors++;
    end
    cycles = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10000) begin
        $display("MISMATCH case %0d: no done after 10000 cycles", index);
        errors++;
        break;
      end
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    check("radii", index, radii, vectors[base + 258]);
    check("ratio_1", index, ratio_1, vectors[base + 259]);
    check("ratio_2", index, ratio_2, vectors[base + 260]);
    check("ratio_3", index, ratio_3, vectors[base + 261]);
    check("spread", index, spread, vectors[base + 262]);
    $display("case %0d: %0d cycles, iterations %0d rings %0d radii %08x ratios %0d %0d %0d spread %0d", index,
             cycles, iterations, rings, radii, ratio_1, ratio_2, ratio_3, spread);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL ring_fit: no +vectors");
      $finish;
    end
    $readmemh(path, vectors);
    cases = vectors[0];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_case(0);

    // Core reset in the middle of an iteration
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (rd_en !== 1'b0 || done !== 1'b0) begin
      $display("MISMATCH reset: rd_en %b done %b one cycle into reset", rd_en, done);
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    $display("FIGURE ring_fit_cycles %0d", worst_cycles);
    if (errors == 0 && cases > 0) begin
      $display("UNIT PASS ring_fit %0d cases", cases);
    end else begin
      $display("UNIT FAIL ring_fit %0d errors", errors);
    end
    $finish;
  end

endmodule
