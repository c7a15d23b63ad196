# Crypto engine scan from ouidah-scan

# Lockup and head latches
[[allow]]
what = "latch"
names = ["ouidah_lockup_*", "ouidah_head_*"]
reason = "the stitcher's lockup latches hold shift data between clock trees, and its head latches (GATE_N on the decompressor clock) feed chains that start on a rising-edge cell; both are sg13g2_dllrq_1"

# Chain tails
# The top file includes this ahead of the common crossings, because a chain's last cell may be any register.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "chain tails reach the scan_out ports through the compactor; the tester reads them only in test mode, where every chain is on test_clk, and nothing samples them in functional mode"
