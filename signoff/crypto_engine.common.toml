# Crypto engine checks shared by both configurations

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Modes from the one SDC
[[mode]]
name = "func"
sdc = ["blocks/crypto_engine/sdc/crypto_engine.sdc"]
vars = { SDC_MODE = "func" }
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["blocks/crypto_engine/sdc/crypto_engine.sdc"]
vars = { SDC_MODE = "shift" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# Scan as added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_rst_n = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and hold cells are added after synthesis; the scan ports stand in the RTL and are rewired by stitching"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func"]
reason = "each domain reset port is released by its own two-flop synchronizer in that domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_sync", "u_host_reset.reset_sync"]
modes = ["func"]
reason = "the two domain resets, joined, clear the pipeline reset synchronizers of both domains, which release the FIFOs and the handshakes in their own domain"

[[crossing]]
scheme = "other"
from = ["scan_rst_n"]
to = ["u_decompressor.ring"]
reason = "the test reset clears the decompressor ring directly; the tester pulses it before each scan load and releases it between test_clk edges, and in functional mode the ring feeds only scan inputs, which scan_en deselects"

[[crossing]]
scheme = "synchroniser"
from = ["entropy_in"]
reason = "the entropy source's bit, asynchronous to every clock, into the two-flop synchronizer beside the blockage"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray", "*.wr_bin[$fifo_top]", "*.rd_bin[$fifo_top]"]
reason = "FIFO pointers in Gray code into two-flop synchronizers; the top bit of a Gray pointer equals that of its binary count, and synthesis keeps either register"

[[crossing]]
scheme = "synchroniser"
from = ["*start_toggle*", "*done_toggle*"]
reason = "start and done toggles, each changed again only after the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO slots, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"

[[crossing]]
scheme = "other"
from = ["u_key_store.*", "u_host_regs.*config_q", "u_host_regs.aad_bytes", "u_host_regs.text_bytes", "u_host_regs.*decrypt*", "u_core.tag"]
reason = "quasi-static key, IV, length, direction and tag registers, written only while the other domain does not read them; the synchronized start and done toggles order each write before its use"
