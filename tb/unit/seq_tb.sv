// Unit testbench of the sequencer against stand-in units, with done as pulses or as levels
`timescale 1ns/1ps
module seq_tb;
  import amc_pkg::*;

  logic clk = 1'b0;
  always #3.65 clk = ~clk;
  logic rst_n = 1'b0;

  logic        start = 1'b0;
  logic        done;
  logic [31:0] cycles;
  logic        sync_off_grid = 1'b0;
  logic        env_saturated = 1'b0;
  logic        accum_saturated = 1'b0;
  logic        flag_sync_off_grid;
  logic        flag_env_saturated;
  logic        flag_spec_saturated;
  logic        hist_clear;
  logic        hist_clear_busy = 1'b0;
  logic        hist_busy = 1'b0;
  logic        col_arm;
  logic        col_begin;
  logic        col_busy = 1'b0;
  logic        col_done = 1'b0;
  logic        fft_drain;
  logic        frames_done = 1'b0;
  logic        spectral_start;
  logic        spectral_done = 1'b0;
  logic        line_start;
  logic        line_done = 1'b0;
  logic        fit_start;
  logic        fit_done = 1'b0;
  logic        phase_start;
  logic        phase_done = 1'b0;
  logic        tree_start;
  logic        tree_done = 1'b0;
  logic        win_valid = 1'b0;
  logic [2:0]  win_mem = '0;
  logic [7:0]  win_addr = '0;
  logic        win_write = 1'b0;
  logic [63:0] win_wdata = '0;
  logic        win_done;
  logic        win_error;
  logic [63:0] win_rdata;
  logic        win_sel;
  logic [1:0]  win_rd_en_spec;
  logic [1:0]  win_rd_en_hist;
  logic [7:0]  win_rd_addr;
  logic [31:0] pw_rd_data;
  logic [31:0] ev_rd_data;
  logic [31:0] am_rd_data;
  logic [31:0] ph_rd_data;
  logic        tree_win_en;
  logic        tree_win_we;
  logic [5:0]  tree_win_addr;
  logic [63:0] tree_win_wdata;
  logic [63:0] tree_win_rdata;

  amc_sequencer dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .cycles(cycles),
    .sync_off_grid(sync_off_grid),
    .env_saturated(env_saturated),
    .accum_saturated(accum_saturated),
    .flag_sync_off_grid(flag_sync_off_grid),
    .flag_env_saturated(flag_env_saturated),
    .flag_spec_saturated(flag_spec_saturated),
    .hist_clear(hist_clear),
    .hist_clear_busy(hist_clear_busy),
    .hist_busy(hist_busy),
    .col_arm(col_arm),
    .col_begin(col_begin),
    .col_busy(col_busy),
    .col_done(col_done),
    .fft_drain(fft_drain),
    .frames_done(frames_done),
    .spectral_start(spectral_start),
    .spectral_done(spectral_done),
    .line_start(line_start),
    .line_done(line_done),
    .fit_start(fit_start),
    .fit_done(fit_done),
    .phase_start(phase_start),
    .phase_done(phase_done),
    .tree_start(tree_start),
    .tree_done(tree_done),
    .win_valid(win_valid),
    .win_mem(win_mem),
    .win_addr(win_addr),
    .win_write(win_write),
    .win_wdata(win_wdata),
    .win_done(win_done),
    .win_error(win_error),
    .win_rdata(win_rdata),
    .win_sel(win_sel),
    .win_rd_en_spec(win_rd_en_spec),
    .win_rd_en_hist(win_rd_en_hist),
    .win_rd_addr(win_rd_addr),
    .pw_rd_data(pw_rd_data),
    .ev_rd_data(ev_rd_data),
    .am_rd_data(am_rd_data),
    .ph_rd_data(ph_rd_data),
    .tree_win_en(tree_win_en),
    .tree_win_we(tree_win_we),
    .tree_win_addr(tree_win_addr),
    .tree_win_wdata(tree_win_wdata),
    .tree_win_rdata(tree_win_rdata)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 40) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stand-in memories: read data reaches the read register two cycles after the address
  function automatic logic [31:0] spectrum_word(input int mem, input logic [7:0] address);
    return {8'hA0 + 8'(mem), 8'h00, 8'h5C, address};
  endfunction

  logic [63:0] table_model [64];
  logic [1:0]  spec_en_q;
  logic [1:0]  hist_en_q;
  logic [7:0]  spec_addr_q;
  logic        tree_read_q;
  logic [5:0]  tree_addr_q;

  always @(posedge clk) begin
    spec_en_q <= win_sel ? win_rd_en_spec : 2'b00;
    hist_en_q <= win_sel ? win_rd_en_hist : 2'b00;
    spec_addr_q <= win_rd_addr;
    tree_read_q <= tree_win_en & ~tree_win_we;
    tree_addr_q <= tree_win_addr;
    if (spec_en_q[0]) pw_rd_data <= spectrum_word(1, spec_addr_q);
    if (spec_en_q[1]) ev_rd_data <= spectrum_word(2, spec_addr_q);
    if (hist_en_q[0]) am_rd_data <= spectrum_word(3, spec_addr_q);
    if (hist_en_q[1]) ph_rd_data <= spectrum_word(4, spec_addr_q);
    if (tree_read_q) tree_win_rdata <= table_model[tree_addr_q];
    if (tree_win_en && tree_win_we) begin
      table_model[tree_win_addr] <= tree_win_wdata;
    end
  end

  // Stand-in units. level_mode keeps each done high until the unit's next start.
  bit level_mode = 1'b0;
  int stage = 0;
  int events [string];
  int clear_count = 0;
  int collect_count = 0;
  int frames_wait = 0;
  int hist_tail = 0;
  int unit_wait [5];
  bit unit_run [5];
  int start_cycle;
  int done_cycle;
  bit in_collection = 1'b0;
  int collection_left = 0;
  bit drain_seen = 1'b0;
  int saturation_plan = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      hist_clear_busy <= 1'b0;
      col_busy <= 1'b0;
      col_done <= 1'b0;
      in_collection = 1'b0;
    end else begin
      // Histogram clear, registered like the histogram unit
      if (hist_clear) begin
        hist_clear_busy <= 1'b1;
        clear_count = 0;
        events["clear"] = cycle;
      end else if (hist_clear_busy) begin
        clear_count++;
        if (clear_count == 255) begin
          hist_clear_busy <= 1'b0;
        end
      end
      check(!(col_arm && hist_clear_busy), "col_arm only after the clear");

      // Histogram updates still in flight after the collection
      if (hist_busy && hist_tail > 0) begin
        hist_tail--;
      end else begin
        hist_busy <= 1'b0;
      end

      // Ingress: the next frame boundary opens a collection
      col_done <= 1'b0;
      if (col_arm && !in_collection && $urandom_range(40) == 0) begin
        in_collection = 1'b1;
        collection_left = 600;
        col_busy <= 1'b1;
        events["collect"] = cycle;
      end else if (in_collection) begin
        collection_left--;
        if (saturation_plan == 1 && collection_left == 300) begin
          sync_off_grid <= 1'b1;
          env_saturated <= 1'b1;
          accum_saturated <= 1'b1;
        end else if (saturation_plan != 2) begin
          sync_off_grid <= 1'b0;
          env_saturated <= 1'b0;
          accum_saturated <= 1'b0;
        end
        if (collection_left == 0) begin
          in_collection = 1'b0;
          col_busy <= 1'b0;
          col_done <= 1'b1;
          hist_busy <= 1'b1;
          hist_tail = 20 + $urandom_range(400);
          events["col_done"] = cycle;
        end
      end

      // Accumulator: frames done some time into the drain, as a pulse or a level
      if (col_begin) begin
        frames_done <= 1'b0;
        if (saturation_plan != 2) begin
          accum_saturated <= 1'b0;
        end
      end
      if (fft_drain) begin
        drain_seen = 1'b1;
        frames_wait++;
        if (frames_wait == 300) begin
          frames_done <= 1'b1;
          events["frames"] = cycle;
        end else if (!level_mode) begin
          frames_done <= 1'b0;
        end
      end else begin
        frames_wait = 0;
        if (!level_mode) begin
          frames_done <= 1'b0;
        end
      end
    end
  end

  // Post-processing units: 0 spectral, 1 line search, 2 ring fit, 3 phase statistics, 4 tree
  logic [4:0] unit_start;
  logic [4:0] unit_done;
  assign unit_start = {tree_start, phase_start, fit_start, line_start, spectral_start};
  assign spectral_done = unit_done[0];
  assign line_done = unit_done[1];
  assign fit_done = unit_done[2];
  assign phase_done = unit_done[3];
  assign tree_done = unit_done[4];
  int unit_latency [5] = '{900, 300, 1500, 400, 120};
  string unit_name [5] = '{"spectral", "line", "fit", "phase", "tree"};

  initial unit_done = '0;

  always @(posedge clk) begin
    for (int unit = 0; unit < 5; unit++) begin
      if (unit_start[unit]) begin
        check(!unit_run[unit], {unit_name[unit], " started twice"});
        unit_run[unit] = 1'b1;
        unit_wait[unit] = unit_latency[unit] + $urandom_range(50);
        unit_done[unit] <= 1'b0;
        events[{unit_name[unit], "_start"}] = cycle;
      end else if (unit_run[unit]) begin
        unit_wait[unit]--;
        if (unit_wait[unit] == 0) begin
          unit_run[unit] = 1'b0;
          unit_done[unit] <= 1'b1;
          events[{unit_name[unit], "_done"}] = cycle;
        end
      end else if (!level_mode) begin
        unit_done[unit] <= 1'b0;
      end
    end
    if (!rst_n) begin
      for (int unit = 0; unit < 5; unit++) begin
        unit_run[unit] = 1'b0;
      end
    end
  end

  // Order checks on every cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (fit_start) begin
        check(!hist_busy, "ring fit starts only once the histogram is idle");
      end
      if (line_start) begin
        check(events.exists("spectral_done") && events["spectral_done"] >= events["spectral_start"],
              "line search starts after the spectral estimator's done");
      end
      if (tree_start) begin
        for (int unit = 0; unit < 4; unit++) begin
          check(events.exists({unit_name[unit], "_done"}) &&
                events[{unit_name[unit], "_done"}] > events[{unit_name[unit], "_start"}],
                {"tree waits for ", unit_name[unit]});
        end
      end
      if (spectral_start) begin
        check(phase_start, "spectral estimator and phase statistics start together");
        check(events.exists("frames") && events["frames"] >= events["col_done"], "analysis after the drain");
      end
      if (col_done) begin
        check(!fft_drain, "drain starts after col_done");
      end
      if (done) begin
        done_cycle = cycle;
      end
    end
  end

  // Window commands
  task automatic window(input logic [2:0] mem, input logic [7:0] address, input bit write,
                        input logic [63:0] data, output bit error, output logic [63:0] rdata,
                        output int latency);
    int begin_cycle;
    @(negedge clk);
    win_valid = 1'b1;
    win_mem = mem;
    win_addr = address;
    win_write = write;
    win_wdata = data;
    begin_cycle = cycle;
    @(negedge clk);
    win_valid = 1'b0;
    while (!win_done && cycle - begin_cycle < 20) begin
      @(negedge clk);
    end
    check(win_done, "window command answered");
    error = win_error;
    rdata = win_rdata;
    latency = cycle - begin_cycle;
  endtask

  task automatic classify(input string what);
    int limit;
    events.delete();
    drain_seen = 1'b0;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    limit = 0;
    done_cycle = -1;
    while (done_cycle < 0 && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    check(done_cycle >= 0, {what, ": done"});
    check(cycles == 32'(done_cycle - start_cycle + 1),
          $sformatf("%s: cycles %0d, expected %0d", what, cycles, done_cycle - start_cycle + 1));
    check(drain_seen, {what, ": FFT drained"});
  endtask

  initial begin
    bit          error;
    logic [63:0] rdata;
    int          latency;

    for (int index = 0; index < 64; index++) begin
      table_model[index] = {32'hFEED0000 + index, 32'h0};
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!win_sel && win_rd_en_spec == 0 && win_rd_en_hist == 0 && !tree_win_en, "window idle after reset");

    // Window reads of every memory
    for (int mem = 1; mem <= 4; mem++) begin
      window(3'(mem), 8'(13 * mem + 100), 1'b0, 64'h0, error, rdata, latency);
      check(!error && rdata == {32'd0, spectrum_word(mem, 8'(13 * mem + 100))},
            $sformatf("window read of memory %0d: 0x%x", mem, rdata));
    end
    window(MEM_TREE, 8'd33, 1'b1, 64'h1122334455667788, error, rdata, latency);
    check(!error, "table write");
    window(MEM_TREE, 8'd33, 1'b0, 64'h0, error, rdata, latency);
    check(!error && rdata == 64'h1122334455667788, "table read back");
    window(MEM_TREE, 8'd63, 1'b0, 64'h0, error, rdata, latency);
    check(!error && rdata == table_model[63], "last table word");

    // Refused commands touch nothing
    for (int mem = 5; mem <= 7; mem++) begin
      window(3'(mem), 8'd1, 1'b0, 64'h0, error, rdata, latency);
      check(error && latency == 1, $sformatf("memory code %0d refused at once", mem));
    end
    for (int mem = 1; mem <= 4; mem++) begin
      window(3'(mem), 8'd1, 1'b1, 64'h0, error, rdata, latency);
      check(error, $sformatf("write to memory %0d refused", mem));
    end
    window(MEM_TREE, 8'd64, 1'b1, 64'h0, error, rdata, latency);
    check(error, "table address 64 refused");
    window(MEM_TREE, 8'd200, 1'b0, 64'h0, error, rdata, latency);
    check(error, "table address 200 refused");
    check(table_model[0] == {32'hFEED0000, 32'h0}, "refused table write left the table");

    // Classification with pulsed done, then with levels
    saturation_plan = 0;
    classify("pulsed done");
    check(!flag_sync_off_grid && !flag_env_saturated && !flag_spec_saturated, "no flags without events");
    level_mode = 1'b1;
    saturation_plan = 1;
    classify("level done");
    check(flag_sync_off_grid && flag_env_saturated && flag_spec_saturated, "flags set by events in the collection");

    // Levels left high by the previous run are not taken as this run's done or flags
    saturation_plan = 2;
    sync_off_grid = 1'b0;
    env_saturated = 1'b0;
    accum_saturated = 1'b1;
    fork
      classify("stale levels");
      begin
        @(posedge col_begin);
        @(posedge clk);
        accum_saturated <= 1'b0;
      end
    join
    check(!flag_spec_saturated, "a saturation level cleared at col_begin is not counted");
    saturation_plan = 0;
    level_mode = 1'b0;

    // A window command during a classification is refused at once
    fork
      classify("window during a classification");
      begin
        repeat (50) @(negedge clk);
        window(MEM_POWER, 8'd5, 1'b0, 64'h0, error, rdata, latency);
        check(error && latency == 1, "window command refused while busy");
        repeat (2000) @(negedge clk);
        window(MEM_TREE, 8'd5, 1'b1, 64'hDEAD, error, rdata, latency);
        check(error, "table write refused while busy");
      end
    join
    check(table_model[5] == {32'hFEED0005, 32'h0}, "refused write left the table");

    // A reset in mid-classification returns the sequencer to idle
    fork
      begin
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    join
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!col_arm && !fft_drain && !win_sel && !tree_win_en, "outputs idle one edge into the reset");
    repeat (60) @(negedge clk);
    rst_n = 1'b1;
    repeat (2000) @(negedge clk);
    check(!done, "no done after a reset");
    window(MEM_ENVELOPE, 8'd7, 1'b0, 64'h0, error, rdata, latency);
    check(!error && rdata == {32'd0, spectrum_word(2, 8'd7)}, "window read after a reset");
    classify("after a reset");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
