// Clock-loss monitor, osc domain
//
// We watch the adc clock three ways: a bit that the adc domain flips every 16
// cycles must toggle within ACTIVITY_LIMIT osc cycles, the adc cycles counted
// over each window of 2^WINDOW_BITS osc cycles must lie within RATE_TOLERANCE
// of RATE_EXPECTED, and PLL_ADC must be locked. When one fails we hold the adc
// and dac domains and run the DAC from the fallback clock. Recovery waits for
// GOOD_WINDOWS good windows in a row, resends the ADC set-up, releases the adc
// domain until word alignment holds, then moves the DAC clock back while the
// dac domain is still held, and releases it.
module clock_monitor #(
  parameter int ACTIVITY_LIMIT = 25,
  parameter int WINDOW_BITS = 16,
  parameter int RATE_EXPECTED = 157286,
  parameter int RATE_TOLERANCE = 157,
  parameter int GOOD_WINDOWS = 4,
  parameter int RESEND_PERIOD = 250000,
  parameter int SETUP_TIMEOUT = 25000,
  parameter int ALIGN_TIMEOUT = 25000,
  parameter int SWITCH_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // adc domain and PLL_ADC, already synchronized
  input  logic        activity_toggle,
  input  logic [7:0]  cycle_gray,
  input  logic        alignment_held,
  input  logic        adc_locked,

  // ADC set-up resend, one pulse each way
  output logic        resend_request,
  input  logic        resend_done,

  // clock_reset
  output logic        hold_adc,
  output logic        hold_dac,
  output logic        select_fallback,
  output logic        immediate,

  // register file: event pulses, CLOCK_STATUS and ADC_RATE
  output logic        clock_lost,
  output logic        alignment_failed,
  output logic [5:0]  status,
  output logic [19:0] rate
);

  // Activity: an edge of the toggle within ACTIVITY_LIMIT cycles
  localparam int IDLE_BITS = $clog2(ACTIVITY_LIMIT + 1);

  logic                 toggle_last;
  logic [IDLE_BITS-1:0] idle;
  logic                 active;

  assign active = idle != IDLE_BITS'(ACTIVITY_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      idle <= IDLE_BITS'(ACTIVITY_LIMIT);
    end else begin
      toggle_last <= activity_toggle;
      if (activity_toggle != toggle_last) idle <= '0;
      else if (active) idle <= idle + 1'b1;
    end
  end

  // Rate: adc cycles between samples of the Gray count, summed over a window
  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    for (int b = 7; b >= 0; b--) from_gray[b] = ^(gray >> b);
  endfunction

  localparam logic [19:0] RATE_LOW = 20'(RATE_EXPECTED - RATE_TOLERANCE);
  localparam logic [19:0] RATE_HIGH = 20'(RATE_EXPECTED + RATE_TOLERANCE);

  logic [7:0]             cycles_seen, cycles_last, cycles_step;
  logic [WINDOW_BITS-1:0] window_count;
  logic [19:0]            window_sum;
  logic [20:0]            window_next;
  logic [19:0]            window_total;
  logic                   window_end, window_in_range, window_clean, rate_in_window;
  logic                   window_good;

  assign cycles_seen     = from_gray(cycle_gray);
  assign cycles_step     = cycles_seen - cycles_last;
  assign window_next     = {1'b0, window_sum} + 21'(cycles_step);
  assign window_total    = window_next[20] ? '1 : window_next[19:0];
  assign window_end      = &window_count;
  assign window_in_range = window_total >= RATE_LOW && window_total <= RATE_HIGH;

  // A window counts only if activity and lock held all through it
  assign window_good = window_clean && active && adc_locked && window_in_range;

  // Recovery sequence
  typedef enum logic [2:0] {START, LOST, SETUP, ALIGN, SWITCH, SETTLE, RUN} state_t;

  localparam int TIMER_BITS = $clog2(RESEND_PERIOD + 1);
  localparam int GOOD_BITS = $clog2(GOOD_WINDOWS + 1);

  state_t                state, next_state;
  logic [TIMER_BITS-1:0] timer;
  logic [GOOD_BITS-1:0]  good_windows;
  logic                  trouble, restart_timer, request_setup, count_loss, count_failure;
  logic                  entering_lost, last_alignment_failed;

  assign trouble = !active || !adc_locked || (window_end && window_clean && !window_in_range);

  function automatic logic timer_at(input logic [TIMER_BITS-1:0] count, input int limit);
    return count == TIMER_BITS'(limit - 1);
  endfunction

  always_comb begin
    next_state = state;
    request_setup = 1'b0;
    count_loss = 1'b0;
    count_failure = 1'b0;
    restart_timer = 1'b0;
    unique case (state)
      START:
        if (active && adc_locked) next_state = ALIGN;
        else if (window_end) next_state = LOST;
      LOST:
        if (good_windows == GOOD_BITS'(GOOD_WINDOWS) && active && adc_locked) begin
          next_state = SETUP;
          request_setup = 1'b1;
        end else if (timer_at(timer, RESEND_PERIOD)) begin
          restart_timer = 1'b1;
          request_setup = 1'b1;
        end
      SETUP:
        if (trouble) next_state = LOST;
        else if (resend_done || timer_at(timer, SETUP_TIMEOUT)) next_state = ALIGN;
      ALIGN:
        if (trouble) next_state = LOST;
        else if (alignment_held) next_state = SWITCH;
        else if (timer_at(timer, ALIGN_TIMEOUT)) begin
          next_state = LOST;
          count_failure = 1'b1;
        end
      SWITCH:
        if (trouble) next_state = LOST;
        else if (timer_at(timer, SWITCH_CYCLES)) next_state = SETTLE;
      SETTLE:
        if (trouble) next_state = LOST;
        else if (timer_at(timer, SWITCH_CYCLES)) next_state = RUN;
      default:
        if (trouble) begin
          next_state = LOST;
          count_loss = 1'b1;
        end
    endcase
    if (next_state != state) restart_timer = 1'b1;
  end

  assign entering_lost = next_state == LOST && state != LOST;

  // Windows, counted from the hold: the window under way when a hold begins never counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_last <= '0;
      window_count <= '0;
      window_sum <= '0;
      window_clean <= 1'b0;
      rate <= '0;
      rate_in_window <= 1'b0;
      good_windows <= '0;
    end else begin
      cycles_last <= cycles_seen;
      window_count <= window_count + 1'b1;
      if (window_end) begin
        window_sum <= '0;
        window_clean <= active && adc_locked;
        rate <= window_total;
        rate_in_window <= window_in_range;
      end else begin
        window_sum <= window_total;
        if (!active || !adc_locked || entering_lost) window_clean <= 1'b0;
      end

      if (entering_lost) good_windows <= '0;
      else if (state == LOST && window_end)
        good_windows <= !window_good ? '0
                      : good_windows == GOOD_BITS'(GOOD_WINDOWS) ? good_windows : good_windows + 1'b1;
    end
  end

  // State, holds and clock select. The mux follows one cycle after the holds, so
  // the dac domain is already in reset whenever its clock moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      timer <= '0;
      last_alignment_failed <= 1'b0;
      resend_request <= 1'b0;
      clock_lost <= 1'b0;
      alignment_failed <= 1'b0;
      hold_adc <= 1'b1;
      hold_dac <= 1'b1;
      select_fallback <= 1'b1;
      immediate <= 1'b1;
    end else begin
      state <= next_state;
      timer <= restart_timer ? '0 : timer + 1'b1;
      if (count_failure) last_alignment_failed <= 1'b1;
      else if (next_state == RUN && state != RUN) last_alignment_failed <= 1'b0;
      resend_request <= request_setup;
      clock_lost <= count_loss;
      alignment_failed <= count_failure;
      hold_adc <= next_state inside {START, LOST, SETUP};
      hold_dac <= next_state != RUN;
      select_fallback <= state inside {START, LOST, SETUP, ALIGN};
      immediate <= !(state inside {SETTLE, RUN});
    end
  end

  // The activity bit leaves through a register of its own, because the core
  // domain synchronizes status and must not see the count compare glitch
  logic status_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) status_active <= 1'b0;
    else status_active <= active;
  end

  assign status = {rate_in_window, status_active, adc_locked, last_alignment_failed, select_fallback, hold_dac};

endmodule
