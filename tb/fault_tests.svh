// Host flag drops, register file reset, END report bound and ADC power cycle, included in tb_top

function automatic bit is_fault_test(input string name);
    case (name)
        "usb_txe_drops", "sys_reset_alone", "end_report_bound", "adc_power_cycle": return 1;
        default: return 0;
    endcase
endfunction

localparam longint USB_PERIOD_PS = 16_667;

// Port 3 and port 0 END reports, from the pop to write_done and to the sequencer
// taking the report (the spec's END report latency)
localparam longint PORT3_DONE_BOUND = 1_013_000, PORT3_REPORT_BOUND = 1_148_000;
localparam longint PORT0_DONE_BOUND = 2_093_000, PORT0_REPORT_BOUND = 2_228_000;

// Flag drops in the USB FIFO model, one flag at a time: none, one edge in every 7,
// two edges in every 9, or a quarter of the edges at random
function automatic void usb_flag_drops(input string flag, input string pattern);
    int edges = pattern == "one edge" ? 1 : pattern == "two edges" ? 2 : 0;
    int percent = pattern == "random" ? 25 : 0;
    usb.drop_period = pattern == "one edge" ? 7 : pattern == "two edges" ? 9 : 0;
    usb.txe_drop_edges = flag == "TXE#" ? edges : 0;
    usb.rxf_drop_edges = flag == "RXF#" ? edges : 0;
    usb.txe_drop_percent = flag == "TXE#" ? percent : 0;
    usb.rxf_drop_percent = flag == "RXF#" ? percent : 0;
endfunction

// Edges at which a flag was high although the chip had a byte or room for one
longint rxf_dropped = 0, txe_dropped = 0;

always @(posedge usb_clkout) begin
    if (usb.running && usb_rxf_n && usb.rx_buffer.size() > 0) rxf_dropped++;
    if (usb.running && usb_txe_n && usb.tx_buffer.size() < 1024) txe_dropped++;
end

function automatic longint usb_drop_count(input string flag);
    return flag == "RXF#" ? rxf_dropped : txe_dropped;
endfunction

int captures_uncounted = 0;      // captures verified before the register file reset cleared the counters

function automatic int captures_not_counted();
    return captures_uncounted;
endfunction

function automatic void configure_fault(input string name);
    case (name)
        // the scenario goes in with RXF# dropped at random
        "usb_txe_drops": begin
            frame_period = 10000;
            minimum_echo_frames = 3;
            usb_flag_drops("RXF#", "random");
        end
        "sys_reset_alone": begin
            frame_period = 10000;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        // one chirp of 1,600 samples a frame, processed in about 0.6 ms
        "end_report_bound": begin
            shape_samples = 1600;
            shape_chirps = 1;
            shape_gap = 2000;
            aim_resets = 1;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        "adc_power_cycle": configure_loss(name);
        default: ;
    endcase
endfunction

function automatic void plan_fault(input string name);
    case (name)
        "usb_txe_drops", "sys_reset_alone": repeat (3) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        default: ;
    endcase
endfunction

`ifndef TB_PINS_ONLY
// ===========================================================================
// USB flag drops
// ===========================================================================

// Motion table words as loaded, for reading back: scatterer s at 512 s, entry e at 2 e
function automatic logic [31:0] table_word(input int index);
    int disp, amp;
    tb_scenario_table(index / 512, (index % 512) / 2, disp, amp);
    return {14'b0, 18'(index % 2 == 0 ? disp : amp)};
endfunction

// Nothing may reach the host between commands
task automatic expect_no_stray_bytes(input string when);
    #3_000_000;
    if (usb.from_device.size() != 0 || usb.tx_buffer.size() != 0)
        tb_error($sformatf("%0d stray bytes reached the host %s", usb.from_device.size() + usb.tx_buffer.size(), when));
    usb.from_device.delete();
    usb.tx_buffer.delete();
endtask

// Block reads of the motion tables of scatterers first to first + count - 1, word for word
task automatic read_tables_back(input int first, input int count, input string when);
    byte unsigned status;
    int wrong = 0;
    block_read('h100000 + 512 * first, 512 * count, status);
    if (status != 0) tb_error($sformatf("motion table read %s answered 0x%02h", when, status));
    if (host_block_words.size() != 512 * count)
        tb_error($sformatf("motion table read %s returned %0d of %0d words", when, host_block_words.size(), 512 * count));
    foreach (host_block_words[k])
        if (host_block_words[k] != table_word(512 * first + k)) begin
            wrong++;
            if (wrong <= 3)
                tb_error($sformatf("motion table word %0d read %s is %h, loaded %h", 512 * first + k, when,
                                   host_block_words[k], table_word(512 * first + k)));
        end
    expect_no_stray_bytes({"after the motion table read ", when});
endtask

// Register traffic: writes and read-backs of the trace settings, queued in one transfer
int register_round = 0;

task automatic register_round_trip(input string when);
    logic [31:0] values [3];
    int addresses [3] = '{REG_TRACE_FRAME, REG_TRACE_CHIRP, REG_TRACE_PRETRIGGER};
    register_round++;
    values = '{32'((register_round * 7919) % 65536), 32'((register_round * 37) % 128), 32'((register_round * 1013) % 4096)};
    host_queue.delete();
    for (int pass = 0; pass < 4; pass++)
        foreach (addresses[k]) begin
            queue_write(addresses[k], values[k] ^ pass);
            host_queue.push_back('{8'h02, addresses[k], 0, 8'hFF, 0, -1});
            host_queue.push_back('{8'h02, 'h000000, 0, 8'hFF, 0, -1});
        end
    run_queue();
    for (int k = 0; k < host_queue.size(); k += 3) begin
        int pass = k / 9, which = (k / 3) % 3;
        logic [31:0] expected = values[which] ^ pass;
        if (host_queue[k].status != 0 || host_queue[k + 1].status != 0 || host_queue[k + 2].status != 0)
            tb_error($sformatf("register traffic %s: command %0d answered 0x%02h 0x%02h 0x%02h", when, k,
                               host_queue[k].status, host_queue[k + 1].status, host_queue[k + 2].status));
        if (host_queue[k + 1].data != expected)
            tb_error($sformatf("register traffic %s: 0x%02h reads 0x%h after a write of 0x%h", when, addresses[which],
                               host_queue[k + 1].data, expected));
        if (host_queue[k + 2].data != 32'h4A52)
            tb_error($sformatf("register traffic %s: ID reads 0x%h", when, host_queue[k + 2].data));
    end
    expect_no_stray_bytes({"after register traffic ", when});
endtask

string drop_patterns [3] = '{"one edge", "two edges", "random"};


task automatic flag_drop_sequence();
    // the scenario went in with RXF# dropped at random, and echoes play
    usb_flag_drops("RXF#", "none");
    wait (trig.consumed == trig.planned);
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;

    // register traffic under RXF# drops, then under TXE# drops
    foreach (drop_patterns[p]) begin
        usb_flag_drops("RXF#", drop_patterns[p]);
        register_round_trip({"with RXF# dropped for ", drop_patterns[p]});
    end
    usb_flag_drops("RXF#", "none");
    foreach (drop_patterns[p]) begin
        usb_flag_drops("TXE#", drop_patterns[p]);
        register_round_trip({"with TXE# dropped for ", drop_patterns[p]});
    end
    usb_flag_drops("TXE#", "none");

    // motion tables back, processing held off and the sequencer idle
    set_register('h01, 5);
    for (int polls = 0; polls < 2000 && processing_now; polls++) #100_000;
    #2_000_000;
    foreach (drop_patterns[p]) begin
        usb_flag_drops("TXE#", drop_patterns[p]);
        read_tables_back(2 * p, 2, {"with TXE# dropped for ", drop_patterns[p]});
    end
    usb_flag_drops("TXE#", "none");
    read_tables_back(0, 16, "with both flags steady");
    set_register('h01, 7);

    // trace readout: the whole of both buffers with TXE# dropped at random, then parts of
    // them again for one and two edges, which must read as before
    usb_flag_drops("TXE#", "random");
    trace_arm(1, 1, 0, 1500, 0, TRACE_WORDS);
    usb_flag_drops("TXE#", "none");
    if (trace_arms.size() == 0) return;
    for (int p = 0; p < 2; p++) begin
        byte unsigned status;
        int wrong = 0;
        usb_flag_drops("TXE#", drop_patterns[p]);
        block_read(TRACE_ADC_BASE, 4 * TRACE_WORDS, status);
        usb_flag_drops("TXE#", "none");
        if (status != 0) tb_error($sformatf("trace read with TXE# dropped for %s answered 0x%02h", drop_patterns[p], status));
        for (int k = 0; k + 1 < host_block_words.size(); k += 2) begin
            logic [35:0] word = {host_block_words[k + 1][3:0], host_block_words[k]};
            logic [35:0] first = k < 2 * TRACE_WORDS ? trace_arms[0].adc[k / 2] : trace_arms[0].dac[k / 2 - TRACE_WORDS];
            if (word != first || host_block_words[k + 1][31:4] != 0) begin
                wrong++;
                if (wrong <= 3)
                    tb_error($sformatf("trace word %0d read with TXE# dropped for %s is %h, first read %h", k / 2,
                                       drop_patterns[p], word, first));
            end
        end
        if (host_block_words.size() != 4 * TRACE_WORDS)
            tb_error($sformatf("trace read with TXE# dropped for %s returned %0d words", drop_patterns[p],
                               host_block_words.size()));
        expect_no_stray_bytes({"after the trace read with TXE# dropped for ", drop_patterns[p]});
    end
    tb_note($sformatf("flag drops: %0d RXF# and %0d TXE# edges dropped", usb_drop_count("RXF#"), usb_drop_count("TXE#")));
    if (usb_drop_count("RXF#") == 0 || usb_drop_count("TXE#") == 0) tb_error("flag drops: a flag was never dropped");

    // frames after the readout still replay
    repeat (2) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
endtask

// ===========================================================================
// Register file reset
// ===========================================================================

// PLL_SYS's lock output held low, while its clocks run on, resets the register
// file with the core and sdram domains and leaves the usb domain up
task automatic system_lock_drop(input longint duration);
    reset_windows.push_back('{$time, $time + duration + 2_000_000, "registers"});
    force dut.chip.clocks.system_lock = 1'b0;
    #(duration);
    release dut.chip.clocks.system_lock;
endtask

longint register_reset_starts[$], register_reset_ends[$];
longint bridge_reads[$];         // edges at which the bridge took a command byte from the chip
bit watch_bridge_reads = 0;

always @(negedge dut.chip.register_rst_n) if (usb.running) register_reset_starts.push_back($time);
always @(posedge dut.chip.register_rst_n) if (usb.running) register_reset_ends.push_back($time);
always @(posedge usb_clkout) if (watch_bridge_reads && !usb_rxf_n && !usb_oe_n && !usb_rd_n) bridge_reads.push_back($time);

// One ID read, with PLL_SYS's lock dropped at a time after the read's issue
typedef struct {
    longint issue;
    longint last_byte;       // the bridge took the read's last byte
    longint reset_start;     // register_rst_n fell
    longint reset_end;       // and rose
    longint status_time;     // the answer's first byte reached the chip
    byte unsigned answer[$];
} cut_read_t;

task automatic read_across_drop(input longint drop_at, input longint drop_length, output cut_read_t result);
    int reads = bridge_reads.size(), starts = register_reset_starts.size(), ends = register_reset_ends.size();
    longint lead = drop_at < -1_000_000 ? 1_000_000 - drop_at : 2_000_000;
    host_queue.delete();
    host_queue.push_back('{8'h02, 'h000000, 0, 8'hFF, 0, -1});
    loose_expected = 5;
    loose_wait = drop_at + drop_length + 20_000_000;
    // the read goes out 1 ns after a CLKOUT edge far enough ahead for the lock to drop before it
    result.issue = longint'($ceil(real'($time + lead) / (1.0e12 / 60.0e6)) * (1.0e12 / 60.0e6)) + 1_000;
    fork
        begin
            #(result.issue - $time);
            host_access(13, 0, 0, 0);
        end
        if (drop_length > 0) begin
            #(result.issue + drop_at - $time);
            system_lock_drop(drop_length);
        end
    join
    #2_000_000;
    result.answer = loose_answer;
    result.status_time = loose_answer_time.size() > 0 ? loose_answer_time[0] : -1;
    result.last_byte = bridge_reads.size() >= reads + 8 ? bridge_reads[reads + 7] : -1;
    result.reset_start = register_reset_starts.size() > starts ? register_reset_starts[starts] : -1;
    result.reset_end = register_reset_ends.size() > ends ? register_reset_ends[ends] : -1;
endtask

// The outcome the bridge must give, from the times seen. Only a reset that begins
// after the read's last byte cuts it short, and a read that arrives during the reset
// waits for its end. The bridge sees the reset through a synchronizer, so a reset
// that begins within a few edges of the last byte or of the answer may fall either
// side of it.
localparam longint BRIDGE_SLACK = 6 * USB_PERIOD_PS;

function automatic string judge_read(input cut_read_t r, input string when);
    logic [31:0] data;
    // a bridge that lost an answer answers nothing more, so the test stops here
    if (r.answer.size() != 5) begin
        tb_error($sformatf("register file reset %s: the read got %0d of its 5 answer bytes", when, r.answer.size()));
        $display("FAIL %s (the host bridge lost an answer)", test_name);
        $fatal(1, "lost answer");
    end
    data = {r.answer[1], r.answer[2], r.answer[3], r.answer[4]};
    if (r.last_byte < 0 || r.reset_start < 0 || r.reset_end < 0) begin
        tb_error($sformatf("register file reset %s: the read or the reset was not seen", when));
        return "unseen";
    end
    if (r.answer[0] == 8'h06) begin
        if (data != 0) tb_error($sformatf("register file reset %s: 0x06 with data 0x%h", when, data));
        if (r.reset_start < r.last_byte - BRIDGE_SLACK)
            tb_error($sformatf("register file reset %s: 0x06 for a read that arrived %0d ns into the reset", when,
                               (r.last_byte - r.reset_start) / 1000));
        if (r.reset_start >= r.status_time)
            tb_error($sformatf("register file reset %s: 0x06 although the reset began %0d ns after the answer", when,
                               (r.reset_start - r.status_time) / 1000));
        if (r.status_time - r.reset_start > 8 * USB_PERIOD_PS)
            tb_error($sformatf("register file reset %s: 0x06 came %0d ns after the reset began, beyond 8 USB cycles", when,
                               (r.status_time - r.reset_start) / 1000));
        return "cut";
    end
    if (r.answer[0] == 8'h00) begin
        if (data != 32'h4A52) tb_error($sformatf("register file reset %s: ID reads 0x%h", when, data));
        if (r.reset_start >= r.last_byte && r.reset_start < r.status_time - BRIDGE_SLACK)
            tb_error($sformatf("register file reset %s: answered 0x00 although the reset began %0d ns after the last command byte and %0d ns before the answer",
                               when, (r.reset_start - r.last_byte) / 1000, (r.status_time - r.reset_start) / 1000));
        if (r.reset_start < r.last_byte && r.reset_end > r.last_byte) begin
            if (r.status_time < r.reset_end)
                tb_error($sformatf("register file reset %s: the read that arrived during the reset was answered %0d ns before it ended",
                                   when, (r.reset_end - r.status_time) / 1000));
            return "held";
        end
        return r.reset_start >= r.last_byte ? "after" : "over";
    end
    tb_error($sformatf("register file reset %s: the read answered 0x%02h", when, r.answer[0]));
    return "wrong";
endfunction

// Registers after the reset read back their board reset values
task automatic expect_board_values(input string when);
    int addresses [11] = '{'h01, REG_SAMPLES_PER_CHIRP, REG_CHIRPS_PER_FRAME, REG_CAPTURE_OFFSET, REG_FRAME_GAP,
                           REG_REPLAY_LATENCY, 'h08, 'h0A, 'h10, 'h12, REG_TRACE_PRETRIGGER};
    longint values [11] = '{0, 2400, 128, 0, 6000, 0, 17, 0, 0, 0, 0};
    foreach (addresses[k]) begin
        logic [31:0] value;
        get_register(addresses[k], value);
        if (value != values[k])
            tb_error($sformatf("register 0x%02h reads %0d %s, its board reset value is %0d", addresses[k], value, when,
                               values[k]));
    end
endtask

task automatic timestamp_now(output longint stamp);
    logic [31:0] low, high;
    get_register('h19, low);
    get_register('h1A, high);
    stamp = {high[15:0], low};
endtask

task automatic wait_domains_up();
    logic [31:0] status;
    int polls = 0;
    do begin
        #20_000_000;
        get_register('h02, status);
        polls++;
    end while (status[1:0] != 0 && polls < 50);
    if (status[1:0] != 0) tb_error("the core and sdram domains stayed in reset after PLL_SYS locked again");
endtask

bit register_resets_passed = 0;

task automatic register_reset_sequence();
    cut_read_t r;
    longint stamp_before, stamp_after, stamp_time, read_delay;
    int seen [string];
    string outcome;

    wait (trig.consumed == trig.planned);
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;
    for (int polls = 0; polls < 2000 && processing_now; polls++) #100_000;
    #20_000_000;
    timestamp_now(stamp_before);
    stamp_time = $time;
    watch_bridge_reads = 1;

    // the delay from a read's issue to its last byte reaching the bridge
    read_across_drop(0, 0, r);
    if (r.answer.size() != 5 || r.answer[0] != 0 || r.last_byte < 0) begin
        tb_error("register file reset: the plain read before the resets failed");
        return;
    end
    read_delay = r.last_byte - r.issue;
    captures_uncounted = captures_verified;

    // PLL_SYS's lock drops from 600 ns before to 400 ns after the read's last byte, and
    // the register file reset follows it by a few osc cycles
    for (int step = 0; step <= 25; step++) begin
        read_across_drop(read_delay - 600_000 + 40_000 * step, 3_000_000, r);
        outcome = judge_read(r, $sformatf("starting %0d ns from the last command byte", (r.reset_start - r.last_byte) / 1000));
        if (outcome == "lost" || outcome == "unseen") return;
        seen[outcome] = 1;
        tb_note($sformatf("register file reset from %0d to %0d ns of the read's last byte: %s, first answer byte %0d ns after the last command byte",
                          (r.reset_start - r.last_byte) / 1000, (r.reset_end - r.last_byte) / 1000, outcome,
                          (r.status_time - r.last_byte) / 1000));
        expect_no_stray_bytes("after a read across a register file reset");
        if (step == 0) expect_board_values("after the first register file reset");
    end
    if (!seen.exists("held") || !seen.exists("cut") || !seen.exists("after"))
        tb_error($sformatf("register file reset: the start sweep did not give a read that waited for the reset, one cut short and one answered before it (%p)",
                           seen));

    // the lock returns from 600 ns before to 400 ns after the read's last byte
    seen.delete();
    for (int step = 0; step <= 25; step++) begin
        read_across_drop(read_delay - 600_000 + 40_000 * step - 3_000_000, 3_000_000, r);
        outcome = judge_read(r, $sformatf("ending %0d ns from the last command byte", (r.reset_end - r.last_byte) / 1000));
        if (outcome == "lost" || outcome == "unseen") return;
        seen[outcome] = 1;
        tb_note($sformatf("register file reset ending %0d ns from the read's last byte: %s", (r.reset_end - r.last_byte) / 1000,
                          outcome));
        expect_no_stray_bytes("after a read across the end of a register file reset");
    end
    if (!seen.exists("held") || !seen.exists("over"))
        tb_error($sformatf("register file reset: the end sweep did not give a read that waited for the reset's end and one that came after it (%p)",
                           seen));
    watch_bridge_reads = 0;
    wait_domains_up();

    // a block write and a block read of eight scatterers' tables, each cut short by a reset
    host_block_words.delete();
    for (int k = 0; k < 4096; k++) host_block_words.push_back(table_word(k));
    host_queue.delete();
    host_queue.push_back('{8'h03, 'h100000, {16'd4096, 16'h0}, 8'hFF, 0, -1});
    loose_expected = 1;
    loose_wait = 600_000_000;
    fork
        host_access(13, 0, 0, 0);
        begin
            #100_000_000;
            system_lock_drop(20_000_000);
        end
    join
    if (loose_answer.size() != 1 || loose_answer[0] != 8'h06)
        tb_error($sformatf("block write cut short by a register file reset answered %p, expected 0x06 alone", loose_answer));
    if (usb.to_device.size() != 0 || usb.rx_buffer.size() != 0)
        tb_error($sformatf("block write cut short: %0d of its data bytes were never read", usb.to_device.size() + usb.rx_buffer.size()));
    expect_no_stray_bytes("after a block write cut short");
    wait_domains_up();

    host_block_words.delete();
    for (int k = 0; k < 4096; k++) host_block_words.push_back(table_word(k));
    host_access(2, 'h100000, 0, 0);
    host_queue.delete();
    host_queue.push_back('{8'h04, 'h100000, {16'd4096, 16'h0}, 8'hFF, 0, -1});
    loose_expected = 4 * 4096 + 1;
    loose_wait = 600_000_000;
    fork
        host_access(13, 0, 0, 0);
        begin
            #100_000_000;
            system_lock_drop(20_000_000);
        end
    join
    if (loose_answer.size() != 4 * 4096 + 1) begin
        tb_error($sformatf("block read cut short by a register file reset gave %0d of its %0d answer bytes",
                           loose_answer.size(), 4 * 4096 + 1));
        return;
    end
    begin
        int exact = 0, wrong = 0;
        bit cut = 0;
        for (int k = 0; k < 4096; k++) begin
            logic [31:0] word = {loose_answer[4 * k], loose_answer[4 * k + 1], loose_answer[4 * k + 2], loose_answer[4 * k + 3]};
            if (!cut && word == table_word(k)) exact++;
            else begin
                cut = 1;
                if (word != 0) wrong++;
            end
        end
        tb_note($sformatf("block read cut short: %0d words sent before the reset, %0d after it, status 0x%02h", exact,
                          4096 - exact, loose_answer[4 * 4096]));
        if (wrong > 0) tb_error($sformatf("block read cut short: %0d words after the reset are neither exact nor zero", wrong));
        if (exact == 0 || exact == 4096) tb_error("block read cut short: the reset did not fall inside the block");
        if (loose_answer[4 * 4096] != 8'h06)
            tb_error($sformatf("block read cut short: status 0x%02h, expected 0x06", loose_answer[4 * 4096]));
    end
    expect_no_stray_bytes("after a block read cut short");
    wait_domains_up();

    // the registers start again from their board reset values, the timestamp counter runs on,
    // and the host loads them again
    expect_board_values("after the register file resets");
    timestamp_now(stamp_after);
    tb_note($sformatf("TIMESTAMP went from %0d to %0d over %0d us", stamp_before, stamp_after, ($time - stamp_time) / 1_000_000));
    if (stamp_after < stamp_before + ($time - stamp_time) / 17_000)
        tb_error("the timestamp counter did not keep counting through the register file resets");
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    set_register(REG_CAPTURE_OFFSET, shape_offset);
    set_register(REG_FRAME_GAP, shape_gap);
    set_register(REG_REPLAY_LATENCY, shape_latency);
    register_resets_passed = 1;
endtask

// ===========================================================================
// END report bound
// ===========================================================================

// Every END report of ports 0 and 3 against the spec's bounds, from the pop to
// write_done and to the sequencer taking it
longint end_taken [int];          // index into end_reports, the sequencer took the report

always @(posedge dut.chip.core_clock) begin
    if (dut.chip.core_rst_n)
        for (int port = 0; port < 4; port += 3) begin
            logic [63:0] report;
            bit taken;
            report = port == 0 ? dut.chip.capture_report : dut.chip.echo_report;
            taken = port == 0 ? dut.chip.capture_report_valid && dut.chip.capture_report_ready
                              : dut.chip.echo_report_valid && dut.chip.echo_report_ready;
            if (taken)
                for (int k = end_reports.size() - 1; k >= 0; k--)
                    if (end_reports[k].port == port && end_reports[k].data == report && !end_taken.exists(k)) begin
                        end_taken[k] = $time;
                        break;
                    end
        end
end

// Traffic of ports 0 and 1 at the pins of the controller's ports, in sdram cycles
longint port0_words[$], port1_words[$];
bit watch_ports = 0;

always @(posedge dut.chip.sdram_clock)
    if (watch_ports && dut.chip.sdram_rst_n) begin
        if (dut.chip.port0_valid && dut.chip.port0_pop && dut.chip.port0_token[65:64] == 2'b00) port0_words.push_back($time);
        if (dut.chip.port1_data_valid) port1_words.push_back($time);
    end

function automatic int words_between(ref longint times[$], input longint from, input longint to);
    int count = 0;
    foreach (times[k]) if (times[k] >= from && times[k] < to) count++;
    return count;
endfunction

function automatic void check_end_latencies();
    int checked [4] = '{default: 0};
    longint longest_done [4] = '{default: 0}, longest_taken [4] = '{default: 0};
    foreach (end_reports[k]) begin
        int port = end_reports[k].port;
        longint done_bound = port == 3 ? PORT3_DONE_BOUND : PORT0_DONE_BOUND;
        longint taken_bound = port == 3 ? PORT3_REPORT_BOUND : PORT0_REPORT_BOUND;
        if (end_reports[k].pop_time < 0) continue;
        checked[port]++;
        if (end_reports[k].done_time - end_reports[k].pop_time > longest_done[port])
            longest_done[port] = end_reports[k].done_time - end_reports[k].pop_time;
        if (end_reports[k].done_time - end_reports[k].pop_time > done_bound)
            tb_error($sformatf("port %0d END popped at %0t ps reached write_done after %0d ns, beyond %0d ns", port,
                               end_reports[k].pop_time, (end_reports[k].done_time - end_reports[k].pop_time) / 1000,
                               done_bound / 1000));
        if (end_taken.exists(k)) begin
            if (end_taken[k] - end_reports[k].pop_time > longest_taken[port])
                longest_taken[port] = end_taken[k] - end_reports[k].pop_time;
            if (end_taken[k] - end_reports[k].pop_time > taken_bound)
                tb_error($sformatf("port %0d END popped at %0t ps reached the sequencer after %0d ns, beyond %0d ns", port,
                                   end_reports[k].pop_time, (end_taken[k] - end_reports[k].pop_time) / 1000,
                                   taken_bound / 1000));
        end
    end
    for (int port = 0; port < 4; port += 3)
        tb_note($sformatf("port %0d: %0d END reports, longest %0d ns to write_done and %0d ns to the sequencer (bounds %0d and %0d ns)",
                          port, checked[port], longest_done[port] / 1000, longest_taken[port] / 1000,
                          (port == 3 ? PORT3_DONE_BOUND : PORT0_DONE_BOUND) / 1000,
                          (port == 3 ? PORT3_REPORT_BOUND : PORT0_REPORT_BOUND) / 1000));
endfunction

// The hit of one aimed reset: an END of the port popped before it began and
// reported after. Ports 0 and 1 each move a 64-word burst about every 2.1 us
// when they stream, so their words within 3 us of the pop show the traffic.
typedef struct {
    int port;
    int domain;
    int report;              // index into end_reports
    int reset;               // index into domain_resets
    int port0_words;
    int port1_words;
    longint frame;           // first chirp's timestamp of the frame whose END it was
} end_hit_t;
end_hit_t end_hits[$];

function automatic bit find_end_hit(input int port, input int domain, input int reset);
    longint start = domain_resets[reset].start_time;
    foreach (end_reports[k])
        if (end_reports[k].port == port && end_reports[k].pop_time >= 0 && end_reports[k].pop_time < start &&
            end_reports[k].done_time > start) begin
            end_hit_t hit;
            hit.port = port;
            hit.domain = domain;
            hit.report = k;
            hit.reset = reset;
            hit.port0_words = words_between(port0_words, end_reports[k].pop_time - 3_000_000, end_reports[k].pop_time + 3_000_000);
            hit.port1_words = words_between(port1_words, end_reports[k].pop_time - 3_000_000, end_reports[k].pop_time + 3_000_000);
            hit.frame = longint'(memory_word(slot_address(int'(end_reports[k].data[3:1]), 0, 0))[47:0]);
            end_hits.push_back(hit);
            tb_note($sformatf("%s reset began %0d ns after port %0d popped its END and %0d ns before write_done; ports 0 and 1 moved %0d and %0d words within 3 us of the pop",
                              domain_names[domain], (start - end_reports[k].pop_time) / 1000, port,
                              (end_reports[k].done_time - start) / 1000, hit.port0_words, hit.port1_words));
            return 1;
        end
    return 0;
endfunction

// Port 3: a core reset just after port 3 pops the END of frame A, while frame B is
// captured through port 0 and replayed through port 1. Each attempt captures W and A,
// learns W's processing time from its first START to its END on port 3, and places
// B's trigger 7 us before A's END is due.
localparam longint B_LEAD = 7_000_000;

task automatic port3_attempt(input longint aim_after, output bit hit, output longint correction);
    int starts, reports, index;
    longint w_start = -1, w_pop = -1, a_start = -1, a_pop = -1, due, processing;
    hit = 0;
    correction = 0;

    // W and A, 100 us apart
    starts = echo_starts.size();
    reports = end_reports.size();
    next_frame_start = adc.frame_index + 600;
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
    for (int polls = 0; polls < 3000 && w_pop < 0; polls++) begin
        #1_000_000;
        for (int k = reports; k < end_reports.size(); k++)
            if (w_pop < 0 && end_reports[k].port == 3 && end_reports[k].pop_time >= 0) w_pop = end_reports[k].pop_time;
    end
    for (int k = starts; k < echo_starts.size(); k++)
        if (w_start < 0 && echo_starts[k].chirp == 0) w_start = echo_starts[k].time_ps;
    if (w_start < 0 || w_pop < 0) begin
        tb_error("END report bound: frame W was not processed");
        return;
    end
    processing = w_pop - w_start;

    // A's processing starts once W's echo is complete
    for (int polls = 0; polls < 3000 && a_start < 0; polls++) begin
        #100_000;
        for (int k = starts; k < echo_starts.size(); k++)
            if (a_start < 0 && echo_starts[k].chirp == 0 && echo_starts[k].time_ps > w_pop) a_start = echo_starts[k].time_ps;
    end
    if (a_start < 0) begin
        tb_error("END report bound: frame A was not processed");
        return;
    end
    due = a_start + processing;
    tb_note($sformatf("END report bound: W processed in %0d ns, A's END due at %0t ps", processing / 1000, due));

    // B around A's END, then the core reset
    next_frame_start = adc.frame_index + (due - B_LEAD - $time) / SAMPLE_PS;
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
    watch_ports = 1;
    aimed_reset(DOMAIN_CORE, due + aim_after, index);
    if (index < 0) return;
    #5_000_000;
    watch_ports = 0;
    hit = find_end_hit(3, DOMAIN_CORE, index);
    foreach (end_reports[k])
        if (a_pop < 0 && end_reports[k].port == 3 && end_reports[k].pop_time > a_start) a_pop = end_reports[k].pop_time;

    // the next attempt aims 40 ns after the pop, or later if the reset cut A's processing
    if (a_pop >= 0) correction = a_pop + 40_000 - domain_resets[index].start_time;
    else correction = 150_000;
    if (!hit)
        tb_note($sformatf("END report bound: the core reset began at %0t ps, A's END %0s", domain_resets[index].start_time,
                          a_pop >= 0 ? $sformatf("popped at %0t ps", a_pop) : "never popped"));
    wait (trig.consumed == trig.planned);
    #50_000_000;
endtask

// Port 0: an adc reset just after port 0 pops the END of a frame, with the replay's
// fetch of the frame's echo moved onto it by REPLAY_LATENCY, aimed from the frame before
task automatic port0_attempts();
    longint pop_delay = -1;
    set_register(REG_REPLAY_LATENCY, 1300);
    for (int attempt = 0; attempt < 6; attempt++) begin
        int fired = trig.fired.size(), reports = end_reports.size(), index;
        next_frame_start = adc.frame_index + 600;
        radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
        while (trig.fired.size() == fired) #100_000;
        watch_ports = 1;
        if (pop_delay >= 0) begin
            aimed_reset(DOMAIN_ADC, trig.fired[fired].time_ps + pop_delay + 60_000, index);
            if (index < 0) return;
            #5_000_000;
            if (find_end_hit(0, DOMAIN_ADC, index)) begin
                watch_ports = 0;
                #800_000_000;
                return;
            end
        end
        #50_000_000;
        watch_ports = 0;
        for (int k = reports; k < end_reports.size(); k++)
            if (end_reports[k].port == 0 && end_reports[k].pop_time > trig.fired[fired].time_ps)
                pop_delay = end_reports[k].pop_time - trig.fired[fired].time_ps;
        // processing of the frame must end before the next
        #700_000_000;
    end
endtask

// Port 3's END under capture and replay traffic at phases swept against the other
// ports' bursts. Each frame is processed as soon as the one before is done, and the
// next frame's trigger is placed a lead before the END is due, which grows by
// 0.55 us a frame across about three of the other ports' 2.1 us burst periods.
localparam int SWEEP_FRAMES = 12;

task automatic end_latency_sweep();
    int starts = echo_starts.size(), reports = end_reports.size();
    longint w_start = -1, w_pop = -1, start = -1, processing;
    next_frame_start = adc.frame_index + 600;
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
    for (int polls = 0; polls < 3000 && w_pop < 0; polls++) begin
        #1_000_000;
        for (int k = reports; k < end_reports.size(); k++)
            if (w_pop < 0 && end_reports[k].port == 3 && end_reports[k].pop_time >= 0) w_pop = end_reports[k].pop_time;
    end
    for (int k = starts; k < echo_starts.size(); k++)
        if (w_start < 0 && echo_starts[k].chirp == 0) w_start = echo_starts[k].time_ps;
    if (w_start < 0 || w_pop < 0) begin
        tb_error("END latency sweep: the first frame was not processed");
        return;
    end
    processing = w_pop - w_start;
    watch_ports = 1;
    for (int k = 0; k < SWEEP_FRAMES; k++) begin
        longint due, lead = 3_500_000 + 550_000 * k;
        start = -1;
        for (int polls = 0; polls < 3000 && start < 0; polls++) begin
            #100_000;
            foreach (echo_starts[e])
                if (start < 0 && echo_starts[e].chirp == 0 && echo_starts[e].time_ps > w_pop) start = echo_starts[e].time_ps;
        end
        if (start < 0) begin
            tb_error("END latency sweep: a frame was not processed");
            return;
        end
        due = start + processing;
        next_frame_start = adc.frame_index + (due - lead - $time) / SAMPLE_PS;
        radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
        while ($time < due + 2_000_000) #1_000_000;
        w_pop = due - 1_000_000;
    end
    wait (trig.consumed == trig.planned);
    #700_000_000;
    watch_ports = 0;
endtask

task automatic end_report_sequence();
    longint aim_after = 60_000, correction;
    bit hit = 0;
    wait (trig.consumed == trig.planned);
    end_latency_sweep();
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
        port3_attempt(aim_after, hit, correction);
        aim_after += correction;
    end
    port0_attempts();

    // two frames to show the replay back
    next_frame_start = adc.frame_index + 600;
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 45000);
    radar_frame(1, chirp_interval, 0, 0, -1, 0, 6000);
endtask

function automatic void end_report_verdict();
    bit port3_hit = 0, port0_hit = 0;
    check_end_latencies();
    foreach (end_hits[h]) begin
        if (end_hits[h].port == 3 && end_hits[h].port0_words > 0 && end_hits[h].port1_words > 0) port3_hit = 1;
        if (end_hits[h].port == 0 && end_hits[h].port1_words > 0) begin
            port0_hit = 1;
            if (!captured.exists(end_hits[h].frame) || !played_echo.exists(end_hits[h].frame))
                tb_error($sformatf("frame %0d, whose END port 0 held at the adc reset, was not captured and replayed",
                                   end_hits[h].frame));
        end
    end
    if (!port3_hit)
        tb_error("window never hit: no core reset began between port 3's END pop and write_done while ports 0 and 1 ran");
    if (!port0_hit)
        tb_error("window never hit: no adc reset began between port 0's END pop and write_done while port 1 ran");
endfunction

// ===========================================================================
// ADC power cycle
// ===========================================================================

// The timestamp counter counts an adc cycle only while the adc domain runs, so the
// scenario pauses for the loss, apart from at most two stale counts. Adc edges with the domain out of reset are
// counted from a point before the loss, with the ADC frame then on the pins, and
// read at every trigger.
longint counted_edges = 0;
longint count_from_frame = -1;
bit counting_edges = 0;
longint edges_at_trigger [longint];   // trigger time to edges counted before it

always @(posedge dut.chip.adc_clock) if (counting_edges && dut.chip.adc_rst_n) counted_edges++;
always @(posedge chirp_trigger) if (counting_edges) edges_at_trigger[$time] = counted_edges;

task automatic power_cycle_sequence();
    logic [31:0] value;
    int j;
    radar_period = longint'(frame_period) * SAMPLE_PS;
    store_adc_setup(24'h001401);
    store_adc_setup(24'h002130);
    store_adc_setup(24'h001400);
    fork radar(); join_none
    fork poll_clock_status(50_000_000); join_none
    wait_echo_frames(2);
    loss_get('h18, replay_frame_before);

    next_frame(j);
    #((shape_chirps * chirp_interval + 200) * SAMPLE_PS);
    @(posedge dut.chip.adc_clock);
    count_from_frame = adc.frame_index;
    counting_edges = 1;
    lose_clock("power_cycle", 100_000_000);
    #100_000_000;
    loss_get(REG_CLOCK_STATUS, value);
    expect_clock_status(value, 6'b011011, 6'b010011, "100 us after the clock returned");
    wait_recovery(16 * window_ps);
    repeat (5) next_frame(j);

    stop_radar();
    counting_edges = 0;
    #(longint'(shape_latency + shape_offset + shape_samples + 100) * SAMPLE_PS);
    clock_poll = 0;
    wait (!clock_polling);
    settle_loss(0);
    begin
        int resume = losses[0].dac_release >= 0 ? first_frame_after(losses[0].dac_release, shape_gap) : -1;
        losses[0].resume_time = resume >= 0 ? trig.fired[resume].time_ps : -1;
        reset_windows.push_back('{losses[0].start_time,
                                  losses[0].dac_release >= 0 ? losses[0].dac_release + (longint'(shape_gap) + 4) * SAMPLE_PS - 20_000_000
                                                             : $time + 1_000_000_000, "loss"});
    end
endtask

task automatic power_cycle_verdict();
    longint two_lane_time = -1, expected = 0;
    int trigger = -1;
    logic [31:0] replay_frame_after;
    if (losses.size() != 1) begin
        tb_error($sformatf("%0d clock losses were provoked, expected 1", losses.size()));
        return;
    end
    check_loss(0, 1);
    check_loss_registers("adc_power_cycle", 1);
    loss_get('h18, replay_frame_after);
    if (replay_frame_after[15:0] - replay_frame_before[15:0] == 0 || replay_frame_after[15:0] - replay_frame_before[15:0] > 100)
        tb_error($sformatf("REPLAY_FRAME went from %0d before the loss to %0d after it", replay_frame_before, replay_frame_after));

    // the part woke in one-lane mode and a resend brought it back before the adc domain ran
    foreach (adc.mode_changes[m])
        if (adc.mode_changes[m].time_ps > losses[0].start_time && adc.mode_changes[m].two_lane)
            two_lane_time = adc.mode_changes[m].time_ps;
    if (two_lane_time < 0) tb_error("the ADC never left its power-on mode");
    else tb_note($sformatf("the ADC ran %0.3f ms in one-lane mode, and the adc domain was released %0.3f ms after it left it",
                           real'(two_lane_time - losses[0].return_time) / 1.0e9,
                           real'(losses[0].adc_release - two_lane_time) / 1.0e9));
    if (losses[0].adc_release >= 0 && two_lane_time > losses[0].adc_release)
        tb_error("the adc domain ran while the ADC was still in its power-on mode");

    // the timestamps of the first frame captured after the loss go on from the last count
    // before it: against the ADC frames they fall back by exactly the frames that came
    // while the adc domain was held
    foreach (trig.fired[k])
        if (trigger < 0 && trig.fired[k].time_ps > losses[0].adc_release && !trig.fired[k].off_grid &&
            edges_at_trigger.exists(trig.fired[k].time_ps)) begin
            bit captured_after = 0;
            foreach (captured[key]) if (captured[key].first_trigger == k) captured_after = 1;
            if (captured_after) trigger = k;
        end
    if (trigger < 0 || !timestamp_shift_known) begin
        tb_error("no frame was captured after the loss, so the timestamps after it are unknown");
        return;
    end
    expected = edges_at_trigger[trig.fired[trigger].time_ps] - (trig.fired[trigger].frame - count_from_frame);
    tb_note($sformatf("timestamps after the loss: %0d samples against the ADC frames, the adc domain's own cycles give %0d (%0d cycles counted over %0d frames)",
                      timestamp_shift, expected, edges_at_trigger[trig.fired[trigger].time_ps],
                      trig.fired[trigger].frame - count_from_frame));
    // the trigger's sampling edge can move by one adc cycle against its frame when word
    // alignment slips the adc clock after the loss
    if (timestamp_shift < expected - 1 || timestamp_shift > expected + 1)
        tb_error($sformatf("the timestamps after the loss moved by %0d samples against the ADC frames, the counted adc cycles say %0d",
                           timestamp_shift, expected));
    if (expected > -longint'(real'(losses[0].adc_release - losses[0].return_time) / SAMPLE_PS) + 200)
        tb_error("the counted adc cycles do not show the pause that the loss must give");
endtask
`endif

task automatic fault_stimulus(input string name);
`ifdef TB_PINS_ONLY
    tb_error("the fault tests follow the design's hierarchy, which the stand-in and the netlist do not have");
`else
    case (name)
        "usb_txe_drops": flag_drop_sequence();
        "sys_reset_alone": begin
            register_reset_sequence();
            if (register_resets_passed) begin
                load_scenario();
                set_register('h01, 7);
                next_frame_start = adc.frame_index + 600;
                repeat (4) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
            end
        end
        "end_report_bound": end_report_sequence();
        "adc_power_cycle": power_cycle_sequence();
        default: ;
    endcase
`endif
endtask

task automatic fault_verdict(input string name);
`ifndef TB_PINS_ONLY
    case (name)
        "usb_txe_drops": begin
            check_traces();
            if (trace_arms.size() != 1) tb_error($sformatf("trace: %0d of 1 arm was read back", trace_arms.size()));
        end
        "end_report_bound": end_report_verdict();
        "adc_power_cycle": power_cycle_verdict();
        default: ;
    endcase
`endif
endtask
