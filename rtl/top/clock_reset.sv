// Clocks and per-domain resets.
// Three PLLs make the core, SDRAM and DAC clocks, and two glitch-free muxes pick the DAC
// clock from PLL_ADC or PLL_FALLBACK as the clock-loss monitor asks. Every domain reset is
// held from the osc domain (board reset, PLL lock, a DOMAIN_RESET request for 64 osc
// cycles, the clock-loss monitor) and released by a synchronizer on the domain's clock.
// The core and sdram resets take a DOMAIN_RESET through that synchronizer too, and only the
// board reset and PLL_SYS lock assert them asynchronously. The ADC receiver is restarted
// from the osc domain, with its edge clock stopped around the reset, after the board reset,
// while PLL_ADC is unlocked and each time the monitor ends its adc hold.
module clock_reset #(
  parameter int SDRAM_READ_PHASE = 9,
  parameter int DOMAIN_RESET_CYCLES = 64
) (
  input  logic       osc_clk,
  input  logic       reset_button_n,
  input  logic       adc_reference,
  input  logic       adc_clk,
  input  logic       usb_clk,

  // one toggle per DOMAIN_RESET request, from the core domain: core, sdram, adc, dac
  input  logic [3:0] domain_reset_toggle,

  // clock-loss monitor (osc domain): adc and dac holds, the DAC clock on the fallback, and
  // the clock muxes switched at once instead of glitch-free
  input  logic       loss_hold_adc,
  input  logic       loss_hold_dac,
  input  logic       select_fallback,
  input  logic       fallback_immediate,

  output logic       core_clk,
  output logic       sdram_clk,
  output logic       sdram_read_clk,
  output logic       dac_clk,
  output logic       dac_clk_90,

  output logic       osc_rst_n,
  output logic       adc_receiver_rst_n,
  output logic       adc_receiver_stop,
  output logic       adc_board_rst_n,
  output logic       adc_timestamp_enable,
  output logic       register_rst_n,
  output logic       core_rst_n,
  output logic       sdram_rst_n,
  output logic       adc_rst_n,
  output logic       dac_rst_n,
  output logic       usb_rst_n,

  // core domain: [0] core, [1] sdram, [2] adc, [3] dac, [4] usb held in reset
  output logic [4:0] domain_in_reset,
  output logic       adc_pll_lock,
  output logic       fallback_pll_lock
);

  localparam int CORE = 0, SDRAM = 1, ADC = 2, DAC = 3, USB = 4;

  // PLLs, with PLL_SYS output 3 and outputs 2 and 3 of the others left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] system_clocks, adc_pll_clocks, fallback_clocks;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       system_lock, adc_lock, fallback_lock;

  chip_pll #(
    .REFERENCE_DIVIDER(1), .FEEDBACK_DIVIDER(2),
    .OUTPUT_DIVIDER_0(8), .OUTPUT_DIVIDER_1(3), .OUTPUT_DIVIDER_2(3), .OUTPUT_DIVIDER_3(8),
    .OUTPUT_PHASE_1(0), .OUTPUT_PHASE_2(SDRAM_READ_PHASE), .OUTPUT_PHASE_3(0)
  ) system_pll (
    .clk_in(osc_clk), .rst_n(reset_button_n), .clk_out(system_clocks), .lock(system_lock)
  );

  chip_pll #(
    .REFERENCE_DIVIDER(7), .FEEDBACK_DIVIDER(2),
    .OUTPUT_DIVIDER_0(7), .OUTPUT_DIVIDER_1(7), .OUTPUT_DIVIDER_2(7), .OUTPUT_DIVIDER_3(7),
    .OUTPUT_PHASE_1(14), .OUTPUT_PHASE_2(0), .OUTPUT_PHASE_3(0)
  ) adc_pll (
    .clk_in(adc_reference), .rst_n(reset_button_n), .clk_out(adc_pll_clocks), .lock(adc_lock)
  );

  chip_pll #(
    .REFERENCE_DIVIDER(5), .FEEDBACK_DIVIDER(12),
    .OUTPUT_DIVIDER_0(10), .OUTPUT_DIVIDER_1(10), .OUTPUT_DIVIDER_2(10), .OUTPUT_DIVIDER_3(10),
    .OUTPUT_PHASE_1(20), .OUTPUT_PHASE_2(0), .OUTPUT_PHASE_3(0)
  ) fallback_pll (
    .clk_in(osc_clk), .rst_n(reset_button_n), .clk_out(fallback_clocks), .lock(fallback_lock)
  );

  assign core_clk       = system_clocks[0];
  assign sdram_clk      = system_clocks[1];
  assign sdram_read_clk = system_clocks[2];

  // DAC clock muxes
  logic dac_select, dac_immediate;

  chip_clock_mux dac_mux (
    .clk_0(adc_pll_clocks[0]), .clk_1(fallback_clocks[0]), .select(dac_select),
    .immediate(dac_immediate), .clk_out(dac_clk)
  );

  chip_clock_mux dac_90_mux (
    .clk_0(adc_pll_clocks[1]), .clk_1(fallback_clocks[1]), .select(dac_select),
    .immediate(dac_immediate), .clk_out(dac_clk_90)
  );

  // Board reset
  logic board_rst_n;

  chip_sync #(.WIDTH(1)) board_sync (
    .clk(osc_clk), .rst_n(reset_button_n), .d(1'b1), .q(board_rst_n)
  );

  assign osc_rst_n = board_rst_n;

  // Lock and requests into the osc domain
  logic [1:0] lock_osc;
  logic [3:0] request_toggle_osc, request_toggle_seen;

  chip_sync #(.WIDTH(2)) lock_sync (
    .clk(osc_clk), .rst_n(board_rst_n), .d({adc_lock, system_lock}), .q(lock_osc)
  );

  // The toggles are cleared with the register file, so their osc side is too
  logic register_hold, register_osc_rst_n;

  assign register_osc_rst_n = !register_hold;

  chip_sync #(.WIDTH(4)) request_sync (
    .clk(osc_clk), .rst_n(register_osc_rst_n), .d(domain_reset_toggle), .q(request_toggle_osc)
  );

  assign adc_pll_lock = lock_osc[1];
  assign fallback_pll_lock = fallback_lock;

  // DOMAIN_RESET hold counters
  localparam int COUNT_BITS = $clog2(DOMAIN_RESET_CYCLES + 1);

  logic [COUNT_BITS-1:0] request_count [4];
  logic [3:0]            request_hold;

  always_ff @(posedge osc_clk or negedge register_osc_rst_n) begin
    if (!register_osc_rst_n) request_toggle_seen <= '0;
    else request_toggle_seen <= request_toggle_osc;
  end

  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      for (int d = 0; d < 4; d++) request_count[d] <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (request_toggle_osc[d] != request_toggle_seen[d])
          request_count[d] <= COUNT_BITS'(DOMAIN_RESET_CYCLES);
        else if (request_count[d] != 0)
          request_count[d] <= request_count[d] - 1'b1;
      end
    end
  end

  always_comb
    for (int d = 0; d < 4; d++) request_hold[d] = request_count[d] != 0;

  // ADC receiver restart
  typedef enum logic [2:0] {
    STOP_EDGE, RESET_RECEIVER, RELEASE_RECEIVER, START_EDGE, RECEIVING
  } receiver_state_t;

  localparam int RECEIVER_STEP_CYCLES = 3;

  receiver_state_t receiver_state, receiver_next;
  logic [1:0]      receiver_timer;
  logic            receiver_step_done, loss_hold_adc_last, loss_hold_adc_ended;
  logic            receiver_stopped;

  assign receiver_step_done = receiver_timer == 2'(RECEIVER_STEP_CYCLES - 1);
  assign loss_hold_adc_ended = loss_hold_adc_last && !loss_hold_adc;

  always_comb begin
    receiver_next = receiver_state;
    unique case (receiver_state)
      STOP_EDGE:
        if (receiver_step_done) receiver_next = RESET_RECEIVER;
      RESET_RECEIVER:
        if (receiver_step_done && lock_osc[1]) receiver_next = RELEASE_RECEIVER;
      RELEASE_RECEIVER:
        if (!lock_osc[1]) receiver_next = RESET_RECEIVER;
        else if (receiver_step_done) receiver_next = START_EDGE;
      START_EDGE:
        if (!lock_osc[1] || loss_hold_adc_ended) receiver_next = STOP_EDGE;
        else if (receiver_step_done) receiver_next = RECEIVING;
      default:
        if (!lock_osc[1] || loss_hold_adc_ended) receiver_next = STOP_EDGE;
    endcase
  end

  // The board reset stops the edge clock but leaves CLKDIVF and the IDDR71Bs out of reset,
  // so that their reset always starts and ends while the edge clock is stopped
  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      receiver_state <= STOP_EDGE;
      receiver_timer <= '0;
      loss_hold_adc_last <= 1'b1;
      adc_receiver_stop <= 1'b1;
      adc_receiver_rst_n <= 1'b1;
      receiver_stopped <= 1'b1;
    end else begin
      receiver_state <= receiver_next;
      receiver_timer <= receiver_next != receiver_state || receiver_step_done ? '0
                      : receiver_timer + 1'b1;
      loss_hold_adc_last <= loss_hold_adc;
      adc_receiver_stop <= receiver_next == STOP_EDGE || receiver_next == RESET_RECEIVER ||
                           receiver_next == RELEASE_RECEIVER;
      adc_receiver_rst_n <= receiver_next != RESET_RECEIVER;
      receiver_stopped <= receiver_next == RESET_RECEIVER || receiver_next == RELEASE_RECEIVER;
    end
  end

  // Reset holds, registered so that no glitch reaches an asynchronous reset
  logic [4:0] hold;
  logic       timestamp_hold;

  always_ff @(posedge osc_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      hold <= '1;
      register_hold <= 1'b1;
      timestamp_hold <= 1'b1;
      dac_select <= 1'b1;
      dac_immediate <= 1'b1;
    end else begin
      hold[CORE]  <= request_hold[CORE];
      hold[SDRAM] <= request_hold[SDRAM];
      hold[ADC]   <= !lock_osc[1] || request_hold[ADC] || loss_hold_adc || receiver_next != RECEIVING;
      hold[DAC]   <= !lock_osc[1] || request_hold[DAC] || loss_hold_dac;
      hold[USB]   <= 1'b0;
      register_hold <= !lock_osc[0];
      timestamp_hold <= loss_hold_adc || receiver_next != RECEIVING;
      dac_select  <= select_fallback;
      dac_immediate <= fallback_immediate;
    end
  end

  // Release in each domain. A DOMAIN_RESET of the core or sdram domain also asserts through
  // the synchronizer, so that their reset changes only on their own clock, which runs
  // whenever PLL_SYS is locked. Registers of other resets in the same clock, the register
  // file's counters among them, then never see a flop of the domain clear between edges.
  chip_sync #(.WIDTH(1)) core_release (
    .clk(core_clk), .rst_n(register_osc_rst_n), .d(!hold[CORE]), .q(core_rst_n)
  );

  chip_sync #(.WIDTH(1)) sdram_release (
    .clk(sdram_clk), .rst_n(register_osc_rst_n), .d(!hold[SDRAM]), .q(sdram_rst_n)
  );

  chip_sync #(.WIDTH(1)) adc_release (
    .clk(adc_clk), .rst_n(!hold[ADC]), .d(1'b1), .q(adc_rst_n)
  );

  // Board reset alone in the adc domain, for the timestamp counter
  chip_sync #(.WIDTH(1)) adc_board_release (
    .clk(adc_clk), .rst_n(board_rst_n), .d(1'b1), .q(adc_board_rst_n)
  );

  // The timestamp's count enable follows the hold through a synchronizer, so it changes only
  // on an adc edge while the ADC clock runs and the 48 counter flops all see it settled. It
  // is cleared asynchronously only in receiver steps 2 and 3, with adc_edge already stopped,
  // so that a clock that stopped before the hold reached it cannot count on a stale enable
  // after the restart. It starts again in the same adc cycle as the domain's release.
  chip_sync #(.WIDTH(1)) timestamp_release (
    .clk(adc_clk), .rst_n(!receiver_stopped), .d(!timestamp_hold), .q(adc_timestamp_enable)
  );

  chip_sync #(.WIDTH(1)) dac_release (
    .clk(dac_clk), .rst_n(!hold[DAC]), .d(1'b1), .q(dac_rst_n)
  );

  chip_sync #(.WIDTH(1)) usb_release (
    .clk(usb_clk), .rst_n(!hold[USB]), .d(1'b1), .q(usb_rst_n)
  );

  // Register file reset: board reset and PLL_SYS lock only
  chip_sync #(.WIDTH(1)) register_release (
    .clk(core_clk), .rst_n(register_osc_rst_n), .d(1'b1), .q(register_rst_n)
  );

  // Reset state for STATUS, in the core domain
  logic [4:0] domain_held;

  assign domain_held = {!usb_rst_n, !dac_rst_n, !adc_rst_n, !sdram_rst_n, !core_rst_n};

  chip_sync #(.WIDTH(5), .RESET_VALUE('1)) status_sync (
    .clk(core_clk), .rst_n(register_rst_n), .d(domain_held), .q(domain_in_reset)
  );

endmodule
