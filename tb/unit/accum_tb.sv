// amc_accum against model/accum.py vectors: whole collections with gaps, the first-frame write, full scale
module accum_tb;

  localparam int DONE_LATENCY = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        col_begin = 1'b0;
  logic        fft_valid = 1'b0;
  logic [15:0] fft_re = '0;
  logic [15:0] fft_im = '0;
  logic [7:0]  fft_bin = '0;
  logic        fft_first = 1'b0;
  logic        fft_kind = 1'b0;
  logic        frames_done;
  logic        saturated;
  logic        pw_rd_en = 1'b0;
  logic [7:0]  pw_rd_addr = '0;
  logic [31:0] pw_rd_data;
  logic        ev_rd_en = 1'b0;
  logic [7:0]  ev_rd_addr = '0;
  logic [31:0] ev_rd_data;
  logic        win_sel = 1'b0;
  logic [1:0]  win_rd_en = '0;
  logic [7:0]  win_rd_addr = '0;

  always #5 clk = ~clk;

  amc_accum dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .col_begin(col_begin),
    .fft_valid(fft_valid),
    .fft_re(fft_re),
    .fft_im(fft_im),
    .fft_bin(fft_bin),
    .fft_first(fft_first),
    .fft_kind(fft_kind),
    .frames_done(frames_done),
    .saturated(saturated),
    .pw_rd_en(pw_rd_en),
    .pw_rd_addr(pw_rd_addr),
    .pw_rd_data(pw_rd_data),
    .ev_rd_en(ev_rd_en),
    .ev_rd_addr(ev_rd_addr),
    .ev_rd_data(ev_rd_data),
    .win_sel(win_sel),
    .win_rd_en(win_rd_en),
    .win_rd_addr(win_rd_addr)
  );

  int errors = 0;
  int reads = 0;
  int frames = 0;

  // Cycle of the last output taken and of the rise of frames_done
  int cycle = 0;
  int last_output = 0;
  int done_rise = 0;
  logic done_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (fft_valid) begin
      last_output <= cycle;
    end
    done_seen <= frames_done;
    if (frames_done && !done_seen) begin
      done_rise <= cycle;
    end
  end

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("ERROR %s", message);
    end
    errors++;
  endtask

  // Read back both spectra, one address per cycle
  logic [31:0] expect_power [0:255];
  logic [31:0] expect_env [0:255];

  task automatic read_back(input int port);
    for (int address = 0; address < 257; address++) begin
      if (address < 256) begin
        if (port == 0) begin
          pw_rd_en = 1'b1;
          ev_rd_en = 1'b1;
          pw_rd_addr = 8'(address);
          ev_rd_addr = 8'(address);
        end else begin
          win_sel = 1'b1;
          win_rd_en = 2'b11;
          win_rd_addr = 8'(address);
        end
      end else begin
        pw_rd_en = 1'b0;
        ev_rd_en = 1'b0;
        win_rd_en = 2'b00;
      end
      @(negedge clk);
      if (address >= 1) begin
        if (pw_rd_data != expect_power[address-1] || ev_rd_data != expect_env[address-1]) begin
          fail($sformatf("read %0d bin %0d: power %h env %h, expected %h %h", reads, address - 1, pw_rd_data,
                         ev_rd_data, expect_power[address-1], expect_env[address-1]));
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
  int kind;
  int port;
  int unsigned expect_saturated;
  int unsigned value_bin;
  int unsigned value_re;
  int unsigned value_im;
  int unsigned value_power;
  int unsigned value_env;
  int counted [0:1];
  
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
        col_begin = 1'b1;
        @(negedge clk);
        col_begin = 1'b0;
        counted[0] = 0;
        counted[1] = 0;
        if (frames_done || saturated) begin
          fail("frames_done or saturated still high after col_begin");
        end
      end else if (tag == "F") begin
        code = $fscanf(file, "%d", kind);
        for (int n = 0; n < 256; n++) begin
          code = $fscanf(file, "%h %h %h", value_bin, value_re, value_im);
          if (code != 3) begin
            $fatal(1, "bad frame line");
          end
          if (frames_done && (counted[0] < 64 || counted[1] < 64)) begin
            fail("frames_done before the last frame");
          end
          fft_valid = 1'b1;
          fft_first = n == 0;
          fft_kind = kind[0];
          fft_bin = 8'(value_bin);
          fft_re = 16'(value_re);
          fft_im = 16'(value_im);
          @(negedge clk);
          fft_valid = 1'b0;
          fft_first = 1'b0;
          fft_re = 'x;
          fft_im = 'x;
          if ($urandom % 5 == 0) begin
            repeat (1 + $urandom % 4) @(negedge clk);
          end
        end
        counted[kind]++;
        frames++;
        if (counted[0] == 64 && counted[1] == 64 && kind == 1) begin
          while (!frames_done && cycle - last_output < 20) begin
            @(negedge clk);
          end
          @(negedge clk);
          if (done_rise - last_output != DONE_LATENCY) begin
            fail($sformatf("frames_done %0d cycles after the last output", done_rise - last_output));
          end
        end
      end else if (tag == "R") begin
        code = $fscanf(file, "%d %d", port, expect_saturated);
        for (int address = 0; address < 256; address++) begin
          code = $fscanf(file, "%h %h", value_power, value_env);
          if (code != 2) begin
            $fatal(1, "bad expected line");
          end
          expect_power[address] = value_power;
          expect_env[address] = value_env;
        end
        repeat (8) @(negedge clk);
        if (!frames_done) begin
          fail("frames_done low after the collection");
        end
        if (saturated != expect_saturated[0]) begin
          fail($sformatf("saturated %0d, expected %0d", saturated, expect_saturated));
        end
        read_back(port);
      end else begin
        $fatal(1, "unknown vector tag %s", tag);
      end
    end

    if (reads == 0 || errors != 0) begin
      $display("BENCH FAIL accum: %0d errors in %0d read-backs", errors, reads);
      $fatal(1, "accum mismatch");
    end
    $display("BENCH PASS accum: %0d frames, %0d read-backs, frames_done %0d cycles after the last output", frames,
             reads, DONE_LATENCY);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

endmodule
