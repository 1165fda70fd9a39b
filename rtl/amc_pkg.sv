// Kiviuq-AMC shared sizes and codes
package amc_pkg;

  // FFT length, the sizing parameter (256, or 128 after trial synthesis)
  localparam int FFT_POINTS = 256;
  localparam int FFT_BITS = $clog2(FFT_POINTS);

  // Sample and datapath widths
  localparam int SAMPLE_W = 12;
  localparam int FFT_W = 16;
  localparam int WORD_W = 32;

  // Histogram bins
  localparam int BIN_BITS = 8;

  // Frame kinds
  localparam logic KIND_POWER = 1'b0;
  localparam logic KIND_ENVELOPE = 1'b1;

  // Frames of each kind in one classification
  localparam int FRAMES_PER_KIND = 64;

  // Feature vector seen by the tree walk
  localparam int FEATURES = 14;
  localparam int FEATURE_BITS = 5;

  // Tree table
  localparam int NODES = 64;
  localparam int NODE_BITS = 6;
  localparam logic [3:0] CLASS_ERROR = 4'hF;

  // Window memory select codes
  localparam logic [2:0] MEM_TREE = 3'd0;
  localparam logic [2:0] MEM_POWER = 3'd1;
  localparam logic [2:0] MEM_ENVELOPE = 3'd2;
  localparam logic [2:0] MEM_AMPLITUDE = 3'd3;
  localparam logic [2:0] MEM_PHASE = 3'd4;

  // Register ring
  localparam logic [3:0] RING_NODE = 4'h1;
  localparam logic [31:0] BLOCK_ID = 32'h4B41_4D43;

endpackage
