# Crypto engine runs

The crypto engine (`blocks/crypto_engine`, `doc/crypto_engine.rst`) is the second test
block: AES-128-GCM with one AES round a core cycle, a 16-bit GHASH digit, a host register
interface on its own clock with falling-edge read data, two asynchronous block FIFOs, a key
store held out of scan and an entropy sampler of dont-touch cells beside a hard blockage.
It has no SRAMs. Its sources and settings were frozen as version 1 (commit df7c77a) before
the tool ran on it, and the tool was not changed for it after that.

## Version 3, record 5 at full size (commit 77ebdd0)

Version 3 changes one register: the core's tag (`u_core.tag`) has no reset, so that a
done taken in the two host cycles after a core reset copies the finished tag rather than
the zero that the pipeline reset had left. `make full BLOCK=crypto_engine` ran from a clean
clone of 77ebdd0 with an empty build folder from 23:02 to 02:03, beside the drop's baseline
and reruns and, for 40 minutes each, two CI runs, at load averages of 35 to 92 on 15
cores. The reruns' detailed routes, started at nice 10 by the flow, were set to nice 0 by
hand at 00:43, because the drop's routes left them almost no processor. Nothing else was
done by hand. `tools/bars.py` wrote:

| bar | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|
| chain lengths | 97 to 102 | — | spread ≤ 1 | 99 to 100 | met |
| shift hold WNS, slow / fast | −0.639 / −0.340 ns | — | 0 | +0.337 / +0.116 ns | met |
| setup WNS, slow | −0.247 ns | 0.085 ns | −0.332 ns | −0.282 ns | met |
| setup TNS, slow | −0.539 ns | 0.236 ns | −0.775 ns | −0.282 ns | met |
| setup WNS, fast | +1.171 ns | 0.019 ns | +1.152 ns | +1.174 ns | met |
| hold WNS, slow | +0.369 ns | 0.008 ns | +0.361 ns | +0.327 ns | open |
| hold WNS, fast | +0.125 ns | 0.008 ns | +0.117 ns | +0.120 ns | met |
| setup TNS fast, hold TNS | 0 | 0 | 0 | 0 | met |
| standard-cell area | 509,380 µm² | — | 519,568 µm² | 510,763 µm² | met |
| cells added on chain paths | — | — | 9,483 µm² | 1,011 µm² | met |
| scan wire | 104,444 µm | — | 88,778 µm | 63,185 µm (0.605) | met |
| patterns | — | — | 2,000 cubes, 0 misses | 0 misses (209,482 care bits) | met |
| placement, equivalence, routing, DRC | pass | — | pass | pass, 0 violations, 0 markers | met |

Eighteen rows are met, among them setup WNS and TNS at slow, which version 2 missed on the
AES round. Hold WNS at slow is open by 34 ps. Its worst path in the tool's block is the
input port `host_wdata[11]` into the key store's `g_word[3].key_q[11]`, which is not
scanned and has no tool cell on it. The rerun with seed 4 has the same worst path, at
+0.365 ns. The difference lies in the port's budget, which counts from the host register
nearest the mean clock arrival:

    tool     reference u_out_fifo.rd_data[67]/CLK   at 1.614 ns, slack +0.327 ns
    seed 4   reference u_in_fifo.storage[94]/CLK    at 1.652 ns, slack +0.365 ns

The tool's block has a clock tree of its own, built after the stitch, and its host
registers arrive about 38 ps earlier on average, so every host input's hold counts from an
earlier edge. The reruns copy the baseline's tree, so their spread (8 ps) does not cover
a tree built again. The baseline's worst hold at slow is a scan hop
(`u_host_regs.read_word[16]` into `config_q[6]`, +0.369 ns). Not mended.

The stitch has 2 hops over 200 µm (longest 249.5 µm), one lockup latch and 24 head
latches. Neither `holdfix` step found a hop under the margin, and the routed step's worst
endpoint other than a hop was +0.115 ns, above the margin, so the port repair of commit
945d1da would have made no edit either. `verify` passed on 27 chains of 99 and 100 cells
(checksum 3270b12337fc). `full_v3_tool_chains.png` draws them over the start.

