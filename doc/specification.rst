ouidah-scan specification
=========================

ouidah-scan rebuilds the scan chains of a placed IHP SG13G2 block. You give it the placed
OpenROAD database, Liberty at the slow and fast corners, the block's SDC and a block
configuration. It writes a replayable change list, a SCANDEF, the cell-position map that
pattern generation solves against, and a report. Its chains have exactly the
decompressor's count and lengths within one cell, cross clock trees and clock edges
through correctly clocked lockup latches, and meet shift-mode hold at the fast corner
after routing, by ordering first and by delay cells only where ordering cannot.

The tool is a Python package that runs inside ``openroad -python``. Every decision
(membership, order, latches, hold moves) is made in pure Python on the tool's own data
model. OpenROAD supplies the database, the timer, the legalizer and the router.

Steps
-----

You run the tool as ``bin/ouidah-scan STEP`` with the options below. Each step reads its
inputs, builds the whole edit plan and checks it before it touches the database. It never
overwrites its input database.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - step
     - where it runs
     - what it does
   * - ``stitch``
     - placed database, before clock tree synthesis
     - chooses members, partitions and orders them, adds lockup, head and tail latches, places
       and legalizes the new cells, writes every output
   * - ``holdfix``
     - after the clock tree, before the stock ``repair_timing``
     - times shift mode at the fast corner with propagated clocks and repairs each short
       hop by reordering, then by delay cells; rewrites map and SCANDEF
   * - ``holdfix --routed``
     - after routing and extraction, only if shift hold still fails
     - the same moves as a routed ECO
   * - ``verify``
     - any stage, any tool's database
     - traces every chain from its head net to its tail pin in shift mode, checks the
       clocking rules and compares the result with a map and SCANDEF
   * - ``stitch --previous-map``
     - the new netlist's placed database after a netlist drop, before any stitching
     - keeps the previous order, splices out removed cells, inserts new ones and restores
       equal lengths with the fewest changed hops

Command line:

.. code-block:: text

   bin/ouidah-scan stitch   --config CFG.toml --db IN.odb --out-db OUT.odb --out-dir DIR
                            [--previous-map MAP.csv]
   bin/ouidah-scan holdfix  --config CFG.toml --db IN.odb --out-db OUT.odb --out-dir DIR
                            --map MAP.csv [--routed] [--spef SLOW.spef FAST.spef]
   bin/ouidah-scan verify   --config CFG.toml --db IN.odb --map MAP.csv [--scandef DEF]

``--previous`` is accepted as another spelling of ``--previous-map``. A step writes
``DIR/STEP.changes.tcl``, ``DIR/STEP.scandef``, ``DIR/STEP.map.csv``,
``DIR/STEP.report.txt`` and ``DIR/STEP.report.json`` (``STEP`` is ``stitch``, ``holdfix``
or ``holdfix_routed``). ``stitch`` also writes ``DIR/stitch.snapshot.json``, the facts it
read from the database, for inspection and pictures (``tools/draw_chains.py``). Exit
status 0 means success, 1 a failed check (``verify``, a share, hold or ordering guard
stop) and 2 refused input. On exit 1 or 2 no output database is written.

Refused input
-------------

Bad or unsupported input stops the step with one line that begins ``ouidah-scan: error:``
and leaves no output database. The step refuses:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - message (the part after ``error:``)
   * - configuration key unknown, missing or of the wrong type
     - ``config KEY: ...``
   * - a Liberty file missing for the slow or the fast corner
     - ``no Liberty for corner slow: PATH not found`` (or ``fast``), naming every missing
       file, or ``no Liberty for corner slow`` when the corner lists no file
   * - an SDC that gives no shift mode (the shift variables set no case analysis on the
       test clock muxes)
     - ``SDC has no shift mode: no clock pin is reached by the test clock``
   * - head or tail pins that do not number exactly the configured chain count
     - ``found H head pins and T tail pins for N chains``
   * - an unplaced database (any standard cell unplaced)
     - ``database is not placed: N unplaced instances``
   * - a database that is already stitched (a member's scan-in pin driven by another
       scan cell) for ``stitch``, with or without ``--previous-map``
     - ``database already stitched: N scan-in pins are driven by scan cells``
   * - a sequential master whose scan pins Liberty does not give (no ``test_cell``) used
       by a cell that the configuration does not exclude
     - this is no refusal; the cell is excluded with reason ``no_scan_equivalent``
   * - a lockup, tie or delay cell of the configuration that Liberty does not have
     - ``cell NAME is not in Liberty``
   * - a delay cell that is not a one-input, one-output cell whose output follows its
       input, such as an inverter (``stitch``, ``holdfix``)
     - ``cell NAME is not a one-input, one-output cell`` or ``cell NAME is not a buffer``
   * - a lockup cell that is not a latch transparent while its enable is low, with a reset
       pin (``stitch``, ``holdfix``)
     - ``cell NAME is not transparent while its enable is low`` or ``cell NAME has no
       reset pin to tie``
   * - a map or SCANDEF whose checksum does not match the database (``verify``, ``holdfix``)
     - ``map checksum C1 does not match the database C2``, or ``SCANDEF PATH checksum C1
       does not match the database C2``

Block configuration
-------------------

