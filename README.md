# ouidah-scan

ouidah-scan rebuilds the scan chains of a placed IHP SG13G2 block into exactly the
decompressor's chain count, with lengths within one cell. Chains cross clock trees and
clock edges through correctly clocked lockup latches, and shift-mode hold is met by
ordering first and by delay cells last. The tool writes a replayable change list, a
SCANDEF and the cell-position map that pattern generation solves against. It runs inside
`openroad -python` on the placed database.

The repository also holds the test blocks, their decompressors and their flows.

| folder | contents |
|---|---|
| `ouidah_scan/` | the tool (Python); `bin/ouidah-scan` runs it |
| `tcl/` | change-list replay |
| `blocks/link_ctrl/` | link controller test block: RTL, bench, SDC, decompressor descriptions, flow settings |
| `blocks/link_drop/` | netlist drop of the link controller: the RTL modules it changes and its flow settings |
| `blocks/crypto_engine/` | crypto engine test block (AES-128-GCM): RTL, bench, SDC, decompressor descriptions, flow settings |
| `flow/` | ORFS hooks shared by the blocks whose settings take them (the crypto engine; the link controller keeps its own frozen copies) |
| `tools/` | flow driver, decompressor design and RTL generator, pattern checker, shift bench, meters, planted faults |
| `model/` | Murphi models of the link controller's replay protocol and link training |
| `signoff/` | sign-off configurations of the test blocks |
| `doc/` | user guide (`doc/user_guide.rst`), specification, internals, design review, link controller, crypto engine |
| `runs/` | run records |
| `tests/` | unit and integration tests, with `tests/cases/` |

## Installing

The tool needs OpenROAD with its Python interpreter, Yosys, Verilator and the IHP SG13G2
kit with OpenROAD-flow-scripts (`$FLOW_HOME`, `$PDK_ROOT`). Python packages for the tests:

    python3 -m pip install pytest pytest-xdist

`.ci/run` installs what it needs and runs the test command.

## Running

    bin/ouidah-scan stitch  --config blocks/link_ctrl/dft/scan_full.toml --db START.odb \
                            --out-db STITCHED.odb --out-dir OUT
    bin/ouidah-scan holdfix --config CFG --db CTS.odb --out-db OUT.odb --out-dir OUT --map OUT/stitch.map.csv
    bin/ouidah-scan verify  --config CFG --db FINAL.odb --map MAP

`doc/specification.rst` gives every option, input check and output format.

Block flows, from committed files:

    make start CFG=reduced        # synthesis, floorplan with scan_replace, placement
    make baseline CFG=reduced     # stock stitcher and back end
    make tool CFG=reduced         # ouidah-scan on the same start and back end
    make full BLOCK=link_ctrl     # start, baseline, seed reruns, the tool, judging, bar table
    make model                    # Murphi models of replay and training (outside CI)
    make drop BLOCK=link_drop     # the drop placed over the link controller's start
    make full BLOCK=link_drop     # the drop as a block, stitched with --previous-map over the link controller's tool run

`make full` first runs the stock stitch on the start (`make stitch`), then the baseline's
back end, its three reruns with other router seeds and the tool's run side by side. The
reruns wait for the baseline's clock tree and global route and copy them, since their
inputs are equal. Each variant is judged as soon as it is routed (`judge-baseline`,
`judge-seeds`, `judge-tool` and `patterns`; the start by `judge-start`), and `bars`
writes the table last, all with `CFG=full`; each can also run alone. Judging runs
`signoff run --only` for timing, placement, routing, equivalence, structure, crossings
and DRC side by side in fresh processes, and the project's meters for cell area, scan wire
and the cells added on the chain paths; the start is judged for its area, structure and
crossings only, and the reruns for timing. `make bars` writes `build/BLOCK/CFG/bars.md`
from the judged runs, and `tools/stage_times.py` prints each stage's time from the stamps.
A block's sources and settings are frozen in `blocks/BLOCK/freeze.json`
(`tools/freeze.py`), which `make ci` checks first.

`make drop BLOCK=link_drop` builds the link controller's start if it is not current, then
places the drop on that start's die, core, SRAM places, blockage and pins. Before
placement `tools/drop_seed.py` matches the scan cells of both netlists by register name,
and each survivor is held at its previous place while the rest is placed around it. The
drop is also placed without seeds (`build/link_drop/CFG/fresh`), and
`tools/drop_movement.py` writes how far the survivors moved in each placement to
`build/link_drop/CFG/movement.json`. The drop's stages are keyed on the previous start's
database and on the link controller's flow files, so a change to either places the drop
again. The figures are in `runs/link_drop/README.md`.

`make full BLOCK=link_drop` first builds the link controller's start and the drop's start
placed over it. It then runs the drop as `make full` runs any block, except that the drop's
tool run waits for the link controller's `make tool`, which routes beside the drop's
baseline and reruns. Its final map (`tools/latest_map.py`) is the previous map, which the
drop's tool run gives to `stitch --previous-map` and to both `holdfix` steps. Beside it a fresh stitch of the same start is made for
comparison, and `tools/drop_hops.py` counts the changed hops on the drop's final map into
`build/link_drop/CFG/drop_hops.json`. `FULL_CFG=reduced` runs the same steps on the
reduced block. The user guide's section on absorbing a netlist drop describes each step.

