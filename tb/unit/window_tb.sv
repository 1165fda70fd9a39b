// Unit testbench of amc_window against the model's vectors
module window_tb;
  import amc_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int N = FFT_POINTS;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [5:0]          env_shift = 6'd32;
  logic                smp_valid = 1'b0;
  logic [11:0]         smp_i = '0;
  logic [11:0]         smp_q = '0;
  logic [FFT_BITS-1:0] smp_index = '0;
  logic                smp_kind = 1'b0;
  logic                smp_tag = 1'b0;
  logic                win_valid;
  logic [11:0]         win_re;
  logic [11:0]         win_im;
  logic                win_first;
  logic                win_kind;
  logic                env_saturated;

  always #5 clk = ~clk;

  amc_window dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .env_shift(env_shift),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_index(smp_index),
    .smp_kind(smp_kind),
    .smp_tag(smp_tag),
    .win_valid(win_valid),
    .win_re(win_re),
    .win_im(win_im),
    .win_first(win_first),
    .win_kind(win_kind),
    .env_saturated(env_saturated)
  );

  logic [31:0] stimulus [MAX_FRAMES*N+1];
  logic [24:0] expected [MAX_FRAMES*N];
  int          frames;
  int          errors = 0;
  int          checked = 0;
  int          saturations = 0;
  int          gaps;
  longint      cycle = 0;
  longint      sent_cycle [$];
  int          latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output checker, in order of input
  always @(posedge clk) begin
    if (rst_n && win_valid) begin
      int f;
      int n;
      f = checked / N;
      n = checked % N;
      if (checked >= frames * N) begin
        $display("ERROR: output beyond the expected samples");
        errors++;
      end else begin
        if (latency < 0) begin
          latency = int'(cycle - sent_cycle[0]);
        end
        if ({env_saturated, win_re, win_im} != expected[checked] || win_first != (n == 0)
            || win_kind != stimulus[1 + checked][30]) begin
          if (errors < 10) begin
            $display("ERROR: frame %0d sample %0d: sat %0b re %03h im %03h first %0b kind %0b, expected %07h",
                     f, n, env_saturated, win_re, win_im, win_first, win_kind, expected[checked]);
          end
          errors++;
        end
        saturations += int'(env_saturated);
      end
      checked++;
    end
  end

  // Stimulus changes on the falling edge. Untagged samples and gaps are mixed in; neither may leave.
  task automatic send(int sample);
    while (gaps != 0 && $urandom % 3 == 0) begin
      smp_valid <= $urandom % 2;
      smp_tag <= 1'b0;
      smp_i <= 12'($urandom);
      smp_q <= 12'($urandom);
      smp_index <= '0;
      smp_kind <= 1'($urandom);
      @(negedge clk);
    end
    smp_valid <= 1'b1;
    smp_tag <= 1'b1;
    smp_i <= stimulus[1 + sample][23:12];
    smp_q <= stimulus[1 + sample][11:0];
    smp_index <= FFT_BITS'(sample % N);
    smp_kind <= stimulus[1 + sample][30];
    if (sent_cycle.size() == 0) begin
      sent_cycle.push_back(cycle);
    end
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_tag <= 1'b0;
  endtask

  initial begin
    string test;
    int seed;
    string vectors;
    if (!$value$plusargs("test=%s", test)) begin
      test = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/unit";
    end
    gaps = (test == "gaps");
    $readmemh($sformatf("%s/window_%0d_in.hex", vectors, N), stimulus);
    $readmemh($sformatf("%s/window_%0d_out.hex", vectors, N), expected);
    frames = int'(stimulus[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("ERROR: no usable vectors in %s", vectors);
      $display("BENCH FAIL");
      $finish;
    end
    $display("window_tb: test %s, %0d points, %0d frames", test, N, frames);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    for (int f = 0; f < frames; f++) begin
      // The shift is configuration, so it changes only while nothing is in flight.
      if (env_shift != stimulus[1 + f*N][29:24]) begin
        repeat (16) @(negedge clk);
        env_shift <= stimulus[1 + f*N][29:24];
      end
      for (int n = 0; n < N; n++) begin
        send(f*N + n);
      end
    end

    repeat (40) @(negedge clk);
    if (checked != frames * N) begin
      $display("ERROR: %0d samples left, %0d expected", checked, frames * N);
      errors++;
    end
    if (test == "stream") begin
      $display("FIGURE window_latency_cycles %0d", latency);
    end
    $display("window_tb: %0d samples checked, %0d saturated, %0d errors", checked, saturations, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
