// Crossing test of pulse_sync: every pulse arrives once, resets lose none
// that came after them
module pulse_sync_tb;
  parameter int SOURCE_HALF_PERIOD_PS = 3500;
  parameter int DESTINATION_HALF_PERIOD_PS = 4650;

  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_rst_n = 1'b0;
  logic destination_rst_n = 1'b0;
  logic source_pulse = 1'b0;
  logic destination_pulse;

  pulse_sync dut (.*);

  always #(SOURCE_HALF_PERIOD_PS * 1ps) source_clk = ~source_clk;
  initial begin
    #(333ps);
    forever #(DESTINATION_HALF_PERIOD_PS * 1ps) destination_clk = ~destination_clk;
  end

  int sent = 0;
  int received = 0;
  int errors = 0;
  int trace;

  always @(posedge source_clk) if (source_pulse) sent++;
  always @(posedge destination_clk) begin
    if (destination_pulse) begin
      received++;
      $fdisplay(trace, "%0t", $time);
    end
  end

  // Pulses at least three destination cycles apart, some as close as allowed
  task automatic send_pulses(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge source_clk) source_pulse = 1'b1;
      @(negedge source_clk) source_pulse = 1'b0;
      #((3 * 2 * DESTINATION_HALF_PERIOD_PS + ($urandom % 4) * 2 * SOURCE_HALF_PERIOD_PS) * 1ps);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #(20ns);
    source_rst_n = 1'b1;
    destination_rst_n = 1'b1;
    wait (dut.source_active);

    send_pulses(500);
    repeat (6) @(posedge destination_clk);
    if (received != sent) begin errors++; $display("%0d sent, %0d received", sent, received); end

    // A reset of either side: nothing spurious after it, and a pulse sent
    // as soon as the source is out of reset gets through
    for (int round = 0; round < 4; round++) begin
      #(1100ps);
      if (round % 2 == 0) source_rst_n = 1'b0;
      else destination_rst_n = 1'b0;
      repeat (3) @(posedge destination_clk);
      #(500ps);
      source_rst_n = 1'b1;
      destination_rst_n = 1'b1;
      sent = 0;
      received = 0;
      wait (dut.source_active);
      send_pulses(20);
      repeat (8) @(posedge destination_clk);
      if (received != sent) begin errors++; $display("after reset %0d sent, %0d received", sent, received); end
    end

    $fclose(trace);
    if (errors == 0) $display("pulse_sync_tb: PASS");
    else $fatal(1, "pulse_sync_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
