#!/usr/bin/env python3
# Pattern check of a routed block

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

from freeze import file_sha256

ROOT = Path(__file__).resolve().parent.parent
FAST_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"


def run(command, **options):
    print("check_patterns: " + " ".join(str(part) for part in command), flush=True)
    result = subprocess.run([str(part) for part in command], **options)
    if result.returncode != 0:
        sys.exit(f"check_patterns: {command[0]} failed with exit status {result.returncode}")


def main():
    parser = argparse.ArgumentParser(prog="check_patterns")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--map", required=True, help="map of the chains in that database")
    parser.add_argument("--decompressor", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--cubes", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8, help="compile jobs of the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("check_patterns: FLOW_HOME is not set")
    fast_liberty = Path(os.environ["FLOW_HOME"]) / FAST_LIBERTY
    if not Path(args.odb).is_file():
        sys.exit(f"check_patterns: no database {args.odb}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # name the database by its hash, for the bar table
    print(f"database sha256 {file_sha256(args.odb)} {args.odb}", flush=True)

    # write the routed netlist from the database
    netlist = out / "final.v"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{Path(args.odb).resolve()}}}\n")
        script.write(f"write_verilog -remove_cells {{sg13g2_fill_* sg13g2_decap_*}} {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
        stdout=subprocess.DEVNULL)
    os.unlink(script.name)

    # encode cubes from the map, then load them into the netlist in shift mode
    data = out / "patterns"
    run([sys.executable, ROOT / "tools/patterns.py", "generate", "--decompressor", args.decompressor,
         "--map", args.map, "--out", data, "--cubes", args.cubes, "--seed", args.seed])
    bench = [sys.executable, ROOT / "tools/shift_bench.py", "--netlist", netlist,
             "--liberty", fast_liberty, "--data", data, "--top", args.top,
             "--clock", "test_clk", "--reset", "scan_rst_n", "--scan-in", "scan_in",
             "--set", "test_mode=1", "--set", "scan_en=1", "--set", "scan_rst_n=1",
             "--build", out / "bench", "--jobs", args.jobs]
    for liberty in args.macro_liberty:
        bench += ["--macro-liberty", liberty]
    run(bench)
    print("check_patterns: every care bit landed in its mapped cell")


if __name__ == "__main__":
    main()
