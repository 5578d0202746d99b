// Search unit constants
package gpm_pkg;

  // scan chain counts
  localparam int SCAN_PART_CHAINS = 9;
  localparam int SCAN_OWN_CHAINS = 3;
  localparam int SCAN_TOP_CHAINS = 4 * SCAN_PART_CHAINS + SCAN_OWN_CHAINS;

  // sizes
  localparam int SAMPLE_BITS = 10;
  localparam int SEGMENT_SAMPLES = 16;
  localparam int LANES = 16;
  localparam int COST_BITS = 20;
  localparam int PAIR_MAX = 20;
  localparam int PAIR_LIST_BITS = 6 * PAIR_MAX;

  // schedule
  localparam int FIRST_VISIT_EDGE = 160;
  localparam int PART_RESULT_EDGE = 39;
  localparam int LATENCY_BASE = 204;

endpackage
