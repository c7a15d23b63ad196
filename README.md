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
| `tools/` | flow driver, decompressor design and RTL generator, pattern checker, shift bench, meters, planted faults |
| `model/` | Murphi models of the link controller's replay protocol |
| `signoff/` | sign-off configurations of the test blocks |
| `doc/` | user guide (`doc/user_guide.rst`), specification, internals, design review, link controller |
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
    make model                    # Murphi models of the replay protocol (outside CI)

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

## Testing

The test command is

    make ci

It checks the freeze, then runs the reduced link controller end to end, with the unit
tests, the start's constraint checks and the planted faults beside it.

## Status

The release bars have not been judged on version 2 of the full-size link controller, so
none of them is declared met for the release. The latest full-size figures come from
commits 6997494 and dc3a733 (freeze records 6 and 7, `runs/link_ctrl/README.md`, first
section):

- The record 6 baseline was routed and judged. It passed placement, equivalence,
  structure, crossings and routing, and read functional setup −2.118 ns (TNS −34.86 ns)
  at slow and hold −0.231 ns at fast, with shift hold −1.647 / −0.895 ns (slow / fast).
  Its worst setup path runs through two repair buffers whose nets the later incremental
  routes detoured round the SRAMs, so the period check is still not made. Its DRC
  found 0 markers (3,603 s).
- The tool's block of the present tool (28 hops over 200 µm in the stitch) passed the
  tree, `holdfix` and global route on record 7, but its detailed route and the routed
  step had not finished at the stop, so the tool's bar table is not made. The record 6
  run of the tool's block had stopped in global route (design review R29).
- The seed reruns were stopped in their first route, so the functional noise is not
  measured.
- The full-size start stitched twice gave byte-identical change list, SCANDEF and map.

The first release's bars apply to the full-size link controller after routing and
extraction. The last full-size bar table was judged on freeze version 1 of the block and
is kept below. It was decided more by the block and its flow than by the stitcher, so the
block was revised as version 2 (freeze record 5 in `blocks/link_ctrl/freeze.json`).
Version 2 went through routing at full size for the first time in a `make full` of
commits c41ce6b and 9cdb0fc. At the stop its baseline was routed and judged for timing,
area and scan wire, and passed sign-off's placement, structure, crossings, equivalence
and routing checks; the tool's block was in the antenna rounds of its detailed route, and the
reruns in their first route, so the version 2 bar table has not been made (`runs/link_ctrl/README.md`, and the
known issues). The version 2 baseline (seed 0) read shift hold −1.527 / −0.860 ns (slow /
fast), functional setup WNS −2.362 ns and TNS −89.44 ns at slow and +1.866 ns at fast,
functional hold WNS +0.048 ns at slow and −0.179 ns (TNS −2.237 ns) at fast,
1,148,885 µm² of standard cells and 372,738 µm of routed scan wire. The tool reports
version 1.0.0, but the release run has not been made.

