// Unit testbench of amc_fft against the model's vectors
module fft_tb;
  import amc_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int N = FFT_POINTS;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [11:0]         in_re = '0;
  logic [11:0]         in_im = '0;
  logic                in_first = 1'b0;
  logic                in_kind = 1'b0;
  logic                drain = 1'b0;
  logic                out_valid;
  logic [15:0]         out_re;
  logic [15:0]         out_im;
  logic [FFT_BITS-1:0] out_bin;
  logic                out_first;
  logic                out_kind;

  always #5 clk = ~clk;

  amc_fft dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .in_first(in_first),
    .in_kind(in_kind),
    .drain(drain),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .out_bin(out_bin),
    .out_first(out_first),
    .out_kind(out_kind)
  );

  logic [24:0] stimulus [MAX_FRAMES*N+1];
  logic [31:0] expected [MAX_FRAMES*N];
  int          frames;
  string       test;
  int          gaps;
  int          errors = 0;

  // Expected frames in order of output
  int order [$];
  int lengths [$];
  int current = -1;
  int current_length = N;
  int element = 0;
  int received = 0;
  longint cycle = 0;
  longint first_in_cycle = -1;
  longint first_out_cycle = -1;

  function automatic int reverse(int value);
    int result = 0;
    for (int b = 0; b < FFT_BITS; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output checker
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (element == 0) begin
        if (order.size() == 0) begin
          $display("ERROR: output beyond the expected frames, bin %0d at cycle %0d", out_bin, cycle);
          errors++;
        end else begin
          current = order.pop_front();
          current_length = (lengths.size() != 0) ? lengths.pop_front() : N;
        end
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
        end
      end
      if (current >= 0) begin
        logic [31:0] want;
        want = expected[current*N + int'(out_bin)];
        if (int'(out_bin) != reverse(element) || out_first != (element == 0)
            || out_kind != stimulus[1 + current*N][24] || {out_re, out_im} != want) begin
          if (errors < 10) begin
            $display("ERROR: frame %0d element %0d: bin %0d first %0b kind %0b data %08h, expected bin %0d data %08h",
                     current, element, out_bin, out_first, out_kind, {out_re, out_im}, reverse(element), want);
          end
          errors++;
        end
      end
      element = (element + 1) % current_length;
      if (element == 0) begin
        received++;
      end
    end
  end

  // Stimulus changes on the falling edge, away from the sampling edge

  // One sample, with an optional gap before it
  task automatic send(int frame, int index, bit first);
    if (gaps != 0) begin
      int idle;
      idle = ($urandom % 4 == 0) ? 1 + $urandom % 5 : 0;
      repeat (idle) @(negedge clk);
    end
    in_valid <= 1'b1;
    in_first <= first;
    in_kind <= stimulus[1 + frame*N + index][24];
    in_re <= stimulus[1 + frame*N + index][23:12];
    in_im <= stimulus[1 + frame*N + index][11:0];
    @(negedge clk);
    if (first_in_cycle < 0) begin
      first_in_cycle = cycle;
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_re <= 12'hBAD;
    in_im <= 12'hBAD;
  endtask

  task automatic send_frame(int frame, int length);
    for (int index = 0; index < length; index++) begin
      send(frame, index, index == 0);
    end
  endtask

  task automatic run_drain(int cycles);
    drain <= 1'b1;
    repeat (cycles) @(negedge clk);
    drain <= 1'b0;
  endtask

  initial begin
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
    $readmemh($sformatf("%s/fft_%0d_in.hex", vectors, N), stimulus);
    $readmemh($sformatf("%s/fft_%0d_out.hex", vectors, N), expected);
    frames = int'(stimulus[0]);
    if (frames < 1 || frames > MAX_FRAMES) begin
      $display("ERROR: no usable vectors in %s", vectors);
      $display("BENCH FAIL");
      $finish;
    end
    $display("fft_tb: test %s, %0d points, %0d frames", test, N, frames);

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    if (test == "stream" || test == "gaps") begin
      for (int f = 0; f < frames; f++) begin
        order.push_back(f);
      end
      for (int f = 0; f < frames; f++) begin
        send_frame(f, N);
      end
      run_drain(N + 40);
    end else if (test == "restart") begin
      // A, a drain, a cut frame, then two whole frames. The cut ends at a position that meets a
      // pending write on both SRAM delays right after the restart.
      order.push_back(0);
      order.push_back(2);
      order.push_back(3);
      send_frame(0, N);
      run_drain(N + 13);
      send_frame(1, N / 2 + 3);
      send_frame(2, N);
      send_frame(3, N);
      run_drain(N + 40);
    end else if (test == "cut") begin
      // A restart while the first frame is still leaving cuts that frame after the bins that left beside
      // the cut frame's samples; the rest must not raise out_valid.
      order.push_back(0);
      lengths.push_back(N / 2 + 4);
      order.push_back(2);
      lengths.push_back(N);
      order.push_back(3);
      lengths.push_back(N);
      send_frame(0, N);
      send_frame(1, N / 2 + 3);
      send_frame(2, N);
      send_frame(3, N);
      run_drain(N + 40);
    end else if (test == "reset") begin
      // A core reset in the middle of the second frame drops it and the first frame's tail.
      order.push_back(0);
      send_frame(0, N);
      send_frame(1, N / 3);
      rst_n <= 1'b0;
      repeat (2) @(negedge clk);
      if (out_valid) begin
        $display("ERROR: out_valid during reset");
        errors++;
      end
      repeat (8) @(negedge clk);
      element = 0;
      current = -1;
      order.delete();
      order.push_back(2);
      order.push_back(3);
      rst_n <= 1'b1;
      send_frame(2, N);
      send_frame(3, N);
      run_drain(N + 40);
    end else begin
      $display("ERROR: unknown test %s", test);
      errors++;
    end

    repeat (100) @(negedge clk);
    if (order.size() != 0 || element != 0) begin
      $display("ERROR: %0d frames never left, %0d elements of a frame left over", order.size(), element);
      errors++;
    end
    if (test == "stream") begin
      $display("FIGURE fft_frame_latency_cycles %0d", first_out_cycle - first_in_cycle);
    end
    $display("fft_tb: %0d frames checked, %0d errors", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