## Testing

The test command is

    make ci

It checks the freezes of both blocks and of the drop, then runs the reduced link controller and the reduced
crypto engine end to end side by side, with the unit tests (among them `tools/reset_reach.py`
over the RTL of both blocks and the drop), the start's constraint checks,
a reset bypass left free in the crypto engine's shift constraints (the stitch must stop on
the excluded share) and the planted faults beside them. The reduced drop is placed beside
them and stitched over the reduced link controller's final map once it is routed.

The test blocks' own testbenches run outside CI, each in well under a minute after its
Verilator build: `make -C blocks/link_ctrl/tb smoke` (fifteen runs; `VARIANT=drop` for the
drop, `CONFIG=reduced` for the reduced block) and `make -C blocks/crypto_engine/tb smoke`
(ten runs). All pass on the present RTL, release and drop, full and reduced.

## Status

Both test blocks were rebuilt at full size on RTL that mends six defects of their earlier
versions (training, the statistics snapshot and counters, a DATA_OUT read after a core
reset, and the done handshake). The crypto engine's version 3 also keeps the core's tag
through a core reset. The link controller's version 3 ran on freeze record 15 (commit
25c42cd) and the crypto engine's version 3 on record 5 (commit 77ebdd0). On both, the
tool's block meets chains, shift hold at both corners, area, added cells, scan wire,
patterns, placement, equivalence, routing and DRC. The crypto engine meets 18 of 19 rows,
with hold WNS at slow open by 34 ps, and the link controller 16 of 19, with setup WNS and
TNS at slow and WNS at fast open. None of their worst paths holds a tool cell. The link
controller's tool block meets hold at both corners where its baseline misses it. The drop's
version 2 meets all 19 rows on its record 6 (commit c87d724), with each detailed-route pass
bounded at 40 iterations, in a run whose reruns were set to nice 0 by hand. Release 2.0
needs every bar on both blocks and on the drop, each from a clean checkout with no hand at
the console, so the version stays 1.0.0.

### Link controller, version 3

