// Smoke testbench of the whole block: both resets, one ring write and read, and the east latency
`timescale 1ns/1ps
module top_smoke_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #3.65 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        in_sync = 1'b0;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_sync;
  logic        out_frame;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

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

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // One packet; returns the bytes that leave the block
  task automatic packet(input logic [7:0] bytes [7], output logic [7:0] returned [7]);
    for (int position = 0; position <= 7; position++) begin
      @(negedge ring_clk);
      if (position > 0) begin
        check(ring_out_valid, "ring byte forwarded one cycle later");
        returned[position-1] = ring_out_data;
      end
      ring_in_valid = (position < 7);
      ring_in_data = (position < 7) ? bytes[position] : 8'h00;
    end
  endtask

  // East samples: record what goes in and compare three cycles later
  logic        sent_valid [4];
  logic [11:0] sent_i [4];
  logic [11:0] sent_q [4];
  logic        sent_sync [4];
  int          sample_cycle = 0;
  int          compared = 0;
  bit          stream = 1'b0;

  always @(negedge clk) begin
    if (stream) begin
      if (sample_cycle >= 3) begin
        check(out_valid == sent_valid[(sample_cycle - 3) % 4], "out_valid three cycles later");
        check(out_i == sent_i[(sample_cycle - 3) % 4] && out_q == sent_q[(sample_cycle - 3) % 4] &&
              out_sync == sent_sync[(sample_cycle - 3) % 4], "east data three cycles later");
        compared++;
      end
      in_valid = ($urandom_range(3) != 0);
      in_i = 12'($urandom);
      in_q = 12'($urandom);
      in_sync = in_valid && ($urandom_range(99) == 0);
      sent_valid[sample_cycle % 4] = in_valid;
      sent_i[sample_cycle % 4] = in_i;
      sent_q[sample_cycle % 4] = in_q;
      sent_sync[sample_cycle % 4] = in_sync;
      sample_cycle++;
    end
  end

  initial begin
    logic [7:0] bytes [7];
    logic [7:0] returned [7];

    #400;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    check(scan_out == 8'd0, "scan_out tied low");

    // ENV_SHIFT write, then read back, then ID
    bytes = '{8'h81, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h15};
    packet(bytes, returned);
    check(returned == bytes, "write passes unchanged");
    bytes = '{8'h01, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00};
    packet(bytes, returned);
    check({returned[3], returned[4], returned[5], returned[6]} == 32'h15, "ENV_SHIFT read back");
    bytes = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    packet(bytes, returned);
    check({returned[3], returned[4], returned[5], returned[6]} == 32'h4B414D43, "ID read");

    // East latency over random traffic
    @(negedge clk);
    stream = 1'b1;
    repeat (2000) @(negedge clk);
    stream = 1'b0;
    check(compared > 1900, "east samples compared");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