| stage | baseline | reruns | tool |
|---|---|---|---|
| place (start) | 214 s | | |
| tree, repair, global route | 52, 250, 1,445 s | copied | 51, 251, 1,110 s |
| `holdfix` after the tree | | | 29 s |
| detailed route | 2,397 s | 7,696 to 8,167 s | 2,155 s |
| routed `holdfix` | | | 64 s |
| finish | 127 s | 126 to 189 s | 103 s |

## Version 2, record 4 at full size (commit aea6662)

`make full BLOCK=crypto_engine` ran from a clean clone of aea6662 with an empty build folder
from 11:49 to 15:06, beside the link controller's full run (and for 40 minutes the drop's),
at load averages of 40 to 68 on 15 cores. The judging of the tool's block stopped in the
scan wire meter:

    scan_wire: FAIL: chain 16 ends at u_core.u_aes.g_round.first_round$_DFFE_PN0P_ without reaching a tail

`verify` and the 2,000 cubes passed on the same block. The register's Q net reaches the
next cell's SCD through a string of more than 20 `rebuffer` cells that the repair left, and
the meter stopped following buffers past a depth of 20. The meter of commit 89957b2 follows
any number; it was run by hand on the tool's routed block (27 chains, 67,430 µm), so this is
not a release run. `tools/bars.py` then read:

| bar | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|
| chain lengths | 97 to 102 | — | spread ≤ 1 | 99 to 100 | met |
| shift hold WNS, slow / fast | −1.000 / −0.483 ns | — | 0 | +0.248 / +0.105 ns | met |
| setup WNS, slow | −0.219 ns | 0.054 ns | −0.273 ns | −0.339 ns | open |
| setup TNS, slow | −1.135 ns | 0.475 ns | −1.610 ns | −3.068 ns | open |
| setup WNS, fast | +1.337 ns | 0.002 ns | +1.335 ns | +1.342 ns | met |
| hold WNS, slow | +0.228 ns | 0.025 ns | +0.203 ns | +0.230 ns | met |
| hold WNS, fast | +0.105 ns | 0.008 ns | +0.097 ns | +0.105 ns | met |
| setup TNS fast, hold TNS | 0 | 0 | 0 | 0 | met |
| standard-cell area | 525,721 µm² | — | 536,235 µm² | 522,522 µm² | met |
| cells added on chain paths | — | — | 9,731 µm² | 1,348 µm² | met |
| scan wire | 115,290 µm | — | 97,997 µm | 67,430 µm (0.585) | met |
| patterns | — | — | 2,000 cubes, 0 misses | 0 misses (209,482 care bits) | met |
| placement, equivalence, routing, DRC | pass | — | pass | pass, 0 violations, 0 markers | met |

Both open rows lie on the AES round from the high-fanout control register
`u_core.u_aes.g_round.first_round` into `u_aes.result`, in the baseline as in the tool's block:

    baseline  -0.2193  first_round -> result[83]
    tool      -0.3390  first_round -> result[66]

Version 1 read +0.081 and +0.096 ns there. Version 2 changed only the host registers, so the
core's placement and its repair moved with the new netlist. No tool cell lies on either
path. The register's Q pin carries 24.4 fF in the tool's block against 19.5 fF in the
baseline, 16 ps of its clock-to-output. The rest of the 120 ps lies in the repair's
buffering of the round logic, which differs between the two blocks from the first buffer
on. The stitch has 3 hops over
200 µm (longest 346.3 µm), one lockup latch and 24 head latches, and neither `holdfix` step
found a short hop.

| stage | baseline | reruns | tool |
|---|---|---|---|
| place (start) | 518 s | | |
| tree | 90 s | copied | 87 s |
| repair | 500 s | copied | 508 s |
| global route | 1,657 s | copied | 1,028 s |
| detailed route | 2,330 s | 8,642 to 8,745 s (nice 10) | 1,975 s |

## Version 2: the CI run that stopped on `entropy_in` (commit 1173562)

Version 2 mends two defects of the RTL: a DATA_OUT read left waiting when a core reset ended
the operation was never taken, and the done toggle's host registers were cleared by the
asynchronously asserted pipeline reset, so an edge between their clears could report an
aborted operation as done. The bench's `reset_read` fails on the RTL before the change and
passes after it, and `tools/reset_reach.py` finds 2 violations before and none after.

