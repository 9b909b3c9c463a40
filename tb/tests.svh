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
        "shape_change", "reset_core", "reset_sdram", "reset_adc", "reset_dac", "frame_gap_leftover":
            repeat (3) radar_frame(shape_chirps, chirp_interval);
        default: repeat (6) radar_frame(shape_chirps, chirp_interval);
    endcase
endfunction

function automatic void plan_second(input string name);
    case (name)
        "shape_change": repeat (4) radar_frame(3, chirp_interval);
        "reset_core", "reset_sdram", "reset_adc", "reset_dac": repeat (5) radar_frame(shape_chirps, chirp_interval);
        "frame_gap_leftover": repeat (4) radar_frame(shape_chirps / 2, chirp_interval);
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
    if (captured_count < captures_verified) tb_error("FRAMES_CAPTURED is below the captures seen");
    if (expect_early != (early != 0)) tb_error($sformatf("EARLY_TRIGGERS is %0d", early));
    if (expect_incomplete != (incomplete != 0)) tb_error($sformatf("INCOMPLETE_FRAMES is %0d", incomplete));
    if (expect_extra != (extra != 0)) tb_error($sformatf("EXTRA_TRIGGERS is %0d", extra));
endtask

// Action in the middle of traffic
task automatic middle(input string name);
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

    // set-up
    tb_stimulus_select(stimulus_kind, frames_path);
    if (stimulus_kind == 1 && tb_stimulus_file_samples() == 0) tb_error({"no samples in ", frames_path});
    reset_button_n = 0;
    #2_000_000;
    reset_button_n = 1;
    #1_000_000;
    usb.running = 1;
    begin
        logic [31:0] id;
        get_register('h00, id);
        if (id != 32'h4A52) tb_error($sformatf("ID reads 0x%h", id));
    end
    anchor_timestamp();
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    set_register(REG_CAPTURE_OFFSET, shape_offset);
    set_register(REG_FRAME_GAP, shape_gap);
    set_register(REG_REPLAY_LATENCY, shape_latency);
    load_scenario();
    set_register('h01, 7);
    started = $time;

    // traffic
    plan_first(name);
    middle(name);
    plan_second(name);
    wait (trig.consumed == trig.planned);
    #40_000_000;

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
        default: ;
    endcase
    tb_note($sformatf("simulated %0d us, traffic %0d us", $time / 1_000_000, ($time - started) / 1_000_000));
    if (error_count == 0) $display("PASS %s", name);
    else $display("FAIL %s (%0d errors)", name, error_count);
    $finish;
end
