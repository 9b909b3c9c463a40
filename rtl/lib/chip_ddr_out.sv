// DDR output register, behavioural chip binding
module chip_ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] fall_data;

  always @(posedge clk or negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= '0;
      fall_data <= '0;
    end else if (clk) begin
      q <= d_rise;
      fall_data <= d_fall;
    end else begin
      q <= fall_data;
    end
  end

endmodule
