// Planted fault for the clock lint: a divided clock taken from a flop
module flop_clock_divider (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] data,
  output logic [7:0] captured
);
  logic half_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) half_clk <= 1'b0;
    else half_clk <= !half_clk;
  end

  always_ff @(posedge half_clk) captured <= data;
endmodule
