// clock_monitor with its adc-domain probe and synchronizers: trip time, rate window
// edges, lock drop, stale lock, short glitch, wrong and doubled rate, alignment failure,
// periodic resend, the order of the recovery steps and a trip in each of them
`timescale 1ns / 1ps

module clock_monitor_tb;

  localparam realtime OSC_PERIOD = 40.0;
  localparam realtime WINDOW = 65536 * OSC_PERIOD;
  localparam realtime NOMINAL = 1000.0 / 60.0;

  // Board: osc at 25 MHz, the adc clock with a settable period, stop and glitch
  logic osc_clk = 0, adc_clk = 0, reset_button_n = 0;
  realtime adc_period = NOMINAL;
  realtime next_adc_edge = 3.0;
  realtime last_adc_edge = 0.0;
  bit adc_running = 1;

  always #(OSC_PERIOD / 2) osc_clk = !osc_clk;

  // Edge times accumulate in real time, so the rate has no rounding drift
  initial forever begin
    #(next_adc_edge - $realtime);
    if (adc_running) begin
      adc_clk = !adc_clk;
      last_adc_edge = $realtime;
    end
    next_adc_edge = next_adc_edge + adc_period / 2.0;
  end

  // Clock with T/P = cycles adc cycles in a window
  function automatic realtime period_for(input real cycles);
    return WINDOW / cycles;
  endfunction

  // Resets as clock_reset makes them
  logic osc_rst_n, adc_board_rst_n, adc_rst_n, hold_adc_q;

  chip_sync board_sync (.clk(osc_clk), .rst_n(reset_button_n), .d(1'b1), .q(osc_rst_n));
  chip_sync adc_board_sync (.clk(adc_clk), .rst_n(osc_rst_n), .d(1'b1), .q(adc_board_rst_n));

  always_ff @(posedge osc_clk or negedge osc_rst_n)
    if (!osc_rst_n) hold_adc_q <= 1'b1;
    else hold_adc_q <= hold_adc;

  chip_sync adc_release (.clk(adc_clk), .rst_n(!hold_adc_q), .d(1'b1), .q(adc_rst_n));

  // Capture stand-in: aligned 150 cycles after the adc domain leaves reset, if it can align
  bit alignable = 1;
  logic aligned;
  int aligned_wait;

  always_ff @(posedge adc_clk or negedge adc_rst_n)
    if (!adc_rst_n) begin
      aligned <= 1'b0;
      aligned_wait <= 0;
    end else if (!alignable) begin
      aligned <= 1'b0;
      aligned_wait <= 0;
    end else if (aligned_wait < 150) aligned_wait <= aligned_wait + 1;
    else aligned <= 1'b1;

  // Probe, synchronizers and the monitor, as in echo_generator
  logic       activity_toggle, alignment_held, activity_toggle_osc, alignment_held_osc;
  logic [7:0] cycle_gray, cycle_gray_osc;
  logic       pll_lock = 0, lock_osc;

  adc_clock_probe probe (
    .clk(adc_clk), .board_rst_n(adc_board_rst_n), .rst_n(adc_rst_n), .aligned,
    .activity_toggle, .cycle_gray, .alignment_held
  );

  chip_sync #(.WIDTH(10)) adc_into_osc (
    .clk(osc_clk), .rst_n(osc_rst_n), .d({activity_toggle, alignment_held, cycle_gray}),
    .q({activity_toggle_osc, alignment_held_osc, cycle_gray_osc})
  );

  chip_sync lock_sync (.clk(osc_clk), .rst_n(osc_rst_n), .d(pll_lock), .q(lock_osc));

  logic        resend_request, resend_done = 0;
  logic        hold_adc, hold_dac, select_fallback, immediate, clock_lost, alignment_failed;
  logic [5:0]  status;
  logic [19:0] rate;

  clock_monitor dut (
    .clk(osc_clk), .rst_n(osc_rst_n),
    .activity_toggle(activity_toggle_osc), .cycle_gray(cycle_gray_osc),
    .alignment_held(alignment_held_osc), .adc_locked(lock_osc),
    .resend_request, .resend_done,
    .hold_adc, .hold_dac, .select_fallback, .immediate,
    .clock_lost, .alignment_failed, .status, .rate
  );

  // Register file stand-in: each resend takes 2 us
  realtime resend_times [$];

  always @(posedge osc_clk)
    if (resend_request) begin
      resend_times.push_back($realtime);
      fork begin
        #2000;
        @(posedge osc_clk) resend_done <= 1'b1;
        @(posedge osc_clk) resend_done <= 1'b0;
      end join_none
    end

  // Event log; the checks wait 1 ns after an edge so that the log has it
  int losses = 0, failures = 0, errors = 0;
  realtime dac_hold_rose, dac_hold_fell, adc_hold_fell, fallback_fell, immediate_fell;

  always @(posedge osc_clk) begin
    if (clock_lost) losses++;
    if (alignment_failed) failures++;
  end

  always @(posedge hold_dac) dac_hold_rose = $realtime;
  always @(negedge hold_dac) dac_hold_fell = $realtime;
  always @(negedge hold_adc) adc_hold_fell = $realtime;
  always @(negedge select_fallback) fallback_fell = $realtime;
  always @(negedge immediate) immediate_fell = $realtime;

  // The clock may move only while the dac domain is held, and moves after the hold
  always @(select_fallback or immediate)
    if (osc_rst_n && !hold_dac) fail($sformatf("clock mux changed (select %b, immediate %b) with the dac domain released",
                                               select_fallback, immediate));

  always @(posedge hold_dac) begin
    #(OSC_PERIOD / 2);
    if (select_fallback && osc_rst_n && !immediate) fail("fallback selected without immediate");
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  task automatic expect_true(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic wait_windows(input real count);
    #(count * WINDOW);
  endtask

  // The ADC comes back: PLL_ADC drops lock at its first edge and relocks 10 us later
  task automatic adc_returns(input realtime period);
    adc_period = period;
    pll_lock = 1'b0;
    next_adc_edge = $realtime + 1.0;
    adc_running = 1;
    #10000 pll_lock = 1'b1;
  endtask

  // Recovery: four good windows after the hold, the final resend, the adc domain, word
  // alignment, the mux back with the dac domain held, then the dac domain
  task automatic expect_recovery(input string what, input realtime held_from);
    wait (!hold_dac);
    #1;
    expect_true(dac_hold_fell - held_from >= 4 * WINDOW,
                $sformatf("%s: dac held only %0.3f ms", what, (dac_hold_fell - held_from) / 1e6));
    expect_true(adc_hold_fell - held_from >= 4 * WINDOW,
                $sformatf("%s: adc held only %0.3f ms", what, (adc_hold_fell - held_from) / 1e6));
    expect_true(resend_times.size() > 0 && resend_times[$] < adc_hold_fell,
                $sformatf("%s: no resend before the adc domain was released", what));
    expect_true(adc_hold_fell < fallback_fell && fallback_fell < immediate_fell &&
                immediate_fell < dac_hold_fell,
                $sformatf("%s: recovery order adc %0.0f, select %0.0f, immediate %0.0f, dac %0.0f",
                          what, adc_hold_fell, fallback_fell, immediate_fell, dac_hold_fell));
    expect_true(dac_hold_fell - adc_hold_fell > 1024 * NOMINAL,
                $sformatf("%s: dac released %0.0f ns after the adc domain, before alignment held",
                          what, dac_hold_fell - adc_hold_fell));
    #(4 * OSC_PERIOD);
    expect_true(status == 6'b111000, $sformatf("%s: CLOCK_STATUS %b after recovery", what, status));
  endtask

  // A loss must hold the dac domain within the trip time of the last adc edge
  task automatic expect_trip(input string what, input int count);
    realtime last;
    last = last_adc_edge;
    wait (hold_dac);
    #1;
    expect_true(dac_hold_rose - last < 1500.0,
                $sformatf("%s: dac held %0.0f ns after the last adc edge", what, dac_hold_rose - last));
    $display("%s: dac held %0.0f ns after the last adc edge", what, dac_hold_rose - last);
    #(4 * OSC_PERIOD);
    expect_true(losses == count, $sformatf("%s: %0d losses counted, expected %0d", what, losses, count));
    expect_true(select_fallback && immediate, $sformatf("%s: DAC clock not on the fallback", what));
  endtask

  task automatic expect_rate(input string what, input int low, input int high);
    expect_true(rate >= 20'(low) && rate <= 20'(high),
                $sformatf("%s: rate %0d, expected %0d to %0d", what, rate, low, high));
  endtask

  initial begin
    realtime held_from;
    int resends;

    // Power-up: adc and dac held until lock and activity, then the recovery steps
    #200 reset_button_n = 1;
    #10000 pll_lock = 1;
    wait (!hold_dac);
    #1;
    expect_true($realtime < 100000, "start-up took longer than 100 us");
    expect_true(adc_hold_fell < fallback_fell && fallback_fell < immediate_fell &&
                immediate_fell < dac_hold_fell, "start-up order");
    $display("start-up: dac released at %0.1f us", $realtime / 1000.0);

    // Steady at the nominal rate: the start-up window is skipped and nothing trips
    wait_windows(3);
    expect_true(losses == 0, "loss at the nominal rate");
    expect_rate("nominal", 157286, 157287);
    expect_true(status == 6'b111000, $sformatf("CLOCK_STATUS %b while running", status));

    // Window edges while running: just inside at both ends
    adc_period = period_for(157442.5);
    wait_windows(3);
    expect_true(losses == 0, "loss at 157,442.5 cycles a window");
    expect_rate("upper edge inside", 157442, 157443);
    adc_period = period_for(157129.5);
    wait_windows(3);
    expect_true(losses == 0, "loss at 157,129.5 cycles a window");
    expect_rate("lower edge inside", 157129, 157130);

    // A glitch of five missing cycles trips nothing
    adc_period = NOMINAL;
    wait_windows(1.5);
    adc_running = 0;
    #(5 * NOMINAL);
    next_adc_edge = $realtime + 0.5;
    adc_running = 1;
    wait_windows(2);
    expect_true(losses == 0 && !hold_dac, "a five-cycle glitch tripped the monitor");

    // The clock stops with PLL_ADC's lock held high
    adc_running = 0;
    expect_trip("stale lock", 1);
    held_from = dac_hold_rose;
    expect_true(pll_lock, "lock should be stale in this case");
    resends = resend_times.size();
    #(21e6);
    expect_true(resend_times.size() == resends + 2,
                $sformatf("%0d resends in 21 ms of loss", resend_times.size() - resends));
    expect_true(resend_times[$] - resend_times[$-1] == 250000 * OSC_PERIOD,
                $sformatf("resends %0.0f ns apart", resend_times[$] - resend_times[$-1]));
    expect_true(resend_times[resends] - held_from > 9.99e6 && resend_times[resends] - held_from < 10.01e6,
                "first resend not 10 ms after the loss");
    expect_true(hold_adc && hold_dac && select_fallback, "released while the clock was stopped");
    adc_returns(NOMINAL);
    expect_recovery("stale lock", held_from);

    // Lock drops with the clock running
    wait_windows(1.3);
    pll_lock = 0;
    #(6 * OSC_PERIOD);
    expect_true(hold_dac, "lock drop not seen within six osc cycles");
    #(4 * OSC_PERIOD);
    expect_true(losses == 2, "lock drop not counted");
    held_from = dac_hold_rose;
    #1000 pll_lock = 1;
    expect_recovery("lock drop", held_from);

    // Window edges just outside: a loss, then no recovery at either outside edge
    adc_period = period_for(157444.5);
    wait (hold_dac);
    #1;
    held_from = dac_hold_rose;
    #(4 * OSC_PERIOD);
    expect_true(losses == 3, "rate just above the window not counted as a loss");
    expect_rate("upper edge outside", 157444, 157445);
    wait_windows(5);
    expect_true(hold_dac && hold_adc, "recovered at 157,444.5 cycles a window");
    adc_period = period_for(157127.5);
    wait_windows(6);
    expect_true(hold_dac && hold_adc, "recovered at 157,127.5 cycles a window");
    expect_rate("lower edge outside", 157127, 157128);
    expect_true(status[5] == 1'b0 && status[0] == 1'b1, $sformatf("CLOCK_STATUS %b outside the window", status));
    adc_period = period_for(157129.5);
    expect_recovery("back inside the window", held_from);
    expect_true(losses == 3, "extra loss counted");

    // A wrong rate that never becomes right: 0.5 % fast for 41 ms
    adc_period = NOMINAL / 1.005;
    wait (hold_dac);
    #1;
    held_from = dac_hold_rose;
    resends = resend_times.size();
    #(41e6);
    expect_true(hold_dac && hold_adc && select_fallback, "released at a wrong rate");
    expect_true(losses == 4, "wrong rate not counted");
    expect_true(resend_times.size() - resends == 4,
                $sformatf("%0d resends in 41 ms at a wrong rate", resend_times.size() - resends));
    expect_true(adc_hold_fell < held_from, "alignment attempted at a wrong rate");

    // A bit clock that has doubled, as in one-lane mode, counts beyond 18 bits
    adc_period = NOMINAL / 2.0;
    wait_windows(2);
    expect_rate("doubled rate", 314572, 314573);
    expect_true(hold_dac && hold_adc, "released at a doubled rate");
    adc_period = NOMINAL;
    expect_recovery("rate corrected", held_from);

    // Alignment failure: the monitor stays on the fallback, counts it and starts again
    wait_windows(1.2);
    adc_running = 0;
    alignable = 0;
    expect_trip("before an alignment failure", 5);
    held_from = dac_hold_rose;
    #(1e6);
    adc_returns(NOMINAL);
    wait (!hold_adc);
    #1;
    expect_true($realtime - held_from >= 4 * WINDOW, "adc released before four windows");
    wait (hold_adc);
    #1;
    expect_true(adc_hold_fell > 0 && $realtime - adc_hold_fell > 0.99e6 && $realtime - adc_hold_fell < 1.01e6,
                $sformatf("alignment wait %0.0f ns", $realtime - adc_hold_fell));
    #(4 * OSC_PERIOD);
    expect_true(failures == 1 && status[2] && hold_dac && select_fallback,
                $sformatf("alignment failure: %0d counted, CLOCK_STATUS %b", failures, status));
    expect_true(losses == 5, "alignment failure counted as a loss");
    held_from = $realtime;
    resends = resend_times.size();
    alignable = 1;
    expect_recovery("after an alignment failure", held_from);
    expect_true(resend_times.size() > resends, "no resend after the alignment failure");
    expect_true(failures == 1 && losses == 5, "counts changed on recovery");

    // Board reset with no ADC clock: the start state gives up after its first window
    // without counting a loss, and recovery needs four windows from the lock
    reset_button_n = 0;
    adc_running = 0;
    pll_lock = 0;
    #1000 reset_button_n = 1;
    #(1.5 * WINDOW);
    expect_true(hold_dac && hold_adc && select_fallback, "released without an ADC clock after power-up");
    #(2 * WINDOW);
    expect_true(dut.state == dut.LOST, "start state kept past its first window");
    adc_returns(NOMINAL);
    held_from = $realtime;
    wait (!hold_dac);
    #1;
    expect_true(adc_hold_fell - held_from >= 4 * WINDOW,
                $sformatf("power-up without a clock: adc released %0.3f ms after the lock",
                          (adc_hold_fell - held_from) / 1e6));
    expect_true(losses == 5, "a power-up without a clock counted as a loss");
    #(4 * OSC_PERIOD);
    expect_true(status == 6'b111000, $sformatf("CLOCK_STATUS %b after a late clock at power-up", status));

    // A trip during recovery steps 1 to 4 sends the monitor back to the loss, counts
    // nothing, and the four windows start again: a lock drop in the set-up, switch and
    // settle steps, and a stop while the capture aligns
    begin
      string names [4] = '{"set-up", "alignment", "switch", "settle"};
      for (int step = 0; step < 4; step++) begin
        string what;
        what = {"a trip in the ", names[step], " step"};
        wait_windows(1.2);
        adc_running = 0;
        expect_trip({"before ", what}, 6 + step);
        #(1e5);
        adc_returns(NOMINAL);
        case (step)
          0: wait (dut.state == dut.SETUP);
          1: wait (dut.state == dut.ALIGN);
          2: wait (dut.state == dut.SWITCH);
          default: wait (dut.state == dut.SETTLE);
        endcase
        held_from = $realtime;
        if (step == 1) adc_running = 0;
        else pll_lock = 0;
        #(40 * OSC_PERIOD);
        expect_true(dut.state == dut.LOST && hold_adc && hold_dac && select_fallback && immediate,
                    $sformatf("%s: state %s, holds adc %b dac %b, fallback %b", what, dut.state.name(), hold_adc,
                              hold_dac, select_fallback));
        expect_true(losses == 6 + step && failures == 1,
                    $sformatf("%s: %0d losses and %0d failures counted", what, losses, failures));
        // the next step's action must not have happened since the trip
        case (step)
          0: expect_true(adc_hold_fell < held_from, {what, ": the adc domain was released after it"});
          1: expect_true(fallback_fell < held_from, {what, ": the muxes left the fallback after it"});
          2: expect_true(immediate_fell < held_from, {what, ": immediate fell after it"});
          default: expect_true(dac_hold_fell < held_from, {what, ": the dac domain was released after it"});
        endcase
        expect_true(status[0] && status[1], $sformatf("%s: CLOCK_STATUS %b back in the loss", what, status));
        if (step == 1) adc_returns(NOMINAL);
        else pll_lock = 1;
        expect_recovery({"after ", what}, held_from);
        expect_true(losses == 6 + step && failures == 1, $sformatf("%s: counts changed on recovery", what));
        $display("%s: back to the loss, dac released %0.3f ms after the trip", what,
                 (dac_hold_fell - held_from) / 1e6);
      end
    end

    $display("clock_monitor_tb: %0d losses, %0d alignment failures, %0d resends", losses, failures,
             resend_times.size());
    if (errors == 0) $display("check-clock-monitor: PASS");
    else $display("check-clock-monitor: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #(400e6);
    $display("check-clock-monitor: FAIL, timed out");
    $finish;
  end

endmodule
