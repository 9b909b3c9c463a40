// Host path testbench: FIFO chip model, host_bridge, both crossings and register_file
`timescale 1ns / 1ps

module tb_host;

  // Clocks
  logic usb_clk = 0, core_clk = 0;
  always #8.333 usb_clk = !usb_clk;
  always #10.0 core_clk = !core_clk;

  logic usb_rst_n = 0, core_rst_n = 0;

  // FIFO chip pins
  wire  [7:0] usb_data;
  logic       usb_rxf_n = 1, usb_txe_n = 1;
  logic       usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [7:0] chip_drive;
  logic       chip_drives = 0;

  assign usb_data = chip_drives ? chip_drive : 'z;

  // Bridge and crossings
  logic        command_valid, command_ready, response_valid, response_pop;
  logic [57:0] command_data;
  logic [39:0] response_data;
  logic        core_command_valid, core_command_pop, core_response_valid, core_response_ready;
  logic [57:0] core_command_data;
  logic [39:0] core_response_data;

  host_bridge bridge (
    .clk(usb_clk), .rst_n(usb_rst_n),
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .command_valid, .command_data, .command_ready,
    .response_valid, .response_data, .response_pop
  );

  cdc_fifo #(.WIDTH(58), .ADDRESS_BITS(4)) command_fifo (
    .write_clk(usb_clk), .write_rst_n(usb_rst_n), .write_valid(command_valid),
    .write_data(command_data), .write_ready(command_ready), .write_free(),
    .read_clk(core_clk), .read_rst_n(core_rst_n), .read_enable(core_command_pop),
    .read_valid(core_command_valid), .read_data(core_command_data), .read_level()
  );

  cdc_fifo #(.WIDTH(40), .ADDRESS_BITS(4)) response_fifo (
    .write_clk(core_clk), .write_rst_n(core_rst_n), .write_valid(core_response_valid),
    .write_data(core_response_data), .write_ready(core_response_ready), .write_free(),
    .read_clk(usb_clk), .read_rst_n(usb_rst_n), .read_enable(response_pop),
    .read_valid(response_valid), .read_data(response_data), .read_level()
  );

  // Register file with a motion table memory behind it
  logic [4:0]  domain_in_reset = '0;
  logic        sequencer_idle = 1;
  logic [6:0]  events = '0;
  logic [47:0] timestamp = 48'h1234_5678_9ABC;
  logic        table_write, table_read;
  logic [14:0] table_address;
  logic [35:0] table_write_data, table_read_data, motion_table [32768];
  logic        capture_enable, processing_enable, replay_enable;
  logic [3:0]  domain_reset_toggle;
  logic [11:0] samples_per_chirp;
  logic        adc_spi_csn, adc_spi_sclk, adc_spi_mosi, dac_spi_csn, dac_spi_sclk, dac_spi_mosi;

  // SPI receivers: mode 0, the bit on MOSI is taken at each rising SCLK while CS# is low
  logic [31:0] adc_spi_word, dac_spi_word;
  int          adc_spi_bits = 0, dac_spi_bits = 0;

  always @(posedge adc_spi_sclk)
    if (!adc_spi_csn) begin
      adc_spi_word <= {adc_spi_word[30:0], adc_spi_mosi};
      adc_spi_bits <= adc_spi_bits + 1;
    end

  always @(posedge dac_spi_sclk)
    if (!dac_spi_csn) begin
      dac_spi_word <= {dac_spi_word[30:0], dac_spi_mosi};
      dac_spi_bits <= dac_spi_bits + 1;
    end

  register_file registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .command_valid(core_command_valid), .command_data(core_command_data),
    .command_pop(core_command_pop),
    .response_valid(core_response_valid), .response_data(core_response_data),
    .response_ready(core_response_ready),
    .domain_in_reset, .processing_busy(1'b0), .sequencer_idle,
    .capture_enable, .processing_enable, .replay_enable, .samples_per_chirp,
    .chirps_per_frame(), .capture_offset(), .frame_gap(), .replay_latency(), .gain_shift(),
    .rate_ratio(), .object_enable(), .t0(), .r0(), .v(), .theta0(), .f(),
    .domain_reset_toggle, .events, .skipped_chirps_added(8'd0), .replay_frame(16'h00AB), .timestamp,
    .adc_spi_csn, .adc_spi_sclk, .adc_spi_mosi, .dac_spi_csn, .dac_spi_sclk, .dac_spi_mosi,
    .table_write, .table_read, .table_address, .table_write_data, .table_read_data
  );

  always_ff @(posedge core_clk) begin
    if (table_write) motion_table[table_address] <= table_write_data;
    if (table_read) table_read_data <= motion_table[table_address];
  end

  int errors = 0;

  // FIFO chip model: a byte moves at a rising edge where RD# (WR#) and RXF# (TXE#) are low
  logic [7:0]  to_device [$], from_device [$];
  int          room_pattern = 0;
  int          cycle = 0;

  always @(posedge usb_clk) begin
    cycle <= cycle + 1;
    if (!usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) from_device.push_back(usb_data);
    if (usb_rst_n && !usb_oe_n && !usb_wr_n) begin
      $display("ERROR: OE# and WR# low together");
      errors++;
    end
    #1;
    usb_rxf_n   <= to_device.size() == 0;
    chip_drives <= !usb_oe_n;
    chip_drive  <= to_device.size() != 0 ? to_device[0] : 8'hXX;
    usb_txe_n   <= room_pattern != 0 && (cycle % room_pattern) < room_pattern / 2;
  end

  // Contention check: the bridge drives only while OE# is high
  always @(posedge usb_clk)
    if (chip_drives && bridge.drive_on_pin === 1'b1) begin
      $display("ERROR: bus driven from both sides");
      errors++;
    end

  // Host operations

  task automatic send_command(input logic [7:0] opcode, input logic [23:0] address,
                              input logic [31:0] data);
    logic [63:0] command;
    command = {opcode, address, data};
    for (int i = 7; i >= 0; i--) to_device.push_back(command[8 * i +: 8]);
  endtask

  task automatic send_word(input logic [31:0] word);
    for (int i = 3; i >= 0; i--) to_device.push_back(word[8 * i +: 8]);
  endtask

  task automatic take_bytes(input int count, output logic [39:0] data);
    int waited = 0;
    while (from_device.size() < count && waited < 20000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (from_device.size() < count) begin
      $display("ERROR: timed out waiting for %0d response bytes", count);
      errors++;
    end
    data = '0;
    for (int i = 0; i < count; i++)
      data = {data[31:0], from_device.size() != 0 ? from_device.pop_front() : 8'hEE};
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] value,
                                input logic [7:0] expected);
    logic [39:0] reply;
    send_command(8'h01, address, value);
    take_bytes(1, reply);
    if (reply[7:0] !== expected) begin
      $display("ERROR: write 0x%06x = 0x%08x: status 0x%02x, expected 0x%02x", address, value,
               reply[7:0], expected);
      errors++;
    end
  endtask

  task automatic read_register(input logic [23:0] address, input logic [7:0] expected_status,
                               input logic [31:0] expected_value);
    logic [39:0] reply;
    send_command(8'h02, address, 32'd0);
    take_bytes(5, reply);
    if (reply !== {expected_status, expected_value}) begin
      $display("ERROR: read 0x%06x: status 0x%02x value 0x%08x, expected 0x%02x 0x%08x", address,
               reply[39:32], reply[31:0], expected_status, expected_value);
      errors++;
    end
  endtask

  task automatic block_write(input logic [23:0] address, input int count, input logic [31:0] first,
                             input logic [7:0] expected);
    logic [39:0] reply;
    send_command(8'h03, address, {count[15:0], 16'd0});
    for (int i = 0; i < count; i++) send_word(first + i);
    take_bytes(1, reply);
    if (reply[7:0] !== expected) begin
      $display("ERROR: block write at 0x%06x: status 0x%02x, expected 0x%02x", address, reply[7:0],
               expected);
      errors++;
    end
  endtask

  initial begin
    logic [39:0] reply;

    repeat (5) @(posedge core_clk);
    core_rst_n = 1;
    @(posedge usb_clk);
    usb_rst_n = 1;

    // Plain registers
    read_register(24'h000000, 8'h00, 32'h4A52);
    read_register(24'h000003, 8'h00, 2400);
    write_register(24'h000003, 1200, 8'h00);
    read_register(24'h000003, 8'h00, 1200);
    write_register(24'h000003, 2401, 8'h05);
    write_register(24'h000003, 0, 8'h05);
    read_register(24'h000003, 8'h00, 1200);
    write_register(24'h000008, 64, 8'h05);
    write_register(24'h000000, 1, 8'h04);
    read_register(24'h00000E, 8'h04, 0);
    write_register(24'h000043 + 8 * 5, 32'hCAFE_F00D, 8'h00);
    read_register(24'h000043 + 8 * 5, 8'h00, 32'hCAFE_F00D);
    write_register(24'h000046, 1, 8'h04);
    read_register(24'h000018, 8'h00, 32'h00AB);
    read_register(24'h000019, 8'h00, 32'h5678_9ABC);
    read_register(24'h00001A, 8'h00, 32'h1234);

    // Unknown opcode, then a normal command right after it
    send_command(8'h07, 24'd0, 32'd0);
    take_bytes(1, reply);
    if (reply[7:0] !== 8'h01) begin
      $display("ERROR: unknown opcode answered 0x%02x", reply[7:0]);
      errors++;
    end
    read_register(24'h000000, 8'h00, 32'h4A52);

    // Counters
    @(posedge core_clk) events <= 7'b100_0001;
    @(posedge core_clk) events <= 7'b000_0001;
    @(posedge core_clk) events <= '0;
    read_register(24'h000010, 8'h00, 2);
    read_register(24'h000016, 8'h00, 1);

    // Domain reset requests toggle their bit
    write_register(24'h00000D, 32'h5, 8'h00);
    if (domain_reset_toggle !== 4'b0101) begin
      $display("ERROR: DOMAIN_RESET toggles %b", domain_reset_toggle);
      errors++;
    end
    write_register(24'h00000D, 32'h10, 8'h05);

    // Motion tables: DISP then AMP, read back both halves, with the host pausing the FIFO
    room_pattern = 7;
    write_register(24'h100000 + 512 * 3 + 2 * 9, 32'h0002_1234, 8'h00);
    write_register(24'h100000 + 512 * 3 + 2 * 9 + 1, 32'h0001_5678, 8'h00);
    read_register(24'h100000 + 512 * 3 + 2 * 9, 8'h00, 32'h0002_1234);
    read_register(24'h100000 + 512 * 3 + 2 * 9 + 1, 8'h00, 32'h0001_5678);

    // Block write of a table, two entries
    block_write(24'h100000 + 512 * 127 + 2 * 255 - 2, 4, 32'h11, 8'h00);
    read_register(24'h100000 + 512 * 127 + 2 * 255, 8'h00, 32'h13);
    read_register(24'h100000 + 512 * 127 + 2 * 255 + 1, 8'h00, 32'h14);
    room_pattern = 0;

    // Table refused while processing runs, in reset, or while the sequencer is busy
    write_register(24'h000001, 32'h2, 8'h00);
    write_register(24'h100001, 32'h1, 8'h02);
    block_write(24'h100010, 3, 32'h1, 8'h02);
    write_register(24'h000001, 32'h0, 8'h00);
    sequencer_idle = 0;
    read_register(24'h100001, 8'h02, 0);
    sequencer_idle = 1;
    domain_in_reset = 5'b00001;
    write_register(24'h100001, 32'h1, 8'h03);
    read_register(24'h000002, 8'h00, 32'h1);
    domain_in_reset = '0;
    read_register(24'h100000 + 512 * 3 + 2 * 9 + 1, 8'h00, 32'h0001_5678);

    // Set-up words: two back to back on the DAC port, one on the ADC port
    write_register(24'h00001D, 32'h00_1234, 8'h00);
    write_register(24'h00001D, 32'h80_0005, 8'h00);
    write_register(24'h00001C, 32'hA5_5A3C, 8'h00);
    write_register(24'h00001C, 32'h100_0000, 8'h05);
    wait (adc_spi_csn && dac_spi_csn);
    #1000;
    if (dac_spi_bits != 48 || dac_spi_word[23:0] !== 24'h80_0005 || adc_spi_bits != 24 ||
        adc_spi_word[23:0] !== 24'hA5_5A3C) begin
      $display("ERROR: set-up ports sent %0d bits ending 0x%06x and %0d bits 0x%06x", dac_spi_bits,
               dac_spi_word[23:0], adc_spi_bits, adc_spi_word[23:0]);
      errors++;
    end

    // A block write of zero words
    send_command(8'h03, 24'h000003, 32'd0);
    take_bytes(1, reply);
    if (reply[7:0] !== 8'h05) begin
      $display("ERROR: empty block answered 0x%02x", reply[7:0]);
      errors++;
    end

    // A usb reset in the middle of a command drops it, and the next command works
    to_device.push_back(8'h01);
    to_device.push_back(8'h00);
    to_device.push_back(8'h00);
    repeat (40) @(posedge usb_clk);
    usb_rst_n = 0;
    repeat (3) @(posedge usb_clk);
    usb_rst_n = 1;
    read_register(24'h000003, 8'h00, 1200);

    if (from_device.size() != 0) begin $display("ERROR: %0d stray bytes from the bridge", from_device.size()); errors++; end
    if (errors == 0) $display("check-host: PASS");
    else $display("check-host: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("check-host: FAIL, timed out");
    $finish;
  end

endmodule
