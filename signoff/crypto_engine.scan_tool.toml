# Crypto engine scan from ouidah-scan

# Lockup and head latches
[[allow]]
what = "latch"
names = ["ouidah_*"]
reason = "the stitcher's latches, all sg13g2_dllrq_1 named ouidah_*: lockup latches hold shift data between clock trees, head latches (GATE_N on the decompressor clock) feed chains that start on a rising-edge cell, and tail latches end chains on a falling-edge cell; a block may need no lockup latch at all"

# Chain tails
# The top file includes this ahead of the common crossings, because a chain's last cell may be any register.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "chain tails reach the scan_out ports through the compactor; the tester reads them only in test mode, where every chain is on test_clk, and nothing samples them in functional mode"
