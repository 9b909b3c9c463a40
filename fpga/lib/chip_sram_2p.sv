// Two-port SRAM on one clock, FPGA binding on block RAM
module chip_sram_2p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  block_ram_array #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(OUTPUT_REGISTER)) array (
    .write_clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule
