// Capture tokens of aborted frames and at the rate limit, a chirp run dry at a core
// reset, PLL_SYS lock drops and clock-edge rules, included in tb_top

function automatic bit is_rule_test(input string name);
    case (name)
        "capture_abort_headers", "capture_token_limit", "dry_chirp_skips", "sys_lock_domains", "clock_edge_changes":
            return 1;
        default: return 0;
    endcase
endfunction

// Dry chirp shape: two chirps of 2,400 samples, 2,410 samples apart
localparam int DRY_SAMPLES = 2400, DRY_INTERVAL = 2410, DRY_LATENCY = 100;

function automatic void configure_rule(input string name);
    case (name)
        // the frames of three samples end at an early trigger
        "capture_abort_headers": begin
            expect_early = 1;
            minimum_echo_frames = 2;
        end
        "capture_token_limit": minimum_echo_frames = 2;
        // the 40-trigger frame ends at an early trigger
        "dry_chirp_skips": begin
            shape_samples = DRY_SAMPLES;
            shape_chirps = 2;
            shape_offset = 0;
            shape_gap = 3000;
            shape_latency = DRY_LATENCY;
            chirp_interval = DRY_INTERVAL;
            expect_early = 1;
            silent_frames_allowed = 1;
            minimum_echo_frames = 1;
        end
        "sys_lock_domains": begin
            frame_period = 10000;
            silent_frames_allowed = 1;
            minimum_echo_frames = 2;
        end
        // the extra triggers aimed at by the adc resets
        "clock_edge_changes": begin
            aim_resets = 1;
            expect_extra = 1;
            silent_frames_allowed = 1;
            minimum_echo_frames = 3;
        end
        default: ;
    endcase
endfunction

function automatic void plan_rule(input string name);
    case (name)
        "dry_chirp_skips": radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, 10000);
        "sys_lock_domains": repeat (3) radar_frame(shape_chirps, chirp_interval, 0, 0, -1, 0, frame_period);
        "clock_edge_changes": repeat (2) radar_frame(shape_chirps, chirp_interval);
        default: ;
    endcase
endfunction

