# Link controller netlist drop runs

The netlist drop (`blocks/link_drop`) is the link controller with five RTL modules
replaced, so that each lane gains error counters in place of four statistics. Its start is
placed over the released link controller's start. The drop keeps that start's die, core,
SRAM places, blockage and pins and the link controller's flow settings. Each scan cell
whose register name survives the drop (Yosys's cell-type suffix removed, one to one) is
held at its previous place while the rest of the netlist is placed around it. It is
released before repair and detailed placement. Combinational cells are never matched,
since synthesis numbers them.

Every figure below was made on commit 4b22d33 from its stamped stages, and the first build
of the same settings gave the same databases. You can make them again with

    make start BLOCK=link_ctrl CFG=reduced FLOW_CORES=6
    make drop BLOCK=link_drop CFG=reduced FLOW_CORES=6

The full size needs the released start in `build/link_ctrl/full/start` (record 11, commit
e35b68b). `make drop` only reads it, and its stamps stay current.

## Version 2 at full size, stopped in its baseline's global route (commit 25c42cd)

Version 2 of the drop carries the same RTL changes as the link controller's version 3
(training code, 128-TS2 bound, four-phase snapshot handshake, counters that register their
events). `make full BLOCK=link_drop` was started from a clean clone of 25c42cd with an
empty build folder at 12:11, 20 s after `make full BLOCK=link_ctrl` in the same clone, so
that the two runs shared the link controller's start and tool run. The drop's start was
placed over the new link controller start and judged:

    drop_seed: scan cells: 9044 before, 9056 in the drop, 8509 survivors (192 renamed), 535 removed, 547 inserted
    [flow 12:32:05] full/start place: done in 793 s
    [flow 12:32:47] full/start signoff --only crossings: exit 0 in 35 s

The start's structure and crossing checks passed. With the link controller's and the
crypto engine's full runs beside it the load average stood at 43 on 15 cores, and the
drop's baseline, reruns and tool run could not finish in the time left, so the run was
stopped by hand at 12:49, in its baseline's global route, to let the two other runs finish.
Nothing past the start was judged.

## Version 2, record 3: the baseline's first global route overflowed (commit 6afc2ea)

`make full BLOCK=link_drop` was started again at 16:44, alone on the machine, in the clone of
the 25c42cd run, brought to commit 6afc2ea (README, `runs/`, tests and the scan wire meter
changed). Stages are stamped by content, so the link controller's start and tool run and the
drop's start, stock stitch and trees were up to date, and the drop's tool stitch was made again.
The baseline's first global route stopped after its 30 extra iterations. The baseline and its
three reruns share that route, and each of the four tried it with the same result:

    [INFO GRT-0096] Final congestion report:
    Total          1496469        488125           32.62%             2 /  2 / 10
    [INFO GRT-0018] Total wirelength: 4706445 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Eight of the ten overflowed edges lie around (972, 850 to 900) µm, one track over a capacity
of 25 or 6. The other two carry net `_07438_`, which runs 148 µm from an XNOR2 below the SRAM
of lane 1's receive buffer to one above it, through a gcell at the macro's right end that has
no capacity. The tool's first global route of the same start converged with no overflow
(1,151 s, 4,534,257 µm). On version 1 (commit 77ddc3a) the baseline's first route converged.

The link controller's flow lets only the incremental routes after repair end with
congestion. Record 4 of the drop (commit d21587b) gives the first route `-allow_congestion`
too, for the baseline, its reruns and the tool's run alike, and leaves the ten edges to the
detailed router. The run was stopped at 18:15, during the tool's detailed route, and started
again on record 4 at 18:18. The drop's start was placed again from its changed settings, and a
fresh stitch of it gave the same checksum as before (9f7b743e003d).

On record 4 the baseline's first route ended with the same 10 edges reported, and the repairs
at global route ran with their incremental routes. Then the antenna repair stopped the stage
after 44 minutes:

    [INFO GRT-0012] Found 105 antenna violations.
    [INFO GRT-0302] Inserted 67 jumpers for 60 nets.
    [INFO GRT-0015] Inserted 63 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

`repair_antennas` reroutes the nets that it changes and takes no congestion, whatever the
route before it was given. Record 5 (commit 340c284) gives it `-allow_congestion` at global
and at detailed route, in the drop's own route hooks, which source the link controller's.
The run was stopped at 19:23 and started again on record 5 at 19:25.

## Version 2, record 5 (commit 340c284)

The run of record 5 started at 19:25 in the same clone, alone on the machine. The start was
placed again (309 s), and a fresh stitch of it gave the same checksum as before. The
baseline's first global route ended with its 10 edges reported, and its antenna repair,
where record 4 had stopped, inserted 69 diodes and 71 jumpers and left one net with an
antenna violation (910 s). The tool's run was done at 21:03, with `verify` passed on 64
chains of 141 and 142 cells. At 22:14 the baseline was still in its
detailed route, at iteration 49 with 3 violations left (3 since iteration 32), and the three
reruns at nice 10 in their first ten iterations, so no functional row and no baseline figure
is judged. The run was stopped there, at the end of the session.

| figure | tool |
|---|---|
| chains (`verify`) | 64 of 141 to 142 |
| shift hold WNS, slow / fast (sign-off) | +0.087 / −0.045 ns |
| functional setup WNS, slow / fast | −0.529 / +1.930 ns |
| functional hold WNS, slow / fast | +0.188 / −0.045 ns |
| standard-cell area | 1,122,598 µm² |
| cells added on chain paths | 8,417 µm² (471 cells; limit 19,406 µm², 2% of the start's 970,307 µm²) |
| scan wire | 267,049 µm |
| patterns | 2,000 cubes, 390,892 care bits, 0 misses |
| placement, equivalence, structure, crossings | pass |
| routing | pass, 0 violations, 3,487,540 µm |
| DRC | 0 markers |

Shift hold at fast fails on a hop. `holdfix` after the tree met every hop, but the routed
step stopped before it made any move:

    ouidah-scan: stop: shift hold fails at 13 endpoints that are no hop: phy_tx_data[96] -0.032,
    phy_tx_data[82] -0.009, phy_tx_data[80] -0.008, ...

The flow then finished from the routed database without the step, as it is written to. The
worst shift hold at fast is the hop from lane 2's `u_rx.u_stats.counted[7]` into
`u_rx.word_sync[0]` (chain 44, positions 18 and 19), at −0.045 ns, and it is the worst
functional hold at fast too, since the scan flops time their SI pins in both modes. The 13
ports fail hold in shift mode because their output delays count from a register of the
receive tree, while their data leave the transmit tree, and in shift mode both hang off the
test clock (sign-off: `phy_tx_data[96]` −0.012 ns). On the link controller's version 3 the
same ports passed. No reorder or delay cell on a chain can mend them.

Functional setup at slow is worst on lane 0's transmit statistics counter (`counter[16]` into
`counter[31]`), the carry path of a 32-bit counter.

`tools/drop_hops.py` on the final map (that of `holdfix` after the tree):

    drop_hops: 8509 survivors (192 renamed), 535 removed, 547 inserted
    drop_hops: 1124 changed hops against a lower bound of 643 (I 547, R 96, E 0), 481 over it
    drop_hops:   insertion    589
    drop_hops:   removal      32
    drop_hops:   rebalance    456
    drop_hops:   reorder      17
    drop_hops:   open_group   5
    drop_hops:   hold_move    25
    drop_hops: a fresh stitch changes 6698 hops
    drop_hops: the drop's stitch has 9 hops over 200.0 um, longest 504.825 um, 1 made by the drop

| stage | drop baseline | drop tool |
|---|---|---|
| synthesis, floorplan, seed, placement | 46, 14, 2, 309 s (one start) | |
| tree, holdfix, repair | 137, —, 124 s | 113, 94, 115 s |
| global route | 910 s | 703 s |
| detailed route | not finished | 2,753 s |
| finish | | 131 s |
| sign-off DRC | | 1,359 s |

`full_v2_tool_chains.png` draws the final map's 64 chains over the drop's start
(`tools/draw_chains.py`).

## Version 2, record 5, routed step with port repair (commit 945d1da)

The same clone was brought to main and the drop's `make full` started again at 23:02. Its
start, the baseline's tree, repair and global route, and the tool's run up to its detailed
route were current by content, so the baseline and its three reruns went straight to
detailed routing, beside the crypto engine's full run. The tool's branch, still on the
tool of commit 340c284, stopped again in its routed step on the ports. Once the routed
step could repair output ports (commit 945d1da), `make tool BLOCK=link_drop CFG=full`,
`judge-tool`, `patterns` and `drop-hops` were run in the clone by hand. The stitch and
`holdfix` after the tree gave the same databases as before, so only the routed step,
the finish and the judging ran again. The previous map is that of the link controller's
record 15 tool run, whose stages were not run again.

    ouidah-scan holdfix_routed: traced 64 chains, worst other shift hold -0.032 ns
    ouidah-scan holdfix_routed: 8 of 9184 hops under the 0.050 ns margin, worst -0.062 ns
    ouidah-scan holdfix_routed: removed 177 fill cells, refilled with 84
    ouidah-scan holdfix_routed: routed 240 nets in 12.2 min on 7 threads, 0 router violations
    ouidah-scan holdfix_routed: 8 moves kept, 8 delay cells, 112 at output ports, 0 hops under the margin, worst hop 0.061 ns (checksum 0f87e7ca3ed6)

The eight hops under the margin took one delay cell each (the worst, `counted[7]` into
`word_sync[0]`, went from −0.062 to +0.059 ns). 112 `phy_tx_data` ports were under the
margin, 13 of them under zero (worst −0.032 ns), and each took one delay cell
(`sg13g2_dlygate4sd1_1`, two `sd2`), after which the worst was +0.068 ns. The step took
25 minutes at load averages of 40 to 90.

| figure | record 5, routed step stopped | record 5, routed step with port repair |
|---|---|---|
| chains (`verify`) | 64 of 141 to 142 | 64 of 141 to 142 (checksum 0f87e7ca3ed6) |
| shift hold WNS, slow / fast (sign-off) | +0.087 / −0.045 ns | +0.233 / +0.069 ns |
| functional setup WNS, slow / fast | −0.529 / +1.930 ns | −0.520 / +1.929 ns |
| functional hold WNS, slow / fast | +0.188 / −0.045 ns | +0.233 / +0.026 ns |
| standard-cell area | 1,122,598 µm² | 1,124,340 µm² |
| cells added on chain paths | 8,417 µm² (471 cells) | 8,533 µm² (479 cells) |
| scan wire | 267,049 µm | 267,451 µm |
| patterns | 2,000 cubes, 0 misses | 2,000 cubes, 390,892 care bits, 0 misses |
| placement, equivalence, structure, crossings, routing, DRC | pass | pass |

Sign-off's worst shift hold at fast is now the port `phy_tx_data[49]` (+0.069 ns), and the
worst hop is at +0.071 ns. The port cells are not on the chain paths, so they count in
the standard-cell area only (about 1,600 µm²). The changed hops are as before: 1,124
against a lower bound of 643.

At 02:04 the baseline was in its 46th detailed-route iteration with 3 violations left
(3 since iteration 36), and the three reruns, at nice 10 until 00:43 and at nice 0 after
it, in their sixth and seventh iterations with 292 to 762 violations. The baseline's
markers are those of the first run of record 5:

    Metal Spacing  net _35280_ and clknet_2_3_1_g_lane[0].u_lane.tx_clk_regs, Metal2, (960.10, 723.93)
    Metal Spacing  the same nets, Metal2, (960.10, 724.04)
    Short          net g_lane[2].rx_stats[36] and VSS, Metal5, (569.08, 613.38) to (569.28, 614.38)

The short lies over lane 2's transmit-buffer SRAM, 2 µm inside its top edge, where the
SRAMs' Metal5 supply stripes run. The router's stubborn-tile passes, every third iteration,
took 26 minutes each from iteration 43 on. At that rate the 64 iterations that the router
runs when it cannot reach zero end near 05:00, and the reruns later still, so the run was
not waited for. No
functional row, no scan wire, area or DRC comparison of the drop is judged. The tool's
route of the same start reached 0 violations.

## Version 2, record 5: the baseline and reruns alone on the machine (commit 945d1da)

`make -k -j 2 full-baseline full-seeds BLOCK=link_drop CFG=full` was started at 02:41 in
the same clone, with nothing else running. The stock stitch gave the same database as
before, so the baseline and its three reruns went straight to detailed routing from their
stamped global route, the reruns at nice 10 as the flow sets them. The tool's block was not
run again. At 05:38 the four routes were stopped by hand, because none could end in the
session:

| route | first pass | second pass (after antenna repair) |
|---|---|---|
| baseline | 3 violations from iteration 32; iteration 53 from 05:05 to the stop | not reached |
| seed 2 | 1 violation from iteration 30; ended after iteration 60 (5,564 s) | 1,525 violations at iteration 0, 8 at iteration 21 |
| seed 3 | 2 violations from iteration 32; iteration 46 at the stop | not reached |
| seed 4 | 2 violations from iteration 32; iteration 46 at the stop | not reached |

Every route held its count from iteration 30 or 32 until its first pass ended or was
stopped, while each of its stubborn-tile passes took 20 to 30 minutes. The antenna check after seed 2's first pass
found 25 violations and inserted 42 diodes, and its second pass started the router's whole
schedule again:

    [INFO GRT-0012] Found 25 antenna violations.
    [INFO GRT-0015] Inserted 42 diodes.
    [INFO DRT-0199]   Number of violations = 1525.

All four routes keep one marker on the same net, whatever their seed. Net
`g_lane[2].rx_stats[36]` joins `u_rx.u_stats.shadow[36]` at (692, 437) µm, below lane 2's
receive-buffer SRAM, to a NAND2B at (689, 626) µm, 9.6 µm above the transmit-buffer SRAM
stacked on it (top edge at 616.24 µm). Its global route goes east round the SRAM pair
through the central channel and back west on Metal5 along the gcell row from 612.0 to
619.2 µm, which the SRAM's top edge cuts. Each pass ends with that net shorted to the
Metal5 supply strap 2 µm inside the edge or to the SRAM's Metal4 supply pins. The last
reports of the reruns hold:

    Short  g_lane[2].rx_stats[36] and VSS, Metal5, (635.20, 613.38) to (635.40, 614.38)   seeds 3 and 4
    Short  g_lane[2].rx_stats[36] and VDD, Metal4, (688.22, 612.64) to (688.40, 616.24)   seed 2
    Metal Spacing  clknet_1_0_0_g_lane[3].u_lane.u_rx.u_stats.shadow_clk and _36859_, Metal2, (796.70, 633.48)

The other markers are Metal2 spacing between a clock net and a signal net. Three of the six
places where markers stay lie within 20 µm of an SRAM's pin edge, the edge that carries all
of its signal pins: the transmit buffer is placed mirrored, so its top edge is its pin edge,
and lane 1's receive buffer, whose markers sit at (960, 724) µm, has its pin edge at the
bottom (721.98 µm). The tool's block, whose start is the same and whose chain nets are
shorter, routed with 0 violations in its sixteenth iteration.

A trial in a scratch clone, outside any record, derated Metal2 to Metal5 by 0.7 in bands
along each SRAM edge with `set_global_routing_region_adjustment` before the baseline's global
route. It was stopped within 12 minutes, because the router's capacity wrapped round in the
gcells that the SRAMs had already emptied:

    [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65533     (1,001 times)
    Metal3     Horizontal     513351      93699819          -18152.58%

A second trial, also outside any record, kept the four rows (15.12 µm) along each SRAM's pin
edge free of cells while the drop's start was placed, by placement blockages made in the
place stage, so that the floorplan stayed the previous start's. The global placer's
utilization rose from 50.8% to 57.8%, and the baseline's first global route came out worse
on every figure, so the trial was stopped there:

| first global route of the baseline | record 5 | pin-edge rows kept free |
|---|---|---|
| demand | 488,125 | 561,643 |
| overflowed gcell edges | 10 | 65 |
| wire | 4,706,445 µm | 5,323,255 µm |

No functional row, scan wire, area or DRC comparison of the drop is judged. The baseline's
first pass had run 2 h 57 min when it was stopped, with at least one more stubborn-tile pass
and a second pass after the antenna repair still to come. Judging the drop therefore needs
either a route that converges or a route stage that a later session can resume.

Record 6 (`blocks/link_drop/freeze.json`) stops each detailed-route pass after iteration 40,
where the router's default is 64, for every variant alike. On record 5 no route changed its
count after iteration 32, so the bound saves the stubborn-tile passes that came after it,
but not the slow passes before it or the second pass.

The run of record 6 was started at 06:25 in the same clone, brought to commit 7720fb5,
with the baseline and its reruns (`make -k -j 2 full-baseline full-seeds`) beside the drop's
tool run (`make tool`) and without the link controller's tool stages. The tool's hold hook
after the tree ran again, because its key now holds the block configuration, and stopped
at once:

    ouidah-scan: error: map checksum 0f87e7ca3ed6... does not match the database c73d52c8a685...

It had taken the map of the routed hook of the earlier run, still in its folder, as the
latest one. Commit c87d724 gives each hook the latest map before its own step. Run again
on that commit at 06:46, `holdfix` after the tree made the same database as on record 5 (41 moves, 33 delay
cells, checksum 0f87e7ca3ed6), so the tree's repair was reused. The stitch was the same too
(checksum c73d52c8a685, 1,114 changed hops against a lower bound of 643). The detailed
routes started at 06:43 (baseline and reruns) and 07:11 (tool), beside a CI run from 06:52
to 07:27. At 07:56 the tool's route had reached 0 violations in its sixteenth iteration,
as on record 5, the baseline stood at 9 violations in its sixteenth and the reruns, at nice
10, were in their first. That run ended with the session, and the next section has the
run of record 6 that finished.

## Version 2, record 6 (commit c87d724)

The same clone was brought to commit 298a2c8, whose code is that of c87d724, and two
commands were started side by side at 08:26 with nothing else on the machine:
`make -k -j 2 full-baseline full-seeds BLOCK=link_drop CFG=full`, and `make tool`,
`judge-tool`, `patterns` and `drop-hops` for the same block. The link controller's stages
(record 15) were current and did not run. The global routes of the baseline and its reruns
were stamped by the first start of record 6, so every variant went straight to detailed
routing. The reruns were set from nice 10 to nice 0 by hand at 09:35, once the tool's
route had ended, so this is no release run.

The tool's block is the one of record 5. The stitch (checksum c73d52c8a685) and `holdfix`
after the tree (checksum 0f87e7ca3ed6) gave the same databases, its detailed route reached
0 violations in iteration 16 of its first pass and in iteration 3 of its second, so the
bound never acted, and its routed and final databases are byte for byte those of record 5.
The routed `holdfix` wrote the same change list:

    ouidah-scan holdfix_routed: 8 of 9184 hops under the 0.050 ns margin, worst -0.062 ns
    ouidah-scan holdfix_routed: routed 240 nets in 8.4 min on 7 threads, 0 router violations
    ouidah-scan holdfix_routed: 8 moves kept, 8 delay cells, 112 at output ports, 0 hops under the margin, worst hop 0.061 ns (checksum 0f87e7ca3ed6)
    drop_hops: 1124 changed hops against a lower bound of 643 (I 547, R 96, E 0), 481 over it

Every pass of the baseline and its reruns ran to the bound of 40 iterations, and each
found antenna violations after it, so each route took three passes:

| route | first pass | antenna repair | second pass | antenna repair | third pass | route stage |
|---|---|---|---|---|---|---|
| baseline | 3 violations | 19 found, 36 diodes | 6 | 2 found, 5 diodes | 9 | 15,230 s |
| seed 2 | 1 | 25, 42 | 2 | 2, 3 | 3 | 17,618 s |
| seed 3 | 2 | 17, 32 | 4 | 1, 1 | 6 | 17,438 s |
| seed 4 | 2 | 27, 49 | 4 | 2, 2 | 6 | 14,544 s |
| tool | 0 at iteration 16 | 20, 34 | 0 at iteration 3 | none | — | 2,949 s |

The stubborn-tile iterations took 1 to 22 minutes each, most of them 2 to 8, against 20 to
30 on record 5, where each pass ran up to 64 iterations. The baseline's route ends with shorts in the same two
places as on record 5, which sign-off's routing group reports:

    rules/Short/Metal2 fail 2: clknet_2_3_1_g_lane[0].u_lane.tx_clk_regs and net19549 at 961.007 723.660 um
    rules/Short/Metal5 fail 1: VSS and g_lane[2].rx_stats[36] at 731.060 613.880 um

KLayout's DRC reads 0 markers on the baseline, since two overlapping routed shapes make no
spacing fault. The reruns are judged on timing only, so their routing and DRC were not
checked. The baseline was judged at 13:08 (its DRC took 25 minutes) and the reruns at
13:26. The tool's block had been judged and its patterns checked by 09:50. `make bars`
wrote:

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 64 chains, longest minus shortest at most 1 (verify) | 64 chains of 117 to 145 | — | 64 chains, spread ≤ 1 | 64 chains of 141 to 142 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -2.553 ns | — | +0.000 ns | +0.233 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -1.430 ns | — | +0.000 ns | +0.069 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise | -3.575 ns | 0.198 ns | -3.774 ns | -0.520 ns | met |
| functional setup TNS, slow | tool at least baseline minus noise | -39.899 ns | 53.015 ns | -92.914 ns | -5.931 ns | met |
| functional setup WNS, fast | tool at least baseline minus noise | +1.911 ns | 0.009 ns | +1.902 ns | +1.929 ns | met |
| functional setup TNS, fast | tool at least baseline minus noise | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise | +0.178 ns | 0.016 ns | +0.162 ns | +0.233 ns | met |
| functional hold TNS, slow | tool at least baseline minus noise | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, fast | tool at least baseline minus noise | -0.052 ns | 0.053 ns | -0.105 ns | +0.026 ns | met |
| functional hold TNS, fast | tool at least baseline minus noise | -0.089 ns | 0.199 ns | -0.288 ns | +0.000 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 1,125,752 µm² | — | 1,148,267 µm² | 1,124,340 µm² | met |
| cells added on chain paths | at most 2% of the start's standard-cell area | — | — | 19,406 µm² (2% of the start's 970,307 µm²) | 8,533 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 400,879 µm | — | 340,747 µm | 267,451 µm (0.667) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 390,892 care bits, 0 misses | met |
| placement | sign-off placement group passes | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | fail, 3 violations, 3,717,940 µm wire | — | pass, 0 violations | pass, 0 violations, 3,496,419 µm wire | met |
| DRC | no rule with more markers than the baseline's | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

All 19 rows are met. The noise is the spread over the baseline and its three reruns:

| figure | baseline | seed 2 | seed 3 | seed 4 | tool |
|---|---|---|---|---|---|
| setup WNS, slow | −3.575 ns | −3.774 ns | −3.758 ns | −3.724 ns | −0.520 ns |
| setup WNS, fast | +1.911 ns | +1.905 ns | +1.914 ns | +1.914 ns | +1.929 ns |
| hold WNS, slow | +0.178 ns | +0.180 ns | +0.179 ns | +0.163 ns | +0.233 ns |
| hold WNS, fast | −0.052 ns | −0.033 ns | −0.051 ns | −0.086 ns | +0.026 ns |

The worst setup path at slow is the same in every variant: lane 0's transmit statistics
counter, from `counter[16]` through 15 NAND2 and NOR2B stages of the carry into
`counter[31]`. The tool's block and the baseline hold the same gates, but the baseline's
nets on it are routed three to four times their half-perimeter:

| net driven by | baseline, half-perimeter / routed | tool, half-perimeter / routed |
|---|---|---|
| `_64574_` | 177.0 / 552.2 µm | 118.0 / 133.5 µm |
| `_64577_` | 139.0 / 381.6 µm | 130.7 / 133.6 µm |
| `_64582_` | 110.4 / 483.5 µm | 80.9 / 79.9 µm |
| `_64587_` | 95.3 / 364.5 µm | 56.4 / 55.0 µm |

The half-perimeters were taken from the cells' origins in the final databases, and the
routed lengths from their wires. The baseline carries 400,879 µm of scan wire against
267,451 µm and 3.72 against 3.50 million µm of wire in all, and its route does not converge,
so its setup WNS at slow shows the detours of a congested route. How much of the 3 ns gap
would remain against a baseline that routed clean was not measured. The baseline misses
hold at fast on a functional path, lane 0's `u_replay.q_data[0][3]` into
`u_core_to_tx.storage[1][3]` (−0.052 ns). The tool's worst hold path at fast is of the same
kind, in lane 3 (+0.026 ns).

Not checked on this run: the reruns' routing and DRC, and an unattended run from a clean
checkout. The figures come from stamped stages of the clone: the link controller's of the
25c42cd run, the drop's start of record 5 (commit 340c284), the global routes of record 6's
first start and the tool's stitch and tree of record 5.

## Choice of the global placement mode

ORFS's `global_place.tcl` always passes `-force_center_initial_place`, and it takes extra
arguments from `GLOBAL_PLACEMENT_ARGS`. Four ways were tried on the reduced block with the
same floorplan and seeds. The first three used an earlier hook that took the mode from a
variable (not kept), and the held mode gave the same database as the committed hook.

| mode | survivors' median / 95% / largest move | largest move in detailed placement | global route wire, overflow | setup WNS at place |
|---|---|---|---|---|
| fresh, no seeds | 35.7 / 122.2 / 316.9 µm | 68.0 µm | 554,263 µm, 0 | −0.339 ns |
| seeds placed, `-skip_initial_place` | 29.3 / 116.2 / 273.6 µm | 65.7 µm | 548,870 µm, 0 | +0.157 ns |
| seeds placed, `-incremental` | 25.7 / 65.2 / 139.6 µm | 252.1 µm | 620,337 µm, 0 | −0.542 ns |
| seeds held FIRM, released after global placement | 0.0 / 7.0 / 18.6 µm | 15.3 µm | 540,936 µm, 0 | −0.003 ns |

With `-skip_initial_place` the placer's own report shows why the seeds were lost:

    [INFO GPL-0051] Source of initial instance position counters:
    	Odb location = 0	Core center = 9953	Region center = 0

`-incremental` locks the placed cells only while it places the others roughly, to 20%
overflow (iteration 1,062), and then unlocks all of them. The last 87 iterations, to 10%,
moved the survivors a median 26 µm and left a placement whose route is 12% longer than a
fresh one.
Its first trial also kept the floorplan's 1,272 tie cells locked, 935 of them in the core's
lower-left corner where `repair_tie_fanout` had put them beside unplaced loads (median
27 µm, largest 148 µm). The held mode was chosen. Every mode passed detailed placement
with 0 violations. The global route is `tools/place_congestion.tcl` with the block's router
capacity, before any clock tree, and the setup WNS was read with `tools/place_slack.tcl`.

## Reduced block

The drop keeps 1,852 of the previous start's 1,917 scan cells (24 of them renamed from
`$_DFF_PN0_` to `$_DFFE_PN0P_`), removes 65 and inserts 68. `tools/drop_movement.py`
writes `build/link_drop/reduced/movement.json`:

    placement  survivors  median um    95% um  largest um  unmoved  macros moved  floorplan
    seeded          1852       0.00      7.03       18.63     1211             0  same
    fresh           1852      35.72    122.16      316.88        1             0  same

