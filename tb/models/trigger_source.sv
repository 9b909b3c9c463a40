// Radar chirp trigger, placed on the ADC's own frame grid
//
// A trigger is planned as (ADC frame, slot): it rises at the start of that
// frame plus slot bit times, so it always falls on a data transition, half a
// bit time (1.19 ns) from every DCO edge. A slot whose rising edge would come
// within MARGIN of an internal dac clock edge (a quarter period before each
// dac_clk rising edge at the pins) moves to the next slot, so neither domain
// samples the trigger on an edge. The pulse lasts width frames (WIDTH unless
// a test sets it) and falls at the same phase.
//
// A trigger can also be planned at a time, as the radar keeps its own timing
// whatever the ADC does. It then rises in the first ADC frame that starts
// after that time, or, while the ADC clock is stopped, at that time itself,
// moved in 1 ns steps away from the dac clock edges.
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
        longint time_ps;    // planned in time when not negative
    } plan_t;

    typedef struct {
        longint frame;      // ADC frame on the pins at the rising edge
        int slot;
        longint time_ps;
        bit off_grid;       // fired while the ADC clock was stopped
    } fired_t;

    plan_t plan[$];
    fired_t fired[$];
    int width = WIDTH;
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
        plan.push_back('{frame, slot, -1});
        planned++;
    endfunction

    // Plan a trigger at a time; plans must come in time order
    function automatic void at_time(input longint time_ps, input int slot = 3);
        plan.push_back('{-1, slot, time_ps});
        planned++;
    endfunction

    task automatic pulse(input longint frame, input int slot, input bit off_grid);
        trigger = 1;
        fired.push_back('{frame, slot, $time, off_grid});
        #(real'(width) * 7.0 * bit_time);
        trigger = 0;
    endtask

    initial begin
        trigger = 0;
        forever begin
            plan_t next;
            real t;
            int slot;
            wait (planned > consumed);
            next = plan[0];
            if (next.time_ps >= 0) begin
                bit stopped;
                if (next.time_ps > $time) #(next.time_ps - $time);
                stopped = 1;
                fork
                    begin
                        @(frame_index);
                        stopped = 0;
                    end
                    #(3.0 * 14.0 * bit_time);
                join_any
                disable fork;
                void'(plan.pop_front());
                consumed++;
                if (stopped) begin
                    for (int tries = 0; tries < 20 && near_dac_edge($realtime); tries++) #1_000;
                    pulse(frame_index, next.slot, 1);
                    continue;
                end
                next.frame = frame_index;
            end else begin
                while (frame_index < next.frame) @(frame_index);
                void'(plan.pop_front());
                consumed++;
                if (frame_index > next.frame) begin
                    tb_error($sformatf("trigger planned for frame %0d came too late", next.frame));
                    continue;
                end
            end
            slot = next.slot;
            for (int tries = 0; tries < 7 && near_dac_edge(frame_start + slot * bit_time); tries++)
                slot = (slot + 1) % 7;
            t = frame_start + slot * bit_time;
            if (t > $realtime) #(t - $realtime);
            pulse(next.frame, slot, 0);
        end
    end
endmodule