The block configuration is a TOML file. Paths are relative to the repository root and
may hold ``$FLOW_HOME`` and ``$PDK_ROOT``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - key
     - type
     - meaning
   * - ``scan.chains``
     - int
     - N, the decompressor's chain count
   * - ``scan.head_pin``
     - string
     - pattern of the pin whose net is chain ``{index}``'s head net
       (``u_scan_ports.scan_head_{index}/X``)
   * - ``scan.tail_pin``
     - string
     - pattern of the compactor input pin that chain ``{index}`` drives
   * - ``scan.enable``
     - string
     - scan enable net; every member's scan enable pin is connected to it
   * - ``scan.decompressor_clock``
     - string
     - net that clocks the decompressor; head latches take their ``GATE_N`` from it
   * - ``scan.test_clock``
     - string
     - port of the test clock
   * - ``liberty.slow``, ``liberty.fast``
     - list
     - Liberty files of each corner, SRAM views included
   * - ``sdc.file``
     - string
     - the block's SDC
   * - ``sdc.shift``, ``sdc.func``
     - table
     - Tcl variables set before the SDC is read for each mode (``{sdc_mode = "shift"}``)
   * - ``cells.lockup``
     - string
     - lockup and head latch master (``sg13g2_dllrq_1``)
   * - ``cells.tie_high``
     - string
     - tie cell for the latch's ``RESET_B`` (``sg13g2_tiehi``)
   * - ``cells.delay``
     - list
     - delay cells for hold, shortest first (``sg13g2_dlygate4sd1_1`` ...)
   * - ``membership.max_excluded_share``
     - float
     - largest share of scan cells that one reason may leave out (default 0.02)
   * - ``membership.exclude``
     - list of tables
     - ``{pattern, reason, count}``: sequential instances excluded by the block, with the
       reason printed and the exact number of cells that the pattern must match
   * - ``membership.segments``
     - list of tables
     - ``{pattern}``: fixed ordered runs besides synchronizers, in name order
   * - ``hold.margin_ns``
     - float
     - hold margin that ``holdfix`` aims at for each hop (default 0.05)
   * - ``hold.derate``
     - float
     - timing derate, early and late (default 0.05)
   * - ``hold.guard_s``
     - float
     - wall-clock guard of ``holdfix``'s repair, in seconds, after which the step stops
       with exit 1 and no output database (default 3600)
   * - ``order.critical_slack_ns``
     - float
     - functional setup slack under which a Q net counts as critical (default 0.2)
   * - ``order.critical_weight``
     - float
     - hop cost multiplier on a critical Q net (default 3)
   * - ``order.clock_net_penalty_um``
     - float
     - extra hop cost, in µm of wire, between cells on different clock nets (default 60)
   * - ``order.kicks``
     - int
     - double-bridge kicks tried on each chain (default 12)
   * - ``order.moves_per_cell``
     - int
     - moves that one improvement of a chain may try for each of its cells
       (default 40000)
   * - ``order.guard_s``
     - float
     - wall-clock guard of the whole ordering, in seconds, after which the step stops
       (default 600)
   * - ``report.long_hop_um``
     - float
     - a hop between two scan cells whose centres lie further apart than this, in µm, is
       listed as a long hop in the stitch report (default 200)

Data model
----------

A **scan cell** is a placed instance whose master has a scan equivalent in Liberty: a
``test_cell`` with pins of ``signal_type`` ``test_scan_in``, ``test_scan_enable`` and
``test_scan_out`` (and ``test_scan_out_inverted`` where present). Names of cells never
decide it. Each scan cell carries its location, its **shift tree** and its **shift edge**.
The shift tree is the clock net at the output of the last clock mux or clock source that
reaches its clock pin in shift mode. The shift edge is ``rise`` when the clock pin rises
with the test clock and ``fall`` otherwise, from the inversion parity of the traced path.

A **segment** is a fixed ordered run of cells that the ordering keeps, such as the stages
of a synchronizer. A **chain** has an index, a head net, a tail pin and an ordered list
of elements: scan cells, lockup latches and delay cells. A **hop** joins two consecutive
elements and carries its estimated wire, and its estimated and measured hold slack.

Shift clocking rules
--------------------

In shift mode every functional clock mux selects the test clock, so every tree is a
branch of one clock and is balanced only within itself. The rules apply hop by hop, and
``verify`` checks them on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - hop
     - rule
   * - same tree, same edge
     - plain hop; hold is judged by timing
   * - other tree, same edge
     - lockup latch ``sg13g2_dllrq_1``, ``GATE_N`` on the launching cell's clock net,
       ``RESET_B`` tied high, placed beside the launching cell
   * - fall to rise, any tree
     - plain hop; the half cycle covers skew up to half the shift period
   * - rise to fall
     - forbidden: the fall cell would take the new value in the same cycle
   * - head net to first cell
     - head latch, ``GATE_N`` on the decompressor clock, when the first cell is a rise
       cell; none for a fall cell
   * - last cell to tail pin
     - no latch when the last cell is a rise cell; a tail latch when it is a fall cell

So every chain is a run of fall cells followed by a run of rise cells, and inside each
run the cells are grouped by tree. Lockup latches, head latches, tail latches and delay
cells hold no shift position.

A chain made only of fall cells would change its tail output at the falling edge, and
the compactor and the ``scan_out`` ports would get half a shift cycle. Such a chain
therefore ends in a tail latch: the lockup master, named and connected as a lockup latch
(``GATE_N`` on the last cell's clock net, ``RESET_B`` tied high, placed beside the last
cell), between the last cell's scan output and the tail pin. It opens when the test clock
rises, so the tail changes after the rising edge, as it does after a rise cell. A chain
that ends on a rise cell gets none.

Shift positions
~~~~~~~~~~~~~~~

Positions are counted from scan-in, starting at 0. After S shift cycles the cell at
position i holds the value that the head net carried in cycle S - 2 - i when the chain's
head edge is ``rise`` (the head latch adds half a cycle and the cell's own edge the
other half) and in cycle S - 1 - i when it is ``fall``, XORed with the cell's parity.
Cycles are counted from 0 at the first shift clock. A chain shorter than the longest
simply loses the earliest value at its tail.

Membership
----------

Every sequential instance is classified before ordering. A cell is left out with one of
these reasons, printed with the instance and its master:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - reason
     - when
   * - ``no_scan_equivalent``
     - its master has no ``test_cell`` in Liberty (SRAMs, latches, decompressor flops
       that were not swapped)
   * - ``dont_touch``
     - the instance is dont-touch
   * - ``dont_touch_net``
     - its scan-in, scan enable or scan output net is dont-touch
   * - ``unclocked_in_shift``
     - no test clock reaches its clock pin in shift mode
   * - ``async_not_held``
     - an asynchronous set or reset pin that shift mode does not hold inactive
   * - ``synchronizer_split``
     - a synchronizer first stage whose stages cannot stay together in one run
   * - ``config``
     - excluded by ``membership.exclude``; the configuration's reason is printed

