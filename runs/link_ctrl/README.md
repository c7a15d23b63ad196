# Link controller runs

Full-size figures below come from the commits each section names, on the block's
sources and settings of freeze version 1 (`blocks/link_ctrl/freeze.json`) unless the
section says version 2. The version 1 baseline and its seed reruns ran on commit
9b0f11c's flow, whose stages the later commits up to the version 2 freeze left unchanged.
Reduced runs name their own commits.

## Version 3, record 15 at full size (commit 25c42cd)

`make full BLOCK=link_ctrl` ran from a clean clone of 25c42cd with an empty build folder
from 12:11, beside the crypto engine's full run and, until 12:49, the drop's, at load
averages of 40 to 68 on 15 cores. Nothing was done by hand. The start has 9,044 scan cells.
The tool's stitch (checksum f6cf97769d33) gives 64 chains of 141 or 142 cells with 1 lockup
latch, 55 head latches and 4 tail latches, and 8 hops over 200 µm (longest 367.2 µm).
`holdfix` raised the worst hop from −0.128 to +0.050 ns after the tree (3 shifts, 2 swaps,
3 moves between chains, 21 delay cells) and made 9 moves after routing (2 swaps, 7 delay
cells), leaving one hop at +0.0495 ns, under the 0.05 ns margin, with reason `no_move`.

The bar table that `make full` wrote (`build/link_ctrl/full/bars.md`):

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

Sixteen of the 19 rows are met. Setup WNS and TNS at slow are open, and setup WNS at fast is
open by 16 ps on the input port path from `phy_rx_data[42]` into lane 1's falling-edge
`u_rx.capture[8]`, which moves with the capture clock's arrival as on record 12. The hold
rows are met with room, where the baseline misses hold at both corners.

The tool's worst setup path at slow:

    -0.2041  g_lane[0].u_lane.u_replay_buffer.g_256x64.u_macro/A_DOUT[43] -> u_replay.q_data[0][75]
             A_DOUT 5.646 ns, _71469_ (nand2_1, 113 fF) 0.846 ns, a22oi, mux2, hold27017 (dlygate4sd3) 0.608 ns

The delay cell `hold27017` was placed by the repair at global route, which added 314 hold
cells to the 2,658 of the repair after the tree (counted in the tool block's `4_cts.odb` and
`5_1_grt.odb`).

The baseline's worst setup path at slow runs from lane 2's transmit buffer into
`u_tx.b_word[24]` (−0.080 ns), and its hold misses at slow and fast lie on the stock chain's
hops out of `u_core_to_tx.storage` (−0.094 and −0.233 ns), which the tool's block does not
have. Sign-off's `sdc` item passed on both blocks with the limits of record 15, which hold the
core ports and `phy_tx_data` to 40% of their period.

| stage | baseline | reruns | tool |
|---|---|---|---|
| place (start) | 304 s | | |
| tree | 225 s | copied | 181 s |
| holdfix | | | 110 s |
| repair | 207 s | copied | 289 s |
| global route | 1,421 s | copied | 1,259 s |
| detailed route | 4,292 s | 9,089 to 10,275 s (nice 10) | 2,548 s |
| routed holdfix | | | 626 s |

## Version 3, record 14: the baseline's repair after the tree stopped (commit 1173562)

Version 3 mends the block's RTL: the training code holds the last TS1 or TS2 word, a lane
returns to TS1 after 128 TS2 words without an answer, the statistics snapshot handshake is
four-phase, and each statistics counter registers its events in its own domain. The limits
hold the core ports and `phy_tx_data` to 40% of their period. The testbench's fifteen runs
pass on release and drop, full and reduced, and `tools/reset_reach.py` passes on all three
blocks, where the RTL before the change failed five runs and 16, 16 and 2 reach checks.

`make full BLOCK=link_ctrl` ran from a clean clone of 1173562 with an empty build folder.
The baseline's repair after the tree stopped after 21 s of hold repair, and its three
reruns, which share its tree, stopped the same way:

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_debug.g_bit\[4\].u_status_reg/Q'.

The top status bit (`stat_busy`) drives only the kept buffer `u_status_buf`, so the
repair, which chose to buffer that net for hold, found no load that it may move behind a
buffer. The new `stat_busy` logic moved the register in the tree. The tool's block passed
the same step. Record 15 marks every net whose loads are all kept cells dont-touch before
the repair. On this baseline's tree the repair then kept `u_debug.status_q[4]` and went
on (14 hold buffers, RSZ-0064 for the rest, as on earlier records). The run was stopped
and started again on record 15.

## Freeze record 12: the port hold room on the port paths alone (commit 77ddc3a)

Record 11's repairs gave registers with short port paths 0.25 ns of hold uncertainty on their
clock pins. That also applied to every other hold path into such a register, so the repair
at global route put three delay cells (2.0 ns at slow) on lane 0's replay buffer read path
into `u_replay.q_data[0][43]`, which set setup WNS at slow in both full-size runs of record
11 (−0.152 ns and −0.247 ns). Record 12 gives the same 0.20 ns of room as lowered minimum
input delays, read into the repairs' view and removed before the constraints are written,
so only paths from input ports see it. A check on record 11's tool block after the tree
read lane 1's `q_data[0][43]` D pin at +0.238 ns of hold slack inside the room, from its own
register, and the `in_data` ports 0.20 ns lower than outside it, as intended.

`make full BLOCK=link_ctrl` ran from a clean clone of 77ddc3a with an empty build folder, from
22:12, beside the drop's full-size run and a reduced drop, at load averages of 45 to 55. The
tool's stitch is checksum a824086a384b, as on record 11. Two things were done by hand, so
this is not a release run. The tool block's sign-off routing check was killed by the kernel
when memory ran out (`openroad exited with -9`), and was run again with
`tools/flow.py judge --variant tool --only routing` once memory was free (16 GB of swap were
added to the machine then). At 02:02 the three reruns, starved at nice 10 in their second
detailed-route iteration after 3 h 17 min, were set to nice 0.

| bar | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|
| chain lengths | 130 to 143 | — | spread ≤ 1 | 140 to 141 | met |
| shift hold WNS, slow / fast | −1.383 / −0.675 ns | — | 0 | +0.205 / +0.050 ns | met |
| setup WNS, slow | +0.029 ns | 0.091 ns | −0.062 ns | +0.002 ns | met |
| setup TNS, slow | 0 | 0.051 ns | −0.051 ns | 0 | met |
| setup WNS, fast | +1.936 ns | 0.017 ns | +1.919 ns | +1.913 ns | open |
| hold WNS, slow | +0.206 ns | 0.024 ns | +0.182 ns | +0.201 ns | met |
| hold WNS, fast | −0.004 ns | 0.046 ns | −0.050 ns | +0.059 ns | met |
| hold TNS, fast | −0.004 ns | 0.029 ns | −0.032 ns | 0 | met |
| setup TNS fast, hold TNS slow | 0 | 0 | 0 | 0 | met |
| standard-cell area | 1,110,066 µm² | — | 1,132,268 µm² | 1,106,523 µm² | met |
| cells added on chain paths | — | — | 19,225 µm² | 7,771 µm² | met |
| scan wire | 387,880 µm | — | 329,698 µm | 270,402 µm (0.697) | met |
| patterns | — | — | 2,000 cubes, 0 misses | 0 misses (386,614 care bits) | met |
| placement, equivalence, routing, DRC | pass | — | pass | pass, 0 violations, 0 markers | met |

Setup at slow went from −0.105 to +0.029 ns in the baseline and from −0.247 to +0.002 ns in
the tool's block, so the row that record 11 left open is met. The open row is new. The
worst setup path at fast runs from the input port `phy_rx_data[33]` through its input
buffer into lane 0's falling-edge `u_rx.capture[33]`, with no tool cell and no delay cell
on it:

    1.9126   slack (MET)   phy_rx_data[33] -> g_lane[0].u_lane.u_rx.capture[33]$_DFF_NN0_/D

Its slack is the half cycle less the port's input delay, taken from the register nearest the
mean clock arrival, and less the capture clock's arrival at lane 0. It moves with the
clock tree, which each variant builds again, and the baseline's four runs spread over only
17 ps at fast. `holdfix` placed 15 delay cells after the tree (26 moves kept) and 2 after
routing, with no hop under the margin.

| stage | baseline | tool |
|---|---|---|
| tree, holdfix, repair | 222, —, 281 s | 202, 96, 310 s |
| global route | 1,021 s | 1,072 s |
| detailed route | 2,404 s | 2,416 s |
| routed holdfix, finish | —, 198 s | 976, 304 s |
| reruns' detailed route | 13,292 to 13,351 s (nice 10, then 0) | |

## Freeze record 11 with the partition's trades (commit 7b2825b)

The partition's trades of stray pieces changed the tool's full-size stitch (checksum
a824086a384b, against bb2d5a190cee of the release run): 16 hops over 200 µm (4.6 mm,
longest 574.0 µm) against 30, and 257,639 µm of estimated scan wire against 258,054 µm,
with the same chain lengths and one lockup latch. `make full BLOCK=link_ctrl` ran from a
clean clone of 7b2825b with an empty build folder, started at 15:14 beside full-size runs of
the crypto engine and of the drop, at load averages of 50 to 85. By hand, the run was set to
nice 5 at 16:45 and to 10 at 16:53, and its three reruns were stopped at 18:20 in their
first detailed-route iteration. The baseline's `6_final.odb`, `5_route.odb` and
`5_2_route.odb` are byte for byte those of the release run, so the bar table was written by
`tools/bars.py` from a build folder that links this run's start, baseline and tool block
with the release run's three reruns.

| bar | baseline | noise | limit | release run | this run | status |
|---|---|---|---|---|---|---|
| chain lengths | 130 to 143 | — | spread ≤ 1 | 140 to 141 | 140 to 141 | met |
| shift hold WNS, slow / fast | −1.358 / −0.646 ns | — | 0 | +0.200 / +0.049 ns | +0.205 / +0.040 ns | met |
| setup WNS, slow | −0.105 ns | 0.094 ns | −0.199 ns | −0.152 ns | −0.247 ns | open |
| setup TNS, slow | −0.238 ns | 0.534 ns | −0.772 ns | −0.159 ns | −0.419 ns | met |
| setup WNS, fast | +1.912 ns | 0.006 ns | +1.906 ns | +1.917 ns | +1.924 ns | met |
| hold WNS, slow | +0.226 ns | 0.041 ns | +0.185 ns | +0.200 ns | +0.204 ns | met |
| hold WNS, fast | +0.046 ns | 0.025 ns | +0.021 ns | +0.044 ns | +0.040 ns | met |
| setup TNS fast, hold TNS | 0 | 0 | 0 | 0 | 0 | met |
| standard-cell area | 1,111,275 µm² | — | 1,133,500 µm² | 1,108,613 µm² | 1,109,126 µm² | met |
| cells added on chain paths | — | — | 19,225 µm² | 8,482 µm² | 8,098 µm² | met |
| scan wire | 385,520 µm | — | 327,692 µm | 263,545 µm (0.684) | 267,179 µm (0.693) | met |
| patterns | — | — | 2,000 cubes, 0 misses | 0 misses | 0 misses (386,614 care bits) | met |
| placement, equivalence, routing, DRC | pass | — | pass | pass | pass, 0 violations, 0 markers | met |

The open row is the release run's first known issue drawn worse. The worst path is again
the one from lane 0's replay buffer output (`A_DOUT[43]`) through three hold delay cells of
the flow's repair into `u_replay.q_data[0][43]`, and no tool cell lies on it. Its first
gate's output net carries 85.3 fF where the release run's carried 73.7 fF, which costs
0.09 ns, and the capture clock arrives later. The repair's hold room for registers with
short port paths put the delay cells there (record 11 section), and the legalizations
after the tree and the repairs placed the path's gates differently once the scan wiring
changed. Mending it is a change of the block's flow, so a new freeze record, and was not
tried. `holdfix` placed 15 delay cells after the tree and 2 more after routing, and left no
short hop. The routed step took 2,922 s and the tool's finish 1,387 s under the load.

## Freeze record 11 at full size (commit e35b68b), the release run

Record 11 changes how the repairs time the port paths (record 10 section). The repair
after the tree estimates the wires before it reads the SDC again, so that the register
that times the port budgets, the one nearest the mean clock arrival, is chosen with
wires, and the repair at global route reads the SDC again in its own view before it
runs. In the full block the registers whose paths from input ports read under 0.35 ns
of hold slack are repaired with 0.25 ns of hold uncertainty in place of the SDC's
0.05 ns (`blocks/link_ctrl/flow/timing/port_hold.tcl`). The reduced block takes the
first change only.

`make full BLOCK=link_ctrl` ran from a clean clone of commit e35b68b with an empty build
folder, in one run with DRC, in 1 h 55 min 24 s, judging and DRC included. The three
reruns were set from nice 10 to 0 at 02:24, once the baseline and the tool's block were
judged. The stitch wrote the same scan checksum (`bb2d5a190cee`) as on records 8 to 10,
so the chain picture `full_r8_tool_chains.png` stands.

| stage | start | baseline (its stages run once for the four variants) | reruns | tool |
|---|---|---|---|---|
| synthesis, floorplan, placement | 38, 12, 252 s | | | |
| stitch | | 6 s (stock) | | |
| clock tree, `holdfix` | | 173 s | copied | 145 s, 99 s |
| repair after the tree | | 104 s, 12 buffers, 14 hold buffers (room on 134 registers) | copied | 101 s, 7 buffers, 34 hold buffers (132 registers) |
| global route with repair | | 547 s, 414 buffers, 101 hold buffers (room on 37 registers) | copied | 607 s, 417 buffers, 241 hold buffers (33 registers) |
| detailed route | | 1,759 s | 4,931 to 5,364 s | 1,619 s |
| `holdfix --routed` | | | | 624 s (7 delay cells, 17 nets in 8.4 min, 0 violations) |
| finish and GDS | | 166 s | | 172 s |
| sign-off DRC | | 1,626 s, 0 markers | | 1,754 s, 0 markers |

`make bars` met all 19 rows:

| figure | record 10 baseline | record 10 tool | record 11 baseline | record 11 noise | record 11 limit | record 11 tool |
|---|---|---|---|---|---|---|
| setup WNS, slow | −0.015 ns | −0.047 ns (open) | −0.105 ns | 0.094 ns | −0.199 ns | −0.152 ns |
| setup TNS, slow | −0.015 ns | −0.079 ns | −0.238 ns | 0.534 ns | −0.772 ns | −0.159 ns |
| setup WNS, fast | +1.921 ns | +1.928 ns | +1.912 ns | 0.006 ns | +1.906 ns | +1.917 ns |
| hold WNS, slow | +0.016 ns | −0.010 ns (open) | +0.226 ns | 0.041 ns | +0.185 ns | +0.200 ns |
| hold TNS, slow | 0 | −0.018 ns (open) | 0 | 0 | 0 | 0 |
| hold WNS, fast | +0.015 ns | −0.016 ns (open) | +0.046 ns | 0.025 ns | +0.021 ns | +0.044 ns |
| hold TNS, fast | 0 | −0.016 ns (open) | 0 | 0 | 0 | 0 |
| shift hold, slow / fast | | +0.210 / +0.038 ns | | | 0 ns | +0.200 / +0.049 ns |
| standard-cell area | 1,109,132 µm² | 1,106,330 µm² | 1,111,275 µm² | | 1,133,500 µm² | 1,108,613 µm² |
| cells added on the chain paths | | 7,327 µm² | | | 19,225 µm² | 8,482 µm² |
| scan wire | 388,145 µm | 0.675 | 385,520 µm | | 0.85 | 0.684 |
| rows met | | 14 of 19 | | | | 19 of 19 |

