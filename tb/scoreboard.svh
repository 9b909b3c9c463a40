// Scoreboard, included in tb_top

// Register defaults and history
localparam int REG_SAMPLES_PER_CHIRP = 'h03;
localparam int REG_CHIRPS_PER_FRAME = 'h04;
localparam int REG_CAPTURE_OFFSET = 'h05;
localparam int REG_FRAME_GAP = 'h06;
localparam int REG_REPLAY_LATENCY = 'h07;

typedef struct {
    longint time_ps;
    int address;
    longint value;
} setting_t;
setting_t setting_history[$];
localparam longint SETTING_SETTLE = 1_000_000;   // crossing time allowed after a write response

function automatic longint setting_default(input int address);
    case (address)
        REG_SAMPLES_PER_CHIRP: return 2400;
        REG_CHIRPS_PER_FRAME: return 128;
        REG_FRAME_GAP: return 6000;
        'h08: return 17;
        default: return 0;
    endcase
endfunction

// The value a unit latched at time t. A write whose response came within the
// settling time before t could go either way, so it is reported.
function automatic longint setting_at(input int address, input longint t, input string what = "");
    longint value = setting_default(address);
    foreach (setting_history[k]) begin
        if (setting_history[k].address != address) continue;
        if (setting_history[k].time_ps <= t - SETTING_SETTLE) value = setting_history[k].value;
        else if (setting_history[k].time_ps <= t + 200_000 && what != "")
            tb_error($sformatf("test wrote register 0x%02h too close to %s", address, what));
    end
    return value;
endfunction

// Host accesses go through one process, so that the USB tasks are expanded once
typedef struct {
    int operation;      // 0 write, 1 read, 2 block write, 3 write pair, 4 block read
    int address;
    logic [31:0] value;
    byte unsigned expected;
} host_request_t;
host_request_t host_requests[$];
byte unsigned loose_answer[$];
longint loose_answer_time[$];
int loose_expected = 0;
longint loose_wait = 0;
logic [31:0] host_block_words[$];
logic [31:0] host_result;
int pair_address;
logic [31:0] pair_value;
int host_requested = 0;
int host_completed = 0;

