// clock_reset testbench: clock rates, reset release per domain, DOMAIN_RESET holds, loss holds
`timescale 1ns / 1ps

module tb_clock_reset;

  logic osc_clk = 0, dco = 0, adc_clk = 0, usb_clk = 0;
  logic dco_running = 1;
  logic reset_button_n = 0;
  logic [3:0] domain_reset_toggle = '0;
  logic loss_hold_adc = 0, loss_hold_dac = 0, select_fallback = 0, fallback_immediate = 0;

  always #20.0 osc_clk = !osc_clk;
  always #2.381 if (dco_running) dco = !dco;
  always #8.333 if (dco_running) adc_clk = !adc_clk;
  always #8.4 usb_clk = !usb_clk;

  logic core_clk, sdram_clk, sdram_read_clk, dac_clk, dac_clk_90;
  logic osc_rst_n, adc_receiver_rst_n, adc_receiver_stop, adc_board_rst_n, adc_timestamp_enable, register_rst_n;
  logic core_rst_n, sdram_rst_n, adc_rst_n, dac_rst_n, usb_rst_n;
  logic [4:0] domain_in_reset;
  logic adc_pll_lock, fallback_pll_lock;

  clock_reset dut (
    .osc_clk, .reset_button_n, .adc_reference(dco), .adc_clk, .usb_clk, .domain_reset_toggle,
    .loss_hold_adc, .loss_hold_dac, .select_fallback, .fallback_immediate,
    .core_clk, .sdram_clk, .sdram_read_clk, .dac_clk, .dac_clk_90,
    .osc_rst_n, .adc_receiver_rst_n, .adc_receiver_stop, .adc_board_rst_n, .adc_timestamp_enable, .register_rst_n,
    .core_rst_n, .sdram_rst_n, .adc_rst_n, .dac_rst_n, .usb_rst_n,
    .domain_in_reset, .adc_pll_lock, .fallback_pll_lock
  );

  int errors = 0;

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  // A reset must change only just after a rising edge of its own clock, or while that clock
  // is not needed (assertion), so release is checked against the clock edge times
  realtime core_edge, sdram_edge, dac_edge, usb_edge;
  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge sdram_clk) sdram_edge = $realtime;
  always @(posedge dac_clk) dac_edge = $realtime;
  always @(posedge usb_clk) usb_edge = $realtime;

  always @(posedge core_rst_n) expect_true($realtime - core_edge < 0.5, "core reset released off its edge");
  always @(posedge sdram_rst_n) expect_true($realtime - sdram_edge < 0.5, "sdram reset released off its edge");
  always @(posedge dac_rst_n) expect_true($realtime - dac_edge < 0.5, "dac reset released off its edge");
  always @(posedge usb_rst_n) expect_true($realtime - usb_edge < 0.5, "usb reset released off its edge");

  // ADC receiver restart order, sampled between osc edges: the receiver reset changes only
  // while the edge clock has been stopped for two osc cycles, the edge clock starts only
  // two osc cycles after the reset ends, and the adc domain leaves reset only after a
  // restart that followed the board reset or the monitor's last hold
  int stopped_cycles = 0, released_cycles = 0;
  logic receiver_stop_last = 1'b1, receiver_rst_n_last = 1'b1;
  realtime hold_end_time = 0.0, receiver_start_time = -1.0;

  always @(negedge osc_clk) begin
    if (adc_receiver_rst_n != receiver_rst_n_last)
      expect_true(adc_receiver_stop && stopped_cycles >= 2,
                  "ADC receiver reset changed while the edge clock ran");
    if (receiver_stop_last && !adc_receiver_stop) begin
      expect_true(adc_receiver_rst_n && released_cycles >= 2,
                  "edge clock started with the ADC receiver in reset or just released");
      receiver_start_time = $realtime;
    end
    stopped_cycles = adc_receiver_stop ? stopped_cycles + 1 : 0;
    released_cycles = adc_receiver_rst_n ? released_cycles + 1 : 0;
    receiver_stop_last = adc_receiver_stop;
    receiver_rst_n_last = adc_receiver_rst_n;
  end

  always @(negedge loss_hold_adc) hold_end_time = $realtime;
  always @(negedge reset_button_n) begin
    hold_end_time = $realtime;
    receiver_start_time = -1.0;
  end
  always @(posedge adc_rst_n)
    expect_true(!adc_receiver_stop && receiver_start_time > hold_end_time,
                "adc domain released before the ADC receiver restarted");

  // The timestamp's enable changes only at an adc edge while the ADC clock runs, except while
  // the receiver restart has adc_edge stopped, and counts at most the first two adc edges
  // after the hold register rises
  realtime adc_edge_time = 0.0;
  int counted_in_hold = 0;
  always @(posedge adc_clk) begin
    adc_edge_time = $realtime;
    if (dut.timestamp_hold && adc_timestamp_enable) counted_in_hold++;
  end
  always @(posedge loss_hold_adc) counted_in_hold = 0;
  always @(adc_timestamp_enable)
    if (reset_button_n && dco_running && !adc_receiver_stop)
      expect_true($realtime - adc_edge_time < 0.5, "timestamp enable changed off an adc edge");

  // The timestamp runs again in the adc cycle in which the monitor's hold releases the domain
  realtime adc_release_time = -1.0, timestamp_start_time = -1.0;
  always @(posedge adc_rst_n) adc_release_time = $realtime;
  always @(posedge adc_timestamp_enable) timestamp_start_time = $realtime;

  task automatic measure(input string name, input int which, input realtime expected);
    realtime first, second;
    for (int edge_count = 0; edge_count <= 10; edge_count++) begin
      case (which)
        0: @(posedge core_clk);
        1: @(posedge sdram_clk);
        default: @(posedge dac_clk);
      endcase
      if (edge_count == 0) first = $realtime;
    end
    second = $realtime;
    expect_true((second - first) / 10 > expected * 0.999 && (second - first) / 10 < expected * 1.001,
                $sformatf("%s period %.3f ns, expected %.3f ns", name, (second - first) / 10, expected));
  endtask

  initial begin
    realtime held_from, released_at;

    #1000 reset_button_n = 1;

    // Every domain leaves reset once the PLLs lock
    wait (core_rst_n && sdram_rst_n && adc_rst_n && dac_rst_n && usb_rst_n && register_rst_n);
    repeat (4) @(posedge core_clk);
    expect_true(domain_in_reset == 5'b00000, $sformatf("STATUS shows %b after start", domain_in_reset));
    measure("core", 0, 20.0);
    measure("sdram", 1, 7.5);
    measure("dac", 2, 1000.0 / 60.0);

    // DOMAIN_RESET[1] holds the sdram domain alone for 64 osc cycles
    domain_reset_toggle[1] = 1;
    @(negedge sdram_rst_n) held_from = $realtime;
    @(posedge sdram_rst_n) released_at = $realtime;
    expect_true(released_at - held_from >= 64 * 40.0 && released_at - held_from < 70 * 40.0,
                $sformatf("sdram held %.0f ns", released_at - held_from));
    expect_true(core_rst_n && adc_rst_n && dac_rst_n && usb_rst_n, "other domains disturbed");

    // DOMAIN_RESET[0] on the core leaves the register file running and shows in STATUS
    domain_reset_toggle[0] = 1;
    @(negedge core_rst_n);
    repeat (6) @(posedge core_clk);
    expect_true(register_rst_n, "register file reset by a core reset");
    expect_true(domain_in_reset[0], "STATUS misses the core reset");
    @(posedge core_rst_n);
    repeat (6) @(posedge core_clk);
    expect_true(!domain_in_reset[0], "STATUS keeps the core reset");

    // Two requests on two domains at once
    domain_reset_toggle[2] = 1;
    domain_reset_toggle[3] = 1;
    #200;
    expect_true(!adc_rst_n && !dac_rst_n, "adc and dac requests not both seen");
    expect_true(adc_timestamp_enable, "timestamp stopped by a DOMAIN_RESET of the adc domain");
    wait (adc_rst_n && dac_rst_n);

    // A monitor hold with the ADC clock running stops the timestamp at an adc edge
    loss_hold_adc = 1;
    #400;
    expect_true(!adc_timestamp_enable, "timestamp still running in the monitor's hold");
    expect_true(counted_in_hold <= 2, $sformatf("timestamp counted %0d adc edges in the monitor's hold",
                                                counted_in_hold));
    loss_hold_adc = 0;
    wait (adc_rst_n);

    // The ADC clock stops: PLL_ADC's lock holds, so only the monitor's holds take the domains
    dco_running = 0;
    #2000;
    expect_true(adc_pll_lock, "PLL_ADC lock fell although its reference only stopped");
    loss_hold_adc = 1;
    loss_hold_dac = 1;
    #200;
    expect_true(!adc_rst_n && !dac_rst_n, "adc and dac not held by the loss holds");
    expect_true(core_rst_n && sdram_rst_n && usb_rst_n, "other domains disturbed by the loss");
    select_fallback = 1;
    fallback_immediate = 1;
    #200;
    measure("dac on the fallback", 2, 1000.0 / 60.0);

    // Back: lock falls at the first edge, relocks, and the holds end after the switch back
    dco_running = 1;
    #500;
    expect_true(!adc_pll_lock, "PLL_ADC lock did not fall when its reference returned");
    #200;
    expect_true(adc_receiver_stop && !adc_receiver_rst_n, "ADC receiver running while PLL_ADC is unlocked");
    wait (adc_pll_lock);
    #2000;
    expect_true(!adc_timestamp_enable, "timestamp running with the adc clock back but the domain held");
    expect_true(counted_in_hold <= 2, $sformatf("timestamp counted %0d adc edges in the monitor's hold",
                                                counted_in_hold));
    loss_hold_adc = 0;
    select_fallback = 0;
    wait (adc_rst_n);
    #1;
    expect_true(adc_timestamp_enable && timestamp_start_time == adc_release_time,
                $sformatf("timestamp started at %.3f ns, the adc domain released at %.3f ns",
                          timestamp_start_time, adc_release_time));
    #400;
    fallback_immediate = 0;
    #400;
    loss_hold_dac = 0;
    wait (adc_rst_n && dac_rst_n);
    measure("dac back on PLL_ADC", 2, 1000.0 / 60.0);

    // The board reset takes everything, the register file included
    reset_button_n = 0;
    #300;
    expect_true(!register_rst_n && !core_rst_n && !sdram_rst_n && !adc_rst_n && !dac_rst_n &&
                !usb_rst_n && !adc_board_rst_n, "board reset missed a domain");
    reset_button_n = 1;
    wait (core_rst_n && sdram_rst_n && adc_rst_n && dac_rst_n && usb_rst_n && register_rst_n);

    if (errors == 0) $display("check-clock-reset: PASS");
    else $display("check-clock-reset: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("check-clock-reset: FAIL, timed out");
    $finish;
  end

endmodule
