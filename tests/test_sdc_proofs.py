# Proofs of the false paths inside one clock
import itertools
import os
import re
from pathlib import Path

import pytest

LIBERTY = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
BLOCKS = Path(__file__).resolve().parent.parent / "blocks"
SDCS = [BLOCKS / "link_ctrl/sdc/link_ctrl.sdc", BLOCKS / "crypto_engine/sdc/crypto_engine.sdc"]


def next_states():
    text = LIBERTY.read_text()
    states = {}
    for match in re.finditer(r'cell\s*\(\s*"?(sg13g2_sdf\w+)"?\s*\)', text):
        found = re.search(r'next_state\s*:\s*"([^"]+)"', text[match.end():])
        states[match.group(1)] = found.group(1)
    return states


def evaluate(function, values):
    expression = re.sub(r"(\w+)'", r"(not \1)", function)
    expression = expression.replace("*", " and ").replace("+", " or ").replace("!", " not ")
    return bool(eval(expression, {}, dict(values)))


def test_every_scan_flop_has_a_next_state():
    states = next_states()
    assert len(states) >= 4, states
    assert all("SCE" in function and "SCD" in function for function in states.values())


@pytest.mark.parametrize("master", sorted(next_states()))
def test_shift_takes_scan_in_whatever_d_does(master):
    # the shift SDC false-paths every scan flop's D pin, because SCE = 1 there
    function = next_states()[master]
    names = sorted(set(re.findall(r"[A-Z_]+", function)))
    for values in itertools.product((False, True), repeat=len(names)):
        inputs = dict(zip(names, values))
        if not inputs["SCE"]:
            continue
        assert evaluate(function, inputs) == inputs["SCD"], (master, inputs)


def test_proof_sees_a_function_that_uses_d_in_shift():
    # a next_state that ignores scan enable must fail the same check
    inputs = {"SCE": True, "SCD": False, "D": True}
    assert evaluate("D", inputs) != inputs["SCD"]


@pytest.mark.parametrize("sdc", SDCS, ids=lambda path: path.stem)
def test_sdc_false_paths_only_scan_flop_data_pins_in_shift_mode(sdc):
    text = sdc.read_text()
    shift = text[text.index("  # Shift: test_clk through every clock mux"):]
    assert 'ref_name =~ sg13g2_sdf*' in shift and 'lib_pin_name == D' in shift
    assert "set_false_path -to $scan_d" in shift
