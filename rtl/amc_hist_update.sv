// Read-increment-write pipeline of one histogram, with forwarding of the updates in flight.
// A bin is compared on arrival with the three updates ahead of it. On a match the macro is not read and
// the count comes from the youngest matching update (in the write stage, or one or two cycles past it),
// so a read never meets a write of the same address and a run of equal bins counts exactly.
module amc_hist_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [7:0]  in_bin,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        busy
);

  localparam logic [1:0] FROM_MACRO = 2'd0;
  localparam logic [1:0] FROM_WRITE = 2'd1;
  localparam logic [1:0] FROM_LAST = 2'd2;
  localparam logic [1:0] FROM_OLDER = 2'd3;

  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic [7:0] bin_1;
  logic [7:0] bin_2;
  logic [7:0] bin_3;
  logic [7:0] bin_4;
  logic [1:0] source_1;
  logic [1:0] source_2;
  logic [1:0] source_3;

  // Compare with the updates in flight
  logic [1:0] source;

  always_comb begin
    if (valid_1 && in_bin == bin_1) begin
      source = FROM_WRITE;
    end else if (valid_2 && in_bin == bin_2) begin
      source = FROM_LAST;
    end else if (valid_3 && in_bin == bin_3) begin
      source = FROM_OLDER;
    end else begin
      source = FROM_MACRO;
    end
  end

  // Valid flags reach the macro enables, so they take a synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    bin_1 <= in_bin;
    bin_2 <= bin_1;
    bin_3 <= bin_2;
    bin_4 <= bin_3;
    source_1 <= source;
    source_2 <= source_1;
    source_3 <= source_2;
  end

  // Read only when nothing in flight holds the bin
  assign rd_en = valid_1 && source_1 == FROM_MACRO;
  assign rd_addr = bin_1;

  // Increment. The older forwarded counts are kept already incremented, so only the write-stage count
  // and the macro word need an incrementer ahead of the select.
  logic [31:0] count_4;
  logic [31:0] next_5;
  logic [31:0] next_6;
  logic [31:0] count_next;

  always_comb begin
    case (source_3)
      FROM_WRITE: count_next = count_4 + 32'd1;
      FROM_LAST: count_next = next_5;
      FROM_OLDER: count_next = next_6;
      default: count_next = rd_data + 32'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    count_4 <= count_next;
    next_5 <= count_4 + 32'd1;
    next_6 <= next_5;
  end

  assign wr_en = valid_4;
  assign wr_addr = bin_4;
  assign wr_data = count_4;

  assign busy = valid_1 | valid_2 | valid_3 | valid_4;

endmodule
