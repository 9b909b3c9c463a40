// A signal that may change only at rising edges of its clock while that clock runs
`timescale 1ps/1ps

module clock_edge_rules #(
    parameter string NAME = "signal",
    parameter string CLOCK = "clock",
    parameter int WIDTH = 1,
    parameter int REPORTS = 5
) (
    input logic             clk,
    input logic [WIDTH-1:0] watched,
    input bit               enable
);
    import tb_pkg::*;

    longint rises[$];             // the latest rising edges of the clock
    int changes = 0;              // time steps with a change while enabled
    int violations = 0;
    longint first_change = -1, last_change = -1;

    logic [WIDTH-1:0] settled;
    longint pending = -1;

    always @(posedge clk) begin
        rises.push_back($time);
        if (rises.size() > 4) void'(rises.pop_front());
    end

    initial begin
        #1;
        settled = watched;
    end

    always @(watched) begin
        if (pending != $time) begin
            pending = $time;
            fork judge($time); join_none
        end
    end

    // A change and a clock edge in one time step may come in either order, so the step is
    // judged 1 ps later. The clock runs when it rose within the last two of its periods,
    // a period being the time between its last two rising edges.
    task automatic judge(input longint t);
        logic [WIDTH-1:0] earlier = settled;
        longint rise = -1, previous_rise = -1, period, next_rise = -1, nearest;
        string side;
        #1;
        settled = watched;
        if (!enable) return;
        changes++;
        if (first_change < 0) first_change = t;
        last_change = t;
        foreach (rises[k])
            if (rises[k] <= t) begin
                previous_rise = rise;
                rise = rises[k];
            end
        if (rise == t || previous_rise < 0) return;
        period = rise - previous_rise;
        if (t - rise > 2 * period) return;

        violations++;
        if (violations > REPORTS) return;

        // the nearest rising edge may be the next one, waited for up to two periods
        fork
            begin
                @(posedge clk);
                next_rise = $time;
            end
            #(2 * period);
        join_any
        disable fork;
        nearest = next_rise >= 0 && next_rise - t < t - rise ? next_rise : rise;
        side = nearest > t ? "later" : "earlier";
        tb_error($sformatf("%s changed from %b to %b at %0t ps, where %s has no rising edge; the nearest is at %0t ps (%0d ps %s, period %0d ps)",
                           NAME, earlier, settled, t, CLOCK, nearest, nearest > t ? nearest - t : t - nearest, side,
                           period));
    endtask

    function automatic void summary();
        tb_note($sformatf("%s: %0d time steps with a change, %0d of them away from a rising edge of a running %s",
                          NAME, changes, violations, CLOCK));
    endfunction
endmodule
