// Two-port SRAM macro on one clock, chip binding
module chip_sram_2p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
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

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable) begin
      read_data <= memory[read_address];
      if (write_enable && write_address == read_address) begin
`ifndef SYNTHESIS
        $error("%m: read of address %0d while it is written", read_address);
`endif
        read_data <= 'x;
      end
    end
  end

endmodule