`make full BLOCK=link_ctrl` ran from a clean clone of commit 25c42cd with an empty build
folder, beside the crypto engine's full run, and without a hand at the console
(`runs/link_ctrl/README.md`, first two sections). The first run of version 3 (commit 1173562,
record 14) had stopped in the baseline's repair after the tree, and record 15 mends that. The
tool's stitch (checksum f6cf97769d33) has 8 hops over 200 µm, longest 367.2 µm. `holdfix`
made 29 moves after the tree (21 delay cells) and 9 after routing (7 delay cells), and left
one hop at +0.050 ns, under its 0.05 ns margin but not negative. `tools/bars.py` wrote:

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 64 chains, longest minus shortest at most 1 (verify) | 64 chains of 121 to 144 | — | 64 chains, spread ≤ 1 | 64 chains of 141 to 142 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -1.587 ns | — | +0.000 ns | +0.141 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -0.856 ns | — | +0.000 ns | +0.029 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.080 ns | 0.048 ns | -0.128 ns | -0.204 ns | open |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.169 ns | 0.095 ns | -0.265 ns | -0.788 ns | open |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +1.948 ns | 0.009 ns | +1.940 ns | +1.924 ns | open |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.094 ns | 0.080 ns | -0.174 ns | +0.105 ns | met |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.094 ns | 0.104 ns | -0.198 ns | +0.000 ns | met |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.233 ns | 0.048 ns | -0.281 ns | +0.026 ns | met |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -1.403 ns | 0.857 ns | -2.260 ns | +0.000 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 1,117,093 µm² | — | 1,139,435 µm² | 1,114,551 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 19,344 µm² (2% of the start's 967,220 µm²) | 8,288 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 397,212 µm | — | 337,630 µm | 269,280 µm (0.678) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 385,717 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | pass, 0 violations, 3,367,801 µm wire | — | pass, 0 violations | pass, 0 violations, 3,222,481 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

Sixteen rows are met. Setup WNS at slow is open: the tool's worst path runs from lane 0's
replay buffer output through a NAND2 that drives 113 fF, an A22OI, a multiplexer and a
hold delay cell of the flow's repair (`hold27017`, 0.61 ns) into `u_replay.q_data[0][75]`,
the kind of path that set record 11's miss, and holds no tool cell. The baseline's runs from
lane 2's transmit buffer into `u_tx.b_word[24]`. Setup TNS at slow is open with it. Setup
WNS at fast is open by 16 ps on an input port path, `phy_rx_data[42]` into lane 1's
falling-edge `u_rx.capture[8]`, as on record 12. The baseline misses hold at slow (−0.094 ns)
and fast (−0.233 ns) on the stock chain's hops out of `u_core_to_tx.storage`, which the tool's
block meets (+0.105 / +0.026 ns). The limits of record 15 hold the core ports and
`phy_tx_data` to 40% of their period, and sign-off's `sdc` item passed with them on the
baseline and on the tool's block.

### Crypto engine, version 3

Version 3 takes the reset off the core's tag, so that a done taken just after a core reset
reports the operation's own tag. `make full BLOCK=crypto_engine` ran from a clean clone of
commit 77ebdd0 (freeze record 5) with an empty build folder, beside the drop's routes and
two CI runs (`runs/crypto_engine/README.md`, first section). Its reruns' routes were set
from nice 10 to nice 0 by hand, so it is no release run. The stitch has 2 hops over
200 µm, longest 249.5 µm, and neither `holdfix` step found a short hop. `tools/bars.py`
wrote:

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 27 chains, longest minus shortest at most 1 (verify) | 27 chains of 97 to 102 | — | 27 chains, spread ≤ 1 | 27 chains of 99 to 100 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -0.639 ns | — | +0.000 ns | +0.337 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -0.340 ns | — | +0.000 ns | +0.116 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.247 ns | 0.085 ns | -0.332 ns | -0.282 ns | met |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.539 ns | 0.236 ns | -0.775 ns | -0.282 ns | met |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +1.171 ns | 0.019 ns | +1.152 ns | +1.174 ns | met |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.369 ns | 0.008 ns | +0.361 ns | +0.327 ns | open |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.125 ns | 0.008 ns | +0.117 ns | +0.120 ns | met |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 509,380 µm² | — | 519,568 µm² | 510,763 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 9,483 µm² (2% of the start's 474,132 µm²) | 1,011 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 104,444 µm | — | 88,778 µm | 63,185 µm (0.605) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 209,482 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | pass, 0 violations, 1,626,061 µm wire | — | pass, 0 violations | pass, 0 violations, 1,582,287 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

Eighteen rows are met. Hold WNS at slow is open by 34 ps on the input port `host_wdata[11]`
into the unscanned key store (`key_q[11]`), with no tool cell on the path. The port's hold
counts from the host register nearest the mean clock arrival, which is about 38 ps earlier
in the tool's block, whose tree is built after the stitch, than in the baseline's, which
the reruns copy. Setup at slow, open on version 2, is met.

### Link controller after the netlist drop

The drop's version 2 was placed over the link controller's version 3 start, with 8,509
survivors of 9,044 scan cells held in place, and stitched with `--previous-map` over the
final map of the link controller's record 15 tool run. Record 6 of the drop (commit
c87d724) bounds each detailed-route pass at 40 iterations. Its baseline, three reruns and
tool run were run side by side in the clone of the 25c42cd run, from the stamped stages
of the drop's start (record 5, commit 340c284) and of the link controller, with nothing
else on the machine (`runs/link_drop/README.md`, section on record 6). The reruns were set
from nice 10 to nice 0 by hand once the tool's route had ended, so this is no release run.
The tool's block is byte for byte that of record 5. `tools/bars.py` wrote:

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 64 chains, longest minus shortest at most 1 (verify) | 64 chains of 117 to 145 | — | 64 chains, spread ≤ 1 | 64 chains of 141 to 142 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -2.553 ns | — | +0.000 ns | +0.233 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -1.430 ns | — | +0.000 ns | +0.069 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -3.575 ns | 0.198 ns | -3.774 ns | -0.520 ns | met |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -39.899 ns | 53.015 ns | -92.914 ns | -5.931 ns | met |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +1.911 ns | 0.009 ns | +1.902 ns | +1.929 ns | met |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.178 ns | 0.016 ns | +0.162 ns | +0.233 ns | met |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.052 ns | 0.053 ns | -0.105 ns | +0.026 ns | met |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.089 ns | 0.199 ns | -0.288 ns | +0.000 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 1,125,752 µm² | — | 1,148,267 µm² | 1,124,340 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 19,406 µm² (2% of the start's 970,307 µm²) | 8,533 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 400,879 µm | — | 340,747 µm | 267,451 µm (0.667) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 390,892 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | fail (routing), 3 violations, 3,717,940 µm wire | — | pass, 0 violations | pass, 0 violations, 3,496,419 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

All 19 rows are met. The routed `holdfix` put one delay cell on each of 8 hops and ahead
of each of 112 `phy_tx_data` ports under the margin (13 of them under zero), about
1,600 µm² that counts in the area only. The drop changed 1,124 hops against a lower bound
of 643 (a fresh stitch changes 6,698), and its stitch has 9 hops over 200 µm, one of them
made by the drop.

Each route of the baseline and its reruns ran three passes to the bound, with antenna
repairs between them, and took 4 h 2 min to 4 h 54 min. Each ends with 3 to 9 router
violations. On the baseline sign-off's routing group reads two shorts, at lane 1's
receive-buffer SRAM pin edge and on `g_lane[2].rx_stats[36]` against the supply strap of
lane 2's transmit buffer, where the routes of record 5 stopped too. The worst
setup path at slow is lane 0's transmit statistics counter carry in every variant, and the
baseline's nets on it are routed three to four times their half-perimeter, where the tool's
nets run close to theirs. The baseline's −3.575 ns there shows the detours of its congested route.

On version 1, the run of commit 77ddc3a met 11 rows and left its eight functional rows
unjudged for lack of reruns: 64 chains of 140 to 141, shift hold +0.152 / +0.031 ns, scan
wire 0.763 of the baseline's, 2,000 cubes with 0 misses, DRC 0 markers, and 1,226 changed
hops against a lower bound of 664.

### Earlier runs

Release 1.0.0 met every bar on version 2 of the link controller, in a release run from a
clean checkout of commit e35b68b on freeze record 11 (1 h 55 min). On record 12 (commit
77ddc3a) version 2 met 18 of 19 rows, with setup WNS at fast open by 6 ps on an input port
path. Version 1 of the crypto engine met all 19 rows (commits df7c77a and 7b2825b), and
version 2 met 17 of 19 on record 4 (commit aea6662), with setup WNS and TNS at slow open
on the AES round. Their tables and causes are in `runs/`.

CI (`make ci`) runs the three freeze checks, the unit tests, the reduced link controller and the
reduced crypto engine each from synthesis through stitch, clock tree, `holdfix`, routing and
`verify`, 200 cubes on each routed netlist, sign-off's slack check (shift hold included)
and its structure and crossing checks on each tool block, the link controller start's
checks, sign-off's early constraint checks, the free reset bypass on the crypto engine and
the planted faults of `tests/faults/table.csv`. It also places the reduced link controller
drop while the block is routed, stitches it with `--previous-map` over the block's final
map, runs `verify` on it and checks its changed hops with `tools/drop_bound.py`. The
specification bounds the changed hops from below only, so that check fails on a count
under the lower bound or a changed hop without its cause, not on a count above the bound.

## Known issues

- The crypto engine's functional hold WNS at slow is open on version 3 (commit 77ebdd0):
  +0.327 ns in the tool's block against a limit of +0.361 ns (baseline +0.369 ns, noise
  8 ps). The worst path is the input port `host_wdata[11]` into the unscanned key store,
  and the gap is in the port's budget, which counts from the register nearest the mean
  clock arrival. The tool's block has its own clock tree, built after the stitch, and its
  host registers arrive about 38 ps earlier, while the reruns copy the baseline's tree,
  so the noise does not measure a tree built again. Not mended. Setup WNS and TNS at slow,
  open on version 2 on the AES round (tool −0.339 ns against a limit of −0.273 ns), are
  met on version 3 (−0.282 ns against −0.332 ns).
- The crypto engine synthesizes to 22,433 cells with 2,693 scan flops (version 2,
  `doc/crypto_engine.rst`, Sizes), against the plan's estimates of about 24,000 cells and
  4,000 to 5,000 scan flops, and its reduced configuration to 11,249 cells with 2,201 scan
  flops against about 3,000 cells and 500 to 700, because both keep the whole 128-bit GCM state (1,152 flops). Neither was padded or
  cut. The chains follow the counts (27 and 22 of about 100 cells).
- The reduced crypto engine misses functional setup at slow in CI (−0.298 ns on version 2,
  CI of commit aea6662; −0.094 ns on version 1): its
  column-serial AES round is a longer path than the full block's, which set the shared
  6.6 ns core clock. The item is on `signoff/pending`, and the reduced block is no bar.
  Its global-route repair ran 925 s in CI beside full-size runs, most of CI's length.
- Sign-off's timing group fails on the crypto engine's baseline and tool block on the same
  kinds of item as on the link controller: the decompressor ring's port skew in shift mode
  (1.35 / 0.57 ns against 0.4 ns), no buffer at `scan_out[0..2]`, and no bound on the
  decompressor's paths to the chain heads in functional mode, which the SDC separates by
  clock groups. The tool's block also has the test clock tree's root buffer
  (`clkbuf_0_test_clk_regs`) at fanout 16 against 8: it clocks the decompressor and the
  tool's 27 latches, and the tree builder left it so. On the baseline the stock chains miss
  shift hold (−0.643 / −0.328 ns) and shift output setup (−0.321 ns).
- `holdfix --routed` puts a delay cell ahead of every output port under the hold margin in
  shift mode, with no bound on their count (design review R42). A slip in the step's own
  timing, such as the one that once had it stop on 220 ports that sign-off timed above
  zero, would now be padded with cells rather than shown, and only the added area and
  sign-off's figures would tell. On the drop it put cells ahead of 112 `phy_tx_data`
  ports, 13 of them under zero. A trial of the same step on the link controller's record 15
  routed block, outside any run, put cells ahead of 98 such ports, none under zero (worst
  +0.017 ns in its own timing), where sign-off had read shift hold +0.029 ns without them,
  about 1,400 µm² that the block did not need. The link controller's figures come from the
  routed step of commit 25c42cd, which added no port cell.
- The port cells are timed in shift mode only (design review R45). A port with less
  functional setup slack at slow than a delay cell costs (0.22 to 0.62 ns) would fail
  setup, which sign-off would show and the step would not. Every port that the step has
  repaired so far had more than 4 ns.
- The crypto engine's round key register, AES state, H and hash are scanned. They hold
  values derived from the key while an operation runs, so a scan dump taken then can reveal
  a round key, from which the key follows. Only the key store is out of scan.
- One hop over 200 µm remains in the crypto engine's full stitch (293.2 µm, reason
  `dead_end`), where release 1.0's partition left five (longest 718.5 µm) among the
  falling-edge `host_rdata` registers at the die's edge. The partition now keeps a fall
  region under one chain apart from others beyond 200 µm and trades stray pieces of a run
  to a run of the same group that passes within reach.
