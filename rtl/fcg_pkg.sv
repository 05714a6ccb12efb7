// Shared sizes of the fading coefficient generator.
package fcg_pkg;

  // SIZING
  localparam int PROCESSES = 6;                       // processes per engine, 6 to 8
  localparam int PROCESS_BITS = 3;
  localparam int ENGINES = 8;

  // NUMBER FORMATS
  localparam int SAMPLE_BITS = 16;                    // frame sample, per part
  localparam int BIN_BITS = 23;                       // IFFT working word, per part
  localparam int PHASE_BITS = 48;
  localparam int STEP_BITS = 46;
  localparam int RATIO_BITS = 21;
  localparam int COUNT_BITS = 16;                     // engine update count

  // FRAME SCHEDULE
  localparam int FRAME_OVERLAP = 32;
  localparam int FRAME_ADVANCE = 224;

endpackage
