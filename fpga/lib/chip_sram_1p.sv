// Single-port SRAM, FPGA binding on block RAM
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

  // Port A writes and port B reads, so a write leaves the read word alone
  block_ram_array #(.WIDTH(WIDTH), .DEPTH(DEPTH)) array (
    .write_clk(clk),
    .write_enable(enable && write),
    .write_address(address),
    .write_data(write_data),
    .read_clk(clk),
    .read_enable(enable && !write),
    .read_address(address),
    .read_data(read_data)
  );

endmodule
