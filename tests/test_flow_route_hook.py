# Global route hook of the link controller

from pathlib import Path

from conftest import run_tclsh

ROOT = Path(__file__).resolve().parents[1]
HOOK = ROOT / "blocks" / "link_ctrl" / "flow" / "route" / "pre_global_route.tcl"

# Stand-ins for the OpenROAD commands that the hook calls, then the hook sourced twice from a
# proc, as ORFS sources hooks, and the three kinds of call that the flow makes.
DRIVER = """
proc set_global_routing_layer_adjustment {args} {}
proc set_routing_layers {args} {}
proc global_route {args} { puts "stock: $args" }
proc repair_timing_helper {args} { puts "repair: $args" }
proc unset_case_analysis {args} {}
proc set_clock_groups {args} {}
proc get_ports {args} {}
proc get_clocks {args} {}
set ::env(LC_ROUTE_ADJUSTMENT) "0.45 0.35 0 0"
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(LC_FLOW_DIR) {FLOW}
set ::env(LC_SDC_FILE) {SDC}
set ::env(LC_SCAN_ENABLE_PORT) scan_en
set ::env(LC_TEST_CLOCK) test_clk
set ::env(LC_FUNCTIONAL_CLOCKS) "core_clk tx_clk rx_clk"
proc source_hook {path} { source $path }
source_hook {HOOK}
source_hook {HOOK}
global_route -congestion_iterations 30
global_route -start_incremental
global_route -end_incremental -congestion_report_file report.rpt
global_route -end_incremental -allow_congestion
repair_timing_helper -verbose
"""
EXPECTED = [
    "stock: -congestion_iterations 30",
    "stock: -start_incremental",
    "stock: -end_incremental -congestion_report_file report.rpt -allow_congestion",
    "stock: -end_incremental -allow_congestion",
    "sdc read",
    "repair: -verbose",
]


def run_hook(hook, folder):
    print(f"route hook: sourcing {hook.name} twice")
    sdc = folder / "stand_in.sdc"
    sdc.write_text('puts "sdc read"\n')
    return run_tclsh(DRIVER.replace("{HOOK}", "{" + str(hook) + "}")
                     .replace("{FLOW}", "{" + str(HOOK.parents[1]) + "}")
                     .replace("{SDC}", "{" + str(sdc) + "}"), folder)


def test_incremental_routes_allow_congestion(tmp_path):
    status, lines, errors = run_hook(HOOK, tmp_path)
    assert status == 0 and errors == "", errors
    assert lines == EXPECTED


def test_unguarded_rename_is_caught(tmp_path):
    # Check the check: a hook that renames global_route every time it is sourced fails here.
    text = HOOK.read_text()
    guard = 'if {[info commands stock_global_route] eq ""} {'
    assert guard in text
    broken = tmp_path / "pre_global_route.tcl"
    broken.write_text(text.replace(guard, "if {1} {"))
    status, lines, errors = run_hook(broken, tmp_path)
    assert "already exists" in errors
    assert status != 0 or lines != EXPECTED
