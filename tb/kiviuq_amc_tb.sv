// Kiviuq-AMC top-level testbench

module kiviuq_amc_tb;
  import amc_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_ENV_SHIFT = 16'h0003;
  localparam logic [15:0] REG_AMP_SCALE = 16'h0004;
  localparam logic [15:0] REG_PHASE_STEP = 16'h0005;
  localparam logic [15:0] REG_FIT_CONFIG = 16'h0006;
  localparam logic [15:0] REG_LINE_GUARD = 16'h0007;
  localparam logic [15:0] REG_PHASE_DELAY = 16'h0008;
  localparam logic [15:0] REG_CLASS = 16'h0010;
  localparam logic [15:0] REG_CYCLES = 16'h0011;
  localparam logic [15:0] REG_FEATURE0 = 16'h0012;
  localparam logic [15:0] REG_RING_RADII = 16'h0020;
  localparam logic [15:0] REG_FLAGS = 16'h0021;
  localparam logic [15:0] REG_WIN_ADDR = 16'h0030;
  localparam logic [15:0] REG_WIN_DATA_HI = 16'h0031;
  localparam logic [15:0] REG_WIN_DATA_LO = 16'h0032;
  localparam logic [15:0] REG_WIN_CMD = 16'h0033;
  localparam logic [15:0] REG_WIN_STATUS = 16'h0034;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_START_REFUSED = 4;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_TABLE_LOADED = 32'h2;

  // Case files
  localparam int STIM_LENGTH = 16384;
  localparam int COLLECTION = 2 * FRAMES_PER_KIND * FFT_POINTS;
  localparam int RESULTS = 17;
  localparam int EXPECT_WORDS = 2113;
  localparam logic [31:0] END_MARK = 32'hCA5E_0E0F;
  localparam int EXPECT_RESULTS = 16;
  localparam int EXPECT_MEMORY = 64;
  localparam int MEMORY_WORDS = 1024;
  localparam int NONE = -1;

  // Reset length: 8 ring cycles, the specification's minimum
  localparam real RESET_NS = 400.0;
  localparam real RING_HALF_NS = 25.0;

  // Clocks
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.3;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's edges and drifts through every phase of it.
  localparam real RING_FIRST_RISE_NS = 3.7;

  initial begin
    #(RING_FIRST_RISE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Design under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic in_sync = 1'b0;
  logic out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic out_sync;
  logic out_frame;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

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

  // Error reporting
  int errors = 0;
  int max_errors = 40;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void check_word(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, want, got));
  endfunction

  function automatic string result_name(int index);
    if (index == 0) return "CLASS";
    if (index <= 14) return $sformatf("FEATURE%0d", index - 1);
    if (index == 15) return "RING_RADII";
    return "FLAGS";
  endfunction

  function automatic logic [15:0] result_address(int index);
    if (index == 0) return REG_CLASS;
    if (index <= 14) return REG_FEATURE0 + 16'(index - 1);
    if (index == 15) return REG_RING_RADII;
    return REG_FLAGS;
  endfunction

  // Loop limits held in variables, because Verilator unrolls short constant loops and each copy
  // of a ring access costs the C++ compiler dearly
  int result_count = RESULTS;
  int window_polls = 40;
  int memory_count = 4;
  int scratch_nodes = 12;
  int sweep_cycles = 56;
  int edge_cycles = 24;
  int table_nodes = NODES;

  // Core cycle count, on falling edges
  longint cycle = 0;

  // Rising edges since each reset pin rose, up to 3. The domain's logic leaves reset on the second
  // and takes its first sample or ring byte on the third.
  int core_edges_out = 0;
  int ring_edges_out = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges_out <= 0;
    else if (core_edges_out < 3) core_edges_out <= core_edges_out + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges_out <= 0;
    else if (ring_edges_out < 3) ring_edges_out <= ring_edges_out + 1;
  end

  // Each domain as the interface gives its reset: in reset from the second rising edge of its clock
  // after the pin falls to the second after the pin rises. The model starts out of reset, so nothing
  // is judged before the first reset has acted.
  logic core_stage = 1'b1;
  logic core_domain_n = 1'b1;
  logic ring_stage = 1'b1;
  logic ring_domain_n = 1'b1;

  always @(posedge clk) begin
    core_stage <= rst_n;
    core_domain_n <= core_stage;
  end

  always @(posedge ring_clk) begin
    ring_stage <= ring_rst_n;
    ring_domain_n <= ring_stage;
  end

  // Sample source

  logic [23:0] stim[STIM_LENGTH + 1];
  bit stream_on = 0;
  int stream_index = 0;
  int stream_first = 0;
  int stream_stop = 0;
  int gap_percent = 0;
  int gap_at = NONE;
  int gap_free_tail = 0;
  bit gapped = 0;
  int sync_extra_at = NONE;
  bit sync_restarts = 0;

  // Grid as the bench expects it
  bit grid_known = 0;
  int grid_count = 0;

  // East pipeline history, indexed by cycle
  localparam int HISTORY = 16;
  logic history_valid[HISTORY];
  logic [11:0] history_i[HISTORY];
  logic [11:0] history_q[HISTORY];
  logic history_sync[HISTORY];
  logic history_first[HISTORY];
  bit history_grid_known[HISTORY];
  logic history_reset_n[HISTORY];
  bit history_taken[HISTORY];
  bit east_armed = 0;
  longint east_checked = 0;

  // Measurements for the figures
  bit measure_on = 0;
  longint measured_samples = 0;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;
  longint last_frame_cycle = NONE;
  longint frame_interval_max = 0;
  longint latency_probe_cycle = NONE;
  longint latency_cycles = NONE;

  function automatic int slot(longint at);
    return int'(at % HISTORY);
  endfunction

  always @(negedge clk) begin
    logic valid;
    logic sync;
    logic first;
    bit taken;
    logic [23:0] word;
    int now;
    int then_slot;

    cycle++;
    now = slot(cycle);
    history_reset_n[now] = core_domain_n;

    // East outputs against the inputs three cycles back. A sample is taken while the core domain is
    // out of reset, and one still in flight when the domain enters reset is dropped.
    if (east_armed && cycle > 4) begin
      bit reset_in_flight;
      bit want_valid;
      then_slot = slot(cycle - 3);
      reset_in_flight = 0;
      for (int back = 0; back <= 2; back++) begin
        if (history_reset_n[slot(cycle - back)] !== 1'b1) reset_in_flight = 1;
      end
      want_valid = history_valid[then_slot] === 1'b1 && history_taken[then_slot] && !reset_in_flight;
      if (out_valid !== want_valid) begin
        if (want_valid) fail("sample lost on the east side");
        else if (history_valid[then_slot] !== 1'b1) fail("out_valid without a sample three cycles earlier");
        else if (!history_taken[then_slot]) fail("out_valid high for a sample taken in core reset");
        else fail("out_valid high for a sample dropped by a core reset");
      end
      if (history_valid[then_slot] === 1'b1) begin
        if (out_i !== history_i[then_slot] || out_q !== history_q[then_slot] || out_sync !== history_sync[then_slot])
          fail($sformatf("east sample: expected %03h %03h sync %0b, got %03h %03h sync %0b",
                         history_i[then_slot], history_q[then_slot], history_sync[then_slot], out_i, out_q, out_sync));
        if (want_valid && history_grid_known[then_slot] && out_frame !== history_first[then_slot])
          fail($sformatf("out_frame %0b, expected %0b", out_frame, history_first[then_slot]));
      end
      east_checked++;
    end

    // Figures
    if (out_valid === 1'b1 && out_frame === 1'b1 && measure_on) begin
      if (last_frame_cycle != NONE && cycle - last_frame_cycle > frame_interval_max)
        frame_interval_max = cycle - last_frame_cycle;
      last_frame_cycle = cycle;
    end
    if (out_valid === 1'b1 && out_sync === 1'b1 && latency_probe_cycle != NONE && latency_cycles == NONE)
      latency_cycles = cycle - latency_probe_cycle;

    // Next sample
    valid = 1'b0;
    sync = 1'b0;
    first = 1'b0;
    taken = 1'b0;
    word = 24'($urandom);
    if (stream_on && stream_index == gap_at && !gapped) gapped = 1;
    else if (stream_on && stream_index < stream_stop
             && ($urandom_range(99) >= gap_percent || stream_index >= stream_stop - gap_free_tail)) begin
      word = stim[stream_index % STIM_LENGTH];
      valid = 1'b1;
      sync = (stream_index % FFT_POINTS == 0) || (stream_index == sync_extra_at);
      taken = core_domain_n === 1'b1;
      if (taken && sync && (!grid_known || grid_count == 0 || sync_restarts || stream_index == stream_first)) begin
        grid_known = 1;
        grid_count = 0;
      end
      first = (grid_count == 0);
      if (taken) grid_count = (grid_count + 1) % FFT_POINTS;
      if (stream_index % FFT_POINTS == 0 && latency_probe_cycle == NONE && measure_on) latency_probe_cycle = cycle;
      stream_index++;
      if (measure_on) begin
        if (measured_samples == 0) measure_first_cycle = cycle;
        measured_samples++;
        measure_last_cycle = cycle;
      end
    end
    in_valid <= valid;
    in_i <= word[23:12];
    in_q <= word[11:0];
    in_sync <= sync;

    history_valid[now] = valid;
    history_i[now] = word[23:12];
    history_q[now] = word[11:0];
    history_sync[now] = sync;
    history_first[now] = first;
    history_taken[now] = taken;
    history_grid_known[now] = grid_known;
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Starts the stimulus at index `first` on a grid restart and plays `length` samples.
  task automatic stream_start(int length, int gaps, int first = 0);
    @(negedge clk);
    stream_index = first;
    stream_first = first;
    stream_stop = first + length;
    gap_percent = gaps;
    stream_on = 1;
  endtask

  task automatic stream_wait_end(int limit_cycles);
    longint give_up;
    give_up = cycle + limit_cycles;
    while (stream_index < stream_stop && cycle < give_up) @(negedge clk);
    if (stream_index < stream_stop) fail("stream did not finish");
    @(negedge clk);
    stream_on = 0;
  endtask

  // Resets

  // Time from the last rising edge of a clock whose first rising edge is at `first_ns`
  function automatic real since_rise(real first_ns, real clock_period_ns);
    real offset;
    offset = $realtime - first_ns;
    return offset - clock_period_ns * $floor(offset / clock_period_ns);
  endfunction

  // A reset edge in the same time step as a rising edge would leave the edge count to the simulator's
  // event order, so it is moved 1 ns later.
  task automatic clear_of_edges();
    real core_phase;
    real ring_phase;
    for (int step = 0; step < 8; step++) begin
      core_phase = since_rise(period_ns / 2.0, period_ns);
      ring_phase = since_rise(RING_FIRST_RISE_NS, 2.0 * RING_HALF_NS);
      if (core_phase > 0.5 && core_phase < period_ns - 0.5 && ring_phase > 0.5 && ring_phase < 2.0 * RING_HALF_NS - 0.5)
        return;
      #1;
    end
  endtask

  task automatic core_release();
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic ring_release();
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    clear_of_edges();
    rst_n = 1'b0;
    grid_known = 0;
    #(RESET_NS);
    core_release();
  endtask

  task automatic ring_reset_pulse();
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_release();
  endtask

  // Return on the second rising edge after the release, so that the next sample or the next
  // packet's command byte is taken on the third, in the first cycle out of reset.
  task automatic core_released();
    wait (rst_n === 1'b1 && core_edges_out >= 2);
  endtask

  task automatic ring_released();
    wait (ring_rst_n === 1'b1 && ring_edges_out >= 2);
  endtask

  // A ring node in reset forwards nothing.
  always @(negedge ring_clk) begin
    if (ring_domain_n === 1'b0 && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
  end

  // Every output changes only on a rising edge of its own clock, under a reset too, so the next
  // block never samples a change that static timing has not seen. Each output is taken 1 ps after an
  // edge and must still hold that value when the next edge samples it.
  bit ports_judged = 0;
  logic [26:0] east_after_edge;
  logic [8:0] ring_after_edge;

  always @(posedge clk) begin
    if (ports_judged && {out_valid, out_i, out_q, out_sync, out_frame} !== east_after_edge)
      fail("east outputs changed between two clk rising edges");
    #0.001;
    east_after_edge = {out_valid, out_i, out_q, out_sync, out_frame};
  end

  always @(posedge ring_clk) begin
    if (ports_judged && {ring_out_valid, ring_out_data} !== ring_after_edge)
      fail("ring outputs changed between two ring_clk rising edges");
    #0.001;
    ring_after_edge = {ring_out_valid, ring_out_data};
  end

  // Register ring

  longint ring_capture_cycle = 0;
  longint ring_last_byte_cycle = 0;
  int ring_byte = NONE;
  int ring_forwarded = 0;

  // One packet and its idle cycle. Byte k is driven on the falling edge k and seen forwarded on
  // the falling edge k+1, so the node's one cycle of latency is checked along the way. The packet
  // engine is a process of its own because Verilator inlines tasks, and the runs' hundreds of
  // accesses would otherwise grow into one coroutine that the C++ compiler takes an hour over.
  bit ring_request = 0;
  bit ring_request_write;
  logic [3:0] ring_request_node;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  bit ring_request_check;
  logic [31:0] ring_reply;

  initial begin
    logic [7:0] sent[7];
    logic [7:0] seen[8];
    logic seen_valid[8];
    forever begin
      wait (ring_request);
      sent[0] = {ring_request_write, 3'b000, ring_request_node};
      sent[1] = ring_request_address[15:8];
      sent[2] = ring_request_address[7:0];
      sent[3] = ring_request_data[31:24];
      sent[4] = ring_request_data[23:16];
      sent[5] = ring_request_data[15:8];
      sent[6] = ring_request_data[7:0];
      for (int k = 0; k <= 8; k++) begin
        @(negedge ring_clk);
        if (k > 0) begin
          seen_valid[k - 1] = ring_out_valid;
          seen[k - 1] = ring_out_data;
        end
        if (k == 3) ring_capture_cycle = cycle;
        if (k == 7) ring_last_byte_cycle = cycle;
        ring_byte = k;
        if (k < 7) begin
          ring_in_valid = 1'b1;
          ring_in_data = sent[k];
        end else begin
          ring_in_valid = 1'b0;
          ring_in_data = 8'($urandom);
        end
      end
      ring_byte = NONE;
      ring_reply = {seen[3], seen[4], seen[5], seen[6]};
      ring_forwarded = 0;
      for (int k = 0; k < 8; k++) if (seen_valid[k] === 1'b1) ring_forwarded++;
      if (ring_request_check) begin
        for (int k = 0; k < 7; k++) begin
          if (seen_valid[k] !== 1'b1)
            fail($sformatf("ring byte %0d of packet to 0x%04h not forwarded", k, ring_request_address));
          else if ((k < 3 || ring_request_write || ring_request_node != RING_NODE) && seen[k] !== sent[k])
            fail($sformatf("ring byte %0d of packet to 0x%04h changed: 0x%02h to 0x%02h", k, ring_request_address,
                           sent[k], seen[k]));
        end
        if (seen_valid[7] !== 1'b0) fail("ring idle cycle not forwarded");
      end
      ring_request = 0;
    end
  end

  // Next node on the ring. It samples on rising edges like a flop and acts only on a run of exactly
  // seven bytes, which must be the packet that was sent, with read data only where this block answers.
  int next_run = 0;
  logic [7:0] next_bytes[7];
  logic [7:0] next_sent[7];
  bit next_answered;
  int next_whole = 0;
  int next_cut = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (next_run == 0) begin
        next_sent[0] = {ring_request_write, 3'b000, ring_request_node};
        next_sent[1] = ring_request_address[15:8];
        next_sent[2] = ring_request_address[7:0];
        next_sent[3] = ring_request_data[31:24];
        next_sent[4] = ring_request_data[23:16];
        next_sent[5] = ring_request_data[15:8];
        next_sent[6] = ring_request_data[7:0];
        next_answered = !ring_request_write && ring_request_node == RING_NODE;
      end
      if (next_run < 7) next_bytes[next_run] = ring_out_data;
      next_run++;
    end else if (ports_judged) begin
      if (next_run == 7) begin
        next_whole++;
        for (int k = 0; k < 7; k++) begin
          if ((k < 3 || !next_answered) && next_bytes[k] !== next_sent[k])
            fail($sformatf("next node took a wrong packet: byte %0d is 0x%02h, 0x%02h was sent", k, next_bytes[k],
                           next_sent[k]));
        end
      end else if (next_run > 7) begin
        fail($sformatf("next node saw a run of %0d bytes", next_run));
      end else if (next_run > 0) begin
        next_cut++;
      end
      next_run = 0;
    end else begin
      next_run = 0;
    end
  end

  task automatic ring_access(bit write, logic [3:0] node, logic [15:0] address, logic [31:0] data_in,
                             output logic [31:0] data_out, input bit check = 1);
    ring_request_write = write;
    ring_request_node = node;
    ring_request_address = address;
    ring_request_data = data_in;
    ring_request_check = check;
    ring_request = 1;
    wait (!ring_request);
    data_out = ring_reply;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    ring_access(1'b1, RING_NODE, address, data, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, RING_NODE, address, 32'hA5A5_A5A5, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read(address, got);
    check_word(what, got, want);
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic status_expect(logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] status;
    status_read(status);
    if ((status & mask) !== (want & mask))
      fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, status, want, mask));
  endtask

  // Memory window

  // Polls WIN_STATUS until busy falls; returns the final status word.
  task automatic window_wait(output logic [31:0] status);
    for (int poll = 0; poll < window_polls; poll++) begin
      reg_read(REG_WIN_STATUS, status);
      if (status[0] === 1'b0) return;
    end
    fail("window command still busy after 40 polls");
  endtask

  task automatic table_write_body(int node, logic [63:0] word);
    logic [31:0] status;
    reg_write(REG_WIN_DATA_HI, word[63:32]);
    reg_write(REG_WIN_DATA_LO, word[31:0]);
    reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'(node)});
    reg_write(REG_WIN_CMD, 32'h2);
    window_wait(status);
    if (status[2:1] !== 2'b01) fail($sformatf("window write of node %0d ended with WIN_STATUS 0x%0h", node, status));
  endtask

  task automatic window_read_body(logic [2:0] memory, int address, output logic [63:0] word, output logic [31:0] status);
    reg_write(REG_WIN_ADDR, {21'd0, memory, 8'(address)});
    reg_write(REG_WIN_CMD, 32'h1);
    window_wait(status);
    if (memory == MEM_TREE) reg_read(REG_WIN_DATA_HI, word[63:32]);
    else word[63:32] = '0;
    reg_read(REG_WIN_DATA_LO, word[31:0]);
  endtask

  task automatic window_expect_body(logic [2:0] memory, int address, logic [63:0] want, string what);
    logic [63:0] word;
    logic [31:0] status;
    window_read_body(memory, address, word, status);
    if (status[2:1] !== 2'b01) fail($sformatf("%s: window read ended with WIN_STATUS 0x%0h", what, status));
    else if (word !== want) fail($sformatf("%s: expected 0x%016h, got 0x%016h", what, want, word));
  endtask

  // Cases

  string case_dir;
  logic [31:0] expected[EXPECT_WORDS];
  logic [63:0] tree_file[66];
  logic [63:0] table_now[64];
  bit case_loaded;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Cases that differ only in table or configuration share a stimulus file.
  function automatic string stimulus_of(string name);
    case (name)
      "qpsk_r32_loop", "qpsk_r32_badindex", "qpsk_r32_unloaded": return "qpsk_r32";
      "8psk_o3_ramp": return "8psk_o3";
      "8psk_drift_delay": return "8psk_drift";
      "p128_qpsk_r16": return "qpsk_r32";
      "p128_constant_g1": return "p128_constant";
      default: return name;
    endcase
  endfunction

  task automatic load_case(string name);
    string stim_path;
    string expect_path;
    stim_path = {case_dir, "/", stimulus_of(name), ".stim.hex"};
    expect_path = {case_dir, "/", name, ".expect.hex"};
    case_loaded = 0;
    if (!file_exists(stim_path)) begin
      fail({"missing case file ", stim_path});
      return;
    end
    if (!file_exists(expect_path)) begin
      fail({"missing case file ", expect_path});
      return;
    end
    expected[EXPECT_WORDS - 1] = '0;
    stim[STIM_LENGTH] = '0;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
    if (expected[EXPECT_WORDS - 1] !== END_MARK) begin
      fail({"short case file ", expect_path});
      return;
    end
    if (stim[STIM_LENGTH] !== END_MARK[23:0]) begin
      fail({"short case file ", stim_path});
      return;
    end
    case_loaded = 1;
  endtask

  task automatic load_tree(string name, output bit ok);
    string path;
    path = {case_dir, "/", name, ".tree.hex"};
    ok = 0;
    if (!file_exists(path)) begin
      fail({"missing tree file ", path});
      return;
    end
    tree_file[65] = '0;
    $readmemh(path, tree_file);
    if (tree_file[65] !== {32'd0, END_MARK}) begin
      fail({"short tree file ", path});
      return;
    end
    ok = 1;
  endtask

  // Writes the first `nodes` nodes of a tree file through the window, or the nodes in use when nodes is 0.
  task automatic write_tree(string name, int nodes = 0);
    bit ok;
    int count;
    load_tree(name, ok);
    if (!ok) return;
    count = (nodes == 0) ? int'(tree_file[0]) : nodes;
    for (int node = 0; node < count; node++) begin
      table_write(node, tree_file[node + 1]);
      table_now[node] = tree_file[node + 1];
    end
  endtask

  task automatic write_config();
    reg_write(REG_ENV_SHIFT, expected[3]);
    reg_write(REG_AMP_SCALE, expected[4]);
    reg_write(REG_PHASE_STEP, expected[5]);
    reg_write(REG_FIT_CONFIG, expected[6]);
    reg_write(REG_LINE_GUARD, expected[7]);
    reg_write(REG_PHASE_DELAY, expected[8]);
  endtask

  // Classification

  logic [31:0] results[RESULTS];
  longint start_cycle;
  longint done_cycle_low;
  longint done_cycle_high;
  logic [31:0] last_status;

  // Stimulus frame that classify_begin plays first after the pause. The collection must begin on it,
  // and its parity selects the expected result set.
  int start_frame = 0;

  task automatic read_results();
    for (int k = 0; k < result_count; k++) reg_read(result_address(k), results[k]);
  endtask

  // Writes START and returns once the ring has taken its last byte.
  task automatic write_start(logic [31:0] control = CONTROL_START | CONTROL_TABLE_LOADED);
    reg_write(REG_CONTROL, control);
    start_cycle = ring_last_byte_cycle;
  endtask

  // Polls STATUS until DONE or until busy falls; a watch register, if given, must always read
  // either its old value or its new one.
  task automatic wait_done(int max_polls, output bit done, input int watch = NONE, input logic [31:0] watch_old = 0);
    logic [31:0] status;
    logic [31:0] word;
    longint previous_capture;
    done = 0;
    previous_capture = cycle;
    for (int poll = 0; poll < max_polls; poll++) begin
      previous_capture = ring_capture_cycle;
      status_read(status);
      last_status = status;
      if (watch != NONE) begin
        reg_read(result_address(watch), word);
        if (word !== watch_old && word !== expected[EXPECT_RESULTS + watch] && word !== expected[EXPECT_RESULTS + RESULTS + watch])
          fail($sformatf("%s read 0x%08h during the results copy, neither old 0x%08h nor new", result_name(watch), word, watch_old));
      end
      if (status[STATUS_DONE] === 1'b1) begin
        done_cycle_high = ring_capture_cycle;
        done_cycle_low = previous_capture;
        done = 1;
        return;
      end
      if (status[STATUS_BUSY] !== 1'b1) return;
    end
  endtask

  // Compares the result registers with one start-frame parity of the case; returns the number of
  // differences and reports them when asked to.
  function automatic int compare_results(int parity, bit report, logic [31:0] flags_extra);
    int differences;
    logic [31:0] want;
    differences = 0;
    for (int k = 0; k < result_count; k++) begin
      want = expected[EXPECT_RESULTS + parity * RESULTS + k];
      if (k == RESULTS - 1) want |= flags_extra;
      if (results[k] !== want) begin
        differences++;
        if (report) fail($sformatf("%s: expected 0x%08h, got 0x%08h", result_name(k), want, results[k]));
      end
    end
    return differences;
  endfunction

  // Checks the results against the model, and the classes and rate bin against the signal's truth.
  // After a pause the collection must begin on start_frame; with continuous streaming either parity
  // is a legal start.
  task automatic check_case_body(string name, bit either_parity, output int parity, input logic [31:0] flags_extra = 0);
    int wanted;
    int other;
    parity = start_frame;
    if (!case_loaded) begin
      fail({"no expected results for ", name});
      return;
    end
    if (!last_done) begin
      $display("case %s: results not compared, the classification did not end", name);
      last_done = 1;
      return;
    end
    read_results();
    wanted = compare_results(start_frame, 0, flags_extra);
    other = compare_results(1 - start_frame, 0, flags_extra);
    if (wanted == 0) parity = start_frame;
    else if (other == 0 && either_parity) parity = 1 - start_frame;
    else if (other == 0) begin
      fail({name, ": results match a collection that began one frame late"});
      parity = 1 - start_frame;
    end else begin
      parity = (either_parity && other < wanted) ? 1 - start_frame : start_frame;
      fail($sformatf("%s: %0d result registers differ from the model", name, parity == start_frame ? wanted : other));
      void'(compare_results(parity, 1, flags_extra));
    end

    if (expected[1] != 32'hFFFF_FFFF && results[0][3:0] !== expected[1][3:0])
      fail($sformatf("%s: format class %0h, the signal is class %0h", name, results[0][3:0], expected[1][3:0]));
    if (expected[2] != 32'hFFFF_FFFF && results[0][7:4] !== expected[2][3:0])
      fail($sformatf("%s: rate class %0h, the signal is class %0h", name, results[0][7:4], expected[2][3:0]));
    // A case listed as a rate miss must still miss, so that the list stays true.
    if (expected[0] != 32'hFFFF_FFFF) begin
      int rate_bin;
      bit near;
      rate_bin = int'(results[6]);
      near = rate_bin >= int'(expected[0]) - 1 && rate_bin <= int'(expected[0]) + 1;
      if (!near && expected[9] != 1)
        fail($sformatf("%s: RATE_BIN %0d, the symbol rate is %0d bins", name, rate_bin, expected[0]));
      if (near && expected[9] == 1)
        fail($sformatf("%s: RATE_BIN %0d finds a rate listed as a miss", name, rate_bin));
      if (expected[9] == 1)
        $display("case %s: listed rate miss, RATE_BIN %0d for %0d bins", name, rate_bin, expected[0]);
    end
    $display("case %s: CLASS 0x%04h RATE_BIN %0d FLAGS 0x%0h, start parity %0d", name, results[0], results[6],
             results[16], parity);
  endtask

  // The spectra hold FFT_POINTS words, so at 128 points their upper half is never written.
  task automatic check_memories(int parity, int count, bit only_nonzero = 0);
    logic [63:0] want;
    for (int memory = 0; memory < memory_count; memory++) begin
      int checked;
      int words;
      checked = 0;
      words = (memory < 2) ? FFT_POINTS : 256;
      for (int address = 0; address < words; address++) begin
        want = {32'd0, expected[EXPECT_MEMORY + parity * MEMORY_WORDS + memory * 256 + address]};
        if ((only_nonzero && want != 0) || address % (256 / count) == 3) begin
          window_expect(3'(memory + 1), address, want, $sformatf("memory %0d word %0d", memory + 1, address));
          checked++;
        end
      end
    end
  endtask

  // Stops the stream on a frame boundary, writes START, then plays the whole collection once the
  // histogram clear is over. The pause fixes the frame that the collection begins on.
  logic [31:0] watch_before;
  bit last_done = 1;

  task automatic classify_begin_body(string name, int gaps = 0, int stop_after = COLLECTION,
                                logic [31:0] control = CONTROL_START | CONTROL_TABLE_LOADED,
                                int sync_extra = NONE, bit window_first = 0, int watch = NONE);
    logic [31:0] status;
    if (stream_on) stream_wait_end(4 * COLLECTION);
    load_case(name);
    if (!case_loaded) return;
    write_config();
    if (watch != NONE) reg_read(result_address(watch), watch_before);
    if (window_first) begin
      reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd5});
      reg_write(REG_WIN_CMD, 32'h1);
    end
    write_start(control);
    status_read(status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_ABORTED] !== 1'b0
        || status[STATUS_START_REFUSED] !== 1'b0)
      fail($sformatf("%s: STATUS 0x%02h after START", name, status));
    while (cycle < start_cycle + 600) @(negedge clk);
    sync_extra_at = sync_extra;
    stream_start(stop_after, gaps, start_frame * FFT_POINTS);
  endtask

  task automatic classify_finish_body(string name, int watch = NONE);
    bit done;
    if (!case_loaded) return;
    wait_done(4000, done, watch, watch_before);
    sync_extra_at = NONE;
    last_done = done;
    if (!done) fail($sformatf("%s: no DONE, STATUS 0x%02h", name, last_status));
  endtask

  // Operation server. The longer operations run here, in one copy, rather than inlined at each
  // call site.
  typedef enum int {
    OP_TABLE_WRITE,
    OP_WINDOW_READ,
    OP_WINDOW_EXPECT,
    OP_CHECK_CASE,
    OP_CLASSIFY_BEGIN,
    OP_CLASSIFY_FINISH
  } operation_t;

  bit op_busy = 0;
  operation_t op_code;
  string op_name;
  int op_a;
  int op_b;
  int op_c;
  int op_d;
  int op_e;
  logic [63:0] op_word;
  logic [31:0] op_status;
  logic [31:0] op_value;

  initial begin
    forever begin
      wait (op_busy);
      case (op_code)
        OP_TABLE_WRITE: table_write_body(op_a, op_word);
        OP_WINDOW_READ: window_read_body(3'(op_a), op_b, op_word, op_status);
        OP_WINDOW_EXPECT: window_expect_body(3'(op_a), op_b, op_word, op_name);
        OP_CHECK_CASE: check_case_body(op_name, op_a[0], op_b, op_value);
        OP_CLASSIFY_BEGIN: classify_begin_body(op_name, op_a, op_b, op_value, op_c, op_d[0], op_e);
        OP_CLASSIFY_FINISH: classify_finish_body(op_name, op_a);
        default: fail("unknown operation");
      endcase
      op_busy = 0;
    end
  end

  task automatic operate(operation_t code);
    op_code = code;
    op_busy = 1;
    wait (!op_busy);
  endtask

  task automatic table_write(int node, logic [63:0] word);
    op_a = node;
    op_word = word;
    operate(OP_TABLE_WRITE);
  endtask

  task automatic window_read(logic [2:0] memory, int address, output logic [63:0] word, output logic [31:0] status);
    op_a = int'(memory);
    op_b = address;
    operate(OP_WINDOW_READ);
    word = op_word;
    status = op_status;
  endtask

  task automatic window_expect(logic [2:0] memory, int address, logic [63:0] want, string what);
    op_a = int'(memory);
    op_b = address;
    op_word = want;
    op_name = what;
    operate(OP_WINDOW_EXPECT);
  endtask

  task automatic check_case(string name, bit either_parity, output int parity, input logic [31:0] flags_extra = 0);
    op_name = name;
    op_a = int'(either_parity);
    op_value = flags_extra;
    operate(OP_CHECK_CASE);
    parity = op_b;
  endtask

  task automatic classify_begin(string name, int gaps = 0, int stop_after = COLLECTION,
                                logic [31:0] control = CONTROL_START | CONTROL_TABLE_LOADED,
                                int sync_extra = NONE, bit window_first = 0, int watch = NONE);
    op_name = name;
    op_a = gaps;
    op_b = stop_after;
    op_value = control;
    op_c = sync_extra;
    op_d = int'(window_first);
    op_e = watch;
    operate(OP_CLASSIFY_BEGIN);
  endtask

  task automatic classify_finish(string name, int watch = NONE);
    op_name = name;
    op_a = watch;
    operate(OP_CLASSIFY_FINISH);
  endtask

  task automatic classify(string name, output int parity);
    classify_begin(name);
    classify_finish(name);
    check_case(name, 0, parity);
  endtask

  // Power-up

  // Both resets from time zero at the minimum length; nothing is judged before they have acted.
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int k = 0; k < HISTORY; k++) history_reset_n[k] = 1'b0;
    east_armed = 1;
    ports_judged = 1;
    ring_wait(4);
  endtask

  // Register map as the interface gives it. Writable bits hold what is written, command bits act on a
  // write and read 0, and every other bit keeps its value.
  localparam int MAP_SIZE = 32;
  localparam int MAP_CONTROL = 1;
  localparam int MAP_STATUS = 2;
  localparam int MAP_ENV_SHIFT = 3;
  localparam int MAP_LINE_GUARD = 7;
  localparam int MAP_CLASS = 9;
  localparam int MAP_WIN_ADDR = 27;
  localparam int MAP_WIN_DATA_HI = 28;
  localparam int MAP_WIN_DATA_LO = 29;
  localparam int MAP_WIN_STATUS = 31;

  string map_name[MAP_SIZE] = '{
    "ID", "CONTROL", "STATUS", "ENV_SHIFT", "AMP_SCALE", "PHASE_STEP", "FIT_CONFIG", "LINE_GUARD", "PHASE_DELAY",
    "CLASS", "CYCLES", "FEATURE0", "FEATURE1", "FEATURE2", "FEATURE3", "FEATURE4", "FEATURE5", "FEATURE6",
    "FEATURE7", "FEATURE8", "FEATURE9", "FEATURE10", "FEATURE11", "FEATURE12", "FEATURE13", "RING_RADII", "FLAGS",
    "WIN_ADDR", "WIN_DATA_HI", "WIN_DATA_LO", "WIN_CMD", "WIN_STATUS"};

  logic [15:0] map_address[MAP_SIZE] = '{
    16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0008,
    16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0016, 16'h0017, 16'h0018,
    16'h0019, 16'h001A, 16'h001B, 16'h001C, 16'h001D, 16'h001E, 16'h001F, 16'h0020, 16'h0021,
    16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034};

  logic [31:0] map_reset[MAP_SIZE] = '{
    32'h4B41_4D43, 32'h0, 32'h0, 32'h20, 32'h400, 32'h0, 32'h48, 32'h2, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  logic [31:0] map_writable[MAP_SIZE] = '{
    32'h0, 32'h2, 32'h0, 32'h3F, 32'hFFF, 32'hFFFF, 32'h7F, 32'hFF, 32'h3F,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h7FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0};

  logic [31:0] map_command[MAP_SIZE] = '{
    32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h3, 32'h0};

  // What each register must read now
  logic [31:0] map_value[MAP_SIZE];
  int map_size = MAP_SIZE;
  int word_bits = 32;

  task automatic map_check_all(string when);
    logic [31:0] got;
    for (int index = 0; index < map_size; index++) begin
      reg_read(map_address[index], got);
      check_word({map_name[index], " ", when}, got, map_value[index]);
    end
  endtask

  task automatic check_reset_values();
    for (int index = 0; index < map_size; index++) map_value[index] = map_reset[index];
    map_check_all("after reset");
  endtask

  // Command bits are left out of every pattern, so no pattern starts a classification or a window command.
  task automatic map_write(int index, logic [31:0] pattern);
    logic [31:0] data;
    data = pattern & ~map_command[index];
    reg_write(map_address[index], data);
    map_value[index] = (map_value[index] & ~map_writable[index]) | (data & map_writable[index]);
  endtask

  task automatic map_write_check(int index, logic [31:0] pattern, string what);
    logic [31:0] got;
    map_write(index, pattern);
    reg_read(map_address[index], got);
    check_word($sformatf("%s after writing 0x%08h (%s)", map_name[index], pattern & ~map_command[index], what), got,
               map_value[index]);
  endtask

  // All ones, all zeros, a walking one over the word and a walking zero over the writable bits; a
  // register without writable or command bits takes alternating bits instead of the walk.
  task automatic map_patterns(int index);
    map_write_check(index, '1, "all ones");
    map_write_check(index, '0, "all zeros");
    if (map_writable[index] == 0 && map_command[index] == 0) begin
      map_write_check(index, 32'hAAAA_AAAA, "alternating bits");
      map_write_check(index, 32'h5555_5555, "alternating bits");
      return;
    end
    for (int position = 0; position < word_bits; position++)
      map_write_check(index, 32'h1 << position, "walking one");
    for (int position = 0; position < word_bits; position++)
      if (map_writable[index][position]) map_write_check(index, ~(32'h1 << position), "walking zero");
  endtask

  // Runs

  // Workload: table load, one QPSK classification on a continuous stream, figures
  task automatic run_workload();
    int parity;
    bit done;
    logic [31:0] status;
    logic [31:0] cycles_register;
    longint collection_cycles;

    check_reset_values();

    write_tree("tree", NODES);
    foreach (table_check_nodes[k]) begin
      int node;
      node = table_check_nodes[k];
      window_expect(MEM_TREE, node, tree_file[node + 1], $sformatf("tree node %0d read back", node));
    end
    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);
    reg_expect(REG_CONTROL, CONTROL_TABLE_LOADED, "CONTROL with TABLE_LOADED");

    load_case("qpsk_r32");
    if (!case_loaded) return;
    write_config();
    stream_start(1 << 30, 0);
    core_wait(3 * FFT_POINTS + 17);

    measure_on = 1;
    write_start();
    status_read(status);
    if (status[STATUS_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%02h after START", status));
    wait_done(4000, done);
    measure_on = 0;
    if (!done) begin
      fail($sformatf("no DONE, STATUS 0x%02h", last_status));
      return;
    end

    check_case("qpsk_r32", 1, parity);
    reg_read(REG_CYCLES, cycles_register);
    if (longint'(cycles_register) > done_cycle_high - start_cycle + 8
        || longint'(cycles_register) < done_cycle_low - start_cycle - 150)
      fail($sformatf("CYCLES %0d outside the bench's measurement %0d to %0d", cycles_register,
                     done_cycle_low - start_cycle, done_cycle_high - start_cycle));
    collection_cycles = measure_last_cycle - measure_first_cycle + 1;
    $display("FIGURE classify_cycles %0d", cycles_register);
    $display("FIGURE frame_interval_cycles %0d", frame_interval_max);
    $display("FIGURE samples_per_kcycle %0d", measured_samples * 1000 / collection_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
    if (latency_cycles != 3) fail($sformatf("west-in to east-out latency %0d cycles", latency_cycles));
    $display("start to DONE seen by the bench: %0d to %0d cycles", done_cycle_low - start_cycle,
             done_cycle_high - start_cycle);

    check_memories(parity, 4);
    stream_stop = stream_index;
  endtask

  int table_check_nodes[5] = '{0, 1, 2, 33, 63};

  // R1, F3 and F5: symbol rates, roll-offs and carrier offsets, a weak line at roll-off 0.2, and rates
  // above half the sample rate. 8psk_r136 folds at a -3 dB width of exactly 128 from the even start,
  // while qpsk_r136_a50 stays at or below the fold threshold and reports its alias.
  task automatic run_rates();
    int parity;
    write_tree("tree", 0);
    classify("qpsk_r24", parity);
    classify("8psk_r48", parity);
    classify("16apsk_r40", parity);
    classify("qpsk_r64_a20", parity);
    classify("qpsk_r160", parity);
    classify("qpsk_r160_a20", parity);
    classify("8psk_r136", parity);
    classify("qpsk_r136_a50", parity);
  endtask

  // The same cases with every collection beginning on stimulus frame 1. Some rounding faults in the
  // FFT reach a result register at one start parity only, such as a twiddle correction bit after
  // butterfly 1 that moves LINE_STRENGTH of qpsk_r160 at an odd start alone.
  task automatic run_rates_odd();
    start_frame = 1;
    run_rates();
  endtask

  // R3 and R5: one-bin input with exact histogram counts, a full-scale tone, a weak signal
  task automatic run_levels();
    int parity;
    write_tree("tree", 0);

    classify("constant", parity);
    check_memories(0, 4, 1);

    classify("tone_fs", parity);
    if (results[16][2:1] == 2'b00) fail("full-scale tone set no saturation flag");

    classify("qpsk_m20", parity);
    if (results[16][2:1] != 2'b00) fail("-20 dBFS signal set a saturation flag");
  endtask

  // R4 and F4: QPSK against 8PSK, with a carrier offset, with and without the phase ramp or delay
  task automatic run_phase();
    int parity;
    logic [31:0] harm8_clean;
    write_tree("tree", 0);
    classify("qpsk_r32", parity);
    classify("8psk_r32", parity);
    harm8_clean = results[13];
    classify("8psk_o3", parity);
    if (results[13] * 2 > harm8_clean) fail("an offset of three bins left HARM_8 above half its clean value");
    classify("8psk_o3_ramp", parity);
    if (results[13] * 2 < harm8_clean) fail("the phase ramp did not restore HARM_8");

    // F4: an offset of 0.3125 bin without a ramp, then PHASE_DELAY at one symbol
    classify("8psk_drift", parity);
    if (results[13] * 2 > harm8_clean) fail("an offset of 0.3125 bin left HARM_8 above half its clean value");
    classify("8psk_drift_delay", parity);
    if (results[13] * 2 < harm8_clean) fail("PHASE_DELAY did not restore HARM_8");
  endtask

  // R6 and R12: grid restart while idle, off-grid sync mid-collection, valid gaps, the drain,
  // refused window command and start, a configuration write mid-collection, reads during the copy
  task automatic run_stream();
    int parity;
    logic [31:0] status;
    logic [63:0] word;
    write_tree("tree", 0);

    // An off-grid sync while idle restarts the grid; out_frame follows it.
    load_case("qpsk_r24");
    sync_extra_at = 300;
    sync_restarts = 1;
    stream_start(300 + 3 * FFT_POINTS, 10);
    stream_wait_end(10000);
    sync_extra_at = NONE;
    sync_restarts = 0;

    classify_begin("qpsk_r24", 0, COLLECTION, CONTROL_START | CONTROL_TABLE_LOADED, 40 * FFT_POINTS + 77, 0, 1);
    core_wait(6000);

    reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd1});
    reg_write(REG_WIN_CMD, 32'h1);
    window_wait(status);
    if (status[2] !== 1'b1) fail($sformatf("window command during a classification: WIN_STATUS 0x%0h", status));
    status_expect(32'h41, 32'h51, "STATUS after a refused window command");

    reg_write(REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED);
    status_expect(32'h11, 32'h13, "STATUS after START while busy");
    reg_write(REG_ENV_SHIFT, 32'd7);

    classify_finish("qpsk_r24", 1);
    check_case("qpsk_r24", 0, parity, 32'h8);
    status_expect(32'h52, 32'h77, "STATUS after the classification");
    reg_expect(REG_ENV_SHIFT, 32'd7, "ENV_SHIFT written mid-classification");

    window_read(MEM_TREE, 1, word, status);
    if (status[2:1] !== 2'b01 || word !== tree_file[2]) fail("window read after a refused command");
    status_expect(32'h0, 32'h40, "WIN_ERROR after a good window command");

    // Random gaps in in_valid, a quarter of the cycles, but none among the last 16 samples
    gap_free_tail = 16;
    classify_begin("8psk_r48", 25);
    classify_finish("8psk_r48");
    check_case("8psk_r48", 0, parity);
    gap_free_tail = 0;

    // One gap right before the last sample of the collection
    gap_at = COLLECTION - 1;
    gapped = 0;
    classify_begin("qpsk_r32");
    classify_finish("qpsk_r32");
    check_case("qpsk_r32", 0, parity);
    gap_at = NONE;
  endtask

  // Register map, window rules, sticky status bits, and a start issued right behind a window read
  task automatic run_regs();
    int parity;
    logic [31:0] status;
    logic [31:0] unused;
    logic [63:0] word;
    logic [15:0] unused_addresses[$];
    bit listed;

    check_reset_values();
    for (int index = 0; index < map_size; index++) map_patterns(index);

    // Every writable register takes a value of its own, in address order and then in reverse, so that a
    // write landing on a second register shows whichever of the two is written first.
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < map_size; step++) begin
        int index;
        index = (pass == 0) ? step : map_size - 1 - step;
        if (map_writable[index] != 0) map_write(index, $urandom);
      end
      map_check_all(pass == 0 ? "after writes in address order" : "after writes in reverse order");
    end

    // Unused addresses read 0 and ignore writes, all ones included
    for (int address = 0; address < 64; address++) begin
      listed = 0;
      for (int index = 0; index < map_size; index++) if (map_address[index] == 16'(address)) listed = 1;
      if (!listed) unused_addresses.push_back(16'(address));
    end
    unused_addresses.push_back(16'h0040);
    unused_addresses.push_back(16'h0100);
    unused_addresses.push_back(16'h1001);
    unused_addresses.push_back(16'h8033);
    unused_addresses.push_back(16'hFFFF);
    foreach (unused_addresses[k]) begin
      reg_write(unused_addresses[k], '1);
      reg_expect(unused_addresses[k], 32'h0, $sformatf("unused address 0x%04h", unused_addresses[k]));
    end
    map_check_all("after writes to unused addresses");

    // Other nodes' packets pass unchanged and touch nothing here.
    map_write(MAP_LINE_GUARD, 32'hFF);
    ring_access(1'b1, 4'h2, REG_LINE_GUARD, 32'h0000_0011, unused);
    ring_access(1'b1, 4'h0, REG_LINE_GUARD, 32'h0000_0022, unused);
    ring_access(1'b0, 4'hF, REG_ID, 32'h1234_5678, unused);
    if (unused !== 32'h1234_5678) fail("read for node 15 was answered");
    reg_expect(REG_LINE_GUARD, 32'hFF, "LINE_GUARD after other nodes' writes");

    // Window: tree nodes written and read back, refused commands
    for (int node = 0; node < scratch_nodes; node++) begin
      word = {$urandom, $urandom};
      table_write(node * 5 + 3, word);
      table_now[node] = word;
    end
    for (int node = 0; node < scratch_nodes; node++)
      window_expect(MEM_TREE, node * 5 + 3, table_now[node], $sformatf("tree node %0d", node * 5 + 3));

    foreach (bad_window[k]) begin
      reg_write(REG_WIN_ADDR, bad_window[k][31:0]);
      reg_write(REG_WIN_CMD, bad_window[k][63:32]);
      window_wait(status);
      if (status[2] !== 1'b1) fail($sformatf("window command 0x%0h on 0x%03h not refused", bad_window[k][63:32],
                                             bad_window[k][31:0]));
      status_expect(32'h40, 32'h40, "WIN_ERROR in STATUS");
    end
    reg_expect(REG_WIN_CMD, 32'h0, "WIN_CMD reads 0");

    // Writes clear no status bit.
    reg_write(REG_STATUS, '1);
    reg_write(REG_WIN_STATUS, '1);
    reg_write(REG_STATUS, '0);
    reg_write(REG_WIN_STATUS, '0);
    reg_expect(REG_WIN_STATUS, 32'h6, "WIN_STATUS after writes to the status registers");
    reg_expect(REG_STATUS, 32'h40, "STATUS after writes to the status registers");

    // A classification that waits for samples. A refused START still writes TABLE_LOADED, configuration
    // reads back at once, a window command is refused at once, the results stay, and the sticky bits
    // survive writes and a core reset.
    window_expect(MEM_TREE, 3, table_now[0], "tree node 3 before a classification");
    map_value[MAP_WIN_ADDR] = {21'd0, MEM_TREE, 8'd3};
    map_value[MAP_WIN_DATA_HI] = table_now[0][63:32];
    map_value[MAP_WIN_DATA_LO] = table_now[0][31:0];
    map_value[MAP_WIN_STATUS] = 32'h2;
    reg_write(REG_CONTROL, CONTROL_START);
    status_expect(32'h1, 32'h7F, "STATUS after START with no samples");
    reg_write(REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED);
    map_value[MAP_CONTROL] = CONTROL_TABLE_LOADED;
    map_write_check(MAP_ENV_SHIFT, 32'd7, "during a classification");
    reg_write(REG_WIN_CMD, 32'h1);
    map_value[MAP_WIN_STATUS] = 32'h6;
    map_value[MAP_STATUS] = 32'h51;
    reg_write(REG_STATUS, '1);
    reg_write(REG_STATUS, '0);
    map_check_all("during a classification");

    core_reset_pulse();
    core_released();
    ring_wait(3);
    map_value[MAP_STATUS] = 32'h54;
    reg_write(REG_STATUS, '1);
    reg_write(REG_STATUS, '0);
    map_check_all("after a core reset ended a classification");

    // Start right behind a window read; the result registers keep their values until the results arrive.
    write_tree("tree", 0);
    classify_begin("qpsk_r32", 0, COLLECTION, CONTROL_START | CONTROL_TABLE_LOADED, NONE, 1);
    reg_read(REG_WIN_STATUS, status);
    if (status[2:0] !== 3'b010) fail($sformatf("window read before START: WIN_STATUS 0x%0h", status));
    reg_read(REG_WIN_DATA_HI, word[63:32]);
    reg_read(REG_WIN_DATA_LO, word[31:0]);
    if (word !== tree_file[6]) fail($sformatf("window read before START returned 0x%016h", word));
    status_expect(32'h1, 32'h7F, "STATUS during a classification");
    for (int index = MAP_CLASS; index < MAP_WIN_ADDR; index++)
      reg_expect(map_address[index], map_reset[index], {map_name[index], " during the first classification"});
    classify_finish("qpsk_r32");
    check_case("qpsk_r32", 0, parity);
    reg_write(REG_STATUS, '0);
    status_expect(32'h2, 32'h7F, "STATUS after a write once DONE");

    // A ring reset returns every register, results included, to its reset value.
    ring_reset_pulse();
    ring_released();
    check_reset_values();
  endtask

  // command in bits 63:32, WIN_ADDR in bits 31:0
  logic [63:0] bad_window[4] = '{{32'h2, 32'h105}, {32'h2, 32'h4FF}, {32'h1, 32'h500}, {32'h1, 32'h700}};

  // R16: a looping table, a bad feature index, a walk before TABLE_LOADED
  task automatic run_tree_errors();
    int parity;
    write_tree("loop", 0);
    classify("qpsk_r32_loop", parity);
    check_tree_error("looping table");

    write_tree("badindex", 0);
    classify("qpsk_r32_badindex", parity);
    check_tree_error("bad feature index");

    write_tree("tree", 0);
    reg_write(REG_CONTROL, 32'h0);
    classify_begin("qpsk_r32_unloaded", 0, COLLECTION, CONTROL_START);
    classify_finish("qpsk_r32_unloaded");
    check_case("qpsk_r32_unloaded", 0, parity);
    check_tree_error("walk before TABLE_LOADED");
  endtask

  task automatic check_tree_error(string what);
    if (results[0][7:0] !== 8'hFF || results[0][15] !== 1'b1 || results[16][0] !== 1'b1)
      fail($sformatf("%s: CLASS 0x%04h FLAGS 0x%0h", what, results[0], results[16]));
  endtask

  // Runs on the RTL built at 128 points
  task automatic show_band(string name);
    $display("case %s: TOTAL_POWER 0x%08h CENTRE %0d BANDWIDTH %0d WIDTH_3DB %0d ROLLOFF %0d", name, results[1],
             $signed(results[2]), results[3], results[4], results[5]);
    $display("case %s: RATE_BIN %0d LINE_STRENGTH %0d", name, results[6], results[7]);
  endtask

  // Spectral estimator over the 128 words: a tone on bin 5 in noise, then a QPSK line at bin 16
  task automatic run_spectral_128();
    int parity;
    write_tree("leaf", 0);
    classify("p128_tone", parity);
    show_band("p128_tone");
    check_memories(parity, 8);
    classify("p128_qpsk_r16", parity);
    show_band("p128_qpsk_r16");
  endtask

  // Line search from bins 0 and 1, whose side bins -2 and -1 sit at addresses 126 and 127. A constant
  // input leaves the envelope spectrum with its DC term and the window's side bins alone.
  task automatic run_line_128();
    int parity;
    write_tree("leaf", 0);
    classify("p128_constant", parity);
    show_band("p128_constant");
    if (results[6] !== 32'd0 || results[7] !== 32'hFFFF)
      fail($sformatf("LINE_GUARD 0: RATE_BIN %0d LINE_STRENGTH %0d, the DC term is a line of strength 65535",
                     results[6], results[7]));
    classify("p128_constant_g1", parity);
    show_band("p128_constant_g1");
    if (results[6] !== 32'd1) fail($sformatf("LINE_GUARD 1: RATE_BIN %0d, bin 1 is the line", results[6]));
  endtask

  // Ring resets: mid-packet, leaving reset mid-packet, in each cycle of the start and window-write
  // transfers, mid-classification
  int cut_bytes[4] = '{3, 4, 5, 6};
  real cut_offsets[5] = '{1.0, 2.0, 4.0, 8.0, 16.0};

  task automatic run_reset_ring();
    logic [31:0] status;
    logic [31:0] unused;
    int parity;
    int accepted;
    int dropped;
    int whole_before;
    int cut_before;
    int whole_seen;
    int cut_seen;
    int old_seen;
    int new_seen;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;

    // Reset in the middle of a packet addressed past the block, then a clean access in the first
    // cycle out of reset
    fork
      ring_access(1'b1, 4'h3, 16'h0007, 32'hDEAD_BEEF, unused, 0);
      begin
        wait (ring_byte == 3);
        #1;
        ring_reset_pulse();
      end
    join
    ring_released();
    reg_expect(REG_ID, BLOCK_ID, "ID in the first cycle after a ring reset");
    reg_expect(REG_LINE_GUARD, 32'd2, "LINE_GUARD after a ring reset");

    // Release in the middle of a packet for this block: neither forwarded nor acted on
    ring_rst_n = 1'b0;
    ring_wait(7);
    fork
      ring_access(1'b1, RING_NODE, REG_LINE_GUARD, 32'h77, unused, 0);
      begin
        wait (ring_byte == 2);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    if (ring_forwarded != 0) fail($sformatf("%0d bytes of a packet cut by the release were forwarded", ring_forwarded));
    reg_expect(REG_LINE_GUARD, 32'd2, "LINE_GUARD after a packet cut by the release");

    // Packet one edge early
    // Its command byte is sampled on the second edge after the release, the last one in reset, and
    // ring_in_valid stays high from there, so the whole packet is ignored.
    ring_reset_pulse();
    wait (ring_rst_n === 1'b1 && ring_edges_out >= 1);
    ring_access(1'b1, RING_NODE, REG_LINE_GUARD, 32'h55, unused, 0);
    if (ring_forwarded != 0)
      fail($sformatf("%0d bytes of a packet one edge before the first cycle out of reset were forwarded",
                     ring_forwarded));
    reg_expect(REG_LINE_GUARD, 32'd2, "LINE_GUARD after a write one edge before the first cycle out of reset");

    // Ring reset a few ns before the edge on which the next node takes byte 4, 5, 6 or 7 of a forwarded
    // packet. The next node must see the whole packet or a cut one, and the outputs change only on edges.
    whole_seen = 0;
    cut_seen = 0;
    foreach (cut_bytes[b]) begin
      foreach (cut_offsets[o]) begin
        ring_wait(1);
        whole_before = next_whole;
        cut_before = next_cut;
        fork
          ring_access(1'b1, 4'h3, 16'(16 * b + o), $urandom, unused, 0);
          begin
            // Byte k is driven on a falling edge and taken by the next node 75 ns later.
            wait (ring_byte == cut_bytes[b]);
            #(3.0 * RING_HALF_NS - cut_offsets[o]);
            ring_rst_n = 1'b0;
            #(RESET_NS);
            ring_release();
          end
        join
        whole_seen += next_whole - whole_before;
        cut_seen += next_cut - cut_before;
        ring_released();
        reg_expect(REG_ID, BLOCK_ID, "ID after a ring reset inside a forwarded packet");
      end
    end
    $display("ring reset inside a forwarded packet: next node took %0d whole, %0d cut", whole_seen, cut_seen);
    if (whole_seen + cut_seen != $size(cut_bytes) * $size(cut_offsets))
      fail("the next node did not see one run for each packet of the sweep");
    if (whole_seen == 0 || cut_seen == 0) fail("the reset sweep did not cross the packet's end");

    // Each cycle of the start transfer. No samples are played, so an accepted start waits
    // for its first frame and a core reset ends it.
    write_tree("tree", 0);
    accepted = 0;
    dropped = 0;
    for (int delay = 0; delay < sweep_cycles; delay++) begin
      fork
        ring_access(1'b1, RING_NODE, REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED, unused, 0);
        begin
          wait (ring_byte == 6);
          core_wait(delay);
          ring_reset_pulse();
        end
      join
      ring_wait(3);
      status_read(status);
      if (status[STATUS_BUSY] === 1'b1) begin
        accepted++;
        reg_expect(REG_CONTROL, 32'h0, "CONTROL after a ring reset");
        reg_expect(REG_ENV_SHIFT, 32'd32, "ENV_SHIFT after a ring reset");
        reg_write(REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED);
        status_expect(32'h11, 32'h13, $sformatf("START while busy, ring reset %0d cycles into the start", delay));
      end else begin
        dropped++;
        ring_wait(8);
        status_expect(32'h0, 32'h3, $sformatf("late start after ring reset %0d cycles into the start", delay));
        reg_write(REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED);
        status_expect(32'h1, 32'h13, $sformatf("START after a dropped one, delay %0d", delay));
      end
      core_reset_pulse();
      ring_wait(3);
      status_expect(32'h4, 32'h7, $sformatf("STATUS after aborting, delay %0d", delay));
    end
    $display("ring reset in the start transfer: %0d accepted, %0d dropped", accepted, dropped);
    if (accepted == 0 || dropped == 0) fail("the reset sweep did not cross the start transfer");

    // Each cycle of a window write: the node is old or new, never torn
    old_word = 64'h0123_4567_89AB_CDEF;
    table_write(40, old_word);
    old_seen = 0;
    new_seen = 0;
    for (int delay = 0; delay < sweep_cycles; delay++) begin
      new_word = {$urandom, $urandom};
      reg_write(REG_WIN_DATA_HI, new_word[63:32]);
      reg_write(REG_WIN_DATA_LO, new_word[31:0]);
      reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd40});
      fork
        ring_access(1'b1, RING_NODE, REG_WIN_CMD, 32'h2, unused, 0);
        begin
          wait (ring_byte == 6);
          core_wait(delay);
          ring_reset_pulse();
        end
      join
      ring_wait(3);
      window_read(MEM_TREE, 40, word, status);
      if (status[2:1] !== 2'b01) fail($sformatf("window read after a ring reset ended with 0x%0h", status));
      if (word === old_word) old_seen++;
      else if (word === new_word) begin
        new_seen++;
        old_word = new_word;
      end else fail($sformatf("node torn by a ring reset %0d cycles into its write: 0x%016h", delay, word));
    end
    $display("ring reset in a window write: %0d kept, %0d written", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0) fail("the reset sweep did not cross the window write");

    // Mid-classification: finished, then discarded
    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);
    classify_begin("qpsk_r32");
    core_wait(10000);
    ring_reset_pulse();
    ring_released();
    status_expect(32'h1, 32'h0B, "STATUS in the first cycle after a ring reset mid-classification");
    reg_expect(REG_ENV_SHIFT, 32'd32, "ENV_SHIFT after a ring reset mid-classification");
    for (int poll = 0; poll < 4000; poll++) begin
      status_read(status);
      if (status[STATUS_BUSY] !== 1'b1) break;
    end
    if (status[5:0] !== 6'b100000) fail($sformatf("STATUS 0x%02h after a discarded classification", status));
    reg_expect(REG_CLASS, 32'h0, "CLASS after a discarded classification");
    reg_expect(REG_FEATURE0, 32'h0, "FEATURE0 after a discarded classification");

    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);
    classify("8psk_r48", parity);
    status_expect(32'h2, 32'h27, "STATUS after a clean classification");
  endtask

  // Core resets: across ring traffic, a long one with refused requests, mid-collection, in each
  // cycle of a window write, and both resets together
  task automatic run_reset_core();
    logic [31:0] status;
    logic [31:0] unused;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    int parity;
    int old_seen;
    int new_seen;

    write_tree("tree", 0);
    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);

    // The ring keeps forwarding and answering
    fork
      for (int k = 0; k < scratch_nodes / 2; k++) reg_expect(REG_ID, BLOCK_ID, "ID read across a core reset");
      begin
        ring_wait(10);
        core_reset_pulse();
      end
    join

    // A long core reset: the ring answers for the core and refuses
    rst_n = 1'b0;
    grid_known = 0;
    ring_wait(3);
    status_expect(32'h8, 32'hB, "STATUS in core reset");
    reg_write(REG_CONTROL, CONTROL_START | CONTROL_TABLE_LOADED);
    status_expect(32'h18, 32'h1B, "STATUS after START in core reset");
    reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd2});
    reg_write(REG_WIN_CMD, 32'h1);
    window_wait(status);
    core_release();
    core_released();
    write_start();
    status_expect(32'h1, 32'h13, "START in the first cycle after a core reset");
    core_reset_pulse();
    ring_wait(3);
    status_expect(32'h4, 32'hF, "STATUS after aborting a waiting classification");
    window_expect(MEM_TREE, 2, tree_file[3], "tree node 2 after core resets");

    // Mid-collection, with samples flowing through the reset
    classify_begin("qpsk_r32");
    core_wait(12000);
    core_reset_pulse();
    core_released();
    status_expect(32'h4, 32'h7, "STATUS in the first cycle after a core reset mid-collection");
    stream_stop = (stream_index / FFT_POINTS + 1) * FFT_POINTS;
    classify("8psk_r48", parity);
    status_expect(32'h2, 32'h7, "STATUS after the next classification");

    // Each cycle of a window write; the table survives every reset
    old_word = 64'hFEDC_BA98_7654_3210;
    table_write(40, old_word);
    old_seen = 0;
    new_seen = 0;
    for (int delay = 0; delay < sweep_cycles; delay++) begin
      new_word = {$urandom, $urandom};
      reg_write(REG_WIN_DATA_HI, new_word[63:32]);
      reg_write(REG_WIN_DATA_LO, new_word[31:0]);
      reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd40});
      fork
        ring_access(1'b1, RING_NODE, REG_WIN_CMD, 32'h2, unused);
        begin
          wait (ring_byte == 6);
          core_wait(delay);
          core_reset_pulse();
        end
      join
      window_read(MEM_TREE, 40, word, status);
      if (status[2:1] !== 2'b01) fail($sformatf("window read after a core reset ended with 0x%0h", status));
      if (word === old_word) old_seen++;
      else if (word === new_word) begin
        new_seen++;
        old_word = new_word;
      end else fail($sformatf("node torn by a core reset %0d cycles into its write: 0x%016h", delay, word));
    end
    $display("core reset in a window write: %0d kept, %0d written", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0) fail("the reset sweep did not cross the window write");
    for (int node = 0; node < int'(tree_file[0]); node++)
      window_expect(MEM_TREE, node, tree_file[node + 1], $sformatf("tree node %0d after core resets", node));

    // Core reset pin 2 ns before a clk edge in each core cycle of a window write to node 20, with samples
    // flowing east. Afterwards every node of the table is the one written, and node 20 is old or new.
    write_tree("tree", NODES);
    old_word = table_now[20];
    old_seen = 0;
    new_seen = 0;
    stream_start(1 << 30, 0);
    for (int delay = 0; delay < edge_cycles; delay++) begin
      new_word = {$urandom, $urandom};
      reg_write(REG_WIN_DATA_HI, new_word[63:32]);
      reg_write(REG_WIN_DATA_LO, new_word[31:0]);
      reg_write(REG_WIN_ADDR, {21'd0, MEM_TREE, 8'd20});
      fork
        ring_access(1'b1, RING_NODE, REG_WIN_CMD, 32'h2, unused);
        begin
          wait (ring_byte == 6);
          repeat (delay + 1) @(posedge clk);
          #(period_ns - 2.0);
          rst_n = 1'b0;
          grid_known = 0;
          #(RESET_NS);
          core_release();
        end
      join
      window_read(MEM_TREE, 20, word, status);
      if (status[2:1] !== 2'b01) fail($sformatf("window read after a core reset ended with 0x%0h", status));
      if (word === old_word) old_seen++;
      else if (word === new_word) begin
        new_seen++;
        old_word = new_word;
      end else fail($sformatf("node 20 torn by a core reset %0d cycles into its write: 0x%016h", delay, word));
    end
    stream_stop = stream_index;
    $display("core reset 2 ns before an edge in a window write: %0d kept, %0d written", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0) fail("the edge sweep did not cross the window write");
    table_now[20] = old_word;
    for (int node = 0; node < table_nodes; node++)
      window_expect(MEM_TREE, node, table_now[node], $sformatf("tree node %0d after the edge sweep", node));
    table_write(20, tree_file[21]);

    // Both resets together, mid-classification and mid-packet
    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);
    classify_begin("qpsk_r32");
    core_wait(9000);
    fork
      ring_access(1'b0, RING_NODE, REG_ID, 32'h0, unused, 0);
      begin
        wait (ring_byte == 3);
        #1;
        fork
          core_reset_pulse();
          ring_reset_pulse();
        join
      end
    join
    core_released();
    ring_released();
    status_expect(32'h0, 32'h3, "STATUS in the first cycle after both resets");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after both resets");
    stream_stop = (stream_index / FFT_POINTS + 1) * FFT_POINTS;
    reg_write(REG_CONTROL, CONTROL_TABLE_LOADED);
    classify("16apsk_r40", parity);
  endtask

  // R11: a core reset at points across the results copy; the ring holds the whole old set or the
  // whole new one, as the same case gave without a reset
  int copy_offsets[8] = '{-10, 9, 10, 11, 12, 13, 14, 40};

  task automatic run_results_copy();
    string names[2] = '{"qpsk_r32", "8psk_r48"};
    logic [31:0] cycles_of[2];
    logic [31:0] old_results[RESULTS];
    logic [31:0] reference[2][RESULTS];
    logic [31:0] status;
    int parity;
    bit same_new;
    int old_count;
    int new_count;
    int holding;
    bit same_old;

    write_tree("tree", 0);
    for (int k = 0; k < memory_count / 2; k++) begin
      classify(names[k], parity);
      reg_read(REG_CYCLES, cycles_of[k]);
      reference[k] = results;
    end
    old_results = results;
    old_count = 0;
    new_count = 0;
    holding = 1;

    // Each trial runs the case that the ring does not hold, so old and new always differ.
    foreach (copy_offsets[trial]) begin
      int which;
      which = 1 - holding;
      classify_begin(names[which]);
      while (cycle < start_cycle + longint'(cycles_of[which]) + copy_offsets[trial]) @(negedge clk);
      core_reset_pulse();
      ring_wait(3);
      status_read(status);
      read_results();
      same_old = 1;
      same_new = 1;
      for (int k = 0; k < result_count; k++) begin
        if (results[k] !== old_results[k]) same_old = 0;
        if (results[k] !== reference[which][k]) same_new = 0;
      end
      if (same_new) begin
        new_count++;
        holding = which;
        if (status[2:1] !== 2'b01) fail($sformatf("new results, STATUS 0x%02h", status));
        old_results = results;
      end else if (same_old) begin
        old_count++;
        if (status[2:1] !== 2'b10) fail($sformatf("old results, STATUS 0x%02h", status));
      end else begin
        fail($sformatf("results mixed by a core reset %0d cycles after the expected done", copy_offsets[trial]));
      end
      $display("core reset at done %0d cycles: %s results, STATUS 0x%02h", copy_offsets[trial],
               same_old ? "old" : "new", status);
    end
    if (old_count == 0 || new_count == 0) fail("the reset sweep did not cross the results copy");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "rates": run_rates();
      "rates_odd": run_rates_odd();
      "levels": run_levels();
      "phase": run_phase();
      "stream": run_stream();
      "regs": run_regs();
      "tree_errors": run_tree_errors();
      "reset_ring": run_reset_ring();
      "reset_core": run_reset_core();
      "results_copy": run_results_copy();
      "spectral_128": run_spectral_128();
      "line_128": run_line_128();
      default: fail({"unknown test ", name});
    endcase
  endtask

`ifdef RANDOM_SPECTRA
  // Both spectrum macros power up with random words, where the kit's model in a two-state simulator
  // starts from zeros. At 128 points the accumulator never writes words 128 to 255, and a unit that reads
  // them then gives a wrong result. The model's array is reached by name, so this is for the RTL build alone.
  initial begin
    for (int address = 0; address < 256; address++) begin
      dut.u_accum.u_spec_power.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
      dut.u_accum.u_spec_env.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = $urandom;
    end
  end
`endif

  // Watchdog, in simulated time
  real watchdog_ns = 8.0e6;

  initial begin
    #1;
    forever begin
      #(watchdog_ns);
      $display("ERROR watchdog: run %s still going at %0.1f ns", test_name, $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    void'($value$plusargs("max_errors=%d", max_errors));
    if (test_name == "spectral_128" || test_name == "line_128") begin
      if (FFT_POINTS != 128) fail("this run needs the RTL built at 128 points");
    end else if (FFT_POINTS != 256) fail("the cases are generated for 256-point frames");
    power_up();
    run_test(test_name);
    core_wait(20);
    $display("core cycles %0d, east samples checked %0d", cycle, east_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
