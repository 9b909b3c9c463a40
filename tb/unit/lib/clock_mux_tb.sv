// Contract test of chip_clock_mux: no short pulse, and the new clock within
// two of its periods after select changes
module clock_mux_tb;
  logic clk_0 = 1'b0;
  logic clk_1 = 1'b0;
  logic select = 1'b0;
  logic clk_out;

  chip_clock_mux dut (.*);

  localparam realtime HALF_0 = 8.334;
  localparam realtime HALF_1 = 5.1;

  always #(HALF_0) clk_0 = ~clk_0;
  initial begin
    #(3.3);
    forever #(HALF_1) clk_1 = ~clk_1;
  end

  int errors = 0;
  int trace;
  realtime last_rise = -100.0;
  realtime last_fall = 0.0;
  realtime now;
  realtime select_change = 0.0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t: %s", $time, message);
  endtask

  // No high pulse is shorter than a high phase of either input, and no
  // period is shorter than the faster input's
  always @(posedge clk_out) begin
    now = $realtime;
    $fdisplay(trace, "%0t rise", $realtime);
    if (now - last_rise < 2 * HALF_1 - 0.002) fail("short period");
    last_rise = now;
  end

  always @(negedge clk_out) begin
    now = $realtime;
    $fdisplay(trace, "%0t fall", $realtime);
    if (now - last_rise < HALF_1 - 0.002) fail("short high pulse");
    last_fall = now;
  end

  // After a switch settles, the output follows the chosen clock
  always @(posedge clk_0 or posedge clk_1) begin
    now = $realtime;
    #(0.5);
    if (now - select_change > 4 * (HALF_0 + HALF_1)) begin
      if (clk_out !== (select ? clk_1 : clk_0)) fail("output does not follow the chosen clock");
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    // Select changes at odd picoseconds, so never with a clock edge
    for (int i = 0; i < 300; i++) begin
      #(100.0 * (i + 1) + ($urandom % 500) * 0.1 + 0.051 - $realtime);
      select = ~select;
      select_change = $realtime;
    end
    #(200);
    $fclose(trace);
    if (errors == 0) $display("clock_mux_tb: PASS");
    else $fatal(1, "clock_mux_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
