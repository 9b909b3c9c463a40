// Probes for the full-frame run, included in tb_top: processing time, SDRAM use per port and
// the replay FIFO's fill, taken from the design's nets without changing it
`ifndef TB_PINS_ONLY
bit measure_enable = 0;

// The probes start with the host traffic, because the flops hold random values until the
// domains have been reset once
wire probes_live = measure_enable && usb.running;

// Processing: the sequencer's process_start to the echo's END report at the sequencer
typedef struct {
    longint start_cycle;
    longint start_time;
    longint end_cycle;
    longint end_time;
    int echo_buffer;
} processing_t;
processing_t processings[$];
longint measure_core_cycle = 0;

always @(posedge dut.chip.core_clock) begin
    if (probes_live && dut.chip.core_rst_n) begin
        measure_core_cycle++;
        if (dut.chip.process_start)
            processings.push_back('{measure_core_cycle, $time, -1, -1, int'(dut.chip.process_echo)});
        if (dut.chip.echo_report_valid && dut.chip.echo_report_ready && processings.size() > 0 &&
            processings[$].end_cycle < 0) begin
            processings[$].end_cycle = measure_core_cycle;
            processings[$].end_time = $time;
        end
    end
end

// SDRAM controller: column commands, bursts and bus cycles by owner. A burst owns its cycles
// from ACTIVE to the end of tRP after its PRECHARGE, a refresh its nine cycles of tRFC.
localparam int OWNER_REFRESH = 4, OWNER_IDLE = 5;
localparam int CONTROLLER_IDLE = 4, CONTROLLER_ACCESS = 5, CONTROLLER_CLOSE = 6;

typedef struct {
    longint time_ps;
    longint words [4];
    longint port_words [4];
    longint bursts [4];
    longint cycles [6];
} sdram_use_t;
sdram_use_t sdram_use;
sdram_use_t trigger_use[$];
int last_owner = OWNER_IDLE;

always @(posedge dut.chip.sdram_clock) begin
    if (probes_live && dut.chip.sdram_rst_n && dut.chip.memory.running) begin
        int state, owner;
        state = int'(dut.chip.memory.state);
        owner = OWNER_IDLE;
        for (int k = 0; k < 4; k++) if (dut.chip.memory.grant[k]) sdram_use.bursts[k]++;

        // data words at the ports themselves: DATA tokens popped, read words returned
        if (dut.chip.port0_valid && dut.chip.port0_pop && dut.chip.port0_token[65:64] == 2'b00)
            sdram_use.port_words[0]++;
        if (dut.chip.port1_data_valid) sdram_use.port_words[1]++;
        if (dut.chip.port2_data_valid) sdram_use.port_words[2]++;
        if (dut.chip.port3_valid && dut.chip.port3_pop && dut.chip.port3_token[65:64] == 2'b00)
            sdram_use.port_words[3]++;
        if (state == CONTROLLER_ACCESS || state == CONTROLLER_CLOSE) begin
            owner = int'(dut.chip.memory.burst_port);
            if (state == CONTROLLER_ACCESS && dut.chip.memory.wait_count == 0) sdram_use.words[owner]++;
        end else if (state == CONTROLLER_IDLE) begin
            if (dut.chip.memory.wait_count != 0) owner = last_owner;
            else if (dut.chip.memory.refresh_due) owner = OWNER_REFRESH;
            else if (dut.chip.memory.burst_selected) owner = int'(dut.chip.memory.burst_port);
        end
        sdram_use.cycles[owner]++;
        if (owner != OWNER_IDLE) last_owner = owner;
    end
end

// A copy of the counts at every trigger edge, so that any span of chirps can be measured
always @(posedge chirp_trigger) begin
    if (probes_live) begin
        sdram_use.time_ps = $time;
        trigger_use.push_back(sdram_use);
    end
end

// Replay FIFO level (tokens that the DAC side can pop back to back) in every cycle that emits
// an echo sample, and stream underruns
int replay_lowest = -1;
longint replay_lowest_time = -1;
longint echo_samples_emitted = 0;
longint underruns = 0;
longint first_underrun = -1;
longint replay_level_histogram [8];

always @(posedge dut.chip.dac_clock) begin
    if (probes_live && dut.chip.dac_rst_n) begin
        if (dut.chip.replay.stream_underrun) begin
            if (underruns == 0) first_underrun = $time;
            underruns++;
        end
        if (dut.chip.replay.emit_sample && !dut.chip.replay.emit_muted) begin
            int level;
            level = int'(dut.chip.replay_crossing.read_level);
            echo_samples_emitted++;
            replay_level_histogram[level >= 448 ? 7 : level / 64]++;
            if (replay_lowest < 0 || level < replay_lowest) begin
                replay_lowest = level;
                replay_lowest_time = $time;
            end
        end
    end
end

// Planted fault for the probes themselves: the replay FIFO looks empty to the DAC side for
// 64 cycles in the middle of the first echo chirp
initial begin
    if ($test$plusargs("PLANT_REPLAY_GAP")) begin
        wait (probes_live);
        @(posedge dut.chip.replay.emitting);
        repeat (1000) @(posedge dut.chip.dac_clock);
        tb_note("planted fault: replay FIFO held empty for 64 dac cycles");
        force dut.chip.replay_fifo_valid = 1'b0;
        repeat (64) @(posedge dut.chip.dac_clock);
        release dut.chip.replay_fifo_valid;
    end
end

// Progress once a millisecond of simulated time, flushed so that a long run can be followed
initial begin
    wait (measure_enable);
    forever begin
        #1_000_000_000;
        $display("%0t ps progress: %0d processings started, %0d triggers", $time, processings.size(),
                 trigger_use.size());
        $fflush();
    end
end

function automatic string megabytes(input longint words, input longint span_ps);
    real rate = real'(words) * 8.0 / (real'(span_ps) * 1.0e-12) / 1.0e6;
    return $sformatf("%0.1f MB/s (%0.1f %%)", rate, 100.0 * rate / (133.333333e6 * 8.0 / 1.0e6));
endfunction

function automatic void report_measurements(input int frame_gap, input int chirps, input int samples);
    // 128 scatterer-samples for every output sample at 400 M a second, against the chirps'
    // own time at 60 MS/s
    real work_ms = real'(chirps) * real'(samples) * 128.0 / 400.0e6 * 1.0e3;
    real chirp_ms = real'(chirps) * real'(samples) / 60.0e6 * 1.0e3;
    string port_names [4] = '{"port 0 capture write", "port 1 replay read", "port 2 processing read",
                               "port 3 echo write"};
    int first = 0;
    int overlaps = 0;

    // processing
    foreach (processings[k]) begin
        longint cycles = processings[k].end_cycle - processings[k].start_cycle;
        real ms = real'(processings[k].end_time - processings[k].start_time) * 1.0e-9;
        if (processings[k].end_cycle < 0) begin
            tb_note($sformatf("processing into echo buffer %0d from %0t ps: not finished at the end of the run",
                              processings[k].echo_buffer, processings[k].start_time));
            continue;
        end
        tb_note($sformatf("processing into echo buffer %0d: %0d core cycles, %0.3f ms, %0.4f of the %0.3f ms of core work, %0.2f times the %0.3f ms of chirp time, %0d cycles a chirp",
                          processings[k].echo_buffer, cycles, ms, ms / work_ms, work_ms, ms / chirp_ms, chirp_ms,
                          cycles / chirps));
    end

    // SDRAM use over the span of each radar frame's chirps, first trigger to last
    while (first < trigger_use.size()) begin
        int last = first;
        longint span, total = 0;
        bit overlap;
        string remark = "";
        while (last + 1 < trigger_use.size() &&
               (trigger_use[last + 1].time_ps - trigger_use[last].time_ps) / 16_667 < frame_gap)
            last++;
        span = trigger_use[last].time_ps - trigger_use[first].time_ps;
        if (last > first && span > 0) begin
            longint words [4], port_words [4], cycles [6];
            for (int k = 0; k < 4; k++) words[k] = trigger_use[last].words[k] - trigger_use[first].words[k];
            for (int k = 0; k < 4; k++)
                port_words[k] = trigger_use[last].port_words[k] - trigger_use[first].port_words[k];
            for (int k = 0; k < 6; k++) cycles[k] = trigger_use[last].cycles[k] - trigger_use[first].cycles[k];
            foreach (cycles[k]) total += cycles[k];
            overlap = words[0] > 0 && words[1] > 0 && words[2] > 0 && words[3] > 0;
            if (overlap) begin
                overlaps++;
                remark = ", capture, processing and replay overlap";
            end
            tb_note($sformatf("SDRAM over the frame at %0t ps (%0d triggers, %0.3f ms)%s: words %0d %0d %0d %0d, bursts %0d %0d %0d %0d, cycles %0d %0d %0d %0d refresh %0d idle %0d of %0d",
                              trigger_use[first].time_ps, last - first + 1, real'(span) * 1.0e-9,
                              remark,
                              words[0], words[1], words[2], words[3],
                              trigger_use[last].bursts[0] - trigger_use[first].bursts[0],
                              trigger_use[last].bursts[1] - trigger_use[first].bursts[1],
                              trigger_use[last].bursts[2] - trigger_use[first].bursts[2],
                              trigger_use[last].bursts[3] - trigger_use[first].bursts[3],
                              cycles[0], cycles[1], cycles[2], cycles[3], cycles[OWNER_REFRESH],
                              cycles[OWNER_IDLE], total));
            if (overlap) begin
                longint busy = total - cycles[OWNER_IDLE];
                for (int k = 0; k < 4; k++)
                    tb_note($sformatf("  %s: %s, %0.2f Mcycles/s, %0d words at the port", port_names[k],
                                      megabytes(words[k], span), real'(cycles[k]) / (real'(span) * 1.0e-6),
                                      port_words[k]));
                tb_note($sformatf("  total: %s, bus busy %0.1f %% of cycles (refresh %0.2f %%)",
                                  megabytes(words[0] + words[1] + words[2] + words[3], span),
                                  100.0 * real'(busy) / real'(total), 100.0 * real'(cycles[OWNER_REFRESH]) / real'(total)));
            end
        end
        first = last + 1;
    end
    if (overlaps == 0) tb_error("no radar frame saw capture, processing and replay overlap in the SDRAM");

    // replay FIFO
    tb_note($sformatf("replay FIFO: lowest level %0d tokens at %0t ps over %0d echo samples, %0d stream underruns%s",
                      replay_lowest, replay_lowest_time, echo_samples_emitted, underruns,
                      underruns > 0 ? $sformatf(" (first at %0t ps)", first_underrun) : ""));
    tb_note($sformatf("replay FIFO level by 64 tokens while emitting: %p", replay_level_histogram));
    if (underruns > 0) tb_error($sformatf("%0d replay stream underruns", underruns));
    if (echo_samples_emitted == 0) tb_error("no echo sample was emitted while the probes ran");
endfunction
`endif
