# Contract tests of the chip library cells, each run on both bindings
CASES = [
    dict(name="sram_1p_36x1024", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=0, WIDTH=36, DEPTH=1024)),
    dict(name="sram_2p_66x512", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=1, WIDTH=66, DEPTH=512)),
    dict(name="sram_2p_20x5000", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=1, WIDTH=20, DEPTH=5000)),
    dict(name="sram_2p_64x128_output_register", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=1, WIDTH=64, DEPTH=128, OUTPUT_REGISTER=1)),
    dict(name="sram_2p_20x5000_output_register", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=1, WIDTH=20, DEPTH=5000, OUTPUT_REGISTER=1)),
    # one DP16KD in its x18 shape, which takes its byte enables from the address
    dict(name="sram_2p_18x1024", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=1, WIDTH=18, DEPTH=1024)),
    dict(name="sram_dual_36x4096", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=2, WIDTH=36, DEPTH=4096)),
    dict(name="sram_dual_66x512", top="sram_tb", files=["tb/unit/lib/sram_tb.sv"],
         parameters=dict(KIND=2, WIDTH=66, DEPTH=512)),
]
CASES += [
    dict(name="delay_memory", top="delay_memory_tb", files=["tb/unit/lib/delay_memory_tb.sv"]),
    dict(name="quarter_sine_rom", top="quarter_sine_rom_tb",
         files=["tb/unit/lib/quarter_sine_rom_tb.sv"]),
    dict(name="sync_2", top="sync_tb", files=["tb/unit/lib/sync_tb.sv"], parameters=dict(STAGES=2)),
    dict(name="sync_3", top="sync_tb", files=["tb/unit/lib/sync_tb.sv"], parameters=dict(STAGES=3)),
    dict(name="icg", top="clock_gate_tb", files=["tb/unit/lib/clock_gate_tb.sv"],
         parameters=dict(RATIO=0)),
] + [
    dict(name=f"clock_divider_{ratio}", top="clock_gate_tb", files=["tb/unit/lib/clock_gate_tb.sv"],
         parameters=dict(RATIO=ratio))
    for ratio in (1, 2, 3, 8)
]
CASES += [
    dict(name="pll_adc", top="pll_tb", files=["tb/unit/lib/pll_tb.sv"],
         parameters=dict(REFERENCE_PERIOD_PS=4762, REFERENCE_DIVIDER=7, FEEDBACK_DIVIDER=2,
                         OUTPUT_DIVIDER_0=7, OUTPUT_DIVIDER_1=7, OUTPUT_DIVIDER_2=7,
                         OUTPUT_DIVIDER_3=7, OUTPUT_PHASE_1=14)),
    dict(name="pll_sys", top="pll_tb", files=["tb/unit/lib/pll_tb.sv"],
         parameters=dict(REFERENCE_PERIOD_PS=40000, REFERENCE_DIVIDER=1, FEEDBACK_DIVIDER=2,
                         OUTPUT_DIVIDER_0=8, OUTPUT_DIVIDER_1=3, OUTPUT_DIVIDER_2=3,
                         OUTPUT_DIVIDER_3=8, OUTPUT_PHASE_1=0, OUTPUT_PHASE_2=12)),
    dict(name="pll_fallback", top="pll_tb", files=["tb/unit/lib/pll_tb.sv"],
         parameters=dict(REFERENCE_PERIOD_PS=40000, REFERENCE_DIVIDER=5, FEEDBACK_DIVIDER=12,
                         OUTPUT_DIVIDER_0=10, OUTPUT_DIVIDER_1=10, OUTPUT_DIVIDER_2=10,
                         OUTPUT_DIVIDER_3=10, OUTPUT_PHASE_1=20)),
    dict(name="pll_adc_no_lock_time", top="pll_tb", files=["tb/unit/lib/pll_tb.sv"],
         parameters=dict(REFERENCE_PERIOD_PS=4762, REFERENCE_DIVIDER=7, FEEDBACK_DIVIDER=2,
                         OUTPUT_DIVIDER_0=7, OUTPUT_DIVIDER_1=7, OUTPUT_DIVIDER_2=7,
                         OUTPUT_DIVIDER_3=7, OUTPUT_PHASE_1=14, LOCK_TIME_NS=0)),
]
CASES += [
    dict(name="clock_mux", top="clock_mux_tb", files=["tb/unit/lib/clock_mux_tb.sv"]),
]
CASES += [
    dict(name="lvds_rx7", top="lvds_rx7_tb", files=["tb/unit/lib/lvds_rx7_tb.sv"]),
]
CASES += [
    dict(name="ddr_out", top="ddr_out_tb", files=["tb/unit/lib/ddr_out_tb.sv"]),
]
CASES += [
    dict(name="pads", top="pads_tb", files=["tb/unit/lib/pads_tb.sv"]),
]
