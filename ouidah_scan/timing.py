"""Shift-mode timing"""

import math
from pathlib import Path

from .errors import InputError, StepError
from .odb_io import Tcl, tcl_quote

SECONDS_TO_NS = 1e9


def setting(config, dotted, default=None):
    value = config
    for key in dotted.split("."):
        if isinstance(value, dict):
            value = value.get(key, default)
        else:
            value = getattr(value, key, default)
        if value is None:
            return default
    return value


def platform_file(name):
    """A file of the platform folder, which the database does not keep."""
    import os

    folder = os.environ.get("PLATFORM_DIR")
    if not folder and os.environ.get("FLOW_HOME"):
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    path = Path(folder or "") / name
    return str(path) if folder and path.is_file() else None


def platform_rc():
    return platform_file("setRC.tcl")


class ShiftTiming:
    """The running OpenROAD session's timer in shift mode."""

    def __init__(self, design, config, spef=None, propagated=True):
        from openroad import Timing

        self.design = design
        self.config = config
        self.tcl = Tcl(design)
        self.timing = Timing(design)
        self.Timing = Timing
        self.spef = spef or {}
        self.propagated = propagated
        self.derate = float(setting(config, "hold.derate", 0.05))
        self.parasitics = None

    # session set-up

    def load(self):
        """Add the derate, propagated clocks and parasitics to a session in shift mode.

        The session must have its Liberty and shift-mode SDC loaded already
        (odb_io.load_timer)."""
        self.check_shift_mode()

        # Apply the configured derate only where the SDC sets none, so that a
        # block's own derate is not overwritten.
        sdc = setting(self.config, "sdc.file")
        if "set_timing_derate" not in Path(sdc).read_text():
            early = 1.0 - self.derate
            late = 1.0 + self.derate
            for kind in ("-cell_delay", "-net_delay"):
                self.tcl(f"set_timing_derate -early {early} {kind}")
                self.tcl(f"set_timing_derate -late {late} {kind}")

        if self.propagated:
            self.tcl("set_propagated_clock [all_clocks]")

        if self.parasitics is None:
            self.load_parasitics()

    def load_parasitics(self):
        """Read the given SPEF, or extract or estimate the wires."""
        for corner, path in self.spef.items():
            if not Path(path).is_file():
                raise InputError(f"no SPEF for corner {corner}: {path}")
            self.tcl(f"read_spef -corner {corner} {tcl_quote(path)}")
            self.parasitics = "SPEF"
        if not self.spef:
            self.estimate_parasitics()

    def estimate_parasitics(self):
        """Extract the wires of a routed block, or estimate them from placement."""
        rc = platform_rc()
        if rc:
            self.tcl(f"source {tcl_quote(rc)}")
        rules = platform_file("rcx_patterns.rules")
        if rules and self.routed():
            self.read_extracted(rules, rc)
            return
        self.tcl("estimate_parasitics -placement")
        self.parasitics = "placement estimate"

    def read_extracted(self, rules, rc):
        """Extract a copy of the routed block in a child session and read its SPEF.

        extract_parasitics drops the router's patches from the block it runs on, so it must
        never run in the session that writes the step's database.
        """
        import subprocess
        import tempfile

        with tempfile.TemporaryDirectory(prefix="ouidah_rcx_") as folder:
            database = Path(folder) / "routed.odb"
            spef = Path(folder) / "routed.spef"
            script = Path(folder) / "extract.tcl"
            self.tcl(f"write_db {tcl_quote(str(database))}")
            lines = [f"read_liberty {tcl_quote(str(path))}" for path in setting(self.config, "liberty.slow")]
            lines.append(f"read_db {tcl_quote(str(database))}")
            if rc:
                lines.append(f"source {tcl_quote(rc)}")
            lines += [f"extract_parasitics -ext_model_file {tcl_quote(rules)}",
                      f"write_spef {tcl_quote(str(spef))}"]
            script.write_text("\n".join(lines) + "\n")
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                    capture_output=True, text=True)
            if result.returncode != 0 or not spef.is_file():
                raise StepError(f"parasitic extraction failed: {result.stdout[-500:]}{result.stderr[-500:]}")
            self.tcl(f"read_spef {tcl_quote(str(spef))}")
        self.parasitics = "extracted"

    def routed(self):
        return any(net.getWire() is not None for net in self.design.getBlock().getNets()
                   if net.getSigType() == "SIGNAL")

    def check_shift_mode(self):
        test_clock = setting(self.config, "scan.test_clock")
        sources = self.tcl("set names {}\n"
                           "foreach clock [all_clocks] {\n"
                           "  foreach source [get_property $clock sources] {\n"
                           "    lappend names [get_full_name $source]\n"
                           "  }\n"
                           "}\n"
                           "set names")
        if test_clock not in sources.split():
            raise InputError("SDC has no shift mode: no clock pin is reached by the test clock")

    # queries

    def _ns(self, value):
        if value is None or self.timing.isTimeInf(value) or math.isinf(value) or abs(value) > 1e-3:
            return None
        return value * SECONDS_TO_NS

    def clock_arrival(self, clock_iterm, active_rise=True):
        """Earliest arrival of the active clock edge at a clock pin, in ns."""
        edge = self.Timing.Rise if active_rise else self.Timing.Fall
        return self._ns(self.timing.getPinArrival(clock_iterm, edge, self.Timing.Min))

    def hold_slack(self, iterm):
        """Worst hold slack through a pin over both transitions, in ns."""
        slacks = []
        for edge in (self.Timing.Rise, self.Timing.Fall):
            value = self._ns(self.timing.getPinSlack(iterm, edge, self.Timing.Min))
            if value is not None:
                slacks.append(value)
        return min(slacks) if slacks else None

    def endpoint_hold(self, skip_pins=(), skip_instances=(), limit=0.0):
        """Hold slack of every timing endpoint except the skipped pins.

        Returns (worst slack, [(pin or port name, slack)] under the limit)."""
        skip_pins = set(skip_pins)
        skip_instances = set(skip_instances)
        block = self.design.getBlock()
        worst = None
        failing = []
        for inst in block.getInsts():
            if inst.getName() in skip_instances:
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getNet() is None:
                    continue
                if not self.timing.isEndpoint(iterm):
                    continue
                name = self.design.getITermName(iterm)
                if name in skip_pins:
                    continue
                slack = self.hold_slack(iterm)
                if slack is None:
                    continue
                worst = slack if worst is None else min(worst, slack)
                if slack < limit:
                    failing.append((name, slack))
        for bterm in block.getBTerms():
            if bterm.getName() in skip_pins or bterm.getIoType() != "OUTPUT":
                continue
            slacks = [self._ns(self.timing.getPinSlack(bterm, edge, self.Timing.Min))
                      for edge in (self.Timing.Rise, self.Timing.Fall)]
            slacks = [value for value in slacks if value is not None]
            if not slacks:
                continue
            slack = min(slacks)
            worst = slack if worst is None else min(worst, slack)
            if slack < limit:
                failing.append((bterm.getName(), slack))
        failing.sort(key=lambda item: item[1])
        return worst, failing


def scan_cone_ports(block, tail_iterms):
    """Output ports and instances reached from the tail pins through logic only.

    The compactor sits between the tail pins and the block's scan outputs, and
    its endpoints are the tail hops' own hold checks, not other endpoints."""
    ports = set()
    instances = set()
    pending = [iterm.getInst() for iterm in tail_iterms if iterm is not None]
    while pending:
        inst = pending.pop()
        if inst.getName() in instances:
            continue
        instances.add(inst.getName())
        if inst.getMaster().isSequential():
            continue
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            for bterm in net.getBTerms():
                ports.add(bterm.getName())
            for load in net.getITerms():
                if load.isInputSignal():
                    pending.append(load.getInst())
    return ports, instances
