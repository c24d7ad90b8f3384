// ----------------------------------------------------------------------------
// mix_pkg.sv : shared constants of the mixing engine
// ----------------------------------------------------------------------------
package mix_pkg;

  // Pipelines between spine and slices
  localparam int RESET_PIPE_STAGES = 3;
  localparam int FRAME_PIPE_STAGES = 3;
  localparam int OUT_STAGES        = 7;

  // Frame timing
  localparam int FIRST_FRAME = 1024;
  localparam int FRAME_SHORT = 5208;
  localparam int CUTOFF_LAG  = 1024;

  // Servo limits, in cycles
  localparam int PERIOD_MIN = 4864;
  localparam int PERIOD_MAX = 24576;
  localparam int ERROR_MAX  = 2048;

  // Scan chains
  localparam int SLICE_CHAINS = 32;
  localparam int SPINE_CHAINS = 16;
  localparam int ENGINE_CHAINS = 8 * SLICE_CHAINS + SPINE_CHAINS;

  // Slice sizing
  localparam int NUM_SLICES = 8;
  localparam int SLICE_INPUTS = 64;
  localparam int NUM_BUSES = 32;

  // Intake back-pressure margin, in beats
  localparam int FULL_MARGIN = 8;

  localparam logic [31:0] ENGINE_ID = 32'h4D49_5831;

endpackage
