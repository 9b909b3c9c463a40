// Two-port SRAM with a clock per port, FPGA binding on block RAM
module chip_sram_2p_dual_clock #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  block_ram_array #(.WIDTH(WIDTH), .DEPTH(DEPTH)) array (
    .write_clk(write_clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule
