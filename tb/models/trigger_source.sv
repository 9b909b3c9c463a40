// Radar chirp trigger, placed on the ADC's own frame grid
//
// A trigger is planned as (ADC frame, slot): it rises at the start of that
// frame plus slot bit times, so it always falls on a data transition, half a
// bit time (1.19 ns) from every DCO edge. A slot whose rising edge would come
// within MARGIN of an internal dac clock edge (a quarter period before each
// dac_clk rising edge at the pins) moves to the next slot, so neither domain
// samples the trigger on an edge. The pulse lasts WIDTH frames and falls at
// the same phase.
`timescale 1ps/1ps

module trigger_source #(
    parameter longint MARGIN = 500,
    parameter int WIDTH = 8
) (
    output logic   trigger,
    input  longint frame_index,
    input  real    frame_start,
    input  real    bit_time,
    input  logic   dac_clk
);
    import tb_pkg::*;

    typedef struct {
        longint frame;
        int slot;
    } plan_t;

    typedef struct {
        longint frame;      // ADC frame on the pins at the rising edge
        int slot;
        longint time_ps;
    } fired_t;

    plan_t plan[$];
    fired_t fired[$];
    int planned = 0;       // counts kept apart from the queues so that wait() can sense them
    int consumed = 0;

    longint dac_rise = -1;
    longint dac_period = 16_667;
    always @(posedge dac_clk) begin
        if (dac_rise >= 0) dac_period = $time - dac_rise;
        dac_rise = $time;
    end

    function automatic bit near_dac_edge(input real t);
        longint clock_edge;
        if (dac_rise < 0) return 0;
        clock_edge = dac_rise - dac_period / 4;
        while (real'(clock_edge) > t + dac_period) clock_edge -= dac_period;
        while (real'(clock_edge) < t - dac_period) clock_edge += dac_period;
        for (int k = -1; k <= 2; k++) begin
            real distance = real'(clock_edge + k * dac_period) - t;
            if (distance < 0) distance = -distance;
            if (distance < MARGIN) return 1;
        end
        return 0;
    endfunction

    // Plan a trigger; plans must come in frame order
    function automatic void at(input longint frame, input int slot = 3);
        plan.push_back('{frame, slot});
        planned++;
    endfunction

    initial begin
        trigger = 0;
        forever begin
            plan_t next;
            real t;
            int slot;
            wait (planned > consumed);
            next = plan[0];
            while (frame_index < next.frame) @(frame_index);
            void'(plan.pop_front());
            consumed++;
            if (frame_index > next.frame) begin
                tb_error($sformatf("trigger planned for frame %0d came too late", next.frame));
                continue;
            end
            slot = next.slot;
            for (int tries = 0; tries < 7 && near_dac_edge(frame_start + slot * bit_time); tries++)
                slot = (slot + 1) % 7;
            t = frame_start + slot * bit_time;
            if (t > $realtime) #(t - $realtime);
            trigger = 1;
            fired.push_back('{next.frame, slot, $time});
            #(real'(WIDTH) * 7.0 * bit_time);
            trigger = 0;
        end
    end
endmodule
