// Unit testbench of amc_tree and its table against vectors from the reference model
`timescale 1ns/1ps
module tree_tb;

  localparam int FEATURES = 14;
  localparam int RECORD = 128 + FEATURES + 1 + 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic loaded;
  logic [FEATURES*32-1:0] features;
  logic [3:0] format;
  logic [3:0] rate;
  logic error;
  logic [6:0] nodes;
  logic win_en = 1'b0;
  logic win_we = 1'b0;
  logic [5:0] win_addr = 6'd0;
  logic [63:0] win_wdata = 64'd0;
  logic [63:0] win_rdata;

  always #5 clk = ~clk;

  amc_tree dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .loaded(loaded),
    .features(features),
    .format(format),
    .rate(rate),
    .error(error),
    .nodes(nodes),
    .win_en(win_en),
    .win_we(win_we),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata)
  );

  logic [31:0] vectors [1 << 20];
  logic [63:0] table_image [64];
  int cases;
  int errors = 0;
  int cycles;
  int worst_cycles = 0;
  string path;

  task automatic window_write(input int address, input logic [63:0] data);
    @(negedge clk);
    win_en = 1'b1;
    win_we = 1'b1;
    win_addr = 6'(address);
    win_wdata = data;
    @(negedge clk);
    win_en = 1'b0;
    win_we = 1'b0;
  endtask

  task automatic window_read(input int address, output logic [63:0] data);
    @(negedge clk);
    win_en = 1'b1;
    win_we = 1'b0;
    win_addr = 6'(address);
    @(negedge clk);
    win_en = 1'b0;
    @(negedge clk);
    data = win_rdata;
  endtask

  task automatic compare_table(input string when);
    logic [63:0] word;
    for (int address = 0; address < 64; address++) begin
      window_read(address, word);
      if (word !== table_image[address]) begin
        $display("MISMATCH table %s, node %0d: read 0x%016x, wrote 0x%016x", when, address, word,
                 table_image[address]);
        errors++;
      end
    end
  endtask

  task automatic run_case(input int index);
    int base;
    base = 1 + index * RECORD;
    for (int address = 0; address < 64; address++) begin
      table_image[address] = {vectors[base + 2 * address], vectors[base + 2 * address + 1]};
      window_write(address, table_image[address]);
    end
    for (int feature = 0; feature < FEATURES; feature++) begin
      features[32*feature +: 32] = vectors[base + 128 + feature];
    end
    loaded = vectors[base + 128 + FEATURES][0];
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
      if (cycles > 1000) begin
        $display("MISMATCH case %0d: no done after 1000 cycles", index);
        errors++;
        break;
      end
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (cycles != 4 * int'(vectors[base + 146]) + 2) begin
      $display("MISMATCH case %0d: %0d cycles from start to done for %0d nodes", index, cycles,
               vectors[base + 146]);
      errors++;
    end
    if (format !== vectors[base + 143][3:0] || rate !== vectors[base + 144][3:0]
        || error !== vectors[base + 145][0] || nodes !== vectors[base + 146][6:0]) begin
      $display("MISMATCH case %0d: format %0d rate %0d error %0d nodes %0d, model %0d %0d %0d %0d", index,
               format, rate, error, nodes, vectors[base + 143], vectors[base + 144], vectors[base + 145],
               vectors[base + 146]);
      errors++;
    end
    $display("case %0d: %0d cycles, loaded %0d format %0d rate %0d error %0d nodes %0d", index, cycles, loaded,
             format, rate, error, nodes);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL tree: no +vectors");
      $finish;
    end
    $readmemh(path, vectors);
    cases = vectors[0];
    loaded = 1'b0;
    features = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Table written and read back through the window
    run_case(0);
    compare_table("after the first walk");

    // Core reset in the middle of a walk leaves the table as it was
    loaded = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (7) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (done !== 1'b0 || nodes !== 7'd0) begin
      $display("MISMATCH reset: done %b nodes %0d one cycle into reset", done, nodes);
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    compare_table("after a core reset during a walk");

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    $display("FIGURE tree_cycles %0d", worst_cycles);
    if (errors == 0 && cases > 0) begin
      $display("UNIT PASS tree %0d cases", cases);
    end else begin
      $display("UNIT FAIL tree %0d errors", errors);
    end
    $finish;
  end

endmodule
