// Reset crossing check case: an event counted in a clock whose event register has a reset of
// its own. PLANT_OTHER_RESET clears the counter by another osc hold instead of the event's.
module reset_small (
  input  logic       osc_clk,
  input  logic       fast_clk,
  input  logic       button_n,
  input  logic       request_a,
  input  logic       request_b,
  input  logic       event_in,
  output logic [7:0] count
);

  logic hold_a, hold_b, event_seen;

  always_ff @(posedge osc_clk or negedge button_n)
    if (!button_n) begin
      hold_a <= 1'b1;
      hold_b <= 1'b1;
    end else begin
      hold_a <= request_a;
      hold_b <= request_b;
    end

  always_ff @(posedge fast_clk or posedge hold_a)
    if (hold_a) event_seen <= 1'b0;
    else event_seen <= event_in;

`ifdef PLANT_OTHER_RESET
  always_ff @(posedge fast_clk or posedge hold_b)
    if (hold_b) count <= '0;
    else if (event_seen) count <= count + 1'b1;
`else
  always_ff @(posedge fast_clk or posedge hold_a)
    if (hold_a) count <= '0;
    else if (event_seen) count <= count + 1'b1;
`endif

endmodule