Patterns (2,000 cubes, 386,562 care bits, 0 misses), chains (64 of 140 to 141 cells),
placement, equivalence, routing (0 violations) and DRC (0 markers on both blocks) are
met. The four variants' WNS figures, from sign-off's timing group:

| variant | setup slow | setup fast | hold slow | hold fast |
|---|---|---|---|---|
| baseline (seed 0) | −0.105 ns | +1.912 ns | +0.226 ns | +0.046 ns |
| rerun, seed 2 | −0.078 ns | +1.917 ns | +0.240 ns | +0.039 ns |
| rerun, seed 3 | −0.094 ns | +1.918 ns | +0.218 ns | +0.033 ns |
| rerun, seed 4 | −0.011 ns | +1.915 ns | +0.199 ns | +0.021 ns |
| tool | −0.152 ns | +1.917 ns | +0.200 ns | +0.044 ns |

`stat_addr[5]`, record 10's worst hold path in both blocks, read +0.54 ns at fast in the
baseline's global-route view after the repair, where record 10's read +0.18 ns. Hold at
both corners rose in both blocks, most at slow (+0.016 to +0.226 ns in the baseline).

Setup at slow fell. The worst path of both blocks runs from a replay buffer's output
into `u_replay.q_data` (lane 3 in the baseline, lane 0 in the tool's block), and in the
tool's block it passes three hold delay cells (`sg13g2_dlygate4sd3_1`, 2.0 ns at slow)
that the repair at global route inserted, because `q_data` is a register with short
port paths and takes the room. The same path in record 10's tool block had no delay
cell. The room applies to every hold path into such a register, so it also delays the
SRAM's path into it. No tool cell or wire lies on the path, and the rerun noise (0.094
ns) covers the difference to the baseline (0.047 ns).

Not run: a room on the port paths alone, which would leave the SRAM paths into `q_data`
as they were.

## Reduced block end to end in CI, timed alone (clean clones of commits 60da8ed and 96a5a26)

`.ci/run` passed on clean clones with an empty HOME and nothing else running, in 555 s
on commit 60da8ed and 515 s on commit 96a5a26, which adds the port hold test: 633 unit
tests passed with 2 listed misses, the four planted faults were caught, and the reduced
tool block passed `verify`, its 200 cubes (30,721 care bits, 0 misses) and sign-off's
slack, structure and crossing checks. On 96a5a26 the reduced block took 49 s to place and
255 s to route in detail. Freeze record 11 changes the reduced flow only in when the SDC
is read again, and CI on commit e35b68b, beside the record 11 full run, failed the two
route-hook tests whose driver lacked the new repair wrapper's stand-ins (mended in
61f2fdf).

## Freeze record 10 at full size (commit 7093f2e)