initial begin
    forever begin
        host_request_t request;
        wait (host_requested > host_completed);
        request = host_requests.pop_front();
        case (request.operation)
            0: usb.write_register(24'(request.address), request.value, request.expected);
            1: usb.read_register(24'(request.address), host_result, request.expected);
            // two writes in one USB transfer, so their spacing in the design is fixed
            3: begin
                byte unsigned first_status, second_status;
                usb.acquire();
                usb.send_command(8'h01, 24'(request.address), request.value);
                usb.send_command(8'h01, 24'(pair_address), pair_value);
                usb.receive(first_status, "the first write of a pair");
                usb.receive(second_status, "the second write of a pair");
                usb.busy = 0;
                usb.check_status(first_status, 0, "the first write of a pair");
                usb.check_status(second_status, 0, "the second write of a pair");
            end
            // block read, count in value
            4: usb.block_read(24'(request.address), int'(request.value), host_block_words, request.expected);
            default: usb.block_write(24'(request.address), host_block_words, request.expected);

            // trace, host, counter, set-up and gating tests: commands queued in one USB
            // transfer, and block reads
            10: begin
                usb.acquire();
                foreach (host_queue[k])
                    usb.send_command(host_queue[k].opcode, 24'(host_queue[k].address), host_queue[k].value);
                foreach (host_queue[k]) begin
                    byte unsigned status, data_byte;
                    logic [31:0] data = 0;
                    usb.receive(status, "a queued command");
                    if (host_queue[k].opcode == 8'h02)
                        for (int b = 0; b < 4; b++) begin
                            usb.receive(data_byte, "a queued read");
                            data = {data[23:0], data_byte};
                        end
                    host_queue[k].status = status;
                    host_queue[k].data = data;
                    host_queue[k].answer_time = $time;
                end
                usb.busy = 0;
            end
            11: begin
                int errors_before = error_count;
                usb.acquire();
                host_block_words.delete();
                host_block_started = $time;
                usb.send_command(8'h04, 24'(request.address), {request.value[15:0], 16'h0});
                for (int k = 0; k < int'(request.value[15:0]) && error_count == errors_before; k++) begin
                    logic [31:0] word = 0;
                    for (int b = 0; b < 4; b++) begin
                        byte unsigned data_byte;
                        usb.receive(data_byte, "a block read");
                        word = {word[23:0], data_byte};
                    end
                    host_block_words.push_back(word);
                end
                if (error_count == errors_before) usb.receive(host_block_status, "a block read");
                else host_block_status = 8'hFF;
                host_block_finished = $time;
                usb.busy = 0;
            end
            // queued commands whose answers may be cut short: every answer byte that
            // arrives before the expected count or the wait runs out, with its time
            13: begin
                longint deadline;
                usb.acquire();
                loose_answer.delete();
                loose_answer_time.delete();
                foreach (host_queue[k]) begin
                    usb.send_command(host_queue[k].opcode, 24'(host_queue[k].address), host_queue[k].value);
                    if (host_queue[k].opcode == 8'h03)
                        foreach (host_block_words[w]) begin
                            usb.send(host_block_words[w][31:24]);
                            usb.send(host_block_words[w][23:16]);
                            usb.send(host_block_words[w][15:8]);
                            usb.send(host_block_words[w][7:0]);
                        end
                end
                deadline = $time + loose_wait;
                while (loose_answer.size() < loose_expected && $time < deadline) begin
                    @(posedge usb_clkout);
                    while (usb.from_device.size() > 0) begin
                        loose_answer.push_back(usb.from_device.pop_front());
                        loose_answer_time.push_back($time);
                    end
                end
                usb.busy = 0;
            end
            // queued writes, of which only the first answer is waited for
            12: begin
                byte unsigned status;
                usb.acquire();
                foreach (host_queue[k])
                    usb.send_command(host_queue[k].opcode, 24'(host_queue[k].address), host_queue[k].value);
                usb.receive(status, "the first queued command");
                host_queue[0].status = status;
                host_queue[0].answer_time = $time;
                usb.busy = 0;
            end
        endcase
        host_completed++;
    end
end

task automatic host_access(input int operation, input int address, input logic [31:0] value,
                           input byte unsigned expected);
    host_requests.push_back('{operation, address, value, expected});
    host_requested++;
    wait (host_completed == host_requested);
endtask

task automatic set_register(input int address, input longint value, input byte unsigned expected = 0);
    host_access(0, address, 32'(value), expected);
    if (expected == 0) setting_history.push_back('{$time, address, value});
endtask

task automatic write_pair(input int first_address, input longint first_value, input int second_address,
                          input longint second_value);
    pair_address = second_address;
    pair_value = 32'(second_value);
    host_access(3, first_address, 32'(first_value), 0);
    setting_history.push_back('{$time, first_address, first_value});
    setting_history.push_back('{$time, second_address, second_value});
endtask

task automatic get_register(input int address, output logic [31:0] value, input byte unsigned expected = 0);
    host_access(1, address, 0, expected);
    value = host_result;
endtask

// Block reads (host): count words from consecutive addresses into words, a word with a
// non-zero status reading as zero, and the first non-zero status checked against expected
task automatic get_block(input int address, input int count, output logic [31:0] words[$],
                         input byte unsigned expected = 0);
    host_access(4, address, 32'(count), expected);
    words = host_block_words;
endtask
// End of block reads

// SDRAM address mapping and backdoor: word address {buffer, chirp, word},
// column = address[8:0], bank = address[10:9], row = address[20:11]
function automatic int logical_address(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
endfunction

function automatic logic [63:0] memory_word(input int address);
    int bank = (address >> 9) & 3;
    int row = address >> 11;
    int column = address & 511;
    return {sdram3.peek(bank, row, column), sdram2.peek(bank, row, column),
            sdram1.peek(bank, row, column), sdram0.peek(bank, row, column)};
endfunction

function automatic int slot_address(input int buffer, input int chirp, input int word);
    return (buffer << 18) | (chirp << 11) | word;
endfunction

function automatic logic [31:0] packed_sample(input int i, input int q);
    logic [15:0] i16 = 16'(i);
    logic [15:0] q16 = 16'(q);
    return {q16, i16};
endfunction

// Trigger bookkeeping: adc timestamps and dac cycles of fired triggers
longint slot_offset [7] = '{default: 0};   // DUT timestamp minus ADC frame, by slot
bit slot_known [7] = '{default: 0};
longint anchor_offset = 0;        // coarse timestamp minus frame, from a TIMESTAMP read
bit anchor_valid = 0;
longint sample_delay = 0;         // DUT timestamp minus stimulus index of the same sample
bit sample_delay_known = 0;
longint dac_cycle_of[$];          // by fired trigger
int dac_resolved = 0;

always @(posedge dac_clk) begin
    while (dac_resolved < trig.fired.size() &&
           $time - dac.period / 4 > trig.fired[dac_resolved].time_ps) begin
        dac_cycle_of.push_back(dac.cycle);
        dac_resolved++;
    end
end

task automatic anchor_timestamp();
    logic [31:0] low, high;
    longint frame;
    get_register('h19, low);
    frame = adc.frame_index;
    get_register('h1A, high);
    anchor_offset = longint'({high[15:0], low}) - frame;
    anchor_valid = 1;
    tb_note($sformatf("timestamp anchor: DUT timestamp - ADC frame = %0d (to about 100)", anchor_offset));
endtask

function automatic void check_slot_offsets();
    longint low = 64'h7fffffffffffffff, high = -64'h7fffffffffffffff;
    longint previous = -64'h7fffffffffffffff;
    for (int s = 0; s < 7; s++)
        if (slot_known[s]) begin
            if (slot_offset[s] < low) low = slot_offset[s];
            if (slot_offset[s] > high) high = slot_offset[s];
            if (slot_offset[s] < previous)
                tb_error($sformatf("trigger timestamps are not monotonic in the trigger's phase (slot %0d)", s));
            previous = slot_offset[s];
        end
    if (high - low > 1) tb_error("trigger-to-timestamp latency varies by more than one sample");
endfunction

// DUT timestamp of fired trigger j, learning the slot's offset on first use
function automatic longint trigger_timestamp(input int j, input longint seen, input bit learn);
    int slot = trig.fired[j].slot;
    if (!slot_known[slot] && learn) begin
        slot_offset[slot] = seen - trig.fired[j].frame;
        slot_known[slot] = 1;
        tb_note($sformatf("trigger phase slot %0d: timestamp = ADC frame + %0d", slot, slot_offset[slot]));
        check_slot_offsets();
    end
    return trig.fired[j].frame + slot_offset[slot];
endfunction

// Fired trigger that opened the frame whose first timestamp is t0
function automatic int find_frame_start(input longint t0);
    int found = -1;
    for (int j = 0; j < trig.fired.size(); j++) begin
        longint difference;
        if (slot_known[trig.fired[j].slot]) difference = trig.fired[j].frame + slot_offset[trig.fired[j].slot] - t0;
        else if (anchor_valid) begin
            bit any_known = 0;
            for (int s = 0; s < 7; s++) any_known |= slot_known[s];
            difference = trig.fired[j].frame + anchor_offset - t0;
            if (any_known) begin
                for (int s = 0; s < 7; s++)
                    if (slot_known[s]) difference = trig.fired[j].frame + slot_offset[s] - t0;
                if (difference < -1 || difference > 1) continue;
                difference = 0;
            end else if (difference < -200 || difference > 200) continue;
            else difference = 0;
        end else continue;
        if (difference != 0) continue;
        if (j > 0 && trig.fired[j].frame - trig.fired[j - 1].frame - 2 <
                     setting_at(REG_FRAME_GAP, trig.fired[j].time_ps)) continue;
        if (found >= 0) begin
            tb_error($sformatf("timestamp %0d matches more than one trigger", t0));
            return found;
        end
        found = j;
    end
    return found;
endfunction

// Captured frames, keyed by the first chirp's timestamp
typedef struct {
    int samples;
    int chirps;
    int offset;
    int buffer;
    longint verify_time;
    longint timestamps[$];
    int offsets[$];
    longint first_index[$];     // stimulus index of each chirp's first sample
    int first_trigger;
} captured_t;
captured_t captured[longint];
int captures_verified = 0;

function automatic void verify_capture(input int buffer, input longint now);
    logic [63:0] word0 = memory_word(slot_address(buffer, 0, 0));
    longint t0 = longint'(word0[47:0]);
    int first;
    longint frame_time;
    int n, c, co, gap;
    captured_t record;
    int frames;
    longint span_start;
    int span;

    loss_relearn(buffer);   // clock loss: timestamps may have moved against the ADC frames
    first = find_frame_start(t0);
    if (first < 0) begin
        tb_error($sformatf("input buffer %0d holds a frame at timestamp %0d that no trigger explains", buffer, t0));
        return;
    end
    frame_time = trig.fired[first].time_ps;
    n = int'(setting_at(REG_SAMPLES_PER_CHIRP, frame_time, "a capture frame start"));
    c = int'(setting_at(REG_CHIRPS_PER_FRAME, frame_time, "a capture frame start"));
    co = int'(setting_at(REG_CAPTURE_OFFSET, frame_time, "a capture frame start"));
    gap = int'(setting_at(REG_FRAME_GAP, frame_time));
    void'(trigger_timestamp(first, t0, 1));

    // timestamps of the following triggers as the DUT stored them
    for (int k = 0; k < c && first + k < trig.fired.size(); k++) begin
        logic [63:0] header = memory_word(slot_address(buffer, k, 0));
        void'(trigger_timestamp(first + k, longint'(header[47:0]), 1));
    end

    // ADC pipeline: find it once from the first chirp's samples
    if (!sample_delay_known) begin
        int match_count = 0;
        longint around = slot_offset[trig.fired[first].slot];
        for (longint d = around - 40; d <= around + 40; d++) begin
            bit ok = 1;
            for (int k = 0; k < n && ok; k++) begin
                logic [63:0] word = memory_word(slot_address(buffer, 0, 2 + k / 2));
                logic [31:0] stored = k % 2 == 0 ? word[31:0] : word[63:32];
                int i, q;
                tb_stimulus(t0 + co + k - d, i, q);
                if (stored != packed_sample(i, q)) ok = 0;
            end
            if (ok) begin
                match_count++;
                sample_delay = d;
            end
        end
        if (match_count != 1) begin
            tb_error($sformatf("first captured chirp matches the ADC stream at %0d delays, expected exactly one", match_count));
            return;
        end
        sample_delay_known = 1;
        tb_note($sformatf("ADC sample to timestamp delay: %0d", sample_delay));
    end

    // the model's capture of these triggers and samples
    span_start = t0 - gap - 2;
    span = gap + 2 + 1;
    for (int j = first; j < trig.fired.size(); j++) begin
        longint t = trigger_timestamp(j, 0, 0);
        if (!slot_known[trig.fired[j].slot]) break;
        if (t - span_start + co + n + 2 > span) span = int'(t - span_start + co + n + 2);
        if (j > first && t - trigger_timestamp(j - 1, 0, 0) > gap + 1) break;
    end
    tb_capture_begin(span, span_start, sample_delay);
    for (int j = first; j < trig.fired.size(); j++) begin
        if (!slot_known[trig.fired[j].slot]) break;
        if (trigger_timestamp(j, 0, 0) - span_start >= span) break;
        tb_capture_trigger(int'(trigger_timestamp(j, 0, 0) - span_start));
    end
    frames = tb_capture_run(n, c, co, gap);
    if (frames < 1 || tb_capture_first(0) != t0) begin
        tb_error($sformatf("input buffer %0d holds frame %0d, which the model aborts or does not start", buffer, t0));
        return;
    end

    record.samples = n;
    record.chirps = c;
    record.offset = co;
    record.buffer = buffer;
    record.verify_time = now;
    record.first_trigger = first;
    for (int k = 0; k < c; k++) begin
        longint t;
        int offset;
        logic [63:0] header0, header1;
        tb_capture_chirp(0, k, t, offset);
        record.timestamps.push_back(t);
        record.offsets.push_back(offset);
        record.first_index.push_back(t + co - sample_delay);
        header0 = memory_word(slot_address(buffer, k, 0));
        header1 = memory_word(slot_address(buffer, k, 1));
        if (header0 != {9'b0, 7'(k), t[47:0]})
            tb_error($sformatf("input buffer %0d chirp %0d header 0 is %h, expected chirp %0d at %0d", buffer, k,
                               header0, k, t));
        if (header1 != {20'b0, 12'(n), 32'(offset)})
            tb_error($sformatf("input buffer %0d chirp %0d header 1 is %h, expected N %0d offset %0d", buffer, k,
                               header1, n, offset));
        for (int s = 0; s < n; s++) begin
            logic [63:0] word = memory_word(slot_address(buffer, k, 2 + s / 2));
            logic [31:0] stored = s % 2 == 0 ? word[31:0] : word[63:32];
            int i, q;
            tb_stimulus(t + co + s - sample_delay, i, q);
            if (stored != packed_sample(i, q)) begin
                tb_error($sformatf("input buffer %0d chirp %0d sample %0d is %h, expected %h", buffer, k, s, stored,
                                   packed_sample(i, q)));
                break;
            end
        end
        if (n % 2 == 1) begin
            logic [63:0] word = memory_word(slot_address(buffer, k, 2 + n / 2));
            if (word[63:32] != 0) tb_error($sformatf("input buffer %0d chirp %0d pad is not zero", buffer, k));
        end
    end
    begin
        int last_chirp = first + c - 1;
        int last_word = slot_address(buffer, c - 1, 1 + (n + 1) / 2);
        longint window_end = trig.fired[last_chirp].time_ps +
                             (slot_offset[trig.fired[last_chirp].slot] - sample_delay + co + n) * 16_667;
        if (word_written.exists(last_word)) classify_last_burst(window_end, word_written[last_word]);
    end
    captured[t0] = record;
    captures_verified++;
    tb_note($sformatf("capture at %0d in input buffer %0d verified (%0d x %0d, offset %0d)", t0, buffer, c, n, co));
endfunction

bit dpi_cross_check_allowed = 0;

// Echo frames, in the order their buffers were written
typedef struct {
    int buffer;
    longint t0;
    longint start_time;
    longint complete_time;
    bit complete;
    bit verified;
} echo_t;
echo_t echoes[$];
int echo_open [5] = '{-1, -1, -1, -1, -1};

// The unit testbenches' DPI path must give the same echo as the calls used here
bit dpi_cross_checked = 0;
function automatic void cross_check_dpi(input longint timestamp, input int samples, input longint first_index);
    rts_dpi_echo_begin(timestamp, samples);
    for (int k = 0; k < samples; k++) begin
        int i, q;
        tb_stimulus(first_index + k, i, q);
        rts_dpi_echo_input(k, i, q);
    end
    void'(rts_dpi_echo_run());
    for (int k = 0; k < samples; k++) begin
        int i, q, model_i, model_q;
        rts_dpi_echo_output(k, i, q);
        void'(tb_echo_sample(timestamp, samples, first_index, k, model_i, model_q));
        if (i != model_i || q != model_q) begin
            tb_error($sformatf("rts_dpi echo sample %0d is %0d %0d, the testbench's model call gives %0d %0d", k, i, q,
                               model_i, model_q));
            return;
        end
    end
    dpi_cross_checked = 1;
endfunction

function automatic bit verify_echo(input int index);
    int buffer = echoes[index].buffer;
    longint t0 = echoes[index].t0;
    captured_t record;
    if (!captured.exists(t0)) begin
        tb_error($sformatf("echo buffer %0d holds frame %0d, which was never seen captured", buffer, t0));
        return 0;
    end
    record = captured[t0];
    if (!dpi_cross_checked && dpi_cross_check_allowed)
        cross_check_dpi(record.timestamps[0], record.samples, record.first_index[0]);
    for (int k = 0; k < record.chirps; k++) begin
        logic [63:0] header0 = memory_word(slot_address(buffer, k, 0));
        logic [63:0] header1 = memory_word(slot_address(buffer, k, 1));
        if (header0 != {9'b0, 7'(k), record.timestamps[k][47:0]})
            tb_error($sformatf("echo buffer %0d chirp %0d header 0 is %h", buffer, k, header0));
        if (header1 != {20'b0, 12'(record.samples), 32'(record.offsets[k])})
            tb_error($sformatf("echo buffer %0d chirp %0d header 1 is %h", buffer, k, header1));
        for (int s = 0; s < record.samples; s++) begin
            logic [63:0] word = memory_word(slot_address(buffer, k, 2 + s / 2));
            logic [31:0] stored = s % 2 == 0 ? word[31:0] : word[63:32];
            int i, q;
            void'(tb_echo_sample(record.timestamps[k], record.samples, record.first_index[k], s, i, q));
            if (stored != packed_sample(i, q)) begin
                tb_error($sformatf("echo buffer %0d chirp %0d sample %0d is %h, model %h (frame %0d)", buffer, k, s,
                                   stored, packed_sample(i, q), t0));
                return 0;
            end
        end
    end
    echoes[index].verified = 1;
    tb_note($sformatf("echo of frame %0d in buffer %0d matches the model", t0, buffer));
    return 1;
endfunction

// Replay sessions: one per granted frame, seen as the read of chirp 0's header
typedef struct {
    int echo;
    longint start_time;
    longint last_read_time;
    bit fetched;
} session_t;
session_t sessions[$];
int selection_checked = 0;
longint grant_margin_before = -1;   // closest completion before a grant, ps
longint grant_margin_after = -1;    // closest completion after a grant, ps

function automatic void check_selection(input int index);
    longint ask_time = index > 0 ? sessions[index - 1].last_read_time : sessions[index].start_time - 2_000_000;
    longint grant_time = sessions[index].start_time;
    int chosen = sessions[index].echo;
    int newest_at_ask = -1;
    for (int e = 0; e < echoes.size(); e++)
        if (echoes[e].complete && echoes[e].complete_time <= ask_time) newest_at_ask = e;
    if (!echoes[chosen].complete || echoes[chosen].complete_time > grant_time)
        tb_error($sformatf("replay fetched echo %0d before it was complete", echoes[chosen].t0));
    else if (chosen < newest_at_ask)
        tb_error($sformatf("replay was granted echo %0d, but the newer echo %0d was complete at the ask",
                           echoes[chosen].t0, echoes[newest_at_ask].t0));
    selection_checked++;
endfunction

// How close echo completions came to grants, for the R1 test: a newly chosen
// echo completing just before its grant (the replay's first read of it), and
// a newer echo completing just after a grant and so waiting for the next one
function automatic void grant_coverage();
    for (int index = 0; index < sessions.size(); index++) begin
        longint grant_time = sessions[index].start_time;
        int chosen = sessions[index].echo;
        if (echoes[chosen].complete && (index == 0 || sessions[index - 1].echo != chosen)) begin
            longint distance = grant_time - echoes[chosen].complete_time;
            if (grant_margin_before < 0 || distance < grant_margin_before) grant_margin_before = distance;
        end
        for (int e = chosen + 1; e < echoes.size(); e++)
            if (echoes[e].complete && echoes[e].complete_time > grant_time) begin
                longint distance = echoes[e].complete_time - grant_time;
                if (grant_margin_after < 0 || distance < grant_margin_after) grant_margin_after = distance;
                break;
            end
    end
endfunction

// Processing reads must see only words written by the current capture
longint input_capture_start [2] = '{default: 0};
longint word_written [int];
int stale_reads = 0;
longint beats_seen = 0;
longint read_beat_times[$];

// R4: whether the capture's last burst waited behind a refresh or a read
// burst after the last sample left the ADC
int last_burst_delayed = 0, last_burst_direct = 0;

function automatic void classify_last_burst(input longint window_end, input longint last_write);
    bit delayed = 0;
    foreach (sdram0.refresh_log[k])
        if (sdram0.refresh_log[k] > window_end && sdram0.refresh_log[k] < last_write) delayed = 1;
    foreach (read_beat_times[k])
        if (read_beat_times[k] > window_end && read_beat_times[k] < last_write) delayed = 1;
    if (delayed) last_burst_delayed++;
    else last_burst_direct++;
    if ($test$plusargs("TB_VERBOSE")) begin
        longint nearest = -1;
        foreach (read_beat_times[k])
            if (nearest < 0 || (read_beat_times[k] - last_write) ** 2 < (nearest - last_write) ** 2)
                nearest = read_beat_times[k];
        tb_note($sformatf("  capture end %0t, last write %0d ps after, nearest read %0d ps from it, delayed %0d", window_end,
                          last_write - window_end, nearest - last_write, delayed));
    end
endfunction

function automatic void process_beats();
    while (sdram0.beat_log.size() > 0) begin
        sdram_beat_t beat = sdram0.beat_log.pop_front();
        int address = logical_address(beat.bank, beat.row, beat.column);
        int buffer = address >> 18;
        int chirp = (address >> 11) & 127;
        int word = address & 2047;
        beats_seen++;
        if (buffer > 4) begin
            tb_error($sformatf("SDRAM access outside the five buffers (word address %h)", address));
            continue;
        end
`ifndef TB_PINS_ONLY
        check_holder(beat, buffer);
`endif
        if (beat.write) begin
            if (buffer < 2) begin
                word_written[address] = beat.time_ps;
                if (chirp == 0 && word == 0) input_capture_start[buffer] = beat.time_ps;
            end else begin
                if (chirp == 0 && word == 0) begin
                    echoes.push_back('{buffer, longint'(memory_word(address)[47:0]), beat.time_ps, 0, 0, 0});
                    echo_open[buffer] = echoes.size() - 1;
                end
                if (echo_open[buffer] >= 0) begin
                    int e = echo_open[buffer];
                    if (captured.exists(echoes[e].t0)) begin
                        captured_t record = captured[echoes[e].t0];
                        if (chirp == record.chirps - 1 && word == 1 + (record.samples + 1) / 2) begin
                            echoes[e].complete = 1;
                            echoes[e].complete_time = beat.time_ps;
                            echo_open[buffer] = -1;
                        end
                    end
                end
            end
        end else begin
            read_beat_times.push_back(beat.time_ps);
            if (buffer < 2) begin
                if (!word_written.exists(address) || word_written[address] < input_capture_start[buffer]) begin
                    stale_reads++;
                    if (stale_reads <= 3)
                        tb_error($sformatf("processing read word %h before the capture wrote it", address));
                end
                if (chirp == 0 && word == 0) verify_capture(buffer, beat.time_ps);
            end else begin
                if (chirp == 0 && word == 0) begin
                    int e = -1;
                    longint t0 = longint'(memory_word(address)[47:0]);
                    for (int k = echoes.size() - 1; k >= 0 && e < 0; k--)
                        if (echoes[k].buffer == buffer && echoes[k].t0 == t0) e = k;
                    if (e < 0) tb_error($sformatf("replay read echo buffer %0d, which holds no echo", buffer));
                    else begin
                        if (!echoes[e].verified) void'(verify_echo(e));
                        sessions.push_back('{e, beat.time_ps, beat.time_ps, 0});
                        check_selection(sessions.size() - 1);
                    end
                end else if (sessions.size() > 0) begin
                    sessions[$].last_read_time = beat.time_ps;
                end
            end
        end
    end
endfunction

initial begin
    forever begin
        #500_000;
        process_beats();
    end
end

// Frame number the DAC side reports (REPLAY_FRAME), followed through the
// hierarchy: dac_output sits at the same path in both builds
typedef struct {
    longint time_ps;
    int number;
} reported_t;
reported_t reported_frames[$];
`ifndef TB_PINS_ONLY
always @(dut.chip.replay.replay_frame) reported_frames.push_back('{$time, int'(dut.chip.replay.replay_frame)});
`endif

function automatic int reported_at(input longint t);
    int number = -1;
    foreach (reported_frames[k])
        if (reported_frames[k].time_ps <= t) number = reported_frames[k].number;
    return number;
endfunction

// Capture order of an echo's frame, which the frame numbers follow
function automatic int capture_index(input longint t0);
    int index = 0;
    foreach (captured[key])
        if (key < t0) index++;
    return index;
endfunction

int frame_number_base = -1000000;
longint played_echo [longint];   // first chirp's timestamp of each echo played, and the dac frame's start

// Frame numbers never fall, and a different echo carries a higher one
int last_number = -1;
longint last_number_echo = -1;
function automatic void check_number_rises(input longint start_time, input int number, input longint t0);
    if (last_number >= 0) begin
        logic [15:0] step = 16'(number - last_number);
        if (t0 == last_number_echo && step != 0)
            tb_error($sformatf("dac frame at %0t ps replays echo %0d as frame %0d, earlier as %0d", start_time, t0,
                               number, last_number));
        if (t0 != last_number_echo && (step == 0 || step[15]))
            tb_error($sformatf("dac frame at %0t ps reports frame %0d after frame %0d", start_time, number,
                               last_number));
    end
    last_number = number;
    last_number_echo = t0;
endfunction
int frame_numbers_checked = 0;
bit frame_numbers_reset = 0;    // a core or sdram reset drops captured frames and their numbers
bit frame_numbers_restart = 0;  // a register file reset also takes the numbers back to zero
longint numbers_reset_time = -1; // the latest such reset

// DAC check, run at the end of a test
int dac_frames_checked = 0;
int dac_frames_with_echo = 0;
int dac_frames_zero_after_echo = 0;
bit silent_frames_allowed = 0;
longint dac_pipeline = -1;
int samples_compared = 0;
longint dac_mismatches = 0;
typedef struct {
    longint start_time;
    longint end_time;
    string domain;
} reset_window_t;
reset_window_t reset_windows[$];

function automatic longint dac_record_index(input longint cycle);
    if (dac.records.size() == 0) return -1;
    return cycle - dac.records[0].cycle;
endfunction

function automatic bit in_reset_window(input longint t);
    foreach (reset_windows[k])
        if (t >= reset_windows[k].start_time && t <= reset_windows[k].end_time + 20_000_000) return 1;
    return 0;
endfunction

// Model output of one dac frame played from a session (or none), one sample
// per dac cycle from first_cycle on
function automatic int model_frame(input int first_trigger, input int last_trigger, input int session,
                                   input longint first_cycle, input int length, input int gap, input int latency);
    int base = gap + 1;
    tb_replay_begin(base + length);
    for (int j = first_trigger; j <= last_trigger; j++)
        tb_replay_trigger(int'(dac_cycle_of[j] - first_cycle) + base);
    if (session >= 0) begin
        captured_t record = captured[echoes[sessions[session].echo].t0];
        tb_replay_frame(session, record.samples);
        for (int k = 0; k < record.chirps; k++)
            tb_replay_chirp(record.timestamps[k], record.samples, record.first_index[k], record.offsets[k]);
    end
    void'(tb_replay_run(gap, latency));
    return base;
endfunction

function automatic bit frame_matches(input longint first_cycle, input int length, input int base,
                                     input longint pipeline, input bit report, input longint reset_after);
    for (int k = 0; k < length; k++) begin
        longint index = dac_record_index(first_cycle + k + pipeline);
        int i, q;
        logic [13:0] seen_i, seen_q;
        if (index < 0 || index >= dac.records.size()) return 1;
        tb_replay_output(base + k, i, q);
        seen_i = dac.records[index].i;
        seen_q = dac.records[index].q;
        if (seen_i != 14'(i) || seen_q != 14'(q)) begin
            // a reset clears the output at once, so it can cut a sample between its I and Q halves
            if (reset_after >= 0 && dac.records[index].time_ps >= reset_after && (seen_i == 0 || seen_i == 14'(i)) &&
                (seen_q == 0 || seen_q == 14'(q)))
                continue;
            if (report) begin
                dac_mismatches++;
                if (dac_mismatches <= 5)
                    tb_error($sformatf("DAC cycle %0d (%0t ps): I %0d Q %0d, model I %0d Q %0d",
                                       first_cycle + k + pipeline, dac.records[index].time_ps, $signed(seen_i),
                                       $signed(seen_q), i, q));
            end
            return 0;
        end
        if (report) samples_compared++;
    end
    return 1;
endfunction

// Nonzero DAC samples of a frame next to the model's, for diagnosis
function automatic void dump_frame(input longint first_cycle, input int length, input int base);
    int shown = 0;
    for (int k = 0; k < length && shown < 12; k++) begin
        longint index = dac_record_index(first_cycle + k + dac_pipeline);
        int i, q;
        if (index < 0 || index >= dac.records.size()) break;
        tb_replay_output(base + k, i, q);
        if (dac.records[index].i != 0 || dac.records[index].q != 0 || i != 0 || q != 0) begin
            tb_note($sformatf("  cycle +%0d: DAC %0d %0d, model %0d %0d", k, $signed(dac.records[index].i),
                              $signed(dac.records[index].q), i, q));
            shown++;
        end
    end
endfunction

function automatic void check_dac();
    int first = 0;
    int next_session = 0;
    bit echo_seen = 0;
    while (first < dac_cycle_of.size()) begin
        int last = first;
        int gap = int'(setting_at(REG_FRAME_GAP, trig.fired[first].time_ps));
        int latency = int'(setting_at(REG_REPLAY_LATENCY, trig.fired[first].time_ps, "a replay frame start"));
        longint start_time = trig.fired[first].time_ps;
        longint first_cycle = dac_cycle_of[first];
        longint end_cycle;
        int length;
        int chosen = -2;
        int base;
        longint reset_after = -1;
        while (last + 1 < dac_cycle_of.size() && dac_cycle_of[last + 1] - dac_cycle_of[last] - 1 < gap) last++;
        end_cycle = last + 1 < dac_cycle_of.size() ? dac_cycle_of[last + 1] : dac.records[$].cycle;
        length = int'(end_cycle - first_cycle);
        foreach (reset_windows[k])
            if ((reset_windows[k].domain == "core" || reset_windows[k].domain == "sdram" ||
                 reset_windows[k].domain == "registers") &&
                reset_windows[k].start_time < start_time && reset_windows[k].start_time > numbers_reset_time) begin
                frame_numbers_reset = 1;
                numbers_reset_time = reset_windows[k].start_time;
                if (reset_windows[k].domain == "registers") frame_numbers_restart = 1;
            end
        foreach (reset_windows[k])
            if (reset_windows[k].start_time >= start_time && reset_windows[k].start_time < start_time + 2_000_000_000 &&
                (last + 1 >= trig.fired.size() || reset_windows[k].start_time < trig.fired[last + 1].time_ps))
                reset_after = reset_windows[k].start_time;
        if (in_reset_window(start_time)) begin
            first = last + 1;
            continue;
        end

        // candidates: each session fetched before this frame start, in order, then none
        for (int s = next_session; s <= sessions.size() && chosen == -2; s++) begin
            int session = s < sessions.size() ? s : -1;
            if (session >= 0 && sessions[session].start_time > start_time) session = -1;
            base = model_frame(first, last, session, first_cycle, length, gap, latency);
            if (dac_pipeline < 0) begin
                if (session < 0) begin
                    if (frame_matches(first_cycle, length, base, 0, 0, reset_after)) chosen = -1;
                end else begin
                    for (longint p = 0; p < 64 && chosen == -2; p++)
                        if (frame_matches(first_cycle, length, base, p, 0, reset_after)) begin
                            dac_pipeline = p;
                            chosen = session;
                            tb_note($sformatf("DAC pipeline after REPLAY_LATENCY: %0d cycles", p));
                        end
                end
            end else if (frame_matches(first_cycle, length, base, dac_pipeline, 0, reset_after)) begin
                chosen = session;
            end
            if (session < 0) break;
        end

        if (chosen == -2) begin
            int expected = -1;
            for (int k = next_session; k < sessions.size(); k++)
                if (sessions[k].start_time <= start_time) expected = k;
            tb_error($sformatf("dac frame at %0t ps (%0d triggers) matches no fetched echo; against %s:", start_time,
                               last - first + 1, expected >= 0 ? $sformatf("echo %0d", echoes[sessions[expected].echo].t0)
                               : "no echo"));
            for (int k = next_session; k < sessions.size(); k++) begin
                base = model_frame(first, last, k, first_cycle, length, gap, latency);
                if (frame_matches(first_cycle, length, base, dac_pipeline < 0 ? 0 : dac_pipeline, 0, reset_after))
                    tb_note($sformatf("  it matches echo %0d fetched at %0t ps, after the frame start",
                                      echoes[sessions[k].echo].t0, sessions[k].start_time));
            end
            base = model_frame(first, last, expected, first_cycle, length, gap, latency);
            void'(frame_matches(first_cycle, length, base, dac_pipeline < 0 ? 0 : dac_pipeline, 1, reset_after));
            if ($test$plusargs("TB_VERBOSE")) dump_frame(first_cycle, length, base);
        end else begin
            void'(frame_matches(first_cycle, length, base, dac_pipeline < 0 ? 0 : dac_pipeline, 1, reset_after));
            dac_frame_recorded(start_time, first, last, chosen, latency, reset_after);
            if (chosen >= 0) begin
`ifndef TB_PINS_ONLY
                int number = reported_at(start_time + 2_000_000);
                int expected_base = number - capture_index(echoes[sessions[chosen].echo].t0);
                // an echo captured before the reset keeps its number, so the first one captured after it re-bases
                if (frame_number_base == -1000000 || (frame_numbers_reset &&
                    trig.fired[captured[echoes[sessions[chosen].echo].t0].first_trigger].time_ps > numbers_reset_time)) begin
                    frame_number_base = expected_base;
                    frame_numbers_reset = 0;
                    if (frame_numbers_restart) last_number = -1;
                    frame_numbers_restart = 0;
                end else if (expected_base != frame_number_base) begin
                    tb_error($sformatf("dac frame at %0t ps reports frame %0d for the echo of capture %0d", start_time,
                                       number, capture_index(echoes[sessions[chosen].echo].t0)));
                end
                check_number_rises(start_time, number, echoes[sessions[chosen].echo].t0);
                frame_numbers_checked++;
`endif
                played_echo[echoes[sessions[chosen].echo].t0] = start_time;
                note_echo_frame(start_time, first, echoes[sessions[chosen].echo].t0);   // fixed latency
                next_session = chosen + 1;
                dac_frames_with_echo++;
                echo_seen = 1;
                tb_note($sformatf("dac frame at %0t ps played echo %0d exactly", start_time,
                                  echoes[sessions[chosen].echo].t0));
            end else begin
                if (echo_seen && reset_after < 0) dac_frames_zero_after_echo++;
                tb_note($sformatf("dac frame at %0t ps played no echo", start_time));
            end
        end
        dac_frames_checked++;
        first = last + 1;
    end
endfunction

// Digest of the DAC stream from the first trigger on, so that runs of the two
// builds can be compared
function automatic void dac_digest();
    longint unsigned hash = 64'hcbf29ce484222325;
    longint first = dac_cycle_of.size() > 0 ? dac_record_index(dac_cycle_of[0]) : 0;
    longint count = 0;
    for (longint k = first < 0 ? 0 : first; k < dac.records.size(); k++) begin
        hash = (hash ^ longint'({dac.records[k].i, dac.records[k].q})) * 64'h100000001b3;
        count++;
    end
    $display("DAC stream digest %s: %016h over %0d cycles", test_name, hash, count);
endfunction

// Verdict
function automatic void final_checks(input int minimum_echo_frames);
    process_beats();
    check_dac();
    dac_digest();
    grant_coverage();
    check_slot_offsets();
    report_reset_lengths();   // adc and core resets against the END report bound
    if (captures_verified == 0) tb_error("no capture was verified");
    if (dac_frames_zero_after_echo > 0 && !silent_frames_allowed)
        tb_error($sformatf("%0d dac frames played no echo after the first one had", dac_frames_zero_after_echo));
    if (dac_frames_with_echo < minimum_echo_frames)
        tb_error($sformatf("only %0d dac frames played an echo, the test needs %0d", dac_frames_with_echo,
                           minimum_echo_frames));
`ifndef TB_PINS_ONLY
    if ($test$plusargs("TB_VERBOSE")) dump_protocol_events();
`endif
    tb_note($sformatf("summary: %0d captures, %0d echoes, %0d grants checked, %0d dac frames (%0d with echo, %0d frame numbers checked), %0d samples compared, last capture burst %0d delayed %0d direct",
                      captures_verified, echoes.size(), selection_checked, dac_frames_checked, dac_frames_with_echo,
                      frame_numbers_checked, samples_compared, last_burst_delayed, last_burst_direct));
`ifndef TB_PINS_ONLY
    if (dac_frames_with_echo > 0 && frame_numbers_checked == 0) tb_error("no reported frame number was checked");
`endif
endfunction

// DOMAIN_RESET bits
localparam int DOMAIN_CORE = 0, DOMAIN_SDRAM = 1, DOMAIN_ADC = 2, DOMAIN_DAC = 3;

// Frame buffer protocol, followed through echo_generator's nets and the
// sequencer's table, which have the same paths in both builds
`ifndef TB_PINS_ONLY
string domain_names [4] = '{"core", "sdram", "adc", "dac"};
localparam logic [1:0] TOKEN_START = 2'b01, TOKEN_END = 2'b10;
localparam int HOLDER_SEQUENCER = 0, HOLDER_CAPTURE = 1, HOLDER_BRIDGE = 2, HOLDER_REPLAY = 3;
localparam longint CAPTURE_REACTION = 70_000;   // four adc cycles for the capture to see another domain's reset

longint core_cycle = 0;
int protocol_errors = 0;

function automatic void protocol_fault(input string message);
    protocol_errors++;
    if (protocol_errors <= 10) tb_error(message);
endfunction

// What each unit was doing when a domain reset began
typedef struct {
    int domain;
    longint start_time;
    longint end_time;           // rst_n released, -1 while held
    longint seen_start_cycle;   // first core cycle with domain_in_reset set
    longint seen_start_time;    // the core clock edge that ends that cycle
    longint seen_end_time;      // domain_in_reset falls
    bit capture_waiting;        // the capture held a grant and waited for a frame start
    bit reader_waiting;         // the replay reader had asked and had no grant yet
    bit processing;
    bit port0_holding_end;      // port 0 had popped an END and not yet reported it
} domain_reset_t;
domain_reset_t domain_resets[$];
int domain_reset_count = 0;

wire [3:0] domain_rst_n = {dut.chip.dac_rst_n, dut.chip.adc_rst_n, dut.chip.sdram_rst_n, dut.chip.core_rst_n};
bit capture_waiting_now = 0;
bit reader_waiting = 0;
bit processing_now = 0;
longint end_pop_time [4] = '{default: -1};

function automatic int last_reset(input int domain);
    for (int k = domain_resets.size() - 1; k >= 0; k--)
        if (domain_resets[k].domain == domain) return k;
    return -1;
endfunction

for (genvar d = 0; d < 4; d++) begin : reset_monitor
    always @(negedge domain_rst_n[d]) begin
        if (usb.running) begin
            domain_resets.push_back('{d, $time, -1, -1, -1, -1, capture_waiting_now, reader_waiting, processing_now,
                                      end_pop_time[0] >= 0});
            domain_reset_count++;
        end
    end

    always @(posedge domain_rst_n[d]) begin
        int k;
        k = last_reset(d);
        if (k >= 0 && domain_resets[k].end_time < 0) domain_resets[k].end_time = $time;
    end
end

// Core side: resets as the sequencer sees them, grants, reports and asks
typedef struct {
    longint time_ps;
    longint cycle;
} core_event_t;
core_event_t grant_entries[$];
core_event_t ask_arrivals[$], echo_arrivals[$];
bit [3:0] seen_previous = 0;
bit capture_report_pending = 0, echo_report_pending = 0, ask_pending = 0;
int reference_newest = -1;
int expected_answers[$];
int answers_checked = 0;

always @(posedge dut.chip.core_clock) begin
    logic [4:0] seen;
    seen = dut.chip.domain_in_reset;
    core_cycle++;
    processing_now = dut.chip.processing_busy;

    for (int d = 0; d < 4; d++) begin
        int k;
        k = last_reset(d);
        if (k < 0) continue;
        if (seen[d] && !seen_previous[d] && domain_resets[k].seen_start_cycle < 0) begin
            domain_resets[k].seen_start_cycle = core_cycle;
            domain_resets[k].seen_start_time = $time;
        end
        if (!seen[d] && seen_previous[d] && domain_resets[k].seen_end_time < 0) begin
            domain_resets[k].seen_end_time = $time;
            // the capture drops a grant that the reset voided
            if ((d == DOMAIN_SDRAM) && dut.chip.capture.have_buffer)
                protocol_fault($sformatf("the capture still holds a grant as the sequencer sees the sdram reset end"));
        end
    end

    // The first core edges still show the flops' random start values, which
    // their asynchronous reset at time zero did not clear for want of an edge
    if (dut.chip.core_rst_n && core_cycle > 4) begin
        // capture grant offers
        if (dut.chip.sequencer_grant_valid && (seen[DOMAIN_ADC] || seen_previous[DOMAIN_ADC]))
            protocol_fault("capture grant offered while the sequencer sees the adc reset or in the cycle it ends");
        if (dut.chip.sequencer_grant_valid && seen[DOMAIN_SDRAM])
            protocol_fault("capture grant offered while the sequencer sees the sdram reset");
        if (seen[DOMAIN_SDRAM] && seen_previous[DOMAIN_SDRAM] && dut.chip.grant_rst_n)
            protocol_fault("capture grant crossing out of reset while the sequencer sees the sdram reset");
        if (dut.chip.sequencer_grant_valid && dut.chip.sequencer_grant_ready)
            grant_entries.push_back('{$time, core_cycle});

        // reports
        if (dut.chip.capture_report_valid && !capture_report_pending) report_arrived(0, dut.chip.capture_report);
        if (dut.chip.echo_report_valid && !echo_report_pending) begin
            report_arrived(3, dut.chip.echo_report);
            echo_arrivals.push_back('{$time, core_cycle});
        end
        if (dut.chip.ask_valid_core && !ask_pending) ask_arrivals.push_back('{$time, core_cycle});

        // event order: reports before an ask, and an ask with nothing ahead of it taken at once
        if (dut.chip.ask_ready_core && (dut.chip.echo_report_valid || dut.chip.capture_report_valid))
            protocol_fault("replay ask taken ahead of a waiting report");
        if (dut.chip.ask_valid_core && !ask_pending && !dut.chip.ask_ready_core && !dut.chip.echo_report_valid &&
            !dut.chip.capture_report_valid && !seen[DOMAIN_SDRAM] && !(seen_previous[DOMAIN_ADC] && !seen[DOMAIN_ADC]) &&
            expected_answers.size() == 0)
            protocol_fault("replay ask not taken in the cycle it arrives, with no earlier event in that cycle");

        // the newest complete echo at each ask
        if (seen[DOMAIN_SDRAM]) begin
            reference_newest = -1;
            expected_answers.delete();
        end else begin
            if (dut.chip.echo_report_valid && dut.chip.echo_report_ready) reference_newest = dut.chip.echo_report[3:1];
            if (dut.chip.ask_valid_core && dut.chip.ask_ready_core)
                expected_answers.push_back(dut.chip.replay_enable ? reference_newest : -1);
            if (dut.chip.replay_grant_valid_core && dut.chip.replay_grant_ready_core) begin
                int answer, expected;
                answer = dut.chip.replay_grant_core[39] ? int'(dut.chip.replay_grant_core[2:0]) : -1;
                if (expected_answers.size() == 0) protocol_fault("replay grant without an ask");
                else begin
                    expected = expected_answers.pop_front();
                    if (answer != expected)
                        protocol_fault($sformatf("replay ask answered with buffer %0d, the newest complete echo is %0d",
                                                 answer, expected));
                    answers_checked++;
                end
            end
        end
        if (dut.chip.sequencer.protocol_error) protocol_fault("the sequencer signals protocol_error");
    end else begin
        reference_newest = -1;
        expected_answers.delete();
    end
    capture_report_pending = dut.chip.capture_report_valid && !dut.chip.capture_report_ready && dut.chip.core_rst_n;
    echo_report_pending = dut.chip.echo_report_valid && !dut.chip.echo_report_ready && dut.chip.core_rst_n;
    ask_pending = dut.chip.ask_valid_core && !dut.chip.ask_ready_core && dut.chip.core_rst_n;
    seen_previous = seen[3:0];
end

// Port 0 and port 3: END tokens popped and reported
typedef struct {
    int port;
    longint pop_time;
    longint done_time;
    logic [63:0] data;
    bit arrived;
} end_report_t;
end_report_t end_reports[$];

typedef struct {
    longint time_ps;
    int buffer;
    int chirp;
} echo_start_t;
echo_start_t echo_starts[$];

// Replay reader: asks, grants and the buffer it holds
longint reader_asks[$], reader_grants[$];
bit reader_holding = 0;
int reader_buffer = -1;

always @(posedge dut.chip.sdram_clock) begin
    if (!dut.chip.sdram_rst_n) begin
        end_pop_time = '{default: -1};
        reader_waiting = 0;
        reader_holding = 0;
    end else begin
        if (dut.chip.port0_valid && dut.chip.port0_pop && dut.chip.port0_token[65:64] == TOKEN_END)
            end_pop_time[0] = $time;
        if (dut.chip.port3_valid && dut.chip.port3_pop && dut.chip.port3_token[65:64] == TOKEN_END)
            end_pop_time[3] = $time;
        if (dut.chip.port0_done && usb.running) begin
            end_reports.push_back('{0, end_pop_time[0], $time, dut.chip.port0_done_data, 0});
            end_pop_time[0] = -1;
        end
        if (dut.chip.port3_done && usb.running) begin
            end_reports.push_back('{3, end_pop_time[3], $time, dut.chip.port3_done_data, 0});
            end_pop_time[3] = -1;
        end

        // the echo buffer that the replay holds is never started into
        if (dut.chip.port3_valid && dut.chip.port3_pop && dut.chip.port3_token[65:64] == TOKEN_START) begin
            echo_starts.push_back('{$time, int'(dut.chip.port3_token[2:0]), int'(dut.chip.port3_token[9:3])});
            if (reader_holding && dut.chip.port3_token[2:0] == 3'(reader_buffer))
                protocol_fault($sformatf("processing starts into echo buffer %0d, which the replay holds", reader_buffer));
        end

        if (dut.chip.ask_valid && dut.chip.ask_ready) begin
            reader_asks.push_back($time);
            reader_waiting = 1;
            reader_holding = 0;
        end
        if (dut.chip.replay_grant_valid && dut.chip.replay_grant_ready) begin
            reader_grants.push_back($time);
            reader_waiting = 0;
            reader_holding = dut.chip.replay_grant[39];
            reader_buffer = dut.chip.replay_grant[2:0];
        end
    end
end

// A report reaching the sequencer belongs to the latest END of its port with
// the same descriptor. The END must not predate a core reset (either port) or
// an adc reset (port 0) whose end the sequencer has already seen.
function automatic void report_arrived(input int port, input logic [63:0] data);
    int found = -1;
    for (int k = end_reports.size() - 1; k >= 0 && found < 0; k--)
        if (end_reports[k].port == port && end_reports[k].data == data && !end_reports[k].arrived) found = k;
    if (found < 0) begin
        protocol_fault($sformatf("port %0d report %h reaches the sequencer, but the port wrote no such END", port, data));
        return;
    end
    for (int k = 0; k <= found; k++)
        if (end_reports[k].port == port) end_reports[k].arrived = 1;
    foreach (domain_resets[k]) begin
        longint seen_end = domain_resets[k].domain == DOMAIN_CORE ? domain_resets[k].end_time :
                           domain_resets[k].domain == DOMAIN_ADC && port == 0 ? domain_resets[k].seen_end_time : -1;
        if (seen_end >= 0 && end_reports[found].pop_time < domain_resets[k].start_time && $time > seen_end)
            protocol_fault($sformatf("port %0d report of an END popped at %0t ps reaches the sequencer after the %s reset of %0t ps ended",
                                     port, end_reports[found].pop_time,
                                     domain_resets[k].domain == DOMAIN_CORE ? "core" : "adc", domain_resets[k].start_time));
    end
endfunction

// Capture side: a grant taken after the capture has seen an sdram reset must
// have been offered after the sequencer saw that reset end
longint grants_taken[$];

always @(posedge dut.chip.adc_clock) begin
    if (dut.chip.adc_rst_n) begin
        capture_waiting_now = dut.chip.capture.have_buffer && !dut.chip.capture.capturing;
        if (dut.chip.capture_grant_valid && dut.chip.capture_grant_ready) begin
            int k;
            longint seen_end;
            k = last_reset(DOMAIN_SDRAM);
            grants_taken.push_back($time);
            if (k >= 0 && $time > domain_resets[k].start_time + CAPTURE_REACTION) begin
                seen_end = domain_resets[k].seen_end_time;
                if (seen_end < 0 || grant_entries.size() == 0 || grant_entries[$].time_ps < seen_end)
                    protocol_fault($sformatf("the capture takes a grant offered before the sdram reset of %0t ps",
                                             domain_resets[k].start_time));
            end
        end
    end else begin
        capture_waiting_now = 0;
    end
end

// One holder a buffer: every SDRAM access at the pins comes from the unit
// that the sequencer's table names, except while the sequencer is in reset
typedef struct {
    longint time_ps;
    int holders;
    bit core_reset;
} holders_t;
holders_t holder_history[$];
int holder_index = 0;
int holder_violations = 0;

function automatic int table_holders();
    int code = 0;
    for (int b = 0; b < 2; b++) begin
        int state = int'(dut.chip.sequencer.input_state[b]);
        int holder = state == 1 ? HOLDER_CAPTURE : state == 3 ? HOLDER_BRIDGE : HOLDER_SEQUENCER;
        code |= holder << (2 * b);
    end
    for (int e = 0; e < 3; e++) begin
        int state = int'(dut.chip.sequencer.echo_state[e]);
        int holder = state == 1 ? HOLDER_BRIDGE :
                     state == 2 && dut.chip.sequencer.replay_valid && dut.chip.sequencer.replay_index == 2'(e) ?
                     HOLDER_REPLAY : HOLDER_SEQUENCER;
        code |= holder << (2 * (e + 2));
    end
    return code;
endfunction

always @(negedge dut.chip.core_clock) begin
    int code;
    bit core_reset;
    code = table_holders();
    core_reset = !dut.chip.core_rst_n;
    if (holder_history.size() == 0 || holder_history[$].holders != code || holder_history[$].core_reset != core_reset)
        holder_history.push_back('{$time, code, core_reset});
end

bit holder_check = 0;

function automatic void check_holder(input sdram_beat_t beat, input int buffer);
    int unit = beat.write ? (buffer < 2 ? HOLDER_CAPTURE : HOLDER_BRIDGE) : (buffer < 2 ? HOLDER_BRIDGE : HOLDER_REPLAY);
    int holder;
    if (!holder_check) return;
    while (holder_index + 1 < holder_history.size() && holder_history[holder_index + 1].time_ps <= beat.time_ps)
        holder_index++;
    if (holder_history.size() == 0 || holder_history[holder_index].time_ps > beat.time_ps) return;
    if (holder_history[holder_index].core_reset) return;
    holder = (holder_history[holder_index].holders >> (2 * buffer)) & 3;
    if (holder != unit) begin
        string names [4] = '{"the sequencer", "the capture", "the bridge", "the replay"};
        string access = beat.write ? "writes" : "reads";
        holder_violations++;
        if (holder_violations <= 5)
            protocol_fault($sformatf("%s %s buffer %0d at %0t ps, which %s holds", names[unit], access, buffer,
                                     beat.time_ps, names[holder]));
    end
endfunction

// Grant point: echo reports arriving one cycle before, in the same cycle as
// and one cycle after an ask
function automatic void grant_point_cases(output int ahead, output int together, output int behind);
    ahead = 0;
    together = 0;
    behind = 0;
    foreach (ask_arrivals[a])
        foreach (echo_arrivals[e]) begin
            longint difference = echo_arrivals[e].cycle - ask_arrivals[a].cycle;
            if (difference == -1) ahead++;
            if (difference == 0) together++;
            if (difference == 1) behind++;
        end
endfunction

// Protocol events, for +TB_VERBOSE
function automatic void dump_protocol_events();
    foreach (domain_resets[k])
        tb_note($sformatf("  %s reset %0t to %0t ps, seen from cycle %0d to %0t ps", domain_names[domain_resets[k].domain],
                          domain_resets[k].start_time, domain_resets[k].end_time, domain_resets[k].seen_start_cycle,
                          domain_resets[k].seen_end_time));
    foreach (end_reports[k])
        tb_note($sformatf("  port %0d END %h popped %0t, reported %0t ps", end_reports[k].port, end_reports[k].data,
                          end_reports[k].pop_time, end_reports[k].done_time));
    foreach (echo_starts[k])
        if (echo_starts[k].chirp == 0) tb_note($sformatf("  echo start in buffer %0d at %0t ps", echo_starts[k].buffer,
                                                         echo_starts[k].time_ps));
endfunction
`endif

// ===========================================================================
// Trace, host, counter, set-up and gating tests
// ===========================================================================
localparam int REG_SKIPPED_CHIRPS = 'h17, REG_ADC_SPI = 'h1C, REG_DAC_SPI = 'h1D;
localparam int REG_CAPTURE_OVERRUNS = 'h22, REG_STREAM_UNDERRUNS = 'h23;
localparam int REG_TRACE_CONTROL = 'h28, REG_TRACE_FRAME = 'h29, REG_TRACE_CHIRP = 'h2A;
localparam int REG_TRACE_PRETRIGGER = 'h2B, REG_TRACE_STATUS = 'h2C;
localparam int TRACE_ADC_BASE = 'h200000, TRACE_DAC_BASE = 'h202000, TRACE_WORDS = 4096;
localparam int DAC_FIXED_PIPELINE = 12;

// Host: commands queued in one USB transfer, and block reads
typedef struct {
    byte unsigned opcode;
    int address;
    logic [31:0] value;
    byte unsigned status;
    logic [31:0] data;
    longint answer_time;
} queued_command_t;
queued_command_t host_queue[$];
byte unsigned host_block_status;
longint host_block_started = 0, host_block_finished = 0;

task automatic queue_write(input int address, input logic [31:0] value);
    host_queue.push_back('{8'h01, address, value, 8'hFF, 0, -1});
endtask

task automatic run_queue();
    host_access(10, 0, 0, 0);
endtask

task automatic block_read(input int address, input int count, output byte unsigned status);
    host_access(11, address, 32'(count), 0);
    status = host_block_status;
endtask

// DAC frames as check_dac decided them, with the model's SKIPPED_CHIRPS for each
typedef struct {
    longint start_time;
    int first;
    int last;
    bit with_echo;
    int chirps;
    int samples;
    int latency;
    int skipped;
    bit reset_inside;
} dac_frame_t;
dac_frame_t dac_frames[$];

function automatic void dac_frame_recorded(input longint start_time, input int first, input int last, input int chosen,
                                           input int latency, input longint reset_after);
    dac_frame_t frame;
    frame.start_time = start_time;
    frame.first = first;
    frame.last = last;
    frame.with_echo = chosen >= 0;
    frame.chirps = 0;
    frame.samples = 0;
    if (chosen >= 0) begin
        captured_t record = captured[echoes[sessions[chosen].echo].t0];
        frame.chirps = record.chirps;
        frame.samples = record.samples;
    end
    frame.latency = latency;
    frame.skipped = tb_replay_skipped();
    frame.reset_inside = reset_after >= 0;
    dac_frames.push_back(frame);
endfunction

// The model's SKIPPED_CHIRPS over the dac frames that began before t
function automatic int expected_skips_before(input longint t);
    int total = 0;
    foreach (dac_frames[k])
        if (dac_frames[k].start_time < t) begin
            total += dac_frames[k].skipped;
            if (dac_frames[k].skipped > 0)
                tb_note($sformatf("dac frame at %0t ps (%0d triggers): the model skips %0d", dac_frames[k].start_time,
                                  dac_frames[k].last - dac_frames[k].first + 1, dac_frames[k].skipped));
        end
    return total;
endfunction

// Trace arms: the settings, when the arm was answered and what was read back
typedef struct {
    int frames;
    int chirp;
    int pretrigger;
    longint arm_time;
    int first_fired;          // triggers fired before the arm
    int first_word;           // first word read of each side
    int words;                // words read of each side
    logic [35:0] adc[$];
    logic [35:0] dac[$];
    longint read_time;
} trace_arm_t;
trace_arm_t trace_arms[$];
longint trace_dac_offset = -100;   // trace cycle of the trigger minus its first dac edge at the pins
bit plant_trace = 0, plant_trace_latency = 0;

// Fired trigger that a trace arm takes: trigger C of the frame after F frame starts
function automatic int trace_trigger(input int arm);
    int gap = int'(setting_at(REG_FRAME_GAP, trace_arms[arm].arm_time));
    int starts = 0;
    for (int j = trace_arms[arm].first_fired; j < trig.fired.size(); j++) begin
        bit start = j == 0 || trigger_timestamp(j, 0, 0) - trigger_timestamp(j - 1, 0, 0) - 1 >= gap;
        if (!start) continue;
        if (starts == trace_arms[arm].frames) begin
            for (int m = 1; m <= trace_arms[arm].chirp; m++)
                if (j + m >= trig.fired.size() || trigger_timestamp(j + m, 0, 0) - trigger_timestamp(j + m - 1, 0, 0) - 1 >= gap)
                    return -1;
            return j + trace_arms[arm].chirp;
        end
        starts++;
    end
    return -1;
endfunction

// Compare one arm's ADC-side words with the ADC stimulus and the frame rules
function automatic void check_trace_adc(input int arm, input int jt, inout int mismatches);
    int pretrigger = trace_arms[arm].pretrigger + (plant_trace ? 1 : 0);
    longint trace_time = trigger_timestamp(jt, 0, 0);
    longint first = trace_time - pretrigger + trace_arms[arm].first_word;
    longint last = first + trace_arms[arm].words - 1;
    int gap = int'(setting_at(REG_FRAME_GAP, trace_arms[arm].arm_time));
    longint window_start[$], window_end[$];
    bit trigger_seen [longint];
    bit frame_start [longint];
    int chirp_index = 0, chirps = 0, samples = 0, offset = 0;

    // triggers, frame starts and capture windows near the traced span
    for (int j = 0; j < trig.fired.size(); j++) begin
        longint t;
        if (!slot_known[trig.fired[j].slot]) begin
            tb_error($sformatf("trace: trigger %0d has a phase slot whose timestamp offset was never learned", j));
            return;
        end
        t = trigger_timestamp(j, 0, 0);
        if (j == 0 || t - trigger_timestamp(j - 1, 0, 0) - 1 >= gap) begin
            chirp_index = 0;
            chirps = int'(setting_at(REG_CHIRPS_PER_FRAME, trig.fired[j].time_ps));
            samples = int'(setting_at(REG_SAMPLES_PER_CHIRP, trig.fired[j].time_ps));
            offset = int'(setting_at(REG_CAPTURE_OFFSET, trig.fired[j].time_ps));
            frame_start[t] = 1;
        end
        trigger_seen[t] = 1;
        if (chirp_index < chirps) begin
            window_start.push_back(t + offset);
            window_end.push_back(t + offset + samples);
        end
        chirp_index++;
    end

    for (int k = 0; k < trace_arms[arm].words; k++) begin
        longint ts = first + k;
        int i, q;
        bit in_window = 0;
        logic [35:0] expected, seen;
        tb_stimulus(ts - sample_delay, i, q);
        foreach (window_start[w]) if (ts >= window_start[w] && ts < window_end[w]) in_window = 1;
        expected = {5'b0, 1'(frame_start.exists(ts)), in_window, 1'(trigger_seen.exists(ts)), 14'(q), 14'(i)};
        seen = trace_arms[arm].adc[k];
        if (seen != expected) begin
            mismatches++;
            if (mismatches <= 5)
                tb_error($sformatf("trace arm %0d ADC word %0d (timestamp %0d): %h, expected %h (I %0d Q %0d flags %b)", arm,
                                   trace_arms[arm].first_word + k, ts, seen, expected, i, q, expected[30:28]));
        end
    end
endfunction

// Compare one arm's DAC-side words with the DAC pins and the replay rules
function automatic void check_trace_dac(input int arm, input int jt, inout int mismatches);
    int pretrigger = trace_arms[arm].pretrigger + (plant_trace ? 1 : 0);
    int words = trace_arms[arm].words;
    int first_word = trace_arms[arm].first_word;
    int gap = int'(setting_at(REG_FRAME_GAP, trace_arms[arm].arm_time));
    longint trigger_record = dac_record_index(dac_cycle_of[jt]);
    longint offset = trace_dac_offset;
    bit expected_echo [int];
    int alignments = 0;

    // the window on the pins: I and Q must match at exactly one offset, or at the one known
    if (offset == -100) begin
        for (longint o = -4; o <= 8; o++) begin
            bit ok = 1;
            for (int k = 0; k < words && ok; k++) begin
                longint index = trigger_record + o - pretrigger + first_word + k;
                if (index < 0 || index >= dac.records.size() ||
                    trace_arms[arm].dac[k][27:0] != {dac.records[index].q, dac.records[index].i}) ok = 0;
            end
            if (ok) begin
                alignments++;
                offset = o;
            end
        end
        if (alignments != 1) begin
            tb_error($sformatf("trace arm %0d: the DAC-side words match the DAC pins at %0d offsets, expected one", arm,
                               alignments));
            mismatches++;
            return;
        end
        trace_dac_offset = offset;
        tb_note($sformatf("trace: a DAC-side word holds what the DAC pins show %0d cycles after the trigger's first dac edge is counted",
                          offset));
    end

    // echo samples: N from the trigger's word plus REPLAY_LATENCY + 12, for every chirp of a frame with an echo
    foreach (dac_frames[f]) begin
        if (!dac_frames[f].with_echo) continue;
        for (int j = dac_frames[f].first; j <= dac_frames[f].last && j - dac_frames[f].first < dac_frames[f].chirps; j++) begin
            longint word = pretrigger + dac_cycle_of[j] - dac_cycle_of[jt] + dac_frames[f].latency + DAC_FIXED_PIPELINE +
                           (plant_trace_latency ? 1 : 0);
            for (int s = 0; s < dac_frames[f].samples; s++)
                if (word + s >= first_word && word + s < first_word + words) expected_echo[int'(word + s - first_word)] = 1;
        end
    end

    for (int k = 0; k < words; k++) begin
        longint index = trigger_record + offset - pretrigger + first_word + k;
        bit trigger_here = 0, start_here = 0;
        logic [35:0] expected, seen;
        for (int j = 0; j < dac_cycle_of.size(); j++)
            if (dac_cycle_of[j] - dac_cycle_of[jt] + pretrigger == first_word + k) begin
                trigger_here = 1;
                start_here = j == 0 || dac_cycle_of[j] - dac_cycle_of[j - 1] - 1 >= gap;
            end
        if (index < 0 || index >= dac.records.size()) begin
            tb_error($sformatf("trace arm %0d: DAC-side word %0d lies outside the recorded DAC stream", arm, first_word + k));
            mismatches++;
            return;
        end
        expected = {5'b0, start_here, 1'(expected_echo.exists(k)), trigger_here, dac.records[index].q, dac.records[index].i};
        seen = trace_arms[arm].dac[k];
        if (seen != expected) begin
            mismatches++;
            if (mismatches <= 5)
                tb_error($sformatf("trace arm %0d DAC word %0d: %h, expected %h (flags %b)", arm, first_word + k, seen,
                                   expected, expected[30:28]));
        end
    end
endfunction

function automatic void check_traces();
    foreach (trace_arms[a]) begin
        int jt = trace_trigger(a);
        int adc_mismatches = 0, dac_mismatches = 0;
        if (jt < 0) begin
            tb_error($sformatf("trace arm %0d: the triggers fired after the arm hold no trigger %0d after %0d frame starts",
                               a, trace_arms[a].chirp, trace_arms[a].frames));
            continue;
        end
        if (trace_arms[a].adc.size() != trace_arms[a].words || trace_arms[a].dac.size() != trace_arms[a].words) begin
            tb_error($sformatf("trace arm %0d: %0d and %0d words read, expected %0d each", a, trace_arms[a].adc.size(),
                               trace_arms[a].dac.size(), trace_arms[a].words));
            continue;
        end
        check_trace_adc(a, jt, adc_mismatches);
        check_trace_dac(a, jt, dac_mismatches);
        begin
            int adc_flags [3], dac_flags [3];
            for (int f = 0; f < 3; f++) begin
                adc_flags[f] = 0;
                dac_flags[f] = 0;
                foreach (trace_arms[a].adc[k]) adc_flags[f] += int'(trace_arms[a].adc[k][28 + f]);
                foreach (trace_arms[a].dac[k]) dac_flags[f] += int'(trace_arms[a].dac[k][28 + f]);
            end
            tb_note($sformatf("trace arm %0d words flagged trigger, window or echo, frame start: ADC %0d %0d %0d, DAC %0d %0d %0d",
                              a, adc_flags[0], adc_flags[1], adc_flags[2], dac_flags[0], dac_flags[1], dac_flags[2]));
        end
        tb_note($sformatf("trace arm %0d (F %0d, C %0d, P %0d): trigger %0d at timestamp %0d, words %0d to %0d of each side, %0d ADC and %0d DAC mismatches",
                          a, trace_arms[a].frames, trace_arms[a].chirp, trace_arms[a].pretrigger, jt,
                          trigger_timestamp(jt, 0, 0), trace_arms[a].first_word,
                          trace_arms[a].first_word + trace_arms[a].words - 1, adc_mismatches, dac_mismatches));
    end
endfunction

// Set-up ports: the words each converter's SPI received, in order
logic [23:0] adc_setup_expected[$], dac_setup_expected[$];

function automatic void check_setup_words(input string port, ref logic [23:0] expected[$], input int received,
                                          input logic [63:0] values[$], input int bits[$]);
    if (received != expected.size())
        tb_error($sformatf("%s set-up port sent %0d words, expected %0d", port, received, expected.size()));
    for (int k = 0; k < received && k < expected.size(); k++)
        if (bits[k] != 24 || values[k][23:0] != expected[k])
            tb_error($sformatf("%s set-up word %0d is %h (%0d bits), expected %h", port, k, values[k][23:0], bits[k],
                               expected[k]));
endfunction

function automatic void check_setup_ports();
    logic [63:0] values[$];
    int bits[$];
    foreach (adc.spi.frames[k]) begin
        values.push_back(adc.spi.frames[k].value);
        bits.push_back(adc.spi.frames[k].bits);
    end
    check_setup_words("ADC", adc_setup_expected, adc.spi.frames.size(), values, bits);
    values.delete();
    bits.delete();
    foreach (dac.spi.frames[k]) begin
        values.push_back(dac.spi.frames[k].value);
        bits.push_back(dac.spi.frames[k].bits);
    end
    check_setup_words("DAC", dac_setup_expected, dac.spi.frames.size(), values, bits);
    tb_note($sformatf("set-up ports: ADC %0d words, DAC %0d words, timing faults %0d and %0d, shortest CS# high %0d and %0d ns",
                      adc.spi.frames.size(), dac.spi.frames.size(), adc.spi.timing_errors, dac.spi.timing_errors,
                      adc.spi.shortest_cs_high / 1000, dac.spi.shortest_cs_high / 1000));
endfunction

int overrun_pulses = 0, underrun_pulses = 0;
localparam int GATES = 11;
longint gate_running [GATES] = '{default: 0}, gate_shut [GATES] = '{default: 0};
longint gate_idle_running [GATES] = '{default: 0}, gate_idle_shut [GATES] = '{default: 0};
bit gate_counting = 0, gate_idle_window = 0;

`ifndef TB_PINS_ONLY
// A usb domain reset. The design resets the usb domain only with the board
// reset, which also clears the register file, so the testbench holds the
// domain's own reset net low instead, as its synchronizer would.
task automatic usb_domain_reset(input int cycles);
    @(negedge usb_clkout);
    force dut.chip.usb_rst_n = 1'b0;
    repeat (cycles) @(posedge usb_clkout);
    #1_000;
    release dut.chip.usb_rst_n;
endtask

// Overrun and underrun pulses inside the design, reported next to the registers
always @(posedge dut.chip.adc_clock) if (dut.chip.capture.capture_overrun) overrun_pulses++;
always @(posedge dut.chip.dac_clock) if (dut.chip.replay.stream_underrun) underrun_pulses++;

// Clock gates under echo_core (0 to 7 the lanes, 8 the combiner, 9 the kinematics gate, 10
// the kinematics divider): the parent edges on which each made clock ran or stayed shut. The
// chip build shows a run as an edge of clk_out in the parent edge's time step, the FPGA build
// as clk_en high with clk_out passing the parent through, so one test covers both.
function automatic void gate_edge(input int gate, input bit parent_enable, input bit ran);
    if (!parent_enable) return;
    if (gate_counting) begin
        if (ran) gate_running[gate]++;
        else gate_shut[gate]++;
    end
    if (gate_idle_window) begin
        if (ran) gate_idle_running[gate]++;
        else gate_idle_shut[gate]++;
    end
endfunction

for (genvar l = 0; l < 8; l++) begin : lane_gate_monitor
    longint in_time = -1, out_time = -2;
    bit enable_seen = 0;
    always @(posedge dut.chip.core.lanes[l].gate.clk_out) out_time = $time;
    always @(posedge dut.chip.core.lanes[l].gate.clk_in) begin
        in_time = $time;
        enable_seen = dut.chip.core.lanes[l].gate.clk_en;
    end
    always @(negedge dut.chip.core.lanes[l].gate.clk_in) gate_edge(l, 1, enable_seen && out_time == in_time);
end

longint combiner_in_time = -1, combiner_out_time = -2;
bit combiner_enable_seen = 0;
always @(posedge dut.chip.core.combiner_gate.clk_out) combiner_out_time = $time;
always @(posedge dut.chip.core.combiner_gate.clk_in) begin
    combiner_in_time = $time;
    combiner_enable_seen = dut.chip.core.combiner_gate.clk_en;
end
always @(negedge dut.chip.core.combiner_gate.clk_in)
    gate_edge(8, 1, combiner_enable_seen && combiner_out_time == combiner_in_time);

longint kinematics_in_time = -1, kinematics_out_time = -2;
bit kinematics_enable_seen = 0, kinematics_parent_seen = 0;
always @(posedge dut.chip.core.kinematics.gate.clk_out) kinematics_out_time = $time;
always @(posedge dut.chip.core.kinematics.gate.clk_in) begin
    kinematics_in_time = $time;
    kinematics_enable_seen = dut.chip.core.kinematics.gate.clk_en;
    kinematics_parent_seen = dut.chip.core.kinematics.divider.clk_en;
end
always @(negedge dut.chip.core.kinematics.gate.clk_in)
    gate_edge(9, kinematics_parent_seen, kinematics_enable_seen && kinematics_out_time == kinematics_in_time);

longint divider_in_time = -1, divider_out_time = -2;
bit divider_enable_seen = 0;
always @(posedge dut.chip.core.kinematics.divider.clk_out) divider_out_time = $time;
always @(posedge dut.chip.core.kinematics.divider.clk_in) begin
    divider_in_time = $time;
    divider_enable_seen = dut.chip.core.kinematics.divider.clk_en;
end
always @(negedge dut.chip.core.kinematics.divider.clk_in)
    gate_edge(10, 1, divider_enable_seen && divider_out_time == divider_in_time);

// Commands the register file takes and answers it puts into the response crossing
longint register_pops[$], register_answers[$];
always @(posedge dut.chip.core_clock) begin
    if (dut.chip.register_command_valid && dut.chip.register_command_pop) register_pops.push_back($time);
    if (dut.chip.register_response_valid && dut.chip.register_response_ready) register_answers.push_back($time);
end
`endif

// ===== Clock loss, fixed latency and reset length: begin =====
`ifndef TB_PINS_ONLY
localparam int REG_CLOCK_STATUS = 'h1B, REG_ADC_RATE = 'h1E, REG_CLOCK_LOSSES = 'h20,
               REG_ALIGNMENT_FAILURES = 'h21, REG_SETUP_RESENDS = 'h24;
localparam int CLOCK_RATE_RIGHT = 5;               // CLOCK_STATUS bit: the last window's rate in range
localparam longint SAMPLE_PS = 16_667;                // radar's own sample clock, nominal 60 MHz
localparam longint RATE_WINDOW_PS = 64'd65536 * 40_000;   // 2^16 osc cycles
localparam real RATE_NOMINAL = 157_286.4;             // adc cycles in a window at 60 MHz
localparam real FALLBACK_PERIOD_PS = 40_000.0 * 5.0 / 12.0;   // osc x 12 / 5

// From the last adc edge to a zero DAC, the specification's 30 osc cycles
localparam longint DETECTION_BOUND = 1_200_000;

// Longest time from popping an END to its report at the sequencer, from the
// spec's END report latency: 1,148 ns for port 3, which goes first while it
// holds an END, and 2,228 ns for port 0
localparam longint END_REPORT_BOUND = 2_228_000;
localparam longint PORT3_END_REPORT_BOUND = 1_148_000;

// What happened to the ADC clock and what the design did about it
typedef struct {
    string kind;
    longint start_time;       // last adc edge before the loss
    longint return_time;      // first adc frame after it, -1 if it never came
    longint dac_reset_time;   // dac_rst_n falls, -1 if it never did
    longint adc_release;      // last rise of adc_rst_n after the loss, -1 if none
    longint dac_release;      // last rise of dac_rst_n after the loss, -1 if none
    longint resume_time;      // first trigger of the first frame that may play again
} loss_t;
loss_t losses[$];

longint adc_reset_edges[$], adc_release_edges[$], dac_reset_edges[$], dac_release_edges[$];
longint adc_reset_frames[$], adc_release_frames[$];   // the ADC's frame on the pins at each edge
always @(negedge dut.chip.adc_rst_n) begin
    adc_reset_edges.push_back($time);
    adc_reset_frames.push_back(adc.frame_index);
end
always @(posedge dut.chip.adc_rst_n) begin
    adc_release_edges.push_back($time);
    adc_release_frames.push_back(adc.frame_index);
end
always @(negedge dut.chip.dac_rst_n) dac_reset_edges.push_back($time);
always @(posedge dut.chip.dac_rst_n) dac_release_edges.push_back($time);

function automatic longint first_after(ref longint edges[$], input longint t);
    foreach (edges[k]) if (edges[k] >= t) return edges[k];
    return -1;
endfunction

function automatic longint last_after(ref longint edges[$], input longint t);
    longint found = -1;
    foreach (edges[k]) if (edges[k] >= t) found = edges[k];
    return found;
endfunction

// Fill in what the design did after loss k, once the test has run past it
function automatic void settle_loss(input int k);
    longint adc_down = last_after(adc_reset_edges, losses[k].start_time);
    longint dac_down = last_after(dac_reset_edges, losses[k].start_time);
    losses[k].dac_reset_time = first_after(dac_reset_edges, losses[k].start_time);
    losses[k].adc_release = last_after(adc_release_edges, losses[k].start_time);
    losses[k].dac_release = last_after(dac_release_edges, losses[k].start_time);
    if (losses[k].adc_release < adc_down) losses[k].adc_release = -1;
    if (losses[k].dac_release < dac_down) losses[k].dac_release = -1;
endfunction

// ADC frames sent while the adc domain was held during loss k. The timestamp
// counts none of them, so the timestamps fall behind the frames by that many.
function automatic longint frames_held(input int k);
    longint held = 0;
    foreach (adc_reset_edges[j]) begin
        if (adc_reset_edges[j] < losses[k].start_time || adc_reset_edges[j] > losses[k].adc_release) continue;
        foreach (adc_release_edges[r])
            if (adc_release_edges[r] >= adc_reset_edges[j]) begin
                held += adc_release_frames[r] - adc_reset_frames[j];
                break;
            end
    end
    return held;
endfunction

// Host accesses from the status poller and the test's own process take turns,
// because a read's result comes back through one shared variable
bit host_taken = 0;

task automatic take_host();
    while (host_taken) @(host_taken);
    host_taken = 1;
endtask

task automatic loss_get(input int address, output logic [31:0] value);
    take_host();
    get_register(address, value);
    host_taken = 0;
endtask

task automatic loss_set(input int address, input longint value);
    take_host();
    set_register(address, value);
    host_taken = 0;
endtask

// CLOCK_STATUS and ADC_RATE as the host sees them, logged on change
typedef struct {
    longint time_ps;
    logic [31:0] value;
    logic [31:0] rate;
} status_sample_t;
status_sample_t clock_status_log[$];
bit clock_poll = 0;
bit clock_polling = 0;

task automatic poll_clock_status(input longint interval);
    clock_poll = 1;
    clock_polling = 1;
    while (clock_poll) begin
        logic [31:0] value, rate;
        loss_get(REG_CLOCK_STATUS, value);
        loss_get(REG_ADC_RATE, rate);
        if (clock_status_log.size() == 0 || clock_status_log[$].value != value || clock_status_log[$].rate != rate) begin
            clock_status_log.push_back('{$time, value, rate});
            tb_note($sformatf("CLOCK_STATUS %06b, ADC_RATE %0d", value[5:0], rate));
        end
        #(interval);
    end
    clock_polling = 0;
endtask

// CLOCK_STATUS against an expectation; bits left out of the mask are free
function automatic void expect_clock_status(input logic [31:0] value, input logic [5:0] expected,
                                            input logic [5:0] mask, input string when);
    if ((value[5:0] & mask) != (expected & mask) || value[31:6] != 0)
        tb_error($sformatf("CLOCK_STATUS %06b %s, expected %06b in the bits %06b", value[5:0], when, expected, mask));
endfunction

// ADC_RATE against the rate the ADC model runs at
function automatic real expected_rate();
    return RATE_NOMINAL * adc.rate_scale * (1.0 + adc.ppm_offset * 1.0e-6) * (adc.two_lane ? 1.0 : 2.0);
endfunction

// Nonzero DAC samples whose I edge lies in [from, to)
function automatic int dac_nonzero(input longint from, input longint to, output longint first_seen);
    int count = 0;
    first_seen = -1;
    foreach (dac.records[k])
        if (dac.records[k].time_ps >= from && dac.records[k].time_ps < to &&
            (dac.records[k].i != 0 || dac.records[k].q != 0)) begin
            if (first_seen < 0) first_seen = dac.records[k].time_ps;
            count++;
        end
    return count;
endfunction

// The last nonzero DAC sample before t
function automatic longint dac_last_nonzero(input longint t);
    longint found = -1;
    foreach (dac.records[k])
        if (dac.records[k].time_ps < t && (dac.records[k].i != 0 || dac.records[k].q != 0)) found = dac.records[k].time_ps;
    return found;
endfunction

// dac_clk at the pins between two times: the longest period and the mean
function automatic void dac_clock_between(input longint from, input longint to, output longint longest,
                                          output real mean, output int edges);
    longint first = -1, last = -1, previous = -1;
    longest = 0;
    edges = 0;
    foreach (dac.records[k]) begin
        longint t = dac.records[k].time_ps;
        if (t < from || t > to) continue;
        if (previous >= 0 && t - previous > longest) longest = t - previous;
        if (first < 0) first = t;
        last = t;
        previous = t;
        edges++;
    end
    mean = edges > 1 ? real'(last - first) / real'(edges - 1) : 0.0;
endfunction

// The frame that opens after the dac domain is released: the first trigger
// with at least FRAME_GAP samples of its own time after the release and
// before it without a trigger
function automatic int first_frame_after(input longint release_time, input int gap);
    for (int j = 0; j < trig.fired.size(); j++) begin
        longint previous = j > 0 ? trig.fired[j - 1].time_ps : 0;
        if (trig.fired[j].time_ps < release_time) continue;
        if (previous < release_time) previous = release_time;
        if (trig.fired[j].time_ps - previous >= (longint'(gap) + 4) * SAMPLE_PS) return j;
    end
    return -1;
endfunction

// DAC frames that played an echo, from check_dac
typedef struct {
    longint start_time;
    int first_trigger;
    longint t0;
} echo_frame_t;
echo_frame_t echo_frames[$];

function automatic void note_echo_frame(input longint start_time, input int first_trigger, input longint t0);
    echo_frames.push_back('{start_time, first_trigger, t0});
endfunction

function automatic int echo_frame_at(input longint start_time);
    foreach (echo_frames[k]) if (echo_frames[k].start_time == start_time) return k;
    return -1;
endfunction

// Trigger to first echo sample, in dac cycles, for each echo frame: the first
// nonzero DAC sample after the trigger less the leading zero samples of the
// model's echo of chirp 0
function automatic longint echo_latency(input int index, output longint pin_ps);
    int j = echo_frames[index].first_trigger;
    captured_t record;
    int leading = 0;
    longint first;
    pin_ps = -1;
    if (!captured.exists(echo_frames[index].t0) || j >= dac_cycle_of.size()) return -1;
    record = captured[echo_frames[index].t0];
    for (int s = 0; s < record.samples; s++) begin
        int i, q;
        void'(tb_echo_sample(record.timestamps[0], record.samples, record.first_index[0], s, i, q));
        if (i != 0 || q != 0) break;
        leading++;
    end
    if (leading == record.samples) return -1;
    first = dac_record_index(dac_cycle_of[j]);
    for (longint k = first; k >= 0 && k < dac.records.size(); k++)
        if (dac.records[k].i != 0 || dac.records[k].q != 0) begin
            pin_ps = dac.records[k].time_ps - trig.fired[j].time_ps - longint'(leading) * dac.period;
            return dac.records[k].cycle - dac_cycle_of[j] - leading;
        end
    return -1;
endfunction

// After a loss the timestamp counter may have run on or slipped against the
// ADC's frames (word alignment stretches adc cycles, one-lane mode doubles
// them). The first capture after the loss finds the shift from its chirp
// headers, and the trigger and sample offsets move by it, which keeps the
// capture latency itself checked.
bit relearn_pending = 0;
longint relearn_after = 0;
longint timestamp_shift = 0;
bit timestamp_shift_known = 0;

function automatic void loss_relearn(input int buffer);
    logic [63:0] word0;
    int chirps;
    if (!relearn_pending) return;
    word0 = memory_word(slot_address(buffer, 0, 0));
    chirps = int'(setting_at(REG_CHIRPS_PER_FRAME, $time));
    for (int j = 0; j + chirps <= trig.fired.size(); j++) begin
        longint shift;
        bit fits = 1;
        int known = -1;
        if (trig.fired[j].time_ps < relearn_after || trig.fired[j].off_grid) continue;

        // The shift comes from a chirp whose trigger phase slot is known. A slot not
        // seen before may read one sample either way, as in find_frame_start.
        for (int k = 0; k < chirps && known < 0; k++)
            if (!trig.fired[j + k].off_grid && slot_known[trig.fired[j + k].slot]) known = k;
        if (known < 0) continue;
        begin
            logic [63:0] header = memory_word(slot_address(buffer, known, 0));
            shift = longint'(header[47:0]) - (trig.fired[j + known].frame + slot_offset[trig.fired[j + known].slot]);
        end
        for (int k = 0; k < chirps && fits; k++) begin
            logic [63:0] header = memory_word(slot_address(buffer, k, 0));
            int slot = trig.fired[j + k].slot;
            longint difference;
            if (trig.fired[j + k].off_grid) fits = 0;
            else if (slot_known[slot])
                fits = longint'(header[47:0]) == trig.fired[j + k].frame + slot_offset[slot] + shift;
            else begin
                difference = longint'(header[47:0]) -
                             (trig.fired[j + k].frame + slot_offset[trig.fired[j + known].slot] + shift);
                fits = difference >= -1 && difference <= 1;
            end
        end

        // the frames repeat, so the samples decide which of them it was
        for (int k = 0; k < 16 && fits; k++) begin
            logic [63:0] word = memory_word(slot_address(buffer, 0, 2 + k / 2));
            int i, q;
            tb_stimulus(longint'(word0[47:0]) + setting_at(REG_CAPTURE_OFFSET, $time) + k - sample_delay - shift, i, q);
            if ((k % 2 == 0 ? word[31:0] : word[63:32]) != packed_sample(i, q)) fits = 0;
        end
        if (!fits) continue;
        for (int s = 0; s < 7; s++) if (slot_known[s]) slot_offset[s] += shift;
        sample_delay += shift;
        anchor_offset += shift;
        timestamp_shift = shift;
        timestamp_shift_known = 1;
        relearn_pending = 0;
        tb_note($sformatf("after the loss the timestamps run %0d samples from the ADC frames' earlier offset", shift));
        return;
    end
endfunction

// ADC set-up: the words the host stored, and the resends seen at the ADC
logic [23:0] stored_setup[$];
int setup_words_written = 0;

task automatic store_adc_setup(input logic [23:0] word);
    int found = -1;
    loss_set(REG_ADC_SPI, word);
    setup_words_written++;
    foreach (stored_setup[k]) if (stored_setup[k][20:8] == word[20:8]) found = k;
    if (found >= 0) stored_setup[found] = word;
    else stored_setup.push_back(word);
endtask

// Every word after the host's own writes must belong to a whole resend of
// the stored list, in the order the addresses were first written
typedef struct {
    longint start_time;
    longint end_time;
} resend_t;
resend_t resends[$];

function automatic void find_resends();
    int k = setup_words_written;
    resends.delete();
    if (adc.setup_words.size() < k) begin
        tb_error($sformatf("the ADC received %0d set-up words, the host wrote %0d", adc.setup_words.size(), k));
        return;
    end
    while (k < adc.setup_words.size()) begin
        bit whole = k + stored_setup.size() <= adc.setup_words.size();
        for (int w = 0; w < stored_setup.size() && whole; w++)
            if (adc.setup_words[k + w].word != stored_setup[w]) whole = 0;
        if (!whole) begin
            tb_error($sformatf("set-up word %06h at %0t ps is not part of a resend of the stored list %p",
                               adc.setup_words[k].word, adc.setup_words[k].time_ps, stored_setup));
            return;
        end
        resends.push_back('{adc.setup_words[k].time_ps, adc.setup_words[k + stored_setup.size() - 1].time_ps});
        k += stored_setup.size();
    end
endfunction

// An adc or core reset must outlast the END report of a port that popped its
// END just before the reset began. Each reset is measured from its start to
// the moment the sequencer sees its end, and every END report is timed from
// the pop to the sequencer taking it.
int resets_measured = 0;
longint shortest_reset = -1;
longint longest_report [4] = '{default: -1};
longint design_up_time = -1;     // every domain out of its power-up reset

always @(posedge dut.chip.core_clock) begin
    if (design_up_time < 0 && usb.running && core_cycle > 4 && dut.chip.domain_in_reset == 0) design_up_time = $time;
    while (resets_measured < domain_resets.size()) begin
        int k;
        longint seen_end, length;
        k = resets_measured;
        if (design_up_time < 0) break;
        if ((domain_resets[k].domain != DOMAIN_CORE && domain_resets[k].domain != DOMAIN_ADC) ||
            domain_resets[k].start_time < design_up_time) begin
            resets_measured++;
            continue;
        end
        seen_end = domain_resets[k].domain == DOMAIN_CORE ? domain_resets[k].end_time : domain_resets[k].seen_end_time;
        if (seen_end < 0) break;
        length = seen_end - domain_resets[k].start_time;
        if (shortest_reset < 0 || length < shortest_reset) shortest_reset = length;
        if (length <= END_REPORT_BOUND)
            tb_error($sformatf("%s reset of %0d ns (to the sequencer seeing its end) is not longer than the %0d ns an END report can take",
                               domain_names[domain_resets[k].domain], length / 1000, END_REPORT_BOUND / 1000));
        resets_measured++;
    end
    if (dut.chip.core_rst_n)
        for (int port = 0; port < 4; port += 3) begin
            logic [63:0] report;
            bit taken;
            report = port == 0 ? dut.chip.capture_report : dut.chip.echo_report;
            taken = port == 0 ? dut.chip.capture_report_valid && dut.chip.capture_report_ready
                              : dut.chip.echo_report_valid && dut.chip.echo_report_ready;
            if (!taken) continue;
            for (int k = end_reports.size() - 1; k >= 0; k--)
                if (end_reports[k].port == port && end_reports[k].data == report && end_reports[k].pop_time >= 0) begin
                    longint latency;
                    latency = $time - end_reports[k].pop_time;
                    if (latency > longest_report[port]) longest_report[port] = latency;
                    if (latency > (port == 0 ? END_REPORT_BOUND : PORT3_END_REPORT_BOUND))
                        tb_error($sformatf("port %0d END report took %0d ns, beyond the %0d ns bound", port,
                                           latency / 1000,
                                           (port == 0 ? END_REPORT_BOUND : PORT3_END_REPORT_BOUND) / 1000));
                    break;
                end
        end
end

function automatic void report_reset_lengths();
    tb_note($sformatf("END reports: longest %0d ns on port 0, %0d ns on port 3; shortest adc or core reset %0d ns; bound %0d ns",
                      longest_report[0] / 1000, longest_report[3] / 1000, shortest_reset / 1000, END_REPORT_BOUND / 1000));
    if (shortest_reset >= 0 && longest_report[3] >= shortest_reset)
        tb_error($sformatf("a port 3 END report took %0d ns, as long as the shortest adc or core reset (%0d ns)",
                           longest_report[3] / 1000, shortest_reset / 1000));
endfunction
`else
function automatic void note_echo_frame(input longint start_time, input int first_trigger, input longint t0);
endfunction
function automatic void loss_relearn(input int buffer);
endfunction
function automatic void report_reset_lengths();
endfunction
`endif
// ===== Clock loss, fixed latency and reset length: end =====
