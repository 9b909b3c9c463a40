// Four-state run of fpga_top under Icarus: no unknown control output after reset
`timescale 1ps / 1ps

module four_state_tb;

  // Board
  logic osc_clk = 1'b0;
  logic reset_button_n = 1'b0;

  always #20_000 osc_clk = !osc_clk;

  // Pins
  wire  [3:0]  led;
  logic        adc_dco = 1'b0;
  logic        adc_fco = 1'b0;
  logic [3:0]  adc_data = '0;
  wire         adc_spi_csn, adc_spi_sclk, adc_spi_mosi;
  logic        chirp_trigger = 1'b0;
  wire         dac_clk;
  wire  [13:0] dac_data;
  wire         dac_spi_csn, dac_spi_sclk, dac_spi_mosi;
  wire  [1:0]  sdram_clk;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [7:0]  sdram_dqm;
  wire  [63:0] sdram_dq;
  logic        usb_clkout = 1'b0;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n = 1'b1;
  logic        usb_txe_n = 1'b1;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  fpga_top dut (
    .osc_clk(osc_clk), .reset_button_n(reset_button_n), .led(led),
    .adc_dco(adc_dco), .adc_fco(adc_fco), .adc_data(adc_data), .adc_spi_csn(adc_spi_csn),
    .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .chirp_trigger(chirp_trigger),
    .dac_clk(dac_clk), .dac_data(dac_data), .dac_spi_csn(dac_spi_csn), .dac_spi_sclk(dac_spi_sclk),
    .dac_spi_mosi(dac_spi_mosi),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clkout(usb_clkout), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps ERROR %s", $time, message);
  endtask

  // ADC: two-lane output, seven bits a frame on each lane at 420 Mb/s, DCO edges in
  // the middle of each bit and FCO reading 1111000 across the frame. Lanes 0 and 1
  // carry the odd and even bits of I, lanes 2 and 3 those of Q, MSB first.
  localparam int ADC_BIT_PS = 2381;

  int adc_frame = 0;

  initial begin
    logic [13:0] sample_i, sample_q;
    forever begin
      sample_i = 14'(adc_frame * 97);
      sample_q = 14'(3000 - adc_frame * 211);
      for (int b = 0; b < 7; b++) begin
        adc_data = {sample_q[12 - 2 * b], sample_q[13 - 2 * b], sample_i[12 - 2 * b], sample_i[13 - 2 * b]};
        adc_fco = b < 4;
        #(ADC_BIT_PS / 2) adc_dco = !adc_dco;
        #(ADC_BIT_PS - ADC_BIT_PS / 2);
      end
      adc_frame++;
    end
  end

  // Chirp trigger, rising three bits into an ADC frame and held for eight frames
  task automatic trigger_at(input int frame);
    while (adc_frame < frame) @(adc_frame);
    if (adc_frame > frame) fail($sformatf("trigger for ADC frame %0d came too late", frame));
    #(3 * ADC_BIT_PS) chirp_trigger = 1'b1;
    #(8 * 7 * ADC_BIT_PS) chirp_trigger = 1'b0;
  endtask

  // USB FIFO chip in synchronous 245 mode: CLKOUT at 60 MHz, flags and read data
  // 7.15 ns after each rising edge, one byte a transfer each way
  localparam int USB_HALF_PS = 8_333;
  localparam int USB_OUTPUT_PS = 7_150;
  localparam int USB_TIMEOUT_CYCLES = 200_000;

  logic [7:0] to_device [1024];
  logic [7:0] from_device [1024];
  int         to_head = 0, to_tail = 0, from_head = 0, from_tail = 0;
  bit         usb_running = 1'b0;
  logic [7:0] usb_drive_value = '0;
  logic       usb_drive = 1'b0;

  assign usb_data = usb_drive ? usb_drive_value : 8'hzz;

  always #(USB_HALF_PS) usb_clkout = !usb_clkout;

  always @(posedge usb_clkout) begin
    if (usb_running) begin
      if (!usb_rxf_n && !usb_oe_n && !usb_rd_n) to_head++;
      if (!usb_txe_n && !usb_wr_n) begin
        from_device[from_tail % 1024] = usb_data;
        from_tail++;
      end
    end
    #(USB_OUTPUT_PS);
    usb_rxf_n = !(usb_running && to_head != to_tail);
    usb_txe_n = !usb_running;
    usb_drive = usb_running && usb_oe_n === 1'b0;
    usb_drive_value = to_head != to_tail ? to_device[to_head % 1024] : 8'hff;
  end

  always @(usb_oe_n) begin
    if (usb_oe_n !== 1'b0) usb_drive = 1'b0;
    else begin
      #(USB_OUTPUT_PS);
      usb_drive = usb_running && usb_oe_n === 1'b0;
    end
  end

  task automatic send_byte(input logic [7:0] value);
    to_device[to_tail % 1024] = value;
    to_tail++;
  endtask

  task automatic receive_byte(output logic [7:0] value);
    int waited = 0;
    value = 8'hff;
    while (from_head == from_tail && waited < USB_TIMEOUT_CYCLES) begin
      @(posedge usb_clkout);
      waited++;
    end
    if (from_head == from_tail) fail("no answer from the host bridge");
    else begin
      value = from_device[from_head % 1024];
      from_head++;
    end
  endtask

  task automatic send_command(input logic [7:0] opcode, input logic [23:0] address, input logic [31:0] value);
    send_byte(opcode);
    for (int k = 2; k >= 0; k--) send_byte(address[8 * k +: 8]);
    for (int k = 3; k >= 0; k--) send_byte(value[8 * k +: 8]);
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value);
    logic [7:0] status;
    send_command(8'h01, address, value);
    receive_byte(status);
    if (status !== 8'h00) fail($sformatf("write 0x%06h answered status 0x%02h", address, status));
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    logic [7:0] status, data;
    send_command(8'h02, address, 32'd0);
    receive_byte(status);
    for (int k = 3; k >= 0; k--) begin
      receive_byte(data);
      value[8 * k +: 8] = data;
    end
    if (status !== 8'h00) fail($sformatf("read 0x%06h answered status 0x%02h", address, status));
  endtask

  // Motion table entries 0 and 1 of one scatterer, DISP then AMP, in one block write
  task automatic write_table_head(input int scatterer);
    logic [7:0] status;
    send_command(8'h03, 24'h100000 + 24'(512 * scatterer), {16'd4, 16'd0});
    for (int entry = 0; entry < 2; entry++) begin
      logic [31:0] displacement = 32'(1000 * scatterer + 10 * entry);
      logic [31:0] amplitude = 32'(4000 + 500 * scatterer);
      for (int k = 3; k >= 0; k--) send_byte(displacement[8 * k +: 8]);
      for (int k = 3; k >= 0; k--) send_byte(amplitude[8 * k +: 8]);
    end
    receive_byte(status);
    if (status !== 8'h00) fail($sformatf("table write of scatterer %0d answered status 0x%02h", scatterer, status));
  endtask

  // SDRAM: four x16 parts on one bus, seen as one 64-bit part. CAS latency 3 and
  // burst length 1, as the controller's mode register sets them. Read data is valid
  // from tAC (5.4 ns) after the edge before the sampling edge until tOH (3.0 ns)
  // after it, plus the 4.5 ns board return of the top-level testbench, and is
  // driven inverted in between. Storage is folded to 64K words, which changes
  // values but never makes one unknown.
  localparam int SDRAM_ACCESS_PS = 5_400;
  localparam int SDRAM_HOLD_PS = 3_000;
  localparam int SDRAM_RETURN_PS = 4_500;

  logic [63:0] sdram_memory [65536];
  logic [12:0] sdram_row [4];
  logic [2:0]  sdram_read_pending = '0;
  logic [15:0] sdram_read_index [3];
  logic [63:0] sdram_drive_value = '0;
  logic        sdram_drive = 1'b0;

  assign sdram_dq = sdram_drive ? sdram_drive_value : 64'hz;

  initial foreach (sdram_memory[k]) sdram_memory[k] = {4{16'(k)}};

  function automatic logic [15:0] sdram_index(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {bank, row[9:7], row[1:0], column};
  endfunction

  // A READ at edge c is sampled at edge c + 3, so edge c + 2 starts driving it
  always @(posedge sdram_clk[0]) begin
    logic [3:0]  command;
    logic [15:0] index;
    logic        next_beat;
    command = sdram_cs_n === 1'b1 ? 4'b0111 : {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    sdram_read_pending = {sdram_read_pending[1:0], 1'b0};
    sdram_read_index[2] = sdram_read_index[1];
    sdram_read_index[1] = sdram_read_index[0];
    if (sdram_cke === 1'b1)
      case (command)
        4'b0011: sdram_row[sdram_ba] = sdram_a;
        4'b0101: begin
          sdram_read_pending[0] = 1'b1;
          sdram_read_index[0] = sdram_index(sdram_ba, sdram_row[sdram_ba], sdram_a[8:0]);
        end
        4'b0100: begin
          index = sdram_index(sdram_ba, sdram_row[sdram_ba], sdram_a[8:0]);
          for (int b = 0; b < 8; b++)
            if (!sdram_dqm[b]) sdram_memory[index][8 * b +: 8] = sdram_dq[8 * b +: 8];
        end
        default: ;
      endcase
    next_beat = sdram_read_pending[2];
    index = sdram_read_index[2];
    sdram_drive <= #(SDRAM_HOLD_PS + SDRAM_RETURN_PS) next_beat;
    if (next_beat) begin
      sdram_drive_value <= #(SDRAM_HOLD_PS + SDRAM_RETURN_PS) ~sdram_memory[index];
      sdram_drive_value <= #(SDRAM_ACCESS_PS + SDRAM_RETURN_PS) sdram_memory[index];
    end
  end

  // Checks of the control outputs, generated from the committed signal list. Each
  // signal's first unknown value is printed, and its count and last time at the end.
  bit checking = 1'b0;
  int unknown_values = 0;

  `include "four_state_checks.svh"

  longint unknown_count [CHECKED_SIGNALS];
  longint unknown_last [CHECKED_SIGNALS];

  initial foreach (unknown_count[k]) unknown_count[k] = 0;

  task automatic unknown(input int id);
    unknown_values++;
    if (unknown_count[id] == 0)
      $display("%0t ps ERROR unknown value on %s (%s)", $time, signal_names[id], signal_clocks[id]);
    unknown_count[id]++;
    unknown_last[id] = $time;
  endtask

  task automatic report_unknowns();
    foreach (unknown_count[k])
      if (unknown_count[k] != 0)
        $display("unknown on %0d edges, last at %0t ps: %s", unknown_count[k], unknown_last[k], signal_names[k]);
  endtask

  // Stimulus: reset, start-up, settings and tables over USB, then three radar frames
  // of two chirps, which are captured, processed and replayed
  localparam int SAMPLES = 32;
  localparam int CHIRPS = 2;
  localparam int CHIRP_INTERVAL = 64;
  localparam int FRAME_INTERVAL = 1500;
  localparam int FRAMES = 4;

  logic [31:0] value;
  int          first_frame;
  logic [31:0] captured, processed, replayed;

  // Every step above has its own limit, and this one bounds the whole run
  localparam longint RUN_LIMIT_PS = 2_000_000_000;

  initial begin
    #(RUN_LIMIT_PS);
    $display("FAIL four-state run: not finished after %0d us", RUN_LIMIT_PS / 1_000_000);
    $finish;
  end

  initial begin
    checking = 1'b1;
    #2_000_000 reset_button_n = 1'b1;
    #1_000_000 usb_running = 1'b1;

    read_register(24'h00, value);
    if (value !== 32'h4A52) fail($sformatf("ID reads 0x%h", value));

    // Every domain out of reset: the monitor releases adc and dac once PLL_ADC locks
    // and the capture holds its alignment
    for (int polls = 0; polls < 200; polls++) begin
      read_register(24'h02, value);
      if (value[4:0] === 5'd0) break;
      #5_000_000;
    end
    if (value[4:0] !== 5'd0) fail($sformatf("STATUS shows %b in reset after start-up", value[4:0]));
    $display("%0t ps every domain out of reset", $time);

    write_register(24'h03, SAMPLES);
    write_register(24'h04, CHIRPS);
    write_register(24'h05, 4);
    write_register(24'h06, 400);
    write_register(24'h07, 40);
    write_register(24'h08, 17);
    write_register(24'h09, 24'h010000);
    write_register(24'h0A, 8'h01);
    write_register(24'h0B, 32'd0);
    write_register(24'h0C, 32'd0);
    write_register(24'h40, 32'd0);
    write_register(24'h41, 32'd160);
    write_register(24'h42, 32'd0);
    write_register(24'h43, 32'd0);
    write_register(24'h44, 32'd0);
    write_register(24'h45, 32'd0);
    for (int scatterer = 0; scatterer < 16; scatterer++) write_table_head(scatterer);
    write_register(24'h01, 32'd7);
    $display("%0t ps settings and tables written, capture, processing and replay enabled", $time);

    // The SDRAM controller waits 200 us after its reset before the first burst
    while ($time < 300_000_000) #1_000_000;
    first_frame = adc_frame + 100;
    for (int frame = 0; frame < FRAMES; frame++)
      for (int chirp = 0; chirp < CHIRPS; chirp++)
        trigger_at(first_frame + frame * FRAME_INTERVAL + chirp * CHIRP_INTERVAL);
    #100_000_000;

    read_register(24'h10, captured);
    read_register(24'h11, processed);
    read_register(24'h12, replayed);
    $display("%0t ps frames captured %0d, processed %0d, replayed %0d", $time, captured, processed, replayed);
    if (!(captured >= 1 && processed >= 1 && replayed >= 1))
      fail("the stimulus did not reach a replayed frame");

    report_checks();
    report_unknowns();
    if (errors == 0 && unknown_values == 0) $display("PASS four-state run");
    else $display("FAIL four-state run: %0d unknown values, %0d other errors", unknown_values, errors);
    $finish;
  end

endmodule