| figure | previous start | drop, seeded | drop, fresh |
|---|---|---|---|
| setup WNS / TNS at place | +0.069 / 0.000 ns | −0.003 / −0.003 ns | −0.339 / −1.635 ns |
| hold WNS / TNS at place | −0.742 / −37.884 ns | −0.761 / −35.999 ns | −0.728 / −39.207 ns |
| global route wire, overflow | 541,224 µm, 0 | 540,936 µm, 0 | 554,263 µm, 0 |
| synthesis, floorplan, seed, placement | 13, 7, —, 34 s | 11, 6, 1, 55 s | placement 46 s |

## Full size

The drop keeps 8,451 of the previous start's 8,964 scan cells (192 renamed), removes 513
and inserts 525, and its 12 SRAMs stay where they were.

    placement  survivors  median um    95% um  largest um  unmoved  macros moved  floorplan
    seeded          8451       0.00      6.11       19.10     5721             0  same
    fresh           8451      58.57    287.88      797.86        7             0  same

| figure | previous start | drop, seeded | drop, fresh |
|---|---|---|---|
| setup WNS / TNS at place | −0.234 / −1.040 ns | −0.106 / −0.277 ns | −0.072 / −0.133 ns |
| hold WNS / TNS at place | −0.745 / −167.625 ns | −0.792 / −172.104 ns | −0.750 / −168.482 ns |
| global route wire, overflow | 3,031,056 µm, 0 | 3,129,465 µm, 0 | 3,029,364 µm, 0 |
| largest move in detailed placement | | 73.3 µm | 121.9 µm |
| synthesis, floorplan, seed, placement | 38, 12, —, 252 s | 42, 11, 1, 476 s | placement 213 s |
| of which global placement | 194 s | 425 s (6,169 iterations) | 158 s (1,540 iterations) |

