# Hold room for input ports in the link controller's repairs

import math
import re
from pathlib import Path

import pytest
from conftest import run_tclsh

ROOT = Path(__file__).resolve().parents[1]
PORT_HOLD = ROOT / "blocks" / "link_ctrl" / "flow" / "timing" / "port_hold.tcl"
ROOM = "0.20"

# Stand-in constraints
# The SDC builds its options as a list at global level, as the block's SDC does. Both files report
# the level that they are read at and the clock tree flag.
SDC = r"""
puts "sdc: level=[info level] clock_tree_built=$::clock_tree_built"
set outside [list -clock core_clk -reference_pin u_core/r_mean/CLK]
set_input_delay {*}$outside -max 3.44 [get_ports {in_a stat_min}]
set_input_delay {*}$outside -min 0.1 [get_ports {in_a stat_min}]
set_input_delay -clock rx_clk -clock_fall -min -add_delay 0.35 [get_ports rx_d]
set_input_delay {*}$outside 0.0 [get_ports rst_n]
"""
FREE_SCAN_ENABLE = r"""
puts "free scan enable: level=[info level] clock_tree_built=$::clock_tree_built"
"""
OUTSIDE = ["-clock", "core_clk", "-reference_pin", "u_core/r_mean/CLK"]
SDC_CALLS = [
    ("max", OUTSIDE + ["-max", "3.44", "in_a stat_min"]),
    ("min", OUTSIDE + ["-min", "0.1", "in_a stat_min"]),
    ("min", ["-clock", "rx_clk", "-clock_fall", "-min", "-add_delay", "0.35", "rx_d"]),
    ("both", OUTSIDE + ["0.0", "rst_n"]),
]

# Stand-ins for the OpenSTA commands
# set_input_delay prints its arguments apart, so that a port list stays one field.
STAND_INS = r"""
proc set_input_delay {args} { puts "set_input_delay: [join $args { | }]" }
proc set_clock_uncertainty {args} { puts "set_clock_uncertainty: $args" }
proc unset_clock_uncertainty {args} { puts "unset_clock_uncertainty: $args" }
proc get_ports {names} { return $names }
proc all_clocks {} { return {core_clk rx_clk} }
set ::clock_tree_built 0
set ::env(LC_SDC_FILE) {SDC}
set ::env(LC_FLOW_DIR) {FLOW}
{ENV}
proc source_hook {path} { source $path }
source_hook {PORT_HOLD}
"""

# Repair step
# The script reads a variable of the calling proc and sets another. A later -min call and the
# command table show whether the wrapper is gone.
REPAIR = r"""
proc repair_step {} {
  set local caller
  lc_with_port_hold_room {
    puts "script: local=$local"
    set touched yes
  }
  puts "after: touched=$touched"
}
set commands [info commands]
set stock [info body set_input_delay]
repair_step

puts "later call:"
set_input_delay -clock core_clk -min 0.1 [get_ports in_a]

set added [lsort [lmap name [info commands] {if {$name in $commands} continue; set name}]]
set removed [lsort [lmap name $commands {if {$name in [info commands]} continue; set name}]]
puts "commands added: [expr {[llength $added] ? $added : "none"}]"
puts "commands removed: [expr {[llength $removed] ? $removed : "none"}]"
set same [expr {[info procs set_input_delay] ne "" && [info body set_input_delay] eq $stock}]
puts "stock set_input_delay: $same"
"""
FAILING = r"""
proc repair_step {} {
  lc_with_port_hold_room {
    puts "script: failing"
    error "repair stopped"
  }
  puts "after: returned"
}
if {[catch {repair_step} message]} {
  puts "caught: $message"
} else {
  puts "caught: nothing"
}
"""

LATER_CALL = "set_input_delay: -clock | core_clk | -min | 0.1 | in_a"
TAIL = [
    "later call:",
    LATER_CALL,
    "commands added: none",
    "commands removed: none",
    "stock set_input_delay: 1",
]
SCRIPT_ONLY = ["script: local=caller", "after: touched=yes"] + TAIL


def run_tcl(port_hold, folder, room, body):
    sdc = folder / "stand_in.sdc"
    sdc.write_text(SDC)
    (folder / "cts").mkdir(exist_ok=True)
    (folder / "cts" / "free_scan_enable.tcl").write_text(FREE_SCAN_ENABLE)
    if room is None:
        env = "unset -nocomplain ::env(LC_PORT_HOLD_ROOM)"
    else:
        env = f"set ::env(LC_PORT_HOLD_ROOM) {{{room}}}"
    driver = (STAND_INS.replace("{PORT_HOLD}", "{" + str(port_hold) + "}")
              .replace("{SDC}", "{" + str(sdc) + "}")
              .replace("{FLOW}", "{" + str(folder) + "}")
              .replace("{ENV}", env)) + body
    status, lines, errors = run_tclsh(driver, folder)
    print(f"port hold: {port_hold.name} with LC_PORT_HOLD_ROOM {room!r}, "
          f"status {status}, {len(lines)} lines")
    return status, lines, errors


