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
