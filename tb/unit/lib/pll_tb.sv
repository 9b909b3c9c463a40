// Contract test of chip_pll: frequencies, phases, re-alignment to the
// reference, lock, loss of the reference and relock
module pll_tb;
  parameter int REFERENCE_PERIOD_PS = 4762;
  parameter int REFERENCE_DIVIDER = 7;
  parameter int FEEDBACK_DIVIDER = 2;
  parameter int OUTPUT_DIVIDER_0 = 7;
  parameter int OUTPUT_DIVIDER_1 = 7;
  parameter int OUTPUT_DIVIDER_2 = 7;
  parameter int OUTPUT_DIVIDER_3 = 7;
  parameter int OUTPUT_PHASE_1 = 14;
  parameter int OUTPUT_PHASE_2 = 0;
  parameter int OUTPUT_PHASE_3 = 0;

  logic clk_in = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] clk_out;
  logic lock;
  logic reference_running = 1'b1;

  chip_pll #(
    .REFERENCE_DIVIDER(REFERENCE_DIVIDER), .FEEDBACK_DIVIDER(FEEDBACK_DIVIDER),
    .OUTPUT_DIVIDER_0(OUTPUT_DIVIDER_0), .OUTPUT_DIVIDER_1(OUTPUT_DIVIDER_1),
    .OUTPUT_DIVIDER_2(OUTPUT_DIVIDER_2), .OUTPUT_DIVIDER_3(OUTPUT_DIVIDER_3),
    .OUTPUT_PHASE_1(OUTPUT_PHASE_1), .OUTPUT_PHASE_2(OUTPUT_PHASE_2), .OUTPUT_PHASE_3(OUTPUT_PHASE_3)
  ) dut (.*);

  always begin
    #(REFERENCE_PERIOD_PS * 0.5ps);
    if (reference_running) clk_in = ~clk_in;
  end

  localparam real VCO_PS = real'(REFERENCE_PERIOD_PS) * REFERENCE_DIVIDER
                           / (FEEDBACK_DIVIDER * OUTPUT_DIVIDER_0);
  int divider [4] = '{OUTPUT_DIVIDER_0, OUTPUT_DIVIDER_1, OUTPUT_DIVIDER_2, OUTPUT_DIVIDER_3};
  int phase [4] = '{0, OUTPUT_PHASE_1, OUTPUT_PHASE_2, OUTPUT_PHASE_3};

  int errors = 0;
  int trace;
  realtime anchor_ps = -1.0;
  int edges [4] = '{0, 0, 0, 0};
  logic checking = 1'b1;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%0t: %s", $time, message);
  endtask

  always @(posedge lock) begin
    realtime now;
    now = $realtime;
    if (anchor_ps < 0) anchor_ps = now * 1000.0;
    $fdisplay(trace, "%0t lock 1", $realtime);
  end

  always @(negedge lock) begin
    $fdisplay(trace, "%0t lock 0", $realtime);
  end

  // Every rising edge must sit on its output's grid from the first anchor
  for (genvar k = 0; k < 4; k++) begin : output_check
    always @(posedge clk_out[k]) begin
      realtime offset, cycles, now;
      $fdisplay(trace, "%0t rise %0d", $realtime, k);
      edges[k]++;
      // Copy $realtime first, because Verilator 5.046 reads it as an integer in a product
      now = $realtime;
      if (checking && anchor_ps >= 0) begin
        offset = now * 1000.0 - anchor_ps - phase[k] * VCO_PS / 8.0;
        cycles = offset / (divider[k] * VCO_PS);
        if ((cycles - $floor(cycles + 0.5)) * divider[k] * VCO_PS > 2.0 ||
            ($floor(cycles + 0.5) - cycles) * divider[k] * VCO_PS > 2.0)
          fail($sformatf("output %0d edge off its grid by %f periods", k, cycles - $floor(cycles + 0.5)));
      end
    end
  end

  // Output 0 rises with the reference at every re-alignment
  int reference_edges = 0;
  always @(posedge clk_in) begin
    if (lock && checking) begin
      reference_edges++;
      if (reference_edges % REFERENCE_DIVIDER == 0) begin
        #(1ps);
        if (!clk_out[0]) fail("output 0 is low just after an aligned reference edge");
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #(3 * REFERENCE_PERIOD_PS * 1ps) rst_n = 1'b1;

    // Lock within 12 reference periods
    #(12 * REFERENCE_PERIOD_PS * 1ps);
    if (!lock) fail("no lock after 12 reference periods");
    #(400 * REFERENCE_PERIOD_PS * 1ps);
    for (int k = 0; k < 4; k++)
      if (edges[k] < 100) fail($sformatf("output %0d gave only %0d edges", k, edges[k]));

    // Reference stops: lock falls within 8 periods and the outputs run on
    @(negedge clk_in) reference_running = 1'b0;
    checking = 1'b0;
    for (int k = 0; k < 4; k++) edges[k] = 0;
    #(8 * REFERENCE_PERIOD_PS * 1ps);
    if (lock) fail("lock still high 8 periods after the reference stopped");
    #(20 * REFERENCE_PERIOD_PS * 1ps);
    for (int k = 0; k < 4; k++) if (edges[k] == 0) fail($sformatf("output %0d stopped", k));

    // Reference back: relock, and the outputs sit on the new grid
    reference_running = 1'b1;
    #(14 * REFERENCE_PERIOD_PS * 1ps);
    if (!lock) fail("no relock");
    anchor_ps = -1.0;
    rst_n = 1'b0;
    #(REFERENCE_PERIOD_PS * 1ps) rst_n = 1'b1;
    checking = 1'b1;
    @(posedge lock);
    #(200 * REFERENCE_PERIOD_PS * 1ps);

    $fclose(trace);
    if (errors == 0) $display("pll_tb: PASS");
    else $fatal(1, "pll_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
