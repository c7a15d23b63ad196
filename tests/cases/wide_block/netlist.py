# Wide block netlist writer
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from netlist_writer import Netlist  # noqa: E402

CORE_CELLS = 60
RECEIVE_CELLS = 12
CHAINS = 3

inputs = ["clk_core", "clk_rx", "test_clk", "test_mode", "scan_en", "rst_n", "din"]
inputs += [f"scan_in_{index}" for index in range(CHAINS)]
outputs = ["dout"] + [f"scan_out_{index}" for index in range(CHAINS)]
netlist = Netlist()
instance = netlist.instance

# add the test clock muxes, the receive branch inverted
instance("sg13g2_mux2_1", "u_clk_core_mux",
         {"A0": "clk_core", "A1": "test_clk", "S": "test_mode", "X": "clk_core_mux"})
instance("sg13g2_mux2_1", "u_clk_rx_mux",
         {"A0": "clk_rx", "A1": "test_clk", "S": "test_mode", "X": "clk_rx_mux"})
instance("sg13g2_inv_1", "u_clk_rx_inv", {"A": "clk_rx_mux", "Y": "clk_rx_n"})

# add the reset bypass and ties
instance("sg13g2_tiehi", "u_rst_tie", {"L_HI": "rst_hi"})
instance("sg13g2_mux2_1", "u_rst_mux", {"A0": "rst_n", "A1": "rst_hi", "S": "test_mode", "X": "rst_sel"})
instance("sg13g2_tielo", "u_si_tie", {"L_LO": "si_tie"})
instance("sg13g2_tielo", "u_tail_tie", {"L_LO": "tail_tie"})

# add the chain ports
for index in range(CHAINS):
    instance("sg13g2_buf_1", f"u_scan_ports.scan_head_{index}",
             {"A": f"scan_in_{index}", "X": f"head_{index}"})
    instance("sg13g2_buf_1", f"u_scan_ports.scan_tail_{index}",
             {"A": "tail_tie", "X": f"scan_out_{index}"})

# make the scan cells, each fed by an inverter from the previous one
# Chain 1's head net already drives the first receive cell and chain 2's the first core cell,
# so that a trace of the unstitched block finds one cell on each of them and none on chain 0.
groups = [("u_rx", "r", RECEIVE_CELLS, "clk_rx_n", "head_1"),
          ("u_core", "c", CORE_CELLS, "clk_core_mux", "head_2")]
last_outputs = []
for prefix, short, count, clock, first_scan_in in groups:
    previous = "din"
    for number in range(count):
        instance("sg13g2_inv_1", f"{prefix}_d{number}", {"A": previous, "Y": f"{short}{number}_d"})
        instance("sg13g2_sdfrbpq_1", f"{prefix}.q_reg_{number}",
                 {"D": f"{short}{number}_d", "SCD": first_scan_in if number == 0 else "si_tie",
                  "SCE": "scan_en", "CLK": clock, "RESET_B": "rst_sel", "Q": f"{short}{number}_q"})
        previous = f"{short}{number}_q"
    last_outputs.append(previous)
instance("sg13g2_xor2_1", "u_out_x", {"A": last_outputs[0], "B": last_outputs[1], "X": "dout"})

netlist.write(sys.argv[1], "wide_block", inputs, outputs, "tests/cases/wide_block/netlist.py")
