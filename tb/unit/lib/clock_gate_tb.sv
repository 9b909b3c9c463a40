// Contract test of chip_icg and chip_clock_divider. A register on the made
// clock, qualified by clk_en, samples a counter on the parent clock, and must
// take exactly the pre-edge value at exactly the edges the contract names.
module clock_gate_tb;
  parameter int RATIO = 0;   // 0 tests chip_icg, otherwise chip_clock_divider

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic clk_out;
  logic clk_en;
  logic strobe;
  logic [15:0] parent_count = '0;
  logic [15:0] captured = '0;
  logic [15:0] expected = '0;
  logic [15:0] updates = '0;
  logic [15:0] expected_updates = '0;
  logic update_due;
  int strobe_phase;
  int errors = 0;
  int trace;

  always #5 clk = ~clk;

  if (RATIO == 0) begin : gate
    chip_icg dut (.clk_in(clk), .enable, .clk_out, .clk_en);
    assign strobe = 1'b0;
    assign update_due = enable;
  end else begin : divider
    chip_clock_divider #(.RATIO(RATIO)) dut (.clk_in(clk), .rst_n, .clk_out, .clk_en, .strobe);
    assign update_due = strobe;
  end

  // Parent-domain state, including the enable the gated side depends on
  always @(posedge clk) begin
    parent_count <= parent_count + 1'b1;
    enable <= ($urandom % 3) != 0;
    if (update_due) begin
      expected <= parent_count;
      expected_updates <= expected_updates + 1'b1;
    end
  end

  // Register on the made clock
  always @(posedge clk_out) begin
    if (clk_en) begin
      captured <= parent_count;
      updates <= updates + 1'b1;
    end
  end

  // Strobe pattern: first high in the cycle after the first edge out of reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) strobe_phase <= 0;
    else strobe_phase <= (strobe_phase == RATIO - 1) ? 0 : strobe_phase + 1;
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #23 rst_n = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      $fdisplay(trace, "%h %h %b", captured, updates, strobe);
      if (captured !== expected || updates !== expected_updates) begin
        errors++;
        if (errors < 10) $display("%0t: captured %h after %0d updates, expected %h after %0d",
                                  $time, captured, updates, expected, expected_updates);
      end
      if (RATIO != 0 && strobe !== (RATIO == 1 || strobe_phase == 1)) begin
        errors++;
        if (errors < 10) $display("%0t: strobe %b at phase %0d", $time, strobe, strobe_phase);
      end
    end
    $fclose(trace);
    if (errors == 0) $display("clock_gate_tb RATIO=%0d: PASS", RATIO);
    else $fatal(1, "clock_gate_tb RATIO=%0d: FAIL, %0d mismatches", RATIO, errors);
    $finish;
  end
endmodule
