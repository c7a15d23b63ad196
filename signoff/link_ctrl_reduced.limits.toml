# Link controller, reduced configuration: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 3000

[timing]
max_delay_ns = 8.6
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

# core ports and phy_tx_data: 40% of their period outside the block

[[timing.port]]
name = "in_valid*"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "in_data*"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "in_last*"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "out_ready*"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "stat_snapshot"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "stat_addr*"
input_pct = [2.0, 40.0]

[[timing.port]]
name = "in_ready*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "out_valid*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "out_data*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "out_last*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "stat_busy"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "stat_data*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "status*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "phy_tx_data*"
output_pct = [0.0, 40.0]