def run_repair(port_hold, folder, room):
    status, lines, errors = run_tcl(port_hold, folder, room, REPAIR)
    assert status == 0 and errors == "", f"driver failed: {errors}"
    scripts = [index for index, line in enumerate(lines) if line.startswith("script: ")]
    assert len(scripts) == 1, f"script ran {len(scripts)} times, expected once: {lines}"
    return lines, scripts[0]


def fields_of(line):
    return dict(field.split("=", 1) for field in line.split(": ", 1)[1].split())


def check_call(line, kind, expected, room, when):
    actual = line[len("set_input_delay: "):].split(" | ")
    assert len(actual) == len(expected), f"arguments changed {when}: {line}"
    if kind != "min":
        assert actual == expected, \
            f"{kind} delay without -min changed {when}: {line}, expected {' | '.join(expected)}"
        return
    target = float(expected[-2]) - room
    assert math.isclose(float(actual[-2]), target, abs_tol=1e-9), \
        f"minimum delay {actual[-2]} {when}, expected {target:g}: {line}"
    assert actual[:-2] + actual[-1:] == expected[:-2] + expected[-1:], \
        f"options or ports changed {when}: {line}"


def check_read(block, room, when):
    # Check one reading of the SDC and free_scan_enable.tcl, -min delays lowered by room
    starts = [index for index, line in enumerate(block) if line.startswith("sdc: ")]
    assert len(starts) == 1, f"constraints read {len(starts)} times {when}, expected once"
    start = starts[0]
    assert start == 0, f"lines ahead of the SDC {when}: {block[:start]}"

    calls = block[start + 1:start + 1 + len(SDC_CALLS)]
    rest = block[start + 1 + len(SDC_CALLS):]
    assert all(line.startswith("set_input_delay: ") for line in calls), \
        f"SDC calls {when}: {calls}"
    assert rest and rest[0].startswith("free scan enable: "), \
        f"free_scan_enable.tcl not read after the SDC {when}: {rest}"
    assert len(rest) == 1, f"lines after free_scan_enable.tcl {when}: {rest[1:]}"

    for line in (block[start], rest[0]):
        fields = fields_of(line)
        assert fields["level"] == "0", f"{line} {when}: not at global level"
        assert fields["clock_tree_built"] == "1", \
            f"{line} {when}: clock_tree_built {fields['clock_tree_built']}, expected 1"
    for line, (kind, expected) in zip(calls, SDC_CALLS):
        check_call(line, kind, expected, room, when)


def check_script_only(port_hold, folder, room):
    print(f"port hold: LC_PORT_HOLD_ROOM {room!r} runs the script alone")
    status, lines, errors = run_tcl(port_hold, folder, room, REPAIR)
    assert lines == SCRIPT_ONLY, f"output {lines}, expected the script's alone {SCRIPT_ONLY}"
    assert status == 0 and errors == "", f"driver failed: {errors}"


def check_lowered_read(port_hold, folder, room):
    print(f"port hold: constraints read ahead of the script, -min delays lowered by {room}")
    lines, script = run_repair(port_hold, folder, room)
    block = [line for line in lines[:script] if not line.startswith("port hold: ")]
    check_read(block, float(room), "before the script")


def check_progress(port_hold, folder, room):
    print("port hold: one progress line naming the room")
    lines, script = run_repair(port_hold, folder, room)
    progress = [index for index, line in enumerate(lines) if line.startswith("port hold: ")]
    assert len(progress) == 1, f"{len(progress)} 'port hold: ' lines, expected one: {lines}"
    line = lines[progress[0]]
    assert progress[0] < script, f"progress line after the script: {line}"
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", line)]
    assert float(room) in numbers, f"progress line {line!r} does not name the room {room}"


def check_script_in_caller(port_hold, folder, room):
    print("port hold: script runs once in the caller's frame")
    lines, script = run_repair(port_hold, folder, room)
    assert lines[script] == "script: local=caller", lines[script]
    assert "after: touched=yes" in lines, f"the script's variable did not reach the caller: {lines}"


def check_restored_read(port_hold, folder, room):
    print("port hold: constraints read again after the script, wrapper gone")
    lines, script = run_repair(port_hold, folder, room)
    after = lines.index("after: touched=yes")
    check_read(lines[script + 1:after], 0.0, "after the script")

    tail = lines[after + 1:]
    assert tail[:2] == TAIL[:2], f"later call {tail[:2]}, expected {TAIL[:2]}: the wrapper is left"
    assert tail[2] == "commands added: none", f"{tail[2]}: commands left behind"
    assert tail[3] == "commands removed: none", f"{tail[3]}: commands lost"
    assert tail[4] == "stock set_input_delay: 1", "set_input_delay is not the original command"
    assert len(tail) == len(TAIL), f"trailing lines {tail[len(TAIL):]}"


