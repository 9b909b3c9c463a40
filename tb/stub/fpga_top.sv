// Behavioural stand-in for fpga_top, used to develop the testbench before the RTL exists
//
// It follows the interface and the frame rules of the specification with
// plain processes and delays instead of clocked logic: a host bridge and
// register file, an ADC word aligner, capture, a simple SDRAM engine (burst
// length 1, one row open at a time), processing through the model, a replay
// reader and the DAC side. Domain resets, clock loss and SPI contents are
// not modelled.
`timescale 1ps/1ps

module fpga_top (
    input  logic        osc_clk,
    input  logic        reset_button_n,
    output logic [3:0]  led,
    input  logic        adc_dco,
    input  logic        adc_fco,
    input  logic [3:0]  adc_data,
    output logic        adc_spi_csn,
    output logic        adc_spi_sclk,
    output logic        adc_spi_mosi,
    input  logic        chirp_trigger,
    output logic        dac_clk,
    output logic [13:0] dac_data,
    output logic        dac_spi_csn,
    output logic        dac_spi_sclk,
    output logic        dac_spi_mosi,
    output logic [1:0]  sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [7:0]  sdram_dqm,
    inout  wire  [63:0] sdram_dq,
    input  logic        usb_clkout,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n
);
    import "DPI-C" function void stub_set_globals(input longint t0, input int rate_ratio, input int gain_shift,
                                                  input int object_enable);
    import "DPI-C" function void stub_set_object(input int object, input longint r0, input int v,
                                                 input longint theta0, input int f);
    import "DPI-C" function void stub_set_entry(input int scatterer, input int entry, input int disp, input int amp);
    import "DPI-C" function void stub_echo_begin(input longint timestamp, input int samples);
    import "DPI-C" function void stub_echo_input(input int index, input int i, input int q);
    import "DPI-C" function int stub_echo_run();
    import "DPI-C" function void stub_echo_output(input int index, output int i, output int q);

    assign led = 4'b0;
    assign usb_siwu_n = 1'b1;

    // Board reset
    logic board_rst_n = 0;
    always @(posedge osc_clk) board_rst_n <= reset_button_n;

    // Registers
    logic [31:0] registers [0:255];
    logic [35:0] motion_table [0:32767];
    logic [17:0] held_disp;
    longint frames_captured = 0, frames_processed = 0, frames_replayed = 0;
    longint early_triggers = 0, incomplete_frames = 0, extra_triggers = 0;
    longint saturated_samples = 0, skipped_chirps = 0;
    int replay_frame_number = 0;
    longint timestamp = 0;

    initial begin
        foreach (registers[k]) registers[k] = 0;
        registers[8'h00] = 32'h4A52;
        registers[8'h03] = 2400;
        registers[8'h04] = 128;
        registers[8'h06] = 6000;
        registers[8'h08] = 17;
    end

    wire capture_enable = registers[1][0];
    wire processing_enable = registers[1][1];
    wire replay_enable = registers[1][2];

    function automatic logic [7:0] register_write(input logic [23:0] address, input logic [31:0] value);
        if (address >= 24'h100000 && address < 24'h110000) begin
            int s = (address - 24'h100000) >> 9;
            int e = ((address - 24'h100000) >> 1) & 255;
            if (processing_enable || processing_busy) return 8'h02;
            if (!address[0]) held_disp = value[17:0];
            else motion_table[{s[6:0], e[7:0]}] = {held_disp, value[17:0]};
            return 8'h00;
        end
        if (address > 24'hFF) return 8'h04;
        if (address inside {24'h0, 24'h2} || (address >= 24'h10 && address <= 24'h1A)) return 8'h04;
        if (address > 24'h0D && address < 24'h40) return 8'h04;
        if (address >= 24'h40 && (address & 7) > 5) return 8'h04;
        case (address)
            24'h03: if (value == 0 || value > 2400) return 8'h05;
            24'h04: if (value == 0 || value > 128) return 8'h05;
            24'h06: if (value == 0 || value > 24'hFFFFFF) return 8'h05;
            default: ;
        endcase
        registers[address[7:0]] = value;
        return 8'h00;
    endfunction

    function automatic logic [7:0] register_read(input logic [23:0] address, output logic [31:0] value);
        value = 0;
        if (address >= 24'h100000 && address < 24'h110000) begin
            int s = (address - 24'h100000) >> 9;
            int e = ((address - 24'h100000) >> 1) & 255;
            logic [35:0] entry = motion_table[{s[6:0], e[7:0]}];
            value = address[0] ? {{14{entry[17]}}, entry[17:0]} : {{14{entry[35]}}, entry[35:18]};
            value = {14'b0, value[17:0]};
            return 8'h00;
        end
        if (address > 24'hFF) return 8'h04;
        case (address[7:0])
            8'h02: value = {23'b0, processing_busy, 8'b0};
            8'h10: value = 32'(frames_captured);
            8'h11: value = 32'(frames_processed);
            8'h12: value = 32'(frames_replayed);
            8'h13: value = 32'(early_triggers);
            8'h14: value = 32'(incomplete_frames);
            8'h15: value = 32'(extra_triggers);
            8'h16: value = 32'(saturated_samples);
            8'h17: value = 32'(skipped_chirps);
            8'h18: value = replay_frame_number & 32'hFFFF;
            8'h19: value = timestamp[31:0];
            8'h1A: value = {16'b0, timestamp[47:32]};
            default: value = registers[address[7:0]];
        endcase
        return 8'h00;
    endfunction

    // Host bridge
    logic [7:0] usb_drive;
    logic usb_drive_enable = 0;
    assign usb_data = usb_drive_enable ? usb_drive : 'z;
    byte unsigned command[$];
    byte unsigned response[$];
    logic rd_q = 1, wr_q = 1;

    initial begin
        usb_rd_n = 1;
        usb_wr_n = 1;
        usb_oe_n = 1;
    end

    function automatic int command_length();
        if (command.size() < 8) return 8;
        if (command[0] == 8'h03) return 8 + 4 * int'({command[4], command[5]});
        return 8;
    endfunction

    function automatic void execute();
        logic [23:0] address = {command[1], command[2], command[3]};
        logic [31:0] value = {command[4], command[5], command[6], command[7]};
        logic [7:0] status;
        case (command[0])
            8'h01: response.push_back(register_write(address, value));
            8'h02: begin
                status = register_read(address, value);
                response.push_back(status);
                response.push_back(value[31:24]);
                response.push_back(value[23:16]);
                response.push_back(value[15:8]);
                response.push_back(value[7:0]);
            end
            8'h03: begin
                int count = {command[4], command[5]};
                logic [7:0] first = 0;
                for (int k = 0; k < count; k++) begin
                    int b = 8 + 4 * k;
                    status = register_write(address + 24'(k), {command[b], command[b + 1], command[b + 2], command[b + 3]});
                    if (first == 0) first = status;
                end
                response.push_back(first);
            end
            default: response.push_back(8'h01);
        endcase
        command.delete();
    endfunction

    always @(posedge usb_clkout) begin
        // transfers that completed at this edge
        if (!usb_rd_n && !usb_rxf_n) begin
            command.push_back(usb_data);
            if (command.size() >= 8 && command.size() == command_length()) execute();
        end
        if (!usb_wr_n && !usb_txe_n) void'(response.pop_front());

        // next cycle
        if (response.size() > 0) begin
            usb_rd_n <= 1;
            if (!usb_oe_n) begin
                usb_oe_n <= 1;
                usb_wr_n <= 1;
            end else begin
                usb_drive <= response[0];
                usb_drive_enable <= 1;
                usb_wr_n <= 0;
            end
        end else if (!usb_rxf_n) begin
            usb_wr_n <= 1;
            usb_drive_enable <= 0;
            usb_oe_n <= 0;
            usb_rd_n <= usb_oe_n ? 1'b1 : 1'b0;
        end else begin
            usb_wr_n <= 1;
            usb_rd_n <= 1;
            usb_drive_enable <= 0;
            usb_oe_n <= 1;
        end
    end

    // Set-up ports, one frame each after the board reset
    task automatic spi_send(input int which, input logic [23:0] value);
        for (int k = 23; k >= -1; k--) begin
            @(negedge osc_clk);
            if (which == 0) begin
                adc_spi_csn = (k < 0);
                adc_spi_mosi = k >= 0 ? value[k] : 1'b0;
                adc_spi_sclk = 0;
            end else begin
                dac_spi_csn = (k < 0);
                dac_spi_mosi = k >= 0 ? value[k] : 1'b0;
                dac_spi_sclk = 0;
            end
            @(posedge osc_clk);
            if (k >= 0) begin
                if (which == 0) adc_spi_sclk = 1;
                else dac_spi_sclk = 1;
            end
        end
    endtask

    initial begin
        adc_spi_csn = 1;
        adc_spi_sclk = 0;
        adc_spi_mosi = 0;
        dac_spi_csn = 1;
        dac_spi_sclk = 0;
        dac_spi_mosi = 0;
        wait (board_rst_n);
        spi_send(0, 24'h001401);
        spi_send(1, 24'h000204);
    end

    // ADC words: the frame clock is shifted in like a data lane and a word is
    // taken at the bit clock edge where it reads 1111000
    logic [6:0] lane_shift [4];
    logic [6:0] frame_shift = 0;
    logic [13:0] word_i, word_q;
    logic adc_clk = 0;

    always @(adc_dco) begin
        for (int l = 0; l < 4; l++) lane_shift[l] = {lane_shift[l][5:0], adc_data[l]};
        frame_shift = {frame_shift[5:0], adc_fco};
        if (frame_shift == 7'b1111000) begin
            for (int b = 0; b < 7; b++) begin
                word_i[13 - 2 * b] = lane_shift[0][6 - b];
                word_i[12 - 2 * b] = lane_shift[1][6 - b];
                word_q[13 - 2 * b] = lane_shift[2][6 - b];
                word_q[12 - 2 * b] = lane_shift[3][6 - b];
            end
            adc_clk = 1;
            fork
                #3000 adc_clk = 0;
            join_none
        end
    end

    // Capture (adc domain)
    typedef struct packed {
        logic [1:0] kind;
        logic [63:0] data;
    } token_t;
    token_t capture_tokens[$];
    logic trigger_s1 = 0, trigger_s2 = 0, trigger_s3 = 0;
    longint capture_gap = 0;
    int capture_state = 0;      // 0 waiting, 1 capturing, 2 after frame
    int capture_buffer = -1;    // granted input buffer
    int cap_n, cap_c, cap_offset, cap_chirps;
    longint cap_first, window_start, window_end;
    int window_count;
    logic [31:0] pending_sample;

    function automatic void end_frame(input bit abort);
        logic [63:0] descriptor;
        descriptor = 0;
        descriptor[0] = abort;
        descriptor[3:1] = 3'(capture_buffer);
        descriptor[15:4] = 12'(cap_n);
        descriptor[23:16] = 8'(cap_c);
        descriptor[31:24] = 8'(cap_chirps);
        descriptor[63:48] = 16'(cap_offset);
        if (window_count % 2 == 1) capture_tokens.push_back('{2'b00, {32'b0, pending_sample}});
        capture_tokens.push_back('{2'b10, descriptor});
        capture_buffer = -1;
    endfunction

    always @(posedge adc_clk) begin
        bit trigger;
        trigger_s3 = trigger_s2;
        trigger_s2 = trigger_s1;
        trigger_s1 = chirp_trigger;
        trigger = trigger_s2 && !trigger_s3;
        timestamp++;

        if (trigger) begin
            automatic bit new_chirp = 0;
            if (capture_state == 1) begin
                if (cap_chirps == cap_c) extra_triggers++;
                else if (timestamp < window_end) begin
                    early_triggers++;
                    end_frame(1);
                    capture_state = 0;
                end else new_chirp = 1;
            end else if (capture_state == 2) begin
                extra_triggers++;
            end else if (capture_gap >= registers[6]) begin
                if (capture_enable && capture_buffer >= 0) begin
                    cap_n = registers[3];
                    cap_c = registers[4];
                    cap_offset = registers[5];
                    cap_chirps = 0;
                    cap_first = timestamp;
                    capture_state = 1;
                    new_chirp = 1;
                end else begin
                    capture_state = 2;
                    cap_c = registers[4];
                    cap_chirps = 0;
                end
            end
            if (new_chirp) begin
                logic [63:0] header0, header1;
                header0 = {9'b0, 7'(cap_chirps), timestamp[47:0]};
                header1 = {20'b0, 12'(cap_n), 32'(timestamp - cap_first)};
                capture_tokens.push_back('{2'b01, {54'b0, 7'(cap_chirps), 3'(capture_buffer)}});
                capture_tokens.push_back('{2'b00, header0});
                capture_tokens.push_back('{2'b00, header1});
                cap_chirps++;
                window_start = timestamp + cap_offset;
                window_end = window_start + cap_n;
                window_count = 0;
            end
            capture_gap = 0;
        end else begin
            capture_gap++;
            if (capture_gap >= registers[6]) begin
                if (capture_state == 1 && cap_chirps < cap_c) begin
                    incomplete_frames++;
                    end_frame(1);
                    capture_state = 0;
                end else if (capture_state == 2) capture_state = 0;
            end
        end

        if (capture_state == 1 && timestamp >= window_start && timestamp < window_end) begin
            automatic logic [31:0] sample = {{2{word_q[13]}}, word_q, {2{word_i[13]}}, word_i};
            if (window_count % 2 == 0) pending_sample = sample;
            else capture_tokens.push_back('{2'b00, {sample, pending_sample}});
            window_count++;
            if (timestamp + 1 == window_end && cap_chirps == cap_c) begin
                end_frame(0);
                capture_state = 2;
            end
        end
    end

    // Sequencer state: input buffers 0 and 1, echo buffers 2 to 4
    int input_state [2] = '{0, 0};     // 0 free, 1 capturing, 2 captured, 3 processing
    logic [63:0] input_descriptor [2];
    int input_order [2];
    int echo_state [5] = '{0, 0, 0, 0, 0};  // 0 free, 1 processing, 2 complete, 3 replaying
    int echo_number [5];
    int echo_chirps [5];
    int echo_samples [5];
    int capture_sequence = 0;
    int next_frame_number = 0;
    bit processing_busy = 0;

    always @(posedge adc_clk) begin
        if (capture_buffer < 0 && capture_enable && capture_state != 1) begin
            for (int b = 0; b < 2; b++)
                if (input_state[b] == 0 && capture_buffer < 0) begin
                    input_state[b] = 1;
                    capture_buffer = b;
                end
        end
    end

    // SDRAM engine on the internal 133.3 MHz clock, pins on the inverted copy
    logic sclk = 0;
    always #3750 sclk = ~sclk;
    assign sdram_clk = {~sclk, ~sclk};
    logic [63:0] dq_drive;
    logic dq_enable = 0;
    assign sdram_dq = dq_enable ? dq_drive : 'z;
    int open_bank = -1;
    int open_row = -1;
    longint refresh_due_cycle = 0;
    longint sdram_cycle = 0;
    bit sdram_ready = 0;

    always @(posedge sclk) sdram_cycle++;

    task automatic sd_command(input logic [3:0] code, input logic [1:0] bank, input logic [12:0] address);
        @(posedge sclk);
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= code;
        sdram_ba <= bank;
        sdram_a <= address;
        sdram_dqm <= 8'h00;
        dq_enable <= 0;
    endtask

    task automatic sd_nop(input int cycles);
        repeat (cycles) sd_command(4'b0111, 0, 0);
    endtask

    task automatic sd_close();
        if (open_bank >= 0) begin
            sd_nop(2);
            sd_command(4'b0010, 0, 13'h0400);
            sd_nop(3);
            open_bank = -1;
        end
    endtask

    task automatic sd_open(input int bank, input int row);
        if (open_bank == bank && open_row == row) return;
        sd_close();
        sd_command(4'b0011, 2'(bank), 13'(row));
        sd_nop(5);
        open_bank = bank;
        open_row = row;
    endtask

    task automatic sd_refresh_if_due();
        if (sdram_cycle >= refresh_due_cycle) begin
            sd_close();
            sd_command(4'b0001, 0, 0);
            sd_nop(9);
            refresh_due_cycle += 900;
        end
    endtask

    // Logical word address {buffer, chirp, word} to bank, row and column
    function automatic void map_address(input int address, output int bank, output int row, output int column);
        column = address & 511;
        bank = (address >> 9) & 3;
        row = address >> 11;
    endfunction

    task automatic sd_write(input int address, ref logic [63:0] words[$]);
        int bank, row, column;
        sd_refresh_if_due();
        map_address(address, bank, row, column);
        sd_open(bank, row);
        foreach (words[k]) begin
            @(posedge sclk);
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b0100;
            sdram_ba <= 2'(bank);
            sdram_a <= 13'(column + k);
            dq_drive <= words[k];
            dq_enable <= 1;
        end
        sd_nop(1);
    endtask

    task automatic sd_read(input int address, input int length, ref logic [63:0] words[$]);
        int bank, row, column;
        sd_refresh_if_due();
        map_address(address, bank, row, column);
        sd_open(bank, row);
        words.delete();
        for (int k = 0; k < length + 3; k++) begin
            @(posedge sclk);
            if (k < length) begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b0101;
                sdram_ba <= 2'(bank);
                sdram_a <= 13'(column + k);
            end else begin
                {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b0111;
            end
            @(negedge sclk);
            if (k >= 3) words.push_back(sdram_dq);
        end
    endtask

    // Requests from processing and replay, served one at a time
    typedef struct {
        bit write;
        int address;
        int length;
    } request_t;
    request_t processing_request;
    bit processing_pending = 0, processing_done = 0;
    logic [63:0] processing_words[$];

    initial begin
        sdram_cke = 1;
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = 4'b1111;
        sdram_ba = 0;
        sdram_a = 0;
        sdram_dqm = 0;
        wait (board_rst_n);
        #100_500_000;
        sd_command(4'b0010, 0, 13'h0400);
        sd_nop(3);
        repeat (2) begin
            sd_command(4'b0001, 0, 0);
            sd_nop(9);
        end
        sd_command(4'b0000, 0, 13'h0030);   // burst length 1, sequential, CAS latency 3
        sd_nop(2);
        refresh_due_cycle = sdram_cycle + 900;
        sdram_ready = 1;
        forever begin
            sd_refresh_if_due();
            if (capture_tokens.size() > 0) serve_capture();
            else if (replay_wants()) serve_replay();
            else if (processing_pending) begin
                if (processing_request.write) sd_write(processing_request.address, processing_words);
                else sd_read(processing_request.address, processing_request.length, processing_words);
                processing_pending = 0;
                processing_done = 1;
            end else begin
                sd_nop(1);
            end
        end
    end

    // Capture writer
    int capture_address = 0;
    logic [63:0] burst[$];

    task automatic serve_capture();
        token_t token;
        while (capture_tokens.size() > 0 && capture_tokens[0].kind == 2'b01) begin
            token = capture_tokens.pop_front();
            capture_address = {token.data[2:0], token.data[9:3], 11'b0};
        end
        burst.delete();
        while (capture_tokens.size() > 0 && capture_tokens[0].kind == 2'b00 && burst.size() < 64) begin
            if (burst.size() > 0 && ((capture_address + burst.size()) & 511) == 0) break;
            token = capture_tokens.pop_front();
            burst.push_back(token.data);
        end
        if (burst.size() > 0) begin
            sd_write(capture_address, burst);
            capture_address += burst.size();
        end
        if (capture_tokens.size() > 0 && capture_tokens[0].kind == 2'b10) begin
            int b;
            token = capture_tokens.pop_front();
            b = token.data[3:1];
            if (token.data[0]) input_state[b] = 0;
            else begin
                input_state[b] = 2;
                input_descriptor[b] = token.data;
                input_order[b] = capture_sequence++;
                frames_captured++;
            end
        end
    endtask

    // Processing: the oldest captured input buffer into a free echo buffer
    task automatic processing_access(input bit write, input int address, input int length);
        processing_request = '{write, address, length};
        processing_done = 0;
        processing_pending = 1;
        wait (processing_done);
    endtask

    int newest_complete = -1;

    initial begin
        forever begin
            automatic int input_buffer = -1;
            automatic int echo_buffer = -1;
            #1_000_000;
            if (!processing_enable || !sdram_ready) continue;
            for (int b = 0; b < 2; b++)
                if (input_state[b] == 2 && (input_buffer < 0 || input_order[b] < input_order[input_buffer]))
                    input_buffer = b;
            for (int b = 2; b < 5; b++)
                if (echo_state[b] == 0 && echo_buffer < 0) echo_buffer = b;
            if (input_buffer < 0 || echo_buffer < 0) continue;
            input_state[input_buffer] = 3;
            echo_state[echo_buffer] = 1;
            processing_busy = 1;
            stub_set_globals({registers[8'h0C][15:0], registers[8'h0B]}, registers[8'h09], registers[8'h08],
                             registers[8'h0A]);
            for (int o = 0; o < 8; o++) begin
                automatic int base = 8'h40 + 8 * o;
                stub_set_object(o, {registers[base + 1][23:0], registers[base]}, registers[base + 2],
                                {registers[base + 4][7:0], registers[base + 3]}, registers[base + 5]);
            end
            for (int s = 0; s < 128; s++)
                for (int e = 0; e < 256; e++)
                    stub_set_entry(s, e, 32'(motion_table[{s[6:0], e[7:0]}][35:18]),
                                   32'(motion_table[{s[6:0], e[7:0]}][17:0]));
            begin
                automatic logic [63:0] descriptor = input_descriptor[input_buffer];
                automatic int n = descriptor[15:4];
                automatic int c = descriptor[23:16];
                for (int k = 0; k < c; k++) begin
                    automatic logic [63:0] slot[$];
                    automatic logic [63:0] out[$];
                    automatic int in_address = {input_buffer[2:0], k[6:0], 11'b0};
                    automatic int out_address = {echo_buffer[2:0], k[6:0], 11'b0};
                    automatic int words = 2 + (n + 1) / 2;
                    int saturated;
                    slot.delete();
                    for (int w = 0; w < words; w += 64) begin
                        automatic int length = words - w < 64 ? words - w : 64;
                        processing_access(0, in_address + w, length);
                        foreach (processing_words[j]) slot.push_back(processing_words[j]);
                    end
                    stub_echo_begin(slot[0][47:0], n);
                    for (int j = 0; j < n; j++) begin
                        automatic logic [31:0] sample = j % 2 == 0 ? slot[2 + j / 2][31:0] : slot[2 + j / 2][63:32];
                        stub_echo_input(j, 32'(sample[13:0]), 32'(sample[29:16]));
                    end
                    saturated = stub_echo_run();
                    saturated_samples += saturated;
                    out.push_back(slot[0]);
                    out.push_back(slot[1]);
                    for (int j = 0; j < n; j += 2) begin
                        int i0, q0, i1, q1;
                        stub_echo_output(j, i0, q0);
                        if (j + 1 < n) stub_echo_output(j + 1, i1, q1);
                        else begin
                            i1 = 0;
                            q1 = 0;
                        end
                        out.push_back({16'(q1), 16'(i1), 16'(q0), 16'(i0)});
                    end
                    #(longint'(n) * 320_000);
                    for (int w = 0; w < out.size(); w += 64) begin
                        processing_words.delete();
                        for (int j = w; j < out.size() && j < w + 64; j++) processing_words.push_back(out[j]);
                        processing_access(1, out_address + w, processing_words.size());
                    end
                end
                input_state[input_buffer] = 0;
                echo_number[echo_buffer] = next_frame_number++;
                echo_chirps[echo_buffer] = c;
                echo_samples[echo_buffer] = n;
                for (int b = 2; b < 5; b++)
                    if (echo_state[b] == 2) echo_state[b] = 0;
                echo_state[echo_buffer] = 2;
                frames_processed++;
            end
            processing_busy = 0;
        end
    end

    // Replay reader: the newest complete echo at each ask
    token_t replay_fifo[$];
    int replay_buffer = -1;
    int replay_chirp = 0;
    longint replay_retry_cycle = 0;

    function automatic bit replay_wants();
        if (replay_fifo.size() + 2 + 1201 > 512 + 1201 - 40) return 0;
        if (replay_buffer < 0) return sdram_cycle >= replay_retry_cycle;
        return replay_fifo.size() + 2 + (echo_samples[replay_buffer] + 1) / 2 <= 512;
    endfunction

    task automatic serve_replay();
        if (replay_buffer < 0) begin
            int newest = -1;
            for (int b = 2; b < 5; b++)
                if (echo_state[b] == 2 && (newest < 0 || echo_number[b] > echo_number[newest])) newest = b;
            if (newest < 0) begin
                replay_retry_cycle = sdram_cycle + 100;
                sd_nop(1);
                return;
            end
            echo_state[newest] = 3;
            replay_buffer = newest;
            replay_chirp = 0;
        end
        begin
            automatic logic [63:0] words[$];
            automatic logic [63:0] slot[$];
            logic [63:0] header;
            int n = echo_samples[replay_buffer];
            int total = 2 + (n + 1) / 2;
            int address = {replay_buffer[2:0], replay_chirp[6:0], 11'b0};
            for (int w = 0; w < total; w += 64) begin
                sd_read(address + w, total - w < 64 ? total - w : 64, words);
                foreach (words[j]) slot.push_back(words[j]);
            end
            header = 0;
            header[63:56] = 8'(echo_number[replay_buffer]);
            header[55] = (replay_chirp == echo_chirps[replay_buffer] - 1);
            header[54:48] = 7'(replay_chirp);
            header[43:32] = 12'(n);
            header[31:0] = slot[1][31:0];
            replay_fifo.push_back('{2'b01, header});
            for (int j = 2; j < total; j++) replay_fifo.push_back('{2'b00, slot[j]});
            replay_chirp++;
            if (replay_chirp == echo_chirps[replay_buffer]) begin
                echo_state[replay_buffer] = 2;
                for (int b = 2; b < 5; b++)
                    if (b != replay_buffer && echo_state[b] == 2 && echo_number[b] < echo_number[replay_buffer])
                        echo_state[b] = 0;
                replay_buffer = -1;
            end
        end
    endtask

    // DAC clock, locked to the frame clock, and its quarter-period copy
    logic dac_int = 0;
    initial dac_clk = 0;
    longint fco_last = 0, fco_period = 16_667;
    always @(posedge adc_fco) begin
        if (fco_last > 0) fco_period = $time - fco_last;
        fco_last = $time;
        dac_int = 1;
        fork
            begin
                #(fco_period / 4) dac_clk = 1;
                #(fco_period / 4) dac_int = 0;
                #(fco_period / 4) dac_clk = 0;
            end
        join_none
    end

    // DAC side
    logic dtrig_s1 = 0, dtrig_s2 = 0, dtrig_s3 = 0;
    longint dac_cycle = 0;
    longint dac_gap = 0;
    bit dac_in_frame = 0;
    int dac_frame_tag = -1;
    longint dac_frame_first = 0;
    int dac_latency = 0;
    typedef struct {
        longint offset;
        longint due;
    } pending_t;
    pending_t pending[$];
    int emit_left = 0;
    int emit_index = 0;
    int emit_samples = 0;
    logic [63:0] emit_word;
    logic [13:0] out_i = 0, out_q = 0;

    bit dac_frame_done = 0;

    function automatic bit head_in_frame();
        return !dac_frame_done && replay_fifo.size() > 0 && replay_fifo[0].kind == 2'b01 && dac_frame_tag >= 0 &&
               int'(replay_fifo[0].data[63:56]) == (dac_frame_tag & 255) && dac_in_frame;
    endfunction

    function automatic void drop_chirp();
        if (replay_fifo[0].data[55]) dac_frame_done = 1;
        void'(replay_fifo.pop_front());
        while (replay_fifo.size() > 0 && replay_fifo[0].kind == 2'b00) void'(replay_fifo.pop_front());
    endfunction

    always @(posedge dac_int) begin
        bit trigger;
        dtrig_s3 = dtrig_s2;
        dtrig_s2 = dtrig_s1;
        dtrig_s1 = chirp_trigger;
        trigger = dtrig_s2 && !dtrig_s3;
        dac_cycle++;

        if (trigger) begin
            if (dac_gap >= registers[6]) begin
                dac_in_frame = 1;
                dac_frame_first = dac_cycle;
                dac_latency = registers[7][15:0];
                dac_frame_tag = -1;
                dac_frame_done = 0;
                if (replay_enable && replay_fifo.size() > 0 && replay_fifo[0].kind == 2'b01 &&
                    replay_fifo[0].data[54:48] == 0) begin
                    dac_frame_tag = replay_fifo[0].data[63:56];
                    replay_frame_number = dac_frame_tag;
                    frames_replayed++;
                end
            end
            if (dac_in_frame) pending.push_back('{dac_cycle - dac_frame_first, dac_cycle + dac_latency});
            else skipped_chirps++;
            dac_gap = 0;
        end else begin
            dac_gap++;
            if (dac_in_frame && dac_gap >= registers[6]) begin
                while (head_in_frame()) drop_chirp();
                dac_in_frame = 0;
            end
        end

        if (pending.size() > 0 && pending[0].due <= dac_cycle && emit_left == 0) begin
            automatic pending_t p = pending.pop_front();
            automatic bit matched = 0;
            if (head_in_frame()) begin
                automatic longint stored = replay_fifo[0].data[31:0];
                automatic int n = replay_fifo[0].data[43:32];
                automatic longint difference = p.offset - stored;
                if (2 * (difference < 0 ? -difference : difference) < n) begin
                    if (replay_fifo[0].data[55]) dac_frame_done = 1;
                    void'(replay_fifo.pop_front());
                    emit_left = n;
                    emit_samples = n;
                    emit_index = 0;
                    matched = 1;
                end else if (difference > 0) begin
                    while (head_in_frame() && 2 * (longint'(replay_fifo[0].data[31:0]) - p.offset) < n)
                        drop_chirp();
                end
            end
            if (!matched) skipped_chirps++;
        end

        if (emit_left > 0) begin
            if (emit_index % 2 == 0) emit_word = replay_fifo.pop_front().data;
            out_i = emit_index % 2 == 0 ? emit_word[13:0] : emit_word[45:32];
            out_q = emit_index % 2 == 0 ? emit_word[29:16] : emit_word[61:48];
            emit_index++;
            emit_left--;
        end else begin
            out_i = 0;
            out_q = 0;
        end
        dac_data = out_i;
    end

    always @(negedge dac_int) dac_data = out_q;
endmodule