Nothing is left out silently. A classification that fits none of these stops the step.
Configured exclusions are classified first, whether or not the cell was swapped for a
scan flop, because a block holds such cells (secret key storage, for example) back from
``scan_replace`` as well. Each entry must match exactly its ``count`` of sequential cells,
and the step stops with both figures when it does not. The step also stops when any other
reason leaves out more than ``membership.max_excluded_share`` of the scan cells, because a
constraint slip such as a reset bypass left free in the shift SDC would otherwise drop a
whole domain while every later bar still passes. Configured exclusions and
``no_scan_equivalent`` are outside that share, so a key store larger than the share never
widens what the other reasons may leave out.
Synchronizer first stages are found structurally: a scan cell whose D input comes
straight from a cell of another shift tree's functional clock, or, for a reset
synchronizer, a scan cell whose D input is a constant and drives the D input of a cell
of its own tree. The stages of a synchronizer form a segment, and no chain ends on a
first stage.

Partition and order
-------------------

Let F be the stitchable cells and N the chain count. Chains get ⌊F/N⌋ or ⌈F/N⌉ cells
(the first F mod N chains by index take the longer length before head assignment).

1. Cells are grouped by edge, then by tree. Groups fill whole chains first, and the
   remainders are packed into shared chains in legal edge order (fall before rise) so
   that the number of tree changes, and so lockup latches, stays near its lower bound.
   A group can lie in separate regions of the placement, such as one per lane. Cells
   share a region when they fall in touching buckets of a 50 µm grid, so a gap wider
   than 100 µm always separates two regions. A rise region of fewer cells than one chain
   joins the nearest larger one. A fall region of fewer cells than one chain joins the
   nearest larger fall region only when one of its cells lies within 200 µm of a cell of
   that region, and otherwise stays a region of its own. A fall group is packed region
   by region whenever that needs no more tree changes than packing it whole, which is
   usual because a rise part may follow any fall part without a latch. Each region then
   keeps its own remainder at the front of a chain, and no shared chain has to gather
   fall cells from across the die. Falling output registers beside pins on three die
   edges, for example, head three chains.
2. Each region of a group takes the whole chains and shared parts whose cell counts add
   up exactly to its own, where such a set exists. The other regions of the group are
   partitioned together. A shared chain takes its first part around the point with the
   least summed distance to the nearest cells of every part, and each later part grows
   from the cell nearest the part before it. Two shared chains exchange parts of the
   same group and size when that brings their parts closer together. What is left of
   each group or region is split into chains by recursive straight cuts. A cut may fall
   after any chain. Each side costs √(cells × bounding-box area), plus the cells per
   chain times √(bounding-box area / cells) of the cells being cut for every part of
   them that the side reaches into, parts being found as regions are. The cut of least
   summed cost is taken, so that cuts follow gaps in the placement and do not spread
   the cells that two bands of a group (such as the bands above and below a macro row)
   leave over from whole chains across several chains.
3. The cuts cannot follow a U-shaped, ring-shaped or sparse placement, so the runs of
   each group (its whole chains and its parts of shared chains) then trade cells. At a
   given reach, the cells of a run fall into pieces, each the cells linked by steps of
   at most the reach, measured cell to cell as Manhattan distance, with a segment linked
   through any of its cells. A run of two or more pieces at 200 µm needs a hop over
   200 µm in any order. Trades are made at a reach of 200 µm and then of 150 µm. Each
   piece of a run but its largest, smallest first, goes to the run of the group with the
   most cells within the reach of it. The counts are then restored along the shortest
   path of runs that come within the reach of each other, ending at a run within the
   reach of what the first run kept. Each run on the path hands the next as many of its
   cells as the piece holds, those nearest to the next run. A trade is kept only when
   the runs on its path hold fewer pieces at 200 µm than before, or as many pieces at
   200 µm and fewer at 150 µm. The rounds of trades repeat until one keeps none, at most
   8 times. Pieces at 150 µm count too, because runs linked only by steps of 150 to
   200 µm still left hops over 200 µm in the order. The trades move cells between runs
   of one group only, so they never change a chain's groups or latches.

   The 200 µm is the default of ``report.long_hop_um``, and the partition does not read
   the setting. A hop over 200 µm that remains lies inside a synchronizer segment,
   between two pieces of its group that lie more than 200 µm apart where a chain has to
   take cells of both, between the groups of a shared chain, or inside one piece where
   the order found no shorter way.
4. Hop cost is Manhattan distance where the bounding box is clear of SRAMs and hard
   placement blockages, and a shortest path on a coarse grid around them where it is not.
   A hop from a cell whose Q net has functional setup slack under
   ``order.critical_slack_ns`` costs ``order.critical_weight`` times more. A hop between
   cells whose clock pins sit on different nets, such as a register behind a clock gate
   and its ungated neighbour, costs ``order.clock_net_penalty_um`` more. The
   tree builder balances gated and free branches only coarsely, and before the tree the
   stitch cannot see that skew, so the ordering keeps each clock net's cells together.
   The default of 60 µm is about two average hops at full size.
5. Each chain is an open path from its head to its tail. A greedy start is improved by
   2-opt and Or-opt within the group rules until neither finds a gain. Then
   ``order.kicks`` double-bridge kicks are tried, and a kick is kept only when the chain
   is shorter after it has been improved again. Cells are then exchanged between
   neighbouring chains of the same group while lengths stay within one, and every chain
   that changed is improved once more.

   The search is bounded by counted effort, never by time, so the same database and
   configuration give the same chains, change list, SCANDEF and map whatever the
   machine's load. A move is one candidate reversal or insertion whose gain is computed,
   and each improvement of a chain may try ``order.moves_per_cell`` moves for each of
   its cells. The stitch log gives the most that any chain used (``ordered 64 chains,
   ... at most 11679 a cell`` on the full-size start, 16278 on the reduced start), so
   the default of 40,000 is reached on neither and only bounds the run time of unusually
   long chains. The ordering also runs under the wall-clock guard ``order.guard_s``.
   The guard never cuts the search short, because that would make the chains depend on
   the load. When it expires, the step stops with ``ouidah-scan: stop: ordering passed
   order.guard_s`` and exit 1, and no output database is written.
