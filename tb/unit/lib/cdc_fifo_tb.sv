// Crossing test of cdc_fifo on two unrelated clocks, with a reset of each
// side alone in mid-traffic and transfers in the first cycle after each reset
module cdc_fifo_tb;
  parameter int WRITE_HALF_PERIOD_PS = 3500;
  parameter int READ_HALF_PERIOD_PS = 4650;
  localparam int WIDTH = 20;
  localparam int ADDRESS_BITS = 4;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_rst_n = 1'b0;
  logic read_rst_n = 1'b0;
  logic write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic write_ready;
  logic [ADDRESS_BITS:0] write_free;
  logic read_enable = 1'b0;
  logic read_valid;
  logic [WIDTH-1:0] read_data;
  logic [ADDRESS_BITS:0] read_level;

  cdc_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) dut (.*);

  always #(WRITE_HALF_PERIOD_PS * 1ps) write_clk = ~write_clk;
  initial begin
    #(1234ps);
    forever #(READ_HALF_PERIOD_PS * 1ps) read_clk = ~read_clk;
  end

  logic [WIDTH-1:0] in_flight [$];
  logic [WIDTH-1:0] next_word = '0;
  int written = 0;
  int read_count = 0;
  int errors = 0;
  int trace;
  int write_density = 2;
  int read_density = 2;
  logic write_reset_done = 1'b0;
  logic read_reset_done = 1'b0;
  int first_write_after_reset = 0;
  int first_read_after_reset = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t: %s", $time, message);
  endtask

  // Writer: accepted words join the scoreboard
  always @(posedge write_clk) begin
    if (write_ready && !(write_rst_n && read_rst_n)) fail("write_ready while a side is in reset");
    if (write_free > DEPTH - in_flight.size()) fail($sformatf("write_free %0d with %0d words held",
                                                               write_free, in_flight.size()));
    if (write_valid && write_ready) begin
      in_flight.push_back(write_data);
      written++;
      if (write_reset_done) first_write_after_reset++;
      write_reset_done <= 1'b0;
    end
  end

  always @(negedge write_clk) begin
    if (!(write_valid && !write_ready)) begin
      write_valid <= write_reset_done || ($urandom % 4) < write_density;
      write_data <= next_word;
      next_word <= next_word + 1'b1;
    end
  end

  // Reader: every popped word must be the oldest accepted one
  always @(posedge read_clk) begin
    if (read_valid && !(write_rst_n && read_rst_n)) fail("read_valid while a side is in reset");
    if (read_level > in_flight.size()) fail($sformatf("read_level %0d with %0d words held",
                                                      read_level, in_flight.size()));
    if (read_level != 0 && !read_valid) fail("read_level without read_valid");
    if (read_valid && read_enable) begin
      if (in_flight.size() == 0) fail("pop from an empty FIFO");
      else begin
        if (read_data !== in_flight[0]) fail($sformatf("read %h, expected %h", read_data, in_flight[0]));
        void'(in_flight.pop_front());
      end
      $fdisplay(trace, "%0t %h %0d", $time, read_data, read_level);
      read_count++;
      if (read_reset_done) first_read_after_reset++;
      read_reset_done <= 1'b0;
    end
  end

  always @(negedge read_clk) read_enable <= read_reset_done || ($urandom % 4) < read_density;

  // A reset of one side drops every word in flight
  task automatic reset_side(bit write_side, int cycles);
    #(1100ps);
    if (write_side) write_rst_n = 1'b0;
    else read_rst_n = 1'b0;
    in_flight.delete();
    repeat (cycles) @(posedge read_clk);
    #(700ps);
    if (write_side) write_rst_n = 1'b1;
    else read_rst_n = 1'b1;
    write_reset_done = 1'b1;
    read_reset_done = 1'b1;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #(20ns);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;

    // Mixed rates, then a full FIFO, then an empty one
    repeat (3000) @(posedge write_clk);
    write_density = 4; read_density = 1;
    repeat (1000) @(posedge write_clk);
    write_density = 1; read_density = 4;
    repeat (1000) @(posedge write_clk);
    write_density = 2; read_density = 2;

    // Each side alone, in mid-traffic, several times
    for (int round = 0; round < 6; round++) begin
      repeat (200 + $urandom % 50) @(posedge write_clk);
      reset_side(round % 2 == 0, 3 + round);
      repeat (100) @(posedge write_clk);
      if (first_write_after_reset != 1 || first_read_after_reset != 1)
        fail("no transfer in the first cycle after the reset");
      first_write_after_reset = 0;
      first_read_after_reset = 0;
    end

    // Drain
    write_density = 0; read_density = 4;
    repeat (200) @(posedge read_clk);
    if (in_flight.size() != 0 || read_level != 0) fail($sformatf("%0d words left", in_flight.size()));

    $fclose(trace);
    if (errors == 0 && read_count > 2000)
      $display("cdc_fifo_tb: PASS, %0d words written, %0d read", written, read_count);
    else $fatal(1, "cdc_fifo_tb: FAIL, %0d errors, %0d words read", errors, read_count);
    $finish;
  end
endmodule
