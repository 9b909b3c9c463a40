// Dual 14-bit ADC in two-lane LVDS output mode
//
// One sample of I and Q per frame at 60 MS/s. Each lane carries seven bits a
// frame at 420 Mb/s, double data rate on the 210 MHz bit clock (DCO). Lane 0
// carries I[13], I[11], ... I[1] and lane 1 I[12], I[10], ... I[0], MSB
// first; lanes 2 and 3 do the same for Q. The frame clock (FCO) reads 1111000
// across a frame, so its rising edge marks the first bit. DCO edges sit in
// the middle of each bit, as the data sheet's output timing diagram for this
// mode shows (DCO shifted 90 degrees from data), so the receiver samples on
// both DCO edges. Frame n carries stimulus sample n, counted from the first
// frame after power-up.
`timescale 1ps/1ps

module adc_serializer #(
    parameter string NAME = "adc"
) (
    output logic       dco,
    output logic       fco,
    output logic [3:0] data,
    input  logic       spi_csn,
    input  logic       spi_sclk,
    input  logic       spi_mosi
);
    import tb_pkg::*;

    localparam real BIT_RATE = 420.0e6;

    // Clock offset and slow walk
    real ppm_offset = 0.0;
    real walk_ppm = 0.0;          // amplitude of a sinusoidal walk
    real walk_period_ps = 1.0e9;

    // Run state
    bit running = 1;
    bit power_on_mode = 1;        // no SPI set-up received since power-up
    int power_cycles = 0;

    // Frame bookkeeping for the trigger source and scoreboard
    longint frame_index = -1;     // frame now on the pins
    real frame_start = 0.0;       // its FCO rising edge, ps
    real bit_time = 1.0e12 / BIT_RATE;

    spi_slave #(.NAME({NAME, " spi"})) spi (.csn(spi_csn), .sclk(spi_sclk), .mosi(spi_mosi));

    always @(spi.frames_since_power_on)
        if (spi.frames_since_power_on > 0) power_on_mode = 0;

    function automatic real current_ppm(input real t);
        return ppm_offset + walk_ppm * $sin(2.0 * 3.14159265358979 * t / walk_period_ps);
    endfunction

    task automatic wait_until(input real t);
        if (t > $realtime) #(t - $realtime);
    endtask

    // Stop and restart the converter clock. After a stop the part has lost
    // its SPI set-up and comes back in its power-on mode.
    task automatic stop();
        running = 0;
    endtask

    task automatic start();
        running = 1;
    endtask

    initial begin
        real t;
        longint n;
        int value_i;
        int value_q;
        logic [13:0] sample_i;
        logic [13:0] sample_q;
        dco = 0;
        fco = 0;
        data = 0;
        n = 0;
        t = 0.0;
        forever begin
            if (!running) begin
                dco = 0;
                fco = 0;
                data = 0;
                tb_note($sformatf("%s: clock stopped after frame %0d", NAME, n - 1));
                wait (running);
                power_cycles++;
                power_on_mode = 1;
                spi.power_cycle();
                t = $realtime;
                tb_note($sformatf("%s: clock restarted in power-on mode", NAME));
            end

            bit_time = 1.0e12 / (BIT_RATE * (1.0 + current_ppm(t) * 1.0e-6));
            tb_stimulus(n, value_i, value_q);
            sample_i = value_i[13:0];
            sample_q = value_q[13:0];

            for (int b = 0; b < 7; b++) begin
                wait_until(t);
                if (b == 0) begin
                    frame_index = n;
                    frame_start = t;
                end
                data[0] = sample_i[13 - 2 * b];
                data[1] = sample_i[12 - 2 * b];
                data[2] = sample_q[13 - 2 * b];
                data[3] = sample_q[12 - 2 * b];
                fco = (b < 4);
                wait_until(t + bit_time / 2.0);
                dco = ~dco;
                t = t + bit_time;
            end
            n++;
        end
    end
endmodule