The same build folder was then taken on by commit 48fb036, and the tool's variant ran to
its end: its routed hold step finished at full size with 0 router violations (49 hops
under the margin, 42 delay cells, 261 nets routed again in 19.6 min, worst hop +0.049 ns
by the tool's timer), sign-off's routing and crossings checks passed, its DRC exited 0
(3,572 s; the baseline's 6,390 s), and 2,000 cubes loaded with 0 misses. Its functional
setup at slow read −5.778 ns, worse than the baseline's, on long routed detours round the
SRAMs (design review R24). That machine was replaced and its build folder lost before
`make bars` ran, so these figures stand only in `runs/link_ctrl/README.md`.

On the next machine `make full` of commit ab2fce4 rebuilt freeze record 5 from an empty
folder, and its baseline reproduced the figures above exactly (start 450 s, baseline
detailed route 8,820 s beside four other routes). The detours were then traced to the
flow's wire capacitance: global route draws them too, but the platform gives Metal5
0.086 fF/µm where the kit's RCX extraction of the routed baseline gives 0.201, and the
detours run on Metal5 over the SRAMs. Freeze record 6 (commit 73b01a2) fits the flow's
capacitance of Metal2 to Metal5 to that extraction. On the baseline's own netlist the
flow's estimate then reads sign-off's worst setup path at −2.091 ns and TNS −87.84 ns
(sign-off −2.362 ns and −89.44 ns), where it read −1.374 ns on another path and
−38.74 ns before. Record 6 has not been built at full size, so the version 2 bar table
is still to be made. The tool's tail latch (commit 3308fd0) is also in none of the
full-size runs. In the same build the tool's routed hold step was found to move repair
buffers that also drive functional logic (sign-off's equivalence failed); with the fix of
commit 76e542b the step, rerun by hand on the routed database, kept the function, routed
with 0 violations and met shift hold at both corners (+0.171 / +0.053 ns), while the
tool block's functional setup stayed at −5.778 ns against the baseline's −2.362 ns.

Version 1, from the full-size runs recorded in `runs/link_ctrl/README.md`: the start and
baseline of freeze version 1 and the tool's run on commit 9d5bf3d, judged with the
meters and `tools/bars.py` of commit fb5c6e2 (`make bars CFG=full`, where the noise was
then the spread over the three reruns only). The tool's run finished without its routed
hold step, which stopped on a timer fault since mended.

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 64 chains, longest minus shortest at most 1 (verify) | 64 chains of 130 to 143 | — | 64 chains, spread ≤ 1 | 64 chains of 139 to 140 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -1.405 ns | — | +0.000 ns | +0.160 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -0.795 ns | — | +0.000 ns | -0.021 ns | open |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over three seeds) | -4.768 ns | 0.000 ns | -4.768 ns | -3.794 ns | met |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over three seeds) | -142.562 ns | 0.000 ns | -142.562 ns | -171.889 ns | open |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over three seeds) | +1.473 ns | 0.000 ns | +1.473 ns | +1.764 ns | met |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over three seeds) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over three seeds) | +0.007 ns | 0.000 ns | +0.007 ns | -0.016 ns | open |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over three seeds) | +0.000 ns | 0.000 ns | +0.000 ns | -0.025 ns | open |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over three seeds) | -0.066 ns | 0.000 ns | -0.066 ns | -0.067 ns | open |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over three seeds) | -0.840 ns | 0.000 ns | -0.840 ns | -0.328 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 1,132,859 µm² | — | 1,155,516 µm² | 1,134,396 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 19,113 µm² (2% of the start's 955,632 µm²) | 4,467 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 343,436 µm | — | 291,921 µm | 278,709 µm (0.812) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 388,782 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | pass, 0 violations, 3,422,521 µm wire | — | pass, 0 violations | pass, 0 violations, 3,342,756 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | — | not judged: no build/link_ctrl/full/tool/signoff/drc/report.json |

Thirteen rows were met: chain count and lengths, shift hold at the slow corner, both
area bars, scan wire (0.812 of the stock stitcher's), the 2,000 cubes, placement,
routing, equivalence and four of the eight functional figures. Five were open. Shift
hold missed by 21 ps on 3 hops at the fast corner, which the routed step repairs now
(design review R19: 0 router violations, worst hop +0.051 ns, run by hand on the same
routed block). Functional setup TNS at the slow corner was 29 ns worse than the
baseline's, all of it recovery checks behind the link reset synchronizers, where the
repair had sized one buffer of the reset distribution differently (setup endpoints alone
were 3.3 ns better). Functional hold WNS was worse by 23 ps at the slow corner and
0.3 ps at the fast one, against a measured noise of 0 that the version 1 reruns could not
vary. DRC of the tool's block was not judged. No target has had three attempts yet, so
none is declared missed.

### Version 2

Version 2 registers the statistics address before the counter multiplexer, narrows
`stat_data` to its 16 bits, and changes the flow so that it repairs the view that sign-off
judges: wire capacitance estimated per corner as sign-off extracts it, a 1.5 ns slew limit
in the SDC with repair margins, timing-driven placement, `OR_K` so that reruns with other
router seeds vary, and no stock chain ending on a synchronizer's first stage. The causes
and their figures are in `runs/link_ctrl/README.md` and design review rows R7, R17 and
R20.

Full size: the version 2 start has 51,258 placed cells, 960,433 µm² of standard cells
(66.3% of the free core) and 8,964 scan cells (rx 3,807, tx 2,155, core 3,002). The tool
of commit 8ce5f79 stitched it into 64 chains of 140 or 141 cells with 2 lockups and 56
head latches, an estimated 267.7 mm of scan wire and 34 hops over 200 µm (10.4 mm,
longest 603 µm), in 110 s (`runs/link_ctrl/full_v2_tool_chains.png`). The baseline's
global route did not converge in 30 iterations at the router capacity the flow first set
for version 2, and was stopped after two hours in which it had disabled the non-default
rules of 12 clock nets. With Metal4 and Metal5 left whole it converged, in a probe and
then in `make full` (1,500 s for the stage with its repair, 141 hold buffers), and the
baseline's detailed route reached 0 violations (known issues).

The reduced block of version 2 (1,911 scan cells, 8 chains) was built on commit 68ea208's
flow and judged by sign-off (timing group) and the project's meters. It is no release
bar, and its noise was not measured:

| figure | stock stitcher | ouidah-scan |
|---|---|---|
| chain lengths | 228 to 265 | 238 or 239 |
| shift hold WNS, slow / fast | −0.477 / −0.267 ns | +0.328 / +0.098 ns |
| functional setup WNS, slow / fast | +0.465 / +1.946 ns | +0.256 / +1.953 ns |
| functional hold WNS, slow / fast | +0.036 / +0.008 ns | +0.104 / +0.022 ns |
| standard-cell area | 231,338 µm² | 231,668 µm² (+0.14%) |
| cells added on the chain paths | 14.5 µm² (1 buffer) | 326.6 µm² (9 latches, 9 ties) |
| scan wire | 41,752 µm | 29,730 µm (0.712) |
| structure, crossings | pass, pass | pass, fail (a chain ended on `u_core_reset.reset_meta`) |

The crossing failure was the tool's: it found synchronizers only by a D input from
another domain, and a reset synchronizer's first stage loads a constant. The tool now
finds them by their structure too (commit after 68ea208, `tests/test_reset_synchronizer.py`);
the reduced block has not been rebuilt with that fix here, CI rebuilds it.

CI (`make ci`) runs the freeze check, the unit tests, the reduced link controller from
synthesis through stitch, clock tree, `holdfix`, routing and `verify`, 200 cubes on the
routed netlist, sign-off's slack check (shift hold included), its structure and crossing
checks on the tool block and the start, sign-off's early constraint checks and the
planted faults of `tests/faults/table.csv`.

## Known issues

- Freeze record 7 is not built whole: in its only full-size build the baseline and the
  reruns took the record 6 global route, and the tool's variant took record 7's, after
  its record 6 global route stopped on four gcells one track over (R29). A rerun of the
  baseline's global route on record 7 sized other cells for hold, so the two records
  are not shown to give the same baseline.
- The repairs at global route now see the load that sign-off reads (freeze record 6),
  but the incremental routes after the hold and antenna repairs detour some nets round
  the SRAMs afterwards, and nothing repairs them later. On the record 6 baseline two
  `buf_1` repair buffers drive 463 and 527 fF with 2.9 and 3.3 ns slews on nets of about
  430 µm half-perimeter, giving the worst setup path (−2.118 ns at slow; the repair at
  global route had ended at −0.094 ns), and sign-off's electrical check fails 98 slew
  pins at slow. A repair after the last incremental route, tried by hand, moved the
  detour to another net of the same path (−2.771 to −2.829 ns in the flow's view), so
  the cause is the routing capacity between those SRAMs.
- Version 2 has not been judged at full size. Its `make full` ran from an empty build
  folder on commit c41ce6b until the stock hold repair at global route was seen to take
  minutes a buffer (SRAM inputs, design review R22); it was then taken on from the clock
  tree by commit 9cdb0fc, whose repair after the tree gives SRAM inputs 0.35 ns more hold
  slack (freeze record 5), and had not finished at the stop. No `make full` has yet run
  from an empty folder to the bar table in one go.
- The one-run build does not fit the 4½ hours set for it. Detailed routing decides it:
  the version 2 baseline's first route took 1 h 40 min on about six cores (7.8
  CPU-hours), and three antenna rounds after it 10 to 11 minutes each, beside the tool's
  route and the reruns, while the start took 13 minutes and global routing 25. The
  router-time cut of the closing notes (0.65 and 0.5 on Metal2 and Metal3) did not route
  this block globally (attempt 1); the flow keeps Metal4 and Metal5 whole at 0.45/0.35
  (attempt 2). Signals up to TopMetal1 with 0.65/0.5/0.15/0.15/0 (attempt 3) cut global
  route to 1,185 s and the detailed route's first iteration from 17.6 to 10.5 min, but
  its violations then fell slowly (627 after the eighth iteration, signal against supply
  near the SRAM straps and TopMetal1 stripes), and the run was lost with its machine
  undecided. Marking the SRAMs' Metal4 as used for global route took 0.28% of Metal4's
  capacity and changed nothing, since global route already counts it as full (R24). On
  the present machine the record 5 start took 86 s, 23 s and 341 s (synthesis,
  floorplan, placement), the baseline's tree 279 s, its global route 1,408 s and its
  detailed route with three antenna rounds 8,820 s, beside the tool's route and the three
  reruns (commit ab2fce4). Its three antenna rounds took 18 minutes each; antenna repair
  at global route with a 30% ratio margin found nothing to repair and did not remove
  them on the reduced block, so it was taken out again.
- The version 2 baseline is not the stock flow's best yet. Its worst setup path (−2.362
  ns) runs through a `dlygate4sd3_1` that the hold repair after the tree put behind a
  flop whose chain hop was short of hold; its net was routed 1,791 µm round an SRAM for a
  200 µm hop, so the cell drives 402 fF with a 2.56 ns edge, where the flow's estimate,
  whose repairs follow, read 239 fF (R24: the platform's Metal5 capacitance, fitted in
  freeze record 6, which has not been built at full size). The tool's block met the same
  detours harder (setup −5.778 ns at slow, from a transmit buffer SRAM's output).
  Sign-off's electrical check fails 322 slew and 19 capacitance pins at slow for such
  cells, and 35 fast-corner hold misses are left (worst an SRAM address pin, −0.179 ns).
  The period check of the block's worst internal path is therefore not made.
- The repair after the tree now puts hold delay on SRAM inputs with 0.35 ns to spare. In
  the tool's block it placed a 0.67 ns delay cell on a transmit buffer's data input
  whose setup path is long, and global route read −0.469 ns there (the baseline
  −0.035 ns, on another path). Sign-off's figure for it is not yet known.
- The router's seeds 0 and 1 give the same route, so the reruns take seeds 2, 3 and 4.
  On record 6, seeds 2 and 3 left the same number of violations after the first
  iteration (21,280; seed 4 21,213, the baseline 21,424), and the reruns were stopped
  there.
- Most antenna rounds come from input ports whose first cell sits far from the pin (179
  of 298 inputs over 100 µm; 124 of the baseline's 188 nets with diodes are inputs). A
  diode beside each input left one round on the reduced block (an internal net), so it
  was not put into the flow. The record 6 baseline needed one round, record 5 three.
- `holdfix` stops at `hold.guard_s` (3600 s by default); a margin that makes thousands
  of hops short places a delay cell every few seconds, so such a run stops there.
- The version 1 bar table above is the latest judged at full size. Its tool run predates
  the fixes of this release (counted-effort ordering, region packing, reset
  synchronizers, the routed ECO), so it is no measure of the present tool.
- The routed hold step changed the function of the full version 2 tool block (ab2fce4):
  it moved the inputs of three repair buffers that sat on chain hops and also drove
  functional logic, and sign-off's equivalence check failed 238 registers and 2 SRAM
  inputs. The fix (design review R26) rewires such hops behind the shared buffer. Run
  again by hand on the same routed database with the fix, the step routed 265 nets with
  0 router violations, and sign-off passed equivalence, placement and routing and read
  shift hold +0.171 / +0.053 ns (slow / fast); 2,000 cubes loaded with 0 misses. That
  run was outside `make full`, on commit ab2fce4's tool with the fix applied, and its
  DRC was not run.
- Neither `holdfix` nor `verify` checks that the function is unchanged: a wrong rewiring
  is caught only by sign-off's equivalence group, which `make full` runs on every variant.
  `holdfix` also refuses a database whose falling-edge-only chains have no tail latch, so
  blocks stitched before the tail latch must be stitched again.
- The routed hold step ran inside `make tool` on the full version 2 block (0 router
  violations, 19.6 min of routing) and the block was judged, but sign-off's shift hold
  figures of that block were not read before its machine was lost, so the step's bar is
  not recorded as met. One hop stayed under the 0.05 ns margin (+0.049 ns). An ECO
  route stopped by DRT-1231 stops the step; the retry with those nets' wires destroyed
  is not built. A hop left short because no free
  site was found is listed as `no_move`.
- The full-size rerun noise of version 2 is not measured. On the reduced block two seeds
  with `OR_K` = 10 routed differently and two without `OR_K` identically. At full size
  seeds 2, 3 and 4 left 21,037, 21,176 and 21,282 violations after the first iteration
  against the baseline's 21,256, and were stopped in their third iteration (commit
  ab2fce4), since at a lower priority beside the other routes they would not have ended
  in the session.
- Sign-off's timing group fails items outside the bar table on both blocks, in version 1
  and in version 2's reduced runs: `electrical` (SRAM `A_DOUT` at 65 to 67 fF against
  64 fF, the root buffer of a gated statistics clock at fanout 16 against 8, and no
  buffer at the `scan_out` ports), `constrained` (in functional mode the paths from the
  decompressor's `test_clk` registers to chain heads' SCD pins have no bound, because the
  SDC separates the clocks by groups), and `clocks` (the decompressor registers' port
  skew in shift mode). They are block constraint and flow faults, not closed.
- The link controller synthesizes to about 50,500 cells with 9,026 flops (51,258 placed
  cells, 8,964 scan cells), against the plan's estimate of about 32,000 cells and 6,400
  flops, and the reduced configuration to about 9,000 cells against about 3,000. Neither
  was padded or cut.
- 28 hops over 200 µm remain in the full-size stitch (9.4 mm, longest 811 µm; 34,
  10.4 mm and 603 µm before the partition charged cuts for the placement parts they
  reach into). 21 are on whole chains in sparse or U-shaped parts of the core and
  transmit groups that straight cuts cannot follow, 5 on shared chains, whose falling
  remainders the packing pairs with rising parts by count alone, and 2 on a whole
  falling chain whose region holds 6 cells 330 µm from the rest
  (`runs/link_ctrl/README.md`).
- The partition does not always fill whole chains with a group first: rise groups of 13,
  13 and 14 cells in chains of 10 are packed 10+3, 7+3 and 10+4, against the
  specification's wording (listed strict xfail in `tests/test_spec_partition_regions.py`).
- Since the region packing, `stitch --previous-map` after a small drop changes 31 hops
  against a limit of 24 (3 times the lower bound) in `tests/test_core_dev_core.py`
  (listed strict xfail). It has not run on a block after a real drop; on a synthetic
  6,400-cell case with 30 removals and 64 insertions in one spot it changed 765 hops. The
  drop flow's incremental placement (second review S1) is not built.
- Q_N is never used as a scan output, so every map parity is 0: the snapshot carries no
  Q_N net.
- A chain that ends on a falling-edge cell now ends in a tail latch (design review R25),
  so that its tail changes after the rising edge. Sign-off's shift output setup had failed
  such tails (version 2 tool block −1.309 ns at `scan_out[0]`; version 1 −2.50 ns, and the
  stock stitcher's −1.98 ns, which the baseline keeps). The tail latch is covered by
  `tests/test_spec_tail_latch.py` on small blocks. The full-size start of freeze record 5
  stitched with it has 4 tail latches on its 4 falling-edge-only chains and passed
  `verify` (191 s beside other runs), but no full-size block with it has been routed.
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
- `tools/check_patterns.py` knows the link controller's port names and builds its bench
  with 8 jobs.
- `.ci/run` of commit e49fe5e passed with an empty HOME in 29.1 min beside a full-size
  detailed route and a timing experiment (611 unit tests, 4 of 4 planted faults, slack
  31 of 31, 200 cubes with 0 misses); it was not timed alone.
- CI took 1,183 s (19.7 min) on a clean clone of commit 3c89308 with an empty HOME and
  almost nothing else running, against 414 s for commit 48fb036: the reduced placement
  took 162 s and its detailed route 633 s with two antenna rounds after the first route
  (44 s and 159 s before), beside the unit tests and the planted faults. The cause (freeze
  record 6's repairs, the antenna rounds, or the load of the tests beside them) has not
  been examined. 587 unit tests passed with 2 listed misses, 4 of 4 planted faults were
  caught, and sign-off's slack (31 of 31), structure and crossings passed.
- CI's time depends on the machine. A clean clone of commit 48fb036 passed `.ci/run`
  with an empty HOME in 414 s (6.9 min) with nothing else running, on the machine that
  replaced the earlier one (reduced start 60 s, global route 55 s, detailed route 159 s;
  537 unit tests passed with 2 listed misses, 4 of 4 planted faults caught, 31 of 31
  slack items, 200 cubes with 0 misses). On the earlier machine the last CI at a stop,
  also alone, took 1,336 s, over the 20 minutes aimed at.
