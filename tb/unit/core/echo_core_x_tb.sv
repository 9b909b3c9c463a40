// Four-state run of the echo core: no unknown control output after reset,
// and a known echo once the tables it reads are written
`timescale 1ns / 1ps

module echo_core_x_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic             frame_start = 1'b0;
  logic [5:0]       gain_shift = 6'd17;
  logic [23:0]      rate_ratio = 24'h800000;
  logic [7:0]       object_enable = 8'hff;
  logic [47:0]      t0 = '0;
  logic [8*56-1:0]  r0 = '0;
  logic [8*32-1:0]  v = '0;
  logic [8*40-1:0]  theta0 = '0;
  logic [8*32-1:0]  f = '0;
  logic             table_write = 1'b0;
  logic             table_read = 1'b0;
  logic [14:0]      table_address = '0;
  logic [35:0]      table_write_data = '0;
  logic [35:0]      table_read_data;
  logic             chirp_valid = 1'b0;
  logic             chirp_ready;
  logic [47:0]      chirp_timestamp = '0;
  logic [11:0]      chirp_samples = 12'd24;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [27:0]      in_sample = '0;
  logic             out_valid;
  logic             out_ready = 1'b1;
  logic [27:0]      out_sample;
  logic             out_last;
  logic             saturated;
  logic             busy;

  echo_core dut (
    .clk, .rst_n, .frame_start, .gain_shift, .rate_ratio, .object_enable, .t0, .r0, .v, .theta0, .f,
    .table_write, .table_read, .table_address, .table_write_data, .table_read_data,
    .chirp_valid, .chirp_ready, .chirp_timestamp, .chirp_samples,
    .in_valid, .in_ready, .in_sample, .out_valid, .out_ready, .out_sample, .out_last, .saturated, .busy
  );

  int errors = 0;
  int received = 0;
  int nonzero = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && (^{chirp_ready, in_ready, out_valid, out_last, saturated, busy} === 1'bx)) begin
      if (errors < 5) $display("ERROR unknown control output at %t: %b", $time, {chirp_ready, in_ready, out_valid, out_last, saturated, busy});
      errors++;
    end
    if (checking && out_valid) begin
      if (^out_sample === 1'bx) begin
        if (errors < 5) $display("ERROR unknown echo sample %0d", received);
        errors++;
      end
      if (out_sample != '0) nonzero++;
      received++;
    end
  end

  initial begin
    // Delays of 0 to 7 samples, one an object
    for (int object = 0; object < 8; object++) r0[56*object +: 56] = 56'(64 * object + 8 * object) << 37;

    #25;
    checking = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Only entries 0 and 1 are read while THETA0 and F are zero.
    for (int scatterer = 0; scatterer < 128; scatterer++) begin
      for (int entry = 0; entry < 2; entry++) begin
        @(negedge clk);
        table_write = 1'b1;
        table_address = 15'(scatterer * 256 + entry);
        table_write_data = {18'd0, 18'(2000 * (scatterer % 16 + 1))};
      end
    end
    @(negedge clk);
    table_write = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;

    fork
      begin
        chirp_valid = 1'b1;
        @(posedge clk);
        while (!chirp_ready) @(posedge clk);
        @(negedge clk);
        chirp_valid = 1'b0;
      end
      for (int index = 0; index < 24; index++) begin
        in_valid = 1'b1;
        in_sample = {14'(index * 97 - 1000), 14'(3000 - index * 211)};
        @(posedge clk);
        while (!in_ready) @(posedge clk);
        @(negedge clk);
        in_valid = 1'b0;
      end
    join

    for (int cycle = 0; cycle < 4000 && received < 24; cycle++) @(negedge clk);
    repeat (10) @(negedge clk);

    if (received != 24) begin
      $display("ERROR %0d of 24 echo samples", received);
      errors++;
    end
    if (nonzero == 0) begin
      $display("ERROR the echo is all zero");
      errors++;
    end
    if (errors == 0) $display("PASS four-state echo core: %0d known samples, %0d nonzero", received, nonzero);
    else $display("FAIL four-state echo core: %0d errors", errors);
    $finish;
  end

endmodule