- The shared hooks under `flow/` are copies of the link controller's frozen hooks with
  `BLOCK_*` settings, the SDC read again through one procedure and the port hold room
  removed on an error too. The link controller keeps its own copies on record 12. The
  shared `timing/port_hold.tcl` still gives the port hold room as uncertainty on registers,
  as record 11 did, and no block that takes it sets a room.

- Setup WNS at fast was open on the link controller's version 2, record 12 (+1.913 ns
  against a limit of +1.919 ns, run of commit 77ddc3a), on the input port path from
  `phy_rx_data[33]` into lane 0's falling-edge `u_rx.capture[33]`, which holds no tool cell
  and no delay cell. Its slack moves with the capture clock's arrival in each variant's own
  tree, against the register that the port budget counts from. On version 3 (commit
  25c42cd) it is open again, by 16 ps: +1.924 ns against a limit of +1.940 ns, on
  `phy_rx_data[42]` into lane 1's `u_rx.capture[8]`. Two runs, not mended.
- On the link controller's version 3 the tool's setup WNS at slow (−0.204 ns against the
  baseline's −0.080 ns) lies on lane 0's replay buffer read path into
  `u_replay.q_data[0][75]`, through a NAND2 driving 113 fF and a hold delay cell of the
  flow's repair (0.61 ns), the kind of path that set record 11's miss. Its baseline misses
  hold at slow (−0.094 ns) and fast (−0.233 ns) on `u_core_to_tx.storage` paths, which the
  tool's block meets. Setup WNS at slow is open by 76 ps against a noise of 48 ps, and
  setup TNS at slow with it (−0.788 against a limit of −0.265 ns). Not mended.
- On record 11 the release run met every bar, but setup WNS at slow (−0.152 ns, and −0.247
  ns with the present partition against a limit of −0.199 ns) lay on a path from lane 0's
  replay buffer output through three hold delay cells (2.0 ns at slow) into
  `u_replay.q_data[0][43]`. Record 11 repaired registers with short port paths with 0.20 ns
  more hold uncertainty, which applied to every hold path into such a register. Record 12
  lowers the minimum input delays in the repairs instead, and the row is met there (+0.002
  ns in the tool's block, +0.029 ns in the baseline).
- The drop takes the link controller's flow, so each record of the link controller's flow
  changes the drop's back end while the drop's own freeze record names only the drop's
  files. Its full run of 77ddc3a is on record 12, its run of 24ea72b on record 11, and
  version 2 on the link controller's record 15. From the drop's record 5 its route differs
  from the link controller's: the first global route and the antenna repairs at global and
  detailed route take `-allow_congestion`, since the drop's baseline stopped on 10
  overflowed gcell edges (GRT-0116 on record 3, GRT-0232 in `repair_antennas` on record 4).
  Record 6 also stops each detailed-route pass after iteration 40, where the router's default
  is 64, for the baseline, its reruns and the tool's run alike, because on record 5 their
  counts stood still from iteration 32 on while each stubborn-tile pass took 20 to 30
  minutes. With the bound the routes of record 6 took 4 h 2 min to 4 h 54 min each.
- The `phy_tx_data` ports' output delays count from a register of a receive tree, and in
  shift mode the transmit and receive trees both hang off the test clock, so the ports'
  shift hold depends on the skew between the two trees. On the drop 13 of them were under
  zero after routing (worst −0.012 ns in sign-off, run of commit 340c284), and the routed
  `holdfix` puts a delay cell ahead of each (the port-cell items above). A shift-mode
  exception on those ports with its proof is not built.
- The full-size reruns route at nice 10 so that the baseline and the tool's run finish
  first. Beside a second full-size run they were starved: the link controller's took 3 h 41
  min and were set to nice 0 by hand, and the drop's were stopped in their first iteration.
  A release run needs each block's full run on a machine that it does not share. With the
  link controller's and the crypto engine's full runs side by side (commits 25c42cd and
  aea6662), their reruns routed in 9,089 to 10,275 s and 8,642 to 8,745 s. The drop's
  record 6 reruns were set to nice 0 by hand once the tool's route had ended.
- With a port hold room set, the link controller's repairs read the SDC three times: the
  hooks read it just before `lc_with_port_hold_room`, which reads it again lowered and then
  once more unchanged. `lc_read_constraints` could serve the hooks' own reads, but the hooks
  are frozen with record 15. `flow.mk` spells the previous start's `flow.py start` line in
  both `drop` and `full`.
- A sign-off routing check was killed by the kernel when memory ran out beside two full-size
  runs (about 40 GB in use on 47 GB), and was run again by hand. 16 GB of swap were then
  added to the machine.
- The legalizations after the clock tree and after each repair still move cells by up to
  85 to 162 µm (record 11 baseline: 83,103 µm in all after the repair that follows the
  tree). With the tree of `sg13g2_buf_2` to `sg13g2_buf_8` (record 10) the moves halved
  and the baseline's setup WNS at slow rose from −1.130 to −0.015 ns, but the stock repair
  still cannot close a path that a later legalization reopens (`runs/link_ctrl/README.md`,
  record 9 section). 164 nets of up to 12 pins left the record 8 global route more than
  twice their half-perimeter plus 200 µm long, and sign-off's electrical check fails 36
  slew pins at slow in the record 10 tool block (worst 5.36 ns), where record 6 failed 98.
- Pins are kept 10 µm clear of the stretches that the SRAMs face, and on record 8 they
  crowd the left die edge just beyond that clearance below the two left pairs, where the
  last overflows of the first global route lay. Pins also stand at the die's corners
  beside the edge SRAMs. Neither is mended.
- The one-run build took 1 h 55 min on record 11 and 1 h 30 min on record 10 on the
  present machine, judging and DRC included; records 8 and 9 took 4 h 24 min and 3 h 47
  min on the machine before it, whose synthesis and placement took about twice as long.
  The three reruns route at nice 10 and were set to 0 by hand once the baseline and the
  tool's block were judged; they took 4,931 to 5,364 s on record 11 and end the run.
  Detailed routing decides it. The closing notes' router capacity (0.65 and 0.5 off Metal2
  and Metal3, 0.15 above) did not route the block globally on record 4 nor on record 8.
  Signals up to TopMetal1 cut the first detailed iteration from 17.6 to 10.5 minutes, but
  its violations then fell slowly against the supply straps (not adopted).
- The flow's hold views are optimistic against sign-off. With a margin of 0.05 ns the
  record 8 baseline missed hold at fast on nine endpoints (worst −0.029 ns), behind clock
  nets detoured round the SRAMs, and record 9's margin of 0.10 ns cleared them at the cost
  of setup. On record 10 the port paths read a median 0.05 / 0.11 ns and up to 0.15 / 0.41
  ns (fast / slow) less hold slack in sign-off than in the global-route view: sign-off
  chooses the register that times the port budgets on the routed tree, and the global
  route gave input buffers longer nets than the router did (93 fF against 51 fF on
  `stat_addr[5]`). Record 11 reads the SDC again in each repair's view and gives registers
  with short port paths 0.20 ns of hold room (0.25 ns of uncertainty), which left hold at
  +0.226 / +0.046 ns in its baseline and +0.200 / +0.044 ns in the tool's block. The room
  is a measured figure of one block, not derived.
- The link controller's `config.mk` and `timing/port_hold.tcl` comments give the gap of the
  `stat_addr[5]` path (0.13 / 0.32 ns, fast / slow) as the largest of the port paths,
  where over all 1,424 port endpoints it was 0.15 / 0.41 ns. Both files are frozen with
  record 11, the release run's settings, so the wording waits for the next record. The
  three lines that read the SDC again with the tree built stand in three hooks
  (`post_cts.tcl`, `repair.tcl`, `pre_global_route.tcl`) rather than in one procedure.
  `lc_with_port_hold_room` does not remove its uncertainty when the repair inside it
  stops with an error; the stage stops there too, so no database is written with it.
- The rerun noise is measured on records 8 to 11 (seeds 2, 3 and 4 against the baseline's
  0). It covers the detailed router only, since the reruns take the baseline's tree and
  global route with its repairs. Which endpoints the stock repair buffers, and where the
  legalizers then push the logic, is not part of it, and that decided record 8's open hold
  row, record 9's open setup row and record 10's hold rows. On record 10 one rerun missed
  hold at slow itself (−0.009 ns).
- The router's seeds 0 and 1 give the same route, so the reruns take seeds 2, 3 and 4.
- Each antenna round reroutes the whole block, pin access included (about 20 minutes at
  full size). On record 8 the baseline, the tool's block and every rerun needed one
  round (8 to 26 diodes), where record 5 needed three. On record 9 the tool's block and
  one rerun needed one round (12 and 24 diodes), the baseline and two reruns two. Before
  record 8 most rounds came from input ports in front of the SRAMs; a diode beside each
  input had left one round on the reduced block, so it was not put into the flow.
- `holdfix` stops at `hold.guard_s` (3600 s by default); a margin that makes thousands
  of hops short places a delay cell every few seconds, so such a run stops there.
- The version 1 bar table in `runs/link_ctrl/README.md` predates the fixes of this
  release, so it is no measure of the present tool.
- Neither `holdfix` nor `verify` checks that the function is unchanged: a wrong rewiring
  is caught only by sign-off's equivalence group, which `make full` runs on every variant.
  `holdfix` also refuses a database whose falling-edge-only chains have no tail latch, so
  blocks stitched before the tail latch must be stitched again.
- An ECO route stopped by DRT-1231 stops the routed hold step; the retry with those
  nets' wires destroyed is not built. A hop left short because no free site was found is
  listed as `no_move`. On record 8 the step's route of 181 nets took 18.6 minutes, and
  on record 9 that of 16 nets 13.9 minutes, most of it the router's pin access and first
  passes over the whole block. On record 11 it routed 17 nets in 8.4 minutes.
- Sign-off's timing group fails items outside the bar table on both blocks, in version 1
  and in version 2's reduced runs: `electrical` (SRAM `A_DOUT` at 65 to 67 fF against
  64 fF, the root buffer of a gated statistics clock at fanout 16 against 8, and no
  buffer at the `scan_out` ports), `constrained` (in functional mode the paths from the
  decompressor's `test_clk` registers to chain heads' SCD pins have no bound, because the
  SDC separates the clocks by groups), and `clocks` (the decompressor registers' port
  skew in shift mode). They are block constraint and flow faults, not closed.
