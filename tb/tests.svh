// Tests, included in tb_top; +TEST=name selects one
//
// Every test runs one common flow and differs only in its settings and frame
// plans. Verilator expands each task call in place, so the USB and scenario
// tasks are called from one place only.

// Settings of the running test
string scenario_path = "tests/cases/pedestrian.scn";
string frames_path = "";
int object_mask = 8'h01;
int stimulus_kind = 0;
int shape_samples = 64;
int shape_chirps = 4;
int shape_offset = 8;
int shape_gap = 256;
int shape_latency = 40;
int chirp_interval = 128;
int minimum_echo_frames = 2;
bit expect_early = 0, expect_incomplete = 0, expect_extra = 0;
string middle_action = "";
int reset_bit = 0;
string reset_domain = "";
int frame_period = 6000;
bit aim_resets = 0;
longint tail_time = 40_000_000;

function automatic bit configure(input string name);
    case (name)
        "pedestrian", "cyclist", "wheels": begin
            scenario_path = {"tests/cases/", name, ".scn"};
            frames_path = {"tests/cases/", name, "_frames.txt"};
            object_mask = 8'hFF;
            dpi_cross_check_allowed = 1;
            stimulus_kind = 1;
            shape_offset = 0;
            adc.ppm_offset = -40.0;
        end
        // the ADC clock 60 ppm fast with a 30 ppm walk over 1 ms
        "trigger_jitter": begin
            adc.ppm_offset = 60.0;
            adc.walk_ppm = 30.0;
            adc.walk_period_ps = 1.0e9;
        end
        // and USB stalls on both directions
        "missing_extra": begin
            usb.rx_gap_percent = 25;
            usb.tx_stall_percent = 25;
            expect_incomplete = 1;
            expect_extra = 1;
            minimum_echo_frames = 3;
        end
        "early_trigger": expect_early = 1;
        "one_chirp_arbitration": begin
            shape_chirps = 1;
            middle_action = "sweep_latency";
            minimum_echo_frames = 3;
        end
        "grant_point": minimum_echo_frames = 4;
        "shape_change": begin
            middle_action = "shape";
            minimum_echo_frames = 3;
        end
        "reset_core", "reset_sdram", "reset_adc", "reset_dac": begin
            middle_action = "reset";
            reset_domain = name.substr(6, name.len() - 1);
            reset_bit = reset_domain == "core" ? 0 : reset_domain == "sdram" ? 1 : reset_domain == "adc" ? 2 : 3;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        "frame_gap_leftover": begin
            middle_action = "halve";
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        "latency_back_to_back": begin
            shape_offset = 0;
            shape_latency = 100;
            chirp_interval = shape_samples + 6;
        end

        // frame buffer protocol, with short frames because processing takes
        // 10 us a chirp with one object enabled and 0.36 us a sample
        "report_across_core_reset", "report_across_adc_reset": begin
            shape_samples = 100;
            shape_chirps = 1;
            aim_resets = 1;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        "grant_after_adc_reset", "grant_in_flight_sdram_reset", "core_reset_while_asking", "sdram_reset_clears": begin
            shape_samples = 32;
            shape_chirps = 2;
            aim_resets = name != "grant_after_adc_reset";
            silent_frames_allowed = name != "grant_after_adc_reset";
            minimum_echo_frames = 3;
            adc.ppm_offset = 0.0;
        end
        "replay_holds_echo": begin
            shape_samples = 16;
            shape_chirps = 2;
            shape_gap = 15000;
            frame_period = 16000;
            minimum_echo_frames = 4;
        end
        "protocol_grant_point": begin
            shape_samples = 32;
            shape_chirps = 1;
            shape_gap = 1000;
            frame_period = 4000;
            minimum_echo_frames = 4;
        end

        // trace, host, counter, set-up and gating tests
        // frames 10,000 samples apart, because a frame of 4 x 64 samples takes about 200 us to process
        "trace_readout": begin
            middle_action = "extra";
            frame_period = 10000;
            minimum_echo_frames = 3;
        end
        "error_counters": begin
            middle_action = "extra";
            frame_period = 10000;
            expect_extra = 1;
            expect_incomplete = 1;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        "stream_underrun": begin
            middle_action = "extra";
            frame_period = 10000;
            shape_samples = 1400;
            shape_chirps = 1;
            shape_gap = 2000;
            silent_frames_allowed = 1;
            minimum_echo_frames = 2;
        end
        "usb_stale_answer", "setup_ports": begin
            middle_action = "extra";
            frame_period = 10000;
            minimum_echo_frames = 1;
        end
        "register_rules": middle_action = "extra";
        // objects 0 and 2 only, frames 10,000 samples apart
        "clock_gating": begin
            middle_action = "extra";
            object_mask = 8'h05;
            frame_period = 10000;
            minimum_echo_frames = 2;
        end
        // the full frame shape with all 128 scatterers, outside CI; the chirps come every
        // 2,600 samples and frames 10,000 samples apart
        "full_frame": begin
            scenario_path = "tests/cases/street.scn";
            object_mask = 8'hFF;
            dpi_cross_check_allowed = 1;
            shape_samples = 2400;
            shape_chirps = 128;
            shape_gap = 6000;
            shape_latency = 100;
            chirp_interval = 2600;
            // a rehearsal of the flow can ask for fewer chirps
            void'($value$plusargs("FULL_FRAME_CHIRPS=%d", shape_chirps));
            frame_period = shape_chirps * chirp_interval + 10_000;
            minimum_echo_frames = 2;
            tail_time = 200_000_000;
            adc.ppm_offset = -40.0;
`ifndef TB_PINS_ONLY
            measure_enable = 1;
`endif
        end
        // clock loss and fixed latency
        "loss_during_replay", "loss_stale_lock", "loss_power_on_mode", "loss_during_capture", "loss_during_processing",
        "loss_glitch", "loss_wrong_rate", "loss_recovery", "latency_fixed": configure_loss(name);
        // host flag drops, register file reset, END report bound and ADC power cycle
        "usb_txe_drops", "sys_reset_alone", "end_report_bound", "adc_power_cycle": configure_fault(name);
        // capture tokens, a dry chirp, PLL_SYS lock drops and clock-edge rules
        "capture_abort_headers", "capture_token_limit", "dry_chirp_skips", "sys_lock_domains", "clock_edge_changes":
            configure_rule(name);
        default: return 0;
    endcase
    return 1;
endfunction

// Radar frames: chirps at the interval plus jitter, optionally with the
// trigger's phase in the sample varied, a chirp's trigger missing, or extra
// triggers after the last chirp
longint next_frame_start = 0;

function automatic void radar_frame(input int chirps, input int interval, input int jitter = 0,
                                    input bit slot_jitter = 0, input int missing = -1, input int extra = 0,
                                    input int period = 6000);
    longint start = next_frame_start;
    if (start < adc.frame_index + 300) start = adc.frame_index + 300;
    for (int k = 0; k < chirps + extra; k++) begin
        longint frame = start + longint'(k) * interval;
        if (jitter > 0 && k > 0) frame += $urandom_range(2 * jitter) - jitter;
        if (k == missing) continue;
        trig.at(frame, slot_jitter ? $urandom_range(6) : 3);
    end
    next_frame_start = start + period;
endfunction

function automatic void plan_first(input string name);
    case (name)
        "trigger_jitter": repeat (7) radar_frame(shape_chirps, chirp_interval, 8, 1);
        "missing_extra": begin
            repeat (3) radar_frame(shape_chirps, chirp_interval);
            radar_frame(shape_chirps, chirp_interval, 0, 0, 1);
            radar_frame(shape_chirps, chirp_interval);
            radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 1);
            radar_frame(shape_chirps, chirp_interval, 0, 0, 3);
            repeat (2) radar_frame(shape_chirps, chirp_interval);
        end
        "early_trigger": begin
            repeat (3) radar_frame(shape_chirps, chirp_interval);
            begin
                // the third trigger comes 20 samples before the second chirp's window ends
                longint start = next_frame_start;
                trig.at(start, 3);
                trig.at(start + chirp_interval, 3);
                trig.at(start + chirp_interval + shape_offset + shape_samples - 20, 3);
                trig.at(start + 3 * chirp_interval, 3);
                next_frame_start = start + 6000;
            end
            repeat (2) radar_frame(shape_chirps, chirp_interval);
        end
        // the frame end also sweeps the 6.75 us refresh period in 0.48 us steps
        "one_chirp_arbitration": for (int k = 0; k < 16; k++) radar_frame(1, chirp_interval, 0, 0, -1, 0, 2700 + 29 * k);
        "grant_point": for (int k = 0; k < 12; k++) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, 4200 + 450 * (k % 5));
        "shape_change", "reset_core", "reset_sdram", "reset_adc", "reset_dac", "frame_gap_leftover",
        "grant_after_adc_reset", "grant_in_flight_sdram_reset", "sdram_reset_clears",
        "report_across_core_reset", "report_across_adc_reset", "core_reset_while_asking":
            repeat (3) radar_frame(shape_chirps, chirp_interval);
        "replay_holds_echo", "protocol_grant_point": repeat (2) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        "trace_readout", "usb_stale_answer", "setup_ports":
            repeat (3) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        "stream_underrun": radar_frame(shape_chirps, chirp_interval);
        "clock_gating": repeat (4) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        // skips: twelve extra triggers, then a missing one
        "error_counters": begin
            repeat (2) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
            radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 12, frame_period);
            radar_frame(shape_chirps, chirp_interval, 0, 0, 1, 0, frame_period);
            radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        end
        "full_frame": repeat (2) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        // the clock-loss tests plan their triggers in radar time
        "loss_during_replay", "loss_stale_lock", "loss_power_on_mode", "loss_during_capture", "loss_during_processing",
        "loss_glitch", "loss_wrong_rate", "loss_recovery", "latency_fixed": ;
        "usb_txe_drops", "sys_reset_alone", "end_report_bound", "adc_power_cycle": plan_fault(name);
        "capture_abort_headers", "capture_token_limit", "dry_chirp_skips", "sys_lock_domains", "clock_edge_changes":
            plan_rule(name);
        default: repeat (6) radar_frame(shape_chirps, chirp_interval);
    endcase
endfunction

function automatic void plan_second(input string name);
    case (name)
        "shape_change": repeat (4) radar_frame(3, chirp_interval);
        "reset_core", "reset_sdram", "reset_adc", "reset_dac": repeat (5) radar_frame(shape_chirps, chirp_interval);
        "frame_gap_leftover": repeat (4) radar_frame(shape_chirps / 2, chirp_interval);
        "report_across_core_reset", "report_across_adc_reset", "grant_after_adc_reset", "grant_in_flight_sdram_reset",
        "sdram_reset_clears":
            repeat (4) radar_frame(shape_chirps, chirp_interval);
        "core_reset_while_asking": repeat (3) radar_frame(shape_chirps, chirp_interval);
        "replay_holds_echo": repeat (3) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        default: ;
    endcase
endfunction

