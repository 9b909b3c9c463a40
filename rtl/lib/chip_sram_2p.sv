// Two-port SRAM macro on one clock, chip binding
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] array_data;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable) begin
      array_data <= memory[read_address];
      if (write_enable && write_address == read_address) begin
`ifndef SYNTHESIS
        $error("%m: read of address %0d while it is written", read_address);
`endif
        array_data <= 'x;
      end
    end
  end

  // The output register takes the array's word at every edge
  if (OUTPUT_REGISTER) begin : output_register
    always_ff @(posedge clk) read_data <= array_data;
  end else begin : no_output_register
    assign read_data = array_data;
  end

endmodule
