// Unit testbench of amc_fft_twiddle at the six sizes that amc_fft uses, against the generator's products
module twiddle_tb;

  localparam int SIZES = 6;
  localparam int MAX_VECTORS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  string vectors;
  int    counts [SIZES];
  int    checked [SIZES];
  int    errors [SIZES];
  bit    finished [SIZES];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/twiddle/unit/vectors";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  for (genvar g = 0; g < SIZES; g++) begin : g_size
    localparam int POINTS = (g < 3) ? 256 : 128;
    localparam int FFT_BITS = (g < 3) ? 8 : 7;
    localparam int SPAN_BITS = FFT_BITS - 2 - 2 * (g % 3);
    localparam int TAG_W = FFT_BITS + 2;

    logic             in_valid = 1'b0;
    logic [TAG_W-1:0] in_tag = '0;
    logic [TAG_W-1:0] early_tag = '0;
    logic [31:0]      in_data = '0;
    logic             out_valid;
    logic [TAG_W-1:0] out_tag;
    logic [TAG_W-1:0] out_early_tag;
    logic [31:0]      out_data;

    amc_fft_twiddle #(
      .TAG_W(TAG_W),
      .SPAN_BITS(SPAN_BITS)
    ) dut (
      .clk(clk),
      .pipe_clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid),
      .in_tag(in_tag),
      .early_tag(early_tag),
      .in_data(in_data),
      .out_valid(out_valid),
      .out_tag(out_tag),
      .out_early_tag(out_early_tag),
      .out_data(out_data)
    );

    logic [TAG_W-1:0] tags [MAX_VECTORS];
    logic [31:0]      inputs [MAX_VECTORS];
    logic [31:0]      products [MAX_VECTORS];
    int               next_out = 0;
    logic [TAG_W-1:0] early_seen;
    bit               early_known = 1'b0;

    // Vectors, then one sample a cycle with the next sample's tag a cycle ahead
    initial begin
      string path;
      int    fd;
      int    count;
      logic [15:0] tag;
      logic [15:0] re;
      logic [15:0] im;
      logic [15:0] want_re;
      logic [15:0] want_im;

      path = $sformatf("%s/twiddle_%0d_%0d.hex", vectors, POINTS, 1 << SPAN_BITS);
      fd = $fopen(path, "r");
      count = 0;
      if (fd == 0 || $fscanf(fd, "%d\n", count) != 1 || count < 1 || count > MAX_VECTORS) begin
        $display("MISMATCH cannot read %s", path);
        errors[g]++;
        count = 0;
      end
      for (int k = 0; k < count; k++) begin
        if ($fscanf(fd, "%h %h %h %h %h\n", tag, re, im, want_re, want_im) != 5) begin
          $display("MISMATCH %s ends at vector %0d of %0d", path, k, count);
          errors[g]++;
          count = k;
          break;
        end
        tags[k] = TAG_W'(tag);
        inputs[k] = {re, im};
        products[k] = {want_re, want_im};
      end
      if (fd != 0) $fclose(fd);
      counts[g] = count;

      wait (rst_n);
      @(negedge clk);
      early_tag = tags[0];
      @(negedge clk);
      for (int k = 0; k < count; k++) begin
        in_valid = 1'b1;
        in_tag = tags[k];
        in_data = inputs[k];
        early_tag = (k + 1 < count) ? tags[k+1] : tags[k];
        @(negedge clk);
      end
      in_valid = 1'b0;
      repeat (8) @(negedge clk);
      if (next_out != count) begin
        $display("MISMATCH %0d points, span %0d: %0d of %0d products left", POINTS, 1 << SPAN_BITS, next_out, count);
        errors[g]++;
      end
      finished[g] = 1'b1;
    end

    // Products in order, each with its own tag; out_early_tag names the next one
    always @(posedge clk) begin
      if (rst_n && out_valid) begin
        if (next_out >= counts[g]) begin
          $display("MISMATCH %0d points, span %0d: product beyond the vectors", POINTS, 1 << SPAN_BITS);
          errors[g]++;
        end else begin
          if (out_data !== products[next_out] || out_tag !== tags[next_out]
              || (early_known && early_seen !== out_tag)) begin
            if (errors[g] < 5) begin
              $display("MISMATCH %0d points, span %0d, vector %0d: tag %0h input %04h %04h gave tag %0h product %04h %04h, expected %04h %04h",
                       POINTS, 1 << SPAN_BITS, next_out, tags[next_out], inputs[next_out][31:16], inputs[next_out][15:0],
                       out_tag, out_data[31:16], out_data[15:0], products[next_out][31:16], products[next_out][15:0]);
            end
            errors[g]++;
          end
          checked[g]++;
        end
        next_out++;
        early_seen <= out_early_tag;
        early_known <= 1'b1;
      end else begin
        early_known <= 1'b0;
      end
    end
  end

  initial begin
    int total_checked;
    int total_errors;
    wait (finished[0] && finished[1] && finished[2] && finished[3] && finished[4] && finished[5]);
    total_checked = 0;
    total_errors = 0;
    for (int g = 0; g < SIZES; g++) begin
      $display("twiddle %0d points, span %0d: %0d of %0d products checked, %0d mismatches", (g < 3) ? 256 : 128,
               1 << ((g < 3 ? 8 : 7) - 2 - 2 * (g % 3)), checked[g], counts[g], errors[g]);
      total_checked += checked[g];
      total_errors += errors[g];
    end
    if (total_errors == 0 && total_checked > 0) begin
      $display("UNIT PASS twiddle %0d products", total_checked);
    end else begin
      $display("UNIT FAIL twiddle %0d mismatches in %0d products", total_errors, total_checked);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("UNIT FAIL twiddle watchdog");
    $finish;
  end

endmodule