6. Chain indices are matched to head and tail pins by a minimum-cost assignment on head
   and tail distances. The stock stitcher's chains are matched the same way.
7. New cells (latches, ties, delay cells) are placed beside their driver and legalized
   with every existing cell locked, so that no start cell moves.

Shift hold
----------

``holdfix`` loads shift mode at the fast corner with the derate of ``hold.derate``, reads
each cell's clock arrival and each hop's hold slack from the timer, and repairs each hop
under ``hold.margin_ns`` by the cheapest legal move, in this order: reverse or shift a
run so that clock arrival falls along the chain, swap with a nearby cell of the same
chain, exchange with a neighbouring chain of the same group, and only then a delay cell
on the hop. Every move is rechecked with the timer before it is kept. Delay cells are
tried in rounds, and the chains are timed again before each round, so that hops made by
reorders are repaired too. The parasitics (placement estimate, or extraction of the
routed block) are read before the SDC is sourced, as sign-off does, because a port
budget that counts from a register's clock arrival picks that register when the SDC is
read. Shift hold is
judged at scan-in pins, latch D pins and chain tail pins. Any other endpoint under zero
in shift mode is no hop, and no reorder can mend it. After the tree it is listed in the
report and left to the stock repair that follows. After routing an output port under the
margin gets a delay cell once the hops are repaired, because the port's budget counts
from the mean clock arrival of all trees and a port launched from an early tree can fail
by the skew between trees. The cell is put between the port net's driver and that net, so
that the net keeps the port's name, and a port whose net has other loads is left alone
(``shared_port_net``). As on a hop, a longer cell is tried until the margin is met, and up
to four are stacked. The report lists each such port under ``ports`` with its slack before
and after and, where it stays under the margin, its reason, and each cell under
``port_moves``. The cell is timed in shift mode only, so its effect on the port's
functional setup is judged by sign-off. After the routed edits every output port is
timed again, and any port still under zero stops the step. Any other endpoint under zero
stops ``holdfix --routed`` with a list before the first edit, because no later step mends
it (a crossing that the shift SDC leaves timed shows here). A hop that
stays under the margin is listed with its reason (``dont_touch_net``, ``no_free_site``,
``fixed_segment``, ``no_move``). ``stitch`` and ``holdfix`` stop if any stitched cell or
new latch has no shift-mode clock arrival.