- The link controller's version 3 synthesizes in its flow to 50,985 cells with 9,113 flops
  (9,044 scan cells), against the plan's estimate of about 32,000 cells and 6,400
  flops, and the reduced configuration to about 9,000 cells against about 3,000. Neither
  was padded or cut.
- 16 hops over 200 µm remain in the link controller's full stitch (4.6 mm, longest 574.0
  µm), against 30 (9.3 mm, longest 587 µm) before the partition's trades. The report gives
  each its reason: 5 lie inside a synchronizer segment, 4 join pieces of one group more
  than 200 µm apart in one chain (`split_group`), and 7 are `dead_end` hops, where the
  order left no cell of the group within 200 µm. A `dead_end` reason states what the
  order left, not that a better order could not avoid the hop, and `split_group` can
  count more crossings between pieces than the pieces need (the detail gives both).
- The partition does not always fill whole chains with a group first: rise groups of 13,
  13 and 14 cells in chains of 10 are packed 10+3, 7+3 and 10+4, against the
  specification's wording (listed strict xfail in `tests/test_spec_partition_regions.py`).
- `stitch --previous-map` changes far more hops than the lower bound, mostly in
  rebalancing, because the drop's error counters lie in other parts of the core than the
  statistics registers it removes, so cells must pass across many chains. Moving runs in
  place of single cells took the reduced drop's stitch from 367 to 149 changed hops
  (bound 85) and the full drop's from 2,276 to 1,029 over the release 1.0 map (bound 664)
  (`runs/link_drop/README.md`, "Rebalancing by runs").
