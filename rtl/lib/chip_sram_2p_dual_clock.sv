// Two-port SRAM macro with a clock per port, chip binding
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

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_word <= memory[read_address];
  end

`ifdef SYNTHESIS
  assign read_data = read_word;
`else
  // Collision check. The two edges can run in either order within one time
  // step, so each side records its last access and the later side compares.
  realtime last_write_time = -1.0;
  realtime last_read_time = -1.0;
  realtime poisoned_read_time = -2.0;
  logic [ADDRESS_BITS-1:0] last_write_address;
  logic [ADDRESS_BITS-1:0] last_read_address;
  logic read_poisoned = 1'b0;

  // verilator lint_off BLKSEQ
  always @(posedge write_clk) begin
    if (write_enable) begin
      last_write_time = $realtime;
      last_write_address = write_address;
      if (last_read_time == $realtime && last_read_address == write_address) begin
        $error("%m: read of address %0d while it is written", write_address);
        poisoned_read_time <= $realtime;
      end
    end
  end

  always @(posedge read_clk) begin
    if (read_enable) begin
      last_read_time = $realtime;
      last_read_address = read_address;
      read_poisoned <= last_write_time == $realtime && last_write_address == read_address;
      if (last_write_time == $realtime && last_write_address == read_address)
        $error("%m: read of address %0d while it is written", read_address);
    end
  end
  // verilator lint_on BLKSEQ

  assign read_data = (read_poisoned || poisoned_read_time == last_read_time) ? 'x : read_word;
`endif

endmodule
