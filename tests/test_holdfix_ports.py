# holdfix on the output ports of the shift test block
import json
import os
import re
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases" / "shift_tiny"))
import harness  # noqa: E402

CONFIG = harness.CONFIG
MARGIN = 0.05
PORT = "dout"
PORT_DRIVER = "u_logic.out/X"
DELAY_MASTERS = {"sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}
FAST_LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
PORT_STOP = "ouidah-scan: stop: shift hold fails at 1 output ports after the repair: "
OTHER_STOP = re.compile(r"ouidah-scan: stop: shift hold fails at (\d+) endpoints that are no hop: ")

# -min output delays on dout in shift mode. The first fails hold by about 0.44 ns at the fast
# corner, which three or four delay cells cover. The second fails by about 1.44 ns, beyond four
# of the longest cell (about 0.23 ns each).
MET_DELAY = "-1.0"
UNMET_DELAY = "-2.0"

# Run in openroad -python. It prints the connections one pin a line, so that two databases
# can be compared, or writes a copy of a database with an edit on a port's net.
NETLIST_SCRIPT = r'''
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[2])
block = design.getBlock()

if sys.argv[1] == "connections":
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for iterm in net.getITerms():
            role = "drive" if iterm.isOutputSignal() else "load"
            print(f"{role} {net.getName()} {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for bterm in net.getBTerms():
            role = "drive" if bterm.getIoType() == "INPUT" else "load"
            print(f"{role} {net.getName()} port:{bterm.getName()}")
    for inst in block.getInsts():
        print(f"master {inst.getName()} {inst.getMaster().getName()}")
    raise SystemExit(0)

net = block.findBTerm(sys.argv[4]).getNet()
if sys.argv[1] == "dont_touch":
    net.setDoNotTouch(True)
    print(f"dont-touch net {net.getName()}")
elif sys.argv[1] == "share":
    # The routed block is filled, so the load takes the place of the nearest fill cell that is
    # wide enough. Its pin is left without a wire, which the port check does not need.
    master = design.getDb().findMaster("sg13g2_inv_1")
    driver = net.getFirstOutput().getInst()
    x, y = driver.getLocation()
    fills = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_fill_")
             and inst.getMaster().getWidth() >= master.getWidth()]
    fill = min(fills, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
    location, orient = fill.getLocation(), fill.getOrient()
    odb.dbInst_destroy(fill)
    load = odb.dbInst_create(block, master, "port_load")
    load.findITerm("A").connect(net)
    load.findITerm("VDD").connect(block.findNet("VDD"))
    load.findITerm("VSS").connect(block.findNet("VSS"))
    load.setOrient(orient)
    load.setLocation(*location)
    load.setPlacementStatus("PLACED")
    print(f"load port_load/A on net {net.getName()} at {location}")
else:
    raise SystemExit(f"unknown command {sys.argv[1]}")
design.writeDb(sys.argv[3])
'''

WRITE_VERILOG = """read_db $::env(IN_DB)
write_verilog $::env(OUT_V)
"""


@dataclass
class Block:
    folder: Path
    database: Path
    map_path: Path


@pytest.fixture(scope="module")
def block(tmp_path_factory):
    folder = tmp_path_factory.mktemp("holdfix_ports")
    database = harness.build(folder)
    (folder / "netlist_query.py").write_text(NETLIST_SCRIPT)
    (folder / "write_verilog.tcl").write_text(WRITE_VERILOG)
    harness.edit("map", database, CONFIG, str(folder / "cts"))
    return Block(folder, database, folder / "cts.map.csv")


@pytest.fixture(scope="module")
def routed(block):
    """The block routed and filled once, as the flow hands it to the routed hook."""
    out = block.folder / "routed.odb"
    environment = dict(os.environ, IN_DB=str(block.database), OUT_DB=str(out))
    result = harness.checked(harness.run(["openroad", "-no_init", "-exit", harness.CASE / "route.tcl"],
                                         env=environment, cwd=block.folder))
    assert "router violations 0" in result.stdout
    harness.edit("map", out, CONFIG, str(block.folder / "routed"))
    return Block(block.folder, out, block.folder / "routed.map.csv")


def edited(base, command, name):
    """A copy of a database with one edit on the port's net, and its map."""
    out = base.folder / f"{name}.odb"
    harness.checked(harness.run(["openroad", "-no_init", "-python", "-exit",
                                 base.folder / "netlist_query.py", command, base.database, out, PORT],
                                cwd=base.folder))
    harness.edit("map", out, CONFIG, str(base.folder / name))
    return Block(base.folder, out, base.folder / f"{name}.map.csv")


def config_for(base, name, **shift):
    return harness.config_with(base.folder, f"{name}.toml", **shift)


def holdfix(base, name, config, routed=False):
    out_dir = base.folder / f"{name}_out"
    print(f"holdfix{' --routed' if routed else ''} on {base.database.name} with {Path(config).name}",
          flush=True)
    result = harness.scan("holdfix", *(["--routed"] if routed else []), "--config", config,
                          "--db", base.database, "--out-db", out_dir / "out.odb", "--out-dir", out_dir,
                          "--map", base.map_path)
    return result, out_dir


def report(out_dir, step="holdfix"):
    return json.loads((out_dir / f"{step}.report.json").read_text())


class Netlist:
    """Drivers and loads of every signal net, and the master of every instance."""

    def __init__(self, text):
        self.drivers, self.loads, self.net_of, self.masters = {}, {}, {}, {}
        for line in text.splitlines():
            words = line.split()
            if not words or words[0] not in ("drive", "load", "master"):
                continue
            if words[0] == "master":
                self.masters[words[1]] = words[2]
                continue
            role, net, pin = words
            table = self.drivers if role == "drive" else self.loads
            table.setdefault(net, []).append(pin)
            self.net_of[pin] = net
        if not self.net_of:
            raise AssertionError("the netlist query printed no connections")

    def port_path(self, port):
        """Delay cells from the port's driver back to the first driver that is none, and its net."""
        cells = []
        net = self.net_of[f"port:{port}"]
        while True:
            drivers = self.drivers.get(net, [])
            assert len(drivers) == 1, f"net {net} has drivers {drivers}"
            instance = drivers[0].rsplit("/", 1)[0]
            if not instance.startswith("ouidah_delay_"):
                return cells, drivers[0], net
            cells.append(instance)
            net = self.net_of[f"{instance}/A"]

    def around(self, net):
        return sorted(self.drivers.get(net, [])), sorted(self.loads.get(net, []))

    def lines(self):
        return sorted(f"{net} {pin}" for pin, net in self.net_of.items())


def netlist(base, database):
    result = harness.checked(harness.run(["openroad", "-no_init", "-python", "-exit",
                                          base.folder / "netlist_query.py", "connections", database],
                                         cwd=base.folder))
    return Netlist(result.stdout)


def replay(base, out_dir, name, step):
    replayed = base.folder / f"{name}_replayed.odb"
    environment = dict(os.environ, IN=str(base.database), CHANGES=str(out_dir / f"{step}.changes.tcl"),
                       OUT=str(replayed))
    harness.checked(harness.run(["openroad", "-no_init", "-exit",
                                 harness.ROOT / "tcl" / "replay.tcl"], env=environment))
    return replayed


def port_lines(result, step="holdfix_routed"):
    """Delay cell and master of each progress line on the port."""
    line = (rf"^ouidah-scan {step}: port {PORT}: delay cell (\S+) \((\S+)\), "
            r"timed -?\d+\.\d+ ns(?: \[[\d.]+ s\])?$")
    return re.findall(line, result.stdout, re.M)


def stop_line(result):
    stops = [line for line in (result.stdout + result.stderr).splitlines()
             if line.startswith("ouidah-scan: stop:")]
    print("stop:", stops, flush=True)
    assert len(stops) == 1
    return stops[0]


def stop_entries(text):
    """Name, slack and reason of each entry of a stop's list."""
    entries = []
    for entry in text.split(", "):
        match = re.fullmatch(r"(\S+) (-?\d+\.\d+)(?: \((\w+)\))?", entry)
        assert match, f"unparsed stop entry {entry!r}"
        entries.append((match[1], float(match[2]), match[3]))
    return entries


def stopped_ports(result):
    line = stop_line(result)
    assert line.startswith(PORT_STOP), line
    return stop_entries(line[len(PORT_STOP):])


def only_port(data):
    print("ports:", data["ports"], flush=True)
    print("port moves:", data["port_moves"], flush=True)
    assert [entry["port"] for entry in data["ports"]] == [PORT]
    return data["ports"][0]


# Written netlist

def one_port_driver(verilog):
    """yosys on a written netlist with the cells as blackboxes: a clean check, one driver on the port."""
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on PATH; the netlist check cannot run")
    commands = [f"read_liberty -lib {os.path.expandvars(FAST_LIBERTY)}",
                f"read_verilog {verilog}",
                "hierarchy -check -top shift_tiny",
                f"select -list w:{PORT} %ci1 w:{PORT} %d",
                "check -assert",
                f"select -assert-count 1 w:{PORT} %ci1 w:{PORT} %d"]
    return harness.run(["yosys", "-p", "; ".join(commands)])


def write_verilog(base, database, name):
    out = base.folder / f"{name}.v"
    environment = dict(os.environ, IN_DB=str(database), OUT_V=str(out))
    harness.checked(harness.run(["openroad", "-no_init", "-exit", base.folder / "write_verilog.tcl"],
                                env=environment, cwd=base.folder))
    return out


def with_old_driver_on_port(verilog, name):
    """The netlist with the port's old driver put back on the port's net, beside the stack."""
    pattern = re.compile(r"(\\u_logic\.out\s+\([^;]*?\.X\()([^)]*)(\))", re.S)
    text, count = pattern.subn(rf"\g<1>{PORT}\g<3>", verilog.read_text())
    assert count == 1
    out = verilog.with_name(f"{name}.v")
    out.write_text(text)
    return out


# After the tree

@pytest.mark.parametrize("keep_d_hold", [False, True], ids=["port", "port_and_d_pins"])
def test_port_is_left_to_repair_after_the_tree(block, keep_d_hold):
    name = "tree_port_and_d" if keep_d_hold else "tree_port"
    shift = {"dout_min_delay": MET_DELAY, **({"keep_d_hold": "1"} if keep_d_hold else {})}
    result, out_dir = holdfix(block, name, config_for(block, name, **shift))
    assert result.returncode == 0, result.stdout
    data = report(out_dir)

    print(f"checking that {PORT} is left to repair, and the D pins only when they are timed")
    listed = {entry["pin"]: entry["slack_ns"] for entry in data["left_to_repair"]}
    print("left to repair:", listed, flush=True)
    assert listed.get(PORT, 0.0) < 0
    d_pins = [pin for pin in listed if pin != PORT]
    if keep_d_hold:
        assert d_pins and all(pin.startswith("u_core.") and pin.endswith("/D") for pin in d_pins)
    else:
        assert d_pins == []

    print(f"checking that nothing is edited for {PORT}")
    assert data["ports"] == []
    assert data["port_moves"] == []
    assert port_lines(result, "holdfix") == []
    before = netlist(block, block.database)
    after = netlist(block, out_dir / "out.odb")
    net = before.net_of[f"port:{PORT}"]
    assert after.port_path(PORT) == ([], PORT_DRIVER, net)
    assert after.around(net) == before.around(net)


# After routing

@pytest.fixture(scope="module")
def repaired(routed):
    """holdfix --routed with dout under the margin, and the netlists before and after."""
    config = config_for(routed, "routed_met", dout_min_delay=MET_DELAY)
    result, out_dir = holdfix(routed, "routed_met", config, routed=True)
    assert result.returncode == 0, result.stdout
    return {"config": config, "result": result, "out_dir": out_dir,
            "data": report(out_dir, "holdfix_routed"),
            "before": netlist(routed, routed.database), "after": netlist(routed, out_dir / "out.odb")}


def test_routed_port_is_repaired(repaired):
    data = repaired["data"]
    eco = data["routed_eco"]

    print(f"checking that {PORT} goes from under the margin to at or above it")
    port = only_port(data)
    assert port["before_ns"] < MARGIN
    assert port["after_ns"] >= MARGIN
    assert port["reason"] is None

    print("checking that the routed ECO routes clean, routed ECO:", eco, flush=True)
    assert eco["router_violations"] == 0
    assert eco["nets_routed"] >= eco["nets_changed"] > 0
    assert eco["untouched_routed"] == []
    assert data["parasitics_after_edits"] == "extracted"


def test_routed_port_stack_is_on_the_driver_side(repaired):
    data, before, after = repaired["data"], repaired["before"], repaired["after"]
    net = before.net_of[f"port:{PORT}"]
    assert before.drivers[net] == [PORT_DRIVER]

    print(f"checking that the net of {PORT} keeps its name and one driver, the last delay cell")
    cells, driver, first_net = after.port_path(PORT)
    print(f"{PORT} on net {after.net_of[f'port:{PORT}']} is driven through {cells} "
          f"from {driver} on net {first_net}", flush=True)
    assert after.net_of[f"port:{PORT}"] == net
    assert 1 <= len(cells) <= 4
    assert after.drivers[net] == [f"{cells[0]}/X"]
    assert after.around(net)[1] == before.around(net)[1]

    print("checking that the old driver feeds a new net whose only load is the first delay cell")
    assert driver == PORT_DRIVER
    assert first_net not in before.drivers and first_net not in before.loads
    assert after.loads[first_net] == [f"{cells[-1]}/A"]

    print("checking that each net between stacked cells has one driver and one load")
    for later, earlier in zip(cells, cells[1:]):
        between = after.net_of[f"{later}/A"]
        assert after.around(between) == ([f"{earlier}/X"], [f"{later}/A"])

    print("checking that each cell is new, a delay master and a port move with its line")
    moves = {move["instance"]: move for move in data["port_moves"]}
    masters = {cell: after.masters[cell] for cell in cells}
    assert all(cell not in before.masters for cell in cells)
    assert set(masters.values()) <= DELAY_MASTERS
    assert sorted(moves) == sorted(cells)
    assert all(move["port"] == PORT and move["move"] == f"delay {masters[cell]}"
               for cell, move in moves.items())
    new_cells = {cell["instance"]: cell["master"] for cell in data["new_cells"]}
    assert all(new_cells.get(cell) == master for cell, master in masters.items())
    assert sorted(port_lines(repaired["result"])) == sorted(masters.items())


def test_routed_port_output_verifies_and_replays(routed, repaired):
    out_dir = repaired["out_dir"]

    print("checking verify on the output with the step's map and SCANDEF")
    check = harness.scan("verify", "--config", repaired["config"], "--db", out_dir / "out.odb",
                         "--map", out_dir / "holdfix_routed.map.csv",
                         "--scandef", out_dir / "holdfix_routed.scandef")
    assert check.returncode == 0
    assert "verify passed" in check.stdout.splitlines()

    print("checking that neither the map nor the SCANDEF names a port cell")
    cells = [move["instance"] for move in repaired["data"]["port_moves"]]
    chains = "".join((out_dir / f"holdfix_routed.{kind}").read_text() for kind in ("map.csv", "scandef"))
    assert cells and all(re.search(rf"\b{cell}\b", chains) is None for cell in cells)

    print("checking the change list replayed on the step's input")
    replayed = netlist(routed, replay(routed, out_dir, "routed_met", "holdfix_routed"))
    assert replayed.port_path(PORT) == repaired["after"].port_path(PORT)
    assert replayed.lines() == repaired["after"].lines()


def test_routed_port_has_one_driver_in_the_written_netlist(routed, repaired):
    print(f"checking that {PORT} has one driver in the netlist written by write_verilog")
    verilog = write_verilog(routed, repaired["out_dir"] / "out.odb", "routed_met")
    assert one_port_driver(verilog).returncode == 0

    # Show that the check sees a second driver on the port.
    print("checking that the same netlist with the old driver left on the port fails")
    doubled = one_port_driver(with_old_driver_on_port(verilog, "routed_met_two_drivers"))
    assert doubled.returncode != 0
    assert f"multiple conflicting drivers for shift_tiny.\\{PORT}" in doubled.stdout + doubled.stderr


def test_routed_port_beyond_four_cells_stops(routed):
    config = config_for(routed, "routed_unmet", dout_min_delay=UNMET_DELAY)
    result, out_dir = holdfix(routed, "routed_unmet", config, routed=True)

    print(f"checking that {PORT} under zero after four cells stops the step with no database")
    assert result.returncode == 1
    [(port, slack, reason)] = stopped_ports(result)
    assert port == PORT and slack < 0
    assert reason in ("no_move", "no_free_site")
    cells = port_lines(result)
    print("port cells:", cells, flush=True)
    assert 1 <= len(cells) <= 4
    if reason == "no_move":
        assert len(cells) == 4
    assert not (out_dir / "out.odb").exists()


@pytest.mark.parametrize("command, reason", [("dont_touch", "dont_touch_net"), ("share", "shared_port_net")])
def test_routed_port_left_alone_stops(routed, command, reason):
    base = edited(routed, command, f"routed_{command}")
    config = config_for(routed, "routed_met", dout_min_delay=MET_DELAY)
    result, out_dir = holdfix(base, f"routed_{command}", config, routed=True)

    print(f"checking that {PORT} is left alone as {reason} and stops the step with no database")
    assert result.returncode == 1
    [(port, slack, listed)] = stopped_ports(result)
    assert port == PORT and slack < 0
    assert listed == reason
    assert port_lines(result) == []
    assert not (out_dir / "out.odb").exists()


def test_routed_d_pins_stop_before_the_port(routed):
    config = config_for(routed, "routed_port_and_d", dout_min_delay=MET_DELAY, keep_d_hold="1")
    result, out_dir = holdfix(routed, "routed_port_and_d", config, routed=True)

    print(f"checking that the D pins under zero stop the step, and the stop leaves out {PORT}")
    assert result.returncode == 1
    line = stop_line(result)
    match = OTHER_STOP.match(line)
    assert match, line
    pins = [pin for pin, _, _ in stop_entries(line[match.end():])]
    assert len(pins) == int(match[1])
    assert pins and all(pin.startswith("u_core.") and pin.endswith("/D") for pin in pins)
    assert PORT not in pins
    assert port_lines(result) == []
    assert not (out_dir / "out.odb").exists()


def test_routed_default_constraints_leave_the_port(routed):
    result, out_dir = holdfix(routed, "routed_default", CONFIG, routed=True)
    assert result.returncode == 0, result.stdout
    data = report(out_dir, "holdfix_routed")

    print("checking that the default constraints leave no port to repair")
    print("ports:", data["ports"], "port moves:", data["port_moves"], flush=True)
    assert data["ports"] == []
    assert data["port_moves"] == []
    assert data["new_cells"] == []
    assert port_lines(result) == []
    net = netlist(routed, routed.database).net_of[f"port:{PORT}"]
    assert netlist(routed, out_dir / "out.odb").port_path(PORT) == ([], PORT_DRIVER, net)
