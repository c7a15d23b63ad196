# Crypto engine, full size: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]
max_delay_ns = 10.0
max_fanout = 8

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]
period_ns = 20.0

[[timing.port]]
name = "*"
input_pct = [2.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
