# Hold room for input ports in the link controller's repairs

from pathlib import Path

import pytest
from conftest import run_tclsh

ROOT = Path(__file__).resolve().parents[1]
PORT_HOLD = ROOT / "blocks" / "link_ctrl" / "flow" / "timing" / "port_hold.tcl"

# Stand-ins for the OpenROAD and OpenSTA commands that port_hold.tcl calls. Objects are handles
# with full names; pins, instances and masters answer their methods as OpenROAD's objects do.
# find_timing_paths prints its startpoints and path delay, and returns the path ends that start
# at one of them; the uncertainty commands print their options and the names of their pins.
STAND_INS = r"""
set ::names {}
set ::props {}
set ::clocks {}
set ::inputs {}
set ::path_ends {}
set ::pins {}
set ::db_insts {}
set ::count 0

proc handle {kind name} {
  set handle "${kind}_[incr ::count]"
  dict set ::names $handle $name
  return $handle
}
proc get_full_name {object} { return [dict get $::names $object] }
proc get_property {object property} { return [dict get $::props $object $property] }
proc all_clocks {} { return $::clocks }
proc all_inputs {} { return $::inputs }
proc names_of {objects} { return [join [lsort [lmap object $objects {get_full_name $object}]] ,] }

proc input {name} { lappend ::inputs [handle port $name] }
proc port_named {name} {
  foreach port $::inputs {
    if {[get_full_name $port] eq $name} { return $port }
  }
  error "no port $name"
}
proc clock {name sources} {
  set handle [handle clock $name]
  dict set ::props $handle sources [lmap source $sources {port_named $source}]
  lappend ::clocks $handle
}

# A register by its clock pin; a block master is an SRAM macro
proc master_method {block method} {
  if {$method ne "isBlock"} { error "master has no method $method" }
  return $block
}
proc db_inst_method {master method} {
  if {$method ne "getMaster"} { error "db instance has no method $method" }
  return $master
}
proc pin_method {inst method} {
  if {$method ne "instance"} { error "pin has no method $method" }
  return $inst
}
proc register {pin_name block} {
  set inst [handle inst [lindex [split $pin_name /] 0]]
  set master [handle master [expr {$block ? "RM_IHPSG13_1P_1024x64_c2_bm_bist" : "sg13g2_sdfrbpq_1"}]]
  interp alias {} $master {} master_method $block
  set db_inst [handle dbInst [get_full_name $inst]]
  interp alias {} $db_inst {} db_inst_method $master
  dict set ::db_insts $inst $db_inst
  set pin [handle pin $pin_name]
  interp alias {} $pin {} pin_method $inst
  dict set ::pins $pin_name $pin
}
namespace eval sta {
  proc sta_to_db_inst {inst} { return [dict get $::db_insts $inst] }
}
proc get_pins {names} { return [lmap name $names {dict get $::pins $name}] }

# A path end from a port to a clock pin, or to none ("" or NULL), with its hold slack
proc path {from pin slack} {
  set handle [handle path "$from -> $pin"]
  dict set ::props $handle startpoint [port_named $from]
  if {$pin in {"" NULL}} {
    dict set ::props $handle endpoint_clock_pin $pin
  } else {
    dict set ::props $handle endpoint_clock_pin [dict get $::pins $pin]
  }
  dict set ::props $handle slack $slack
  lappend ::path_ends $handle
}
proc find_timing_paths {args} {
  set from {}
  set path_delay max
  foreach {option value} $args {
    switch -- $option {
      -from { set from $value }
      -path_delay { set path_delay $value }
    }
  }
  puts "find_timing_paths: from=[names_of $from] path_delay=$path_delay"
  return [lmap path_end $::path_ends {
    if {[dict get $::props $path_end startpoint] ni $from} { continue }
    set path_end
  }]
}
proc set_clock_uncertainty {args} {
  puts "set_clock_uncertainty: [lrange $args 0 end-1] on [names_of [lindex $args end]]"
}
proc unset_clock_uncertainty {args} {
  puts "unset_clock_uncertainty: [lrange $args 0 end-1] on [names_of [lindex $args end]]"
}

set ::env(LC_SCAN_ENABLE_PORT) scan_en
proc source_step {path} { source $path }
source_step {PORT_HOLD}
"""

