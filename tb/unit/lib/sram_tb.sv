// Contract test of the three SRAM cells against a reference array
module sram_tb;
  parameter int KIND = 1;   // 0 chip_sram_1p, 1 chip_sram_2p, 2 chip_sram_2p_dual_clock
  parameter int WIDTH = 36;
  parameter int DEPTH = 512;
  parameter int OPERATIONS = 4000;
  parameter bit SHARED_CLOCK = 0;   // dual-clock SRAM on one clock, to plant a collision
  parameter bit OUTPUT_REGISTER = 0;   // two-port SRAM with its output register
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_enable = 1'b0;
  logic read_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] write_address = '0;
  logic [ADDRESS_BITS-1:0] read_address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;

  int trace;
  int errors = 0;
  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] expected;
  logic expected_known;

  // Clocks: the dual-clock case runs two periods whose edges never meet
  always #5 write_clk = ~write_clk;
  if (KIND == 2 && !SHARED_CLOCK) begin : second_clock
    initial begin
      #0.35;
      forever #3.55 read_clk = ~read_clk;
    end
  end else begin : shared_clock
    assign read_clk = write_clk;
  end

  if (KIND == 0) begin : single_port
    chip_sram_1p #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
      .clk(write_clk), .enable(write_enable || read_enable), .write(write_enable),
      .address(write_enable ? write_address : read_address), .write_data(write_data),
      .read_data(read_data));
  end else if (KIND == 1) begin : two_port
    chip_sram_2p #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(OUTPUT_REGISTER)) dut (
      .clk(write_clk), .write_enable, .write_address, .write_data, .read_enable,
      .read_address, .read_data);
  end else begin : dual_clock
    chip_sram_2p_dual_clock #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
      .write_clk, .write_enable, .write_address, .write_data, .read_clk, .read_enable,
      .read_address, .read_data);
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH+31:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom;
    return word[WIDTH-1:0];
  endfunction

  // Reference: writes land at the write edge, a read returns the array as it
  // was before its own edge and holds until the next read
  always @(posedge write_clk) if (write_enable) reference[write_address] <= write_data;

  logic [WIDTH-1:0] array_expected;
  logic array_known = 1'b0;

  always @(posedge read_clk) begin
    if (read_enable) begin
      array_expected <= reference[read_address];
      array_known <= 1'b1;
    end
  end

  // The output register passes the array's word on a cycle later
  if (OUTPUT_REGISTER) begin : registered_reference
    always @(posedge read_clk) begin
      expected <= array_expected;
      expected_known <= array_known;
    end
  end else begin : latched_reference
    assign expected = array_expected;
    assign expected_known = array_known;
  end

  always @(negedge read_clk) begin
    if (expected_known) begin
      $fdisplay(trace, "%0t %h", $time, read_data);
      if (read_data !== expected) begin
        errors++;
        if (errors < 10) $display("%0t: read_data %h, expected %h", $time, read_data, expected);
      end
    end
  end

  // Stimulus: write ports change after their falling edge
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");

    for (int i = 0; i < DEPTH; i++) begin
      @(negedge write_clk);
      write_enable = 1'b1;
      write_address = ADDRESS_BITS'(i);
      write_data = random_word();
    end
    @(negedge write_clk) write_enable = 1'b0;

    fork
      for (int i = 0; i < OPERATIONS; i++) begin
        @(negedge write_clk);
        write_enable = ($urandom % 3) == 0;
        write_address = ADDRESS_BITS'($urandom % DEPTH);
        write_data = random_word();
        if (KIND == 0 && write_enable) read_enable = 1'b0;
      end
      if (KIND != 0) begin
        for (int i = 0; i < OPERATIONS; i++) begin
          @(negedge read_clk);
          read_enable = ($urandom % 2) == 0;
          read_address = ADDRESS_BITS'($urandom % DEPTH);
          // A read of the word being written at the same edge is excluded
          if (write_enable && read_address == write_address) read_address++;
        end
      end else begin
        for (int i = 0; i < OPERATIONS; i++) begin
          @(negedge write_clk);
          #0.01;
          read_enable = !write_enable && ($urandom % 2) == 0;
          read_address = ADDRESS_BITS'($urandom % DEPTH);
        end
      end
    join
    write_enable = 1'b0;
    read_enable = 1'b0;

`ifdef PLANT_COLLISION
    // A deliberate collision, which the chip binding must report
    @(negedge write_clk);
    write_enable = 1'b1;
    read_enable = 1'b1;
    write_address = '0;
    read_address = '0;
    @(negedge write_clk);
    write_enable = 1'b0;
    read_enable = 1'b0;
`endif

    repeat (4) @(negedge write_clk);
    $fclose(trace);
    if (errors == 0) $display("sram_tb KIND=%0d WIDTH=%0d DEPTH=%0d: PASS", KIND, WIDTH, DEPTH);
    else $fatal(1, "sram_tb KIND=%0d WIDTH=%0d DEPTH=%0d: FAIL, %0d mismatches", KIND, WIDTH, DEPTH, errors);
    $finish;
  end
endmodule