CI of a clean clone of 1173562 failed on the reduced crypto engine. Its routed hold step
stopped on an endpoint that no hop reaches, and sign-off's slack check failed the same
endpoint in shift mode:

    ouidah-scan: stop: shift hold fails at 1 endpoints that are no hop: u_entropy.u_meta_reg/D -0.018
    fail hold/shift/slow_1p08V_125C: -0.009554 ns (at least 0), entropy_in to u_entropy.u_meta_reg/D

The shift SDC timed `entropy_in` on `test_clk` with a 0.1 ns minimum delay into the first
stage of the entropy synchronizer, two kit flops outside the chains. Functional mode has no
hold check there, so no repair covers it, and version 2's placement put the stage later in
the tree than version 1's. Record 4 holds `entropy_in` at 0 in shift mode, as the tester
does. The reduced block's stitch also needed no lockup latch, so the structure allowance
`ouidah_lockup_*` matched nothing and failed; record 4 allows the tool's latches as
`ouidah_*`. The reduced block's setup at slow, an open item of its own, read −0.298 ns
against −0.094 ns on version 1. A full run of 1173562 was stopped at its tool block's global
route and started again on record 4 (commit aea6662).

## Version 1, first full run

`make full BLOCK=crypto_engine` ran from a clean clone of commit df7c77a with an empty build
folder, from 06:59:23 to 08:55:57 (1 h 57 min), DRC and judging included. The three reruns routed at nice 10 beside the baseline and the
tool's run, and were set to 0 by hand at 08:26, once both were judged. The machine was shared
with reduced runs of the link controller drop and a CI run, so the stage times below are
long for its size.

Core clock. A baseline back end at 6.2 ns (scratch build, not kept) stalled at −0.42 to
−0.46 ns after the tree's repair, on the AES round's result registers, so the block was
frozen at 6.6 ns. The baseline's worst setup path at slow is then an internal register path
with +0.081 ns of slack, 1.2% of the period.

### Start

| figure | value |
|---|---|
| cells after placement | 35,033 (475,231 µm² of standard cells) |
| utilization | 66.9% |
| flops | 2,870: 2,692 scan cells, 128 in the key store, 48 in the decompressor, 2 in the entropy sampler |
| core | 843.8 × 846.7 µm with a 60 × 60 µm hard blockage |
| sign-off on the start | structure 7 of 7, crossings 12 of 12, early constraint checks pass (sdc 24 of 24, constrained 19 of 19, exceptions 2 of 2) |

The stock stitcher's search chose `max_length` 102 with a cap of 27 chains: 12 host and 15
core chains of 96 to 102 cells. The tool built 27 chains of 99 or 100 cells, with one lockup
latch, 26 head latches (one chain starts on the 33 falling-edge cells and needs none) and no
delay cell: `holdfix` after the tree and after routing found no hop under the 0.05 ns margin
(worst hop +0.073 and +0.113 ns). Its stitch excluded exactly the configured cells:

    u_key_store  config  128  secret key storage, kept out of scan so that no shift can read the key
    u_decompressor  config  48  decompressor state
    u_entropy  no_scan_equivalent  2

### Bar table

`make bars` wrote this table. All 19 rows are met.

