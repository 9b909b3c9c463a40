// Single-port SRAM macro, chip binding
module chip_sram_1p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1024,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        write_data,
  output logic [WIDTH-1:0]        read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (enable) begin
      if (write) memory[address] <= write_data;
      else read_data <= memory[address];
    end
  end

endmodule
