// Sequential restoring divider, one quotient bit per cycle.
// The caller aligns the dividend so that its top DIVISOR_W bits are below the divisor, and runs only
// as many steps as the quotient needs. A zero divisor gives all ones in the stepped bits.
module amc_divider #(
  parameter int DIVISOR_W = 16,
  parameter int QUOTIENT_W = 20,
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

  logic                 busy;
  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W-1:0] divisor_q;
  logic [STEP_BITS-1:0] count;

  logic [DIVISOR_W:0] trial;
  logic [DIVISOR_W:0] difference;
  assign trial = {remainder, quotient[QUOTIENT_W-1]};
  assign difference = trial - {1'b0, divisor_q};

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= steps;
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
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
    end else if (busy) begin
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
