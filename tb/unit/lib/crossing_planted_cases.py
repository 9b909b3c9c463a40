# Planted faults in the crossings: every run here must fail
CASES = [
    dict(name="cdc_fifo_side_reset", top="cdc_fifo_tb",
         files=["tests/cases/lib/cdc_fifo_side_reset.sv", "tb/unit/lib/cdc_fifo_tb.sv"],
         bindings=["chip"]),
    dict(name="cdc_handshake_no_wait", top="cdc_handshake_tb",
         files=["tests/cases/lib/cdc_handshake_no_wait.sv", "tb/unit/lib/cdc_handshake_tb.sv"],
         bindings=["chip"]),
]
