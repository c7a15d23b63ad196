# Link controller pins clear of the SRAMs

import os
import re
import subprocess

import pytest

from openroad_cases import ROOT, openroad_command

HOOK = ROOT / "blocks" / "link_ctrl" / "flow" / "place" / "pre_io_placement.tcl"
BUFFERS = 24
PRESET = "-min_distance 4 -min_distance_in_tracks"
EXCLUDE = re.compile(r"^(top|bottom|left|right):(\d+(?:\.\d+)?)-(\d+(?:\.\d+)?)$")
# The hook prints its values with two decimals.
ROUNDING = 0.006

# The die is 1000 x 400 um. sram_near sits on the core's lower-left corner, about 20 um from the
# bottom and left edges, and sram_far is centred, about 108 um from the left and right edges and
# 168 um from the top and bottom. Every buffer sits just above sram_near, so without exclusions its
# pins are drawn to the bottom edge in front of that SRAM.
DRIVER = r"""
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design pin_block

# make the floorplan and tracks
initialize_floorplan -die_area "0 0 1000 400" -core_area "20 20 980 380" -site CoreSite
source $platform/make_tracks.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# place the SRAMs
set master [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set near [odb::dbInst_create $block $master sram_near]
$near setLocation [$core xMin] [$core yMin]
$near setPlacementStatus FIRM
set far [odb::dbInst_create $block $master sram_far]
$far setLocation [expr {([$die dx] - [$master getWidth]) / 2}] \
  [expr {([$die dy] - [$master getHeight]) / 2}]
$far setPlacementStatus FIRM
foreach inst [list $near $far] {
  set box [$inst getBBox]
  puts "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# place the buffers in a row above sram_near
set y [expr {[[$near getBBox] yMax] + 5000}]
foreach inst [$block getInsts] {
  if {[regexp {^buffer_(\d+)$} [$inst getName] -> index]} {
    $inst setLocation [expr {60000 + $index * 30000}] $y
    $inst setPlacementStatus PLACED
  }
}

proc report_pins {label} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    puts "$label [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# place the pins without exclusions for reference
place_pins -hor_layers Metal3 -ver_layers Metal2 \
  {*}[expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}]
report_pins reference

# run the hook from a proc as the flow does, then place the pins as the flow does
proc source_hook {path} {
  source $path
}
source_hook $::env(HOOK)
puts "arguments $::env(PLACE_PINS_ARGS)"
place_pins -hor_layers Metal3 -ver_layers Metal2 {*}$::env(PLACE_PINS_ARGS)
report_pins pin
"""


