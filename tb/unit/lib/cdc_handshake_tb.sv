// Crossing test of cdc_handshake on two unrelated clocks, with resets of
// each side alone in mid-traffic and a transfer right after each reset
module cdc_handshake_tb;
  parameter int SOURCE_HALF_PERIOD_PS = 3500;
  parameter int DESTINATION_HALF_PERIOD_PS = 4650;
  localparam int WIDTH = 24;

  logic source_clk = 1'b0;
  logic destination_clk = 1'b0;
  logic source_rst_n = 1'b0;
  logic destination_rst_n = 1'b0;
  logic source_valid = 1'b0;
  logic [WIDTH-1:0] source_data = '0;
  logic source_ready;
  logic destination_ready = 1'b0;
  logic destination_valid;
  logic [WIDTH-1:0] destination_data;

  cdc_handshake #(.WIDTH(WIDTH)) dut (.*);

  always #(SOURCE_HALF_PERIOD_PS * 1ps) source_clk = ~source_clk;
  initial begin
    #(777ps);
    forever #(DESTINATION_HALF_PERIOD_PS * 1ps) destination_clk = ~destination_clk;
  end

  logic [WIDTH-1:0] in_flight [$];
  logic [WIDTH-1:0] offered;
  logic offered_valid = 1'b0;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int trace;
  logic after_reset = 1'b0;
  int source_after_reset = 0;
  int destination_after_reset = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t: %s", $time, message);
  endtask

  always @(posedge source_clk) begin
    if (source_ready && !(source_rst_n && destination_rst_n)) fail("source_ready in reset");
    if (source_valid && source_ready) begin
      in_flight.push_back(source_data);
      sent++;
      if (after_reset) source_after_reset++;
    end
  end

  always @(negedge source_clk) begin
    if (!(source_valid && !source_ready)) begin
      source_valid <= after_reset || ($urandom % 3) == 0;
      source_data <= WIDTH'($urandom);
    end
  end

  always @(posedge destination_clk) begin
    if (destination_valid && !(source_rst_n && destination_rst_n)) fail("destination_valid in reset");
    // The offered word must hold until it is taken
    if (offered_valid && destination_valid && destination_data !== offered) fail("data changed while offered");
    offered_valid <= destination_valid && !destination_ready;
    offered <= destination_data;
    if (destination_valid && destination_ready) begin
      if (in_flight.size() == 0) fail("word out of nothing");
      else if (destination_data !== in_flight.pop_front()) fail("wrong word");
      $fdisplay(trace, "%0t %h", $time, destination_data);
      received++;
      if (after_reset) destination_after_reset++;
    end
  end

  always @(negedge destination_clk) destination_ready <= after_reset || ($urandom % 2) == 0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #(20ns);
    source_rst_n = 1'b1;
    destination_rst_n = 1'b1;
    repeat (2000) @(posedge source_clk);

    for (int round = 0; round < 6; round++) begin
      repeat (100 + $urandom % 37) @(posedge source_clk);
      #(900ps);
      if (round % 2 == 0) source_rst_n = 1'b0;
      else destination_rst_n = 1'b0;
      offered_valid = 1'b0;
      in_flight.delete();
      repeat (2 + round) @(posedge destination_clk);
      #(600ps);
      source_rst_n = 1'b1;
      destination_rst_n = 1'b1;
      after_reset = 1'b1;
      source_after_reset = 0;
      destination_after_reset = 0;
      wait (destination_after_reset == 1);
      after_reset = 1'b0;
      if (source_after_reset != 1) fail("more than one word before the first arrived");
    end

    repeat (100) @(posedge source_clk);
    $fclose(trace);
    if (errors == 0 && received > 100) $display("cdc_handshake_tb: PASS, %0d sent, %0d received", sent, received);
    else $fatal(1, "cdc_handshake_tb: FAIL, %0d errors, %0d received", errors, received);
    $finish;
  end
endmodule
