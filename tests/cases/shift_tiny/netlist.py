# Shift test netlist writer
#
# Writes a small, already stitched SG13G2 netlist with two clock trees behind
# test clock muxes, a falling-edge run, a head latch, a lockup latch, a Q_N
# scan output and a configured segment (s0, s1).
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from netlist_writer import Netlist  # noqa: E402

netlist = Netlist()
instance = netlist.instance

inputs = ["test_clk", "clk_a", "clk_b", "test_mode", "scan_en", "rst_n", "si0", "si1", "din"]
outputs = ["so0", "so1", "dout"]

# scan ports
instance("sg13g2_buf_1", "u_scan_ports.scan_head_0", {"A": "si0", "X": "head0"})
instance("sg13g2_buf_1", "u_scan_ports.scan_head_1", {"A": "si1", "X": "head1"})
instance("sg13g2_buf_1", "u_scan_ports.scan_tail_0", {"A": "tail0", "X": "so0"})
instance("sg13g2_buf_1", "u_scan_ports.scan_tail_1", {"A": "tail1", "X": "so1"})

# clock muxes and the falling-edge branch
instance("sg13g2_mux2_1", "u_cmux_a", {"A0": "clk_a", "A1": "test_clk", "S": "test_mode", "X": "clk_a_root"})
instance("sg13g2_mux2_1", "u_cmux_b", {"A0": "clk_b", "A1": "test_clk", "S": "test_mode", "X": "clk_b_root"})
instance("sg13g2_inv_1", "u_cinv_b", {"A": "clk_b_root", "Y": "clk_b_n"})
instance("sg13g2_buf_1", "u_se_buf", {"A": "scan_en", "X": "scan_en_b"})
instance("sg13g2_tiehi", "ouidah_tie_0", {"L_HI": "tie_hi_0"})

# chain 0: head latch, a0 a1 a2 (Q_N), lockup, b0 b1 b2
# chain 1: f0 f1 (fall), a3 a4 a5 s0 s1 (rise)
cells = {
    "a0": ("clk_a_root", "n_head_0"), "a1": ("clk_a_root", "q_a0"), "a2": ("clk_a_root", "q_a1"),
    "b0": ("clk_b_root", "n_lockup_0"), "b1": ("clk_b_root", "q_b0"), "b2": ("clk_b_root", "q_b1"),
    "f0": ("clk_b_n", "head1"), "f1": ("clk_b_n", "q_f0"),
    "a3": ("clk_a_root", "q_f1"), "a4": ("clk_a_root", "q_a3"), "a5": ("clk_a_root", "q_a4"),
    "s0": ("clk_a_root", "q_a5"), "s1": ("clk_a_root", "q_s0"),
}
instance("sg13g2_dllrq_1", "ouidah_head_0",
         {"D": "head0", "GATE_N": "test_clk", "RESET_B": "tie_hi_0", "Q": "n_head_0"})
instance("sg13g2_dllrq_1", "ouidah_lockup_0",
         {"D": "qn_a2", "GATE_N": "clk_a_root", "RESET_B": "tie_hi_0", "Q": "n_lockup_0"})
previous = "din"
for name, (clock, scan_in) in cells.items():
    instance("sg13g2_xor2_1", f"u_logic.x_{name}", {"A": previous, "B": "din", "X": f"d_{name}"})
    pins = {"CLK": clock, "D": f"d_{name}", "RESET_B": "rst_n", "SCD": scan_in,
            "SCE": "scan_en_b" if name == "b1" else "scan_en", "Q": f"q_{name}"}
    master = "sg13g2_sdfrbpq_1"
    if name == "a2":
        master = "sg13g2_sdfrbp_1"
        pins["Q_N"] = "qn_a2"
    instance(master, f"u_core.{name}_reg", pins)
    previous = f"q_{name}"
instance("sg13g2_buf_1", "u_tail_buf_0", {"A": "q_b2", "X": "tail0"})
instance("sg13g2_buf_1", "u_tail_buf_1", {"A": "q_s1", "X": "tail1"})
instance("sg13g2_xor2_1", "u_logic.out", {"A": "q_b2", "B": "q_s1", "X": "dout"})

netlist.write(sys.argv[1], "shift_tiny", inputs, outputs, "tests/cases/shift_tiny/netlist.py")
