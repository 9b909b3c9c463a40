// Contract test of chip_ddr_out: d_rise in the high phase after the edge,
// d_fall in the low phase after that
module ddr_out_tb;
  localparam int WIDTH = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [WIDTH-1:0] d_rise = '0;
  logic [WIDTH-1:0] d_fall = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] rise_taken;
  logic [WIDTH-1:0] fall_taken;

  chip_ddr_out #(.WIDTH(WIDTH)) dut (.*);

  always #(8.333) clk = ~clk;

  int errors = 0;
  int trace;

  always @(posedge clk) begin
    rise_taken <= d_rise;
    fall_taken <= d_fall;
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #(1.0);
    if (q !== '0) errors++;
    #(20.0) rst_n = 1'b1;
    repeat (2000) begin
      @(posedge clk);
      #(1.0);
      d_rise = WIDTH'($urandom);
      d_fall = WIDTH'($urandom);
      #(4.0);
      $fdisplay(trace, "%b", q);
      if (q !== rise_taken) errors++;
      @(negedge clk);
      #(5.0);
      $fdisplay(trace, "%b", q);
      if (q !== fall_taken) errors++;
    end
    #(3.0) rst_n = 1'b0;
    #(1.0) if (q !== '0) errors++;
    $fclose(trace);
    if (errors == 0) $display("ddr_out_tb: PASS");
    else $fatal(1, "ddr_out_tb: FAIL, %0d errors", errors);
    $finish;
  end
endmodule
