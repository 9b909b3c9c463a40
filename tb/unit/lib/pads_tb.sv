// Contract test of the pad cells: one register in each direction, reset
// values, and a bidirectional pin that is never driven from both sides
module pads_tb;
  localparam int WIDTH = 4;
  localparam logic [WIDTH-1:0] RESET_VALUE = 4'b0110;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [WIDTH-1:0] out_d = '0;
  logic [WIDTH-1:0] out_pad;
  logic [WIDTH-1:0] in_pad = '0;
  logic [WIDTH-1:0] in_q;
  logic [WIDTH-1:0] bidir_d = '0;
  logic output_enable = 1'b0;
  logic [WIDTH-1:0] bidir_q;
  wire  [WIDTH-1:0] bidir_pad;
  logic [WIDTH-1:0] external_data = '0;
  logic external_drive = 1'b0;

  chip_pad_output #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) output_pad (
    .clk, .rst_n, .d(out_d), .pad(out_pad));
  chip_pad_input #(.WIDTH(WIDTH)) input_pad (.clk, .pad(in_pad), .q(in_q));

  // Falling-edge input: its pin changes just after each rising edge
  logic [WIDTH-1:0] falling_pad = '0;
  logic [WIDTH-1:0] falling_q;
  logic [WIDTH-1:0] expected_falling;

  chip_pad_input #(.WIDTH(WIDTH), .FALLING_EDGE(1'b1)) falling_input_pad (
    .clk, .pad(falling_pad), .q(falling_q));
  chip_pad_bidir #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) bidir_pad_cell (
    .clk, .rst_n, .d(bidir_d), .output_enable, .q(bidir_q), .pad(bidir_pad));

  assign bidir_pad = external_drive ? external_data : 'z;

  always #5 clk = ~clk;

  int errors = 0;
  int trace;
  logic [WIDTH-1:0] expected_out;
  logic [WIDTH-1:0] expected_in;
  logic [WIDTH-1:0] expected_bidir;
  logic [WIDTH-1:0] expected_bidir_q;
  logic expected_drive;
  logic pin_driven;
  logic expected_q_known;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_out <= RESET_VALUE;
      expected_bidir <= RESET_VALUE;
      expected_drive <= 1'b0;
      expected_bidir_q <= '0;
      expected_q_known <= 1'b1;
    end else begin
      expected_q_known <= pin_driven;
      expected_out <= out_d;
      expected_bidir <= bidir_d;
      expected_drive <= output_enable;
      expected_bidir_q <= bidir_pad;
    end
  end

  always @(posedge clk) expected_in <= in_pad;

  always @(negedge clk) expected_falling <= falling_pad;

  assign pin_driven = expected_drive || external_drive;

  task automatic check(string what, logic [WIDTH-1:0] actual, logic [WIDTH-1:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors < 20) $display("%0t: %s %b, expected %b", $time, what, actual, expected);
    end
  endtask

  // Checked just after the falling edge, where a rising-edge register would still hold the
  // value before
  always @(posedge clk) begin
    #1;
    falling_pad = WIDTH'($urandom);
  end

  always @(negedge clk) begin
    #1;
    check("falling-edge input register", falling_q, expected_falling);
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    // A released pin carries the far end's value
    external_data = 4'b1001;
    external_drive = 1'b1;
    #(0.5) rst_n = 1'b0;
    #(1.0);
    check("output pad in reset", out_pad, RESET_VALUE);
    check("bidirectional pin in reset", bidir_pad, external_data);
    external_drive = 1'b0;
    #(12.0) rst_n = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      $fdisplay(trace, "%b %b %b %b", out_pad, in_q, bidir_q, bidir_pad);
      check("output pad", out_pad, expected_out);
      check("input register", in_q, expected_in);
      if (expected_q_known) check("bidirectional input", bidir_q, expected_bidir_q);
      if (pin_driven) check("bidirectional pin", bidir_pad, expected_drive ? expected_bidir : external_data);
      out_d = WIDTH'($urandom);
      in_pad = WIDTH'($urandom);
      bidir_d = WIDTH'($urandom);
      external_data = WIDTH'($urandom);
      // The far end drives only while the pin is released and stays released
      output_enable = ($urandom % 3) != 0 && !external_drive;
      external_drive = !expected_drive && !output_enable && ($urandom % 2);
      if (i % 700 == 350) begin
        #(1.0) rst_n = 1'b0;
        #(1.0);
        check("output pad in reset", out_pad, RESET_VALUE);
        check("bidirectional input in reset", bidir_q, '0);
        #(1.0) rst_n = 1'b1;
        external_drive = 1'b0;
      end
    end
    $fclose(trace);
    if (errors == 0) $display("pads_tb: PASS");
    else $fatal(1, "pads_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