- Over the present link controller stitch's map, the full drop stitched offline keeps
  16 hops over 200 µm, all of them hops of the previous chains (longest 578 µm), with 878
  changed hops, where it had made 7 such hops (longest 941 µm) with 971 changed hops.
  New cells beyond 200 µm of their group wait for the new cells near them, kept long hops
  no longer pay for new ones, a path with a long step gives way to a nearby opened
  group, and an exchange between chains mends what is left
  (`runs/link_drop/README.md`, "Long hops of the rebalancing"). The stitch through
  `bin/ouidah-scan` and the back end were not run on these changes. The full drop now
  opens 6 groups (6 lockup latches, against 1), and an exchange changes up to six hops
  to remove one long hop. Inserted cells still never move.
- `stitch --previous-map` refuses a map of another chain count with "... but the
  configuration has N", where a test written from the specification expects holdfix's
  wording "... but the database has N" (listed strict expected failure). The
  specification states the message for `holdfix` only.
- The full-size drop's run (commit 24ea72b) changed 1,168 hops on its final map against a
  lower bound of 664, 173 of them by `holdfix` reorders, which shifted runs of up to 138
  cells. A fresh stitch changes 6,415. Its chains are estimated 15% longer than a fresh
  stitch's (283,889 against 247,287 µm). The run's stitch predates the long-hop changes of
  rebalancing, which on the same start and map give 1,069 changed hops, 9 lockup latches
  against 2, and 3 long hops made by the drop against 12, and have not been through a back
  end. A survivor is held at its old place even where the drop changed its logic (the 192
  counter bits that gained an enable), and synthesis keeps a FIFO pointer's top bit under
  either its Gray or its binary name, which can change between the two netlists, so such a
  bit counts as removed and inserted. The drop's freeze record was written after its run
  had started, with no file changed.
