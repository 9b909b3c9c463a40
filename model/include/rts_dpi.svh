// Model calls from SystemVerilog
import "DPI-C" function int  rts_dpi_load_scenario(input string path);
import "DPI-C" function void rts_dpi_kinematics(input longint timestamp, input int scatterer,
    output int delay, output int fraction, output int phase0, output int step, output int weight);
import "DPI-C" function void rts_dpi_echo_begin(input longint timestamp, input int samples);
import "DPI-C" function void rts_dpi_echo_input(input int index, input int i, input int q);
import "DPI-C" function int  rts_dpi_echo_run();
import "DPI-C" function void rts_dpi_echo_output(input int index, output int i, output int q);