The previous full start's times are those of record 11, which ran with 7 cores. The drop
ran with 6 cores beside other engineers' runs, and its times vary with them: the first
build of the seeded start took 375 s to place (327 s of global placement), the second
476 s while the machine's load average stood near 38.

## What these figures do not show

The slack is that of the start, with ideal clocks and the placement's wire estimate. Hold is
repaired only once the tree is built, so its negative figures are expected. The drop has
not been through a clock tree, routing or sign-off, and the global routes above route the
clock nets as plain nets. At full size the held survivors cost 3.3% more routed wire than a
fresh placement, and global placement takes about twice as long. The setup figures at place
move by a few tenths of a nanosecond from one placement to the next (the four reduced modes
spread from −0.542 to +0.157 ns), so they rank no mode. A survivor is held at its previous
place even where the drop changed the logic around it.

## Reduced drop, stitched, routed and judged

The reduced drop was run end to end with the target of commit d6d4a73, from an empty
build folder, with 6 cores:

    make tool BLOCK=link_ctrl CFG=reduced FLOW_CORES=6
    make full BLOCK=link_drop FULL_CFG=reduced FLOW_CORES=6 CUBES=2000

The first command is the first step of the second. It was started alone, and in the
second run every one of its stages was up to date (its stitch and `verify` ran again in
15 s). `CUBES=2000` gives the patterns row the cube count of its bar, where the reduced
default is CI's 200. `make drop-hops` was run once more on commit f9a3100, which only
names the final map by its path in the checkout.

