# Link controller checks shared by both configurations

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
sdc = ["blocks/link_ctrl/sdc/link_ctrl.sdc"]
vars = { SDC_MODE = "func" }
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["blocks/link_ctrl/sdc/link_ctrl.sdc"]
vars = { SDC_MODE = "shift" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan as added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_rst_n = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and hold cells are added after synthesis; the scan ports stand in the RTL and are rewired by stitching"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each domain reset port is released by its own two-flop synchronizer in that domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_sync", "u_tx_reset.reset_sync", "u_rx_reset.reset_sync"]
modes = ["func"]
reason = "the three domain resets, joined, clear the tx and rx link reset synchronizers, which release the link state in their own domain"

[[crossing]]
scheme = "reset"
from = ["*.u_tx.train_state"]
modes = ["func"]
reason = "the link-up flag, decoded from the training state, clears the core and rx lane reset synchronizers, which release the lane state in their own domain"

[[crossing]]
scheme = "other"
from = ["scan_rst_n"]
to = ["u_decompressor.ring"]
reason = "the test reset clears the decompressor ring directly; the tester pulses it before each scan load and releases it between test_clk edges, and in functional mode the ring feeds only scan inputs, which scan_en deselects"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray", "*.u_ack_to_tx.*_bin[2]", "*.u_dllp_to_core.*_bin[2]", "*.u_core_to_tx.*_bin[$fifo_top]", "*.u_frames_to_core.*_bin[$fifo_top]"]
reason = "FIFO pointers in Gray code into two-flop synchronizers; the top bit of a Gray pointer equals that of its binary count, and synthesis keeps either register"

[[crossing]]
scheme = "synchroniser"
from = ["snap_request"]
reason = "statistics snapshot request, a level that falls only after both answers are back"

[[crossing]]
scheme = "synchroniser"
from = ["tx_done", "rx_done"]
reason = "statistics snapshot answers, levels that follow the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_rx.train_code"]
reason = "training code level, which changes only when a TS1 or TS2 word is received and is used only once two synchronized samples agree"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO slots, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"

[[crossing]]
scheme = "other"
from = ["*.u_tx.u_stats.shadow", "*.u_rx.u_stats.shadow"]
reason = "tx and rx snapshot banks, loaded only during a snapshot and read in the core domain once stat_busy has fallen, which follows the synchronized answers"
