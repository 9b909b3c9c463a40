// SPI mode 0 slave that records each chip-select frame
`timescale 1ps/1ps

module spi_slave #(
    parameter string NAME = "spi"
) (
    input logic csn,
    input logic sclk,
    input logic mosi
);
    // Set-up port of the converter: a 16-bit instruction (read flag, two
    // length bits, 13-bit address) then data bytes, MSB first, sampled on
    // the rising SCLK edge while CSN is low. The DUT has no readback pin, so
    // reads are only recorded.
    typedef struct {
        longint time_ps;
        int bits;
        logic [63:0] value;
    } frame_t;
    frame_t frames[$];
    int bit_count = 0;
    logic [63:0] shift = 0;
    longint frames_since_power_on = 0;

    always @(posedge sclk) begin
        if (!csn) begin
            shift = {shift[62:0], mosi};
            bit_count++;
        end
    end

    always @(negedge csn) begin
        bit_count = 0;
        shift = 0;
    end

    always @(posedge csn) begin
        if (bit_count > 0) begin
            frames.push_back('{$time, bit_count, shift});
            frames_since_power_on++;
            $display("%0t ps %s: frame of %0d bits, %h", $time, NAME, bit_count, shift);
        end
    end

    function automatic void power_cycle();
        frames_since_power_on = 0;
    endfunction
endmodule