Record 10 gives the full block's tree builder a buffer list, `sg13g2_buf_2 sg13g2_buf_4
sg13g2_buf_8` (record 9 section). `make full BLOCK=link_ctrl` ran from a clean clone of
commit 7093f2e with an empty build folder, in one run with DRC, in 89 min 47 s, judging
and DRC included. It ran on a new machine of 15 cores, which took 45 s for synthesis and
210 s for placement against record 9's 97 s and 553 s, so stage times are not comparable
with earlier sections. The stitch wrote the same scan checksum (`bb2d5a190cee`) as on
records 8 and 9. Beside the run, CI ran once on the same commit (passed, 555 s).

| stage | start | baseline (its stages run once for the four variants) | reruns | tool |
|---|---|---|---|---|
| synthesis, floorplan, placement | 45, 11, 210 s | | | |
| stitch | | 5 s (stock) | | |
| clock tree, `holdfix` | | 170 s | copied | 152 s, 100 s |
| repair after the tree | | 99 s, 12 buffers, 43 hold buffers | copied | 88 s, 7 buffers, 32 hold buffers |
| global route with repair | | 511 s, 439 buffers, 345 hold buffers | copied | 617 s, 426 buffers, 1 hold buffer |
| detailed route | | 1,553 s | 3,956 to 3,990 s (nice 10 until 00:33) | 1,455 s |
| `holdfix --routed` | | | | 57 s (0 hops under its 0.05 ns margin, worst 0.053 ns, nothing changed) |
| finish and GDS | | 145 s | | 138 s |
| sign-off DRC | | 1,367 s, 0 markers | | 1,377 s, 0 markers |

`make bars` met 14 of 19 rows:

| figure | record 9 baseline | record 9 tool | record 10 baseline | record 10 noise | record 10 limit | record 10 tool |
|---|---|---|---|---|---|---|
| setup WNS, slow | −1.130 ns | −1.380 ns | −0.015 ns | 0.032 ns | −0.047 ns | −0.047 ns (open, by 0.6 ps) |
| setup TNS, slow | −13.36 ns | −3.50 ns | −0.015 ns | 0.079 ns | −0.094 ns | −0.079 ns |
| setup WNS, fast | +1.908 ns | +1.920 ns | +1.921 ns | 0.012 ns | +1.909 ns | +1.928 ns |
| hold WNS, slow | +0.223 ns | +0.220 ns | +0.016 ns | 0.025 ns | −0.009 ns | −0.010 ns (open, by 1.3 ps) |
| hold TNS, slow | 0 | 0 | 0 | 0.009 ns | −0.009 ns | −0.018 ns (open) |
| hold WNS, fast | +0.010 ns | +0.004 ns | +0.015 ns | 0.013 ns | +0.001 ns | −0.016 ns (open) |
| hold TNS, fast | 0 | 0 | 0 | 0 | 0 | −0.016 ns (open) |
| shift hold, slow / fast | | +0.244 / +0.042 ns | | | 0 ns | +0.210 / +0.038 ns |
| standard-cell area | 1,166,064 µm² | 1,161,905 µm² | 1,109,132 µm² | | 1,131,314 µm² | 1,106,330 µm² |
| cells added on the chain paths | | 8,130 µm² | | | 19,225 µm² | 7,327 µm² |
| scan wire | 389,365 µm | 0.693 | 388,145 µm | | 0.85 | 0.675 |

Patterns (2,000 cubes, 0 misses), chains, placement, equivalence, routing (0 violations)
and DRC (0 markers on both blocks) are met.

The buffer list did what the probe had shown. Setup at slow went from −1.130 to
−0.015 ns in the baseline and from −1.380 to −0.047 ns in the tool's block, and setup TNS
at slow from −13.4 to −0.015 ns and from −3.5 to −0.079 ns. The worst setup paths of
both blocks now start at SRAM outputs: lane 3's replay buffer `A_DOUT[33]` into
`u_replay.q_data[0][33]` in the baseline, and lane 0's transmit buffer `A_DOUT[7]`
through an `a221oi_1` that drives 56 fF at 1.15 ns of slew into `u_tx.b_word[7]` in the
tool's block. The global-route view read that path at +0.10 ns. No tool cell or wire lies
on it.

The smaller tree left less hold slack at the end. Hold WNS at slow fell from +0.223 to
+0.016 ns in the baseline, and one of its three reruns reads −0.009 ns. Both blocks'
worst hold path at every corner is the same: the input port `stat_addr[5]` through its
input buffer into `stat_addr_q[5]`, at +0.015 / +0.016 ns (fast / slow) in the baseline
and −0.016 / −0.010 ns in the tool's block. Its input delay counts from the register
nearest the mean clock arrival, which sign-off chooses on the routed tree
(`g_lane[0].u_lane.u_core_to_tx.storage[2][29]`). The flow had chosen it when the repair
after the tree read the SDC, before any wire was estimated
(`g_lane[2].u_lane.u_core_stats.counter[36]`, 0.11 ns later at fast), and kept it
through global route. The global-route view also gave the input buffer 93 fF of load
where the router left 51 fF. So the global-route view read this path at +0.18 ns (fast)
and +0.54 ns (slow), and no repair touched it. With the SDC read again in that view the
path reads +0.11 / +0.31 ns.

The gap holds across the port paths. The 1,424 endpoints that input ports reach were
timed in the tool's global-route database, with the SDC read again, and in sign-off's
routed view:

| corner | sign-off minus global-route view, median | 5th percentile | worst |
|---|---|---|---|
| fast | −0.05 ns | −0.12 ns | −0.15 ns |
| slow | −0.11 ns | −0.31 ns | −0.41 ns |

For setup at slow the global-route view is pessimistic over the 1,805 worst endpoints
(median +0.21 ns), except on the SRAM-output paths that end worst in sign-off, which read
within 0.05 ns of it and up to 0.20 ns worse on `b_word[7]` and `b_word[1]`.

Record 11 reads the SDC after the wires are estimated in both repairs, and repairs the
full block's registers with short port paths with 0.20 ns more hold uncertainty. Given to
every register that a port reaches (872 clock pins), that extra uncertainty loaded the
statistics counters' carry chains with hold buffers, and the repair after the tree ended
at −1.89 ns of setup instead of −0.26 ns on record 10's baseline tree. Limited to the
registers whose port paths read under 0.35 ns (134 clock pins), the same repair inserted
14 hold buffers and ended at −0.26 ns.

Not run: sign-off of the probes, and a detailed route of the record 11 repair alone.

## Freeze record 9 at full size (commit f1d7c04)

Record 9 changes one setting of the full block: its repairs after the tree and at global
route keep 0.10 ns of hold margin in place of 0.05 ns, because the repair at global
route had left endpoints at +0.055 ns in its own view where sign-off read −0.029 ns
(record 8 section). `make full BLOCK=link_ctrl` ran from a clean clone of commit f1d7c04
with an empty build folder, in one run with DRC, from 18:08 to 21:56 (3 h 47 min),
judging and DRC included. Beside it ran the probes below and STA sessions on record 8's
databases. The start's `3_place.odb` and both clock trees (`4_1_cts.odb`) came out byte
for byte equal to record 8's, so the builds part at the repair after the tree.

| stage | start | baseline (its stages run once for the four variants) | reruns | tool |
|---|---|---|---|---|
| synthesis, floorplan, placement | 97, 23, 553 s | | | |
| stitch | | 11 s (stock) | | 95 s |
| clock tree, `holdfix` | | 329 s | copied | 270 s, 197 s |
| repair after the tree | | 197 s, 110 hold buffers | copied | 188 s, 25 hold buffers |
| global route with repair | | 1,336 s, 522 buffers, 392 hold buffers | copied | 1,169 s, 425 buffers, 206 hold buffers |
| detailed route | | 4,539 s | 9,548, 10,002 and 10,477 s (nice 10 until 21:11) | 3,370 s |
| `holdfix --routed` | | | | 998 s (8 delay cells, 16 nets in 13.9 min, 0 violations) |
| finish and GDS | | 200 s | | 204 s |
| sign-off DRC | | 2,561 s, 0 markers | | 2,688 s, 0 markers |

`make bars` met 18 of 19 rows. Against record 8's release run:

| figure | record 8 baseline | record 8 tool | record 9 baseline | record 9 tool | record 9 limit |
|---|---|---|---|---|---|
| setup WNS, slow | −0.487 ns | −0.153 ns | −1.130 ns | −1.380 ns (open) | −1.311 ns |
| setup TNS, slow | −3.12 ns | −0.47 ns | −13.36 ns | −3.50 ns | −14.69 ns |
| setup WNS, fast | +1.921 ns | +1.908 ns (open) | +1.908 ns | +1.920 ns | +1.905 ns |
| hold WNS, slow | +0.134 ns | +0.101 ns (open) | +0.223 ns | +0.220 ns | +0.203 ns |
| hold WNS / TNS, fast | −0.029 / −0.10 ns | −0.017 / −0.05 ns | +0.010 / 0 ns | +0.004 / 0 ns | −0.075 / −0.052 ns |
| noise of the four WNS figures | 0.095, 0.011, 0.010, 0.023 ns | | 0.181, 0.003, 0.019, 0.086 ns | | |
| shift hold, slow / fast | | +0.216 / +0.029 ns | | +0.244 / +0.042 ns | 0 ns |
| standard-cell area | 1,154,133 µm² | 1,154,124 µm² | 1,166,064 µm² | 1,161,905 µm² | 1,189,385 µm² |
| cells added on the chain paths | | 6,539 µm² | | 8,130 µm² | 19,225 µm² |
| scan wire | 390,017 µm | 0.686 | 389,365 µm | 0.693 | 0.85 |
| rows met | | 17 of 19 | | 18 of 19 | |

Patterns (2,000 cubes, 0 misses), chains, placement, equivalence, routing (0
violations) and DRC (0 markers on both blocks) are met as on record 8. The stitch wrote
the same change list, SCANDEF and map as on record 8, so the chain picture of that
section stands.

Both of record 8's open rows are met here: setup WNS at fast reads +1.920 ns in the
tool's block against the baseline's +1.908 ns, and hold WNS at slow +0.220 ns against
+0.223 ns. The fast-corner hold misses are gone from both blocks (+0.010 and +0.004 ns,
against nine baseline misses on record 8). One row is open: setup WNS at slow, −1.380 ns
in the tool's block against a limit of −1.311 ns (the baseline's −1.130 ns less its
noise of 0.181 ns).

The worst path of both blocks at slow belongs to the family that decided R17 on record 8:
lane 3's receive sequence registers `frame_seq` to the statistics counters and
`u_rx_check.expected_seq`, launched through the gated `seq_clk` branch, whose delay
buffers make the launch about 0.25 ns late. In the tool's block `frame_seq[1]`, still a
one-drive flop, drives 135 fF at 0.86 ns of slew, and `nor3_1` and `nand2_1` gates
further on carry 42 to 63 fF each. The baseline's repair sized `frame_seq[1]` up and its
worst path starts at `frame_seq[2]`. No cell or wire of the tool's lies on either path
but the scan-in stub on the `frame_seq[1]` Q net (122 µm to `shadow[103]`), which the
baseline has too (110 µm to `counter[102]`).

The cause was found in the global-route stage. The baseline's stage was run again from
its repaired tree database with a hook after the stage's last step (4 threads), which
reports the flow's own view and then repairs and legalizes twice more:

| view at the end of the global-route stage | setup WNS slow, `core_clk` / `rx_clk` / `tx_clk` | setup TNS, flow's report | hold WNS fast |
|---|---|---|---|
| repair's table at its end (before legalization) | +0.002 ns (all clocks) | 0.0 ns | +0.100 ns |
| stage end (after legalization, incremental routes, diodes) | −0.595 / −1.051 / −0.921 ns | −37.9 ns | +0.097 ns |
| after a second repair and legalization | −0.124 / −1.122 / −1.292 ns | −44.9 ns | +0.100 ns |
| after a third | −0.039 / −0.965 / −2.412 ns | −109.1 ns | +0.094 ns |
| sign-off of the routed baseline | −1.130 ns worst (`rx_clk`) | | +0.010 ns |

The second repair ended at −0.064 ns in its own view and the third at −0.499 ns, and the
detailed placement after each repair undid it: it moved cells by up to 97 to 119 µm
(30,535 to 48,904 µm in all), and the incremental route then read the worst paths 1 to 2
ns worse. The legalizations after the tree and after the repair that follows it move
cells as far (107,528 µm with at most 99 µm, and 118,901 µm with at most 161 µm). The
`nor2_1` gate that `frame_seq[2]` drives stood 26 µm from it at the start and 136 µm
away after the three legalizations, and the one that `frame_seq[1]` drives moved 91 µm
further from its flop, which placement had put 250 µm from its logic. So the worst setup
paths are decided by where the legalizers push the logic once the tree and the repairs
have added their cells, and the stock repair cannot close them by running again.
Sign-off's worst endpoint reads within 80 ps of the stage end's. The hold view, by
contrast, stays at its margin through every round.

A fresh global route of the stage's database, repaired and routed afresh once more,
moved fast-corner hold by up to 0.35 ns on lane 0's and lane 2's `u_core_to_tx`,
`u_frames_to_core` and `u_replay` registers and lane 2's falling-edge receive registers
(fresh route −0.120 / −0.182 ns on `core_clk` / `rx_clk`, second fresh route −0.256 ns
on `core_clk`), so a repair against a fresh route does not settle either.

Most of the cells that the legalizers make room for are the clock tree's. The start has
961,246 µm² of standard cells and the routed baseline 1,166,064 µm²: the tree's 2,239
buffers add 101,561 µm², all `sg13g2_buf_16` (45 µm² each, leaves driving about 40 fF),
its dummy loads 10,090 µm² and its delay buffers 5,489 µm², and the hold buffers
50,818 µm². The tree builder chose `sg13g2_buf_16` as root, sink and characterization
buffer because the flow gives it no list. The baseline's back end was run again from
the stock-stitched start to the end of the global-route stage with `CTS_BUF_LIST` set to
`sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8` (7 threads), and its database timed as above:

| baseline to the end of global route | record 9 | tree of `buf_2` to `buf_8` |
|---|---|---|
| tree buffers | 101,561 µm² (`buf_16` only) | 52,812 µm² (`buf_8` at root and sinks) |
| standard-cell area at the end of the stage | 1,165,939 µm² | 1,109,072 µm² |
| legalization after the tree: in all, largest move | 107,528 µm, 99 µm | 52,042 µm, 68 µm |
| repair after the tree: hold buffers, setup WNS / TNS in its view | 110, −0.54 / −7.71 ns | 43, −0.26 / −1.23 ns |
| repair at global route: setup buffers, hold buffers | 522, 392 | 439, 345 |
| legalization after that repair: in all, largest move | 48,904 µm, 98 µm | 22,790 µm, 85 µm |
| stage end, setup WNS slow, `core_clk` / `rx_clk` / `tx_clk` | −0.595 / −1.051 / −0.921 ns | −0.366 / −0.123 / −0.201 ns |
| stage end, setup TNS (flow's report) | −37.9 ns | −6.2 ns |
| stage end, hold WNS fast | +0.097 ns | +0.100 ns |

The reset recovery checks of lane 0's falling-edge receive registers read −0.089 ns at
slow at the end of that stage, where record 9's stage read +0.084 ns. The smaller tree
was not routed in detail, its skew and insertion delay were not compared, and the tool's
block was not built with it. It is the next attempt at the open setup row, as a new
freeze record with a full build.

Not run: a detailed route of the probes' databases, and sign-off of them.

## Reduced block end to end in CI, timed alone (clean clone of commit 25ad3fa)

`.ci/run` passed on a clean clone with an empty HOME in 966 s (16.1 min), with nothing
else running. 621 unit tests passed with 2 listed misses, the four planted faults were
caught, and the reduced tool block passed `verify`, its 200 cubes and sign-off's slack,
structure and crossing checks. The reduced stages: synthesis 20 s, floorplan 11 s,
placement 114 s, tree 35 s, `holdfix` 20 s, repair 35 s, global route 108 s, detailed
route 467 s (one antenna round, as on commit 19a7597), routed step 20 s, finish 43 s.
Freeze record 9 leaves the reduced block's settings as they were. Why the detailed
route took 467 s here against 640 s on commit 19a7597 (1,249 s in all) was not looked
for.

## Release run of commit 8dcc05d (freeze record 8)

`make full BLOCK=link_ctrl` ran from a clean clone of commit 8dcc05d (tool version 1.0.0)
with an empty build folder, in one run, on the 15-core machine. Beside it ran only the
probes of the record 8 section below (STA sessions, two fresh global routes on 3 threads
and one global-route stage on 4 threads, all between 12:45 and 15:30) and 59 unit tests
for 5 minutes. It took 264 minutes (4 h 24 min, 12:32 to 16:57), judging and DRC
included, and `make bars` met 17 of 19 rows, the same table as the record 8 section.

| stage | start | baseline | reruns (seeds 2, 3, 4) | tool |
|---|---|---|---|---|
| synthesis, floorplan, placement | 90, 20, 402 s | | | |
| stitch | | 12 s (stock) | | 84 s |
| clock tree | | 260 s | copied | 218 s |
| `holdfix` | | | | 156 s |
| repair after the tree | | 131 s | copied | 149 s |
| global route | | 1,051 s | copied | 1,056 s |
| detailed route | | 4,593 s | 13,046, 12,925, 13,024 s | 4,963 s |
| `holdfix --routed` | | | | 1,655 s (181 nets in 23.2 min) |
| finish and GDS | | 294 s | 295, 313, 280 s | 316 s |
| sign-off timing, routing | | 570 s, 704 s | 456 to 486 s (timing) | 696 s, 864 s |
| sign-off DRC | | 4,582 s | | 5,146 s |

The clock tree, its repair and the global route were run once for the four baseline
variants and copied (one rerun claimed them). The reruns routed at nice 10 until 15:30,
when they were set to 0 by hand, because the two DRC runs had taken most of the machine
after the baseline's and the tool's routes ended. Their routes took 12,925 to 13,046 s,
against 13,264 to 13,340 s at nice 10 throughout in the record 8 build.

Every database compared came out byte for byte equal to the record 8 build's from
separate targets: the start's `3_place.odb`, the baseline's `5_route.odb`, and
`6_final.odb` of the baseline, the three reruns and the tool's run. The tool's stitch
wrote the same change list, SCANDEF and map (scan checksum `bb2d5a190cee`). The tool's
steps gave the same figures: `holdfix` after the tree 36 of 9,092 hops under the margin,
39 moves and 30 delay cells; the routed step 13 moves, 9 delay cells and 0 router
violations; `verify` passed with checksum `e5bd6fe5`; 2,000 cubes, 386,562 care bits,
0 misses. DRC found 0 markers on both blocks.

## Reduced block end to end in CI, timed alone (clean clone of commit 19a7597)

`.ci/run` passed on a clean clone with an empty HOME in 1,249 s (20.8 min), with nothing
else running, over the 20 minutes aimed at. 621 unit tests passed with 2 listed misses,
the four planted faults were caught, and the reduced tool block passed `verify`, its 200
cubes and sign-off's checks. The reduced stages: synthesis 26 s, floorplan 13 s,
placement 150 s, tree 37 s, `holdfix` 17 s, repair 36 s, global route 116 s, detailed
route 640 s, routed step 30 s, finish 63 s. The detailed route reached 0 violations in
five iterations, and then one antenna violation sent it through pin access and three
more iterations. The landing CI of commit 8dcc05d had taken 1,125 s.

## Version 2 at full size on freeze record 8 (commit a6e0c89)

On records 6 and 7 the global route's detours, the antenna rounds and the detailed
route's last violations all lay beside the SRAMs, and two floorplan faults were found
behind them. First, 226 of the block's 602 pins stood in front of an SRAM, most of them
on the top and bottom edges, which the edge SRAM rows line but for the channel between
the columns. A net from such a pin reaches its logic only across the macro, whose Metal2
and Metal3 are blocked and whose Metal4 is mostly taken by its supply pins. 176 of the
298 inputs reached their first cell over more than 100 µm, and 124 of the record 5
baseline's 188 diode nets were input ports. Second, a route that passes a lane's SRAM
pair on its open side bends round the pair's inner end, so the 100 µm channel between
the two SRAM columns took most of them. The global route's overflows on record 4 lay
there (x 785 to 915 µm), and so did the last 43 violations of the record 6 baseline's
detailed route (x 850 to 920 µm, y 640 to 745 µm, at the corners of the lane 1 and
lane 2 SRAMs) and the two that the record 7 tool block's route could not clear.

Freeze record 8 keeps pins off every stretch of the die edge that an SRAM within 40 µm
faces, and 10 µm beyond (`place/pre_io_placement.tcl`), and makes the channel between
the SRAM columns 160 µm wide at the same core area, so that the core is 1,733 by
1,289 µm where it was 1,673 by 1,334 µm. Both changes were built as starts and taken
through the baseline's global route side by side (the pin change alone as a probe that
was not committed), and record 8 took both. A plain global route of each start before
the tree, at the flow's capacity:

| start | record 7 | pins only | record 8 |
|---|---|---|---|
| pins in front of an SRAM | 226 of 602 | 0 | 0 |
| global route wirelength | 3,053,930 µm | 2,957,472 µm | 3,031,056 µm |
| inputs over 100 µm from their first cell | 176 of 298 | 56 | 78 |
| inputs over 200 µm from their first cell | 35 | 10 | 30 |

The record 8 start has 51,335 cells and 961,246 µm² of standard cells (66.24% of the free
core), and passed sign-off's structure and crossings checks (synthesis 125 s, floorplan
29 s, placement 502 s beside the probe's back end). The stock stitch gave the same 64
chains of 130 to 143 cells as before (`max_length` 143, rx 27, tx 16, core 21). The
baseline's global route stage, where the record 6 figures are the baseline's and the
probe's are the same steps on the pins-only start:

| baseline global route | record 6 | pins only | record 8 |
|---|---|---|---|
| extra iterations of the first route | 20 | 16 | 15 |
| first route wirelength | 4,535,611 µm | 4,405,960 µm | 4,495,917 µm |
| slew and capacitance buffers (nets) | 558 (467) | 490 (395) | 525 (443) |
| setup buffers | 585 | 432 | 419 |
| flow's setup WNS after the repair | −0.094 ns | −0.095 ns | +0.001 ns |
| hold buffers | 61 | 294 | 108 |
| `repair_timing` | 1,547 s | 665 s | 305 s |
| diodes | 190 | 74 | 56 |
| nets of up to 12 pins routed over 2 × half-perimeter + 200 µm | 321 (245.6 mm beyond their boxes) | 139 (112.3 mm) | 164 (121.1 mm) |
| stage time | 2,589 s | 1,885 s | 1,342 s |

The detours left on record 8 are mostly nets that cross a lane's SRAM pair from one of
its faces to the other (hold buffers below the lane 2 pair driving loads above it, for
example), which still go round the pair's inner end. The last overflows of the first
global route, before it converged, lay at the left die edge below the two left pairs,
where the lower SRAM's pins face down and the die's pins crowd just beyond their 10 µm
clearance (x 0 to 29 µm, y 468 to 490 µm and 943 to 958 µm). A plain global route of the baseline's tree database
at the closing notes' router capacity (0.65 of Metal2, 0.5 of Metal3, 0.15 above) still
did not converge on record 8 (46 extra iterations, then a clock net's non-default rule
disabled), so the flow keeps 0.45, 0.35, 0 and 0.

The baseline's detailed route took 4,769 s (record 6: 7,094 s), beside the tool's and
the reruns' back ends: a first route of 3,530 s (record 6: 6,012 s) and one antenna
round for 16 nets with 21 diodes. Its first iterations left 19,933, 6,278 and 5,460
violations (record 6: 21,424, 7,847 and 6,829), and the fourth 126, after which it
reached 0 in two more iterations (1 minute), where record 6 had spent 43 minutes on its
last 80. Pin access takes 8 to 9 minutes in each route and again in each antenna round.

Sign-off of the record 8 baseline (`make judge-baseline`):

| figure | record 6 baseline | record 8 baseline |
|---|---|---|
| functional setup WNS / TNS, slow | −2.118 / −34.86 ns (85 endpoints) | −0.487 / −3.12 ns (19) |
| functional setup WNS, fast | +1.861 ns | +1.921 ns |
| functional hold WNS, slow | +0.003 ns | +0.134 ns |
| functional hold WNS / TNS, fast | −0.231 / −1.20 ns (14) | −0.029 / −0.10 ns (9) |
| shift hold WNS, slow / fast | −1.647 / −0.895 ns | −1.210 / −0.711 ns |
| standard-cell area | 1,156,421 µm² | 1,154,133 µm² |
| routed scan wire | 370,723 µm | 390,017 µm |
| routed wire, all nets | 3,539,016 µm | 3,437,519 µm |
| slew pins over the limit, slow | 98 (worst 6.045 ns) | 34 (worst 5.642 ns) |
| placement, equivalence, structure, crossings, routing | pass | pass |
| DRC | 0 markers (3,603 s) | 0 markers (4,020 s) |

The worst setup path is now an internal receive path, `u_rx.frame_seq[3]` to the
receive statistics counter of lane 3 (−0.487 ns against `rx_clk`'s 8.3 ns period), and
the worst of `core_clk` is an input, `out_ready[0]` to a core statistics counter
(−0.386 ns), with the worst internal `core_clk` path at +0.003 ns (a replay SRAM's
output). Every functional setup miss is within a tenth of its clock's period. The
fast-corner hold misses left are listed in the README's known issues. The stock
stitch's scan wire grew with the wider die, since its chains keep each clock domain
whole and cross the core.

The tool (commit a6e0c89, unchanged since 84bc1ab) stitched the same start into 64
chains of 140 or 141 cells with 2 lockups, 58 head latches and 4 tail latches, an
estimated 258.1 mm of scan wire and 30 hops over 200 µm (9.3 mm, longest 587 µm), in
159 s beside the other runs (`full_r8_tool_chains.png`). Its back end:

| step | figures | time |
|---|---|---|
| clock tree | | 326 s |
| `holdfix` after the tree | 36 of 9,092 hops under the 0.05 ns margin (worst −0.156 ns); 39 moves kept, 30 delay cells, worst hop +0.050 ns | 243 s |
| repair after the tree | | 234 s |
| global route with repair | 514 + 418 buffers, 154 hold buffers, 89 diodes; setup +0.001 ns in the flow's view, no overflow after the repairs | 1,489 s |
| detailed route | first route 3,868 s, whose last 2 violations, at the corner of lane 1's transmit buffer SRAM by the column channel, took two iterations; then one antenna round (8 nets) | 5,360 s |
| `holdfix --routed` | 13 hops under the margin (worst −0.045 ns); 13 moves kept, 9 delay cells, 11 fill cells removed; 167 nets changed pins, 181 routed again in 18.6 min on 7 threads with 0 router violations; worst hop +0.050 ns | 1,393 s |
| finish | `verify` passed (64 chains, checksum e5bd6fe5) | 316 s |

Sign-off and the project's meters on the tool's block (`make judge-tool`, `make patterns`):

| figure | record 8 baseline | record 8 tool |
|---|---|---|
| functional setup WNS / TNS, slow | −0.487 / −3.12 ns (19) | −0.153 / −0.47 ns (5) |
| functional setup WNS, fast | +1.921 ns | +1.908 ns |
| functional hold WNS, slow | +0.134 ns | +0.101 ns |
| functional hold WNS / TNS, fast | −0.029 / −0.10 ns (9) | −0.017 / −0.05 ns (5) |
| shift hold WNS, slow / fast | −1.210 / −0.711 ns | +0.216 / +0.029 ns |
| standard-cell area | 1,154,133 µm² | 1,154,124 µm² |
| cells added on the chain paths | 7,290 µm² (162 delay cells, 199 buffers) | 6,539 µm² (64 latches, 64 ties, 112 delay cells, 108 buffers) |
| routed scan wire | 390,017 µm | 267,699 µm (0.686) |
| routed wire, all nets | 3,437,519 µm | 3,293,999 µm |
| slew pins over the limit, slow | 34 | 59 (worst 5.768 ns) |
| placement, equivalence, structure, crossings, routing | pass | pass |
| patterns | | 2,000 cubes, 386,562 care bits, 0 misses |

The three reruns took the baseline's tree and global route and routed with seeds 2, 3
and 4 (`OR_K` 10) at a lower priority, beside the other runs (13,264 to 13,340 s each,
one antenna round each). Their first iterations left 20,017, 19,932 and 19,770
violations against the baseline's 19,933, so they differ from the first pass. WNS of
each (TNS noise in the bar table):

| run | setup, slow | setup, fast | hold, slow | hold, fast |
|---|---|---|---|---|
| baseline, seed 0 | −0.487 ns | +1.921 ns | +0.134 ns | −0.029 ns |
| seed 2 | −0.409 ns | +1.928 ns | +0.126 ns | −0.020 ns |
| seed 3 | −0.503 ns | +1.917 ns | +0.127 ns | −0.008 ns |
| seed 4 | −0.482 ns | +1.926 ns | +0.125 ns | −0.006 ns |

`make bars CFG=full` then met 17 of its 19 rows and left two open:

- Functional setup WNS at fast: the tool reads +1.908 ns against a limit of +1.910 ns
  (the baseline's +1.921 ns less 0.011 ns of noise). Its worst endpoint is lane 0's
  falling-edge receive capture register fed from `phy_rx_data[33]` (+1.948 ns in the
  baseline).
- Functional hold WNS at slow: +0.101 ns against a limit of +0.125 ns, on lane 2's
  receive statistics `shadow[74]` to `shadow[76]`, each loaded from its own `counter`
  bit. No other endpoint of either block is under +0.125 ns at slow.

Neither path holds a cell or a wire of the tool's. Both were timed again with
OpenSTA on the judged databases and sign-off's extracted parasitics, SDC and derates,
the baseline's beside the tool's:

| `phy_rx_data[33]` to `capture[33]`, setup at fast | baseline | tool |
|---|---|---|
| clock arrival that the input delay is referred to | 1.150 ns | 1.112 ns |
| input buffer `input6261` to the register (same cells, same places, 214 µm apart in x) | 24 fF, 0.080 ns | 44 fF, 0.116 ns |
| capture clock at the register | 5.184 ns | 5.157 ns |
| setup time (slower data edge in the tool's block) | 0.138 ns | 0.149 ns |
| slack | +1.948 ns | +1.908 ns |

The 20 fF between the two routes of one unchanged net is the detailed router's layer
and track choice, and the capture clock differs by 27 ps between the two trees.

| `counter[75]` to `shadow[75]` of lane 2, hold at slow | baseline | tool |
|---|---|---|
| launch clock at `counter[75]` | 2.338 ns | 2.262 ns |
| capture clock at `shadow[75]`, through the gated `shadow_clk` tree | 2.853 ns | 2.780 ns |
| data path | 0.391 ns to Q, then 0.629 ns in hold buffer `hold27489` | 0.364 ns to Q, wired to D |
| slack | +0.747 ns | +0.101 ns |

Both trees skew this path alike (0.515 and 0.518 ns). The difference is the hold buffer
that the stock repair put in front of the baseline's `shadow[75]`. It buffered
`shadow[75]` to `shadow[79]` of that lane in the baseline and only `shadow[78]` and
`shadow[79]` in the tool's block. Whether an endpoint gets one depends on its slack in
the flow's view against the 0.05 ns margin, and on this gated tree that view is far
from sign-off's. On the tool's block at the fast corner, with the flow's placement
estimate (the view of the repair after the tree), with a fresh global route of the
global-route stage's database (the flow's router capacity and wire values, 3 threads),
and with sign-off's extraction:

| `shadow[75]` of lane 2, hold at fast | placement estimate | fresh global route | sign-off |
|---|---|---|---|
| launch clock, through 14 buffers of the `rx_clk` register tree | 1.057 ns | 1.050 ns | 0.962 ns |
| capture clock, through 6 buffers, the clock gate and 5 buffers of `shadow_clk` | 1.211 ns | 1.242 ns | 1.199 ns |
| slack | +0.084 ns | +0.040 ns | −0.014 ns |

The long trunk segments of the register tree are 6 to 12 ps slower a level in the
placement estimate than extracted, and the fresh route also reads the launch 88 ps late. Many clock nets are routed round the SRAMs: the longest,
`core_clk`'s `clknet_6_22_0` and `clknet_6_20_0`, have 8 pins each and 2.9 mm of wire
for a half-perimeter of about 1.1 mm, mostly on Metal4 and Metal5, and already so in the
global-route stage's guides. The placement estimate cannot see such detours.

The baseline's global-route stage was then run again from its tree database with a
probe in the route hook that reports the fast-corner hold of the missing endpoints in the
flow's own view, before and after `repair_timing` and after each incremental route (the
same stage, 4 threads, beside the release run). Lane 0's `u_core_to_tx.storage[4][1]`,
whose capture clock passes through `clknet_6_22_0`:

| `storage[4][1]` D pin, hold at fast | slack | `clknet_6_22_0` |
|---|---|---|
| flow's view before the repair | −0.008 ns | 614 fF |
| flow's view after the repair and the incremental routes | +0.055 ns | 614 fF |
| fresh global route of the stage's database | −0.200 ns | 637 fF |
| sign-off, extracted | −0.029 ns | 590 fF |

So the flow's repair did see the detoured clock net and closed the endpoint to its
margin in its own view, and sign-off reads 84 ps less, worst from another startpoint
(`u_replay.q_data[0][1]`). A fresh route of the same database reads far worse still, so
the global route's view of this endpoint moves by more than the 0.05 ns margin with
the route itself. Over the 8,247 hold endpoints under +0.2 ns at sign-off, the fresh
route reads a median of 3 ps and a 90th percentile of 15 ps more slack than sign-off,
so most endpoints are timed alike. The reruns take the baseline's tree and global
route, so their noise holds the detailed router's variation only, not that of the stock
repair, whose buffers decide the hold row.

The baseline's nine fast-corner hold misses at sign-off (the release run's, equal to
record 8's):

| endpoint | slack | startpoint |
|---|---|---|
| lane 0 `u_core_to_tx.storage[2][1]` D | −0.029 ns | lane 0 `u_replay.q_data[0][1]` |
| lane 0 `u_core_to_tx.storage[4][1]` D | −0.028 ns | lane 0 `u_replay.q_data[0][1]` |
| lane 3 `u_rx.u_stats.counter[79]` D | −0.019 ns | lane 3 `u_rx.u_stats.counter[77]` |
| lane 3 `u_rx.u_stats.counter[78]` D | −0.015 ns | lane 3 `u_rx.u_stats.counter[77]` |
| `out_data[40]` | −0.005 ns | lane 1 `u_frames_to_core.rd_data[8]` |
| `out_data[57]` | −0.002 ns | lane 1 `u_frames_to_core.rd_data[25]` |
| lane 0 `u_core_to_tx.storage[4][1]` SCD | −0.002 ns | lane 0 `u_core_to_tx.storage[5][1]` |
| `out_data[32]` | −0.001 ns | lane 1 `u_frames_to_core.rd_data[0]` |
| lane 0 `u_core_to_tx.storage[4][2]` SCD | −0.001 ns | lane 0 `u_core_to_tx.storage[6][1]` |

In the probe's view at the end of the stage, `storage[2][1]` read +0.056 ns and lane 3's
`counter[79]` +0.064 ns. The other endpoints were not probed, and only `storage[4][1]`
was traced stage by stage.

The setup gap of design review R17 was then timed on the same baseline at the slow
corner. The repair's table at global route ended at +0.001 ns, before the detailed
placement, antenna diodes and incremental routes that follow it in the stage. A fresh
global route of the stage's database (the flow's router capacity and wire values, 3
threads, scan enable held at 0 as sign-off holds it) reads the same worst endpoints as
sign-off, and most of the gap:

| worst setup slack of each clock at slow | placement estimate | fresh global route | sign-off's extraction |
|---|---|---|---|
| `rx_clk` | +0.387 ns | −0.316 ns | −0.487 ns |
| `tx_clk` | +0.341 ns | −0.372 ns | −0.238 ns |
| `core_clk` | −0.427 ns | −0.666 ns | −0.317 ns |

The fresh route and sign-off end worst on the same endpoints: lane 3's
`u_rx.u_stats.counter[15]`, lane 2's `u_tx.crc_acc[8]`, and lane 0's
`u_core_stats.counter[31]` from the `out_ready[0]` port. The placement estimate ends
elsewhere for `rx_clk` and `tx_clk` (it reads +0.559 ns at `counter[15]`). The last
column is OpenSTA on sign-off's database, SPEF and SDC in one session. Sign-off's own
report agrees on `rx_clk` and reads `counter[31]` at −0.386 ns, and that 69 ps was not
traced.

On `counter[15]` the fresh route's worst path starts at `frame_seq[1]`, whose Q net it
loads with 112 fF, and sign-off's at `frame_seq[3]` (72 fF). On both, the one-drive
gates that follow carry 24 to 64 fF each. So the repair closed setup against a view
that neither a fresh route nor sign-off reads. The stage reports no slack after its
last incremental route (`SKIP_REPORT_METRICS`), and which of the steps after the repair
moved these nets, or whether the incremental route itself reads them short, was not
probed.

Not run in this build: one `make full` from an empty folder (the stages were started by
hand as separate targets), the reduced block's CI alone on this machine, and a second
build of record 8. The release run above has since made the first and the last, and CI
was timed alone on commit 19a7597 (its own section above). The whole build took from
05:10 to 10:12 (about 5 hours) beside the probe's runs until 06:10.

## Version 2 at full size on freeze records 6 and 7 (commits 6997494 and dc3a733)

`make full` of commit 6997494 (freeze record 6, the fitted wire capacitance) ran from an
empty build folder. The start came out as on record 5 (51,258 cells, 960,432.7 µm²,
66.25% of the free core; synthesis 69 s, floorplan 18 s, placement 375 s), and it passed
sign-off's structure and crossings checks. The stock stitch took 8 s (64 chains of 130
to 143 cells, `max_length` 143, `max_chains` 64; rx 27, tx 16, core 21 chains).

With the fitted capacitance the repairs at global route see much more load. The
baseline's repair at global route buffered 467 nets (558 buffers) for slew and
capacitance and added 585 buffers for setup, ending at −0.094 ns in the flow's view,
and 61 hold buffers were inserted; the stage took 2,589 s. The tool's block (stitched by
commit 6997494) buffered 465 nets (561 buffers) and added 482 for setup, and then its
incremental route after the hold repair stopped:

    [WARNING GRT-0704] Try reduce the layer adjustment from 35% to 11%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report lists four gcells, each one track over (capacity 25, usage 26),
after a full route that had converged. Freeze record 7 (commit dc3a733) lets the
incremental routes after the repairs end with congestion allowed, while the full route
must still converge (design review R29). The tool's variant was then run again on the
present tool (stitch 105 s, 64 chains of 140 or 141 cells, 28 hops over 200 µm; tree
254 s; `holdfix` 298 s; repair 283 s; global route 1,583 s, which converged without
overflow and ended at −0.004 ns in the flow's view). The baseline kept its record 6
global route. Run again on record 7 with 4 threads in place of 7, the same stage made
the same design and setup repair but sized other cells for hold (32 against 61) and
placed other diodes, so the two records are not shown to give the same baseline here.

The baseline's detailed route took 7,094 s beside the tool's route: the first route
6,012 s (21,424 violations after the first iteration) and one antenna round of 32
diodes, against three rounds on record 5. Sign-off of the baseline, commit 6997494's
flow:

| figure | record 5 baseline | record 6 baseline |
|---|---|---|
| functional setup WNS / TNS, slow | −2.362 / −89.44 ns (120 endpoints) | −2.118 / −34.86 ns (85) |
| functional setup WNS, fast | +1.866 ns | +1.861 ns |
| functional hold WNS / TNS, slow | +0.048 ns | +0.003 ns |
| functional hold WNS / TNS, fast | −0.179 / −2.24 ns (35) | −0.231 / −1.20 ns (14) |
| shift hold WNS, slow / fast | −1.527 / −0.860 ns | −1.647 / −0.895 ns |
| standard-cell area | 1,148,885 µm² | 1,156,421 µm² |
| routed scan wire | 372,738 µm | 370,723 µm |
| routed wire, all nets | | 3,539,016 µm |
| placement, equivalence, structure, crossings, routing | pass | pass |
| DRC | 0 markers (3,749 s) | 0 markers (3,603 s) |

The worst setup path moved. It now runs from `u_tx.a_source[2]` through four `buf_1`
cells that placement's repair put in, two of which drive 463 and 527 fF with slews of
2.9 and 3.3 ns:

       7  462.7316    2.9069    2.1790    6.2662 ^ place20185/X (sg13g2_buf_1)
       5  526.5493    3.3203    2.9456    9.2118 ^ place20183/X (sg13g2_buf_1)
                                         -2.1183   slack (VIOLATED)

Their nets span 422 and 439 µm (half-perimeter) at the left edge between SRAM rows, and
the baseline's global route guides them over about 3,400 µm, 1,526 µm of it on Metal5.
A fresh global route of the final netlist with the flow's record 6 capacitance reads the
same path at −2.771 ns (562 fF on `place20185`), so the flow's view now matches
sign-off's for such nets. The repair at global route still ended at −0.094 ns, so these
detours were drawn after it (the incremental routes after the hold and antenna repairs),
and nothing repairs them later. Sign-off's electrical check fails 98 slew pins at slow
(worst 6.045 ns), 6 capacitance pins and the known fanout and port-buffer items. The
period check of the worst internal path is therefore still not made.

A repair after the last incremental route was tried by hand on the baseline's global
route database with the flow's settings. The flow's view of that database reads
−2.771 ns (TNS −40.92 ns), so the stage wrote a block worse than its own repair had left
it. `repair_design` with the flow's margins and an incremental route brought it to
−1.541 ns, and `repair_timing` with another incremental route back to −2.829 ns, now
with the `nand2` behind the same SRAM output driving 369 fF: each incremental route
detours the nets it reroutes through that corner again. The cause is the routing
capacity between the lane 2 SRAMs at the left edge, not the repair, and it is open.

The three seed reruns ran their first route at a lower priority beside the two others
(21,280, 21,280 and 21,213 violations after the first iteration for seeds 2, 3 and 4)
and were stopped there after 1 h 45 min, so that the tool's route could finish; their
noise is not measured. The tool's detailed route reached 2 violations (a Metal2 spacing
between a clock net and `replay_count[2]`, among functional cells with no cell of the
tool's within 4 µm) after its first iterations and was still at 2 in its 43rd iteration
after 2 h 30 min. It, the routed step and the tool's judging had not
finished at the stop, so no bar of the tool's block is judged from this build. The
full-size start was stitched twice by the present partition, once by the flow (105 s)
and once by hand at 252 s beside the two routes, and the change list, SCANDEF and map
were byte-identical (checksum a4a7f78d).

## User guide tried on the reduced block (commit 6997494)

`doc/user_guide.rst` was followed step by step in a fresh checkout, from the guide alone,
on the reduced link controller with 4 cores: `make start` (78 s), `stitch` (31 s, 8
chains of 239 to 240 cells, 2 lockup and 7 head latches, 18 cells left out, all
`no_scan_equivalent`), the clock tree, `holdfix` (no hop under the 0.05 ns margin, worst
0.067 ns), the repair, the route (26 min beside the full-size runs), `holdfix --routed`
(worst hop 0.087 ns), the finish, `verify` (passed), 200 cubes (0 misses), a replay of
the stitch change list (byte-identical database) and `--previous-map` on the same start.
With the hold margin raised to 0.15 ns, the step after the tree made 1 swap and 20 delay
cells and the routed step 21 delay cells, routing 42 nets again in 5.7 min with 0 router
violations, and `verify` passed on both. About 25 errors were provoked (unknown keys,
wrong types, stale maps and SCANDEF, a wrong SDC mode, a missing SPEF, a replay on the
wrong database), and their messages and exit codes matched the guide but for the faults
below.

Twelve places in the guide were wrong or missing and were corrected: report excerpts
from an old commit, the long-hops lines of the report, the expected exclusions of the
link controller, how to list the cells behind an exclusion-share stop (which writes no
report), the routed step's second extraction, delay cells inside fixed segments, what
"moves kept" counts, `verify` on a broken database (exit 1, not 2), the pattern
generator's command and needs, the names of a drop run's outputs, non-inverting delay
cells, and threads and run times. The trial found five tool faults, mended in commits
59f488d and 44001ee: an inverter given as a delay cell was inserted and inverted the
shift data behind it (only `verify` saw it, as 51 parity failures), `verify` printed
Python's `None` for the head edge and checksum of a broken chain, its failure count left
out the map differences it summarises, `tools/check_patterns.py` always compiled with 8
jobs, and a lockup latch of the wrong kind was a stop (exit 1) in `stitch` and was not
checked by `holdfix`. `tests/test_spec_cell_refusals.py` was then written from the
specification; 14 of its 20 cases failed on the tool before commit 59f488d and 3 before
44001ee. Not tried: the full-size block, a real netlist drop, the short-hop reasons other
than `no_move`, the tail latch (the reduced block has no falling-edge-only chain),
sign-off and DRC. A `holdfix` at a 0.6 ns margin (1,923 short hops) placed a delay cell
about every 2.3 s and was stopped after 382 cells, since the step has no guard on its
run time.

## Antenna rounds of the detailed route (reduced block, commit 3c89308's routed database)

The detailed route of the full-size baseline (freeze record 5) ran three antenna rounds
after its first route, of about 12, 16 and 14 minutes, each a full reroute of the
block, for 14, 2 and 1 violating nets. The baseline's final database holds 240 diodes on
188 nets, 124 of them input ports (70 `in_data`, 47 `phy_rx_data`). Of the 298 inputs,
179 reach their first cell over more than 100 µm, because the input buffers are placed
beside the logic they drive, not beside the pins. The reduced block shows the same
pattern. Its global route of CI's tool block was routed again by hand on 4 threads:

| run | violating nets after the route | rounds | routes |
|---|---|---|---|
| as the flow routes it | 2 (`in_data[16]`, antenna ratio 641 against 200 on Metal3; an internal net at 282), then 1 (`in_data[19]`, 331 on Metal5), then 0 | 2 | 14.7 + 10.1 + 5.3 min |
| a diode placed beside each of the 84 signal inputs first | 1 (an internal net) | at least 1 | 16.3 min for the first |

Diodes at the inputs remove the port nets from the rounds but not the rounds
themselves, so they were not put into the flow. Antenna repair at global route with a
30% ratio margin had found nothing to repair (commit 3f6c8d4, since
taken out). The router time of the full block is still open.

## Long hops of the full-size stitch (commits 6997494 and bb146c4)

The full-size start of freeze record 5 (the placed database of the rebuilt `make full`)
was stitched by commit 6997494 and then by commit bb146c4, back to back beside that
build's routes. Most long hops were on whole chains, not on the shared ones: 28 of the
34 hops over 200 µm were on whole rising chains, 4 on the four shared chains and 2 on a
whole falling chain. 23 of the 64 chains held cells of more than one part of the
placement (cells in touching 50 µm buckets, as regions are found), and 16 of the hops
crossed a macro.

The group regions do not keep bands apart. The receive rising group is one region of
3,167 cells, joined through the channel between the two SRAM columns, and the regions
of the core and transmit groups fill no exact set of chains, so they are cut together.
The recursive cuts then reach nodes that hold two bands. One node of the receive rising
group held 5 chains of 140 cells, 266 below the lane 2 SRAM row and 434 above it. The
bounding-box cost took the cut along x after one chain (11,558), a strip 120 µm wide
with 67 and 69 cells on either side of the row, over the cut along y after two chains
(11,668), which leaves only 14 cells of the upper band with the lower one. The rest of
the node was split in the same way, and two chains crossed the row (70 + 70 and 84 + 56
cells) where one would have done. For a band of even density the bounding-box cost is
nearly the same for every cut, so it does not see that a cut hands a gap to more chains.

Each side of a cut now also pays about one chain's wire (cells per chain times the mean
cell spacing) for every part of the node that it reaches into. In the node above, the
cut along y after four chains then costs 18,313 against 20,496 for the strip. Where
every side reaches into one part, as on a compact placement, the choice is unchanged.
On two bands of one group across a macro row (90 and 230 cells in 6 chains,
`tests/test_partition_long_hops.py`) two chains crossed the row before and one does now.

| full-size stitch | commit 6997494 | commit bb146c4 |
|---|---|---|
| chains, lengths | 64, 140 to 141 | 64, 140 to 141 |
| lockup, head, tail latches | 2, 56, 4 | 2, 56, 4 |
| estimated scan wire | 267,688.7 µm | 263,268.4 µm |
| hops over 200 µm | 34 | 28 |
| their wire, longest | 10,404.0 µm, 603.1 µm | 9,350.6 µm, 810.8 µm |
| hops over a macro | 16 | 10 |
| chains with cells in more than one part | 23 | 19 |
| stitch run time (members to ordered chains) | 79.9 s (40.7 s) | 89.0 s (41.0 s) |

The two run times differ in the database read under the load of the routes, not in the
partition and ordering. From the reports:

    34 hops over 200 um, 10404.0 um, longest 603.1 um
    28 hops over 200 um, 9350.6 um, longest 810.8 um

Of the 28 hops left, 21 are on whole rising chains in sparse or U-shaped parts of the
core and transmit groups that straight cuts cannot follow, 5 on shared chains and 2 on
the whole falling chain of the lane whose region holds 6 cells 330 µm from the rest
(383 and 461 µm). The shared chain that takes the 17-cell falling remainder at the
bottom of the channel takes its 123 transmit cells beyond an SRAM row (477 µm), because
the packing pairs falling remainders with rising parts by count alone. The longest hop
grew from 603 to 811 µm, on a core chain that crosses the lane 1 SRAMs.

Other cost rules were tried on the snapshot with the plan alone. Counting the parts of
each side's own cells gave 24 hops on this start but let two chains cross the row in
two-band cases where the old cost used one, because the few cells of a thin slice fall
apart into many parts. Filling each region with whole chains before pooling what is
left gave 33 hops, since the shared parts were then carved from leftovers all over the
die. `verify` passed on the database stitched by commit bb146c4 with its map and
SCANDEF, and 589 unit tests passed with the 2 listed misses. Neither stitched database
was routed.

## Version 2 rebuilt from empty, and the flow's wire capacitance (commits ab2fce4 and 73b01a2)

The machine was replaced again and its build folder lost. `make full` of commit ab2fce4
(freeze record 5) ran from an empty build folder on the new machine:

| stage | baseline | tool |
|---|---|---|
| synthesis, floorplan, placement (start) | 86 s, 23 s, 341 s | same start |
| stock stitch | 10 s | |
| clock tree, `holdfix`, tree repair | 279 s, none, 153 s | 226 s, 250 s, 186 s |
| global route with its repair | 1,408 s | 1,091 s |
| detailed route with three antenna rounds | 8,820 s, beside the tool's route and the three reruns | |
| finish, GDS | 231 s, 13 s | |

The start, the stitches and the baseline came out exactly as in the build that was lost
(`holdfix` again 56 of 9,086 hops under the margin, worst −0.113 ns, 60 moves kept, 51
delay cells, worst hop +0.050 ns). Sign-off passed the baseline's structure, crossings,
equivalence and routing groups, and its timing group read the same figures as before:

```
fail setup/func/slow_1p08V_125C: -2.3621 ns (at least 0), g_lane[2].u_lane.u_core_to_tx.rd_data[28]$_DFF_P_/Q to g_lane[2].u_lane.u_tx.crc_acc[8]$_DFFE_PN1P_/D; 120 of 19033 endpoints miss, by 89.44 ns in all
fail hold/func/fast_1p32V_m40C: -0.17909 ns (at least 0), g_lane[2].u_lane.u_replay.next_seq[0]$_DFFE_PN0P_/Q to g_lane[2].u_lane.u_replay_buffer.g_256x64.u_macro/A_ADDR[1]; 35 of 18908 endpoints miss, by 2.237 ns in all
```

Its DRC group exited 0 in 3,749 s and routing passed in 695 s.

The reruns with seeds 2, 3 and 4 left 21,037, 21,176 and 21,282 violations after the
first iteration, where the baseline left 21,256, so each routes differently. They ran at
a lower priority and were still in their third iteration after 2 h 45 min, when they were
stopped to give their cores to the tool's run. The rerun noise is therefore still not
measured.

**The capacity over the SRAMs was not the cause.** The detours of design review R24 had
been read as global route counting Metal4 over the SRAMs that the detailed router cannot
use. Three plain global routes of the baseline's tree database disproved it:

| probe | Metal4 capacity | wirelength |
|---|---|---|
| flow's settings | 426,192 | 4,518,540 µm |
| Metal4 over every SRAM adjusted by 0.99 | 424,993 (−0.28%) | 4,518,698 µm |
| the same by 1.0 | unchanged: the router took 1.0 as no adjustment | 4,544,150 µm (global route stage) |

Over an SRAM the macro's Metal4 obstructions and supply pins cover 98% of the area, and
global route already counts almost none of it as capacity. Its guide for `net25582`
already runs round the SRAM pair by the channel at x = 957 to 964 µm, about 1,750 µm for a
218 µm box, so the detour is in global route's own view. What differs is the load that
the flow reads on it.

**The flow's Metal5 capacitance was less than half of sign-off's.** The routed baseline
was extracted with the kit's RCX rules as sign-off extracts it, and each net's nominal
capacitance was fitted by least squares to its routed length on each layer (60,446 nets,
R² = 0.974):

| layer | routed wire | platform | fit |
|---|---|---|---|
| Metal2 | 919,824 µm | 0.169 fF/µm | 0.150 fF/µm |
| Metal3 | 1,383,915 µm | 0.183 fF/µm | 0.184 fF/µm |
| Metal4 | 389,807 µm | 0.166 fF/µm | 0.179 fF/µm |
| Metal5 | 806,693 µm | 0.086 fF/µm | 0.201 fF/µm |

`net25582` was routed 1,791 µm, 1,016 µm of it on Metal5. The flow estimated it at 239 fF
(slow) and sign-off extracts 402 fF. Over all nets longer than 500 µm sign-off's slow view
reads 1.47 times the flow's estimate with the platform's values and 0.99 times with the
fit; for nets under 50 µm the estimate stays high (0.65 and 0.70), because global route
draws short nets longer than they are routed. The flow now takes the fitted capacitance of
Metal2 to Metal5 (`blocks/link_ctrl/flow/timing/parasitics.tcl`, freeze record 6,
derived in `doc/link_ctrl.rst`), and keeps the platform's resistance. The file stops when
the platform's file no longer sets one of those layers, seen once with a copy of it
without Metal5 ("the platform sets no capacitance for Metal5").

The same routed netlist, timed by the flow's own estimate after a fresh global route, at
the slow corner:

| timer | worst setup path | WNS | TNS | worst hold |
|---|---|---|---|---|
| sign-off (extracted) | `rd_data[28]` to `crc_acc[8]` | −2.362 ns | −89.44 ns | −0.179 ns (fast) |
| flow, platform capacitance | `rd_data[32]` to `crc_acc[8]` | −1.374 ns | −38.74 ns | +0.017 ns |
| flow, fitted capacitance | `rd_data[28]` to `crc_acc[8]` | −2.091 ns | −87.84 ns | −0.239 ns |

With the fit the flow sees sign-off's worst path and most of its setup TNS, so its repairs
at global route will work on the misses that sign-off judges. The full-size block has not
been built with record 6 yet, so its start, baseline and bar figures are still to come.

**Antenna repair with a margin did not help.** The three antenna rounds after the
baseline's detailed route took 18 minutes each (pin access and route again, after 14, 2
and 1 antenna violations). Antenna repair at global route with a 30% ratio margin, as the
closing notes advise, was tried as freeze record 7 (commit 3f6c8d4) and run in CI on the
reduced block: with the margin the repair found no net to fix ("Found 0 antenna
violations"), and the detailed route still ran two antenna rounds, with 8 and 1 diodes.
Global route's view of antennas does not predict the routed wires', so the hook was taken
out again and the flow is back at record 6.

CI on a clean clone of commit 3f6c8d4, with an empty HOME and beside the full-size tool
run and the baseline's judging, passed in 1,978 s: 586 unit tests with 2 listed misses,
4 of 4 planted faults caught, sign-off's slack 31 of 31 (reduced tool block setup +0.368
ns, shift hold +0.310 / +0.086 ns at slow / fast), structure 7 of 7 and crossings 13 of
13, 200 cubes with 0 misses. An earlier CI of commit 3308fd0 beside four full-size routes
missed planted fault F02 on its 900 s time-out; the same fault alone was caught in 144 s.

**The tool's run, and an equivalence fault in the routed step.** The tool's variant of
the same build ran to its end: detailed route 10,870 s, routed hold step 1,616 s (worst
hop after it +0.049 ns, one hop `no_move`), `verify` passed and 2,000 cubes loaded with
0 misses (386,562 care bits). Sign-off read shift hold at +0.171 ns (slow) and +0.053 ns
(fast), functional setup −5.778 ns at slow (163 endpoints, TNS −141.6 ns) and hold
−0.116 ns at fast, as on the lost build. Its placement, structure, crossings and routing
groups passed, but its equivalence group failed:

```
fail registers: 238 of 9033 registers' next states differ from the synthesised netlist: g_lane[0].u_lane.u_dllp_to_core.storage[0][0], ...
fail macros: 2 of 3352 macro inputs differ from the synthesised netlist: g_lane[0].u_lane.u_rx.u_buffer.g_64x64.u_macro/A_DIN[59], g_lane[0].u_lane.u_rx.u_buffer.g_64x64.u_macro/A_DIN[60]
```

Sign-off's equivalence check on each of the tool's databases passed up to the routed
database (`3_place`, `4_1_cts`, `4_1_cts_hold`, `4_cts`, `5_3_fillcell`) and failed on
the routed step's output. Of the 246 nets whose pins that step changed, three buffers of
the flow's repair had moved: `wire21284/A` from `rd_gray[2]` to `tx_in_seq[1]`,
`fanout21311/A` from `wdata[60]` to `read_slot[3]` and `fanout21312/A` from `wdata[59]` to
`read_slot[4]`. Each sat on a chain hop and also drove functional logic, and the step
rewired a hop at its first load after the launching cell, which was the buffer's input.
A hop is now rewired at the scan-in pin behind the last net that feeds anything else
(design review R26, `tests/test_holdfix_dev.py`, whose new case failed before the fix).
This block therefore does not count. The record of the lost version 2 tool block gives no
equivalence result, so that block may have carried the same fault.

The routed step was then run again by hand on the same routed tool database, with the
code of commit ab2fce4 and only this fix applied (the present tool refuses that
database, because its falling-edge-only chains have no tail latch). It kept 50 moves and
42 delay cells (worst hop −0.058 ns before, +0.049 ns after, one hop `no_move`), removed
61 fill cells and put 34 back, and routed 265 nets in 15.0 min on 8 threads with 0
router violations, 1,270 s in all. The flow's finish then ran on its output, and
sign-off judged the result:

| check | tool block, routed step with the fix |
|---|---|
| equivalence | pass, 6 of 6 (the routed step's output alone also passed) |
| placement, routing | pass, pass (routing 584 s) |
| shift hold, slow / fast | +0.171 / +0.053 ns |
| functional setup, slow | −5.778 ns, 163 endpoints, TNS −141.6 ns (baseline −2.362 ns) |
| functional hold, fast | −0.116 ns, 7 endpoints (baseline −0.179 ns, 35 endpoints) |
| shift output setup, slow | −1.309 ns at `scan_out[0]` from a falling-edge tail (R25) |
| `verify`, patterns | pass; 2,000 cubes, 386,562 care bits, 0 misses |

So the routed step now finishes at full size with 0 router violations, shift hold met at
both corners by sign-off and the function unchanged. The setup miss is the SRAM
detours of R24, which freeze record 6 addresses and which the next full build will show.
DRC, crossings and structure were not run on this block.

**Tail latches at full size.** The start of this build was stitched again by commit
3308fd0, whose chains end in a tail latch where their last cell is a falling-edge cell:
64 chains of 140 or 141 cells, 2 lockup latches, 56 head latches and 4 tail latches, on
the 4 chains made only of receive falling-edge cells, with the same estimated scan wire
(267,688.7 µm) and long hops as before, in 191 s beside the other runs. `verify` passed
on the stitched database with its map and SCANDEF. It was not routed.

## Reduced block end to end in CI (clean clone of commit 48fb036, new machine)

`.ci/run` passed on a clean clone with an empty HOME in 414 s, with nothing else running,
on the machine that replaced the earlier one: reduced start 10 s, 6 s and 44 s
(synthesis, floorplan, placement), global route 55 s, detailed route 159 s, routed hook
11 s, finish 27 s; 537 unit tests passed with 2 listed misses, 4 of 4 planted faults
caught, sign-off's slack 31 of 31 items (shift hold +0.311 / +0.088 ns at slow / fast),
structure 7 of 7 and crossings 13 of 13, 200 cubes with 30,796 care bits and 0 misses.
An earlier start of the same CI was stopped by hand at 2.7 min and is not counted.

## Version 2 at full size: the tool's routed step, DRC and the detours around the SRAMs (commit 48fb036)

The build folder of the `make full` below was taken on by commit 48fb036, and the tool's
variant, its judging and the baseline's DRC ran to their end. That machine was then
replaced and its build folder lost, so the figures here are those read off the reports
at the time; no report of these runs is left to read again.

**The routed hold step finished at full size.** `make tool` had been run again on the
same start, which re-stitched it and wrote a new stitch map, and the routed hook then
took that map by its file date and refused the database ("map checksum does not
match"). Each hook now takes the map of the latest step in flow order (`tools/latest_map.py`,
`tests/test_latest_map.py`; the empty-folder test was seen failing before the fix) and
starts from an empty folder. With that, `holdfix --routed` on the routed tool block found
49 of 9,086 hops under the 0.05 ns margin (worst −0.058 ns) and kept 50 moves with 42
delay cells; it removed 61 fill cells and put 34 back, changed the pins of 244 nets and
routed 261 nets again (no untouched net) in 19.6 min on 7 threads, with **0 router
violations**. After extraction its worst hop read +0.049 ns, one hop under the margin and
listed `no_move`; the step took 1,659 s in all.

**The tool's block, judged by sign-off:**

| check | result |
|---|---|
| timing | exit 1, 27 of 31 items: functional setup at slow −5.778 ns (163 endpoints, TNS −141.6 ns); functional hold at fast −0.116 ns (7 endpoints, TNS −0.305 ns, `rd_bin` to `rd_data[32]`), and a second hold item −0.044 ns (its view was not noted); shift-mode output setup −1.309 ns (a receive falling-edge tail to `scan_out[0]`) |
| routing | pass (855 s) |
| crossings | pass |
| DRC | exit 0, 3,572 s |
| patterns | 2,000 cubes, 386,562 care bits, 0 misses |

Shift hold was not among the failing items of the timing summary, but its figures at
each corner were not read before the machine was lost, so the routed step's bar (shift
hold at least 0 ns at both corners by sign-off) is not recorded as met. The worst setup
path starts at a transmit buffer SRAM's `A_DOUT[9]`, which drives 485 fF with a 6.1 ns
edge, and passes a `nand2_1` driving 532 fF into `b_word[9]`. The baseline's DRC also ran
to its end: exit 0 in 6,390 s. `make bars` did not run, since the reruns had not.

**The detours around the SRAMs.** The long nets of the baseline's worst path and its
capacitance misses come from hold cells of the repair after the tree (`hold25583`,
`hold24940` and others), at about y = 484 µm between an SRAM wall and their loads at
about y = 650 µm. `net25582` was routed 1,791 µm, with its box reaching x = 960 µm, for a
hop of about 200 µm: 407 fF and 2.4 ns, where global route had estimated 150 fF. Over an
SRAM the macro's obstructions cover Metal1 to Metal3 whole but only 46% of Metal4, and
its upright Metal4 supply pins take more. Global route counts the rest of Metal4 over
the SRAMs as capacity, and the routed detours suggest that the detailed router cannot use
it and goes round; this reading of the databases is not yet confirmed by a run that
removes that capacity. In the routed baseline, 327 nets were longer than 300 µm and three times their
half-perimeter, 254,618 µm of wire beyond their boxes, clock leaf nets among them (leaves
of `capture_clk` of about 2 mm). The worst fast-corner hold miss of the baseline
(`next_seq` to a replay SRAM's `A_ADDR[1]`, −0.179 ns) is of the same kind: the SRAM's
`A_CLK` net from its delay buffer read 452 fF and a 0.618 ns edge, which raised the
SRAM's hold requirement to 0.773 ns.

Three plain global routes of the baseline's tree database, without repair, all with no
overflow:

| probe | signal layers, adjustments | time (min:s) | wirelength | `net25582` wire | `net24939` wire |
|---|---|---|---|---|---|
| 1 (the flow's) | Metal2 to Metal5, 0.45/0.35/0/0 | 4:41 | 4,544,150 µm | 150 fF | 78 fF |
| 2 | Metal2 to TopMetal1, 0.45/0.35/0/0/0 | 1:52 | 4,227,415 µm | 129 fF | 31 fF |
| 3 | Metal2 to TopMetal1, 0.65/0.5/0.15/0.15/0 | 1:38 | 4,293,648 µm | 27 fF | 80 fF |

Probe 3 read −1.98 ns of setup and −0.05 ns of hold before repair. Its settings then ran
the baseline's global route and detailed route at full size from the same tree database
(the third attempt at the router's time, a flow edit that was not committed). Global route
with its repair took 1,185 s (1,500 s in the flow): 152 slew and 1 capacitance repairs
with 132 buffers (279, 2 and 201), 64 hold endpoints with 61 hold buffers (151 and 141),
setup −0.301 ns at a transmit buffer SRAM's `A_DIN` (−0.035 ns), and 211 diodes. The
detailed route's pin access took 7.2 min, and its first iterations left fewer violations
than the flow's (15,053, 4,215, 3,486 and 1,021 against 21,256, 7,352, 6,221 and 272;
the first iteration 1.1 CPU-hours in 10.5 min against 1.6 in 17.6), but then fell
slowly: 884, 810, 733, 689 and 627 after the eighth, where the flow's had 73 after the
fourth. The rest were shorts and spacing of signal wires against the supply on Metal4,
Metal5 and TopMetal1 (277 Metal4 shorts, 109 TopMetal1 spacing and 53 shorts, 106 on
Metal5, 28 Via4 cut spacing), in clusters next to the SRAMs' supply straps and the
TopMetal1 stripes. The run was lost with the machine before it ended, so the attempt is
undecided. On the reduced block the same settings took global route to 500 s beside a
load and the detailed route's first iterations to 2,503, 496 and 378 violations (3,241,
992 and 922), and finished; it was not judged.

The next attempt, not run, marks the SRAMs' Metal4 as used for global route (a region
adjustment over each macro), so that global route goes round them as the detailed
router does and the repairs see the wire that sign-off extracts.

## Version 2 at full size: one `make full` (commits c41ce6b and 9cdb0fc)

`make full` ran from a clean clone of commit c41ce6b with an empty build folder. Two
earlier starts of the same run were stopped within minutes: under `make -j` the flow
driver passed make's jobserver to ORFS, whose steps of one stage then ran side by side,
so fill started before routing had written its database (CI's reduced block failed so,
fixed in 4b69ee5), and one failing verdict stopped the other reruns' judging (fixed in
c41ce6b).

The start and the stock stitch matched the earlier build of version 2 exactly (51,258
placed cells, 960,432.7 µm², 66.25% of the free core, `max_length` 143 and a cap of 64,
3 chains given another tail cell than a synchronizer first stage). The tool stitched it
into 64 chains of 140 or 141 cells, 2 lockups, 56 head latches and 34 hops over 200 µm
(10.4 mm, longest 603 µm), as before, in 109 s.

**The stock hold repair at global route took minutes a buffer.** After the tree, the
flow's repair left every endpoint at +0.047 ns or more with placement parasitics, but
at global route 258 endpoints read a hold miss, worst −0.267 ns, nearly all SRAM data
inputs. On `A_DIN[36]` of a replay buffer the SRAM's hold requirement rose from 0.340 to
0.409 ns, because the data pin's edge was faster (slew 0.119 to 0.069 ns), and its clock
pin's net read 0.109 ns of wire where placement read 0.046 ns. Each buffer that the
repair inserts there reroutes the block incrementally, in the crowded channel between
the SRAM columns, and after 35 minutes of repair it had reached its 20th endpoint. The
run was stopped at 01:44, and the repair after the tree now gives SRAM inputs 0.35 ns
more hold slack (freeze record 5, commit 9cdb0fc). The same build folder was then taken
on by `make full` of 9cdb0fc: the start, the stock stitch and the tool's stitch were
current and kept, and every stage from the clock tree on ran again. Global route then
found 151 hold misses (worst −0.285 ns, a chain hop's SCD pin), and its stage took
1,500 s with 141 hold buffers in the baseline and 1,233 s with 105 in the tool's block.
The extra SRAM margin cost about one point of area at the tree's repair (+2.2% against
+1.2%).

| stage (version 2, full size) | time | notes |
|---|---|---|
| synthesis, floorplan, placement | 151 s, 31 s, 579 s | 7 cores, beside a CI run |
| stock stitch, tool stitch | 12 s, 109 s | |
| clock tree, `holdfix`, tree repair | 304 s, 277 s, 147 s | `holdfix`: 56 of 9,086 hops under the 0.05 ns margin, worst −0.113 ns; 9 reorders and 51 delay cells, worst +0.050 ns |
| global route with its repair | 1,500 s (baseline), 1,233 s (tool) | setup at global route −0.035 ns (baseline) and −0.469 ns (tool, the delayed transmit buffer input) |
| detailed route, baseline | pin access 6.8 min, first route 99.6 min to 0 violations (7.8 CPU-hours on about 6 cores), then three antenna rounds of 23, 6 and 1 diodes at about 10.5 min each with its pin access again | beside the tool's route and the reruns |

Detailed routing is most of the run. The first route of the baseline took 1 h 40 min on
about six cores (7.8 CPU-hours), with 21,256, 7,352 and 6,221 violations after the first
three iterations and 272 after the fourth, and the tail of 2 to 73 violations took eight
more iterations. The repair of antennas after routing then inserted 23, 6 and 1 diodes in
three rounds, each a new pin access and route of 10 to 11 minutes. The tool's block
behaved alike (20,907, 7,010, 6,329 and 394 violations, 34 after eleven iterations at
04:46). The global route's own antenna repair had inserted 210 diodes. Together with the
three reruns, five such routes cannot fit the 4½ hours that the one-run build is given
on this machine: the baseline's alone, with priority, took from 02:17 to after 04:46.

**The baseline, judged.** The baseline's route ended at 05:01 (9,883 s for the stage,
antenna rounds included), its finish took 288 s and its GDS 17 s. Sign-off in fresh
processes passed placement, structure, crossings, equivalence and routing (671 s); DRC
was still running at the stop. Its timing group (532 s) and the meters gave:

| figure | version 2 baseline (seed 0) |
|---|---|
| chains, lengths | 64, 130 to 143 cells |
| shift hold WNS, slow / fast | −1.527 / −0.860 ns (decompressor ring to chain heads) |
| functional setup WNS and TNS, slow | −2.362 ns, −89.44 ns (120 endpoints) |
| functional setup WNS, fast | +1.866 ns |
| functional hold WNS, slow | +0.048 ns |
| functional hold WNS and TNS, fast | −0.179 ns, −2.237 ns (35 endpoints) |
| standard-cell area | 1,148,885 µm², 60,274 cells |
| cells added on the chain paths | 5,374 µm², 284 cells |
| routed scan wire on the chain paths | 372,738 µm |

```
fail setup/func/slow_1p08V_125C: -2.3621 ns (at least 0), g_lane[2].u_lane.u_core_to_tx.rd_data[28]$_DFF_P_/Q to g_lane[2].u_lane.u_tx.crc_acc[8]$_DFFE_PN1P_/D; 120 of 19033 endpoints miss, by 89.44 ns in all
fail hold/func/fast_1p32V_m40C: -0.17909 ns (at least 0), g_lane[2].u_lane.u_replay.next_seq[0]$_DFFE_PN0P_/Q to g_lane[2].u_lane.u_replay_buffer.g_256x64.u_macro/A_ADDR[1]; 35 of 18908 endpoints miss, by 2.237 ns in all
fail slew/func/slow_1p08V_125C: 322 pins over; worst _41099_/B1 6.354 ns (at most 1.5), ANTENNA_203/A 6.354 ns (at most 1.5)
fail capacitance/func/slow_1p08V_125C: 19 pins over; worst hold24940/X 430.3 fF (at most 300), hold25311/X 409.3 fF (at most 300)
```

The worst setup path is an internal transmit-clock path, but not one that the logic
decides: the hold repair after the tree (with its 0.35 ns SRAM margin; an earlier text of
this record named global route's repair, which a later reading of the databases
corrected) put a `dlygate4sd3_1` (`hold25583`) behind
`rd_data[28]`, whose chain hop to an SCD pin was short of hold, and that delay cell
drives 407 fF with a 2.56 ns edge (2.40 ns of delay) into the CRC logic as well. The
capacitance misses are such delay cells too (430 and 409 fF). Global route had read
−0.035 ns of setup after its repair; why the routed wire of these cells is so much longer
than global route's estimate is in the section on the detours around the SRAMs. So the
check of the periods (the worst internal path within a tenth of its period) is not made on these figures, and the stock hold repair leaves 35
fast-corner misses (worst an SRAM address pin, −0.179 ns), so the baseline is not yet
the stock flow's best either.

**Seed 1 routes like seed 0.** With `OR_K` at 10, the reruns with seeds 2 and 3 differed
from the baseline from the first iteration (21,037 and 21,176 violations against 21,256),
but seed 1 gave exactly the baseline's counts (21,256, then 7,352), so the router's
generator treats seeds 0 and 1 alike. Its route was stopped at 04:38 to leave the cores
to the others, and the reruns now take seeds 2, 3 and 4.

The reruns ran at a lower priority than the baseline and the tool's run (by hand in this
run, in `make full` since), so that the variants that the judging waits for were routed
first.

Not done in this session: the tool's detailed route had not ended at the stop (0
violations after seventeen iterations, then its antenna rounds), so its routed hold step, its finish,
its judging (DRC included), the 2,000 cubes and the bar table did not run; the reruns with seeds 2 and 3 were in their third iteration, and the
rerun with seed 4 has not run. The start, the stock stitch and every stamped stage stay
in the build folder, so the next `make full` takes them on.

## Reduced block end to end in CI (clean clone of commit 1c7e11d)

`.ci/run` passed on a fresh clone with an empty HOME in 1,346 s (22.4 min), beside the
full-size run's placement, clock trees and global routes (load average about 12 on 15
cores). CI now runs the unit tests, the start's constraint checks and the planted faults
beside the reduced block, which decides the time:

| step | time | result |
|---|---|---|
| freeze check | 1 s | version 5, 53 files match |
| reduced start (synthesis, floorplan, placement) | 37 s, 19 s, 215 s | |
| stitch, tree, `holdfix`, tree repair, global route | about 30 s, 39 s, 20 s, 28 s, 129 s | |
| detailed route, routed `holdfix`, finish, GDS | 626 s, 26 s, 60 s, 9 s | detailed route: pin access 63 s (10 CPU-minutes) twice, first route 6.3 min, one antenna round |
| sign-off slack, structure and crossings, 200 cubes | side by side, about 1 min | 31 of 31 slack items, structure and crossings pass, 30,796 care bits, 0 misses |
| beside it: unit tests, early checks, planted faults | 193 s, 16 s, about 6 min | 532 passed and 2 listed misses; 4 of 4 faults caught |

A clean clone of commit 042db97, with freeze record 5's SRAM hold margin, then passed
`.ci/run` in 1,437 s beside the full-size run at a lower priority: 31 of 31 slack items,
structure and crossings, 200 cubes with 0 misses, 4 of 4 faults caught. CI has still not
been timed alone. The next CI at a stop, with nothing beside it, gives that figure.

## Version 2: start, reduced block and global routing (commit 68ea208's flow)

Version 2 (`blocks/link_ctrl/freeze.json`, 53 files) was frozen at commit 366522d with
the fixes described in the next section (freeze record 2). Record 3 differs only in the
stock stitch script: where a chain ended on two synchronizer first stages, its one-place
swap looped, which a start placed without timing-driven placement showed; it now moves
the chain's last other cell to its tail. Record 4 leaves Metal4 and Metal5 whole for the
full block's global route (below). Its stages ran beside other work (load average
13 to 35 on 15 cores), so the times are long.

| full-size start | version 1 | version 2 |
|---|---|---|
| synthesized cells (`synth_stat`) | 50,394 | 50,540 |
| placed cells | 50,836 | 51,258 |
| standard-cell area, share of the free core | 955,632 µm², 65.9% | 960,433 µm², 66.3% |
| scan cells (rx, tx, core) | 8,957 (3,807, 2,155, 2,995) | 8,964 (3,807, 2,155, 3,002) |
| synthesis, floorplan, placement | 82 s, 25 s, 255 s | 412 s, 109 s, 1,471 s (global placement 1,094 s, timing-driven) |

The stock stitch of version 2 chose `max_length` 143 and a cap of 64 (rx 27, tx 16, core
21 chains of 130 to 143 cells) and moved 3 synchronizer first stages off chain tails. The
tool stitched the same start into 64 chains of 140 or 141 cells with 2 lockups and 56
head latches, an estimated 267.8 mm of scan wire and 33 hops over 200 µm (10.2 mm,
longest 603 µm), in 592 s beside the other runs. Restitched by the tool of commit 8ce5f79
(reset synchronizers kept as segments), the same start gave the same chain lengths,
lockups and head latches, 267.7 mm of estimated wire and 34 hops over 200 µm (10.4 mm)
in 110 s; `full_v2_tool_chains.png` draws those chains over the placement (SRAMs grey,
the placement blockage pink).

**Global routing did not converge.** The baseline's global route at the version 2
capacity (0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5 taken off) ran 30
extra iterations without removing the overflow, and then kept disabling the non-default
rule of one clock net after another (8 after 70 minutes, 12 when it was stopped after two
hours), each followed by another 30 iterations. Plain `global_route` runs on the same
clock-tree database (`global_route -congestion_iterations 30` after the layer
adjustments, 3 threads each) did the same at 0.55/0.45 and 0.5/0.4, and at version 1's
0.45/0.35 too (3 rules disabled after 25 minutes; allowed 100 iterations a round, it had
disabled 6 rules after 70 minutes), where version 1's own global route had converged
after 17 iterations. Before the clock tree, both starts routed globally at 0.45/0.35 in
about 105 s without overflow, with nearly the same demand (Metal2 98,139 and 92,730,
Metal3 150,030 and 150,908 for versions 1 and 2), and the clock-tree databases hold
nearly the same cells (57,841 and 58,013, with 3,143 and 3,001 clock cells). The same
probe on version 1's clock-tree database converged after 18 iterations (as its flow run
did after 17), and on version 2's with the non-default rule cleared on all 144 clock nets
that had one it still ended after 30 iterations with 27 overflows, so the rules are not
the cause. The version 2 start was placed again with `GPL_TIMING_DRIVEN = 0`, and both
starts were taken through the clock tree and global route unstitched at 0.45/0.35: both
converged after 14 iterations (demand 379,743 with timing-driven placement, 390,885
without). The stitched version 2 baseline is thus more crowded than its unstitched start
and than version 1's baseline, in the channel between the two SRAM columns (the
congestion reports place its overflows at x 785 to 915 µm, y 690 to 1,230 µm). The start
placed without timing-driven placement, stitched by the stock stitcher and taken through
the same steps at 0.45/0.35, also failed its first 30 iterations and disabled a clock
net's rule, so timing-driven placement is not the cause either. Metal4 was 10 to 13% used
and Metal5 20 to 25%, so the last probes left them whole: at 0.45/0.35 on Metal2 and
Metal3 and 0 above, the stitched version 2 clock-tree database converged after 17
iterations in 150 s (Metal2 52.8%, Metal3 56.1% used, no overflow), while 0.65/0.5 with 0
above, and 0.65/0.5/0.15/0, still had to disable a clock net's rule. The full block's
flow now keeps Metal4 and Metal5 whole (freeze record 4). Which version 2 change crowds
the stitched block is not found; the candidates are the slew and capacitance repair of
the long stock scan nets before the tree, the tree built with per-corner wire values, and
the registered statistics address. The router-time cut of the closing notes (0.65 and 0.5
on Metal2 and Metal3) does not route this block.

**Reduced block.** The reduced start, baseline and tool run of version 2 were built and
judged by sign-off's timing group and the project's meters:

| figure | stock stitcher | ouidah-scan |
|---|---|---|
| shift hold WNS, slow / fast | −0.477 / −0.267 ns | +0.328 / +0.098 ns |
| functional setup WNS, slow / fast | +0.465 / +1.946 ns | +0.256 / +1.953 ns |
| functional hold WNS, slow / fast | +0.036 / +0.008 ns | +0.104 / +0.022 ns |
| standard-cell area | 231,338 µm² | 231,668 µm² |
| added on the chain paths | 14.5 µm² | 326.6 µm² (9 latches, 9 ties) |
| scan wire | 41,752 µm | 29,730 µm (0.712) |
| structure / crossings | pass / pass | pass / fail |

Functional hold now passes at both corners in both blocks (version 1: −0.023 ns in the
baseline, −0.031 ns in the tool's block, on SRAM data inputs). The flow's own estimate at
global route read −0.163 ns of setup where sign-off reads +0.465 ns, so the per-corner
capacitance makes the flow repair with some pessimism, where before it was optimistic.
The tool's block failed the crossing check because a chain ended on
`u_core_reset.reset_meta`, the first stage of a reset synchronizer, which the tool did
not know as one (its D is a constant, not a signal from another domain). The tool now
finds reset synchronizers by that structure; restitched, every reset synchronizer of the
reduced start is kept as a segment and every chain ends elsewhere.

## Reduced block end to end in CI (clean clone of commit 292538b)

`.ci/run` on a fresh clone with an empty HOME passed in 37 min 17 s, beside two
full-size global routes (load average 8 to 14 on 15 cores).

| stage | time | result |
|---|---|---|
| freeze check, unit tests | 148 s | version 2, 53 files match; 528 passed, 2 listed misses (strict xfail) |
| reduced start (synthesis, floorplan, placement) | 11 s, 23 s, 318 s | timing-driven placement most of it |
| stitch, tree, `holdfix`, tree repair, global route | 36 s, 39 s, 20 s, 72 s, 219 s | |
| detailed route, routed `holdfix`, finish | 782 s, 34 s, 9 s | verify passed |
| 200 cubes on the routed netlist | about 1 min | 30,796 care bits, 0 misses |
| sign-off slack, tool block | 34 s | 31 of 31 items pass: shift hold +0.304 / +0.089 ns, functional setup +0.303 / +1.950 ns, functional hold +0.116 / +0.016 ns (slow / fast) |
| sign-off structure and crossings | 21 s, 16 s | pass on the tool block and on the start |
| early constraint checks | 12 s | pass |
| planted faults, one after another | about 10 min | 4 of 4 caught |

## Version 1 against sign-off: causes found

The version 1 bar table was decided more by the block and its flow than by the stitcher.
The causes below were found on the version 1 databases and their sign-off reports, and
each fix went into the version 2 candidate (commit 68ea208).

**The flow timed another block than sign-off.** The worst setup path at the slow corner
was read in both timers: the flow's own view (the global-route database with its SDC and
`estimate_parasitics -global_routing`) and OpenROAD with sign-off's extracted slow SPEF
on the final database.

| figure, `stat_addr[0]` to `stat_data[9]` | flow at global route | extracted (sign-off's SPEF) | sign-off |
|---|---|---|---|
| slack | −1.776 ns | −4.61 ns | −4.768 ns |
| `_63284_` (o21ai_1) load, delay | 88 fF, 1.10 ns | 165 fF, 1.95 ns | 165 fF, 1.95 ns |
| `_63301_` (nand3_1) load, delay | 72 fF, 0.89 ns | 119 fF, 1.41 ns | 119 fF, 1.41 ns |
| worst slack, TNS (slow) | −1.83 ns, −46.6 ns | −4.61 ns, −124.2 ns | −4.768 ns, −142.6 ns |

The net of `_63284_` was routed over 679 µm between cells 181 µm apart, and extracted at
0.24 fF/µm against the estimate's 0.17. Over the whole block the extracted capacitance of
nets above 100 fF was 1.29 times the estimate and of nets under 5 fF 0.53 times, and
sign-off reads the slow corner with 12% more and the fast corner with 12% less. With
Liberty's 2.5 ns slew limit nothing made repair buffer such nets, so the receive path
`u_rx.word[17]` to `u_rx_check.ack_nak` also read −2.54 ns at sign-off, through a nand2_1
and an o21ai_1 driving 234 and 222 fF at 2.2 and 3.3 ns of slew. Version 2 registers
`stat_addr`, holds every net to 1.5 ns in the SDC, repairs with 30% slew and 20%
capacitance margin, and gives the estimate sign-off's capacitance at each corner
(`blocks/link_ctrl/flow/timing/parasitics.tcl`).

**The stock hold repair missed what sign-off sees.** Sign-off read 15 fast-corner hold
misses on the baseline. On the worst (`u_tx.phase[2]` to an SRAM address pin, −0.066 ns)
the flow's view read +0.040 ns: the flop's clock arrived at 1.035 ns in the flow and at
0.971 ns extracted, while the SRAM's clock, mostly delay buffers, moved from 1.356 to
1.346 ns. The flow used the same wire capacitance at both corners. Both timers read the
SRAMs' fast view at −55 °C beside the cells' at −40 °C, so that trap was not the cause.

**The router varied with its seed only where `OR_K` is set.** On the reduced version 1
baseline, the detailed route was run four times from the same global route (3 threads
each). The first two iterations gave:

| run | violations, iteration 0 | wire, iteration 0 | violations, iteration 1 | wire, iteration 1 |
|---|---|---|---|---|
| `OR_SEED` 1, `OR_K` unset | 3,335 | 584,678 µm | 921 | 582,146 µm |
| `OR_SEED` 2, `OR_K` unset | 3,335 | 584,678 µm | 921 | 582,146 µm |
| `OR_SEED` 1, `OR_K` 10 | 3,301 | 584,684 µm | 974 | 582,079 µm |
| `OR_SEED` 2, `OR_K` 10 | 3,279 | 584,878 µm | 940 | 582,210 µm |

Without `OR_K` the seed changes nothing, as the three identical full-size reruns showed.
The runs were stopped after the second iteration, since the question was settled.
Version 2 sets `OR_K` = 10 for the baseline (seed 0), its reruns and the tool's run. The
reruns first took seeds 1 to 3, and take 2 to 4 since seed 1 was seen to route the full
block exactly as seed 0 (see the section on one `make full` of commits c41ce6b and 9cdb0fc).

**Timing-driven placement runs.** The version 2 start placed with `GPL_TIMING_DRIVEN = 1`
without a fault (full size: 1,094 s of global placement beside other runs, +2.8% area
from its repair), so the version 1 setting, which had no run behind it, was dropped.

**The stock stitcher ended chains on synchronizer first stages.** Sign-off's crossing
check failed the version 1 baselines there (full size: `u_tx.u_code_sync.sync_meta[1]`,
reduced: `u_tx_reset.reset_meta`). The stock stitch script now moves such a cell one
place toward the head, as a block owner would; on the version 2 full start it moved 3.

**The tool's setup TNS at slow was recovery, not setup.** Summed by check type from
sign-off's endpoint table (func, slow), the version 1 figures are:

| check | baseline | tool |
|---|---|---|
| setup, register endpoints | −139.88 ns on 335 | −136.61 ns on 305 |
| setup, output ports | −0.18 ns on 1 | 0 |
| recovery | −2.51 ns on 29 | −35.28 ns on 124 |

So the 29 ns that the tool lost are all recovery checks on `RESET_B` pins behind the link
reset synchronizers (110 behind `u_tx_link_reset.reset_sync`, 14 behind
`u_rx_link_reset.reset_sync`). Both blocks drive those pins through the same chain of
ten `fanout*` buffers, mostly `buf_1` at 0.3 to 1.9 ns of slew. In the baseline the repair
had sized `fanout8452` to `buf_2` (1.23 ns), in the tool's block it stayed `buf_1`
(1.70 ns), and the tool's scan stub on the synchronizer's Q net added 17 fF and 0.09 ns.
The worst recovery slack went from −0.143 to −0.631 ns. The setup endpoints themselves
gained 3.3 ns. Version 2's 1.5 ns slew limit with 30% repair margin takes such
`buf_1` stages out of both blocks.

## Full-size start (freeze version 1)

The start was built by `make start CFG=full` (synthesis 82 s, floorplan 25 s, placement
255 s on 7 cores). Its stamps show that the committed files of version 1 produce it; it
was not rebuilt from an empty build folder for this record.

| figure | value | source |
|---|---|---|
| placed cells | 50,836 (12 SRAMs) | `tools/cell_area.py` |
| standard-cell area | 955,632 µm², 65.9% of the free core | `tools/cell_area.py` |
| scan cells F | 8,957: rx 3,807, tx 2,155, core 2,995 | stock stitcher's report, `stitch` report |
| left out of the chains | 69, all without a scan equivalent: 64 decompressor ring flops, 5 dont-touch debug flops | `stitch` report |
| trees and edges in shift mode | core rise, tx rise, rx rise, rx fall | `stitch` report |

## Full-size baseline and its seed reruns

The stock stitcher (`execute_dft_plan`, `no_mix`) found `max_length` 143 with a
per-domain cap of 64: rx 27, tx 16 and core 21 chains, 130 to 143 cells. Heads and tails
were assigned as for the tool (120.2 mm of head and tail distance). The stock back end
then ran with scan enable free. Global route ended at setup −1.97 ns (TNS −18.8 ns,
16 endpoints) after repair, with 60 hold buffers inserted. Detailed routing took
10,362 s beside four other back ends on 15 cores, with 0 violations after the antenna
repair. Judged by `signoff run --only` in fresh processes:

| figure | baseline |
|---|---|
| chains, lengths | 64, 130 to 143 cells (rx 27, tx 16, core 21) |
| shift hold WNS, slow / fast | −1.405 / −0.795 ns (47 and 65 endpoints, decompressor ring to chain-head SCD pins) |
| functional setup WNS and TNS, slow | −4.768 ns, −142.56 ns (365 endpoints) |
| functional setup WNS, fast | +1.473 ns |
| functional hold WNS, slow | +0.007 ns |
| functional hold WNS and TNS, fast | −0.066 ns, −0.840 ns (40 endpoints, SRAM inputs and `out_data`) |
| standard-cell area | 1,132,859 µm², 58,808 cells (the tree and repairs add 18.5% to the start) |
| cells on the chain paths added by the back end | 241 delay cells and 12 buffers, 4,155 µm² |
| routed scan wire on the chain paths | 343,436 µm |
| total routed wire, router violations | 3,422,521 µm, 0 |
| placement, routing, equivalence | pass |

```
fail setup/func/slow_1p08V_125C: -4.7676 ns (at least 0), stat_addr[0] to stat_data[9]$_DFF_PN0_/D; 335 of 19021 endpoints miss
fail hold/shift/fast_1p32V_m40C: -0.79493 ns (at least 0), u_decompressor.ring[53]$_DFF_PN0_/Q to g_lane[1].u_lane.u_rx.u_stats.counter[60]$_DFF_PN0_/SCD; 65 of 9062 endpoints miss
```

The functional setup miss is the block's own: the statistics read path from the
`stat_addr` port through a wide multiplexer to `stat_data`. Sign-off reads −4.77 ns
where the flow's estimate at global route was −1.97 ns; the cause of that difference was
not examined. The stock stitcher leaves the hops from the decompressor to the chain
heads without a head latch. The stock hold repair mended the other chain hops with 241
delay cells, but the flow's functional constraints do not time the decompressor, which
test_clk clocks, against the functional clocks of the heads.

The three seed reruns (`make seeds`, `OR_SEED` 1, 2 and 3) took the baseline's stitched
database through the same back end. The clock tree, its repair and global routing had
the same inputs as the baseline's and were copied from it. Detailed routing ran again
for each seed (13,493 s, three at once beside the baseline and the tool) and wrote a
database byte for byte equal to the baseline's: the same violation counts after each
iteration that was compared (19,286, 6,052, 5,289, 78, 17, 12), and the same sha256 of
`5_3_fillcell.odb` and of `6_final.odb`. `OR_SEED` therefore changes nothing in this
router on this block, and the noise of every functional figure, largest minus smallest
over the three reruns, is 0. The functional bars then allow the tool no loss at all
against the baseline.

## Full-size tool run

`make tool CFG=full` stitched the start and took it through the same back end as the
baseline, with `holdfix` after the tree and `holdfix --routed` after routing.

| step | time | result |
|---|---|---|
| stitch | 154 s (ordering 64 s) | 64 chains of 139 or 140 cells, 2 lockups, 59 head latches, 5 fall-headed chains; 195 hops between clock nets; estimated scan wire 286.5 mm |
| clock tree | 199 s | |
| `holdfix` after the tree | 285 s | 51 of 9,082 hops under the 0.05 ns margin, worst −0.129 ns; 4 reorders and 50 delay cells; 0 hops under the margin, worst +0.051 ns |
| tree repair, global route | 561 s, 2,161 s | global route ended at setup −1.979 ns (TNS −18.7 ns, 16 endpoints) with 4 hold buffers, against the baseline's −1.967 ns and 60 |
| detailed route | about 2 h, beside the seed reruns | 0 violations after the antenna repair |
| `holdfix --routed`, first | 32 s | stopped: 220 output ports under zero in shift mode (`phy_tx_data[74]` −0.154 ns) |
| finish from the unedited routed block | 313 s | judged below |
| `holdfix --routed`, rerun after the fix | stopped at 72 minutes | 26 hops under the margin (worst −0.028 ns) repaired by 4 swaps and 23 delay cells; detailed route of the touched nets unfinished |

```
ouidah-scan holdfix: 51 of 9082 hops under the 0.050 ns margin, worst -0.129 ns
ouidah-scan holdfix: 54 moves kept, 50 delay cells, 0 hops under the margin, worst hop 0.051 ns
ouidah-scan: stop: shift hold fails at 220 endpoints that are no hop: phy_tx_data[74] -0.154, out_data[41] -0.140, ...
ouidah-scan holdfix_routed: traced 64 chains, worst other shift hold 0.030 ns
ouidah-scan holdfix_routed: 26 of 9082 hops under the 0.050 ns margin, worst -0.028 ns
```

The first routed step stopped on output ports that sign-off times at +0.03 to +0.04 ns
in shift mode (a fast-corner session of the final block with sign-off's SPEF, the SDC
sourced after the parasitics). The block's port budgets count from the register nearest
the mean clock arrival, which the SDC picks when it is read, and `holdfix` had sourced
the SDC before extracting. Sign-off of that block, finished without the routed step,
gave shift hold −0.021 ns at the fast corner on 3 receive falling-edge hops. With the
parasitics read first (commit 61b1632) the routed step was rerun by hand on the same
routed block (`5_3_fillcell.odb`). It saw the worst other endpoint at +0.030 ns and
repaired its 26 short hops, but its detailed route of the touched nets went over the
whole die (310 violations at 60% of the first pass after 14 minutes) and was stopped
unfinished at the landing deadline. The figures below are therefore those of the block
finished without the routed step. The stages from stitch to detailed routing ran on
commit 9d5bf3d.

Before the ordering kept each clock net's cells together (commit d93d8ef), the same
start gave 1,495 hops between clock nets, and `holdfix` after the tree found 265 hops
under the margin (worst −0.132 ns), mended 7 by reordering and needed 235 delay cells in
1,087 s, leaving 43 hops under the margin (worst −0.031 ns), because reorders had made
new short hops that it did not revisit. `full_chains_without_clock_net_cost.png` shows
that stitch, `full_tool_chains.png` the chains of this run after `holdfix` (macros grey,
the placement blockage pink).

## Full-size bar table

`make bars CFG=full` (`tools/bars.py`) on the judged runs above, commit fb5c6e2. The
tool's block is the one finished without the routed step. Its DRC was not run (sign-off's
DRC took 5,014 s on the baseline, which passed with 0 markers). TNS is summed from
sign-off's per-endpoint slacks.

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

```
bars: 19 rows, 13 met, 5 open, 1 not judged
fail hold/shift/fast_1p32V_m40C: -0.021119 ns (at least 0), g_lane[3].u_lane.u_rx.descrambler[13]$_DFF_NN0_/Q to g_lane[2].u_lane.u_rx.descrambler[46]$_DFF_NN0_/SCD; 3 of 9123 endpoints miss
fail hold/func/slow_1p08V_125C: -0.016392 ns (at least 0), g_lane[1].u_lane.u_rx.word[21]$_DFF_PN0_/Q to g_lane[1].u_lane.u_rx.u_buffer.g_64x64.u_macro/A_DIN[53]; 3 of 18952 endpoints miss
check: 388782 care bits in 2000 cubes, 0 misses; 17914000 loaded values, 0 cells with a load mismatch
```

The functional hold misses of both blocks are on SRAM data inputs and `out_data` ports,
which the stock repair leaves in both. The tool's setup TNS grew on the `stat_data`
path, the block's own miss, whose endpoints fail in both blocks; why their sum grew by
29 ns while the worst path improved by 0.97 ns was not examined. Not checked: DRC of the
tool's block, sign-off's `structure` and `crossings` groups on either block, and the
routed step's repair.

## Reduced block end to end in CI (clean clone of commit 61b1632)

`.ci/run` in a fresh clone with an empty HOME passed in 29 minutes, beside the full-size
runs (load average about 16 on 15 cores): the freeze check, 412 unit tests (81 s), the
reduced block through the tool with the clock-net cost and the reordered parasitics,
and the planted faults.

```
freeze: link_ctrl version 1, 49 files match
412 passed in 81.11s (0:01:21)
check: 28918 care bits in 200 cubes, 0 misses; 382200 loaded values, 0 cells with a load mismatch
shift_hold: hold/shift/slow_1p08V_125C: pass: 0.34466 ns (at least 0)
shift_hold: hold/shift/fast_1p32V_m40C: pass: 0.1122 ns (at least 0)
4 passed, 0 failed
```

## Earlier full-size attempts (before the freeze)

The first full-size floorplan put the 784 µm SRAMs two abreast in full-width tiers. Its
baseline ran 30 extra global-route iterations on overflow at the tier edges for over 50
minutes and was stopped. Its tree repair had read setup −2.08 ns at the then 6.5 ns core
clock, so the periods were reset (core 6.5 + 2.08 = 8.58, so 8.6 ns; link clocks
8.3 ns), as `doc/link_ctrl.rst` derives. The SRAMs were then staggered, which took global
routing of the placed start from 724 overflow (Metal2 534, Metal4 134, Metal3 54) to
none, and that floorplan is version 1. The tool's stitch, `holdfix` and a 2,000-cube
check on the old start (no routing) are in the history of this file.

## Reduced baseline (first run, superseded)

The reduced configuration (one lane, two SRAMs, 9,050 cells after synthesis, 10,627 in
the start, 1,911 scan cells) ran through the stock flow in 38 minutes on 4 cores, route
alone 25 minutes. The stock stitcher used `max_length` 265 with a cap of 8: rx 3, tx 3
and core 2 chains. Judged by `signoff run --only` in fresh processes:

| check | result |
|---|---|
| placement, routing, equivalence, DRC | pass |
| standard-cell area | 235,128 µm², 75.9% of the free core |
| scan wire (chain paths) | 46,667 µm |
| functional setup, slow / fast | −0.93 ns / −0.10 ns on SCD pins fed by the decompressor; −10.2 ns on `scan_out` |
| functional hold, slow / fast | −0.047 ns / −0.104 ns on SCD pins fed by the decompressor |
| shift hold, slow / fast | −0.141 ns / −0.158 ns, decompressor ring to chain heads |

The functional failures came from test_clk paths that the SDC timed against the
functional clocks in functional mode; test_clk and the functional clocks are now
logically exclusive there. The shift hold misses are on the hops from the decompressor
to the chain heads, which the stock back end does not repair and the stock stitcher
guards with no head latch. This run used the SDC before those changes and the 6.5 ns core
clock, so its figures are not the baseline.

## Reduced tool run

The same reduced start was stitched (8 chains of 238 or 239 cells, 2 lockups, 7 head
latches, 30 s) and pushed through the back end with the hooks. `holdfix` after the tree
first stopped on 293 endpoints that are no hop (SRAM inputs at −2.4 ns, flop D pins at
−1.2 ns) before the stock repair had run; such endpoints are now left to that repair
(design review R14). It then found the worst hop at +0.088 ns and moved nothing. After
routing, `holdfix --routed` stopped on 270 SRAM-input endpoints at up to −1.67 ns. With
the port budgets read as at sign-off and routed parasitics extracted, 91 remained at
−0.65 ns. The SRAMs are now idle while scan enable is high, which turns off their input
checks in shift mode, and the shift SDC false-paths every scan flop's D pin.

## Reduced block end to end in CI (clean clone of commit 1f5c82b)

`.ci/run` ran in a fresh clone with an empty HOME, beside a full-size start on 7 cores,
and passed in 22 minutes: 328 unit tests (58 s), the reduced block from synthesis to GDS
through the tool, and the planted faults.

| stage | time | result |
|---|---|---|
| synthesis, floorplan, placement | 80 s | 1,911 scan cells |
| stitch | 22 s | 8 chains, verify passed later on the routed block |
| clock tree, holdfix | 28 s, 13 s | 0 of 1,928 hops under the 0.05 ns margin, worst +0.100 ns |
| clock tree repair, global route | 37 s, 125 s | |
| detailed route, holdfix --routed | 595 s, 20 s | worst hop +0.104 ns, no move |
| finish, GDS | 66 s | |
| 200 cubes on the routed netlist | about 1 min | 28,715 care bits, 0 misses |
| shift hold, sign-off timing | about 2 min | slow +0.355 ns, fast +0.108 ns, over every endpoint |
| early constraint checks | 45 s | pass |
| planted faults | 4 min | 4 of 4 caught |

```
shift_hold: hold/shift/slow_1p08V_125C: pass: 0.35543 ns (at least 0)
shift_hold: hold/shift/fast_1p32V_m40C: pass: 0.10806 ns (at least 0)
check: 28715 care bits in 200 cubes, 0 misses; 382200 loaded values, 0 cells with a load mismatch
4 passed, 0 failed
```

A second clean clone, of commit 0870cee (routed holdfix extracting in a child session,
stamps following the tool's code), passed `.ci/run` in 27 minutes beside the full-size
baseline on 7 cores, with the same results: shift hold met at both corners, 200 cubes
without a miss, 4 of 4 planted faults caught.

The clock periods near their limits took global routing from 395 to 563 s down to 125 s
and the tree repair from 178 s to 37 s, because far fewer paths needed repair.

## Reduced block: tool against the stock stitcher (commit 0870cee)

The reduced start (1,911 scan cells, 8 chains) was stitched both ways and taken through
the same back end: the stock stitcher with `max_length` 265 and a cap of 8, and the tool
with `holdfix` after the tree and after routing. Both were judged with
`signoff run --only` in fresh processes. The noise of the functional figures was not
measured on this block (no seed reruns), so the comparison is against the baseline's
figures alone.

| figure | stock stitcher | ouidah-scan |
|---|---|---|
| chains, lengths | 8, 228 to 265 cells | 8, 238 or 239 cells |
| shift hold, slow / fast (every endpoint) | −0.496 / −0.268 ns, 8 endpoints | +0.355 / +0.108 ns |
| functional setup WNS, slow / fast | −0.002 / +1.958 ns | +0.072 / +1.947 ns |
| functional hold WNS, slow / fast | +0.099 / −0.023 ns (TNS −0.033) | +0.091 / −0.014 ns (TNS −0.021) |
| standard-cell area | 231,675 µm², 12,060 cells | 232,111 µm², 12,096 cells (+0.19%) |
| scan wire on the chain paths | 45,175 µm | 33,516 µm (0.742 of the stock) |
| total routed wire, router violations | 581,622 µm, 0 | 569,529 µm, 0 |
| placement, routing, equivalence | pass | pass |

The stock baseline misses shift hold on the hops from the decompressor ring to the chain
heads, which have no head latch. Both blocks miss functional hold at the fast corner on
two SRAM data inputs by a few picoseconds, which the stock repair leaves. The tool's
first routed block had 9,751 minimum-area markers: `holdfix --routed` had written its
database from the session in which it ran `extract_parasitics`, which drops the router's
patches. Extraction now runs in a child session, and the rerun routed clean. The
`holdfix` and stock stitch stages were rerun after their code changed and wrote the same
databases, so the stages after them were kept.

## Reduced start on the current tree

`signoff run signoff/link_ctrl_reduced.toml --early` on the reduced start passes its
constraint checks (constrained 19 of 19, sdc 25 of 25, exceptions 2 of 2).
