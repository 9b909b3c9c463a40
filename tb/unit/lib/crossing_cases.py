# Crossing tests, each on both bindings of the cells they use
CASES = [
    dict(name="cdc_fifo_slow_read", top="cdc_fifo_tb",
         files=["rtl/core/cdc_fifo.sv", "tb/unit/lib/cdc_fifo_tb.sv"],
         parameters=dict(WRITE_HALF_PERIOD_PS=3500, READ_HALF_PERIOD_PS=4650)),
    dict(name="cdc_fifo_fast_read", top="cdc_fifo_tb",
         files=["rtl/core/cdc_fifo.sv", "tb/unit/lib/cdc_fifo_tb.sv"],
         parameters=dict(WRITE_HALF_PERIOD_PS=7777, READ_HALF_PERIOD_PS=2500)),
]
CASES += [
    dict(name="cdc_handshake_slow_destination", top="cdc_handshake_tb",
         files=["rtl/core/cdc_handshake.sv", "tb/unit/lib/cdc_handshake_tb.sv"],
         parameters=dict(SOURCE_HALF_PERIOD_PS=3500, DESTINATION_HALF_PERIOD_PS=4650)),
    dict(name="cdc_handshake_fast_destination", top="cdc_handshake_tb",
         files=["rtl/core/cdc_handshake.sv", "tb/unit/lib/cdc_handshake_tb.sv"],
         parameters=dict(SOURCE_HALF_PERIOD_PS=9100, DESTINATION_HALF_PERIOD_PS=2500)),
    dict(name="pulse_sync_fast_to_slow", top="pulse_sync_tb",
         files=["rtl/core/pulse_sync.sv", "tb/unit/lib/pulse_sync_tb.sv"],
         parameters=dict(SOURCE_HALF_PERIOD_PS=2500, DESTINATION_HALF_PERIOD_PS=10000)),
    dict(name="pulse_sync_slow_to_fast", top="pulse_sync_tb",
         files=["rtl/core/pulse_sync.sv", "tb/unit/lib/pulse_sync_tb.sv"],
         parameters=dict(SOURCE_HALF_PERIOD_PS=10000, DESTINATION_HALF_PERIOD_PS=3333)),
]