# Selection: ports of three clock sources, the scan enable and three data ports, and paths at,
# above and below a room of 0.1 ns, to a macro and to endpoints without a clock pin.
CAPTURE = r"""
foreach port {core_clk rx_clk_a rx_clk_b scan_en in_a in_b in_c} { input $port }
clock core_clk {core_clk}
clock rx_clk {rx_clk_a rx_clk_b}
foreach pin {r1/CLK r2/CLK r3/CLK r4/CLK r5/CLK r6/CLK r7/CLK} { register $pin 0 }
register sram/A_CLK 1
path in_a r1/CLK 0.05
path in_b r1/CLK -0.2
path in_a r2/CLK 0.1
path in_b r3/CLK 0.5
path in_c sram/A_CLK -0.3
path in_c "" -1.0
path in_a NULL -1.0
path scan_en r4/CLK -0.5
path core_clk r5/CLK -0.5
path rx_clk_b r7/CLK -0.5
path in_c r6/CLK 0.099
set pins [lc_port_capture_clocks 0.1]
puts "result: [join [lmap pin $pins {get_full_name $pin}] ,]"
"""

# Wrapper: a room of 0.25 + 0.125 ns takes the paths at 0.2 and 0.3 ns, neither of which either
# value takes alone, and leaves the one at exactly 0.375 ns, the one above and the macro. The
# script reads a variable of the calling proc and sets another.
WRAPPER = r"""
foreach port {clk scan_en d_a d_b} { input $port }
clock clk {clk}
foreach pin {ra/CLK rb/CLK rc/CLK rd/CLK} { register $pin 0 }
register sram/A_CLK 1
path d_a ra/CLK 0.2
path d_b rb/CLK 0.3
path d_a rc/CLK 0.375
path d_b rd/CLK 0.4
path d_a sram/A_CLK 0.1
path scan_en ra/CLK -0.5
{ENV}
proc repair_step {} {
  set local caller
  lc_with_port_hold_room {
    puts "script: local=$local"
    set touched yes
  }
  puts "after: touched=$touched"
}
repair_step
"""

CAPTURE_ROOM = ["r1/CLK", "r6/CLK"]
WRAPPER_SET = [
    "set_clock_uncertainty: -hold 0.25 on ra/CLK,rb/CLK",
    "script: local=caller",
    "unset_clock_uncertainty: -hold on ra/CLK,rb/CLK",
    "after: touched=yes",
]
SCRIPT_ONLY = ["script: local=caller", "after: touched=yes"]


def run_tcl(port_hold, folder, body):
    status, lines, errors = run_tclsh(
        STAND_INS.replace("{PORT_HOLD}", "{" + str(port_hold) + "}") + body, folder)
    print(f"port hold: {port_hold.name} ran, status {status}, {len(lines)} lines")
    return status, lines, errors


def run_capture(port_hold, folder):
    print("port hold: lc_port_capture_clocks 0.1 over eleven port paths")
    status, lines, errors = run_tcl(port_hold, folder, CAPTURE)
    assert status == 0 and errors == "", f"driver failed: {errors}"
    searches = [line for line in lines if line.startswith("find_timing_paths: ")]
    assert len(searches) == 1, f"expected one find_timing_paths, got {searches}"
    fields = dict(field.split("=", 1) for field in searches[0].split()[1:])
    results = [line for line in lines if line.startswith("result: ")]
    assert len(results) == 1, lines
    pins = [pin for pin in results[0][len("result: "):].split(",") if pin]
    return fields, pins


def check_startpoints(port_hold, folder):
    fields, _ = run_capture(port_hold, folder)
    starts = fields["from"].split(",")
    assert starts == ["in_a", "in_b", "in_c"], \
        f"startpoints {starts}: clock source ports and the scan enable must be left out"
    assert fields["path_delay"] == "min", f"path delay {fields['path_delay']}, expected min"


def check_room(port_hold, folder):
    _, pins = run_capture(port_hold, folder)
    assert "r2/CLK" not in pins, f"selected pins {pins}: a path at exactly the room is taken"
    assert "r3/CLK" not in pins, f"selected pins {pins}: a path above the room is taken"
    assert sorted(set(pins)) == CAPTURE_ROOM, f"selected pins {pins}, expected {CAPTURE_ROOM}"


def check_left_out(port_hold, folder):
    _, pins = run_capture(port_hold, folder)
    assert "sram/A_CLK" not in pins, f"selected pins {pins}: a macro's clock pin is taken"
    for pin in ("r4/CLK", "r5/CLK", "r7/CLK"):
        assert pin not in pins, f"selected pins {pins}: {pin} is reached only from a left-out port"


