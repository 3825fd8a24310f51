// Window sizes and unit-to-unit latencies shared by the core units.
package ketch_pkg;

  // WINDOW AND SIGNATURE
  localparam int WINDOW_SAMPLES = 2048;
  localparam int DELAYS         = 512;
  localparam int TRANSMITTERS   = 16;
  localparam int TAPS           = 8;
  localparam int WORD_CHIPS     = 64;

  // SAMPLE STREAM
  // sample_req in cycle t gives sample_valid and sample in cycle t + SAMPLE_LATENCY.
  // A sample_req in the cycle of stream_restart already asks for index 2048 - (LAG_ENGINES - 1).
  localparam int SAMPLE_LATENCY = 5;

  // REPLICA CHIP PORT
  // chip_read in cycle t gives chip_data in cycle t + CHIP_LATENCY (at least 2).
  localparam int CHIP_LATENCY = 3;

  // CANCELLATION ACCESS TO THE ACTIVE HALF
  // cancel_read in cycle t gives cancel_read_data in cycle t + CANCEL_READ_LATENCY, and the
  // word then stays on cancel_read_data until the data of the next read replaces it.
  // A cancel_read and a cancel_write may share a cycle only when their addresses differ in
  // bit 9, because each macro of the half takes one access a cycle.
  localparam int CANCEL_READ_LATENCY = 3;

  // cancel_rebuilt in cycle t comes back on cancel_rotated in cycle t + ROTATE_LATENCY.
  localparam int ROTATE_LATENCY = 2;

endpackage
