// Four-state check after reset: control outputs never unknown, a ring read of ID, and the east latency
`timescale 1ns/1ps
module kiviuq_amc_fourstate_tb;

  // Clocks
  // The ring clock starts 3.7 ns late, so that no ring edge meets a core edge.
  localparam real CORE_HALF = 3.65;
  localparam real RING_HALF = 25.0;
  localparam real RESET_NS = 400.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  always #(CORE_HALF) clk = ~clk;
  initial begin
    #3.7;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Ports
  reg         rst_n = 1'b1;
  reg         ring_rst_n = 1'b1;
  reg         in_valid = 1'b0;
  reg  [11:0] in_i = 12'd0;
  reg  [11:0] in_q = 12'd0;
  reg         in_sync = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  wire        out_valid;
  wire [11:0] out_i;
  wire [11:0] out_q;
  wire        out_sync;
  wire        out_frame;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [7:0]  scan_out;

  kiviuq_amc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_sync(in_sync),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_sync(out_sync),
    .out_frame(out_frame),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  integer cycles_after = 1000;
  integer seed = 1;
  reg     classify = 1'b0;
  integer failures = 0;

  // Cycle counts
  integer core_edges = 0;
  integer ring_edges = 0;
  integer core_edges_in_reset = 0;
  integer ring_edges_in_reset = 0;
  reg     released = 1'b0;

  always @(posedge clk) begin
    core_edges = core_edges + 1;
    if (!rst_n) core_edges_in_reset = core_edges_in_reset + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (!ring_rst_n) ring_edges_in_reset = ring_edges_in_reset + 1;
  end

  // Unknown values on the outputs
  // Every change of a control output is checked as well as its value in the middle of each cycle, so a
  // short X between edges is counted too.
  integer core_checked = 0;
  integer ring_checked = 0;
  integer unknown_valid = 0;
  integer unknown_sync = 0;
  integer unknown_frame = 0;
  integer unknown_scan = 0;
  integer unknown_ring_valid = 0;
  integer unknown_changes = 0;
  integer unknown_east_data = 0;
  integer unknown_ring_data = 0;
  integer masked_east_data = 0;
  integer masked_ring_data = 0;
  integer valid_high = 0;
  integer frame_high = 0;
  integer ring_valid_high = 0;
  time    first_unknown = 0;

  function automatic unknown(input [31:0] value);
    unknown = ((^value) === 1'bx);
  endfunction

  task automatic note_unknown(input string name);
    if (first_unknown == 0) begin
      first_unknown = $time;
      $display("first unknown control output at %0t ps: %0s", $time, name);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      core_checked = core_checked + 1;
      if (unknown(out_valid)) begin unknown_valid = unknown_valid + 1; note_unknown("out_valid"); end
      if (unknown(out_sync)) begin unknown_sync = unknown_sync + 1; note_unknown("out_sync"); end
      if (unknown(out_frame)) begin unknown_frame = unknown_frame + 1; note_unknown("out_frame"); end
      if (unknown(scan_out)) unknown_scan = unknown_scan + 1;
      if (out_valid === 1'b1) begin
        valid_high = valid_high + 1;
        if (unknown({out_i, out_q})) unknown_east_data = unknown_east_data + 1;
      end else if (unknown({out_i, out_q})) begin
        masked_east_data = masked_east_data + 1;
      end
      if (out_frame === 1'b1) frame_high = frame_high + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      ring_checked = ring_checked + 1;
      if (unknown(ring_out_valid)) begin unknown_ring_valid = unknown_ring_valid + 1; note_unknown("ring_out_valid"); end
      if (ring_out_valid === 1'b1) begin
        ring_valid_high = ring_valid_high + 1;
        if (unknown(ring_out_data)) unknown_ring_data = unknown_ring_data + 1;
      end else if (unknown(ring_out_data)) begin
        masked_ring_data = masked_ring_data + 1;
      end
    end
  end

  // Output signatures
  // Each domain folds its control outputs in every cycle, and its data wherever the valid is high, into
  // running hashes. Runs that differ only in the start values of storage without a reset must print the
  // same four.
  localparam [63:0] PRIME = 64'd1099511628211;
  reg [63:0] east_control_signature = 64'd0;
  reg [63:0] east_data_signature = 64'd0;
  reg [63:0] ring_control_signature = 64'd0;
  reg [63:0] ring_data_signature = 64'd0;

  always @(negedge clk) begin
    if (released) begin
      east_control_signature = (east_control_signature * PRIME) ^ {61'd0, out_valid, out_sync, out_frame};
      if (out_valid === 1'b1) east_data_signature = (east_data_signature * PRIME) ^ {40'd0, out_i, out_q};
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      ring_control_signature = (ring_control_signature * PRIME) ^ {63'd0, ring_out_valid};
      if (ring_out_valid === 1'b1) ring_data_signature = (ring_data_signature * PRIME) ^ {56'd0, ring_out_data};
    end
  end

  // Once the chains are stitched, scan_out carries the last register of each chain, which holds data in
  // functional mode and may be unknown until data reaches it. It is counted, not judged.
  always @(out_valid or out_sync or out_frame or ring_out_valid) begin
    if (released && unknown({out_valid, out_sync, out_frame, ring_out_valid})) begin
      unknown_changes = unknown_changes + 1;
      if (unknown(out_valid)) note_unknown("out_valid");
      if (unknown(out_sync)) note_unknown("out_sync");
      if (unknown(out_frame)) note_unknown("out_frame");
      if (unknown(ring_out_valid)) note_unknown("ring_out_valid");
    end
  end

  // Sample source
  // Known random samples from time zero, with in_sync on every 256th valid sample. The latency step
  // takes the port over and sends single samples between idle cycles.
  reg     random_samples = 1'b1;
  reg     every_cycle = 1'b0;
  integer valid_count = 0;

  always @(negedge clk) begin
    if (random_samples) begin
      in_valid = every_cycle || ($random(seed) & 3) != 0;
      in_i = $random(seed);
      in_q = $random(seed);
      in_sync = in_valid && (valid_count % 256 == 0);
      if (in_valid) valid_count = valid_count + 1;
    end
  end

  // East latency
  // A sample is driven after one falling edge of clk, so the next rising edge takes it. It must leave
  // on out_* after the third rising edge from there, and the east side carries no other valid sample
  // meanwhile.
  localparam integer MARKERS = 5;
  integer     marker = -1;
  integer     marker_sent = 0;
  integer     latency [0:MARKERS-1];
  integer     stray_samples = 0;
  reg  [11:0] marker_i;
  reg  [11:0] marker_q;

  always @(negedge clk) begin
    if (marker >= 0 && out_valid === 1'b1) begin
      if (out_i === marker_i && out_q === marker_q && latency[marker] < 0) begin
        latency[marker] = core_edges - marker_sent;
      end else begin
        stray_samples = stray_samples + 1;
      end
    end
  end

  // Register ring
  // One packet of seven bytes, then an idle cycle. The bytes that leave the block one ring cycle later
  // are returned.
  reg [7:0] sent [0:6];
  reg [7:0] returned [0:6];
  integer   returned_count;

  task automatic packet;
    integer position;
    begin
      returned_count = 0;
      for (position = 0; position <= 7; position = position + 1) begin
        @(negedge ring_clk);
        if (position > 0 && ring_out_valid === 1'b1) begin
          returned[position-1] = ring_out_data;
          returned_count = returned_count + 1;
        end
        ring_in_valid = (position < 7);
        ring_in_data = (position < 7) ? sent[position] : 8'h00;
      end
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) returned_count = returned_count + 8;
    end
  endtask

  task automatic ring_read(input [15:0] address, output [31:0] word, output ok);
    integer position;
    begin
      sent[0] = 8'h01;
      sent[1] = address[15:8];
      sent[2] = address[7:0];
      for (position = 3; position < 7; position = position + 1) sent[position] = 8'h00;
      packet;
      word = {returned[3], returned[4], returned[5], returned[6]};
      ok = (returned_count == 7) && returned[0] === sent[0] && returned[1] === sent[1] && returned[2] === sent[2];
    end
  endtask

  task automatic ring_write(input [15:0] address, input [31:0] word, output ok);
    integer position;
    begin
      sent[0] = 8'h81;
      sent[1] = address[15:8];
      sent[2] = address[7:0];
      sent[3] = word[31:24];
      sent[4] = word[23:16];
      sent[5] = word[15:8];
      sent[6] = word[7:0];
      packet;
      ok = (returned_count == 7);
      for (position = 0; position < 7; position = position + 1) begin
        if (returned[position] !== sent[position]) ok = 1'b0;
      end
    end
  endtask

  task automatic verdict(input pass, input string item, input string text);
    begin
      if (pass) begin
        $display("PASS %0s %0s", item, text);
      end else begin
        $display("FAIL %0s %0s", item, text);
        failures = failures + 1;
      end
    end
  endtask

  // Watchdog
  initial begin
    #1.0;
    #(RESET_NS + 2.0 * CORE_HALF * (cycles_after + (classify ? 45000 : 0) + 2000));
    $display("FAIL watchdog the run did not end");
    $finish;
  end

  reg [31:0] word;
  reg        ok;
  integer    index;
  integer    start_edges;
  integer    latency_good;
  integer    walk_start;
  integer    walk_edges;
  integer    results_unknown;

  initial begin
    if ($value$plusargs("cycles=%d", cycles_after)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    classify = $test$plusargs("classify");
    for (index = 0; index < MARKERS; index = index + 1) latency[index] = -1;

    // Both resets together for the minimum length, clocks running
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    start_edges = core_edges;
    verdict(core_edges_in_reset >= 54 && ring_edges_in_reset >= 8, "reset",
      $sformatf("both resets held %.1f ns with %0d clk and %0d ring_clk rising edges", RESET_NS,
        core_edges_in_reset, ring_edges_in_reset));

    // First packet after the release, on the third ring edge or later
    repeat (4) @(negedge ring_clk);
    ring_read(16'h0000, word, ok);
    verdict(ok && word === 32'h4B41_4D43, "ring_id",
      $sformatf("ID reads 0x%08h (expected 0x4B414D43), %0d bytes forwarded", word, returned_count));
    ring_read(16'h0002, word, ok);
    verdict(ok && !unknown(word) && word[0] === 1'b0 && word[3] === 1'b0, "ring_status",
      $sformatf("STATUS reads 0x%08h, not busy and core out of reset", word));
    ring_write(16'h0007, 32'h0000_0011, ok);
    ring_read(16'h0007, word, ok);
    verdict(ok && word === 32'h0000_0011, "ring_write", $sformatf("LINE_GUARD written 0x11, reads 0x%08h", word));

    // Single samples for the latency
    @(negedge clk);
    random_samples = 1'b0;
    in_valid = 1'b0;
    in_sync = 1'b0;
    repeat (8) @(negedge clk);
    for (index = 0; index < MARKERS; index = index + 1) begin
      marker_i = 12'h5A0 + index;
      marker_q = 12'hA50 - index;
      in_valid = 1'b1;
      in_i = marker_i;
      in_q = marker_q;
      marker = index;
      marker_sent = core_edges;
      @(negedge clk);
      in_valid = 1'b0;
      in_i = 12'd0;
      in_q = 12'd0;
      repeat (7 + index) @(negedge clk);
    end
    marker = -1;
    random_samples = 1'b1;
    latency_good = 0;
    for (index = 0; index < MARKERS; index = index + 1) begin
      $display("latency sample %0d: %0d cycles", index, latency[index]);
      if (latency[index] == 3) latency_good = latency_good + 1;
    end
    verdict(latency_good == MARKERS && stray_samples == 0, "latency",
      $sformatf("west-in to east-out 3 cycles in %0d of %0d samples, %0d stray samples (fixed, at most 4)",
        latency_good, MARKERS, stray_samples));

    // Classification on an unloaded table
    // With TABLE_LOADED clear the walk must end at once in the tree error, and every result register,
    // read on the ring, must be known.
    if (classify) begin
      every_cycle = 1'b1;
      ring_write(16'h0001, 32'h0000_0001, ok);
      walk_start = core_edges;
      word = 32'h0;
      while (word[1] !== 1'b1 && core_edges - walk_start < 42000) begin
        ring_read(16'h0002, word, ok);
        if (unknown(word)) word = 32'h0;
      end
      walk_edges = core_edges - walk_start;
      verdict(word[1] === 1'b1, "classify_done", $sformatf("DONE after about %0d clk cycles (at most 40,000)", walk_edges));
      ring_read(16'h0010, word, ok);
      verdict(ok && word[15] === 1'b1 && word[7:0] === 8'hFF, "tree_unloaded",
        $sformatf("CLASS reads 0x%08h, expected class 0xFF with the tree error bit", word));
      results_unknown = 0;
      for (index = 16'h0011; index <= 16'h0021; index = index + 1) begin
        ring_read(index, word, ok);
        $display("result register 0x%04h reads %h", index, word);
        if (!ok || unknown(word)) results_unknown = results_unknown + 1;
      end
      verdict(results_unknown == 0, "results", $sformatf("%0d of 17 result registers unknown after the walk", results_unknown));
      every_cycle = 1'b0;
    end

    // Random traffic to the end of the window
    while (core_edges - start_edges < cycles_after) @(negedge clk);
    ring_read(16'h0000, word, ok);
    verdict(ok && word === 32'h4B41_4D43, "ring_id_late", $sformatf("ID reads 0x%08h at the end", word));
    released = 1'b0;

    // Verdicts on the unknown values
    verdict(unknown_valid == 0, "out_valid", $sformatf("unknown in %0d of %0d clk cycles, high in %0d",
      unknown_valid, core_checked, valid_high));
    verdict(unknown_sync == 0, "out_sync", $sformatf("unknown in %0d of %0d clk cycles", unknown_sync, core_checked));
    verdict(unknown_frame == 0 && frame_high > 0, "out_frame", $sformatf("unknown in %0d of %0d clk cycles, high in %0d",
      unknown_frame, core_checked, frame_high));
    verdict(1'b1, "scan_out", $sformatf("data of the last chain registers, not judged in functional mode: unknown in %0d of %0d clk cycles",
      unknown_scan, core_checked));
    verdict(unknown_ring_valid == 0 && ring_valid_high > 0, "ring_out_valid",
      $sformatf("unknown in %0d of %0d ring_clk cycles, high in %0d", unknown_ring_valid, ring_checked, ring_valid_high));
    verdict(unknown_changes == 0, "control_changes", $sformatf("%0d changes of a control output to an unknown value",
      unknown_changes));
    verdict(unknown_east_data == 0, "out_data", $sformatf("out_i, out_q unknown in %0d of %0d cycles with out_valid high (%0d with it low)",
      unknown_east_data, valid_high, masked_east_data));
    verdict(unknown_ring_data == 0, "ring_out_data",
      $sformatf("unknown in %0d of %0d ring cycles with ring_out_valid high (%0d with it low)",
        unknown_ring_data, ring_valid_high, masked_ring_data));

    $display("signature east control %h data %h, ring control %h data %h", east_control_signature,
      east_data_signature, ring_control_signature, ring_data_signature);
    $display("fourstate: %0d clk cycles after the release, %0d failed", core_edges - start_edges, failures);
    $finish;
  end

endmodule