`ifndef TB_PINS_ONLY
// ===========================================================================
// Aborted capture frames: header words before sample words
// ===========================================================================

// Port 0's tokens as the controller takes them, one frame at a time. A chirp's
// START must be followed by header word 0 ({chirp, timestamp}) and header word 1
// ({N, offset}) before any sample word, and an aborted frame may stop after any
// whole token.
typedef struct {
    int buffer;
    int chirp;
    logic [63:0] words[$];
} port0_chirp_t;
port0_chirp_t port0_chirps[$];
bit token_watch = 0;
int token_faults = 0;
int port0_frames = 0;
int aborted_frames [4] = '{default: 0};    // by N, for N of 1 to 3
int cut_frames [4] = '{default: 0};        // aborted with a chirp short of its words
int first_chirp_frames [4] = '{default: 0}; // aborted with only the first chirp's START written

function automatic void token_fault(input string message);
    token_faults++;
    if (token_faults <= 10) tb_error(message);
endfunction

// The token-limit sweep's shape, for the frame that port 0 takes next
bit limit_watch = 0;
int limit_samples = 0, limit_offset = 0, limit_spacing = 0;
int limit_frames = 0;
int limit_whole = 0;        // taken without the abort bit
int limit_faults = 0;

function automatic void limit_fault(input string message);
    limit_faults++;
    if (limit_faults <= 12) tb_error($sformatf("N %0d CAPTURE_OFFSET %0d: %s", limit_samples, limit_offset, message));
endfunction

// A sweep frame must come whole: 16 chirps, each with both header words and
// ceil(N / 2) sample words, chirp k at offset k x spacing
function automatic void judge_limit_frame(input logic [63:0] descriptor);
    int words = 2 + (limit_samples + 1) / 2;
    int faults = limit_faults;
    limit_frames++;
    if (descriptor[0]) begin
        limit_fault($sformatf("port 0 took an aborted frame, %0d of its 16 chirps written", int'(descriptor[31:24])));
        return;
    end
    limit_whole++;
    if (descriptor[15:4] != 12'(limit_samples) || descriptor[23:16] != 8'd16 || descriptor[63:48] != 16'(limit_offset))
        limit_fault($sformatf("END descriptor %h holds another shape", descriptor));
    if (port0_chirps.size() != 16) limit_fault($sformatf("%0d STARTs in a frame of 16 chirps", port0_chirps.size()));
    for (int k = 0; k < port0_chirps.size() && limit_faults == faults; k++) begin
        logic [63:0] expected = {20'b0, 12'(limit_samples), 32'(k * limit_spacing)};
        int count = port0_chirps[k].words.size();
        if (port0_chirps[k].chirp != k)
            limit_fault($sformatf("START %0d of the frame names chirp %0d", k, port0_chirps[k].chirp));
        else if (count != words)
            limit_fault($sformatf("chirp %0d has %0d words, expected %0d", k, count, words));
        else if (port0_chirps[k].words[0][63:48] != {9'b0, 7'(k)})
            limit_fault($sformatf("chirp %0d header word 0 is %h", k, port0_chirps[k].words[0]));
        else if (port0_chirps[k].words[1] != expected)
            limit_fault($sformatf("chirp %0d header word 1 is %h, expected %h (triggers %0d cycles apart)", k,
                                  port0_chirps[k].words[1], expected, limit_spacing));
    end
endfunction

function automatic void judge_port0_frame(input logic [63:0] descriptor);
    bit aborted = descriptor[0];
    int buffer = int'(descriptor[3:1]);
    int samples = int'(descriptor[15:4]);
    int written = int'(descriptor[31:24]);
    int whole = 2 + (samples + 1) / 2;
    longint first_stamp = -1;
    bit cut = 0;
    string kind = aborted ? "aborted" : "complete";
    port0_frames++;
    if (written != port0_chirps.size())
        token_fault($sformatf("port 0 %s frame of buffer %0d: END counts %0d chirps written, %0d STARTs came", kind,
                              buffer, written, port0_chirps.size()));
    foreach (port0_chirps[k]) begin
        string where = $sformatf("port 0 %s frame (N %0d) chirp %0d of buffer %0d", kind, samples,
                                 port0_chirps[k].chirp, port0_chirps[k].buffer);
        int words = port0_chirps[k].words.size();
        longint stamp = -1;
        if (port0_chirps[k].chirp != k || port0_chirps[k].buffer != buffer)
            token_fault($sformatf("%s: START number %0d of the frame, END names buffer %0d", where, k, buffer));
        if (words > whole) token_fault($sformatf("%s: %0d words, a chirp has %0d", where, words, whole));
        if (words < whole) begin
            cut = 1;
            if (!aborted) token_fault($sformatf("%s: %0d of its %0d words", where, words, whole));
        end

        // header word 0: {9'b0, chirp, timestamp}
        if (words >= 1) begin
            logic [63:0] word = port0_chirps[k].words[0];
            if (word[63:55] != 0 || word[54:48] != 7'(port0_chirps[k].chirp))
                token_fault($sformatf("%s: a sample word %h where header word 0 belongs", where, word));
            else begin
                stamp = longint'(word[47:0]);
                if (port0_chirps[k].chirp == 0) first_stamp = stamp;
            end
        end

        // header word 1: {20'b0, N, offset from the frame's first trigger}
        if (words >= 2) begin
            logic [63:0] word = port0_chirps[k].words[1];
            logic [63:0] expected = {20'b0, 12'(samples), 32'(stamp - first_stamp)};
            if (word[63:44] != 0 || word[43:32] != 12'(samples) ||
                (stamp >= 0 && first_stamp >= 0 && word[31:0] != expected[31:0]))
                token_fault($sformatf("%s: a sample word %h where header word 1 belongs (expected %h)", where, word,
                                      expected));
        end
    end
    if (aborted && samples >= 1 && samples <= 3) begin
        aborted_frames[samples]++;
        if (cut) cut_frames[samples]++;
        if (port0_chirps.size() == 1) first_chirp_frames[samples]++;
    end
    if (limit_watch) judge_limit_frame(descriptor);
    port0_chirps.delete();
endfunction

always @(posedge dut.chip.sdram_clock)
    if (token_watch && dut.chip.sdram_rst_n && dut.chip.port0_valid && dut.chip.port0_pop) begin
        logic [65:0] token;
        token = dut.chip.port0_token;
        case (token[65:64])
            TOKEN_START: begin
                port0_chirp_t chirp;
                chirp.buffer = int'(token[2:0]);
                chirp.chirp = int'(token[9:3]);
                port0_chirps.push_back(chirp);
            end
            TOKEN_END: judge_port0_frame(token[63:0]);
            2'b00: begin
                if (port0_chirps.size() == 0) token_fault($sformatf("port 0 DATA %h before any START", token[63:0]));
                else port0_chirps[$].words.push_back(token[63:0]);
            end
            default: token_fault($sformatf("port 0 token of kind %b", token[65:64]));
        endcase
    end

// Frames of 16 chirps whose triggers the capture sees 2 cycles apart (pulses one
// frame high and one low), so that the second chirp or an early trigger aborts the
// frame within the first chirp's header tokens, three frames for each N of 1 to 3
logic [31:0] abort_overruns_before, abort_early_before;

task automatic abort_header_sequence();
    int slots [3] = '{1, 3, 5};
    get_register(REG_CAPTURE_OVERRUNS, abort_overruns_before);
    get_register('h13, abort_early_before);
    set_register('h01, 1);
    set_register(REG_CHIRPS_PER_FRAME, 16);
    set_register(REG_CAPTURE_OFFSET, 0);
    set_register(REG_FRAME_GAP, 100);
    token_watch = 1;
    trig.width = 1;
    for (int samples = 1; samples <= 3; samples++) begin
        set_register(REG_SAMPLES_PER_CHIRP, samples);
        #2_000_000;
        foreach (slots[k]) begin
            longint start = adc.frame_index + 300;
            for (int c = 0; c < 16; c++) trig.at(start + 2 * c, slots[k]);
            wait (trig.consumed == trig.planned);
            // the END report frees the buffer and the capture is granted it again
            #15_000_000;
        end
    end
    trig.width = 8;

    // frames of the usual shape, captured, processed and replayed
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    set_register(REG_CAPTURE_OFFSET, shape_offset);
    set_register(REG_FRAME_GAP, shape_gap);
    set_register('h01, 7);
    next_frame_start = adc.frame_index + 300;
    repeat (4) radar_frame(shape_chirps, chirp_interval);
endtask

task automatic abort_header_verdict();
    logic [31:0] overruns, early;
    get_register(REG_CAPTURE_OVERRUNS, overruns);
    get_register('h13, early);
    tb_note($sformatf("port 0: %0d frames, aborted with N 1, 2, 3: %0d, %0d, %0d (a chirp cut short in %0d, %0d, %0d); CAPTURE_OVERRUNS +%0d, EARLY_TRIGGERS +%0d",
                      port0_frames, aborted_frames[1], aborted_frames[2], aborted_frames[3], cut_frames[1],
                      cut_frames[2], cut_frames[3], overruns - abort_overruns_before, early - abort_early_before));
    for (int samples = 1; samples <= 3; samples++)
        if (first_chirp_frames[samples] < 3)
            tb_error($sformatf("window missed: %0d of the 3 frames with N %0d were aborted in their first chirp", first_chirp_frames[samples],
                               samples));
    if (overruns == abort_overruns_before) tb_error("no frame was aborted by a capture overrun");
    if (token_faults > 0) tb_error($sformatf("%0d faults in port 0's token stream", token_faults));
endtask

// ===========================================================================
// Capture tokens at the rate limit
// ===========================================================================

// One frame of 16 chirps for each N of 1 to 5 and each CAPTURE_OFFSET with
// CAPTURE_OFFSET + N <= 3 + ceil(N / 2), its triggers seen exactly that many
// cycles apart. None of them is early, so every frame must be captured whole.
localparam int LIMIT_SHAPES = 14;
logic [31:0] limit_captured_before, limit_overruns_before, limit_early_before;
logic [31:0] limit_captured_after, limit_overruns_after, limit_early_after;
string limit_failed[$];

task automatic limit_frame(input int samples, input int offset);
    logic [31:0] captured_count, processed, overruns, early;
    logic [31:0] captured_last, overruns_last, early_last;
    int faults = limit_faults;
    int taken = limit_frames;
    int polls = 0;
    longint start;
    get_register('h10, captured_last);
    get_register(REG_CAPTURE_OVERRUNS, overruns_last);
    get_register('h13, early_last);
    set_register(REG_SAMPLES_PER_CHIRP, samples);
    set_register(REG_CAPTURE_OFFSET, offset);
    #2_000_000;

    limit_samples = samples;
    limit_offset = offset;
    limit_spacing = 3 + (samples + 1) / 2;
    start = adc.frame_index + 300;
    for (int c = 0; c < 16; c++) trig.at(start + limit_spacing * c);
    wait (trig.consumed == trig.planned);

    // the END, then processing frees the buffer
    while (limit_frames == taken && polls < 1000) begin
        #1_000_000;
        polls++;
    end
    if (limit_frames == taken) limit_fault("port 0 took no END within 1 ms of the last trigger");
    polls = 0;
    do begin
        #10_000_000;
        get_register('h10, captured_count);
        get_register('h11, processed);
        polls++;
    end while ((captured_count != limit_captured_before + limit_whole || processed != captured_count) && polls < 200);
    if (processed != captured_count)
        limit_fault($sformatf("FRAMES_PROCESSED %0d, FRAMES_CAPTURED %0d 2 ms after the frame", processed, captured_count));

    get_register(REG_CAPTURE_OVERRUNS, overruns);
    get_register('h13, early);
    if (captured_count != captured_last + 1)
        limit_fault($sformatf("FRAMES_CAPTURED rose by %0d", captured_count - captured_last));
    if (overruns != overruns_last) limit_fault($sformatf("CAPTURE_OVERRUNS rose by %0d", overruns - overruns_last));
    if (early != early_last) limit_fault($sformatf("EARLY_TRIGGERS rose by %0d", early - early_last));
    if (limit_faults != faults) limit_failed.push_back($sformatf("N %0d CAPTURE_OFFSET %0d", samples, offset));
endtask

task automatic token_limit_sequence();
    get_register('h10, limit_captured_before);
    get_register(REG_CAPTURE_OVERRUNS, limit_overruns_before);
    get_register('h13, limit_early_before);
    set_register('h01, 3);
    set_register(REG_CHIRPS_PER_FRAME, 16);
    set_register(REG_FRAME_GAP, 100);
    token_watch = 1;
    limit_watch = 1;

    // Pulses two ADC frames high, so that the pin holds each level for more than
    // 20 ns even at the closest spacing of four cycles
    trig.width = 2;
    for (int samples = 1; samples <= 5; samples++)
        for (int offset = 0; offset + samples <= 3 + (samples + 1) / 2; offset++) limit_frame(samples, offset);
    trig.width = 8;
    limit_watch = 0;
    get_register('h10, limit_captured_after);
    get_register(REG_CAPTURE_OVERRUNS, limit_overruns_after);
    get_register('h13, limit_early_after);

    // frames of the usual shape, captured, processed and replayed
    set_register(REG_SAMPLES_PER_CHIRP, shape_samples);
    set_register(REG_CHIRPS_PER_FRAME, shape_chirps);
    set_register(REG_CAPTURE_OFFSET, shape_offset);
    set_register(REG_FRAME_GAP, shape_gap);
    set_register('h01, 7);
    next_frame_start = adc.frame_index + 300;
    repeat (6) radar_frame(shape_chirps, chirp_interval);
endtask

task automatic token_limit_verdict();
    string failed = "";
    foreach (limit_failed[k]) failed = {failed, k > 0 ? ", " : "", limit_failed[k]};
    tb_note($sformatf("token-limit sweep: port 0 took %0d frames, %0d without the abort bit; FRAMES_CAPTURED +%0d, CAPTURE_OVERRUNS +%0d, EARLY_TRIGGERS +%0d",
                      limit_frames, limit_whole, limit_captured_after - limit_captured_before,
                      limit_overruns_after - limit_overruns_before, limit_early_after - limit_early_before));
    if (limit_failed.size() > 0)
        tb_error($sformatf("%0d of the %0d sweep frames failed: %s", limit_failed.size(), LIMIT_SHAPES, failed));
    if (limit_frames != LIMIT_SHAPES)
        tb_error($sformatf("port 0 took %0d frames in the sweep of %0d", limit_frames, LIMIT_SHAPES));
    if (limit_captured_after - limit_captured_before != LIMIT_SHAPES)
        tb_error($sformatf("FRAMES_CAPTURED rose by %0d over the sweep of %0d frames",
                           limit_captured_after - limit_captured_before, LIMIT_SHAPES));
    if (limit_overruns_after != limit_overruns_before)
        tb_error($sformatf("CAPTURE_OVERRUNS rose by %0d over the sweep", limit_overruns_after - limit_overruns_before));
    if (limit_early_after != limit_early_before)
        tb_error($sformatf("EARLY_TRIGGERS rose by %0d over the sweep", limit_early_after - limit_early_before));
    if (token_faults > 0) tb_error($sformatf("%0d faults in port 0's token stream", token_faults));

    // The replay takes the last sweep echo again while it is still the newest, so only
    // the later frames can play an echo of the usual shape, and one of them must
    begin
        bit usual_played = 0;
        foreach (played_echo[t0]) if (captured.exists(t0) && captured[t0].samples == shape_samples) usual_played = 1;
        if (!usual_played) tb_error("no echo of the usual shape was replayed after the sweep");
    end
endtask

// ===========================================================================
// A chirp run dry at a core reset
// ===========================================================================

// One echo of two chirps, then the capture is turned off. A core reset in chirp 0's
// emission stops the reader, so chirp 0 runs dry, the second trigger gets zero and
// counts as skipped by its due cycle, and a later frame of 40 triggers without an
// echo counts none.
int dry_trigger = -1;             // fired index of the replayed frame's first trigger
int dry_reset = -1;               // index into domain_resets
logic [31:0] dry_skipped_before, dry_underruns_before;

task automatic dry_chirp_sequence();
    logic [31:0] value;
    longint emission, first_due, second_due;
    int polls = 0;

    // the echo of the first frame
    wait (trig.consumed == trig.planned);
    do begin
        #50_000_000;
        get_register('h11, value);
        polls++;
    end while (value == 0 && polls < 100);
    if (value == 0) begin
        tb_error("the first frame was not processed");
        return;
    end
    set_register('h01, 6);
    #30_000_000;
    get_register(REG_SKIPPED_CHIRPS, dry_skipped_before);
    get_register(REG_STREAM_UNDERRUNS, dry_underruns_before);

    // the replayed frame, and the core reset about 500 samples into chirp 0's emission
    dry_trigger = trig.fired.size();
    next_frame_start = adc.frame_index + 300;
    radar_frame(2, DRY_INTERVAL, 0, 0, -1, 0, DRY_INTERVAL + 4000);
    while (trig.fired.size() == dry_trigger) #100_000;
    emission = trig.fired[dry_trigger].time_ps + longint'(DRY_LATENCY + DAC_FIXED_PIPELINE + 2) * SAMPLE_PS;
    #(emission + 500 * SAMPLE_PS - $time);
    begin
        int count = domain_reset_count;
        domain_reset_wait(DOMAIN_CORE, "core");
        dry_reset = reset_after(count, DOMAIN_CORE);
    end
    if (dry_reset < 0) begin
        tb_error("the core reset was not seen");
        return;
    end
    begin
        longint into = (domain_resets[dry_reset].start_time - emission) / SAMPLE_PS;
        tb_note($sformatf("core reset %0d samples into chirp 0's emission", into));
        if (into < 300 || into > 1200) tb_error("window missed: the core reset fell outside 300 to 1,200 samples of the chirp");
    end

    // SKIPPED_CHIRPS once the second trigger is due
    while (trig.fired.size() < dry_trigger + 2) #100_000;
    second_due = trig.fired[dry_trigger + 1].time_ps + longint'(DRY_LATENCY + DAC_FIXED_PIPELINE + 2) * SAMPLE_PS;
    #(second_due + 3_000_000 - $time);
    get_register(REG_SKIPPED_CHIRPS, value);
    tb_note($sformatf("SKIPPED_CHIRPS %0d before the frame, %0d just after its second trigger was due", dry_skipped_before,
                      value));
    if (value != dry_skipped_before + 1)
        tb_error($sformatf("SKIPPED_CHIRPS reads %0d 3 us after the second trigger's due cycle, expected %0d", value,
                           dry_skipped_before + 1));

    // 40 triggers 50 samples apart, with no echo to play
    radar_frame(40, 50, 0, 0, -1, 0, 6000);
    wait (trig.consumed == trig.planned);
    #((DRY_LATENCY + DAC_FIXED_PIPELINE + 100) * SAMPLE_PS + 5_000_000);
    get_register(REG_SKIPPED_CHIRPS, value);
    tb_note($sformatf("SKIPPED_CHIRPS %0d after the frame of 40 triggers", value));
    if (value != dry_skipped_before + 1)
        tb_error($sformatf("SKIPPED_CHIRPS reads %0d after the frame of 40 triggers without an echo, expected %0d", value,
                           dry_skipped_before + 1));
    get_register(REG_STREAM_UNDERRUNS, value);
    if (value != dry_underruns_before + 1)
        tb_error($sformatf("STREAM_UNDERRUNS is %0d after one chirp ran dry, %0d before", value, dry_underruns_before));
endtask

// Chirp 0 plays an exact prefix of its echo, and from its first missing sample on
// the DAC sends zero to the end of the test
function automatic void dry_chirp_verdict();
    captured_t record;
    longint first, dry = -1, first_loud = -1;
    int loud = 0;
    if (dry_reset < 0) return;
    if (sessions.size() == 0 || dac_pipeline < 0 || !captured.exists(echoes[sessions[$].echo].t0)) begin
        tb_error("the replayed frame took no echo");
        return;
    end
    record = captured[echoes[sessions[$].echo].t0];
    first = dac_cycle_of.size() > dry_trigger ? dac_record_index(dac_cycle_of[dry_trigger] + DRY_LATENCY + dac_pipeline) : -1;
    if (first < 0 || first + record.samples > dac.records.size()) begin
        tb_error("the DAC stream does not hold the replayed chirp 0");
        return;
    end
    for (int s = 0; s < record.samples && dry < 0; s++) begin
        int i, q;
        longint index = first + s;
        void'(tb_echo_sample(record.timestamps[0], record.samples, record.first_index[0], s, i, q));
        if (dac.records[index].i != 14'(i) || dac.records[index].q != 14'(q)) begin
            dry = s;
            if (dac.records[index].i != 0 || dac.records[index].q != 0)
                tb_error($sformatf("chirp 0's sample %0d is I %0d Q %0d, neither the echo's %0d %0d nor zero", s,
                                   $signed(dac.records[index].i), $signed(dac.records[index].q), i, q));
        end
    end
    if (dry < 0) begin
        tb_error("window missed: chirp 0 played its whole echo");
        return;
    end
    if (dac.records[first + dry].time_ps < domain_resets[dry_reset].start_time)
        tb_error($sformatf("chirp 0 ran dry at sample %0d, before the core reset", dry));
    for (longint k = first + dry; k < dac.records.size(); k++)
        if (dac.records[k].i != 0 || dac.records[k].q != 0) begin
            loud++;
            if (first_loud < 0) first_loud = dac.records[k].time_ps;
        end
    tb_note($sformatf("chirp 0 played %0d exact samples and ran dry %0d samples after the core reset began; %0d nonzero DAC samples after that",
                      dry, (dac.records[first + dry].time_ps - domain_resets[dry_reset].start_time) / SAMPLE_PS, loud));
    if (loud > 0)
        tb_error($sformatf("the DAC sent %0d nonzero samples after chirp 0 ran dry at sample %0d, the first at %0t ps", loud,
                           dry, first_loud));
endfunction

// ===========================================================================
// PLL_SYS lock drops after DOMAIN_RESET writes
// ===========================================================================

// A drop of PLL_SYS's lock holds the core and sdram domains and resets the register
// file, and must leave the adc and dac domains alone, whatever DOMAIN_RESET writes came
// before. The lock is dropped for 10 us, about as long as the PLL takes to lock again
// after one oscillator period 5 % long, in the way sys_reset_alone drops it, because a
// stretched reference period also moves the PLL's output edges, which the SDRAM parts
// take for a clock stop with CKE high. LED[2] shows word alignment in the adc domain.
longint aligned_drops[$];
always @(negedge led[2]) if (usb.running) aligned_drops.push_back($time);

task automatic domain_write(input int domain);
    int polls = 0;
    logic [31:0] status;
    reset_windows.push_back('{$time, $time + 4_000_000, domain_names[domain]});
    if (domain == DOMAIN_DAC) dac.checks_enabled = 0;
    set_register('h0D, 1 << domain);
    do begin
        #1_000_000;
        get_register('h02, status);
        polls++;
    end while ((status[domain] || (domain == DOMAIN_ADC && !led[2])) && polls < 200);
    reset_windows[$].end_time = $time;
    if (status[domain] || (domain == DOMAIN_ADC && !led[2]))
        tb_error($sformatf("the %s domain did not come back after DOMAIN_RESET", domain_names[domain]));
    #2_000_000;
    dac.checks_enabled = 1;
endtask

task automatic lock_drop_case(input string what, input int first_write = -1, input int second_write = -1);
    logic [31:0] gap;
    longint start;
    int resets, drops, register_resets;
    if (first_write >= 0) domain_write(first_write);
    if (second_write >= 0) domain_write(second_write);
    resets = domain_resets.size();
    drops = aligned_drops.size();
    register_resets = register_reset_starts.size();
    if (!led[2]) tb_error($sformatf("%s: LED[2] is dark before the lock drop", what));
    set_register(REG_FRAME_GAP, shape_gap);
    #2_000_000;

    if (captures_uncounted == 0) captures_uncounted = captures_verified;
    start = $time;
    system_lock_drop(10_000_000);
    wait_domains_up();
    #5_000_000;

    // the register file came back with its board reset values, and only core and sdram were reset
    get_register(REG_FRAME_GAP, gap);
    if (register_reset_starts.size() == register_resets || gap != 6000)
        tb_error($sformatf("%s: the lock drop did not reset the register file (FRAME_GAP reads %0d)", what, gap));
    for (int k = resets; k < domain_resets.size(); k++)
        if (domain_resets[k].domain == DOMAIN_ADC || domain_resets[k].domain == DOMAIN_DAC)
            tb_error($sformatf("%s: the %s domain was reset %0d ns after PLL_SYS lost lock", what,
                               domain_names[domain_resets[k].domain], (domain_resets[k].start_time - start) / 1000));
    for (int k = drops; k < aligned_drops.size(); k++)
        if (aligned_drops[k] >= start)
            tb_error($sformatf("%s: LED[2] went dark %0d ns after PLL_SYS lost lock", what, (aligned_drops[k] - start) / 1000));
    if (!led[2]) tb_error($sformatf("%s: LED[2] is dark after the lock drop", what));
    tb_note($sformatf("%s: PLL_SYS lost lock at %0t ps, the register file was reset, %0d domain resets followed", what, start,
                      domain_resets.size() - resets));
endtask

task automatic sys_lock_sequence();
    wait (trig.consumed == trig.planned);
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;
    for (int polls = 0; polls < 2000 && processing_now; polls++) #100_000;
    #50_000_000;
    lock_drop_case("no DOMAIN_RESET write");
    lock_drop_case("DOMAIN_RESET 0x4 once", DOMAIN_ADC);
    lock_drop_case("DOMAIN_RESET 0x8 once", DOMAIN_DAC);
    lock_drop_case("DOMAIN_RESET 0x4 twice", DOMAIN_ADC, DOMAIN_ADC);
    lock_drop_case("DOMAIN_RESET 0x4 and 0x8 once each", DOMAIN_ADC, DOMAIN_DAC);
endtask

// ===========================================================================
// Changes only at rising edges of a running clock
// ===========================================================================

// DOMAIN_RESET of the dac, core and adc domains in mid-traffic, each aimed at an event
// pulse of its own domain while it waits at the register file: the frame's
// FRAMES_REPLAYED pulse, its FRAMES_CAPTURED pulse and the EXTRA_TRIGGERS pulse of an
// extra trigger. Each pulse comes at a fixed time after the frame's first trigger,
// learned from the frame before. Then a five-frame gap in DCO drops PLL_ADC's lock,
// and the monitor holds the adc domain while the ADC clock still runs.
localparam int EVENT_CAPTURED = 0, EVENT_REPLAYED = 2, EVENT_EXTRA = 5;

typedef struct {
    int bit_index;
    longint rise;
    longint fall;
} event_pulse_t;
event_pulse_t event_pulses[$];
int live_resets [4] = '{default: 0};     // resets of each domain that began on a pulse of its own
longint edge_glitch_time = -1;
int enable_changes_before = 0;

always @(dut.chip.registers.events)
    if (edge_rules_enable)
        for (int b = 0; b < 7; b++) begin
            if (dut.chip.registers.events[b]) begin
                if (event_pulses.size() == 0 || event_pulses[$].bit_index != b || event_pulses[$].fall >= 0)
                    event_pulses.push_back('{b, $time, -1});
            end else begin
                for (int k = event_pulses.size() - 1; k >= 0 && k >= event_pulses.size() - 8; k--)
                    if (event_pulses[k].bit_index == b && event_pulses[k].fall < 0) event_pulses[k].fall = $time;
            end
        end

// The first pulse of a bit after t, as its rise, or -1
function automatic longint pulse_after(input int bit_index, input longint t);
    foreach (event_pulses[k]) if (event_pulses[k].bit_index == bit_index && event_pulses[k].rise > t) return event_pulses[k].rise;
    return -1;
endfunction

// A pulse of the bit was high at t, its rise and fall included
function automatic bit pulse_at(input int bit_index, input longint t);
    foreach (event_pulses[k])
        if (event_pulses[k].bit_index == bit_index && event_pulses[k].rise <= t &&
            (event_pulses[k].fall < 0 || event_pulses[k].fall >= t)) return 1;
    return 0;
endfunction

task automatic reset_on_pulse(input int domain, input int bit_index, input int extra);
    longint delay = -1;
    for (int attempt = 0; attempt < 8 && live_resets[domain] == 0; attempt++) begin
        int index;
        longint start = adc.frame_index + 1200, planned, target, rise;

        // the frame's first trigger is planned 20 us ahead, at slot 3 of its ADC frame
        planned = longint'(adc.frame_start + real'(start - adc.frame_index) * 7.0 * adc.bit_time + 3.0 * adc.bit_time);
        next_frame_start = start;
        radar_frame(shape_chirps, chirp_interval, 0, 0, -1, extra);

        // the first attempt of each domain lands well after the pulse, which it learns
        target = delay >= 0 ? planned + delay + 10_000 : planned + 30_000_000;
        if (domain == DOMAIN_DAC) dac.checks_enabled = 0;
        aimed_reset(domain, target, index);
        if (index < 0) return;
        rise = pulse_after(bit_index, planned - 1_000_000);
        if (rise >= 0 && rise < planned + 25_000_000) delay = rise - planned;
        if (pulse_at(bit_index, domain_resets[index].start_time)) live_resets[domain]++;
        tb_note($sformatf("%s reset %0d ns after the frame's planned first trigger, its pulse %0d ns after it, %0d resets on the pulse",
                          domain_names[domain], (domain_resets[index].start_time - planned) / 1000, delay / 1000,
                          live_resets[domain]));
        #2_000_000;
        dac.checks_enabled = 1;
        wait (trig.consumed == trig.planned);
        #20_000_000;
    end
endtask

task automatic edge_rules_sequence();
    logic [31:0] status;
    edge_rules_enable = 1;
    wait (trig.consumed == trig.planned);
    for (int polls = 0; polls < 100 && sessions.size() == 0; polls++) #10_000_000;
    reset_on_pulse(DOMAIN_DAC, EVENT_REPLAYED, 0);
    reset_on_pulse(DOMAIN_CORE, EVENT_CAPTURED, 0);
    reset_on_pulse(DOMAIN_ADC, EVENT_EXTRA, 1);
    repeat (3) radar_frame(shape_chirps, chirp_interval);
    wait (trig.consumed == trig.planned);
    #300_000_000;

    enable_changes_before = timestamp_enable_rules.changes;
    edge_glitch_time = $time;
    lose_clock("glitch", 5);
    #10_000_000;
    get_register(REG_CLOCK_STATUS, status);
    if (!status[0])
        tb_error($sformatf("CLOCK_STATUS %06b: the monitor does not hold the adc domain after the DCO gap", status[5:0]));
endtask

function automatic void edge_rules_verdict();
    timestamp_enable_rules.summary();
    event_rules.summary();
    tb_note($sformatf("resets that began on a pulse of their own domain: dac %0d, core %0d, adc %0d", live_resets[DOMAIN_DAC],
                      live_resets[DOMAIN_CORE], live_resets[DOMAIN_ADC]));
    if (timestamp_enable_rules.changes == enable_changes_before || timestamp_enable_rules.last_change < edge_glitch_time)
        tb_error("window missed: the timestamp enable did not change after the PLL_ADC lock drop");
    for (int d = 0; d < 4; d++)
        if (d != DOMAIN_SDRAM && live_resets[d] == 0)
            tb_error($sformatf("window missed: no %s reset began while its event pulse waited at the register file",
                               domain_names[d]));
endfunction
`endif

task automatic rule_stimulus(input string name);
`ifdef TB_PINS_ONLY
    tb_error("the rule tests follow the design's hierarchy, which the stand-in and the netlist do not have");
`else
    case (name)
        "capture_abort_headers": abort_header_sequence();
        "capture_token_limit": token_limit_sequence();
        "dry_chirp_skips": dry_chirp_sequence();
        "sys_lock_domains": sys_lock_sequence();
        "clock_edge_changes": edge_rules_sequence();
        default: ;
    endcase
`endif
endtask

task automatic rule_verdict(input string name);
`ifndef TB_PINS_ONLY
    case (name)
        "capture_abort_headers": abort_header_verdict();
        "capture_token_limit": token_limit_verdict();
        "dry_chirp_skips": dry_chirp_verdict();
        "clock_edge_changes": edge_rules_verdict();
        default: ;
    endcase
`endif
endtask