def check_once(port_hold, folder):
    _, pins = run_capture(port_hold, folder)
    assert len(pins) == len(set(pins)), f"selected pins {pins}: a clock pin appears twice"
    assert sorted(pins) == CAPTURE_ROOM, f"selected pins {pins}, expected {CAPTURE_ROOM}"


def check_wrapper_set(port_hold, folder):
    env = "set ::env(LC_PORT_HOLD_UNCERTAINTY) 0.25\nset ::env(HOLD_SLACK_MARGIN) 0.125\n"
    print("port hold: wrapper with LC_PORT_HOLD_UNCERTAINTY 0.25 and HOLD_SLACK_MARGIN 0.125")
    status, lines, errors = run_tcl(port_hold, folder, WRAPPER.replace("{ENV}", env))
    assert status == 0 and errors == "", f"driver failed: {errors}"
    progress = [line for line in lines if line.startswith("port hold:")]
    assert len(progress) == 1, f"expected one 'port hold:' line, got {progress}"
    calls = [line for line in lines
             if not line.startswith(("port hold:", "find_timing_paths: "))]
    assert calls == WRAPPER_SET, f"wrapper calls {calls}, expected {WRAPPER_SET}"


def check_wrapper_unset(port_hold, folder, value):
    if value is None:
        env = "unset -nocomplain ::env(LC_PORT_HOLD_UNCERTAINTY)\n"
    else:
        env = f"set ::env(LC_PORT_HOLD_UNCERTAINTY) {{{value}}}\n"
    env += "set ::env(HOLD_SLACK_MARGIN) 0.125\n"
    print(f"port hold: wrapper with LC_PORT_HOLD_UNCERTAINTY {value!r}")
    status, lines, errors = run_tcl(port_hold, folder, WRAPPER.replace("{ENV}", env))
    assert status == 0 and errors == "", f"driver failed: {errors}"
    assert lines == SCRIPT_ONLY, f"wrapper output {lines}, expected the script's alone {SCRIPT_ONLY}"


def test_startpoints_leave_out_clock_and_scan_enable_ports(tmp_path):
    check_startpoints(PORT_HOLD, tmp_path)


def test_capture_clocks_below_room_only(tmp_path):
    check_room(PORT_HOLD, tmp_path)


def test_macros_and_clockless_endpoints_left_out(tmp_path):
    check_left_out(PORT_HOLD, tmp_path)


def test_each_clock_pin_once(tmp_path):
    check_once(PORT_HOLD, tmp_path)


@pytest.mark.parametrize("value", [None, ""], ids=["unset", "empty"])
def test_wrapper_without_uncertainty_runs_script_only(tmp_path, value):
    check_wrapper_unset(PORT_HOLD, tmp_path, value)


def test_wrapper_sets_uncertainty_around_script(tmp_path):
    check_wrapper_set(PORT_HOLD, tmp_path)


# Faults, each with the check that must catch it and the message that it must fail with
FAULTS = {
    "slack_at_room_taken": ("[get_property $path_end slack] >= $room",
                            "[get_property $path_end slack] > $room",
                            check_room, "exactly the room"),
    "clock_ports_taken": ("$name ni $sources && ", "", check_startpoints, "startpoints"),
    "macros_taken": ("if {![$master isBlock]} {", "if {1} {", check_left_out, "macro"),
    "room_without_margin": ("$::env(LC_PORT_HOLD_UNCERTAINTY) + $::env(HOLD_SLACK_MARGIN)",
                            "$::env(LC_PORT_HOLD_UNCERTAINTY)", check_wrapper_set,
                            "wrapper calls"),
    "script_in_wrapper_frame": ("  uplevel 1 $script\n  unset_clock_uncertainty",
                                "  eval $script\n  unset_clock_uncertainty", check_wrapper_set,
                                "can't read \"local\""),
}


@pytest.mark.parametrize("fault", list(FAULTS))
def test_faulty_port_hold_is_caught(tmp_path, fault):
    # Check the check: a copy of port_hold.tcl with one deliberate fault fails its check.
    original, faulty, check, message = FAULTS[fault]
    text = PORT_HOLD.read_text()
    assert original in text, f"{fault}: {original!r} is no longer in port_hold.tcl"
    broken = tmp_path / "port_hold.tcl"
    broken.write_text(text.replace(original, faulty, 1))
    print(f"port hold: fault {fault} in a copy, expecting {check.__name__} to fail")
    with pytest.raises(AssertionError, match=message):
        check(broken, tmp_path)
