// Contract test of chip_sync: q follows d after STAGES edges, reset to RESET_VALUE
module sync_tb;
  parameter int STAGES = 2;
  localparam int WIDTH = 4;
  localparam logic [WIDTH-1:0] RESET_VALUE = 4'b1010;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [STAGES];
  int errors = 0;
  int trace;

  always #5 clk = ~clk;

  chip_sync #(.WIDTH(WIDTH), .STAGES(STAGES), .RESET_VALUE(RESET_VALUE)) dut (.*);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) history[i] <= RESET_VALUE;
    end else begin
      history[0] <= d;
      for (int i = 1; i < STAGES; i++) history[i] <= history[i-1];
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "/dev/null";
    trace = $fopen(path, "w");
    #17 rst_n = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      $fdisplay(trace, "%h", q);
      if (q !== history[STAGES-1]) errors++;
      d = WIDTH'($urandom);
      // Asynchronous reset pulses away from the clock edges
      if (i % 500 == 250) begin
        #2 rst_n = 1'b0;
        #1 if (q !== RESET_VALUE) errors++;
        #1 rst_n = 1'b1;
      end
    end
    $fclose(trace);
    if (errors == 0) $display("sync_tb STAGES=%0d: PASS", STAGES);
    else $fatal(1, "sync_tb STAGES=%0d: FAIL, %0d mismatches", STAGES, errors);
    $finish;
  end
endmodule