// Scenario into the DUT over USB, and into the model
task automatic load_scenario();
    longint t0, r0, theta0;
    int rate_ratio, gain_shift, enable, v, f;
    longint started = $time;
    longint bytes_before = usb.bytes_to_device;
    if (tb_scenario_open(scenario_path) != 0) begin
        tb_error({"cannot read scenario ", scenario_path});
        return;
    end
    if (rts_dpi_load_scenario(scenario_path) != 0) tb_error({"model cannot load ", scenario_path});
    tb_scenario_mask(object_mask);
    tb_scenario_globals(t0, rate_ratio, gain_shift, enable);
    set_register('h08, gain_shift);
    set_register('h09, rate_ratio);
    set_register('h0A, enable & object_mask);
    set_register('h0B, t0[31:0]);
    set_register('h0C, t0[47:32]);
    for (int block = 0; block < 8 + 128; block++) begin
        int address;
        host_block_words.delete();
        if (block < 8) begin
            tb_scenario_object(block, r0, v, theta0, f);
            host_block_words = '{r0[31:0], 32'(r0[55:32]), 32'(v), theta0[31:0], 32'(theta0[39:32]), 32'(f)};
            address = 'h40 + 8 * block;
            for (int k = 0; k < 6; k++) setting_history.push_back('{$time, address + k, longint'(host_block_words[k])});
        end else begin
            int s = block - 8;
            if (!((object_mask >> (s / 16)) & 1)) continue;
            for (int e = 0; e < 256; e++) begin
                int disp, amp;
                tb_scenario_table(s, e, disp, amp);
                host_block_words.push_back({14'b0, 18'(disp)});
                host_block_words.push_back({14'b0, 18'(amp)});
            end
            address = 'h100000 + 512 * s;
        end
        host_access(2, address, 0, 0);
    end
    tb_note($sformatf("scenario %s loaded over USB: %0d bytes in %0d us of simulated time", scenario_path,
                      usb.bytes_to_device - bytes_before, ($time - started) / 1_000_000));
endtask

task automatic check_counters();
    logic [31:0] early, incomplete, extra, captured_count, processed, skipped;
    get_register('h13, early);
    get_register('h14, incomplete);
    get_register('h15, extra);
    get_register('h10, captured_count);
    get_register('h11, processed);
    get_register('h17, skipped);
    tb_note($sformatf("counters: captured %0d processed %0d early %0d incomplete %0d extra %0d skipped %0d",
                      captured_count, processed, early, incomplete, extra, skipped));
    if (captured_count < captures_verified - captures_not_counted()) tb_error("FRAMES_CAPTURED is below the captures seen");
    if (expect_early != (early != 0)) tb_error($sformatf("EARLY_TRIGGERS is %0d", early));
    if (expect_incomplete != (incomplete != 0)) tb_error($sformatf("INCOMPLETE_FRAMES is %0d", incomplete));
    if (expect_extra != (extra != 0)) tb_error($sformatf("EXTRA_TRIGGERS is %0d", extra));
endtask

// Frame buffer protocol tests
function automatic bit is_protocol_test(input string name);
    case (name)
        "report_across_core_reset", "report_across_adc_reset", "grant_after_adc_reset", "grant_in_flight_sdram_reset",
        "replay_holds_echo", "protocol_grant_point", "core_reset_while_asking", "sdram_reset_clears": return 1;
        default: return 0;
    endcase
endfunction

bit protocol_window_hit = 0;
int protocol_reset = -1;          // the domain reset that hit the test's window
longint protocol_frame = -1;      // first chirp's timestamp of the frame the test follows

`ifndef TB_PINS_ONLY
// DOMAIN_RESET timing. The usb, osc and core clocks line up every 200 ns, so
// a write issued at the same phase of that period reaches the reset after the
// same delay. The delay is measured at ten phases on the dac domain before any
// traffic, and a reset is then aimed by picking the phase and period that land
// it closest to the target.
localparam longint PHASE_PERIOD = 200_000;
localparam longint PHASE_ORIGIN = 100_000;
localparam int PHASES = 10;
longint reset_delay [PHASES];

function automatic int reset_after(input int count, input int domain);
    for (int k = count; k < domain_resets.size(); k++)
        if (domain_resets[k].domain == domain) return k;
    return -1;
endfunction

task automatic wait_reset(input int count, input int domain, output int index);
    index = reset_after(count, domain);
    for (int polls = 0; polls < 1000 && index < 0; polls++) begin
        #10_000;
        index = reset_after(count, domain);
    end
    if (index < 0) begin
        tb_error($sformatf("DOMAIN_RESET of the %s domain was not applied", domain_names[domain]));
        return;
    end
    while (domain_resets[index].end_time < 0 || domain_resets[index].seen_end_time < 0) #100_000;
    reset_windows.push_back('{domain_resets[index].start_time, domain_resets[index].end_time, domain_names[domain]});
endtask

longint seen_delay = -1;          // from a reset's start to the core edge that first sees it
longint start_phases[$];          // phases of the 200 ns period on which resets can begin

task automatic calibrate_reset_delay();
    dac.checks_enabled = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
        int count = domain_reset_count;
        int index;
        longint start_phase;
        longint issue = PHASE_ORIGIN + PHASE_PERIOD * (($time - PHASE_ORIGIN) / PHASE_PERIOD + 2) + phase * 20_000;
        #(issue - $time);
        set_register('h0D, 1 << DOMAIN_DAC);
        wait_reset(count, DOMAIN_DAC, index);
        if (index < 0) return;
        reset_delay[phase] = domain_resets[index].start_time - issue;
        start_phase = (domain_resets[index].start_time - PHASE_ORIGIN) % PHASE_PERIOD;
        if (!(start_phase inside {start_phases})) start_phases.push_back(start_phase);
        if (seen_delay >= 0 && domain_resets[index].seen_start_time - domain_resets[index].start_time != seen_delay)
            tb_note("the in-reset bit follows the reset by a delay that depends on its phase");
        seen_delay = domain_resets[index].seen_start_time - domain_resets[index].start_time;
        #1_000_000;
    end
    reset_windows.delete();
    dac.checks_enabled = 1;
    tb_note($sformatf("DOMAIN_RESET delay by 20 ns phase: %p ps, seen %0d ps later", reset_delay, seen_delay));
endtask

// Issue time for a DOMAIN_RESET write whose reset begins as close to target
// as the clocks allow
function automatic longint aim(input longint target, output longint miss);
    longint best_issue = -1;
    miss = 0;
    for (int phase = 0; phase < PHASES; phase++)
        for (int step = 0; step < 2; step++) begin
            longint period = (target - reset_delay[phase] - PHASE_ORIGIN - phase * 20_000) / PHASE_PERIOD + step;
            longint issue = PHASE_ORIGIN + period * PHASE_PERIOD + phase * 20_000;
            longint error = issue + reset_delay[phase] - target;
            if (error < 0) error = -error;
            if (issue > $time + 1_000 && (best_issue < 0 || error < miss)) begin
                best_issue = issue;
                miss = error;
            end
        end
    return best_issue;
endfunction

// Write DOMAIN_RESET at the time aim() gives; count is the reset count before
task automatic aimed_write(input int domain, input longint target, output int count);
    longint miss;
    longint issue = aim(target, miss);
    count = domain_reset_count;
    if (issue < 0) begin
        tb_error($sformatf("no time is left to aim a reset at %0t ps", target));
        return;
    end
    #(issue - $time);
    count = domain_reset_count;
    set_register('h0D, 1 << domain);
endtask

task automatic aimed_reset(input int domain, input longint target, output int index);
    int count;
    aimed_write(domain, target, count);
    wait_reset(count, domain, index);
    if (index >= 0)
        tb_note($sformatf("%s reset aimed at %0t ps began at %0t ps", domain_names[domain], target,
                          domain_resets[index].start_time));
endtask

// Port 0 timing of the latest frame: its END popped this long after the
// frame's last trigger and held this long
function automatic bit end_timing(output longint pop_delay, output longint hold);
    for (int k = end_reports.size() - 1; k >= 0; k--) begin
        if (end_reports[k].port != 0 || end_reports[k].pop_time < 0) continue;
        for (int j = trig.fired.size() - 1; j >= 0; j--)
            if (trig.fired[j].time_ps < end_reports[k].pop_time) begin
                pop_delay = end_reports[k].pop_time - trig.fired[j].time_ps;
                hold = end_reports[k].done_time - end_reports[k].pop_time;
                return 1;
            end
    end
    return 0;
endfunction

// Reset of the core or adc domain while port 0 holds a popped END
task automatic reset_across_report(input int domain);
    longint pop_delay, hold;
    wait (trig.consumed == trig.planned);
    #20_000_000;
    if (!end_timing(pop_delay, hold)) begin
        tb_error("port 0 reported no END before the reset");
        return;
    end
    for (int attempt = 0; attempt < 4 && !protocol_window_hit; attempt++) begin
        int fired = trig.fired.size();
        int index;
        longint start;
        radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        while (trig.fired.size() == fired) #100_000;
        tb_note($sformatf("port 0 pops an END %0d ns after the trigger and holds it %0d ns", pop_delay / 1000,
                          hold / 1000));
        aimed_reset(domain, trig.fired[fired].time_ps + pop_delay + hold / 2, index);
        if (index < 0) return;
        #10_000_000;
        start = domain_resets[index].start_time;
        foreach (end_reports[k])
            if (end_reports[k].port == 0 && end_reports[k].pop_time >= 0 && end_reports[k].pop_time < start &&
                end_reports[k].done_time > start) begin
                protocol_window_hit = 1;
                protocol_reset = index;
                protocol_frame = longint'(memory_word(slot_address(int'(end_reports[k].data[3:1]), 0, 0))[47:0]);
                tb_note($sformatf("the reset began %0d ns after port 0 popped the END of frame %0d, %0d ns before it reported it",
                                  (start - end_reports[k].pop_time) / 1000, protocol_frame,
                                  (end_reports[k].done_time - start) / 1000));
            end
        if (!protocol_window_hit) begin
            tb_note("the reset missed port 0's END, trying the next frame");
            void'(end_timing(pop_delay, hold));
        end
    end
endtask

// Adc reset while the capture holds a grant and waits for a frame start
task automatic adc_reset_while_waiting();
    int count, index;
    wait (trig.consumed == trig.planned);
    #20_000_000;
    for (int polls = 0; polls < 5000 && !capture_waiting_now; polls++) #100_000;
    count = domain_reset_count;
    set_register('h0D, 1 << DOMAIN_ADC);
    wait_reset(count, DOMAIN_ADC, index);
    if (index < 0) return;
    protocol_window_hit = domain_resets[index].capture_waiting;
    protocol_reset = index;
endtask

// Sdram reset in the cycle after a capture grant enters its crossing. An adc
// reset frees the open grant when the sequencer sees it end, and the grant is
// offered again two cycles later. With the ADC at its nominal rate every
// clock repeats each 200 ns, so for each phase on which the adc reset can
// begin, the new grant enters a fixed time after it. A first pass learns
// those times, and later passes aim the sdram reset at the cycle after.
task automatic sdram_reset_on_grant();
    longint grant_delay [$];
    wait (trig.consumed == trig.planned);
    #20_000_000;
    foreach (start_phases[p]) grant_delay.push_back(-1);
    for (int attempt = 0; attempt < 4 * start_phases.size() && !protocol_window_hit; attempt++) begin
        int phase = attempt % start_phases.size();
        int adc_count, adc_index, sdram_count, sdram_index, entries;
        longint adc_target, adc_start, sdram_target, grant_time = -1, miss;
        bit aimed = 0;
        for (int polls = 0; polls < 5000 && !capture_waiting_now; polls++) #100_000;
        adc_target = PHASE_ORIGIN + PHASE_PERIOD * (($time - PHASE_ORIGIN) / PHASE_PERIOD + 15) + start_phases[phase];
        entries = grant_entries.size();
        aimed_write(DOMAIN_ADC, adc_target, adc_count);
        while (reset_after(adc_count, DOMAIN_ADC) < 0) #10_000;
        adc_index = reset_after(adc_count, DOMAIN_ADC);
        adc_start = domain_resets[adc_index].start_time;
        if (grant_delay[phase] >= 0) begin
            sdram_target = adc_start + grant_delay[phase] + 20_000 - seen_delay;
            if (aim(sdram_target, miss) >= 0 && miss < 1_000) begin
                aimed_write(DOMAIN_SDRAM, sdram_target, sdram_count);
                aimed = 1;
            end
        end
        wait_reset(adc_count, DOMAIN_ADC, adc_index);
        for (int polls = 0; polls < 100 && grant_time < 0; polls++) begin
            foreach (grant_entries[k])
                if (grant_time < 0 && k >= entries && grant_entries[k].time_ps > domain_resets[adc_index].seen_end_time)
                    grant_time = grant_entries[k].time_ps;
            #100_000;
        end
        if (grant_time < 0) begin
            tb_note("no capture grant followed the adc reset");
            continue;
        end
        if (grant_delay[phase] >= 0 && grant_delay[phase] != grant_time - adc_start && !aimed)
            tb_note("the grant after an adc reset does not come at a fixed time for its phase");
        if (grant_delay[phase] < 0) grant_delay[phase] = grant_time - adc_start;
        if (!aimed) continue;

        wait_reset(sdram_count, DOMAIN_SDRAM, sdram_index);
        if (sdram_index < 0) return;
        foreach (grant_entries[k])
            if (k >= entries && domain_resets[sdram_index].seen_start_cycle - grant_entries[k].cycle == 1) begin
                protocol_window_hit = 1;
                protocol_reset = sdram_index;
            end
        tb_note($sformatf("phase %0d: the grant entered at %0t ps, the sequencer saw the sdram reset at %0t ps", phase,
                          grant_time, domain_resets[sdram_index].seen_start_time));
        while (sdram0.reinitializing) #1_000_000;
        #5_000_000;
    end
endtask

// The replay holds an echo through a pause in its frame while two frames are
// processed. Processing is held off while those two are captured, and the
// pause is shorter than FRAME_GAP.
task automatic pause_in_replayed_frame();
    longint start, enabled, resumed, pause_time, processing_time = 0;
    int fired, asks, starts = 0;
    bit holding;
    int pause = shape_gap - 1200;
    wait (trig.consumed == trig.planned);
    #30_000_000;
    set_register('h01, 5);
    repeat (2) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
    wait (trig.consumed == trig.planned);
    for (int polls = 0; polls < 2000 && !(dut.chip.sequencer.input_state[0] == 2 &&
                                          dut.chip.sequencer.input_state[1] == 2); polls++)
        #100_000;

    start = next_frame_start;
    if (start < adc.frame_index + 300) start = adc.frame_index + 300;
    fired = trig.fired.size();
    trig.at(start, 3);
    trig.at(start + chirp_interval + pause, 3);
    next_frame_start = start + frame_period + pause;
    while (trig.fired.size() < fired + 1) #100_000;
    #((shape_offset + shape_samples + shape_latency + 100) * 16_667);

    enabled = $time;
    holding = reader_holding;
    asks = reader_asks.size();
    set_register('h01, 7);
    while (trig.fired.size() < fired + 2) #100_000;
    resumed = trig.fired[fired + 1].time_ps;
    pause_time = resumed - trig.fired[fired].time_ps;

    // echoes started while the replay held its buffer, and the longest processing
    foreach (echo_starts[k])
        if (echo_starts[k].chirp == 0 && echo_starts[k].time_ps > enabled && echo_starts[k].time_ps < resumed) begin
            longint done = -1;
            starts++;
            foreach (end_reports[r])
                if (done < 0 && end_reports[r].port == 3 && end_reports[r].pop_time > echo_starts[k].time_ps)
                    done = end_reports[r].done_time;
            if (done < 0 || done > resumed) processing_time = pause_time;
            else if (done - echo_starts[k].time_ps > processing_time) processing_time = done - echo_starts[k].time_ps;
        end
    tb_note($sformatf("pause of %0d us: the replay held buffer %0d (%0d), asked %0d times, %0d echoes were started, each processed within %0d us",
                      pause_time / 1_000_000, reader_buffer, holding, reader_asks.size() - asks, starts,
                      processing_time / 1_000_000));
    protocol_window_hit = holding && reader_asks.size() == asks && starts >= 2 && pause_time > 3 * processing_time;
endtask

// Echo reports one cycle before, in the same cycle as and one cycle after
// the replay's ask. REPLAY_LATENCY moves the ask, which follows the DAC's
// reading of the frame before, by 16.7 ns a step against the echo. Frames
// 4,000 samples apart meet the clocks in three phases that repeat, and the
// distance depends on the phase as well, so each phase is steered on its own
// from what its previous frame showed, towards a case not yet seen.
task automatic steer_ask_against_echo();
    int latency = shape_latency;
    int lane_latency [3] = '{-1, -1, -1};
    longint lane_difference [3];
    int goals [3] = '{0, -1, 1};
    wait (trig.consumed == trig.planned);
    #20_000_000;
    for (int frame = 0; frame < 30 && !protocol_window_hit; frame++) begin
        int fired = trig.fired.size();
        int lane = frame % 3, next = (frame + 1) % 3;
        int cases [3];      // echo reports one cycle before, in and one cycle after the ask's cycle
        int goal = 0;
        longint trigger_time, echo_cycle = -1, ask_cycle = -1, difference;
        radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        while (trig.fired.size() == fired) #100_000;
        trigger_time = trig.fired[fired].time_ps;
        for (int polls = 0; polls < 600 && (echo_cycle < 0 || ask_cycle < 0); polls++) begin
            #100_000;
            foreach (echo_arrivals[k])
                if (echo_cycle < 0 && echo_arrivals[k].time_ps > trigger_time) echo_cycle = echo_arrivals[k].cycle;
            foreach (ask_arrivals[k])
                if (ask_cycle < 0 && ask_arrivals[k].time_ps > trigger_time) ask_cycle = ask_arrivals[k].cycle;
        end
        #2_000_000;
        grant_point_cases(cases[0], cases[1], cases[2]);
        protocol_window_hit = cases[0] > 0 && cases[1] > 0 && cases[2] > 0;
        if (echo_cycle < 0 || ask_cycle < 0) begin
            tb_note("no echo report or no ask after the frame's trigger");
            continue;
        end
        difference = echo_cycle - ask_cycle;
        lane_latency[lane] = latency;
        lane_difference[lane] = difference;

        // the next frame's phase aims at the first case not yet seen, counted from its own
        for (int k = 2; k >= 0; k--)
            if (cases[goals[(next + k) % 3] + 1] == 0) goal = goals[(next + k) % 3];
        if (lane_latency[next] >= 0) latency = lane_latency[next] + int'((lane_difference[next] - goal) * 6 / 5);
        else latency += int'((difference - goal) * 6 / 5);
        if (latency < 0) latency = 0;
        tb_note($sformatf("echo report %0d cycles after the ask; next REPLAY_LATENCY %0d aims at %0d (cases %0d %0d %0d)",
                          difference, latency, goal, cases[0], cases[1], cases[2]));
        set_register(REG_REPLAY_LATENCY, latency);
    end
endtask

// Core reset while the replay reader waits for its grant. The reader asks
// once a frame, when the DAC has read the frame before, and with the ADC at
// its nominal rate and frames 100 us apart it asks at the same time after
// each frame's first trigger, so the previous frame shows when to aim.
task automatic core_reset_while_asking();
    wait (trig.consumed == trig.planned);
    #20_000_000;
    for (int attempt = 0; attempt < 4 && !protocol_window_hit; attempt++) begin
        int fired = trig.fired.size();
        int index;
        longint ask_delay = -1, answer = -1, trigger_time;
        for (int j = fired - 1; j >= 0 && ask_delay < 0; j--)
            if (j == 0 || trig.fired[j].time_ps - trig.fired[j - 1].time_ps > 1_000_000 * 5)
                foreach (reader_asks[k])
                    if (ask_delay < 0 && reader_asks[k] > trig.fired[j].time_ps) begin
                        ask_delay = reader_asks[k] - trig.fired[j].time_ps;
                        foreach (reader_grants[g])
                            if (answer < 0 && reader_grants[g] > reader_asks[k]) answer = reader_grants[g] - reader_asks[k];
                    end
        if (ask_delay < 0 || answer < 0) begin
            tb_error("the replay reader asked for no frame before the reset");
            return;
        end
        tb_note($sformatf("the reader asks %0d ns after a frame's first trigger and is answered %0d ns later",
                          ask_delay / 1000, answer / 1000));
        radar_frame(shape_chirps, chirp_interval);
        while (trig.fired.size() == fired) #100_000;
        trigger_time = trig.fired[fired].time_ps;
        aimed_reset(DOMAIN_CORE, trigger_time + ask_delay + answer / 2, index);
        if (index < 0) return;
        if (domain_resets[index].reader_waiting) begin
            protocol_window_hit = 1;
            protocol_reset = index;
        end
        wait (trig.consumed == trig.planned);
        #20_000_000;
    end
endtask

// Sdram reset while one frame is processed and the DAC replays another. The
// second frame follows the first closely, so it starts while the first is
// still being processed.
task automatic sdram_reset_in_replay();
    int first_of_second, index;
    longint start, second_start;
    bit echo_playing = 0;
    wait (trig.consumed == trig.planned);
    #20_000_000;
    first_of_second = trig.fired.size() + shape_chirps;
    radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, (shape_chirps - 1) * chirp_interval + shape_gap + 60);
    radar_frame(shape_chirps, chirp_interval);
    while (trig.fired.size() <= first_of_second) #100_000;
    second_start = trig.fired[first_of_second].time_ps;
    aimed_reset(DOMAIN_SDRAM, second_start + 2_000_000, index);
    if (index < 0) return;
    start = domain_resets[index].start_time;
    foreach (dac.records[k])
        if (dac.records[k].time_ps > second_start && dac.records[k].time_ps < start &&
            (dac.records[k].i != 0 || dac.records[k].q != 0)) echo_playing = 1;
    tb_note($sformatf("at the sdram reset processing was %0s and the DAC %0s an echo",
                      domain_resets[index].processing ? "busy" : "idle", echo_playing ? "was playing" : "played no"));
    protocol_window_hit = domain_resets[index].processing && echo_playing;
    protocol_reset = index;
endtask
`endif

task automatic protocol_stimulus(input string name);
`ifdef TB_PINS_ONLY
    tb_error("the protocol tests follow the design's hierarchy, which the stand-in and the netlist do not have");
`else
    case (name)
        "report_across_core_reset": reset_across_report(DOMAIN_CORE);
        "report_across_adc_reset": reset_across_report(DOMAIN_ADC);
        "grant_after_adc_reset": adc_reset_while_waiting();
        "grant_in_flight_sdram_reset": sdram_reset_on_grant();
        "replay_holds_echo": pause_in_replayed_frame();
        "protocol_grant_point": steer_ask_against_echo();
        "core_reset_while_asking": core_reset_while_asking();
        "sdram_reset_clears": sdram_reset_in_replay();
        default: ;
    endcase
`endif
endtask

// The frame opened by the first trigger after t, captured and replayed
function automatic bit next_frame_replayed(input longint t, input bit next_only);
    for (int j = 0; j < trig.fired.size(); j++) begin
        if (trig.fired[j].time_ps <= t) continue;
        foreach (captured[key])
            if (captured[key].first_trigger == j) begin
                tb_note($sformatf("frame %0d, the first captured after %0t ps, was %0s", key, t,
                                  played_echo.exists(key) ? "replayed" : "never replayed"));
                return played_echo.exists(key);
            end
        if (next_only) begin
            tb_note($sformatf("the frame of trigger %0d at %0t ps was not captured", j, trig.fired[j].time_ps));
            return 0;
        end
    end
    return 0;
endfunction

task automatic protocol_verdict(input string name);
`ifndef TB_PINS_ONLY
    string windows [string] = '{
        "report_across_core_reset": "the core reset never began while port 0 held a popped END",
        "report_across_adc_reset": "the adc reset never began while port 0 held a popped END",
        "grant_after_adc_reset": "the adc reset did not find the capture holding a grant and waiting",
        "grant_in_flight_sdram_reset": "the sequencer never saw the sdram reset in the cycle after a grant entered",
        "replay_holds_echo": "two echoes were not started while the replay held one through the pause",
        "protocol_grant_point": "echo reports did not meet asks one cycle before, in and after their cycle",
        "core_reset_while_asking": "the core reset never found the reader waiting for its grant",
        "sdram_reset_clears": "the sdram reset did not find a frame processed and another replayed"};
    tb_note($sformatf("protocol: %0d replay answers checked, %0d capture grants entered, %0d taken", answers_checked,
                      grant_entries.size(), grants_taken.size()));
    if (!protocol_window_hit) tb_error({"window never hit: ", windows[name]});
    if (answers_checked == 0) tb_error("no replay answer was checked");
    if (!protocol_window_hit || protocol_reset < 0) return;
    case (name)
        "report_across_adc_reset":
            if (!captured.exists(protocol_frame) || !played_echo.exists(protocol_frame))
                tb_error($sformatf("frame %0d, whose END port 0 held at the adc reset, was not captured and replayed",
                                   protocol_frame));
        "grant_after_adc_reset":
            if (!next_frame_replayed(domain_resets[protocol_reset].seen_end_time, 1))
                tb_error("the next frame after the adc reset was not captured and replayed");
        "grant_in_flight_sdram_reset":
            if (!next_frame_replayed(domain_resets[protocol_reset].seen_end_time, 0))
                tb_error("no frame captured after the sdram reset was replayed");
        "core_reset_while_asking": begin
            bit asked = 0;
            foreach (reader_asks[k]) if (reader_asks[k] > domain_resets[protocol_reset].end_time) asked = 1;
            if (!asked) tb_error("the replay reader never asked again after the core reset");
        end
        "sdram_reset_clears": begin
            // the DAC side sees the reset through its synchronizer and its output pipeline
            longint quiet_from = domain_resets[protocol_reset].start_time + (dac_pipeline + 8) * 16_667;
            longint quiet_until = -1;
            int loud = 0;
            foreach (echoes[e])
                if (quiet_until < 0 && echoes[e].start_time > domain_resets[protocol_reset].end_time && echoes[e].complete)
                    quiet_until = echoes[e].complete_time;
            if (quiet_until < 0) tb_error("no frame captured after the sdram reset was processed");
            foreach (dac.records[k])
                if (dac.records[k].time_ps > quiet_from && dac.records[k].time_ps < quiet_until &&
                    (dac.records[k].i != 0 || dac.records[k].q != 0)) loud++;
            tb_note($sformatf("DAC from %0t to %0t ps: %0d nonzero samples", quiet_from, quiet_until, loud));
            if (loud > 0) tb_error($sformatf("the DAC played %0d nonzero samples after the sdram reset", loud));
        end
        default: ;
    endcase
`endif
endtask

// Full frame: the radar sends frames until the first echo has been fetched for replay, and
// two more after that, so the echo plays on at least two of them. Each frame is planned
// when the one before has started.
localparam int FULL_FRAME_LIMIT = 40;

task automatic radar_until_replayed();
    int frames = 2;
    int after_fetch = 0;
    while (frames < FULL_FRAME_LIMIT && after_fetch < 2) begin
        while (trig.consumed <= trig.planned - shape_chirps) #1_000_000;
        if (sessions.size() > 0) after_fetch++;
        radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        frames++;
        tb_note($sformatf("radar frame %0d planned, %0d replay fetches so far", frames, sessions.size()));
    end
    if (after_fetch < 2) tb_error($sformatf("no echo was fetched for replay within %0d radar frames", frames));
endtask

// ===== Clock loss and fixed latency: begin =====
function automatic bit is_loss_test(input string name);
    case (name)
        "loss_during_replay", "loss_stale_lock", "loss_power_on_mode", "loss_during_capture", "loss_during_processing",
        "loss_glitch", "loss_wrong_rate", "loss_recovery", "latency_fixed": return 1;
        default: return 0;
    endcase
endfunction

// The ADC runs 100 ppm fast, inside the monitor's window, so that its clock
// and the fallback clock differ at the DAC pins
function automatic void configure_loss(input string name);
    adc.ppm_offset = 100.0;
    silent_frames_allowed = 1;
    minimum_echo_frames = name == "loss_wrong_rate" || name == "loss_stale_lock" ? 2 : 4;
    if (name == "latency_fixed") begin
        // a missed chirp must not end the frame, so the gap exceeds two chirp intervals
        shape_gap = 400;
        expect_incomplete = 1;
        minimum_echo_frames = 10;
    end
endfunction

`ifndef TB_PINS_ONLY
// The radar keeps its own timing whatever the ADC does. Frames start every
// radar_period, or after the spacings queued in radar_spacing, and each is
// planned 30 us ahead.
bit radar_on = 0;
longint radar_period = 0;
int radar_spacing[$];            // samples to the next frame start, used first
int radar_missing = -1;          // chirp left out of the next frame
bit radar_skip_frame = 0;        // the next frame is left out
longint radar_frame_times[$];    // first trigger of each frame planned

task automatic radar();
    longint start = $time + 20_000_000;
    radar_on = 1;
    while (radar_on) begin
        if (start - $time > 30_000_000) #(start - $time - 30_000_000);
        if (!radar_on) break;
        if (!radar_skip_frame) begin
            radar_frame_times.push_back(start);
            for (int k = 0; k < shape_chirps; k++)
                if (k != radar_missing) trig.at_time(start + longint'(k) * chirp_interval * SAMPLE_PS);
            radar_missing = -1;
        end
        radar_skip_frame = 0;
        start += radar_spacing.size() > 0 ? longint'(radar_spacing.pop_front()) * SAMPLE_PS : radar_period;
    end
endtask

task automatic stop_radar();
    radar_on = 0;
    wait (trig.consumed == trig.planned);
endtask

// Index of the first fired trigger at or after t, waiting for it
task automatic trigger_after(input longint t, output int index);
    index = -1;
    while (index < 0) begin
        for (int j = trig.fired.size() - 1; j >= 0 && trig.fired[j].time_ps >= t; j--) index = j;
        if (index < 0) #100_000;
    end
endtask

// First trigger of the next radar frame that starts after now
task automatic next_frame(output int index);
    longint start = -1;
    while (start < 0) begin
        foreach (radar_frame_times[k]) if (start < 0 && radar_frame_times[k] > $time) start = radar_frame_times[k];
        if (start < 0) #1_000_000;
    end
    trigger_after(start, index);
endtask

// FRAMES_REPLAYED, polled until the replay has taken enough echoes
task automatic wait_echo_frames(input int count);
    logic [31:0] replayed;
    loss_get('h12, replayed);
    for (int polls = 0; polls < 400 && replayed < count; polls++) begin
        #50_000_000;
        loss_get('h12, replayed);
    end
    if (replayed < count) tb_error($sformatf("only %0d echo frames began before the loss", replayed));
endtask

// The loss itself; kinds pause, glitch, power_cycle and wrong_rate
task automatic lose_clock(input string kind, input longint duration);
    int losses_before = losses.size();
    longint start;
    dac.checks_enabled = 0;
    case (kind)
        "glitch": begin
            adc.glitch(int'(duration));
            wait (adc.glitch_time >= $realtime - 100_000.0);
            start = longint'(adc.glitch_time);
            losses.push_back('{kind, start, start + longint'(real'(duration) * 7.0 * adc.bit_time), -1, -1, -1, -1});
        end
        default: begin
            real previous_stop = adc.stop_time;
            fork
                if (kind == "power_cycle") adc.power_cycle(real'(duration));
                else if (kind == "stop") adc.stop(0);
                else adc.pause(real'(duration));
            join_none
            wait (adc.stop_time != previous_stop);
            start = longint'(adc.stop_time);
            losses.push_back('{kind, start, -1, -1, -1, -1, -1});

            // lost, on the fallback and no activity, whatever the lock shows
            if (duration == 0 || duration > 100_000_000) begin
                logic [31:0] status;
                #50_000_000;
                loss_get(REG_CLOCK_STATUS, status);
                expect_clock_status(status, 6'b000011, 6'b010011, "50 us after the clock stopped");
                if (kind == "stop") expect_clock_status(status, 6'b001000, 6'b001000, "with PLL_ADC's lock held");
            end
            if (kind == "wrong_rate") begin
                if (start + duration - 100_000 > $time) #(start + duration - 100_000 - $time);
                adc.rate_scale = 65.0 / 60.0;
            end
            if (kind != "stop") begin
                wait (adc.restart_time > adc.stop_time);
                losses[$].return_time = longint'(adc.restart_time);
            end
        end
    endcase
    tb_note($sformatf("clock loss (%s): last adc edge at %0t ps", kind, start));
    relearn_pending = 1;
    relearn_after = losses[$].return_time >= 0 ? losses[$].return_time : start;
    fork
        begin
            #10_000_000;
            dac.checks_enabled = 1;
        end
    join_none
endtask

// Wait until the dac domain is out of reset after the loss, or the limit
task automatic wait_recovery(input longint limit);
    longint start = losses[$].start_time;
    while ($time < start + limit && !(last_after(dac_release_edges, start) > last_after(dac_reset_edges, start) &&
                                      last_after(dac_reset_edges, start) >= 0 && dut.chip.dac_rst_n)) begin
        #100_000_000;
        verify_waiting_echoes();
    end
    if ($time >= start + limit) tb_error($sformatf("no recovery within %0d ms of the loss", limit / 1_000_000_000));
endtask

// Every echo completed during the loss and not yet read, compared while its
// buffer still holds it, because the replay may never read it
function automatic void verify_waiting_echoes();
    process_beats();
    foreach (echoes[e])
        if (echoes[e].complete && !echoes[e].verified && captured.exists(echoes[e].t0) &&
            echoes[e].complete_time > losses[$].start_time &&
            longint'(memory_word(slot_address(echoes[e].buffer, 0, 0))[47:0]) == echoes[e].t0)
            void'(verify_echo(e));
endfunction

longint window_ps = RATE_WINDOW_PS;
int cut_frame = -1;              // first trigger of the frame the loss cut
bit capture_busy_at_loss = 0;
int frame_a = -1, frame_b = -1;  // loss_during_processing: A processed during the loss, B after it
logic [31:0] replay_frame_before;

task automatic domain_reset(input int domain);
    logic [31:0] status;
    int polls = 0;
    reset_windows.push_back('{$time, $time + 4_000_000, domain_names[domain]});
    if (domain == DOMAIN_DAC) dac.checks_enabled = 0;
    loss_set('h0D, 1 << domain);
    do begin
        loss_get('h02, status);
        polls++;
    end while (status[domain] && polls < 1000);
    reset_windows[$].end_time = $time;
    #2_000_000;
    dac.checks_enabled = 1;
endtask

// Fixed latency: each event, then frames until an echo has played again
typedef struct {
    string what;
    longint time_ps;
} latency_event_t;
latency_event_t latency_events[$];

task automatic latency_stimulus();
    string events [7] = '{"adc reset", "core reset", "sdram reset", "dac reset", "missed chirp", "missed frame",
                           "loss and relock"};
    foreach (events[k]) begin
        logic [31:0] echoes_before;
        int j;
        loss_get('h12, echoes_before);
        next_frame(j);
        #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
        latency_events.push_back('{events[k], $time});
        tb_note({"fixed latency: ", events[k]});
        case (events[k])
            "adc reset": domain_reset(DOMAIN_ADC);
            "core reset": domain_reset(DOMAIN_CORE);
            "sdram reset": domain_reset(DOMAIN_SDRAM);
            "dac reset": domain_reset(DOMAIN_DAC);
            "missed chirp": radar_missing = 1;
            "missed frame": radar_skip_frame = 1;
            default: begin
                lose_clock("pause", 200_000_000);
                wait_recovery(12 * window_ps);
            end
        endcase
        wait_echo_frames(echoes_before + 2);
        next_frame(j);
    end
endtask

task automatic loss_stimulus(input string name);
    logic [31:0] value;
    int j;
    radar_period = longint'(frame_period) * SAMPLE_PS;

    // stored set-up: 0x014 written twice keeps its first place in the list,
    // and 0x002130 is the model's two-lane word
    store_adc_setup(24'h001401);
    store_adc_setup(24'h002130);
    store_adc_setup(24'h001400);

    fork radar(); join_none
    fork poll_clock_status(50_000_000); join_none
    wait_echo_frames(2);
    loss_get(REG_CLOCK_STATUS, value);
    expect_clock_status(value, 6'b011000, 6'b011111, "before the loss");
    loss_get(REG_CLOCK_LOSSES, value);
    if (value != 0) tb_error($sformatf("CLOCK_LOSSES is %0d before any loss", value));
    loss_get('h18, replay_frame_before);

    if (name == "latency_fixed") latency_stimulus();
    else begin
        case (name)
            "loss_during_replay": begin
                // in the middle of chirp 1's echo
                next_frame(j);
                trigger_after(trig.fired[j].time_ps + 1, j);
                #((shape_latency + 14 + shape_samples / 2) * SAMPLE_PS);
                lose_clock("pause", 200_000_000);
            end
            "loss_during_capture": begin
                // inside chirp 2's capture window
                next_frame(j);
                cut_frame = j;
                trigger_after(trig.fired[j].time_ps + 2 * (chirp_interval - 4) * SAMPLE_PS, j);
                #((shape_offset + 20) * SAMPLE_PS);
                capture_busy_at_loss = dut.chip.capture.capturing;
                lose_clock("pause", 200_000_000);
            end
            "loss_during_processing": begin
                // a pause lets processing (180 us a frame) drain both input buffers, then
                // two frames close together, and the loss once the second is captured
                // while the first is processed
                longint a_time;
                radar_spacing.push_back(5 * frame_period);
                radar_spacing.push_back(1200);
                while (radar_spacing.size() > 0) #1_000_000;
                a_time = radar_frame_times[$];
                trigger_after(a_time, frame_a);
                trigger_after(a_time + 1200 * SAMPLE_PS, frame_b);
                while (1) begin
                    bit captured_b = 0;
                    foreach (end_reports[k])
                        if (end_reports[k].port == 0 && end_reports[k].pop_time > trig.fired[frame_b].time_ps)
                            captured_b = 1;
                    if (captured_b) break;
                    #200_000;
                end
                #1_000_000;
                tb_note($sformatf("loss while processing is %0s", processing_now ? "busy" : "idle"));
                lose_clock("pause", 200_000_000);
            end
            "loss_glitch": begin
                next_frame(j);
                #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
                lose_clock("glitch", 5);
            end
            "loss_power_on_mode": begin
                next_frame(j);
                #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
                lose_clock("power_cycle", 100_000_000);
            end
            "loss_wrong_rate": begin
                next_frame(j);
                #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
                lose_clock("wrong_rate", 100_000_000);
            end
            // PLL_ADC keeps its lock output while its reference is stopped, so
            // the activity detector alone must see the loss
            "loss_stale_lock": begin
                next_frame(j);
                #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
                lose_clock("stop", 0);
            end
            default: begin
                next_frame(j);
                #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
                lose_clock("pause", 300_000_000);
            end
        endcase

        // the clock is back but the monitor still holds the domains
        if (name != "loss_stale_lock") begin
            #100_000_000;
            loss_get(REG_CLOCK_STATUS, value);
            expect_clock_status(value, 6'b011011, name == "loss_glitch" ? 6'b011011 : 6'b010011,
                                "100 us after the clock returned");
        end

        if (name == "loss_wrong_rate") begin
            // the clock runs at the wrong rate for five windows
            while ($time < losses[0].return_time + 5 * window_ps + 200_000_000) #100_000_000;
        end else if (name == "loss_stale_lock") begin
            #300_000_000;
        end else begin
            // generous, so that a build with the data sheet's 15 ms lock time still recovers in it
            wait_recovery(name == "loss_power_on_mode" ? 16 * window_ps : 12 * window_ps);
            repeat (5) next_frame(j);
        end
    end

    stop_radar();
    #(longint'(shape_latency + shape_offset + shape_samples + 100) * SAMPLE_PS);
    clock_poll = 0;
    wait (!clock_polling);
    foreach (losses[k]) begin
        int resume;
        settle_loss(k);
        resume = losses[k].dac_release >= 0 ? first_frame_after(losses[k].dac_release, shape_gap) : -1;
        losses[k].resume_time = resume >= 0 ? trig.fired[resume].time_ps : -1;
        reset_windows.push_back('{losses[k].start_time,
                                  losses[k].dac_release >= 0 ? losses[k].dac_release + (longint'(shape_gap) + 4) * SAMPLE_PS - 20_000_000
                                                             : $time + 1_000_000_000, "loss"});
    end
endtask

// What every loss must show
task automatic check_loss(input int k, input bit recovers);
    loss_t loss = losses[k];
    longint first_seen, longest, zero_until, detection;
    real mean;
    int edges, nonzero;
    detection = loss.dac_reset_time - loss.start_time;
    tb_note($sformatf("loss %0d (%s): dac reset %0d ns after the last adc edge, adc released %0.3f ms and dac %0.3f ms after the clock returned, resume at %0t ps",
                      k, loss.kind, detection / 1000, real'(loss.adc_release - loss.return_time) / 1.0e9,
                      real'(loss.dac_release - loss.return_time) / 1.0e9, loss.resume_time));

    // detection and zero output from the bound on
    if (loss.dac_reset_time < 0) tb_error("the dac domain was never held in reset after the loss");
    else if (detection > DETECTION_BOUND)
        tb_error($sformatf("the dac domain went into reset %0d ns after the last adc edge, beyond %0d ns", detection / 1000,
                           DETECTION_BOUND / 1000));
    zero_until = loss.resume_time >= 0 ? loss.resume_time : dac.records[$].time_ps + 1;
    nonzero = dac_nonzero(loss.start_time + DETECTION_BOUND, zero_until, first_seen);
    tb_note($sformatf("DAC from %0t to %0t ps, where the model expects zero: %0d nonzero samples, the last echo sample %0d ns after the last adc edge",
                      loss.start_time + DETECTION_BOUND, zero_until, nonzero,
                      (dac_last_nonzero(loss.start_time + DETECTION_BOUND) - loss.start_time) / 1000));
    if (nonzero > 0) tb_error($sformatf("the DAC sent %0d nonzero samples during the loss, the first at %0t ps", nonzero, first_seen));

    // the radar kept triggering while the ADC clock was stopped
    if (loss.kind != "glitch") begin
        int stopped_triggers = 0;
        foreach (trig.fired[j]) if (trig.fired[j].off_grid && trig.fired[j].time_ps > loss.start_time) stopped_triggers++;
        tb_note($sformatf("%0d triggers came while the ADC clock was stopped", stopped_triggers));
        if (stopped_triggers == 0) tb_error("no trigger came while the ADC clock was stopped");
    end

    // the DAC clock runs on the fallback
    if (loss.dac_reset_time >= 0) begin
        longint clock_end = loss.dac_release >= 0 ? loss.dac_release - 10_000_000 : dac.records[$].time_ps;
        dac_clock_between(loss.dac_reset_time + 10_000_000, clock_end, longest, mean, edges);
        tb_note($sformatf("dac_clk during the loss: %0d edges, mean period %0.2f ps, longest %0d ps (fallback %0.2f ps)",
                          edges, mean, longest, FALLBACK_PERIOD_PS));
        if (edges < 100 || longest > FALLBACK_PERIOD_PS * 1.5 || mean < FALLBACK_PERIOD_PS - 0.5 ||
            mean > FALLBACK_PERIOD_PS + 0.5)
            tb_error("dac_clk did not run on the fallback clock during the loss");
    end

    // recovery without the host
    foreach (setting_history[s])
        if (setting_history[s].time_ps > loss.start_time && test_name != "latency_fixed")
            tb_error($sformatf("the test wrote register 0x%02h during the loss", setting_history[s].address));
    if (!recovers) begin
        if (loss.adc_release >= 0 || loss.dac_release >= 0)
            tb_error("the adc or dac domain left reset although the clock never became right");
        return;
    end
    if (loss.adc_release < 0 || loss.dac_release < 0) begin
        tb_error("the adc and dac domains did not both leave reset after the clock returned");
        return;
    end
    if (loss.adc_release - loss.return_time < 4 * window_ps)
        tb_error($sformatf("the adc domain left reset %0d us after the clock returned, before four rate windows",
                           (loss.adc_release - loss.return_time) / 1_000_000));
    if (loss.dac_release - loss.adc_release < 1024 * SAMPLE_PS)
        tb_error("the dac domain left reset before word alignment can have held for 1,024 cycles");
    if (loss.resume_time < 0) tb_error("no frame started after the dac domain left reset");
    else if (echo_frame_at(loss.resume_time) < 0)
        tb_error($sformatf("the first frame after the recovery (at %0t ps) did not play an echo exactly", loss.resume_time));
    else
        tb_note($sformatf("replay resumed exactly with echo %0d at the first frame after the recovery",
                          echo_frames[echo_frame_at(loss.resume_time)].t0));
endtask

task automatic check_loss_registers(input string name, input int expected_losses);
    logic [31:0] status, rate, count, failures, resent;
    loss_get(REG_CLOCK_STATUS, status);
    loss_get(REG_ADC_RATE, rate);
    loss_get(REG_CLOCK_LOSSES, count);
    loss_get(REG_ALIGNMENT_FAILURES, failures);
    loss_get(REG_SETUP_RESENDS, resent);
    find_resends();
    tb_note($sformatf("CLOCK_STATUS %06b, ADC_RATE %0d (model %0.1f), CLOCK_LOSSES %0d, ALIGNMENT_FAILURES %0d, SETUP_RESENDS %0d (%0d seen at the ADC)",
                      status[5:0], rate, expected_rate(), count, failures, resent, resends.size()));
    if (count != expected_losses) tb_error($sformatf("CLOCK_LOSSES is %0d, expected %0d", count, expected_losses));
    if (failures != 0) tb_error($sformatf("ALIGNMENT_FAILURES is %0d, expected 0", failures));
    if (resent != resends.size()) tb_error($sformatf("SETUP_RESENDS is %0d, the ADC saw %0d resends", resent, resends.size()));
    // no window counts from the start of a loss, so a loss that never ends leaves the last one before it
    if (name != "loss_stale_lock" && (real'(rate) < expected_rate() - 3.0 || real'(rate) > expected_rate() + 3.0))
        tb_error($sformatf("ADC_RATE is %0d, the ADC runs at %0.1f cycles a window", rate, expected_rate()));
    case (name)
        "loss_wrong_rate": expect_clock_status(status, 6'b011011, 6'b111111, "at the end");
        "loss_stale_lock": expect_clock_status(status, 6'b001011, 6'b011111, "at the end");
        default: expect_clock_status(status, 6'b111000, 6'b111111, "at the end");
    endcase
endtask

task automatic loss_verdict(input string name);
    longint last_resend;
    bit recovers = name != "loss_wrong_rate" && name != "loss_stale_lock";
    if (losses.size() != 1) begin
        tb_error($sformatf("%0d clock losses were provoked, expected 1", losses.size()));
        return;
    end
    check_loss(0, recovers);
    check_loss_registers(name, 1);

    // the set-up is sent once more after the clock is right and before the adc is released
    last_resend = -1;
    foreach (resends[r])
        if (resends[r].start_time > losses[0].start_time &&
            (losses[0].adc_release < 0 || resends[r].end_time < losses[0].adc_release)) last_resend = resends[r].start_time;
    if (recovers && (last_resend < 0 || last_resend < losses[0].adc_release - window_ps))
        tb_error("the set-up was not resent in the last rate window before the adc domain was released");

    // the timestamps went on from where they stopped, and counted none of the frames sent while
    // the adc domain was held. A lock drop holds the domain one osc cycle before the timestamp.
    if (recovers) begin
        longint held = frames_held(0);
        tb_note($sformatf("timestamps moved by %0d samples against the ADC frames, %0d frames were sent while the adc domain was held",
                          timestamp_shift, held));
        if (!timestamp_shift_known || timestamp_shift + held < -1 || timestamp_shift + held > 4)
            tb_error($sformatf("the timestamps after the loss moved by %0d samples against the ADC frames, expected %0d (%0s)",
                               timestamp_shift, -held, timestamp_shift_known ? "measured" : "no capture after the loss"));
    end
    if (recovers) begin
        logic [31:0] replay_frame_after;
        loss_get('h18, replay_frame_after);
        if (replay_frame_after[15:0] - replay_frame_before[15:0] == 0 ||
            replay_frame_after[15:0] - replay_frame_before[15:0] > 100)
            tb_error($sformatf("REPLAY_FRAME went from %0d before the loss to %0d after it", replay_frame_before,
                               replay_frame_after));
    end

    case (name)
        "loss_during_replay": begin
            longint first_seen;
            if (dac_nonzero(losses[0].start_time - 1_000_000, losses[0].start_time, first_seen) == 0)
                tb_error("window missed: the DAC was not playing an echo when the clock stopped");
        end
        "loss_during_capture": begin
            if (!capture_busy_at_loss) tb_error("window missed: no frame was being captured when the clock stopped");
            foreach (captured[key])
                if (captured[key].first_trigger == cut_frame)
                    tb_error("the frame that the loss cut was captured");
        end
        "loss_during_processing": begin
            longint key_a = -1, key_b = -1;
            bit a_complete = 0;
            foreach (captured[key]) begin
                if (captured[key].first_trigger == frame_a) key_a = key;
                if (captured[key].first_trigger == frame_b) key_b = key;
            end
            foreach (echoes[e])
                if (echoes[e].t0 == key_a && echoes[e].complete && echoes[e].verified &&
                    echoes[e].complete_time > losses[0].start_time && echoes[e].complete_time < losses[0].dac_release)
                    a_complete = 1;
            if (key_a < 0 || key_b < 0) tb_error("the two frames before the loss were not both captured");
            else if (!a_complete)
                tb_error("window missed: the first frame's echo was not completed exactly during the loss");
            else if (played_echo.exists(key_a))
                tb_error("window missed: the echo processed during the loss was replayed");
            else if (!played_echo.exists(key_b) || played_echo[key_b] < losses[0].resume_time)
                tb_error("the second frame's echo was not replayed after the loss");
        end
        "loss_power_on_mode": begin
            longint two_lane_time = -1;
            bit from_resend = 0;
            foreach (adc.mode_changes[m])
                if (adc.mode_changes[m].time_ps > losses[0].start_time && adc.mode_changes[m].two_lane)
                    two_lane_time = adc.mode_changes[m].time_ps;
            foreach (resends[r])
                if (resends[r].end_time > losses[0].return_time && resends[r].end_time < two_lane_time) from_resend = 1;
            tb_note($sformatf("the ADC returned in one-lane mode and went back to two-lane mode %0.3f ms later",
                              real'(two_lane_time - losses[0].return_time) / 1.0e9));
            if (two_lane_time < 0 || !from_resend) tb_error("the ADC never got its set-up back from a resend");
            else if (losses[0].adc_release - two_lane_time < 4 * window_ps)
                tb_error("the adc domain left reset within four rate windows of the ADC's set-up");
            foreach (clock_status_log[s])
                if (clock_status_log[s].time_ps > losses[0].return_time + 2 * window_ps &&
                    clock_status_log[s].time_ps < two_lane_time && clock_status_log[s].value[CLOCK_RATE_RIGHT])
                    tb_error("CLOCK_STATUS showed the rate in its window while the ADC ran in one-lane mode");
        end
        default: ;
    endcase
endtask

task automatic latency_verdict();
    longint expected = shape_latency + dac_pipeline;
    int checked = 0;
    check_loss(0, 1);
    foreach (echo_frames[k]) begin
        longint pin_ps;
        longint cycles = echo_latency(k, pin_ps);
        if (cycles < 0) continue;
        checked++;
        if (cycles != expected)
            tb_error($sformatf("dac frame at %0t ps: trigger to first echo sample %0d cycles, expected %0d", echo_frames[k].start_time,
                               cycles, expected));
    end
    foreach (latency_events[e]) begin
        longint next_event = e + 1 < latency_events.size() ? latency_events[e + 1].time_ps : $time;
        int earlier = -1, later = -1;
        longint earlier_ps, later_ps, earlier_cycles, later_cycles;
        foreach (echo_frames[k]) begin
            if (echo_frames[k].start_time < latency_events[e].time_ps) earlier = k;
            if (later < 0 && echo_frames[k].start_time > latency_events[e].time_ps && echo_frames[k].start_time < next_event)
                later = k;
        end
        if (earlier < 0 || later < 0) begin
            tb_error($sformatf("no echo frame %s the %s", earlier < 0 ? "before" : "after", latency_events[e].what));
            continue;
        end
        earlier_cycles = echo_latency(earlier, earlier_ps);
        later_cycles = echo_latency(later, later_ps);
        tb_note($sformatf("%-16s trigger to echo %0d cycles (%0.1f ns at the pins) before, %0d cycles (%0.1f ns) after",
                          latency_events[e].what, earlier_cycles, real'(earlier_ps) / 1000.0, later_cycles,
                          real'(later_ps) / 1000.0));
    end
    tb_note($sformatf("fixed latency: %0d echo frames at %0d cycles from the trigger (REPLAY_LATENCY %0d); the usb domain has no reset of its own that the host can reach",
                      checked, expected, shape_latency));
    if (checked < minimum_echo_frames) tb_error($sformatf("the latency was measured on %0d echo frames only", checked));
endtask
`else
task automatic loss_stimulus(input string name);
    tb_error("the clock-loss tests follow the design's resets, which the stand-in and the netlist do not have");
endtask
task automatic loss_verdict(input string name);
endtask
task automatic latency_verdict();
endtask
`endif
// ===== Clock loss and fixed latency: end =====

// Action in the middle of traffic
task automatic middle(input string name);
    if (is_fault_test(name)) begin
        fault_stimulus(name);
        return;
    end
    if (is_rule_test(name)) begin
        rule_stimulus(name);
        return;
    end
    if (is_protocol_test(name)) begin
        protocol_stimulus(name);
        return;
    end
    if (middle_action == "extra") begin
        extra_stimulus(name);
        return;
    end
    if (name == "full_frame") begin
        radar_until_replayed();
        return;
    end
    if (is_loss_test(name)) begin
        loss_stimulus(name);
        return;
    end
    if (middle_action == "") return;
    if (middle_action == "sweep_latency") begin
        // R4: REPLAY_LATENCY moves the replay's read burst, which follows the
        // DAC's draining of the replay FIFO, across the end of each capture,
        // so the capture's last burst sometimes waits behind it
        for (int k = 1; trig.consumed < trig.planned; k++) begin
            int fired = trig.consumed;
            wait (trig.consumed > fired);
            #10_000_000;
            set_register(REG_REPLAY_LATENCY, 3 * (k % 16));
        end
        return;
    end
    wait (trig.planned - trig.consumed == 2);
    #3_000_000;
    case (middle_action)
        // R9: frame shape and latency written while a frame is under way
        "shape": begin
            set_register(REG_SAMPLES_PER_CHIRP, 48);
            set_register(REG_CHIRPS_PER_FRAME, 3);
            set_register(REG_CAPTURE_OFFSET, 4);
            set_register(REG_REPLAY_LATENCY, 70);
        end
        // R6: one domain held in reset, STATUS polled until it is out, then an
        // access that needs the domain
        "reset": begin
            logic [31:0] status, value;
            int polls = 0;
            bit seen_set = 0;
            reset_windows.push_back('{$time, $time + 4_000_000, reset_domain});
            // the DAC outputs clear asynchronously when their domain resets
            if (reset_domain == "dac") dac.checks_enabled = 0;
            set_register('h0D, 1 << reset_bit);
            do begin
                get_register('h02, status);
                polls++;
                if (status[reset_bit]) seen_set = 1;
            end while (status[reset_bit] && polls < 1000);
            if (!seen_set) tb_error($sformatf("STATUS never showed the %s domain in reset", reset_domain));
            reset_windows[$].end_time = $time;
            fork
                begin
                    #2_000_000;
                    dac.checks_enabled = 1;
                end
            join_none
            get_register(reset_domain == "adc" ? 'h19 : reset_domain == "dac" ? 'h18 : 'h03, value);
            if (reset_domain != "adc" && reset_domain != "dac" && value != shape_samples)
                tb_error("SAMPLES_PER_CHIRP changed across a domain reset");
        end
        "halve": begin
            wait (trig.consumed == trig.planned);
            #20_000_000;
            set_register(REG_CHIRPS_PER_FRAME, shape_chirps / 2);
        end
        default: tb_error({"unknown action ", middle_action});
    endcase
endtask

// Test selection, the common flow and the verdict
initial begin
    string name;
    longint timeout_us = 50_000;
    longint started;
    if (!$value$plusargs("TEST=%s", name)) name = "pedestrian";
    void'($value$plusargs("TIMEOUT_US=%d", timeout_us));
    test_name = name;
    if ($test$plusargs("PLANT_DAC_BIT")) begin
        plant_mask = 14'h0020;
        tb_note("planted fault: dac_data[5] stuck high at the DAC");
    end
    fork
        begin
            #(timeout_us * 1_000_000);
            $display("FAIL %s (time-out after %0d us)", name, timeout_us);
            $fatal(1, "time-out");
        end
    join_none
    dac.record_enable = 1;
    sdram0.log_enable = 1;

    if (!configure(name)) begin
        $display("FAIL %s (unknown test)", name);
        $finish;
    end
`ifndef TB_PINS_ONLY
    holder_check = is_protocol_test(name) || $test$plusargs("HOLDER_CHECK");
`endif
`ifdef TB_NETLIST
    tb_note("netlist build: the frame number, protocol and reset-length checks follow the design's hierarchy and are not run");
`endif

    // set-up
    tb_stimulus_select(stimulus_kind, frames_path);
    if (stimulus_kind == 1 && tb_stimulus_file_samples() == 0) tb_error({"no samples in ", frames_path});
    reset_button_n = 0;
    #2_000_000;
    reset_button_n = 1;
    #1_000_000;
`ifdef PLL_LOCK_TIME_NS
    // A lock time longer than the host's response time-out holds the register file in
    // reset past it, so the host starts once PLL_SYS has locked
    if (`PLL_LOCK_TIME_NS >= 1_000_000) #(longint'(`PLL_LOCK_TIME_NS) * 1000 + 100_000_000);
`endif
    usb.running = 1;
    begin
        logic [31:0] id;
        get_register('h00, id);
        if (id != 32'h4A52) tb_error($sformatf("ID reads 0x%h", id));
    end
    // The clock-loss monitor holds adc and dac until PLL_ADC locks and the capture aligns
    begin
        logic [31:0] status;
        int polls = 0;
        get_register('h02, status);
        while (status[4:0] != 0 && polls < 5000) begin
            #10_000_000;
            get_register('h02, status);
            polls++;
        end
        if (status[4:0] != 0) tb_error($sformatf("STATUS shows %b in reset after start-up", status[4:0]));
    end
    anchor_timestamp();
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    set_register(REG_CAPTURE_OFFSET, shape_offset);
    set_register(REG_FRAME_GAP, shape_gap);
    set_register(REG_REPLAY_LATENCY, shape_latency);
`ifndef TB_PINS_ONLY
    if (aim_resets) calibrate_reset_delay();
`endif
    load_scenario();
    set_register('h01, 7);
    started = $time;

    // traffic
    plan_first(name);
    middle(name);
    plan_second(name);
    wait (trig.consumed == trig.planned);
    #(tail_time);

    // checks
    check_counters();
    final_checks(minimum_echo_frames);
    case (name)
        "one_chirp_arbitration": begin
            if (stale_reads != 0) tb_error("processing read words before the capture wrote them");
            if (last_burst_delayed == 0 || last_burst_direct == 0)
                tb_error($sformatf("the capture's last burst waited %0d times and went straight %0d times, both needed",
                                   last_burst_delayed, last_burst_direct));
        end
        "grant_point": begin
            tb_note($sformatf("closest completion before a grant %0d ps, after a grant %0d ps",
                              grant_margin_before, grant_margin_after));
            if (grant_margin_before < 0 || grant_margin_before > 50_000_000)
                tb_error("no echo completed within 50 us before the grant that took it");
            if (grant_margin_after < 0 || grant_margin_after > 50_000_000)
                tb_error("no echo completed within 50 us after a grant that passed it over");
        end
        "trace_readout", "error_counters", "stream_underrun", "usb_stale_answer", "setup_ports", "clock_gating",
        "register_rules":
            extra_verdict(name);
        "full_frame": begin
`ifdef TB_PINS_ONLY
            tb_error("the full-frame probes follow the design's hierarchy, which the stand-in and the netlist do not have");
`else
            report_measurements(shape_gap, shape_chirps, shape_samples);
`endif
        end
        default: if (is_protocol_test(name)) protocol_verdict(name);
    endcase
    if (name == "latency_fixed") latency_verdict();
    else if (is_loss_test(name)) loss_verdict(name);
    else if (is_fault_test(name)) fault_verdict(name);
    else if (is_rule_test(name)) rule_verdict(name);
    tb_note($sformatf("simulated %0d us, traffic %0d us", $time / 1_000_000, ($time - started) / 1_000_000));
    if (error_count == 0) $display("PASS %s", name);
    else $display("FAIL %s (%0d errors)", name, error_count);
    $finish;
end

// ===========================================================================
// Trace, host, counter, set-up and gating tests
// ===========================================================================

// Trace: arm with F, C and P, let the frames come, wait for both sides and read them back
longint trace_read_time = -1;
int trace_read_words = 0;

task automatic trace_arm(input int frames, input int chirp, input int pretrigger, input int lead, input int first_word,
                         input int words);
    trace_arm_t arm;
    logic [31:0] value;
    byte unsigned status;
    bit waiting_seen = 0, done = 0;
    set_register(REG_TRACE_FRAME, frames);
    set_register(REG_TRACE_CHIRP, chirp);
    set_register(REG_TRACE_PRETRIGGER, pretrigger);
    arm.frames = frames;
    arm.chirp = chirp;
    arm.pretrigger = pretrigger;
    arm.first_word = first_word;
    arm.words = words;
    arm.first_fired = trig.fired.size();
    if (trig.fired.size() > 0 && $time - trig.fired[$].time_ps < 20_000_000)
        tb_error("trace: the test armed within 20 us of a trigger");
    set_register(REG_TRACE_CONTROL, 1);
    arm.arm_time = $time;

    // both sides waiting, and their buffers refused to the host
    for (int polls = 0; polls < 10 && !waiting_seen; polls++) begin
        get_register(REG_TRACE_STATUS, value);
        if (value[3:0] == 4'b0101) waiting_seen = 1;
        else if (value[3:0] != 4'b0000) tb_error($sformatf("trace: TRACE_STATUS reads %b after the arm", value[3:0]));
    end
    if (!waiting_seen) tb_error("trace: TRACE_STATUS never showed both sides waiting");
    get_register(TRACE_ADC_BASE, value, 8'h02);
    get_register(TRACE_DAC_BASE + 1, value, 8'h02);

    // the frames: F to let pass, then the trace frame
    next_frame_start = adc.frame_index + lead;
    repeat (frames + 1) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
    for (int polls = 0; polls < 300 && !done; polls++) begin
        #10_000_000;
        get_register(REG_TRACE_STATUS, value);
        done = value[3:0] == 4'b1010;
    end
    if (!done) begin
        tb_error($sformatf("trace: TRACE_STATUS reads %b, both sides never done", value[3:0]));
        return;
    end

    // read back, ADC side and DAC side
    for (int side = 0; side < 2; side++) begin
        if (first_word == 0 && words == TRACE_WORDS && side == 1) break;
        if (first_word == 0 && words == TRACE_WORDS) block_read(TRACE_ADC_BASE, 4 * TRACE_WORDS, status);
        else block_read((side == 0 ? TRACE_ADC_BASE : TRACE_DAC_BASE) + 2 * first_word, 2 * words, status);
        if (status != 0) tb_error($sformatf("trace: block read answered status 0x%02h", status));
        if (first_word == 0 && words == TRACE_WORDS) begin
            trace_read_time = host_block_finished - host_block_started;
            trace_read_words = host_block_words.size();
        end
        for (int k = 0; k + 1 < host_block_words.size(); k += 2) begin
            logic [35:0] word = {host_block_words[k + 1][3:0], host_block_words[k]};
            if (host_block_words[k + 1][31:4] != 0)
                tb_error($sformatf("trace: word %0d reads %h in bits [31:4] of its upper half", k / 2,
                                   host_block_words[k + 1]));
            if (first_word == 0 && words == TRACE_WORDS) begin
                if (k < 2 * TRACE_WORDS) arm.adc.push_back(word);
                else arm.dac.push_back(word);
            end else if (side == 0) arm.adc.push_back(word);
            else arm.dac.push_back(word);
        end
    end
    trace_arms.push_back(arm);
endtask

task automatic trace_sequence();
    logic [31:0] value;

    // settings out of range, and a disarm before any trigger
    set_register(REG_TRACE_CHIRP, 128, 8'h05);
    set_register(REG_TRACE_PRETRIGGER, 4096, 8'h05);
    set_register(REG_TRACE_FRAME, 32'h10000, 8'h05);
    wait (trig.consumed == trig.planned);
    #20_000_000;
    set_register(REG_TRACE_CONTROL, 1);
    set_register(REG_TRACE_CONTROL, 0);
    #2_000_000;
    get_register(REG_TRACE_STATUS, value);
    if (value[3:0] != 0) tb_error($sformatf("trace: TRACE_STATUS reads %b after a disarm", value[3:0]));
    get_register(TRACE_ADC_BASE, value, 8'h00);

    // three arms once echoes play: the whole buffers twice, then the end of both at the largest P
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;
    trace_arm(1, 1, 0, 1500, 0, TRACE_WORDS);
    trace_arm(0, 3, 3000, 4200, 0, TRACE_WORDS);

    // a done side writes nothing until the next arm, whatever frames come
    next_frame_start = adc.frame_index + 600;
    radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
    wait (trig.consumed == trig.planned);
    #20_000_000;
    for (int side = 0; side < 2; side++) begin
        byte unsigned status;
        block_read((side == 0 ? TRACE_ADC_BASE : TRACE_DAC_BASE) + 2 * (TRACE_WORDS - 64), 128, status);
        if (status != 0) tb_error($sformatf("trace: block read answered status 0x%02h", status));
        for (int k = 0; k + 1 < host_block_words.size(); k += 2) begin
            logic [35:0] word = {host_block_words[k + 1][3:0], host_block_words[k]};
            logic [35:0] earlier = side == 0 ? trace_arms[1].adc[TRACE_WORDS - 64 + k / 2] :
                                              trace_arms[1].dac[TRACE_WORDS - 64 + k / 2];
            if (word != earlier)
                tb_error($sformatf("trace: %s word %0d changed from %h to %h after its side was done",
                                   side == 0 ? "ADC" : "DAC", TRACE_WORDS - 64 + k / 2, earlier, word));
        end
    end

    trace_arm(2, 0, 4095, 600, TRACE_WORDS - 64, 64);
endtask

// Counters: skips, a capture overrun and a replay stream underrun
logic [31:0] skipped_snapshot = 0;
longint skipped_snapshot_time = -1;

task automatic domain_reset_wait(input int domain, input string name);
    logic [31:0] status;
    int polls = 0;
    reset_windows.push_back('{$time, $time + 4_000_000, name});
    set_register('h0D, 1 << domain);
    do begin
        get_register('h02, status);
        polls++;
    end while (status[domain] && polls < 1000);
    reset_windows[$].end_time = $time;
endtask

task automatic counter_sequence();
    logic [31:0] overruns_before, captured_before, value;
    int fired;
    bit plant = $test$plusargs("PLANT_COUNTERS");

    // the trigger queue overflows at a long REPLAY_LATENCY, with 36 extra triggers 16 samples apart
    wait (trig.consumed == trig.planned);
    #20_000_000;
    set_register(REG_REPLAY_LATENCY, 2000);
    begin
        longint start = adc.frame_index + 600;
        for (int k = 0; k < shape_chirps; k++) trig.at(start + k * chirp_interval, 3);
        for (int k = 1; k <= 36; k++) trig.at(start + (shape_chirps - 1) * chirp_interval + 16 * k, 3);
        next_frame_start = start + frame_period;
    end
    wait (trig.consumed == trig.planned);
    #100_000_000;
    set_register(REG_REPLAY_LATENCY, shape_latency);
    radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
    wait (trig.consumed == trig.planned);
    #60_000_000;
    get_register(REG_SKIPPED_CHIRPS, skipped_snapshot);
    skipped_snapshot_time = $time;

    // capture overrun: an sdram reset, then one chirp of 1,400 samples (700 words, more than the
    // capture FIFO holds) while the controller still runs its 200 us power-up
    set_register(REG_FRAME_GAP, 2000);
    set_register(REG_SAMPLES_PER_CHIRP, 1400);
    set_register(REG_CHIRPS_PER_FRAME, 1);
    get_register(REG_CAPTURE_OVERRUNS, overruns_before);
    get_register('h10, captured_before);
    domain_reset_wait(DOMAIN_SDRAM, "sdram");
    fired = trig.fired.size();
    next_frame_start = adc.frame_index + 1800;
    radar_frame(1, chirp_interval);
    while (trig.fired.size() == fired) #1_000_000;
    #260_000_000;
    get_register('h10, value);
    if (value != captured_before) tb_error($sformatf("FRAMES_CAPTURED went from %0d to %0d over the overrun frame",
                                                     captured_before, value));
    get_register(REG_CAPTURE_OVERRUNS, value);
    tb_note($sformatf("CAPTURE_OVERRUNS %0d before the frame, %0d after (%0d capture_overrun pulses)", overruns_before, value,
                      overrun_pulses));
    if (value != overruns_before + (plant ? 2 : 1))
        tb_error($sformatf("CAPTURE_OVERRUNS is %0d after one overrun, %0d before", value, overruns_before));

    // recovery, with frames of the usual shape
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    repeat (4) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
endtask

// Stream underrun: one chirp of 1,400 samples (700 words, more than the replay FIFO holds) is
// captured and processed, the next frame replays it, and a core reset in the first
// microseconds of its chirp stops the replay reader with most of the chirp still to fetch
task automatic underrun_sequence();
    logic [31:0] underruns_before, value;
    int fired;
    wait (trig.consumed == trig.planned);
    get_register(REG_STREAM_UNDERRUNS, underruns_before);
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;
    fired = trig.fired.size();
    next_frame_start = adc.frame_index + 600;
    radar_frame(1, chirp_interval);
    while (trig.fired.size() == fired) #100_000;
    #((shape_latency + DAC_FIXED_PIPELINE) * 16_667 + 1_000_000);
    domain_reset_wait(DOMAIN_CORE, "core");
    begin
        longint trigger_time = trig.fired[fired].time_ps;
        int played = 0;
        longint last_sample = -1;
        #30_000_000;
        foreach (dac.records[k])
            if (dac.records[k].time_ps > trigger_time && (dac.records[k].i != 0 || dac.records[k].q != 0)) begin
                played++;
                last_sample = dac.records[k].time_ps;
            end
        tb_note($sformatf("core reset %0d ns after the trigger of the replayed 1,400-sample chirp; %0d nonzero samples played, the last %0d ns after the trigger",
                          (reset_windows[$].start_time - trigger_time) / 1000, played, (last_sample - trigger_time) / 1000));
        if (played >= shape_samples) tb_error("the replayed chirp was not cut short by the core reset");
    end
    get_register(REG_STREAM_UNDERRUNS, value);
    tb_note($sformatf("STREAM_UNDERRUNS %0d before the chirp, %0d after (%0d stream_underrun pulses)", underruns_before,
                      value, underrun_pulses));
    if (value != underruns_before + ($test$plusargs("PLANT_COUNTERS") ? 2 : 1))
        tb_error($sformatf("STREAM_UNDERRUNS is %0d after one cut chirp, %0d before", value, underruns_before));

    // recovery, with frames of 4 x 64 samples
    set_register(REG_SAMPLES_PER_CHIRP, 64);
    set_register(REG_CHIRPS_PER_FRAME, 4);
    repeat (4) radar_frame(4, chirp_interval, 0, 0, -1, 0, frame_period);
endtask

// A stale answer after a usb reset, held back behind a busy set-up port. The
// second of two ADC_SPI writes waits until the first word has gone, about
// 4 us, and its answer enters the response crossing after the reset.
task automatic stale_answer_sequence();
`ifdef TB_PINS_ONLY
    tb_error("the usb reset is applied through the design's hierarchy, which the stand-in and the netlist do not have");
`else
    // the last case ends the reset as soon as the held write has reached the register file
    longint delays [3] = '{50_000, 500_000, -1};
    foreach (delays[c]) begin
        logic [31:0] value;
        longint fall, release_time, answer = -1;
        int answers_before, pops_before, words_before;
        logic [23:0] first = 24'(32'h000800 + 32'h200 * c + 32'h11), second = 24'(32'h000900 + 32'h200 * c + 32'h22);
        host_queue.delete();
        queue_write(REG_ADC_SPI, first);
        queue_write(REG_ADC_SPI, second);
        words_before = adc.spi.frames.size();
        host_access(12, 0, 0, 0);
        if (host_queue[0].status != 0) tb_error($sformatf("ADC_SPI write answered 0x%02h", host_queue[0].status));
        adc_setup_expected.push_back(first);
        fall = adc.spi.csn_fall;
        answers_before = register_answers.size();
        pops_before = register_pops.size();

        // the usb reset ends the given time before the held answer enters the crossing, and
        // never before the held write has left the command crossing
        while (register_pops.size() == pops_before) #10_000;
        release_time = delays[c] < 0 ? $time + 8 * 16_667 + 40_000 : fall + 4_020_000 - delays[c];
        if (release_time - 8 * 16_667 - 20_000 < $time) begin
            tb_error("stale answer: no time left to place the usb reset");
            continue;
        end
        #(release_time - 8 * 16_667 - 20_000 - $time);
        usb_domain_reset(8);
        release_time = $time;
        usb.to_device.delete();
        usb.rx_buffer.delete();
        usb.tx_buffer.delete();
        usb.from_device.delete();

        // the next command gets its own answer, and nothing else arrives
        get_register(0, value);
        if (value != 32'h4A52) tb_error($sformatf("stale answer: ID reads 0x%h after the usb reset", value));
        #6_000_000;
        if ($test$plusargs("PLANT_STALE_BYTE")) usb.from_device.push_back(8'h00);
        if (usb.from_device.size() != 0 || usb.tx_buffer.size() != 0)
            tb_error($sformatf("stale answer: %0d stray bytes reached the host after the usb reset",
                               usb.from_device.size() + usb.tx_buffer.size()));
        if (register_answers.size() > answers_before) answer = register_answers[answers_before];
        if (answer < 0) tb_error("stale answer: the held ADC_SPI write was never answered by the register file");
        else tb_note($sformatf("stale answer: entered the response crossing %0d ns after the usb reset ended",
                               (answer - release_time) / 1000));
        if (answer >= 0 && answer < release_time) tb_error("stale answer: the held answer came before the reset ended");
        get_register(REG_SAMPLES_PER_CHIRP, value);
        if (value != shape_samples) tb_error($sformatf("SAMPLES_PER_CHIRP reads %0d after the usb reset", value));

        // whether the held write still reached the converter is left to the design
        #2_000_000;
        foreach (adc.spi.frames[k])
            if (k >= words_before + 1 && adc.spi.frames[k].value[23:0] == second) adc_setup_expected.push_back(second);
        tb_note($sformatf("stale answer: the held ADC_SPI word was %0s", adc_setup_expected[$] == second ? "sent" : "dropped"));
    end
`endif
endtask

// Set-up ports: a word alone, a word out of range, then six in one USB transfer
task automatic setup_sequence();
    logic [23:0] adc_words [4] = '{24'h000814, 24'h0014A5, 24'h00163C, 24'h001881};
    logic [23:0] dac_words [3] = '{24'h5A0F33, 24'h80C001, 24'h123456};
    longint answered;
    int ports [6] = '{0, 0, 1, 0, 1, 1};
    int adc_index = 1, dac_index = 0;

    set_register(REG_ADC_SPI, adc_words[0]);
    answered = $time;
    adc_setup_expected.push_back(adc_words[0]);
    set_register(REG_DAC_SPI, 32'h0100_0000, 8'h05);
    #6_000_000;
    if (adc.spi.frames.size() != 1) tb_error("the first ADC_SPI word was not sent alone");
    else if (!(adc.spi.frames[0].start_ps < answered && answered < adc.spi.frames[0].time_ps))
        tb_error($sformatf("ADC_SPI write answered at %0t ps, its word ran from %0t to %0t ps", answered,
                           adc.spi.frames[0].start_ps, adc.spi.frames[0].time_ps));

    host_queue.delete();
    foreach (ports[k]) begin
        if (ports[k] == 0) begin
            queue_write(REG_ADC_SPI, adc_words[adc_index]);
            adc_setup_expected.push_back(adc_words[adc_index++]);
        end else begin
            queue_write(REG_DAC_SPI, dac_words[dac_index]);
            dac_setup_expected.push_back(dac_words[dac_index++]);
        end
    end
    run_queue();
    #20_000_000;

    // every write answered after its own word started
    adc_index = 1;
    dac_index = 0;
    foreach (host_queue[k]) begin
        longint start = -1;
        if (host_queue[k].status != 0) tb_error($sformatf("queued set-up write %0d answered 0x%02h", k, host_queue[k].status));
        if (ports[k] == 0 && adc_index < adc.spi.frames.size()) start = adc.spi.frames[adc_index++].start_ps;
        if (ports[k] == 1 && dac_index < dac.spi.frames.size()) start = dac.spi.frames[dac_index++].start_ps;
        if (start < 0 || host_queue[k].answer_time < start)
            tb_error($sformatf("queued set-up write %0d answered at %0t ps, before its word started", k,
                               host_queue[k].answer_time));
    end
    if ($test$plusargs("PLANT_SETUP_WORD")) dac_setup_expected[1] ^= 24'h1;
endtask

// Clock gating: count each gate's parent edges from the first frame on, then over 20 us with
// the core idle once every frame has been processed
int gating_chirps = 0;

task automatic gating_sequence();
`ifdef TB_PINS_ONLY
    tb_error("the gate monitors follow the design's hierarchy, which the stand-in and the netlist do not have");
`else
    bit busy_seen = 0;
    int quiet = 0;
    gate_counting = 1;
    wait (trig.consumed == trig.planned);
    #50_000_000;
    // the last frame processed: processing idle for 30 us in a row
    for (int polls = 0; polls < 10000 && quiet < 300; polls++) begin
        #100_000;
        quiet = processing_now ? 0 : quiet + 1;
    end
    if (quiet < 300) tb_error("clock gating: processing never went idle after the last frame");
    gate_idle_window = 1;
    for (int k = 0; k < 200; k++) begin
        #100_000;
        if (processing_now) busy_seen = 1;
    end
    gate_idle_window = 0;
    gate_counting = 0;
    gating_chirps = echo_starts.size();
    if (busy_seen) tb_error("clock gating: processing was busy in the idle window");
`endif
endtask

function automatic void check_gating();
    int enabled = $test$plusargs("PLANT_GATING") ? object_mask ^ 8'h01 : object_mask;
    string names [GATES] = '{"lane 0", "lane 1", "lane 2", "lane 3", "lane 4", "lane 5", "lane 6", "lane 7",
                             "combiner", "kinematics gate", "kinematics divider"};
    for (int g = 0; g < GATES; g++) begin
        longint total = gate_running[g] + gate_shut[g];
        tb_note($sformatf("clock gating: %-18s ran %8d and was shut %8d of %8d parent edges (%5.1f %% shut), idle window %0d ran, %0d shut",
                          names[g], gate_running[g], gate_shut[g], total, total > 0 ? 100.0 * gate_shut[g] / total : 0.0,
                          gate_idle_running[g], gate_idle_shut[g]));
        if (total == 0) tb_error({"clock gating: no parent edge counted for the ", names[g]});
    end
    for (int l = 0; l < 8; l++) begin
        if ((enabled >> l) & 1) begin
            if (gate_running[l] == 0 || gate_shut[l] == 0)
                tb_error($sformatf("clock gating: lane %0d of an enabled object never ran or never stopped", l));
        end else if (gate_running[l] != 0) begin
            tb_error($sformatf("clock gating: lane %0d of a disabled object ran %0d cycles", l, gate_running[l]));
        end
        if (gate_idle_running[l] != 0) tb_error($sformatf("clock gating: lane %0d ran with the core idle", l));
        if (gate_running[l] % 16 != 0)
            tb_error($sformatf("clock gating: lane %0d ran %0d cycles, not whole rounds of 16", l, gate_running[l]));
    end
    if (gate_running[8] == 0 || gate_shut[8] == 0) tb_error("clock gating: the combiner gate never ran or never stopped");
    if (gate_idle_running[8] != 0 || gate_idle_running[9] != 0)
        tb_error("clock gating: the combiner or kinematics gate ran with the core idle");
    // the engine visits only enabled objects: 122 + 128 E edges a chirp with E of them
    begin
        int objects = $countones(8'(object_mask));
        int per_chirp = 122 + 128 * objects;
        tb_note($sformatf("clock gating: %0d chirps processed, %0.1f kinematics engine edges a chirp", gating_chirps,
                          gating_chirps > 0 ? real'(gate_running[9]) / gating_chirps : 0.0));
        if (gating_chirps == 0 || gate_running[9] != longint'(per_chirp) * gating_chirps)
            tb_error($sformatf("clock gating: the kinematics engine ran %0d edges for %0d chirps, %0d a chirp expected",
                               gate_running[9], gating_chirps, per_chirp));
    end
    if (gate_running[10] - gate_shut[10] > 1 || gate_shut[10] - gate_running[10] > 1)
        tb_error("clock gating: the divider does not run every other core edge");
    if (gate_idle_running[10] == 0) tb_error("clock gating: the divider stopped with the core idle");
endfunction

task automatic extra_stimulus(input string name);
    if ($test$plusargs("PLANT_SETUP_TIMING")) dac.spi.half_period = 70_000;
    if ($test$plusargs("PLANT_TRACE")) plant_trace = 1;
    if ($test$plusargs("PLANT_ECHO_LATENCY")) plant_trace_latency = 1;
    case (name)
        "trace_readout": trace_sequence();
        "error_counters": counter_sequence();
        "stream_underrun": underrun_sequence();
        "usb_stale_answer": stale_answer_sequence();
        "setup_ports": setup_sequence();
        "clock_gating": gating_sequence();
        "register_rules": register_rules_sequence();
        default: tb_error({"no sequence for ", name});
    endcase
endtask

task automatic extra_verdict(input string name);
    logic [31:0] value;
    check_setup_ports();
    case (name)
        "trace_readout": begin
            check_traces();
            if (trace_arms.size() != 3) tb_error($sformatf("trace: %0d of 3 arms were read back", trace_arms.size()));
            if (trace_read_time > 0)
                tb_note($sformatf("trace readout: %0d register words (2 x 4,096 trace words of 36 bits) in %0d us, %0.2f MB/s of data",
                                  trace_read_words, trace_read_time / 1_000_000,
                                  4.0 * trace_read_words / (real'(trace_read_time) * 1.0e-6)));
        end
        "error_counters": begin
            int expected = expected_skips_before(skipped_snapshot_time);
            tb_note($sformatf("SKIPPED_CHIRPS %0d after the skip frames, the model %0d", skipped_snapshot, expected));
            if (skipped_snapshot != expected)
                tb_error($sformatf("SKIPPED_CHIRPS is %0d, the model skips %0d", skipped_snapshot, expected));
            // 12 extra triggers, one missed and 36 behind a full queue, if each skip frame played an echo
            if (expected < 49) tb_error($sformatf("the skip frames gave only %0d skips, a frame without an echo?", expected));
            get_register('h15, value);
            if (value != 48) tb_error($sformatf("EXTRA_TRIGGERS is %0d, the test sent 48", value));
            get_register('h14, value);
            if (value != 1) tb_error($sformatf("INCOMPLETE_FRAMES is %0d, the test sent one", value));
        end
        "clock_gating": check_gating();
        default: ;
    endcase
endtask

// ===========================================================================
// Register access rules: refused writes and the stored ADC set-up
// ===========================================================================

typedef struct {
    int address;
    logic [31:0] value;
} register_write_t;

// A write to a read-only register or to an address without a register is answered with
// 0x04, and a value outside the field or range with 0x05, and neither changes anything
task automatic refused_writes();
    int read_only [] = '{'h00, 'h02, 'h10, 'h11, 'h12, 'h13, 'h14, 'h15, 'h16, 'h17, 'h18, 'h19, 'h1A, 'h1B,
                         'h1E, 'h20, 'h21, 'h22, 'h23, 'h24, 'h2C};
    int unmapped [] = '{'h0E, 'h0F, 'h25, 'h27, 'h2D, 'h3F, 'h46, 'h47, 'h80, 'h0F_FFFF};
    register_write_t out_of_range [$] = '{
        '{'h01, 8}, '{'h03, 0}, '{'h03, 2401}, '{'h04, 0}, '{'h04, 129}, '{'h05, 'h1_0000}, '{'h06, 0},
        '{'h06, 'h100_0000}, '{'h07, 'h1_0000}, '{'h08, 64}, '{'h09, 'h100_0000}, '{'h0A, 'h100},
        '{'h0C, 'h1_0000}, '{'h0D, 'h10}, '{'h1C, 'h100_0000}, '{'h1D, 'h100_0000}, '{'h1F, 2},
        '{'h28, 2}, '{'h29, 'h1_0000}, '{'h2A, 128}, '{'h2B, 4096},
        '{'h41, 'h100_0000}, '{'h44, 'h100}, '{'h79, 'h100_0000}, '{'h7C, 'h100}};

    // planted: REPLAY_LATENCY 4,095 is in range, so the test must see it taken
    if ($test$plusargs("PLANT_REGISTER_RANGE")) out_of_range.push_back('{'h07, 'h0FFF});

    foreach (read_only[k]) set_register(read_only[k], 0, 8'h04);
    foreach (unmapped[k]) set_register(unmapped[k], 0, 8'h04);
    foreach (out_of_range[k]) begin
        logic [31:0] stored, read_back;
        get_register(out_of_range[k].address, stored);
        set_register(out_of_range[k].address, out_of_range[k].value, 8'h05);
        get_register(out_of_range[k].address, read_back);
        if (read_back != stored)
            tb_error($sformatf("register rules: 0x%02h went from 0x%h to 0x%h on a refused write of 0x%h",
                               out_of_range[k].address, stored, read_back, out_of_range[k].value));
    end
    tb_note($sformatf("register rules: %0d read-only, %0d unmapped and %0d out-of-range writes refused",
                      read_only.size(), unmapped.size(), out_of_range.size()));
endtask

// The stored ADC set-up holds eight addresses. A ninth is refused and never sent, a new
// value for a stored address is taken, and ADC_SETUP_CLEAR makes room again.
function automatic logic [23:0] setup_word(input int address, input int data);
    return 24'((address << 8) | (data & 'hFF));
endfunction

task automatic stored_setup_rules();
    int sent_before;
    for (int k = 0; k < 8; k++) begin
        set_register(REG_ADC_SPI, setup_word('h100 + k, 'h30 + k));
        adc_setup_expected.push_back(setup_word('h100 + k, 'h30 + k));
    end
    sent_before = adc_setup_expected.size();
    set_register(REG_ADC_SPI, setup_word('h108, 'h38), 8'h05);
    set_register(REG_ADC_SPI, setup_word('h103, 'hC3));
    adc_setup_expected.push_back(setup_word('h103, 'hC3));
    // planted: without the clear the list stays full and the next new address is refused
    if (!$test$plusargs("PLANT_SETUP_CLEAR")) set_register('h1F, 1);
    set_register(REG_ADC_SPI, setup_word('h108, 'h38));
    adc_setup_expected.push_back(setup_word('h108, 'h38));
    set_register(REG_DAC_SPI, 24'h3C_0F_A5);
    dac_setup_expected.push_back(24'h3C_0F_A5);
    #10_000_000;
    if (adc.spi.frames.size() > sent_before && adc.spi.frames[sent_before].value[23:0] == setup_word('h108, 'h38))
        tb_error("register rules: the ninth ADC set-up address was sent although it was refused");
endtask

task automatic register_rules_sequence();
    wait (trig.consumed >= 2);
    refused_writes();
    stored_setup_rules();
endtask
