// Top-level testbench on the fpga_top pins
`timescale 1ps/1ps

// The stand-in and the synthesized netlist show only their pins, so every check
// that follows the design's hierarchy is left out of those builds
`ifdef TB_STUB
`define TB_PINS_ONLY
`endif
`ifdef TB_NETLIST
`define TB_PINS_ONLY
`endif

module tb_top;
    import tb_pkg::*;

    // Board
    logic osc_clk = 0;
    logic reset_button_n = 0;
    always #20_000 osc_clk = ~osc_clk;

    // Pins
    wire [3:0] led;
    wire adc_dco, adc_fco;
    wire [3:0] adc_data;
    wire adc_spi_csn, adc_spi_sclk, adc_spi_mosi;
    wire chirp_trigger;
    wire dac_clk;
    wire [13:0] dac_data;
    wire dac_spi_csn, dac_spi_sclk, dac_spi_mosi;
    wire [1:0] sdram_clk;
    wire sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0] sdram_ba;
    wire [12:0] sdram_a;
    wire [7:0] sdram_dqm;
    wire [63:0] sdram_dq;
    wire usb_clkout;
    wire [7:0] usb_data;
    wire usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire usb_data_driven = usb_data !== 8'hzz;

    // Planted fault at the DAC pins: one data bit stuck high
    logic [13:0] plant_mask = 0;
    wire [13:0] dac_data_seen = dac_data | plant_mask;

    fpga_top dut (
        .osc_clk, .reset_button_n, .led,
        .adc_dco, .adc_fco, .adc_data, .adc_spi_csn, .adc_spi_sclk, .adc_spi_mosi,
        .chirp_trigger,
        .dac_clk, .dac_data, .dac_spi_csn, .dac_spi_sclk, .dac_spi_mosi,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
        .usb_clkout, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
    );

    adc_serializer adc (
        .dco(adc_dco), .fco(adc_fco), .data(adc_data),
        .spi_csn(adc_spi_csn), .spi_sclk(adc_spi_sclk), .spi_mosi(adc_spi_mosi)
    );

    dac_receiver dac (
        .dac_clk, .dac_data(dac_data_seen),
        .spi_csn(dac_spi_csn), .spi_sclk(dac_spi_sclk), .spi_mosi(dac_spi_mosi)
    );

    usb_fifo_host usb (
        .clkout(usb_clkout), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
        .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n),
        .bus_driven(usb_data_driven)
    );

    trigger_source trig (
        .trigger(chirp_trigger), .frame_index(adc.frame_index), .frame_start(adc.frame_start),
        .bit_time(adc.bit_time), .dac_clk
    );

    // Clock trace to the SDRAM parts. Zero unless +SDRAM_CLOCK_DELAY_PS=n asks
    // for a board delay, which is not part of any data sheet.
    longint sdram_clock_delay = 0;
    logic [1:0] sdram_clk_board = 0;
    initial void'($value$plusargs("SDRAM_CLOCK_DELAY_PS=%d", sdram_clock_delay));
    for (genvar k = 0; k < 2; k++) begin : clock_trace
        always @(posedge sdram_clk[k]) begin
            if (sdram_clock_delay > 0) #(sdram_clock_delay);
            sdram_clk_board[k] = 1;
        end
        always @(negedge sdram_clk[k]) begin
            if (sdram_clock_delay > 0) #(sdram_clock_delay);
            sdram_clk_board[k] = 0;
        end
    end

    // Four x16 parts on one address and command bus, two on each clock copy.
    // Only the board net resolves every driver, so it tells the parts when DQ floats.
    wire [3:0] dq_released;
    for (genvar k = 0; k < 4; k++) begin : dq_float
        assign dq_released[k] = sdram_dq[16*k +: 16] === 16'bz;
    end

    sdram_x16 #(.NAME("sdram0")) sdram0 (.clk(sdram_clk_board[0]), .cke(sdram_cke), .cs_n(sdram_cs_n),
        .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm[1:0]), .dq(sdram_dq[15:0]), .dq_released(dq_released[0]));
    sdram_x16 #(.NAME("sdram1")) sdram1 (.clk(sdram_clk_board[0]), .cke(sdram_cke), .cs_n(sdram_cs_n),
        .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm[3:2]), .dq(sdram_dq[31:16]), .dq_released(dq_released[1]));
    sdram_x16 #(.NAME("sdram2")) sdram2 (.clk(sdram_clk_board[1]), .cke(sdram_cke), .cs_n(sdram_cs_n),
        .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm[5:4]), .dq(sdram_dq[47:32]), .dq_released(dq_released[2]));
    sdram_x16 #(.NAME("sdram3")) sdram3 (.clk(sdram_clk_board[1]), .cke(sdram_cke), .cs_n(sdram_cs_n),
        .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
        .dqm(sdram_dqm[7:6]), .dq(sdram_dq[63:48]), .dq_released(dq_released[3]));

`ifndef TB_PINS_ONLY
    // The timestamp enable and the event pulses may change only at a rising edge of their
    // clock while it runs; on only in the clock_edge_changes test
    bit edge_rules_enable = 0;
    clock_edge_rules #(.NAME("capture.timestamp_enable"), .CLOCK("capture.clk")) timestamp_enable_rules (
        .clk(dut.chip.capture.clk), .watched(dut.chip.capture.timestamp_enable), .enable(edge_rules_enable)
    );
    clock_edge_rules #(.NAME("registers.events"), .CLOCK("registers.clk"), .WIDTH(7)) event_rules (
        .clk(dut.chip.registers.clk), .watched(dut.chip.registers.events), .enable(edge_rules_enable)
    );
`endif

    `include "scoreboard.svh"
    `include "measurements.svh"
    `include "tests.svh"
    `include "fault_tests.svh"
    `include "rule_tests.svh"
endmodule