def write_netlist(path):
    ports = [f"in_{index}" for index in range(BUFFERS)] + [f"out_{index}" for index in range(BUFFERS)]
    lines = [f"module pin_block ({', '.join(ports)});"]
    lines += [f"  input in_{index};" for index in range(BUFFERS)]
    lines += [f"  output out_{index};" for index in range(BUFFERS)]
    lines += [f"  sg13g2_buf_1 buffer_{index} (.A(in_{index}), .X(out_{index}));"
              for index in range(BUFFERS)]
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_hook(folder, hook, reach, clearance, preset):
    """Build the block, source the hook before place_pins, and parse what was printed."""
    command = openroad_command()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "pin_block.v"
    write_netlist(netlist)
    driver = folder / "driver.tcl"
    driver.write_text(DRIVER)

    environment = dict(os.environ)
    environment.pop("PLACE_PINS_ARGS", None)
    environment.update({"NETLIST": str(netlist), "HOOK": str(hook),
                        "LC_PIN_MACRO_REACH": str(reach), "LC_PIN_MACRO_CLEARANCE": str(clearance)})
    if preset is not None:
        environment["PLACE_PINS_ARGS"] = preset
    print(f"running {hook.name} with reach {reach} um, clearance {clearance} um, "
          f"PLACE_PINS_ARGS {preset!r}", flush=True)
    result = subprocess.run(command + ["-exit", str(driver)], cwd=folder, capture_output=True,
                            text=True, timeout=300, env=environment)
    print(result.stdout[-3000:], result.stderr[-2000:], sep="\n", flush=True)
    if result.returncode != 0:
        pytest.fail(f"openroad failed (exit {result.returncode})")

    # parse the printed layout and pins
    run = {"reach": reach, "clearance": clearance, "preset": preset, "macros": {},
           "reference": {}, "pins": {}, "arguments": None, "announced": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("Pin placement:"):
            run["announced"].append(line)
        elif line.startswith("arguments"):
            run["arguments"] = line[len("arguments"):].strip()
        elif words and words[0] == "die":
            run["dbu"] = int(words[1])
            run["die"] = tuple(int(value) for value in words[2:6])
        elif words and words[0] == "macro":
            run["macros"][words[1]] = tuple(int(value) for value in words[2:6])
        elif words and words[0] == "reference":
            run["reference"][words[1]] = tuple(int(value) for value in words[2:6])
        elif words and words[0] == "pin":
            run["pins"][words[1]] = tuple(int(value) for value in words[2:6])
    for key in ("dbu", "die", "arguments"):
        if run.get(key) is None:
            pytest.fail(f"the run printed no {key}")
    if set(run["macros"]) != {"sram_near", "sram_far"}:
        pytest.fail(f"the run printed macros {sorted(run['macros'])}")
    if len(run["pins"]) != 2 * BUFFERS or len(run["reference"]) != 2 * BUFFERS:
        pytest.fail(f"the run printed {len(run['pins'])} pins and "
                    f"{len(run['reference'])} reference pins")
    return run


# Independent model of the exclusions

def stretches(run):
    """Every macro's stretch on every edge, with its distance from that edge, in um."""
    dbu = run["dbu"]
    die_x0, die_y0, die_x1, die_y1 = run["die"]
    clearance = round(run["clearance"] * dbu)
    result = []
    for name, (x0, y0, x1, y1) in sorted(run["macros"].items()):
        across = (max(die_x0, x0 - clearance) / dbu, min(die_x1, x1 + clearance) / dbu)
        along = (max(die_y0, y0 - clearance) / dbu, min(die_y1, y1 + clearance) / dbu)
        result += [(name, "bottom", y0 - die_y0, *across), (name, "top", die_y1 - y1, *across),
                   (name, "left", x0 - die_x0, *along), (name, "right", die_x1 - x1, *along)]
    return [(name, edge, distance / dbu, low, high) for name, edge, distance, low, high in result]


def expected_exclusions(run):
    return [item for item in stretches(run) if item[2] <= run["reach"]]


def same_stretch(edge, low, high, item):
    return edge == item[1] and abs(low - item[3]) <= ROUNDING and abs(high - item[4]) <= ROUNDING


def pin_edge(box, die):
    x0, y0, x1, y1 = box
    if y0 == die[1]:
        return "bottom", (x0 + x1) / 2
    if y1 == die[3]:
        return "top", (x0 + x1) / 2
    if x0 == die[0]:
        return "left", (y0 + y1) / 2
    if x1 == die[2]:
        return "right", (y0 + y1) / 2
    return None, None


def pins_inside(pins, run):
    """Pins whose centre lies in one of the expected stretches."""
    found = []
    for name, box in sorted(pins.items()):
        edge, centre = pin_edge(box, run["die"])
        if edge is None:
            found.append(f"{name} is off the die edge at {box}")
            continue
        centre /= run["dbu"]
        for item in expected_exclusions(run):
            if edge == item[1] and item[3] <= centre <= item[4]:
                found.append(f"{name} at {edge} {centre:.3f} um, inside {item[0]}'s "
                             f"{edge}:{item[3]:.2f}-{item[4]:.2f}")
    return found


def hook_problems(run):
    """Differences between the hook's result and the specification."""
    problems = []

    # check the announcement
    announced = f"Pin placement: {run['arguments']}".strip()
    if [line.strip() for line in run["announced"]] != [announced]:
        problems.append(f"announced {run['announced']}, expected [{announced!r}]")

    # check that the earlier arguments come first, unchanged
    words = run["arguments"].split()
    preset = (run["preset"] or "").split()
    if words[:len(preset)] != preset:
        problems.append(f"arguments begin {words[:len(preset)]}, expected {preset}")
    words = words[len(preset):]

    # parse the exclusions
    found = []
    if len(words) % 2:
        problems.append(f"odd number of added words: {words}")
    for option, value in zip(words[::2], words[1::2]):
        match = EXCLUDE.match(value)
        if option != "-exclude" or not match:
            problems.append(f"added {option} {value}, expected -exclude EDGE:LOW-HIGH")
            continue
        found.append((match.group(1), float(match.group(2)), float(match.group(3))))

    # match them against the model
    candidates = stretches(run)
    expected = expected_exclusions(run)
    for item in expected:
        matches = [entry for entry in found if same_stretch(*entry, item)]
        if len(matches) != 1:
            problems.append(f"{item[0]} at {item[2]:.2f} um from {item[1]}: expected one "
                            f"{item[1]}:{item[3]:.2f}-{item[4]:.2f}, found {len(matches)}")
    for entry in found:
        if any(same_stretch(*entry, item) for item in expected):
            continue
        owners = [item for item in candidates if same_stretch(*entry, item)]
        if owners:
            name, edge, distance = owners[0][:3]
            problems.append(f"{name} excludes {edge}:{entry[1]:.2f}-{entry[2]:.2f} although "
                            f"{distance:.2f} um from that edge, beyond the reach")
        else:
            problems.append(f"unexpected exclusion {entry[0]}:{entry[1]:.2f}-{entry[2]:.2f}")

    # check the placed pins
    problems += pins_inside(run["pins"], run)
    return problems


# Tests

@pytest.mark.parametrize("reach, clearance, preset",
                         [(40, 10, PRESET), (40, 10, None), (120, 10, PRESET), (40, 30, PRESET)])
def test_hook_excludes_the_stretches_the_srams_face(tmp_path, reach, clearance, preset):
    run = run_hook(tmp_path, HOOK, reach, clearance, preset)
    expected = expected_exclusions(run)
    print("expected:", [f"{name} {edge}:{low:.2f}-{high:.2f}"
                        for name, edge, _, low, high in expected], flush=True)
    print("hook:", run["arguments"], flush=True)

    # check the model's view of the layout
    near = {edge for name, edge, *_ in expected if name == "sram_near"}
    far = {edge for name, edge, *_ in expected if name == "sram_far"}
    assert near == {"bottom", "left"}
    assert far == (set() if reach < 100 else {"left", "right"})
    clipped = [item for item in expected if item[3] == 0]
    assert len(clipped) == (2 if clearance > 25 else 0)

    # check that the reference placement puts pins in front of sram_near
    reference = pins_inside(run["reference"], run)
    print(f"{len(reference)} reference pins in excluded stretches", flush=True)
    assert len(reference) >= BUFFERS

    problems = hook_problems(run)
    print("problems:", problems, flush=True)
    assert problems == []


def test_far_sram_excludes_nothing(tmp_path):
    run = run_hook(tmp_path, HOOK, 40, 10, None)
    words = run["arguments"].split()
    excluded = [EXCLUDE.match(value) for value in words[1::2]]
    far = [item for item in stretches(run) if item[0] == "sram_far"]
    print("sram_far distances:", {edge: distance for _, edge, distance, *_ in far}, flush=True)

    # check that no exclusion matches sram_far's span on any edge
    assert all(match for match in excluded), words
    assert all(distance > 40 for _, _, distance, *_ in far)
    for match in excluded:
        entry = (match.group(1), float(match.group(2)), float(match.group(3)))
        assert not any(same_stretch(*entry, item) for item in far), entry
    assert len(excluded) == 2


BROKEN = {
    "no clearance": ("set clearance [expr { int($::env(LC_PIN_MACRO_CLEARANCE) * $dbu) }]",
                     "set clearance 0"),
    "top for bottom": ('"bottom:%.2f-%.2f"', '"top:%.2f-%.2f"'),
    "no reach": ("set reach [expr { int($::env(LC_PIN_MACRO_REACH) * $dbu) }]",
                 "set reach [expr { 1000 * $dbu }]"),
}


@pytest.mark.parametrize("fault", sorted(BROKEN))
def test_check_fails_on_a_broken_hook(tmp_path, fault):
    original, replacement = BROKEN[fault]
    text = HOOK.read_text()
    if text.count(original) != 1:
        pytest.fail(f"the hook no longer holds {original!r}, so the {fault} copy cannot be made")
    broken = tmp_path / "broken" / "pre_io_placement.tcl"
    broken.parent.mkdir()
    broken.write_text(text.replace(original, replacement))

    # expect the same check as above to report the fault
    run = run_hook(tmp_path / "run", broken, 40, 10, PRESET)
    problems = hook_problems(run)
    print(f"{fault}:", problems, flush=True)
    assert problems
