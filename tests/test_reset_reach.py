# Reset reach check on the test blocks and on small cases

import os
import subprocess
import sys

import pytest

from conftest import ROOT, require_tool

TOOL = ROOT / "tools" / "reset_reach.py"
CASES = ROOT / "tests" / "cases" / "reset_reach"
CASE_DOMAINS = ["--domain", "core_clk=core_rst_n", "--domain", "tx_clk=tx_rst_n"]


def run_check(arguments, work, env=None):
    command = [sys.executable, str(TOOL), *arguments, "--work", str(work)]
    print("running", " ".join(command[1:]), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600, env=env)
    print(result.stdout + result.stderr, flush=True)
    return result.returncode, result.stdout + result.stderr


def run_case(case, work, target="event_count:counter", domains=CASE_DOMAINS, env=None):
    files = ["--file", str(CASES / "event_count.sv"), "--file", str(CASES / f"{case}.sv")]
    return run_check(["--top", case, *files, *domains, "--target", target], work, env)


def violations(output):
    return [line for line in output.splitlines() if line.startswith("VIOLATION")]


@pytest.fixture(autouse=True)
def tools_present():
    require_tool("yosys")
    if not os.environ.get("PDK_ROOT"):
        pytest.fail("PDK_ROOT is not set; the kit cells cannot be modelled")


# test blocks, reduced configurations

@pytest.mark.parametrize("block", ["link_ctrl", "link_drop", "crypto_engine"])
def test_block_passes(block, tmp_path):
    code, output = run_check([block], tmp_path)
    assert code == 0, output
    assert f"reset_reach: {block}: passes, 0 violations" in output
    assert "reset_reach: summary: 1 designs, 0 failing, 0 violations" in output


# cases with a known verdict

def test_event_register_cleared_by_foreign_reset_fails(tmp_path):
    code, output = run_case("foreign_clear", tmp_path)
    assert code == 1, output
    assert violations(output) == [
        "VIOLATION foreign_clear: u_count.counter[7:0] reaches port tx_rst_n, through the clear of seen"]


def test_clear_through_a_synchronizer_that_the_foreign_reset_clears_fails(tmp_path):
    code, output = run_case("through_sync", tmp_path)
    assert code == 1, output

    # The synchronizer runs on core_clk, so only the port behind it is reported.
    assert violations(output) == [
        "VIOLATION through_sync: u_count.counter[7:0] reaches port tx_rst_n, through the clear of seen"]


def test_clear_from_a_register_of_another_clock_fails(tmp_path):
    code, output = run_case("foreign_register", tmp_path)
    assert code == 1, output
    assert violations(output) == [
        "VIOLATION foreign_register: u_count.counter[7:0] reaches port tx_rst_n, through the clear of seen",
        "VIOLATION foreign_register: u_count.counter[7:0] reaches register link_up on tx_clk, "
        "through the clear of seen",
    ]


def test_clock_gate_enabled_from_registers_of_a_shared_reset_fails(tmp_path):
    domains = ["--domain", "host_clk=host_rst_n", "--domain", "core_clk=core_rst_n"]
    code, output = run_case("gate_enable", tmp_path, target="u_gate", domains=domains)
    assert code == 1, output
    assert violations(output) == [
        "VIOLATION gate_enable: u_gate reaches port core_rst_n, through the clear of done_seen and 1 more"]


def test_foreign_reset_through_a_synchronizer_data_input_passes(tmp_path):
    code, output = run_case("good_sync", tmp_path)
    assert code == 0, output
    assert violations(output) == []
    assert "good_sync: checking 8 target bits in 1 registers" in output


# a check that cannot run fails

def test_target_that_matches_nothing_fails(tmp_path):
    code, output = run_case("good_sync", tmp_path, target="event_count:count_q")
    assert code == 2, output
    assert "cannot check: target event_count:count_q: nothing named u_count.count_q" in output


def test_unknown_module_of_a_target_fails(tmp_path):
    code, output = run_case("good_sync", tmp_path, target="lc_stat_bank:counter")
    assert code == 2, output
    assert "no instance of module lc_stat_bank" in output


def test_source_that_does_not_elaborate_fails(tmp_path):
    broken = tmp_path / "broken.sv"
    broken.write_text("module broken (input logic clk);\n  always_ff @(posedge clk) q <= ;\nendmodule\n")
    code, output = run_check(["--top", "broken", "--file", str(broken), *CASE_DOMAINS, "--target", "q"],
                             tmp_path / "work")
    assert code == 2, output
    assert "cannot check: yosys failed" in output


def test_missing_yosys_fails(tmp_path):
    empty = tmp_path / "bin"
    empty.mkdir()
    env = dict(os.environ, PATH=str(empty))
    code, output = run_case("foreign_clear", tmp_path / "work", env=env)
    assert code == 2, output
    assert "cannot check: yosys is not on PATH" in output
