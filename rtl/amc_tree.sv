// Decision-tree walk over the feature vector.
// The walk starts at node 0 and reads one 64-bit node per table access, four cycles a node: an internal
// node compares one feature word with its threshold and names the next node, a leaf gives the classes.
// A walk that would visit a 65th node, meets a feature index above 13, or starts on a table that software
// has not marked loaded ends with the error class. The memory window shares the table while no walk runs.
module amc_tree
  import amc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  output logic                     done,
  input  logic                     loaded,
  input  logic [FEATURES*32-1:0]   features,
  output logic [3:0]               format,
  output logic [3:0]               rate,
  output logic                     error,
  output logic [6:0]               nodes,
  input  logic                     win_en,
  input  logic                     win_we,
  input  logic [NODE_BITS-1:0]     win_addr,
  input  logic [63:0]              win_wdata,
  output logic [63:0]              win_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH
  } state_t;

  state_t state;
  logic busy;
  assign busy = (state != IDLE);

  logic gclk;

  amc_clock_gate u_gate (
    .clk(clk),
    .en(busy | start),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Table access
  // The walk's enable and address sit on the free-running clock with a synchronous reset, so the table
  // enable changes only on an edge, even under a core reset, and the table keeps its contents.
  logic                 issue;
  logic [NODE_BITS-1:0] issue_addr;
  logic                 walk_en;
  logic [NODE_BITS-1:0] walk_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_en <= 1'b0;
      walk_addr <= '0;
    end else begin
      walk_en <= issue;
      if (issue) begin
        walk_addr <= issue_addr;
      end
    end
  end

  // The walk wins over the window
  logic                 table_en;
  logic                 table_we;
  logic [NODE_BITS-1:0] table_addr;

  assign table_en = walk_en | win_en;
  assign table_we = !walk_en && win_we;
  assign table_addr = walk_en ? walk_addr : win_addr;

  amc_sram_1p u_table (
    .clk(clk),
    .scan_en(scan_en),
    .en(table_en),
    .we(table_we),
    .addr(table_addr),
    .wdata(win_wdata),
    .rdata(win_rdata)
  );

  // Node decode
  logic                 read_pending;
  logic                 node_valid;
  logic                 node_leaf;
  logic [4:0]           node_feature;
  logic [NODE_BITS-1:0] node_below;
  logic [NODE_BITS-1:0] node_otherwise;
  logic [31:0]          node_threshold;
  logic [FEATURES-1:0]  feature_below;
  logic                 take_below;
  logic                 feature_bad;
  logic                 walk_limit;

  assign node_leaf = win_rdata[63];
  assign node_feature = win_rdata[62:58];
  assign node_below = win_rdata[45:40];
  assign node_otherwise = win_rdata[37:32];
  assign node_threshold = win_rdata[31:0];
  assign feature_bad = (node_feature >= 5'(FEATURES));
  assign walk_limit = (nodes == 7'(NODES - 1));

  // Threshold against every feature at once
  always_comb begin
    for (int index = 0; index < FEATURES; index++) begin
      feature_below[index] = (features[32*index +: 32] < node_threshold);
    end
  end

  // Decoded node
  // The compare results and the node's fields are registered before the feature index selects a result
  // bit and the next address, because the whole decode from the read register did not fit one cycle.
  // The registers load in every cycle, as the read register holds the node until the next read.
  logic                 decoded_valid;
  logic                 decoded_leaf;
  logic                 decoded_bad;
  logic [4:0]           decoded_feature;
  logic [FEATURES-1:0]  decoded_below_mask;
  logic [NODE_BITS-1:0] decoded_below;
  logic [NODE_BITS-1:0] decoded_otherwise;
  logic [3:0]           decoded_format;
  logic [3:0]           decoded_rate;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_leaf <= 1'b0;
      decoded_bad <= 1'b0;
      decoded_feature <= 5'd0;
      decoded_below_mask <= '0;
      decoded_below <= '0;
      decoded_otherwise <= '0;
      decoded_format <= 4'd0;
      decoded_rate <= 4'd0;
    end else begin
      decoded_leaf <= node_leaf;
      decoded_bad <= feature_bad;
      decoded_feature <= node_feature;
      decoded_below_mask <= feature_below;
      decoded_below <= node_below;
      decoded_otherwise <= node_otherwise;
      decoded_format <= win_rdata[3:0];
      decoded_rate <= win_rdata[7:4];
    end
  end

  always_comb begin
    take_below = decoded_below_mask[0];
    for (int index = 1; index < FEATURES; index++) begin
      if (decoded_feature == 5'(index)) begin
        take_below = decoded_below_mask[index];
      end
    end
  end

  always_comb begin
    issue = 1'b0;
    issue_addr = '0;
    if (state == IDLE) begin
      issue = start && loaded;
    end else if (state == WALK && decoded_valid && !decoded_leaf && !decoded_bad && !walk_limit) begin
      issue = 1'b1;
      issue_addr = take_below ? decoded_below : decoded_otherwise;
    end
  end

  // Control and results
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      read_pending <= 1'b0;
      node_valid <= 1'b0;
      decoded_valid <= 1'b0;
      format <= 4'd0;
      rate <= 4'd0;
      error <= 1'b0;
      nodes <= 7'd0;
    end else begin
      read_pending <= walk_en;
      node_valid <= read_pending;
      decoded_valid <= node_valid;
      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            nodes <= 7'd0;
            if (loaded) begin
              state <= WALK;
            end else begin
              format <= CLASS_ERROR;
              rate <= CLASS_ERROR;
              error <= 1'b1;
              state <= FINISH;
            end
          end
        end
        WALK: begin
          if (decoded_valid) begin
            nodes <= nodes + 7'd1;
            if (decoded_leaf) begin
              format <= decoded_format;
              rate <= decoded_rate;
              error <= 1'b0;
              state <= FINISH;
            end else if (decoded_bad || walk_limit) begin
              format <= CLASS_ERROR;
              rate <= CLASS_ERROR;
              error <= 1'b1;
              state <= FINISH;
            end
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
