// amc_hist against model/hist.py vectors: one-bin runs, equal bins at every distance, clears, resets
module hist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        clear_busy;
  logic        bin_valid = 1'b0;
  logic [7:0]  amp_bin = '0;
  logic [7:0]  phase_bin = '0;
  logic        busy;
  logic        am_rd_en = 1'b0;
  logic [7:0]  am_rd_addr = '0;
  logic [31:0] am_rd_data;
  logic        ph_rd_en = 1'b0;
  logic [7:0]  ph_rd_addr = '0;
  logic [31:0] ph_rd_data;
  logic        win_sel = 1'b0;
  logic [1:0]  win_rd_en = '0;
  logic [7:0]  win_rd_addr = '0;

  always #5 clk = ~clk;

  amc_hist dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .clear(clear),
    .clear_busy(clear_busy),
    .bin_valid(bin_valid),
    .amp_bin(amp_bin),
    .phase_bin(phase_bin),
    .busy(busy),
    .am_rd_en(am_rd_en),
    .am_rd_addr(am_rd_addr),
    .am_rd_data(am_rd_data),
    .ph_rd_en(ph_rd_en),
    .ph_rd_addr(ph_rd_addr),
    .ph_rd_data(ph_rd_data),
    .win_sel(win_sel),
    .win_rd_en(win_rd_en),
    .win_rd_addr(win_rd_addr)
  );

  int errors = 0;
  int reads = 0;
  int clear_cycles = 0;
  int max_clear_cycles = 0;

  // Clear length
  always @(posedge clk) begin
    if (clear_busy) begin
      clear_cycles <= clear_cycles + 1;
    end else begin
      clear_cycles <= 0;
    end
    if (clear_cycles > max_clear_cycles) begin
      max_clear_cycles <= clear_cycles;
    end
  end

  // Read back all 256 words of both histograms, one address per cycle
  logic [31:0] expect_amp [0:255];
  logic [31:0] expect_phase [0:255];

  task automatic read_back(input int port);
    for (int address = 0; address < 257; address++) begin
      if (address < 256) begin
        if (port == 0) begin
          am_rd_en = 1'b1;
          ph_rd_en = 1'b1;
          am_rd_addr = 8'(address);
          ph_rd_addr = 8'(address);
        end else begin
          win_sel = 1'b1;
          win_rd_en = 2'b11;
          win_rd_addr = 8'(address);
        end
      end else begin
        am_rd_en = 1'b0;
        ph_rd_en = 1'b0;
        win_rd_en = 2'b00;
      end
      @(negedge clk);
      // Here, one cycle on, the word addressed in the previous cycle is in the read register.
      if (address >= 1) begin
        if (am_rd_data != expect_amp[address-1] || ph_rd_data != expect_phase[address-1]) begin
          if (errors < 10) begin
            $display("ERROR read %0d address %0d: amp %0d phase %0d, expected %0d %0d", reads, address - 1,
                     am_rd_data, ph_rd_data, expect_amp[address-1], expect_phase[address-1]);
          end
          errors++;
        end
      end
    end
    win_sel = 1'b0;
    reads++;
  endtask

  string path;
  string tag;
  int file;
  int code;
  int unsigned valid;
  int unsigned value_amp;
  int unsigned value_phase;
  int port;
  int cycles = 0;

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
      if (tag == "B") begin
        code = $fscanf(file, "%d %h %h", valid, value_amp, value_phase);
        bin_valid = valid[0];
        amp_bin = 8'(value_amp);
        phase_bin = 8'(value_phase);
        @(negedge clk);
        bin_valid = 1'b0;
        cycles++;
      end else if (tag == "C") begin
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
      end else if (tag == "W") begin
        while (busy || clear_busy) begin
          @(negedge clk);
        end
        @(negedge clk);
      end else if (tag == "X") begin
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        if (busy || clear_busy) begin
          $display("ERROR busy during reset");
          errors++;
        end
        rst_n = 1'b1;
        @(negedge clk);
      end else if (tag == "R") begin
        code = $fscanf(file, "%d", port);
        for (int address = 0; address < 256; address++) begin
          code = $fscanf(file, "%h %h", value_amp, value_phase);
          if (code != 2) begin
            $fatal(1, "bad expected line");
          end
          expect_amp[address] = value_amp;
          expect_phase[address] = value_phase;
        end
        read_back(port);
      end else begin
        $fatal(1, "unknown vector tag %s", tag);
      end
    end

    if (max_clear_cycles != 256) begin
      $display("ERROR clear_busy lasted %0d cycles", max_clear_cycles);
      errors++;
    end
    if (reads == 0 || errors != 0) begin
      $display("BENCH FAIL hist: %0d errors in %0d read-backs", errors, reads);
      $fatal(1, "hist mismatch");
    end
    $display("BENCH PASS hist: %0d bin cycles, %0d read-backs of 512 words", cycles, reads);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
