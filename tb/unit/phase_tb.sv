// amc_phase_stat against model/phase_stat.py vectors, reading a phase histogram macro
module phase_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic [31:0] harm_2;
  logic [31:0] harm_4;
  logic [31:0] harm_8;
  logic        load_en = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data = '0;

  always #5 clk = ~clk;

  amc_sram_2p u_hist_phase (
    .clk(clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .a_en(load_en),
    .a_addr(load_addr),
    .a_wdata(load_data),
    .b_en(rd_en),
    .b_addr(rd_addr),
    .b_rdata(rd_data)
  );

  amc_phase_stat dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .done(done),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .harm_2(harm_2),
    .harm_4(harm_4),
    .harm_8(harm_8)
  );

  int errors = 0;
  int cases = 0;
  int cycles = 0;
  int done_cycles = 0;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("ERROR %s", message);
    end
    errors++;
  endtask

  task automatic pulse_start();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Start, wait for done, and check that it lasts one cycle
  task automatic run_pass();
    pulse_start();
    cycles = 1;
    while (!done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      fail("no done");
    end
    @(negedge clk);
    if (done) begin
      fail("done longer than one cycle");
    end
  endtask

  string path;
  string tag;
  string name;
  int file;
  int code;
  int unsigned expect_2;
  int unsigned expect_4;
  int unsigned expect_8;
  int unsigned word;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    forever begin
      code = $fscanf(file, "%s", tag);
      if (code != 1 || tag == "E") begin
        break;
      end
      if (tag != "H") begin
        $fatal(1, "unknown vector tag %s", tag);
      end
      code = $fscanf(file, "%s %h %h %h", name, expect_2, expect_4, expect_8);
      for (int address = 0; address < 256; address++) begin
        code = $fscanf(file, "%h", word);
        if (code != 1) begin
          $fatal(1, "bad histogram line");
        end
        load_en = 1'b1;
        load_addr = 8'(address);
        load_data = word;
        @(negedge clk);
      end
      load_en = 1'b0;
      @(negedge clk);

      // A start in mid-pass on every other case restarts the pass
      if (cases % 2 == 1) begin
        pulse_start();
        repeat (100 + 37 * cases) @(negedge clk);
      end
      run_pass();
      done_cycles = cycles;
      if (harm_2 != expect_2 || harm_4 != expect_4 || harm_8 != expect_8) begin
        fail($sformatf("%s: harmonics %0d %0d %0d, expected %0d %0d %0d", name, harm_2, harm_4, harm_8, expect_2,
                       expect_4, expect_8));
      end

      // Results hold until the next start
      repeat (20) @(negedge clk);
      if (harm_2 != expect_2 || harm_4 != expect_4 || harm_8 != expect_8) begin
        fail($sformatf("%s: harmonics changed after done", name));
      end
      cases++;
    end

    // A core reset in mid-pass ends it with no done
    pulse_start();
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) begin
      @(negedge clk);
      if (done || rd_en) begin
        fail("activity after a reset in mid-pass");
        break;
      end
    end

    if (cases == 0 || errors != 0) begin
      $display("BENCH FAIL phase: %0d errors in %0d histograms", errors, cases);
      $fatal(1, "phase mismatch");
    end
    $display("BENCH PASS phase: %0d histograms, done %0d cycles after start", cases, done_cycles);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
