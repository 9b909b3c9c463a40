// Scenario fields for the echo core testbenches
import "DPI-C" function int core_tb_load(input string path);
import "DPI-C" function void core_tb_settings(output int gain_shift, output int rate_ratio, output longint t0);
import "DPI-C" function void core_tb_object(input int index, output int enable, output longint r0, output int v,
    output longint theta0, output int f);
import "DPI-C" function longint core_tb_table_entry(input int scatterer, input int entry);