The routed ECO opens an incremental global route before its first edit. The routed
block is filled, so each delay cell is placed on the nearest run of free sites within
10 µm of its capture cell (for an output port, of the port net's driver), and only the
fill under it is removed. Where no run fits, the
window is doubled, up to 160 µm, and the hop is left under the margin beyond that.
Every other cell stays locked. After the edits the free sites are filled again with the
block's own fill masters, the wires of every net whose pins changed are removed, and the
detailed route runs on the threads given by ``NUM_CORES`` or ``OUIDAH_THREADS`` (4 if
neither is set). Note that the Python session starts on one thread whatever ``openroad
-threads`` says, so the step sets the count itself. The router repeats its pin access and
its first pass over the whole block however small the change. On the full block on 6
threads that took 20 to 26 minutes, against 18 for a route of the unedited block (design
review R19). The step stops if the router leaves a violation, and the
flow then finishes from the unedited block. Otherwise the block is extracted again and
every hop is timed again on its new wires. The report names the parasitics that the hops
were first timed with under ``parasitics``, and those of the edited block under
``parasitics_after_edits``.

The report lists under ``routed_eco`` the nets whose pins changed, the nets routed again,
any untouched net that lost its wire, the router's violations and the times, and under
``repaired_hops`` each hop that started under the margin with its slack before and after
(none after where a reorder removed the hop). Note that the router also repairs markers
of its own elsewhere on a reloaded block, edited or not, so untouched wires can change,
mostly clock nets with a non-default rule.

Netlist drop
------------

After a netlist drop you stitch the new netlist with the final map of the block before
the drop (the map of its last step, after ``holdfix`` and its routed step), so that the
chains change as little as the drop requires:

.. code-block:: text

   bin/ouidah-scan stitch   --config CFG.toml --db NEW_PLACED.odb --out-db OUT.odb
                            --out-dir DIR --previous-map PREVIOUS_FINAL.map.csv
   bin/ouidah-scan holdfix  --config CFG.toml --db IN.odb --out-db OUT.odb --out-dir DIR
                            --map MAP.csv [--routed] --previous-map PREVIOUS_FINAL.map.csv

``stitch --previous-map`` takes the new netlist's placed database before any stitching
and refuses a stitched one, as plain ``stitch`` does, because it cannot remove the
previous chains' latches. It keeps the previous order and works in these steps:

1. Surviving cells are matched to the previous map's cells by register name (below).
   Cells of the map that match no member of the new netlist are spliced out.
2. Each new cell, or each new segment as one block, goes to its cheapest legal point in
   a chain of its tree and edge, in name order. A point that adds a hop over
   ``report.long_hop_um`` is taken only when every legal point adds one. A point adds
   such a hop when the hops that it makes between two scan cells hold more hops over the
   threshold than the hop that it splits. A split hop of the previous chains counts as
   none, because the hops made in its place are changed hops. Lengths are measured
   between cell centres as in the report's ``long_hops``. A block whose every legal
   point adds such a hop waits, and it is placed as soon as a block placed beside it
   gives it a point that adds none, so that new cells far from the survivors of their
   group join the chains through the new cells nearer to them. Blocks that still wait
   when no other block is left go to their cheapest points in name order. Only where no
   chain holds the group does the cell go to the cheapest point of any chain in legal
   edge order. A chain with room is one that stays within its final length with the
   block added. The cheapest point in such a chain is taken instead when it adds no more
   long hops and costs at most two mean hops more, because a block placed there saves a
   later move. The mean hop is the estimated wire of the chains after splicing, head and
   tail pins included and latches skipped, divided by their number of hops.
3. The longer targets go to the chains that hold the most cells at that point. Lengths
   are then restored to within one by moving runs of consecutive cells of one group
   between chains. A move breaks three hops and makes three, and is ranked first by the
   long hops that it adds (the changed hops over the threshold that it makes less those
   that it breaks), then by the changed hops and lockup latches that it adds, each
   weighed as one mean hop of wire, plus the change of hop cost. Changed hops are
   counted against the previous chains, so a run that rejoins its previous neighbours
   costs nothing. Inserted cells stay where step 2 put them, and a survivor moves at
   most once until no other move is left. Each round takes the lowest-ranked path of
   single-cell moves from a chain over its target to one under it, through chains that
   hold the same group within the eight nearest by centroid, and then carries along that
   path as many cells as its two ends need. Each step of the path moves the run of at
   most that many cells with the lowest rank per cell moved, trying the full count and
   then halves of it. When existing group boundaries give no path of moves (cells of one
   set of groups must enter chains that hold only other groups), a run is moved into a
   nearby chain that does not hold its group, in legal edge order and with its lockup
   latch, which opens a new group there. The run leaves a chain over its target or a
   chain that one over its target can refill along a path of moves, and each end of the
   move that is neither over nor under its target weighs three hops more, because the
   cells must then be passed on. A group is also opened in a round whose lowest-ranked
   path adds a long hop, when a nearby run can open one without a long hop from a chain
   that paths without long hops reach from a chain over target into a chain from which
   such paths lead to one under target. When every chain has reached its target, each
   changed long hop left is mended where an exchange can do so. A survivor of another
   chain that lies within the threshold of both ends of the hop goes between them, and a
   survivor of the hop's chain goes to that other chain, so that lengths stay, both in
   legal edge order and outside any segment. Of the eight survivors nearest to both
   ends, each with every way back, the exchange that removes the most changed long hops
   is taken, then the lowest-ranked, and the hops are checked again. A survivor may move
   again in an exchange. If the moves add more than 4.5% to the estimated wire after
   step 2, the rebalancing is done again from the same point with the weight halved, at
   most twice.
4. A hop of the kept order (a hop that the previous chains had) whose estimated wire is
   more than twice the mean hop of its chain is stretched, because the new placement
   may have moved the logic around it. The mean is taken over every hop of the chain
   from its head pin to its tail pin, with latches skipped. Each stretched hop, longest
   first, is mended by moving a run of 1 to 8 consecutive cells of one group that ends
   at its launch cell or starts at its capture cell to another legal point of the same
   chain, which changes exactly three hops, the fewest that any reorder inside one chain
   can change. The run must not cut a segment, and the chain must keep its edge order
   and must not end on a synchronizer's first stage. The move is taken only when each of
   the three hops that it makes is shorter than the stretched hop and it lowers the
   chain's hop cost by more than the weight of three hops from step 3, so that three
   changed hops buy at least three mean hops of wire. Among such moves the one that
   lowers the cost most is taken. The stretched hops are then found again. A stretched
   hop that no move mends is left and counted.
5. A chain that ends on a synchronizer's first stage takes the nearest movable cell of
   the same group behind it, as a fresh stitch does.

Given the start it was made on and its own map, the step gives the same chains and
checksum with 0 changed hops. The drop flow places the new netlist with surviving cells
started at their previous locations.

Matching
~~~~~~~~

A cell's register name is its instance name with each backslash escape of the database
removed (``\[`` becomes ``[``) and then the cell type suffix that Yosys appends removed.
That suffix is a final ``$_TYPE_`` or ``$_TYPE_CODE_``, where ``TYPE`` is upper-case
letters and ``CODE`` upper-case letters and digits (regular expression
``\$_[A-Z]+(?:_[A-Z0-9]+)?_\Z``). A register that gains an enable therefore survives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - instance
     - register name
   * - ``g_lane\[0\].u_lane.u_ack_to_tx.rd_bin\[0\]$_DFF_PN0_``
     - ``g_lane[0].u_lane.u_ack_to_tx.rd_bin[0]``
   * - ``g_lane\[0\].u_lane.u_ack_to_tx.rd_bin\[0\]$_DFFE_PN0P_``
     - ``g_lane[0].u_lane.u_ack_to_tx.rd_bin[0]``
   * - ``g_lane[0].u_lane.mem_half$_DFFE_PP_``
     - ``g_lane[0].u_lane.mem_half``

A previous cell survives when exactly one member of the new netlist has its register
name, and it then takes that member's instance name. Maps hold scan cells only, so
combinational instances, which synthesis numbers, are never matched. The match must be
one to one. Two cells of the previous map with one register name, or two members of the
new netlist with one register name, are refused with exit 2 and the message
``previous map cells A and B are the same register R`` or ``database cells A and B are
the same register R``.

Changed hops
~~~~~~~~~~~~

A changed hop is a hop of the new chains, head and tail pins included, that the
previous chains did not have, with each survivor under its new name. Latches and delay
cells are skipped, so a hop joins two scan cells, a head pin and a cell, or a cell and a
tail pin, in that direction. The lower bound is I + max(R, E, min(I, 1)), where I is the
number of inserted cells, R the number of runs of consecutive removed cells in the
previous chains, and E the number of chains that keep more surviving cells than their
target length when the longer targets go to the chains with the most survivors. Each
inserted cell brings the hop into it, and each old cell or tail pin whose predecessor
changes brings one more: the one after a removed run, the first cell to leave a chain
over its target, and the one after a run of inserted cells. These can coincide, so only
the largest count is certain.

Every changed hop carries the cause of the step that last made it:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cause
     - step
   * - ``removal``
     - splicing out removed cells (the hop across a removed run)
   * - ``insertion``
     - inserting a new cell or segment
   * - ``rebalance``
     - a move between chains that restores lengths, an exchange that mends a long hop,
       or the move that keeps a synchronizer's first stage off a chain's end
   * - ``open_group``
     - a move that opens a new group in a chain
   * - ``reorder``
     - a move that mends a stretched hop
   * - ``hold_move``
     - a reorder by ``holdfix`` or ``holdfix --routed`` (``tools/drop_hops.py`` only)

A hop that a later step breaks and another makes again takes the later step's cause.

Report of the drop
~~~~~~~~~~~~~~~~~~

``stitch --previous-map`` writes ``DIR/stitch.report.json`` with the keys of every stitch
report and these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - key
     - content
   * - ``changed_hops``
     - number of changed hops
   * - ``lower_bound``
     - the lower bound
   * - ``lower_bound_terms``
     - ``insertions`` (I), ``removal_runs`` (R) and ``chains_over_target`` (E)
   * - ``previous_map``
     - ``path`` and ``checksum`` (from its header) of the previous map
   * - ``matching``
     - ``survivors``, ``removed`` and ``inserted`` cell counts, and ``renamed``, one
       ``{previous, new}`` entry for each survivor whose instance name changed
   * - ``changed_hops_by_cause``
     - the number of changed hops of each stitch cause, all five listed
   * - ``changed_hop_list``
     - one entry for each changed hop in chain and shift order: ``chain``, ``from`` and
       ``to`` (instance names, ``head`` for the head pin and ``tail`` for the tail pin)
       and ``cause``
   * - ``stretched_hops``
     - ``reordered``, the moves of step 4, and ``left``, the stretched hops that remain
   * - ``long_hops_added``
     - changed hops between two scan cells longer than ``report.long_hop_um``

The report's ``long_hops`` gives the count and the longest of the hops over
``report.long_hop_um`` in the drop's chains, as for any stitch. ``stitch.report.txt``
adds the same figures, a table of changed hops and a table of renamed survivors. The
progress lines end with ``changed hops N, lower bound B`` and ``N hops over T um,
longest L um, K of them new``.

holdfix after a drop
~~~~~~~~~~~~~~~~~~~~

Give ``holdfix`` and ``holdfix --routed`` the same ``--previous-map`` as the drop's
stitch. Survivors are matched as above, and the map must have the database's chain
count (``previous map has chains ... but the database has N`` otherwise). A missing
file is refused with ``PATH not found``. Every check of ``holdfix`` stays as it is, and
so do the delay cells. Only the choice among the reorders of one short hop changes.
Without the option ``holdfix`` chooses as before, and its database, change list, map,
SCANDEF and report are the same as before, byte for byte apart from the run times in the
routed report.

With the option, the reorders of a short hop whose predicted slack meets the margin are
taken in two orders: by added wire, as without the option, and by the number of hops
of the previous map's order that each breaks (a hop the chains hold before the move and
not after it), then by added wire. The first three legal moves of each order are timed
one by one, each put back after timing. A timed move's outcome is ``met`` when its
chains' worst hop slack reaches the margin (within 1 ps) and ``improved`` when it
misses the margin but exceeds, by more than 1 ps, the worst hop slack of the same
chains before the move. Any other move is dropped. Moves of the same outcome have equal
hold benefit. The step keeps the move with the best outcome (``met`` before
``improved``), then the fewest previous hops broken, then the least added wire, then the
earlier in the wire order, and makes it again. Without the option the step judges its
moves against the worst hop slack over the chains of all three timed moves. For a move
that it would also time, the figure over the move's own chains is never lower, so no
check is loosened.

With the option, the holdfix report adds ``previous_map`` (``path`` and ``checksum``)
and ``input_checksum`` (the checksum of ``--map``), and each entry of ``moves`` adds
``created_hops`` (the hops that the move made, as entries of ``chain``, ``from`` and
``to``) and ``broken_previous_hops``. Delay cells make no hop, so their entries list
none.

Changed hops on the final map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop is judged by the hops it delivers, so you count them on the drop's final map
against the previous final map with ``tools/drop_hops.py``:

.. code-block:: text

   python3 tools/drop_hops.py --previous-map PREVIOUS_FINAL.map.csv --map FINAL.map.csv
       --stitch-report DIR/stitch.report.json --holdfix-report HOLD/holdfix.report.json
       [--holdfix-report ROUTED/holdfix_routed.report.json] [--fresh-map FRESH.map.csv]
       --out drop_hops.json

``--map`` is the map of the drop run's last step, and the holdfix reports are those of
that run's ``holdfix`` and ``holdfix --routed`` steps, each given ``--previous-map``.
``--fresh-map`` is the map of a plain ``stitch`` of the same start, for comparison. The
tool prints its progress, the counts and the causes, and writes:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - key
     - content
   * - ``previous_map``, ``final_map``
     - ``path``, ``step`` and ``checksum`` of each map
   * - ``reports``
     - ``path``, ``step`` and ``checksum`` of each report, in flow order
   * - ``matching``
     - ``survivors``, ``removed``, ``inserted`` and ``renamed``, from the two maps
   * - ``changed_hops``
     - changed hops of the final map against the previous final map
   * - ``lower_bound``, ``lower_bound_terms``
     - the lower bound and its terms I, R and E, from the two maps
   * - ``over_bound``
     - ``changed_hops`` minus ``lower_bound``
   * - ``changed_hops_by_cause``
     - the number of changed hops of each of the six causes
   * - ``changed_hop_list``
     - each changed hop as ``chain``, ``from``, ``to``, ``cause`` and ``step`` (the step
       whose report names it: ``stitch``, ``holdfix`` or ``holdfix_routed``)
   * - ``stitch_changed_hops``
     - ``changed_hops`` of the stitch report, counted before ``holdfix``
   * - ``fresh_stitch``
     - ``path`` and ``changed_hops`` of the fresh stitch's map, or null
   * - ``long_hops``
     - ``threshold_um``, ``count`` and ``longest_um`` of the stitch report, or null

A changed hop takes the cause of the last report entry that made it, in the order of
the stitch report's ``changed_hop_list``, then the ``created_hops`` of each holdfix move
in step and move order. A changed hop that no entry names stops the tool with exit 1 and
``drop_hops: error: N changed hops have no cause in the reports: ...``, and no output is
written. Refused input stops it with exit 2 and a line beginning ``drop_hops: error:``.
It refuses:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - refused when
   * - any file
     - it is missing or unreadable, a map is malformed, or a report is not JSON
   * - stitch report
     - it lacks a key of ``stitch --previous-map`` listed above, or its previous map
       has another checksum than ``--previous-map``
   * - holdfix report
     - it lacks ``previous_map`` or ``input_checksum``, a move lists no
       ``created_hops``, its previous map has another checksum than ``--previous-map``,
       or its ``input_checksum`` is not the checksum of the report before it in flow order
   * - final map
     - its checksum is not that of the last report, or it has another chain count than
       the previous map
   * - both maps
     - their survivor, removed, inserted and renamed counts or their lower bound and its
       terms differ from the stitch report's, or a report's hop names a cell that the
       final map does not hold
   * - fresh map
     - it does not hold exactly the final map's cells in as many chains

Output formats
--------------

Scan checksum
~~~~~~~~~~~~~

Every output carries the SHA-256 of the canonical text of the scan connections it
describes. The canonical text has one line for each chain in index order::

   INDEX HEAD_NET ELEMENT ELEMENT ... TAIL_PIN

where each element is a scan cell or a latch written as ``INSTANCE:IN_PIN:OUT_PIN``
(``u_core.a_reg:SCD:Q``, ``ouidah_lockup_12:D:Q``), separated by single spaces and ending
in a newline. Buffers and delay cells on a hop are left out, so that the hold buffers of
the stock back end do not change the checksum. The
checksum is the lowercase hexadecimal digest of that text in UTF-8. ``verify`` computes
the same text from the database and refuses a map or SCANDEF whose checksum differs.

Change list
~~~~~~~~~~~

A Tcl file, one command a line, replayed by a plain ``openroad`` session on the step's
own input database (``read_db IN.odb``, ``read_liberty`` of the slow corner, then
``source STEP.changes.tcl``; ``tcl/replay.tcl`` does this) to the same netlist and
placement. It uses only OpenROAD's own commands: ``make_instance``, ``connect_pin``,
``disconnect_pin``, ``delete_instance``, ``delete_net``, ``place_inst`` with
``-orientation``, ``unset_dont_touch`` and ``set_dont_touch`` around the edit of a
dont-touch instance (the flow keeps the head and tail cells dont-touch), and
``odb::dbNet_create`` for new nets, because this OpenROAD's
``make_net`` appends a counter to a name that it has seen before. Liberty must be read
first, because ``make_instance`` creates nothing without it. Its first lines are
comments::

   # ouidah-scan change list
   # step stitch
   # input sha256 <digest of the input database file>
   # checksum <scan checksum after the change>

New instances are named ``ouidah_lockup_N``, ``ouidah_head_N``, ``ouidah_tie_N`` and
``ouidah_delay_N``, new nets ``ouidah_net_N``; N counts from 0 in each step and is
never reused across steps.

SCANDEF
~~~~~~~

DEF 5.8 with a ``SCANCHAINS`` section only. Each chain is written as one DEF scan chain
for each run of one tree and edge, named ``chain_I_K`` (chain I, run K from the head),
with ``+ PARTITION TREE_EDGE``. Run 0 starts at the head pin, and a later run at the Q
of the lockup latch that feeds it, or at the Q of the previous run's last cell after a
fall-to-rise hop. Every run but the last stops at the scan-in pin of the next run's first
cell, and the last at the tail pin. A lockup latch belongs to the run that launches into
it, and a tail latch to the last run, after its last cell. Each cell is written as ``INSTANCE ( IN PIN ) ( OUT PIN )`` in its current order.
Free cells are listed under ``+ FLOATING``, and segments, the head latch and the last
cell of a run with its lockup or tail latch under ``+ ORDERED``, so that several groups can
alternate and the order can be read back. Delay cells are not listed. A comment line
``# ouidah-scan step STEP checksum DIGEST`` follows the ``DESIGN`` statement.

Map
~~~

A CSV file. Comment lines start with ``#``; the first three are::

   # ouidah-scan map
   # step stitch
   # checksum <scan checksum>

The header row and one row for each scan cell follow, in chain and position order:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - content
   * - ``chain``
     - chain index, 0 to N - 1
   * - ``position``
     - shift position counted from scan-in, from 0
   * - ``instance``
     - instance name as in the database
   * - ``parity``
     - 1 when the cell holds the complement of the head value, else 0
   * - ``tree``
     - shift tree net
   * - ``edge``
     - ``rise`` or ``fall``
   * - ``head_edge``
     - the chain's head edge, the edge of its position-0 cell
   * - ``chain_length``
     - the chain's cell count

Report
~~~~~~

``STEP.report.json`` holds ``step``, ``checksum``, ``chains`` (for each: ``index``,
``length``, ``head_edge``, ``trees`` in order, ``lockups`` (tail latch not counted),
``head_latch``, ``tail_latch``, ``estimated_wire_um``), ``exclusions`` (``instance``, ``master``, ``reason``,
``detail``), ``short_hops`` (``chain``, ``from``, ``to``, ``slack_ns``, ``reason``),
``new_cells`` (``instance``, ``master``, ``x_um``, ``y_um``), ``measured_wire_um`` where
routed, for ``--previous-map`` ``changed_hops`` and ``lower_bound``, and for ``holdfix``
``parasitics``. The stitch report also holds ``long_hops``: ``threshold_um``, ``count``,
``wire_um``, ``longest_um``, ``by_reason`` and ``hops`` (``chain``, ``from``, ``to``,
``length_um``, ``reason``, ``detail``). A long hop is a hop over ``report.long_hop_um``
between the centres of consecutive scan cells in the start placement, with latches and
delay cells skipped and the hops from the head pin and to the tail pin left out.
``STEP.report.txt`` says the same in tables.

Long hop reasons
~~~~~~~~~~~~~~~~

Every long hop carries a reason code and a detail, as an exclusion does. The reason is
found from the plan alone (placement, groups, segments and, after a drop, the changed
hops), never from instance names. The classes below are tried in this order, and the
first that fits is given:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reason
     - when
   * - ``segment``
     - both cells are stages of one segment, such as a synchronizer, which the order must
       keep whole and in order. The detail names the segment and the stages
   * - ``drop``
     - ``stitch --previous-map`` only: the hop is a changed hop of the drop. The detail
       gives its cause from ``changed_hop_list``
   * - ``group_change``
     - the cells belong to two groups (another tree or edge), so the chain travels from
       one group's cells to the next. The detail gives both groups and how close the
       chain's cells of the two groups come at their closest pair
   * - ``split_group``
     - the chain's cells of the hop's group fall into pieces more than the threshold apart,
       and the hop joins two of them. Pieces are found as in step 3 of the partition, at
       the threshold, so any order of those cells has at least P − 1 hops over the
       threshold, P being the number of pieces. The detail gives the piece sizes and how
       many hops of the chain run between them
   * - ``kept``
     - ``stitch --previous-map`` only: the hop lies inside one piece and the previous
       chains had it. The drop keeps their order, so the stitch or ``holdfix`` run before
       the drop made it
   * - ``dead_end``
     - the hop lies inside one piece, and the order left no cell of the group within the
       threshold of the launch cell among the cells after it, or of the capture cell
       among the cells before it. The detail gives that distance, on the launch side
       when both sides fit
   * - ``unexplained``
     - none of the above

The summary line of ``STEP.report.txt`` gives the count of each reason, all seven
listed (``long hops by reason: segment 5, drop 0, ..., unexplained 0``), and
``long_hops.by_reason`` holds the same counts. An ``unexplained`` hop has a cell of its
group within the threshold on both sides, so the order may have had a shorter way, and
its chain is the first to look at. After a drop the ``drop`` count equals
``long_hops_added`` unless a changed hop lies inside a segment. The reasons use
``report.long_hop_um``, while the partition keeps to 200 µm, so with another threshold
you can see ``split_group`` hops that the partition did not try to avoid.

Bars and how they are measured
------------------------------

The bars apply to the routed, extracted block at both corners with a 5% derate, judged
in fresh processes: ``signoff run --only`` for timing, placement, routing, equivalence
and DRC, and the project's own scripts for chains, wire and patterns.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bar
     - measure
   * - chain count and lengths
     - ``verify`` on the final database: N chains, longest minus shortest at most 1
   * - shift hold
     - worst hold slack in shift mode at the slow and the fast corner is not negative,
       judged at scan-in pins, latch D pins and tail pins. Hold to the D pins of
       functional crossing endpoints is false-pathed in the shift SDC, because scan
       enable deselects D in shift mode
   * - functional timing
     - setup WNS and TNS and hold WNS and TNS, each at the slow and the fast corner, no
       worse than the baseline's by more than that figure's noise. The noise of a figure
       is its largest minus smallest value over the baseline and three unedited reruns
       of its back end with other router seeds (``OR_SEED``, with ``OR_K`` nets shuffled
       in every run)
   * - area
     - over standard cells only (no macros, fill, decap or taps): final area at most 1.02
       times the baseline's, and the cells on the chain paths that the tool or the back
       end added (latches, ties, delay cells, buffers) at most 2% of the start's
       standard-cell area
   * - scan wire
     - routed wire on the chain paths from head net to tail pin (whole nets that serve
       only scan-in pins, latches, delay cells and chain ports, plus the branches of
       shared Q nets that lead only to them) at most 0.85 times the baseline's. Scan
       enable, test mode and clock nets are never scan wire
   * - patterns
     - 2,000 random test cubes that the decompressor can encode, with 1 to 0.6 × V care
       bits each (V the variables per pattern), solved from the map and expanded in
       simulation of the routed netlist; every care bit lands in the mapped cell
   * - layout and logic
     - legal placement, no DRC rule with more markers than the baseline, functional
       mode proved equal to the synthesized netlist

The **start** is the stock flow's placed database after ``scan_replace``, placement and
its repairs. The **baseline** is the stock stitcher (``execute_dft_plan`` with
``no_mix``; ``max_length`` and the per-domain cap searched together for exactly N
chains, a failure if no pair gives N) on the start, with heads and tails assigned as
above, followed by the stock back end with all its repairs and scan enable free. The
tool's run takes the same start through the same back end.

A block's sources and settings (RTL, SDC, flow settings, decompressor descriptions and
sign-off configurations) are frozen before the tool is run on its start.
``tools/freeze.py record`` writes their hashes to ``blocks/BLOCK/freeze.json``, and
``make ci`` fails on any changed, added or removed file until a new version is recorded
with new start and baseline figures. The tool's own block configuration
(``dft/scan_*.toml``) and the testbench are not frozen.

``make bars`` (``tools/bars.py``) writes the bar table from the judged runs. Sign-off
gives the worst slack of each mode and corner only, so the totals are summed from its
per-endpoint slacks: setup TNS over every setup-type check (setup, latch setup, output
setup, recovery) and hold TNS over every hold-type check (hold, output hold, removal),
one worst path for each endpoint and check. A row whose input is missing or does not
parse is marked not judged, and the table then fails.

The sign-off reports and the tool's two logs are tied to the variant's ``6_final.odb`` by
its sha256. A report lists the hash among its inputs, and ``verify.log`` and
``patterns.log`` (written by ``make tool`` and ``make patterns``) each give it in one line
near the top, in the form ``database sha256 HEX PATH``. A report or log whose hash is not
that of the file as it is now, and a log without that line, are refused like a missing
input, so a log left from an earlier block or database leaves its row not judged. If you
change the final database, run ``verify``, the pattern check and sign-off on it again
before the table.
