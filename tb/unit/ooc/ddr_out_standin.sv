// Stand-in for the DDR output cell in out-of-context runs: two fabric registers
module chip_ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] rise_data, fall_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_data <= '0;
      fall_data <= '0;
    end else begin
      rise_data <= d_rise;
      fall_data <= d_fall;
    end
  end

  assign q = rise_data ^ fall_data;

endmodule
