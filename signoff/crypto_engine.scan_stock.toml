# Crypto engine scan from the stock flow

# Chain tails
# The top file includes this ahead of the common crossings, because a chain's last cell may be any register.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "chain tails reach the scan_out ports through the compactor; the tester reads them only in test mode, where every chain is on test_clk, and nothing samples them in functional mode"