- On the drop's version 1 (the `make full` of commit 24ea72b) the eight functional rows were
  never judged: its three reruns were still routing when the run was
  stopped (one in its 35th stubborn-tile iteration), so the noise is unknown. Its hold WNS
  at fast is −0.024 ns against the baseline's −0.012 ns on a
  functional path without tool cells, and both baseline and tool miss hold at fast there,
  a miss of the stock flow's repair on the drop. The drop's `make full` took from 15:24 to
  past 21:10 beside two other full-size runs, against the plan's 3 hours.
- The drop's baseline and its reruns do not route clean. On record 6 (commit c87d724) each
  of their detailed-route passes ran to its bound of 40 iterations, three passes with
  antenna repairs between them, and each route ends with 3 to 9 router violations. The
  baseline keeps two shorts in sign-off's routing group: `g_lane[2].rx_stats[36]` against
  the Metal5 supply strap 2 µm inside the top (pin) edge of lane 2's transmit-buffer SRAM,
  and a clock net against a signal net on Metal2 at lane 1's receive-buffer pin edge. The
  tool's route of the same start reaches 0 violations in its sixteenth iteration. The
  drop's functional rows are judged against this baseline, whose worst setup path at slow
  (−3.575 ns, a statistics counter's carry) runs through nets routed three to four times
  their half-perimeter, where the tool's block reads −0.520 ns on the same gates. How much
  of that gap would remain against a baseline that routed clean is not known. A floorplan
  that moves the SRAMs' pin edges off the congested gcell rows would need a new record of
  the link controller too, and was not tried.
- `set_global_routing_region_adjustment` cannot derate the gcells along an SRAM edge here:
  in gcells that the SRAM had already emptied the router's capacity wrapped round
  (GRT-0113, "reducedCap: 0, 65533"), and the derated Metal3 resources read −18,153%. It was
  tried on the drop's baseline outside any record and stopped. A second trial kept four rows
  along each SRAM's pin edge free of cells during the drop's placement, and the baseline's
  first global route came out worse (65 overflowed gcell edges for 10, 13% more wire).
- The drop's five RTL modules in `blocks/link_drop/rtl` are whole copies of the released
  modules with the drop's changes, and its design descriptions copy the link controller's
  file lists with those five swapped. A change to a released module must be made in both.
- Each statistics counter takes its events through one register of its own domain
  (`counted`), which samples a change that another domain's reset causes at any time. That
  flop has a whole cycle to settle before the counter reads it, but it is one flop, not a
  two-flop synchronizer. `tools/reset_reach.py` passes because its targets are the counters;
  with `counted` itself as the target it reports 18 violations in each link controller
  variant.
- The training model (`model/link_training.m`, outside CI) fails its settled check, which is
  kept as the listed miss `training_settled`. A lane's seen flags are cleared only when it
  returns to TS1 itself, so a lane can come up on a TS2 from before the far end restarted
  and then retrain once the far end is up, where noise or a receive side still in reset
  hid one end's TS2 words. From every state both ends can still come up, and the runs
  without the settled check pass. Not mended: clearing the seen TS2 on a stable TS1 is the
  likely mend, and it would need new layouts of the link controller and the drop. The
  model scales the counts to 2, 3 and 6 words and lets the two clocks run at any ratio.
- Two of the new bench runs pass on the RTL before its change as well: `train_lost_ts2_near`,
  because the bench's far end follows the 128-TS2 bound and retrains the block itself, and
  the crypto engine's `reset_done`, because a zero-delay simulation cannot place an edge
  between two clears of one reset. The first defect is caught by `train_lost_ts2_far`, the
  second by `tools/reset_reach.py`.
- The crypto engine reports an operation that a core reset ends as aborted because the done
  toggle passes one host flop more than `core_ready`. That holds while the toggle's clear and
  the host pipeline reset's assertion reach the host domain within one host cycle of each
  other, which follows from the reset tree (both come from `any_own_rst_n`) and is bounded
  by no constraint. A done toggle that crossed before the reset is still taken in the two
  host cycles before `core_ready` falls, and the operation is then reported done with its
  own tag, because no reset clears `u_core.tag`. The bench's `reset_tag_sweep` sweeps the
  reset over the last 14 host cycles of an operation at three phases, and a zero-delay
  simulation cannot place the reset between the two clears.
- Record 15 keeps the nets whose every load is a kept cell before the link controller's repair
  after the tree. The shared hooks under `flow/` that the crypto engine takes have no such
  step, so its kept entropy synchronizer (`u_entropy.*`) is open to the same RSZ-3009 stop.
  In the link controller's databases after the tree only `u_debug.u_status_buf` of the
  `u_debug.*` cells carries the dont-touch flag; the five status registers do not.
- Q_N is never used as a scan output, so every map parity is 0: the snapshot carries no
  Q_N net.
- A chain that ends on a falling-edge cell now ends in a tail latch (design review R25),
  so that its tail changes after the rising edge. Sign-off's shift output setup had failed
  such tails (version 2 tool block −1.309 ns at `scan_out[0]`; version 1 −2.50 ns, and the
  stock stitcher's −1.98 ns, which the baseline keeps). The tail latch is covered by
  `tests/test_spec_tail_latch.py` on small blocks, and the record 8 tool block, routed
  with 4 tail latches, passed `verify` and every shift-mode item of sign-off's slack
  check.
- The shift bench checks loads only: unload, the compactor and X-masking are not
  simulated, and the simulation has no delays.
- The stock stitcher files falling-edge receive flops as rising ones, so the baseline
  carries rise-to-fall hops. This is recorded as a limit of the stock stitcher.
- The added-area meter does not count antenna diodes on chain nets or ties that reach a
  latch through a buffer, and would count a functional latch whose D pin sits on a chain
  net.
- A stopped routed hook writes no stamp, so the hook runs again on every rerun of the
  variant, and a stale `routed_hook.stopped` stays until a hook succeeds. Any change to a
  block's `config.mk` reruns every stage, even where the changed setting is read by one
  stage only.
- The link controller's bench catches 22 of 30 drawn mutants in the reduced block,
  below sign-off's 26.
- `verify` reports a latch on a plain hop (same tree, or fall to rise) as a failure.
- `tools/check_patterns.py` assumes the test ports that both blocks share (`test_clk`,
  `scan_rst_n`, `scan_in`, `test_mode`, `scan_en`) and builds its bench with 8 jobs.
- CI is near the 20 minutes aimed at only when it has the machine to itself. A clean clone
  of commit 169c06f passed `.ci/run` with an empty HOME in 1,246 s beside a trial placement and
  global route of the drop, with 861 unit tests passed, 2 listed misses and 4 of 4 planted faults
  caught, and the CI of commit 4e2d1b8 passed in 1,182 s. A clean clone of c87d724 passed in
  2,082 s beside the drop's five detailed routes (863 unit tests passed, 2 listed misses, 4 of
  4 planted faults caught); the commits after it change README and runs/ only. Beside
  full-size runs CI took 1,755 to 2,460 s (commits b5346ec to f57aa46), and at load
  averages up to 90 one run of
  f57aa46 failed on unit-test time-outs (`openroad` runs stopped at 900 s). The reduced
  crypto engine, at 11,114 cells rather than the planned 3,000, decides its length: 384 s of
  global route with repair and 889 s of detailed route on commit 18ae39b. CI on commit
  f619404 failed after 1,631 s because planted fault F03's line had been rewritten; the row
  now follows its line, and `tests/test_fault_table.py` plants every row on the present
  tree.
