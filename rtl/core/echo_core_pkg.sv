// Echo core widths and the per-scatterer parameter word
package echo_core_pkg;

  localparam int LANES = 8;
  localparam int SLOTS = 16;
  localparam int RING_DEPTH = 2048;
  localparam int RING_BITS = 11;
  localparam int SAMPLE_BITS = 28;
  localparam int COUNT_BITS = 12;
  localparam int LANE_SUM_BITS = 38;

  typedef struct packed {
    logic [10:0]        delay;
    logic [5:0]         fraction;
    logic [31:0]        phase;
    logic [31:0]        step;
    logic signed [17:0] weight;
  } scatterer_params_t;

  localparam int PARAMS_BITS = $bits(scatterer_params_t);

endpackage