def check_no_uncertainty(port_hold, folder, room):
    print("port hold: no clock uncertainty set or unset")
    lines, _ = run_repair(port_hold, folder, room)
    uncertainty = [line for line in lines if "clock_uncertainty: " in line]
    assert uncertainty == [], f"clock uncertainty changed: {uncertainty}"


def check_error_reaches_caller(port_hold, folder, room):
    print(f"port hold: error in the script with LC_PORT_HOLD_ROOM {room!r}")
    status, lines, errors = run_tcl(port_hold, folder, room, FAILING)
    assert status == 0 and errors == "", f"driver failed: {errors}"
    assert lines.count("script: failing") == 1, f"script did not run once: {lines}"
    caught = [line for line in lines if line.startswith("caught: ")]
    assert "after: returned" not in lines and caught == ["caught: repair stopped"], \
        f"error did not reach the caller: {caught}"


@pytest.mark.parametrize("room", [None, ""], ids=["unset", "empty"])
def test_without_room_runs_script_alone(tmp_path, room):
    check_script_only(PORT_HOLD, tmp_path, room)


def test_min_delays_lowered_ahead_of_script(tmp_path):
    check_lowered_read(PORT_HOLD, tmp_path, ROOM)


def test_progress_line_names_room(tmp_path):
    check_progress(PORT_HOLD, tmp_path, ROOM)


def test_script_runs_in_caller_frame(tmp_path):
    check_script_in_caller(PORT_HOLD, tmp_path, ROOM)


def test_sdc_values_restored_after_script(tmp_path):
    check_restored_read(PORT_HOLD, tmp_path, ROOM)


def test_no_clock_uncertainty(tmp_path):
    check_no_uncertainty(PORT_HOLD, tmp_path, ROOM)


@pytest.mark.parametrize("room", [None, ROOM], ids=["unset", "room"])
def test_script_error_reaches_caller(tmp_path, room):
    check_error_reaches_caller(PORT_HOLD, tmp_path, room)


# Faults, each with the check that must catch it and the message that it must fail with
SCRIPT_LINE = "  uplevel 1 $script\n\n"
FAULTS = {
    "empty_room_applied": (' || $::env(LC_PORT_HOLD_ROOM) eq ""', "",
                           check_script_only, "", "expected the script's alone"),
    "every_call_lowered": ('if {"-min" in $args} {', "if {1} {",
                           check_lowered_read, ROOM, "max delay without -min changed"),
    "room_added": ("[lindex $args end-1] - $::env(LC_PORT_HOLD_ROOM)",
                   "[lindex $args end-1] + $::env(LC_PORT_HOLD_ROOM)",
                   check_lowered_read, ROOM, "before the script, expected -0.1"),
    "tree_flag_left": ("  set ::clock_tree_built 1\n", "",
                       check_lowered_read, ROOM, "clock_tree_built 0, expected 1"),
    "sdc_in_proc_frame": ("uplevel #0 [list source $::env(LC_SDC_FILE)]",
                          "source $::env(LC_SDC_FILE)",
                          check_lowered_read, ROOM, "not at global level"),
    "free_scan_enable_skipped": (
        "  uplevel #0 [list source [file join $::env(LC_FLOW_DIR) cts free_scan_enable.tcl]]\n",
        "", check_lowered_read, ROOM, "free_scan_enable.tcl not read"),
    "no_progress_line": ('puts "port hold: ', 'list "port hold: ',
                         check_progress, ROOM, "0 'port hold: ' lines"),
    "script_in_own_frame": (SCRIPT_LINE, "  eval $script\n\n",
                            check_script_in_caller, ROOM, "can't read \"local\""),
    "no_read_after_script": ("  lc_read_constraints\n}", "}",
                             check_restored_read, ROOM, "read 0 times after the script"),
    "wrapper_kept": ('rename set_input_delay ""', "rename set_input_delay lc_port_hold_wrapper",
                     check_restored_read, ROOM, "commands left behind"),
    "uncertainty_set": (SCRIPT_LINE,
                        "  set_clock_uncertainty -hold $::env(LC_PORT_HOLD_ROOM) [all_clocks]\n"
                        + SCRIPT_LINE, check_no_uncertainty, ROOM, "clock uncertainty changed"),
    "error_swallowed": (SCRIPT_LINE, "  catch {uplevel 1 $script}\n\n",
                        check_error_reaches_caller, ROOM, "error did not reach the caller"),
}


@pytest.mark.parametrize("fault", list(FAULTS))
def test_faulty_port_hold_is_caught(tmp_path, fault):
    # Check the check: a copy of port_hold.tcl with one deliberate fault fails its check.
    original, faulty, check, room, message = FAULTS[fault]
    text = PORT_HOLD.read_text()
    assert text.count(original) == 1, \
        f"{fault}: {original!r} is not in port_hold.tcl exactly once"
    broken = tmp_path / "port_hold.tcl"
    broken.write_text(text.replace(original, faulty))
    print(f"port hold: fault {fault} in a copy, expecting {check.__name__} to fail")
    with pytest.raises(AssertionError, match=re.escape(message)):
        check(broken, tmp_path, room)
