// Unit testbench of the ingress: east latency, reset behaviour, frame grid and collections
`timescale 1ns/1ps
module ingress_tb;
  import amc_pkg::*;

  logic clk = 1'b0;
  always #3.65 clk = ~clk;

  logic rst_n = 1'b0;
  logic core_rst_n;

  amc_reset_sync u_reset (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(1'b0),
    .rst_n(core_rst_n)
  );

  logic                in_valid = 1'b0;
  logic [11:0]         in_i = '0;
  logic [11:0]         in_q = '0;
  logic                in_sync = 1'b0;
  logic                out_valid;
  logic [11:0]         out_i;
  logic [11:0]         out_q;
  logic                out_sync;
  logic                out_frame;
  logic                col_arm = 1'b0;
  logic                col_busy;
  logic                col_done;
  logic                sync_off_grid;
  logic                smp_valid;
  logic [11:0]         smp_i;
  logic [11:0]         smp_q;
  logic [FFT_BITS-1:0] smp_index;
  logic                smp_kind;
  logic                smp_tag;

  amc_ingress dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_sync(in_sync),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_sync(out_sync),
    .out_frame(out_frame),
    .col_arm(col_arm),
    .col_busy(col_busy),
    .col_done(col_done),
    .sync_off_grid(sync_off_grid),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_index(smp_index),
    .smp_kind(smp_kind),
    .smp_tag(smp_tag)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Stimulus settings
  int  valid_percent = 100;
  int  sync_period = 0;
  int  off_grid_percent = 0;
  bit  arm_request = 1'b0;

  // History of what was driven, and of the core reset, per cycle
  localparam int DEPTH = 8;
  logic        hist_valid [DEPTH];
  logic [11:0] hist_i [DEPTH];
  logic [11:0] hist_q [DEPTH];
  logic        hist_sync [DEPTH];
  logic        hist_reset [DEPTH];
  logic        hist_first [DEPTH];
  int          cycle = 0;

  // Grid model
  int  model_count = 0;
  int  model_frame = 0;
  bit  model_collecting = 1'b0;
  bit  expect_smp_valid = 1'b0;
  int  expect_index;
  bit  expect_kind;
  bit  expect_tag;
  bit  expect_busy = 1'b0;
  bit  expect_done = 1'b0;
  bit  expect_off = 1'b0;
  logic [11:0] expect_i;
  logic [11:0] expect_q;
  int  collections = 0;
  int  off_grid_pulses = 0;
  int  tagged_samples = 0;
  int  first_tag_cycle = 0;
  int  last_tag_cycle = 0;
  int  valid_count = 0;
  int  since_sync = 0;

  function automatic int slot(input int back);
    return (cycle - back + 8 * DEPTH) % DEPTH;
  endfunction

  always @(negedge clk) begin
    bit stage_valid;
    bit restart;
    bit begin_collection;
    bit last;
    int index;

    // Outputs against the model
    if (cycle > 4) begin
      bit east_valid;
      east_valid = hist_valid[slot(2)] & hist_reset[slot(2)] & hist_reset[slot(1)] & hist_reset[slot(0)] &
                   core_rst_n;
      check(out_valid == east_valid, "out_valid three cycles after in_valid, low through reset");
      check(out_i == hist_i[slot(2)] && out_q == hist_q[slot(2)] && out_sync == hist_sync[slot(2)],
            "east data three cycles after west data");
      check(out_frame == (east_valid & hist_first[slot(2)]), "out_frame on the first sample of a frame");
      // A reset asserted since the model's last step clears the registered stream too.
      if (!core_rst_n) begin
        expect_smp_valid = 1'b0;
        expect_busy = 1'b0;
        expect_done = 1'b0;
        expect_off = 1'b0;
      end
      check(smp_valid == expect_smp_valid, "smp_valid");
      if (expect_smp_valid) begin
        check(smp_i == expect_i && smp_q == expect_q, "smp data");
        check(smp_index == FFT_BITS'(expect_index), $sformatf("smp_index %0d, expected %0d", smp_index,
                                                              expect_index));
        check(smp_tag == expect_tag, "smp_tag");
        if (expect_tag) begin
          check(smp_kind == expect_kind, "smp_kind alternates, power first");
        end
      end else begin
        check(smp_tag == 1'b0, "smp_tag only with smp_valid");
      end
      check(col_busy == expect_busy, "col_busy from the first tagged sample to the last");
      check(col_done == expect_done, "col_done with the last tagged sample");
      check(sync_off_grid == expect_off, "sync_off_grid on an in_sync off the grid during a collection");
      if (col_done) begin
        collections++;
      end
      if (sync_off_grid) begin
        off_grid_pulses++;
      end
      if (smp_valid && smp_tag) begin
        if (tagged_samples == 0) begin
          first_tag_cycle = cycle;
        end
        tagged_samples++;
        last_tag_cycle = cycle;
      end
    end

    // Model of the sample now in the west registers, taken on the coming edge
    if (col_busy) begin
      arm_request = 1'b0;
    end
    col_arm = arm_request;

    stage_valid = hist_valid[slot(0)] & hist_reset[slot(0)] & core_rst_n;
    expect_done = 1'b0;
    expect_off = 1'b0;
    hist_first[slot(0)] = 1'b0;
    if (!core_rst_n) begin
      model_count = 0;
      model_frame = 0;
      model_collecting = 1'b0;
      expect_smp_valid = 1'b0;
      expect_busy = 1'b0;
    end else begin
      expect_smp_valid = stage_valid;
      expect_tag = 1'b0;
      begin_collection = 1'b0;
      if (stage_valid) begin
        restart = hist_sync[slot(0)] & ~model_collecting;
        index = restart ? 0 : model_count;
        begin_collection = (index == 0) & col_arm & ~model_collecting;
        last = model_collecting && index == FFT_POINTS - 1 && model_frame == 2 * FRAMES_PER_KIND - 1;
        hist_first[slot(0)] = (index == 0);
        expect_index = index;
        expect_i = hist_i[slot(0)];
        expect_q = hist_q[slot(0)];
        expect_tag = model_collecting | begin_collection;
        expect_kind = model_collecting ? model_frame[0] : 1'b0;
        expect_off = model_collecting & hist_sync[slot(0)] & (index != 0);
        expect_done = last;
        if (model_collecting && index == FFT_POINTS - 1) begin
          model_frame = (model_frame + 1) % (2 * FRAMES_PER_KIND);
        end
        model_count = (index + 1) % FFT_POINTS;
      end
      expect_busy = model_collecting | begin_collection;
      if (begin_collection) begin
        model_collecting = 1'b1;
      end else if (stage_valid && last) begin
        model_collecting = 1'b0;
      end
    end

    // New west sample
    cycle++;
    in_valid = ($urandom_range(99) < valid_percent);
    in_i = 12'($urandom);
    in_q = 12'($urandom);
    in_sync = 1'b0;
    if (in_valid) begin
      valid_count++;
      since_sync++;
      if (sync_period != 0 && since_sync >= sync_period) begin
        in_sync = 1'b1;
        since_sync = 0;
      end else if ($urandom_range(9999) < off_grid_percent) begin
        in_sync = 1'b1;
      end
    end else if ($urandom_range(3) == 0) begin
      in_sync = 1'b1;
    end
    hist_valid[slot(0)] = in_valid;
    hist_i[slot(0)] = in_i;
    hist_q[slot(0)] = in_q;
    hist_sync[slot(0)] = in_sync;
    hist_reset[slot(0)] = core_rst_n;
  end

  // Resets change just after a falling edge, once the model has taken that cycle.
  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk);
    #1;
  endtask

  task automatic wait_collection(input string what);
    int start_count;
    int limit;
    start_count = collections;
    limit = 0;
    while (collections == start_count && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    check(collections == start_count + 1, {what, ": collection ends"});
  endtask

  initial begin
    for (int index = 0; index < DEPTH; index++) begin
      hist_valid[index] = 1'b0;
      hist_i[index] = '0;
      hist_q[index] = '0;
      hist_sync[index] = 1'b0;
      hist_reset[index] = 1'b0;
      hist_first[index] = 1'b0;
    end

    // Samples flow through the east pipeline during reset
    run_cycles(60);
    rst_n = 1'b1;
    run_cycles(20);

    // Grid restarts on in_sync while idle, with gaps in valid
    valid_percent = 70;
    sync_period = 300;
    run_cycles(3000);
    sync_period = 0;
    run_cycles(1000);

    // A collection with gaps and in_sync off the grid
    off_grid_percent = 20;
    arm_request = 1'b1;
    tagged_samples = 0;
    wait_collection("collection with gaps");
    check(tagged_samples == 2 * FRAMES_PER_KIND * FFT_POINTS, $sformatf("%0d tagged samples", tagged_samples));
    check(off_grid_pulses > 0, "in_sync off the grid was seen");
    off_grid_percent = 0;

    // After a collection in_sync restarts the grid again
    sync_period = 100;
    run_cycles(2000);
    sync_period = 0;

    // A collection with a sample in every cycle takes exactly 32768 cycles
    valid_percent = 100;
    arm_request = 1'b1;
    tagged_samples = 0;
    wait_collection("collection at full rate");
    check(tagged_samples == 2 * FRAMES_PER_KIND * FFT_POINTS, "tagged samples at full rate");
    check(last_tag_cycle - first_tag_cycle == 2 * FRAMES_PER_KIND * FFT_POINTS - 1,
          "full-rate collection spans 32768 cycles");

    // A core reset in mid-collection ends it; the minimum reset is 54 cycles
    valid_percent = 80;
    arm_request = 1'b1;
    run_cycles(5000);
    check(col_busy, "collection running before the reset");
    rst_n = 1'b0;
    run_cycles(54);
    rst_n = 1'b1;
    run_cycles(10);
    check(!col_busy, "a core reset ends the collection");
    arm_request = 1'b1;
    tagged_samples = 0;
    wait_collection("collection after a core reset");
    check(tagged_samples == 2 * FRAMES_PER_KIND * FFT_POINTS, "tagged samples after a core reset");

    // Short resets in random places
    valid_percent = 90;
    sync_period = 77;
    for (int trial = 0; trial < 20; trial++) begin
      run_cycles($urandom_range(1, 400));
      rst_n = 1'b0;
      run_cycles(54);
      rst_n = 1'b1;
    end
    run_cycles(100);

    $display("%0d checks, %0d errors, %0d collections, %0d off-grid pulses", checks, errors, collections,
             off_grid_pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
