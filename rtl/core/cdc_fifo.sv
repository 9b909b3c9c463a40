// Dual-clock first-word-fall-through FIFO with Gray-coded pointers.
//
// Each side counts in binary and passes the Gray form of its pointer through
// a chip_sync to the other side. The read side fetches words from the
// dual-clock SRAM as soon as they are visible and moves them into a two-word
// output queue, so read_data is a flop and the SRAM read enable depends only
// on the queue's own state, never on read_enable. Either reset clears both
// sides at once, and each side leaves reset two of its own edges after both
// resets have been released, so neither side accepts a transfer while the
// other is still in reset.
module cdc_fifo #(
  parameter int WIDTH = 66,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    write_valid,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    write_ready,
  output logic [ADDRESS_BITS:0]   write_free,

  input  logic                    read_clk,
  input  logic                    read_rst_n,
  input  logic                    read_enable,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data,
  output logic [ADDRESS_BITS:0]   read_level
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  function automatic logic [ADDRESS_BITS:0] to_gray(logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own reduction, because a running XOR maps to a chain of LUTs
  function automatic logic [ADDRESS_BITS:0] from_gray(logic [ADDRESS_BITS:0] value);
    logic [ADDRESS_BITS:0] binary;
    for (int i = 0; i <= ADDRESS_BITS; i++) binary[i] = ^(value >> i);
    return binary;
  endfunction

  // Joint reset
  logic both_rst_n;
  logic write_active;
  logic read_active;

  assign both_rst_n = write_rst_n && read_rst_n;

  chip_sync write_reset_sync (.clk(write_clk), .rst_n(both_rst_n), .d(1'b1), .q(write_active));
  chip_sync read_reset_sync (.clk(read_clk), .rst_n(both_rst_n), .d(1'b1), .q(read_active));

  // Write side
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic [ADDRESS_BITS:0] read_pointer_seen;
  logic [ADDRESS_BITS:0] write_used;
  logic write_full;
  logic write_accept;

  chip_sync #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .rst_n(write_active), .d(read_gray), .q(read_gray_seen));

  assign write_used = write_pointer - read_pointer_seen;
  assign write_ready = write_active && !write_full;
  assign write_free = !write_active ? '0
                    : (read_pointer_seen ^ (ADDRESS_BITS + 1)'(DEPTH)) - write_pointer;
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_active) begin
    if (!write_active) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
      write_full <= 1'b0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_seen);
      write_full <= write_accept ? write_used == (ADDRESS_BITS + 1)'(DEPTH - 1)
                                 : write_used == (ADDRESS_BITS + 1)'(DEPTH);
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end
  end

  // Read side
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic [ADDRESS_BITS:0] write_pointer_seen;
  logic [ADDRESS_BITS:0] fetch_pointer;
  logic [ADDRESS_BITS:0] pop_pointer;
  logic [WIDTH-1:0] fetched_data;
  logic fetch;
  logic fetched;
  logic move;
  logic pop;

  chip_sync #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
    .clk(read_clk), .rst_n(read_active), .d(write_gray), .q(write_gray_seen));

  // Output queue. The SRAM holds a fetched word until the next read, so it serves as a
  // third place, and a word moves on into the queue whenever the queue has room at the start
  // of the cycle. One pop a cycle is sustained with one word in the queue and one fetched.
  logic [WIDTH-1:0] queue [2];
  logic [1:0] queued;

  assign move = fetched && queued != 2'd2;
  assign fetch = read_active && (!fetched || move) && fetch_pointer != write_pointer_seen;
  assign pop = read_enable && read_valid;
  assign read_data = queue[0];

  // Words count only while every one of them can be popped in consecutive cycles
  assign read_level = !read_valid || (queued == 2'd1 && !fetched)
                      ? (ADDRESS_BITS + 1)'(queued) : write_pointer_seen - pop_pointer;

  always_ff @(posedge read_clk or negedge read_active) begin
    if (!read_active) begin
      write_pointer_seen <= '0;
      fetch_pointer <= '0;
      pop_pointer <= '0;
      read_gray <= '0;
      fetched <= 1'b0;
      queued <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_seen);
      if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
      if (pop) begin
        pop_pointer <= pop_pointer + 1'b1;
        read_gray <= to_gray(pop_pointer + 1'b1);
      end
      if (fetch) fetched <= 1'b1;
      else if (move) fetched <= 1'b0;
      queued <= queued + 2'(move) - 2'(pop);
      read_valid <= queued + 2'(move) - 2'(pop) != 2'd0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (move) queue[1] <= fetched_data;
    if (pop) queue[0] <= queued == 2'd2 ? queue[1] : fetched_data;
    else if (move && queued == 2'd0) queue[0] <= fetched_data;
  end

  // Storage
  chip_sram_2p_dual_clock #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .write_clk(write_clk),
    .write_enable(write_accept),
    .write_address(write_pointer[ADDRESS_BITS-1:0]),
    .write_data(write_data),
    .read_clk(read_clk),
    .read_enable(fetch),
    .read_address(fetch_pointer[ADDRESS_BITS-1:0]),
    .read_data(fetched_data)
  );

endmodule
