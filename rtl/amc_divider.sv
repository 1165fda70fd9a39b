// Sequential restoring divider, one quotient bit per cycle or, with SPLIT set, per two cycles.
// The caller aligns the dividend so that its top DIVISOR_W bits are below the divisor, and runs only
// as many steps as the quotient needs. A zero divisor gives all ones in the stepped bits.
module amc_divider #(
  parameter int DIVISOR_W = 16,
  parameter int QUOTIENT_W = 20,
  parameter bit SPLIT = 1'b0,
  parameter int STEP_BITS = $clog2(QUOTIENT_W + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic [DIVISOR_W+QUOTIENT_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0]            divisor,
  input  logic [STEP_BITS-1:0]            steps,
  output logic                            done,
  output logic [QUOTIENT_W-1:0]           quotient
);

  localparam int LOW_W = (2 * DIVISOR_W) / 3;

  logic                 busy;
  logic                 phase;
  logic                 step;
  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W-1:0] divisor_q;
  logic [STEP_BITS-1:0] count;

  logic [DIVISOR_W:0] trial;
  logic [DIVISOR_W:0] difference;
  assign trial = {remainder, quotient[QUOTIENT_W-1]};

  // Trial subtraction
  // With SPLIT the low two thirds of the difference and their borrow are registered in the first cycle of a
  // step and the high third is formed in the second, where the sign also has to reach every remainder bit.
  if (SPLIT) begin : g_split
    logic [LOW_W-1:0] low_difference;
    logic             low_borrow;
    logic [LOW_W:0]   low_result;
    assign low_result = {1'b0, trial[LOW_W-1:0]} - {1'b0, divisor_q[LOW_W-1:0]};

    always_ff @(posedge clk) begin
      if (busy && !phase) begin
        low_difference <= low_result[LOW_W-1:0];
        low_borrow <= low_result[LOW_W];
      end
    end

    assign difference[DIVISOR_W:LOW_W] = trial[DIVISOR_W:LOW_W] - {1'b0, divisor_q[DIVISOR_W-1:LOW_W]}
                                         - {{(DIVISOR_W - LOW_W){1'b0}}, low_borrow};
    assign difference[LOW_W-1:0] = low_difference;
    assign step = busy && phase;
  end else begin : g_single
    assign difference = trial - {1'b0, divisor_q};
    assign step = busy;
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        phase <= 1'b0;
        count <= steps;
      end else if (busy) begin
        phase <= SPLIT && !phase;
        if (step) begin
          count <= count - 1'b1;
          if (count == 1) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[DIVISOR_W+QUOTIENT_W-1:QUOTIENT_W];
      quotient <= dividend[QUOTIENT_W-1:0];
      divisor_q <= divisor;
    end else if (step) begin
      if (!difference[DIVISOR_W]) begin
        remainder <= difference[DIVISOR_W-1:0];
        quotient <= {quotient[QUOTIENT_W-2:0], 1'b1};
      end else begin
        remainder <= trial[DIVISOR_W-1:0];
        quotient <= {quotient[QUOTIENT_W-2:0], 1'b0};
      end
    end
  end

endmodule
