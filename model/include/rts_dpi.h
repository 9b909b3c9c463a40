// Model calls from SystemVerilog, as Verilator declares them
#pragma once

#ifdef __cplusplus
extern "C" {
#endif

int rts_dpi_load_scenario(const char* path);
void rts_dpi_kinematics(long long timestamp, int scatterer, int* delay, int* fraction, int* phase0, int* step,
                        int* weight);
void rts_dpi_echo_begin(long long timestamp, int samples);
void rts_dpi_echo_input(int index, int i, int q);
int rts_dpi_echo_run(void);
void rts_dpi_echo_output(int index, int* i, int* q);

#ifdef __cplusplus
}
#endif