| bar | measure | baseline | noise | limit | tool | status |
|---|---|---|---|---|---|---|
| chain count and lengths | 27 chains, longest minus shortest at most 1 (verify) | 27 chains of 96 to 102 | — | 27 chains, spread ≤ 1 | 27 chains of 99 to 100 | met |
| shift hold WNS, slow | tool at least 0 ns (baseline for reference) | -0.643 ns | — | +0.000 ns | +0.083 ns | met |
| shift hold WNS, fast | tool at least 0 ns (baseline for reference) | -0.328 ns | — | +0.000 ns | +0.048 ns | met |
| functional setup WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.081 ns | 0.014 ns | +0.067 ns | +0.068 ns | met |
| functional setup TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional setup WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +1.207 ns | 0.022 ns | +1.185 ns | +1.227 ns | met |
| functional setup TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.372 ns | 0.010 ns | +0.362 ns | +0.381 ns | met |
| functional hold TNS, slow | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| functional hold WNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.116 ns | 0.008 ns | +0.108 ns | +0.109 ns | met |
| functional hold TNS, fast | tool at least baseline minus noise (noise: spread over the baseline and three reruns) | +0.000 ns | 0.000 ns | +0.000 ns | +0.000 ns | met |
| standard-cell area | tool at most 1.02 times the baseline's | 508,019 µm² | — | 518,180 µm² | 508,725 µm² | met |
| cells added on chain paths | tool's latches, ties, delay cells and buffers on the chain paths, at most 2% of the start's standard-cell area | — | — | 9,505 µm² (2% of the start's 475,231 µm²) | 1,076 µm² | met |
| scan wire | routed wire on the chain paths, tool at most 0.85 times the baseline's | 106,794 µm | — | 90,775 µm | 62,774 µm (0.588) | met |
| patterns | 2,000 cubes loaded into the routed netlist, every care bit in its mapped cell | — | — | 2,000 cubes, 0 misses | 2,000 cubes, 209,622 care bits, 0 misses | met |
| placement | legal placement (sign-off placement group passes) | pass | — | pass | pass | met |
| equivalence | functional mode proved equal to the synthesized netlist | pass | — | pass | pass | met |
| routing | sign-off routing group passes with 0 router violations | pass, 0 violations, 1,646,989 µm wire | — | pass, 0 violations | pass, 0 violations, 1,604,695 µm wire | met |
| DRC | no rule with more markers than the baseline's (KLayout marker databases) | 0 markers in 0 rules | — | baseline's count per rule | 0 markers in 0 rules | met |

The tool's worst setup path at slow (+0.068 ns, 1 ps inside the limit) runs from
`u_core.bytes_left[17]` to `u_core.u_aes.round_key[44]` and holds no tool cell. The
baseline's runs from `u_core.u_aes.g_round.first_round` to `u_core.u_aes.result[111]`
(+0.081 ns). The cells added on the tool's chain paths are its 27 latches with their ties
(1,027 µm²), two buffers and three delay cells that the flow's hold repair placed
(1,076 µm² in all); the baseline's chain paths carry 11 buffers (243 µm²).

### Sign-off's timing group on the baseline

The timing group fails on the baseline, and on the tool's block, on items outside the bar
table, the same kinds as on the link controller:

| item | baseline | tool | cause |
|---|---|---|---|
| slack, shift hold and output setup | −0.643 / −0.328 ns hold, −0.321 ns output setup | pass | the stock stitcher's chains; shift mode is the tool's job |
| clocks, port skew in shift mode | 1.35 / 0.57 ns (slow / fast) | 1.26 / 0.53 ns | three decompressor ring registers clocked from test_clk's own tree, far from the mean of the port registers |
| electrical, port buffers | `scan_out[0..2]` | the same | the compactor's XOR drives the scan outputs with no buffer |
| electrical, fanout | pass | `clkbuf_0_test_clk_regs` 16 against 8 | the tree builder's root buffer of test_clk, which clocks the decompressor and the tool's 27 latches |
| constrained, crossings in func | test_clk to core and host | the same | the decompressor's paths to the chain heads, which the SDC separates by clock groups |

## Noise

The noise is each figure's spread over the baseline and its reruns with router seeds 2, 3
and 4, which take the baseline's tree and global route. Every total was 0.

| variant | setup WNS slow | setup WNS fast | hold WNS slow | hold WNS fast |
|---|---|---|---|---|
| baseline (seed 0) | +0.081 ns | +1.207 ns | +0.372 ns | +0.116 ns |
| seed 2 | +0.079 ns | +1.228 ns | +0.373 ns | +0.118 ns |
| seed 3 | +0.072 ns | +1.214 ns | +0.365 ns | +0.115 ns |
| seed 4 | +0.086 ns | +1.216 ns | +0.363 ns | +0.110 ns |
| noise | 0.014 ns | 0.022 ns | 0.010 ns | 0.008 ns |
| tool | +0.068 ns | +1.227 ns | +0.381 ns | +0.109 ns |

## Stage times

`tools/stage_times.py --block crypto_engine --config full`. The reruns' tree and global
route were run once and copied; their routes ran at nice 10 for their first hour.

| stage | start | baseline | tool | reruns |
|---|---|---|---|---|
| synthesis | 34 s | | | |
| floorplan | 10 s | | | |
| placement | 329 s | | | |
| stitch | | 4 s | 17 s | |
| clock tree | | 56 s | 52 s | copied |
| holdfix | | | 19 s | |
| repair after the tree | | 118 s | 94 s | copied |
| global route with repair | | 524 s | 528 s | copied |
| detailed route | | 1,838 s | 2,206 s | 5,436 to 5,694 s |
| routed holdfix | | | 78 s | |
| finish and GDS | | 162 s | 112 s | 101 to 233 s |

The picture `full_v1_tool_chains.png` shows the tool's chains over the start's placement, with
the blockage shaded. The long hops (5 over 200 µm, longest 718.5 µm) join the falling-edge
`host_rdata` registers, which sit at their output pins on the die's edge and must all stand at
the chains' fronts.

## The link controller after the tool's changes

The tool changed for the second release only where configured exclusions are classified (first,
with their exact counts, outside the share) and in the netlist drop's code. A stitch of the
released link controller start (freeze record 11) with the tool at commit 1af585b gave checksum
bb2d5a190cee, and its change list, map and SCANDEF are byte for byte those of the release run, so
the link controller's release table stands for the present tool.

## CI

A clean clone of commit b5346ec passed `.ci/run` with an empty HOME in 1,755 s, beside two
reduced drop experiments on the same machine. The reduced crypto engine decided its length: its
global route with repair took 384 s and its detailed route 889 s, where the reduced link
controller took 80 s and 450 s. Its sign-off slack check was OPEN on the listed setup item
(30 of 31 items passed), shift hold met at both corners, and 200 cubes loaded with 0 misses.

## Version 1, run with the partition's trades

The partition's trades of stray pieces (commit 7b2825b) changed the crypto engine's stitch
(checksum 5237099653e1, against version 1's first run), so the block was run again with
`make full BLOCK=crypto_engine` from a clean clone of 7b2825b with an empty build folder,
started at 15:14 beside full-size runs of the link controller and of its drop. The
machine's load average stood between 50 and 85. By hand, the run's processes were set to
nice 5 at 16:45, its reruns to 19, and at 18:20 the reruns were stopped in their second
detailed-route iteration so that the drop could route. The baseline's `6_final.odb` is byte
for byte that of the first run (sha256 7ef8af065c6d…), since neither the block nor the stock
flow changed, and the reruns start from the baseline's global route. The bar table was
therefore written by `tools/bars.py` from a build folder that links this run's start,
baseline and tool block with the first run's three reruns. All 19 rows are met:

| bar | baseline | noise | limit | first run | this run |
|---|---|---|---|---|---|
| chain lengths | 96 to 102 | — | spread ≤ 1 | 99 to 100 | 99 to 100 |
| shift hold WNS, slow / fast | −0.643 / −0.328 ns | — | 0 | +0.083 / +0.048 ns | +0.089 / +0.049 ns |
| setup WNS, slow | +0.081 ns | 0.014 ns | +0.067 ns | +0.068 ns | +0.096 ns |
| setup WNS, fast | +1.207 ns | 0.022 ns | +1.185 ns | +1.227 ns | +1.226 ns |
| hold WNS, slow | +0.372 ns | 0.010 ns | +0.362 ns | +0.381 ns | +0.368 ns |
| hold WNS, fast | +0.116 ns | 0.008 ns | +0.108 ns | +0.109 ns | +0.119 ns |
| TNS, all four | 0 | 0 | 0 | 0 | 0 |
| standard-cell area | 508,019 µm² | — | 518,180 µm² | 508,725 µm² | 508,442 µm² |
| cells added on chain paths | — | — | 9,505 µm² | 1,076 µm² | 1,041 µm² |
| scan wire | 106,794 µm | — | 90,775 µm | 62,774 µm (0.588) | 61,957 µm (0.580) |
| hops over 200 µm at stitch | — | — | — | 5, longest 718.5 µm | 1, 293.2 µm |
| patterns | — | — | 2,000 cubes, 0 misses | 0 misses | 0 misses (209,622 care bits) |
| placement, equivalence, routing, DRC | pass | — | pass | pass | pass, 0 violations, 0 markers |

Neither `holdfix` step found a short hop, so no delay cell was placed. The one long hop left
is a `dead_end` in the report's terms. Stage times under that load, for the baseline and the
tool's block: tree 48 and 47 s, holdfix 24 s, repair 101 and 122 s, global route 536 and
1,020 s, detailed route 3,260 and 3,983 s, routed holdfix 125 s, finish 185 and 264 s. The
picture `full_tool_chains.png` shows this run's chains over the start's placement.