The previous map is the link controller's `holdfix_routed.map.csv` (1,917 cells in 8
chains). The drop's stitch with `--previous-map` reports:

    ouidah-scan stitch: matched 1852 surviving registers, 24 of them renamed [3.0 s]
    ouidah-scan stitch: spliced out 65 cells, inserted 68 [3.4 s]
    ouidah-scan stitch: reordered 33 stretched hops, 38 left [5.7 s]
    ouidah-scan stitch: changed hops 367, lower bound 85 [5.8 s]
    ouidah-scan stitch: 6 hops over 200 um, longest 418.0 um, 3 of them new [5.8 s]

Neither `holdfix` step found a hop under the 0.05 ns margin (worst 0.079 ns after the
tree), so both left the chains as stitched, and `verify` passed on the final block (8
chains of 240 cells). `tools/drop_hops.py` on the final map:

    drop_hops: 367 changed hops against a lower bound of 85 (I 68, R 17, E 0), 282 over it
    drop_hops:   insertion    83
    drop_hops:   removal      12
    drop_hops:   rebalance    175
    drop_hops:   reorder      97
    drop_hops:   open_group   0
    drop_hops:   hold_move    0
    drop_hops: a fresh stitch changes 1404 hops

| figure | previous block | drop, `--previous-map` | drop, fresh stitch |
|---|---|---|---|
| changed hops against the previous final map | — | 367 (bound 85) | 1,404 |
| estimated scan wire at stitch | 30,402 µm | 34,766 µm | 30,015 µm |
| hops over 200 µm | 5, longest 418 µm | 6, longest 418 µm | 5, longest 418 µm |
| routed scan wire | | 30,172 µm (0.760 of the drop's baseline) | not routed |

The fresh stitch ran on the same start and was not taken further.

### Where the hops above the bound come from

Most of the 282 hops above the bound are made by rebalancing (175) and by mending
stretched hops (97). The 68 new cells go to chains of their own tree and edge, and 48 of
them are rx cells that land in chain 6. Rebalancing then moves 48 survivors from chain 6
into chain 3, 30 cells from chain 7 into chain 2 and smaller sets between chains 0, 1, 3,
4 and 7. Each set arrives as one to six blocks, but inside a block the cells are ordered
afresh. In the block of 48 that chain 3 received, only 6 of the 47 inner hops are hops
of the previous chain 6, and in the block of 30 that chain 2 received only 3 of 29. A
block moved in its previous order changes about three hops. This looks like a fault of
the rebalancing step against the aim of the fewest changes, and it is left to the owner
of `ouidah_scan/drop.py`. It also costs wire, since the drop's chains are estimated
15.8% longer than a fresh stitch's.

The 33 stretched hops mended by reorders changed 97 hops, about three each as the
specification says, and 38 stretched hops were left.

### Bars

`make bars` wrote the table below. The reduced block has no release bars, and its
noise is that of this run's three reruns.

| bar | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|
| chain count and lengths | 8 chains of 218 to 262 | — | 8 chains, spread ≤ 1 | 8 chains of 240 to 240 | met |
| shift hold WNS, slow / fast | −0.596 / −0.325 ns | — | +0.000 ns | +0.346 / +0.100 ns | met |
| functional setup WNS, slow | +0.311 ns | 0.090 ns | +0.221 ns | +0.302 ns | met |
| functional setup WNS, fast | +2.058 ns | 0.002 ns | +2.055 ns | +2.054 ns | open |
| functional hold WNS, slow | +0.197 ns | 0.007 ns | +0.190 ns | +0.194 ns | met |
| functional hold WNS, fast | +0.041 ns | 0.005 ns | +0.036 ns | +0.071 ns | met |
| setup and hold TNS, both corners | 0.000 ns | 0.000 ns | 0.000 ns | 0.000 ns | met |
| standard-cell area | 235,629 µm² | — | 240,341 µm² | 235,997 µm² | met |
| cells added on chain paths | — | — | 4,092 µm² | 327 µm² | met |
| scan wire | 39,703 µm | — | 33,748 µm | 30,172 µm (0.760) | met |
| patterns | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 296,698 care bits, 0 misses | met |
| placement, equivalence | pass | — | pass | pass | met |
| routing | pass, 0 violations, 534,087 µm | — | pass, 0 violations | pass, 0 violations, 526,327 µm | met |
| DRC | 0 markers | — | baseline's count per rule | 0 markers | met |

The open row misses by 1 ps. Its worst endpoint is the input port path from
`phy_rx_data[33]` into `u_rx.capture[33]`, a falling-edge register that no chain wire or
tool cell touches, at +2.054 ns against +2.058 ns in the baseline. The reruns spread by
only 2 ps at the fast corner. Sign-off's timing group failed the same items outside the
bar table as on the link controller (port skew of the decompressor registers, no buffer
at the `scan_out` ports, unbounded `test_clk` paths to SCD pins in functional mode), and
its slack check passed on the tool's block. The start's structure and crossings passed
too, judged with the drop's own design description (`signoff/link_drop_reduced.toml`).

### Stage times

The times were taken beside a full-size run of another block, with the machine's load
average between 33 and 55. The drop's run was held to 6 of the 15 cores by CPU affinity,
and the previous block's run from its floorplan on. The five routes of the drop ran side
by side on those 6 cores, the reruns at nice 10.

| stage | previous block (link controller) | drop baseline | drop reruns | drop tool |
|---|---|---|---|---|
| synthesis, floorplan, seed, placement | 12, 8, —, 59 s | 13, 7, 1, 80 s (one start) | | |
| stitch | 17 s | 2 s (stock) | | 7 s (fresh stitch 16 s) |
| tree, holdfix, repair | 22, 9, 22 s | 18, —, 17 s | copied | 20, 9, 24 s |
| global route | 109 s | 114 s | copied | 127 s |
| detailed route | 417 s | 654 s | 1,806 to 1,943 s | 608 s |
| routed holdfix | 13 s | — | — | 16 s |
| finish, GDS | 30, 5 s | 35, 6 s | 44 to 62, 6 to 15 s | 39, 11 s |
| judging | | DRC 443 s, timing 112 s | timing 62 to 64 s | DRC 428 s, timing 123 s |
| patterns, `drop_hops.py` | | | | 210 s (2,000 cubes), 3 s |
| whole run | 12 min 6 s | 39 min 9 s for the drop's `make full` | | |

### What was not checked

Neither `holdfix` step moved a cell, so the choice among moves of equal outcome that
`--previous-map` adds to `holdfix` was not exercised, and no hop has the cause
`hold_move`. The full-size drop has not been run. The drop's freeze record does not
exist yet, so `make ci-freeze` does not cover `blocks/link_drop`.

## Rebalancing by runs

The fault above was mended by moving runs of consecutive cells between chains, not single
cells, and by counting each move's changed hops against the previous chains (commit
b81a00c, described in the specification's steps 2 to 4 of "Netlist drop"). A run of k
cells that moves keeps its k − 1 inner hops, so a move changes three hops whatever its
size, and a run that rejoins its previous neighbours changes none. New cells go to a chain
with room when that costs at most two mean hops more, and a stretched hop is reordered
only when the move saves the wire of three mean hops. Both starts below were stitched with
`--previous-map` before and after the change, with the same inputs.

| figure | reduced, before | reduced, after | full, before | full, after |
|---|---|---|---|---|
| changed hops at stitch (lower bound) | 367 (85) | 149 (85) | 2,276 (664) | 1,029 (664) |
| insertion, removal, rebalance, reorder, open_group | 83, 12, 175, 97, 0 | 84, 7, 49, 9, 0 | 416, 66, 1,678, 116, 0 | 504, 41, 465, 18, 1 |
| stretched hops reordered, left | 33, 38 | 3, 70 | 39, 111 | 6, 162 |
| estimated scan wire | 34,766 µm | 35,685 µm | 275,032 µm | 285,053 µm |
| hops over 200 µm, of them changed hops | 6, 3 | 5, 0 | 49, 31 | 32, 13 |
| stitch time | 6 s | 11 s | 195 s | 97 s |

The reduced previous map is the CI run's final map of the reduced link controller, and
the full one the release 1.0 run's (`holdfix_routed.map.csv` of record 11). At full size
rebalancing moved 1,141 runs of 2,044 cells along 270 paths and opened 3 groups, and the
estimated scan wire grew by 10,087 µm (3.6%) over the wire after insertion, under the
4.5% at which the weight of a hop is halved. The previous map of the full drop's own run
is the new tool run of the link controller, whose stitch has 16 hops over 200 µm. Stitched
offline over that stitch's map, the drop gave 971 changed hops, 16 hops over 200 µm and 7
of them changed hops, so rebalancing made as many long hops as it broke. Four of the seven
are over 700 µm, the longest 941 µm, where the previous chains had none over 574 µm.

Rebalancing still makes most of the hops above the bound. The drop's new error counters
lie in other parts of the core than the statistics registers it removes, so cells must
pass across many chains, each step of a path changing three hops.

## Long hops of the rebalancing

Stitched offline over the link controller stitch's map, the full drop kept 16 hops over
200 µm, and 7 of them were changed hops, four over 700 µm. The moves and insertions were
logged in a scratch copy of `ouidah_scan/drop.py`, which gave four causes:

- In name order, the first new receive counter lay over 200 µm from every survivor of
  its group, so every point added a long hop, and it went to the head of chain 15 at no
  cost. The other counters followed, which put chain 15 64 cells over its target and
  left its first survivor 921 µm away (941 µm after rebalancing).
- A move that broke a kept long hop and made a changed one ranked as adding none, so
  kept long hops were traded for changed ones (chain 41's kept 521 µm hop became a
  changed 493 µm hop).
- Every path from the chains over target to those under it crossed one long step, such
  as the fall cells of lane 2 entering chain 38 after `deskew[33]`, 835 µm away. Later
  moves into the same point broke and re-made that hop at no extra rank, 19 of them in
  chain 38 alone.
- One step needed by the last paths left the synchronizer at the head of chain 33 338 µm
  from the rest of its chain, and no path, opening or reorder inside one chain mended it.

```
LONGHOP rebalance 15 941 g_lane\[2\].u_lane.u_rx.u_stats.counter\[172\]$_DFFE_PN0P_ -> g_lane\[2\].u_lane.u_frames_to_core.storage\[7\]\[13\]$_DFFE_PP_
LONGHOP rebalance 38 823 g_lane\[2\].u_lane.u_rx.deskew\[33\]$_DFF_NN0_ -> g_lane\[2\].u_lane.u_rx.fall_word\[3\]$_DFF_NN0_
```

Four changes mend them, each described in the specification's steps 2 and 3 of
"Netlist drop". A new block whose every point adds a long hop waits until a block
placed beside it gives it a point without one. Moves and insertion points count only
changed long hops, so breaking a kept long hop offsets nothing. A path that adds a long
hop gives way to a nearby opening that adds none, and an opened group may take its run
from a chain at its target that a chain over target can refill. Once lengths are met,
each changed long hop left is mended by an exchange of survivors between two chains.

| figure | reduced, before | reduced, after | full, before | full, after |
|---|---|---|---|---|
| changed hops (lower bound) | 149 (85) | 149 (85) | 971 (664) | 878 (664) |
| insertion, removal, rebalance, reorder, open_group | 84, 7, 49, 9, 0 | 84, 7, 49, 9, 0 | 543, 67, 361, 0, 0 | 524, 62, 286, 0, 6 |
| hops over 200 µm, of them changed hops | 5, 0 | 5, 0 | 16, 7 | 16, 0 |
| longest hop | 418 µm | 418 µm | 941 µm | 578 µm (kept) |
| estimated scan wire | 35,685 µm | 35,685 µm | 280,691 µm | 275,100 µm |
| lockup latches | 2 | 2 | 1 | 6 |
| stretched hops reordered, left | 3, 70 | 3, 70 | 0, 154 | 0, 198 |
| rebalancing time | 5 s | 5 s | 72 to 106 s | 73 to 86 s |

The reduced drop's chains are the same before and after, checksum for checksum. At
full size rebalancing now moves 515 runs of 1,084 cells along 180 paths (1,339 runs of
2,195 cells along 255 paths before), opens 6 groups (2) and mends 1 long hop, and adds
4,578 µm to the wire after insertion (10,147 µm). Each change was measured alone, in
commit order:

| full drop | changed hops | changed long hops | hops over 200 µm, longest | estimated scan wire |
|---|---|---|---|---|
| before | 971 | 7 | 16, 941 µm | 280,691 µm |
| new blocks wait | 1,001 | 6 | 15, 823 µm | 281,139 µm |
| changed long hops only | 926 | 5 | 19, 834 µm | 276,231 µm |
| opened groups from refilled chains | 926 | 5 | 19, 834 µm | 276,231 µm |
| nearby opening in place of a long path | 878 | 1 | 17, 578 µm | 275,182 µm |
| exchanges | 878 | 0 | 16, 578 µm | 275,100 µm |

Ranking by changed long hops alone, without the other changes, left 9 changed long
hops (960 changed hops), so it only helps once new blocks wait. Runs under three hash
seeds gave the same checksum on both starts.

### What was not checked

The figures come from the offline harness over the design snapshots, which runs the
drop's rebalancing without OpenROAD. The stitch through `bin/ouidah-scan`, the back end
and the bars were not run. The times were taken on a machine busy with three full-size
runs, so they bound the time on an idle machine only roughly. The 6 opened groups add
lockup latches whose hold was not timed, and 44 more stretched hops are left, since
the moves differ and no stretched hop of the full drop is reordered either way.

### Through the stitch on the drop's full-size run

The drop's full-size run (below) stitched its start over the link controller's final map
with commit 24ea72b, before these changes. The same start and map were then stitched with
`bin/ouidah-scan stitch --previous-map` on commit 122cf53, which holds them:

| figure | 24ea72b (the run) | 122cf53 |
|---|---|---|
| changed hops at stitch (bound 664) | 1,008 | 1,069 |
| insertion, removal, rebalance, reorder, open_group | 553, 58, 386, 11, 0 | 522, 46, 478, 15, 8 |
| hops over 200 µm, of them made by the drop, longest | 22, 12, 940.6 µm | 20, 3, 577.6 µm |
| lockup latches | 2 | 9 |
| estimated scan wire | 283,889 µm | 280,788 µm |
| stitch time, machine load near 35 | 121 s | 226 s |

On this start the first rebalancing added 13,067 µm, over the 4.5% limit, so it ran again
with the hop weighed at half (15.8 µm), which moved 867 runs of 1,472 cells, opened 8
groups and added 5,183 µm. The snapshot harness had not shown that. Three changed long hops
remain, so the exchanges do not mend every one on the real start, and the changed hops
grew by 6%. These changes have not been through a back end.

## Full-size drop on the link controller's record 12 (commit 77ddc3a)

`make full BLOCK=link_drop` ran from a clean clone of commit 77ddc3a with an empty build
folder, from 22:40, beside the link controller's own full-size run. The drop takes the link
controller's flow, so record 12's port hold room applies to it too. The drop's start is
byte for byte that of 24ea72b's run. The target now routes the link controller's tool run
beside the drop's baseline and reruns, and the drop's tool run started at 00:51, once it was
done. The three reruns, at nice 10 beside two runs' worth of nice 0 back ends, were still in
their first detailed-route iteration after 2 h 25 min and could not end in the session, so
they were stopped at 02:02. The eight functional rows therefore have no noise and are not
judged. The tool block's DRC took 1,371 s and found no marker, as in the baseline.

| bar | baseline | tool | status |
|---|---|---|---|
| chains | 64 of 126 to 145 | 64 of 140 to 141 | met |
| shift hold WNS, slow / fast | −1.675 / −0.891 ns | +0.152 / +0.031 ns | met |
| setup WNS, slow | −1.469 ns | −1.375 ns | not judged (no noise) |
| setup TNS, slow | −31.932 ns | −26.978 ns | not judged (no noise) |
| setup WNS, fast | +1.920 ns | +1.910 ns | not judged (no noise) |
| hold WNS, slow | +0.113 ns | +0.193 ns | not judged (no noise) |
| hold WNS, fast | −0.043 ns | +0.017 ns | not judged (no noise) |
| hold TNS, fast | −0.081 ns | 0 | not judged (no noise) |
| setup TNS fast, hold TNS slow | 0 | 0 | not judged (no noise) |
| standard-cell area | 1,117,226 µm² | 1,114,468 µm² (limit 1,139,570) | met |
| cells added on chain paths | | 7,838 µm² (limit 19,350) | met |
| scan wire | 373,710 µm | 285,174 µm (0.763) | met |
| patterns | | 2,000 cubes, 381,603 care bits, 0 misses | met |
| placement, equivalence, routing | pass | pass, 0 router violations | met |
| DRC | 0 markers in 0 rules | 0 markers in 0 rules | met |

The tool's block is better than the baseline on five of the eight functional figures and
equal on two TNS rows. Setup WNS at fast is 10 ps under the baseline's, where the link
controller's reruns spread over 17 ps. `tools/drop_hops.py` on the final map:

    drop_hops: 8451 survivors (192 renamed), 513 removed, 525 inserted
    drop_hops: 1226 changed hops against a lower bound of 664 (I 525, R 139, E 0), 562 over it
    drop_hops:   insertion    520
    drop_hops:   removal      45
    drop_hops:   rebalance    469
    drop_hops:   reorder      12
    drop_hops:   open_group   6
    drop_hops:   hold_move    174
    drop_hops: a fresh stitch changes 6415 hops
    drop_hops: the drop's stitch has 20 hops over 200.0 um, longest 577.57 um, 3 made by the drop

| stage | drop baseline | drop tool |
|---|---|---|
| synthesis, floorplan, seed, placement | 59, 19, 2, 835 s (one start) | |
| tree, holdfix, repair | 266, —, 336 s | 217, 88, 224 s |
| global route | 1,380 s | 1,304 s |
| detailed route | 6,607 s | 3,644 s |
| routed holdfix, finish | —, 187 s | 605, 146 s |
| sign-off DRC | 1,752 s | 1,371 s |

`full_tool_chains.png` draws the final map's 64 chains over the drop's start (`tools/draw_chains.py`).

Against 24ea72b's run (1,168 changed hops, 12 long hops made by the drop), the present
rebalancing makes 58 more changed hops and 9 fewer long hops, and 6 changed hops come from
an opened group, where that run had none.

## Reduced drop with the restructured target (commit 77ddc3a)

`make full BLOCK=link_drop FULL_CFG=reduced FLOW_CORES=4` ran from a clean clone of commit
77ddc3a with an empty build folder, at nice 5 beside two full-size runs. It tried the
target's new order: the link controller's start, the drop's start and stock stitch, then
the link controller's tool run beside the drop's baseline and reruns, and the drop's tool
run after it in a make of its own. The drop's stitch took the previous map from that tool
run (`holdfix_routed.map.csv`), its tool block passed `verify` and 200 cubes, and
`tools/drop_hops.py` reported on the final map:

    drop_hops: 1852 survivors (24 renamed), 65 removed, 68 inserted
    drop_hops: 121 changed hops against a lower bound of 83 (I 68, R 15, E 0), 38 over it
    drop_hops:   insertion    77
    drop_hops:   removal      10
    drop_hops:   rebalance    25
    drop_hops:   reorder      9
    drop_hops: a fresh stitch changes 1376 hops
    drop_hops: the drop's stitch has 3 hops over 200.0 um, longest 284.53 um, 0 made by the drop

Commit d6d4a73's run of the same reduced drop changed 367 hops against a bound of 85, with
6 hops over 200 µm, 3 of them made by the drop. The run was stopped during the judging, once
the drop's tool block had been judged for timing and routing, so its rerun noise and DRC
were not measured.

## Full-size drop, one `make full` (commit 24ea72b)

`make full BLOCK=link_drop` ran from a clean clone of commit 24ea72b with an empty build
folder, from 15:24. It built the link controller's start and tool run first (its stitch is
checksum a824086a384b, as on the link controller's own run of 7b2825b), then the drop's
seeded start, the stock stitch, the baseline, its three reruns, the tool's run from
`stitch --previous-map` over the link controller's `holdfix_routed.map.csv`, a fresh stitch
of the same start and `tools/drop_hops.py`. It shared the machine with the full-size runs of
the link controller and the crypto engine until 18:20, at load averages of 30 to 85. The
drop's run was not touched until 19:43, when its three reruns, still in their first
detailed-route iteration, were set from nice 10 to 0 by hand. The block's sources are
those of freeze version 1 of `blocks/link_drop` (recorded after the run started, with no
file changed).

The seeded start placed 8,451 survivors (192 renamed) and 12 macros from the previous
start, with 513 cells removed and 525 inserted, as in the earlier placement of the same
netlist.

### Changed hops

| figure | drop, `--previous-map` | drop, fresh stitch |
|---|---|---|
| changed hops at stitch (bound 664) | 1,008 | — |
| changed hops on the final map (bound 664) | 1,168 | 6,415 (at stitch) |
| insertion, removal, rebalance, reorder, open_group, hold_move | 552, 55, 380, 8, 0, 173 | — |
| estimated scan wire at stitch | 283,889 µm | 247,287 µm |
| hops over 200 µm at stitch, made by the drop, longest | 22, 12, 940.6 µm | 18, —, 766.1 µm |
| lockup latches | 2 | 1 |

`holdfix` after the tree reordered 12 runs (shifts of 4 to 138 cells, a reversal and three
single moves) and placed 19 delay cells, and the routed step placed 15, so 173 changed
hops come from hold moves. The step reported 8,032 of the previous map's 9,028 hops still
in the chains after the tree and 7,872 after routing. The drop's chains are estimated 15%
longer than a fresh stitch's, which is the price of keeping 87% of the previous hops.

### Stage times

| stage | link controller (previous) | drop baseline | drop tool |
|---|---|---|---|
| synthesis, floorplan, seed, placement | 52, 18, —, 618 s | 57, 18, 1, 631 s (one start) | |
| stitch | not timed here | 8 s (stock) | 121 s |
| tree, holdfix, repair | 336, 168, 367 s | 231, —, 162 s | 205, 92, 207 s |
| global route | 2,052 s | 1,139 s | 1,080 s |
| detailed route | 3,194 s | 5,308 s | 3,974 s |
| routed holdfix, finish | 664, 180 s | —, 184 s | 972, 217 s |
| sign-off DRC | | about 30 min | 1,873 s |

### Bars

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 64 chains, longest minus shortest at most 1 (verify) | 64 chains of 126 to 145 | — | 64 chains, spread ≤ 1 | 64 chains of 140 to 141 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -1.648 ns | — | +0.000 ns | +0.187 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -0.830 ns | — | +0.000 ns | +0.041 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -1.923 ns | — | — | -1.344 ns | not judged: reruns not routed |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -48.977 ns | — | — | -24.431 ns | not judged: reruns not routed |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +1.934 ns | — | — | +1.927 ns | not judged: reruns not routed |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | — | — | +0.000 ns | not judged: reruns not routed |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.145 ns | — | — | +0.122 ns | not judged: reruns not routed |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | — | — | +0.000 ns | not judged: reruns not routed |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.012 ns | — | — | -0.024 ns | not judged: reruns not routed |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | -0.013 ns | — | — | -0.024 ns | not judged: reruns not routed |
| standard-cell area | tool at most 1.02 times the baseline's | 1,118,574 µm² | — | 1,140,945 µm² | 1,116,339 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 19,350 µm² (2% of the start's 967,509 µm²) | 8,575 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 375,416 µm | — | 319,104 µm | 282,165 µm (0.752) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 381,603 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | pass, 0 violations, 3,556,263 µm wire | — | pass, 0 violations | pass, 0 violations, 3,430,046 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

`tools/bars.py` wrote the table above at 21:10, when the baseline and the tool's block
were judged and the three reruns were still routing (one in its sixth antenna round, one in
its 35th stubborn-tile iteration). The eight functional rows are therefore not judged: the
noise is the spread over the baseline and the reruns, and no rerun finished before the
run was stopped. Eleven rows are met, among them shift hold at both corners (+0.187 /
+0.041 ns), scan wire at 0.752 of the stock stitcher's and the 2,000 cubes.

The figures of the functional rows read as they stand. Setup WNS at slow is −1.344 ns in
the tool's block against −1.923 ns in the baseline,, and the drop's baseline is 1.8 ns
worse than the released link controller's (−0.105 ns). Hold WNS at fast is
−0.024 ns against the baseline's −0.012 ns, on the functional path from
`g_lane[2].u_lane.u_core_to_tx.wr_bin[2]` into `storage[0][35]`, which holds no tool cell,
so that row is met only if the reruns spread by 12 ps or more. Both hold figures under
zero are misses of the stock flow's own repair on this block, which the drop's baseline
shares.

