// Interleaved I/Q LVDS DAC input: I on the rising and Q on the falling edge of dac_clk
//
// Words are 14-bit two's complement once the part is set up over SPI. The
// setup and hold figures (1.0 ns each) are assumed, not taken from a data
// sheet. The FPGA forwards dac_clk a quarter period after its own clock, so
// data should change half-way between dac_clk edges. The testbench uses that
// to place the DUT's internal dac edges a quarter period before each
// dac_clk rising edge, and the check below holds it to that.
`timescale 1ps/1ps

module dac_receiver #(
    parameter string NAME = "dac"
) (
    input logic        dac_clk,
    input logic [13:0] dac_data,
    input logic        spi_csn,
    input logic        spi_sclk,
    input logic        spi_mosi
);
    import tb_pkg::*;

    localparam longint T_SETUP = 1_000;
    localparam longint T_HOLD = 1_000;
    localparam longint PHASE_TOLERANCE = 400;

    typedef struct packed {
        longint cycle;
        longint time_ps;       // dac_clk rising edge that took I
        logic [13:0] i;
        logic [13:0] q;
    } record_t;
    record_t records[$];
    bit record_enable = 0;

    longint cycle = 0;
    longint last_rise = -1;
    longint period = 16_667;
    longint last_edge = -1_000_000;
    longint last_change = -1_000_000;
    logic [13:0] held_i;
    bit check_phase = 1;
    int timing_errors = 0;
    int warm_up = 8;          // edges before the checks start
    bit checks_enabled = 1;

    spi_slave #(.NAME({NAME, " spi"})) spi (.csn(spi_csn), .sclk(spi_sclk), .mosi(spi_mosi));

    function automatic void timing_error(input string message);
        if (warm_up > 0 || !checks_enabled) return;
        timing_errors++;
        if (timing_errors <= 5) tb_error({NAME, ": ", message});
    endfunction

    always @(dac_data) begin
        automatic longint now = $time;
        if (now - last_edge < T_HOLD && last_rise >= 0)
            timing_error($sformatf("hold violated, data changed %0d ps after a dac_clk edge", now - last_edge));
        if (check_phase && last_rise >= 0 && period > 0) begin
            automatic longint quarter = period / 4;
            automatic longint phase = (now - last_rise) % (period / 2);
            if (phase < quarter - PHASE_TOLERANCE || phase > quarter + PHASE_TOLERANCE)
                timing_error($sformatf("data changed %0d ps into a half period, expected %0d", phase, quarter));
        end
        last_change = now;
    end

    always @(posedge dac_clk) begin
        automatic longint now = $time;
        if (now - last_change < T_SETUP && last_rise >= 0)
            timing_error($sformatf("setup violated, data changed %0d ps before dac_clk rose", now - last_change));
        if (last_rise >= 0) period = now - last_rise;
        if (warm_up > 0) warm_up--;
        last_rise = now;
        last_edge = now;
        held_i = dac_data;
    end

    always @(negedge dac_clk) begin
        automatic longint now = $time;
        if (now - last_change < T_SETUP)
            timing_error($sformatf("setup violated, data changed %0d ps before dac_clk fell", now - last_change));
        last_edge = now;
        if (record_enable) records.push_back('{cycle, last_rise, held_i, dac_data});
        cycle++;
    end

endmodule
