ouidah-scan user guide
======================

ouidah-scan rebuilds the scan chains of a placed IHP SG13G2 block. It takes the scan
cells that ``scan_replace`` left in your placed database and stitches them into exactly
as many chains as your decompressor drives, with lengths within one cell of each other.
Each chain is ordered along the placement, so that its wire is short, and each chain is
a run of falling-edge cells followed by a run of rising-edge cells, grouped by clock
tree. Where a chain passes from one tree to another on the same edge, the tool adds a
lockup latch clocked like the launching cell. A chain whose first cell is a rising-edge
cell gets a head latch on the decompressor clock, and a chain whose last cell is a
falling-edge cell ends in a tail latch, so that its tail changes after the rising edge.
Shift-mode hold is met first by
ordering and only then by delay cells.

The tool runs as ``bin/ouidah-scan STEP`` inside ``openroad -python``. You run its
steps between the stages of an OpenROAD-flow-scripts (ORFS) flow, and no step edits its
input database:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - step
     - where it runs
     - what it does
   * - ``stitch``
     - on the placed database, before the clock tree
     - chooses the members, partitions and orders them, adds lockup, head and tail latches,
       places and legalizes the new cells with every other cell locked
   * - ``holdfix``
     - after the clock tree, before timing repair
     - times shift mode at the fast corner with propagated clocks and repairs every hop
       under the hold margin by reordering, then by delay cells
   * - ``holdfix --routed``
     - after detailed routing
     - the same repair as a routed ECO, on extracted parasitics
   * - ``verify``
     - at any stage, on any stitcher's database
     - traces every chain in shift mode, checks the clocking rules and compares the
       chains with a map and SCANDEF
   * - ``stitch --previous-map``
     - on a new placed database after a netlist drop
     - keeps the previous order, splices out removed cells and inserts new ones

``doc/specification.rst`` is the reference for every rule and file format. This guide
tells you how to use them.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - input
     - requirement
   * - placed database
     - the ORFS database after ``scan_replace``, placement and its repairs
       (``3_place.odb``), unstitched. Every standard cell must be placed.
   * - Liberty
     - the standard cells and every SRAM view, at the slow and at the fast corner.
       Sequential cells are recognized as scan cells by their ``test_cell`` group only.
   * - SDC
     - one file that gives a functional and a shift mode, selected by a Tcl variable.
       The shift mode must reach every scan cell's clock pin from the test clock by case
       analysis on the test-mode, scan-enable and reset ports.
   * - block configuration
     - a TOML file that names the chain ends, the nets, the files and the cells, as
       described below
   * - decompressor description
     - a JSON file (``doc/internals.rst``, "Decompressor description"). The tool does not
       read it, but pattern generation solves against it and the map together.

The block itself must provide the chain ends. Every chain has a head pin, whose net the
decompressor drives, and a tail pin, a compactor input. In the link controller these are
the buffers ``u_scan_ports.scan_head_N`` and ``u_scan_ports.scan_tail_N``. The flow must
keep them through buffer removal (the link controller marks them dont-touch in
``blocks/link_ctrl/flow/floorplan/pre_floorplan.tcl``). The tool also needs the
test clock port, the scan enable net and the net that clocks the decompressor.

The SDC is sourced, not read with ``read_sdc``, so its Tcl control flow runs as it does
in the flow. Before sourcing it, the tool sets the variables of ``sdc.shift`` or
``sdc.func`` as globals. ``holdfix`` also sets ``::clock_tree_built`` to 1, so that port
budgets can follow the built tree, and it loads the parasitics before the SDC, as
sign-off does, because a budget that counts from a register's clock arrival picks that
register when the SDC is read. ``blocks/link_ctrl/sdc/link_ctrl.sdc`` is a complete
example. In shift mode it sets ``test_mode``, ``scan_en`` and ``scan_rst_n`` to 1,
creates ``test_clk`` and false-paths the D pins of the scan cells, which scan enable
deselects.

Outputs
-------

Each step writes into the folder given by ``--out-dir``. ``STEP`` is ``stitch``,
``holdfix`` or ``holdfix_routed``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``STEP.changes.tcl``
     - the change list: plain OpenROAD commands that turn the step's input database into
       its output database
   * - ``STEP.scandef``
     - DEF 5.8 ``SCANCHAINS`` for the chains after the step
   * - ``STEP.map.csv``
     - one row for each scan cell with its chain, shift position, parity, tree and edge
   * - ``STEP.report.txt``, ``STEP.report.json``
     - chains, exclusions, short hops and new cells
   * - ``stitch.snapshot.json``
     - what ``stitch`` read from the database, for inspection and for
       ``tools/draw_chains.py``

The edited database goes to ``--out-db``, which must differ from ``--db``. It is written
last, and only when the step succeeds. Map, SCANDEF and change list each carry the scan
checksum, a SHA-256 of the chains' connections, which ``holdfix`` and ``verify`` compare
with the database. Delay cells and buffers on a hop do not enter the checksum, so the
hold buffers of the stock back end leave a map valid. A reorder by ``holdfix`` does
change it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - exit
     - meaning
   * - 0
     - success
   * - 1
     - a failed check or a stop: ``verify`` found a fault, or a step stopped with a line
       that begins ``ouidah-scan: stop:``
   * - 2
     - refused input: one line that begins ``ouidah-scan: error:``

Every step prints its progress with the elapsed time, one line for each stage, such as
``ouidah-scan stitch: read build/link_ctrl/reduced/start/results/3_place.odb [4.8 s]``. The launcher starts
OpenROAD with 4 threads, and ``OUIDAH_THREADS`` sets another count.

Block configuration
-------------------

The block configuration is a TOML file. The link controller has one for each size,
``blocks/link_ctrl/dft/scan_full.toml`` and ``scan_reduced.toml``, which differ only in
the chain count. This is the reduced one, with one SRAM view of each corner shown:

.. code-block:: toml

   [scan]
   chains = 8
   head_pin = "u_scan_ports.scan_head_{index}/X"
   tail_pin = "u_scan_ports.scan_tail_{index}/A"
   enable = "scan_en"
   decompressor_clock = "test_clk"
   test_clock = "test_clk"

   [liberty]
   slow = [
     "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
     "build/views/ihp-sg13g2/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
   ]
   fast = [
     "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
     "build/views/ihp-sg13g2/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib",
   ]

   [sdc]
   file = "blocks/link_ctrl/sdc/link_ctrl.sdc"
   shift = {sdc_mode = "shift"}
   func = {sdc_mode = "func"}

   [cells]
   lockup = "sg13g2_dllrq_1"
   tie_high = "sg13g2_tiehi"
   delay = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]

   [membership]
   exclude = [
     {pattern = "u_decompressor.*", reason = "decompressor state", count = 64},
   ]

A relative path is taken from the root of the ouidah-scan checkout, not from your
working folder, so give your own block's files as absolute paths or with
``$FLOW_HOME`` and ``$PDK_ROOT``, which are expanded. The link controller's SRAM views are
the run-time copies that ``tools/flow.py`` writes to ``build/views`` (``make start``
makes them). A key that the tool does not know is refused, so a misspelled key never
falls back to its default.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - key
     - default
     - meaning and when to change it
   * - ``scan.chains``
     - required
     - N, the decompressor's chain count
   * - ``scan.head_pin``
     - required
     - the pin whose net is chain ``{index}``'s head net, as ``INSTANCE/PIN`` or a port
       name. It must contain ``{index}`` and match exactly N pins, numbered 0 to N - 1.
   * - ``scan.tail_pin``
     - required
     - the compactor input that chain ``{index}`` drives, in the same form
   * - ``scan.enable``
     - required
     - the scan enable net. Every member's scan enable pin is connected to it.
   * - ``scan.decompressor_clock``
     - required
     - the net that clocks the decompressor. Head latches take their enable from it.
   * - ``scan.test_clock``
     - required
     - the port of the test clock, from which shift-mode clocks are traced
   * - ``liberty.slow``, ``liberty.fast``
     - required
     - Liberty files of each corner, SRAM views included
   * - ``sdc.file``
     - required
     - the block's SDC
   * - ``sdc.shift``, ``sdc.func``
     - empty
     - Tcl variables set before the SDC is sourced for each mode. The functional mode is
       read once, by ``stitch``, for the setup slack of each Q net.
   * - ``cells.lockup``
     - required
     - the latch for lockup, head and tail latches. It must be transparent while its enable is
       low and have a reset pin, which is tied high.
   * - ``cells.tie_high``
     - required
     - the tie cell for the latch's reset
   * - ``cells.delay``
     - required
     - non-inverting delay cells for hold, shortest first. ``holdfix`` tries them in
       this order and stacks up to four on a hop. An inverter or any cell whose output is
       not its input is refused.
   * - ``membership.max_excluded_share``
     - 0.02
     - the largest share of the scan cells that one exclusion reason may leave out before
       ``stitch`` stops. Your own exclusions (reason ``config``) are checked against their
       stated counts instead and do not count toward it.
   * - ``membership.exclude``
     - none
     - ``{pattern, reason, count}`` entries for instances that you keep out of the chains,
       with the exact number of sequential cells each matches. The reason is printed in
       the report.
   * - ``membership.segments``
     - none
     - ``{pattern}`` entries for fixed runs of cells, kept in name order. Synchronizers
       are found without them.
   * - ``hold.margin_ns``
     - 0.05
     - the hold slack that ``holdfix`` aims at on each hop. The link controller keeps
       0.05 ns, the flow's ``HOLD_SLACK_MARGIN`` of its reduced block; the full block's
       repairs keep 0.10 ns.
   * - ``hold.derate``
     - 0.05
     - early and late derate of cell and net delays, applied only when the SDC sets no
       ``set_timing_derate`` of its own
   * - ``hold.guard_s``
     - 3600
     - a wall-clock guard of ``holdfix``'s repair. A run that passes it stops with exit 1
       and writes no database. Thousands of short hops usually mean a clock tree fault,
       since each delay cell takes the timer a few seconds.
   * - ``order.critical_slack_ns``
     - 0.2
     - functional setup slack under which a Q net counts as critical
   * - ``order.critical_weight``
     - 3
     - cost multiplier of a hop from a critical Q net. Raise it when the chain loads
       cost functional setup.
   * - ``order.clock_net_penalty_um``
     - 60
     - extra hop cost, in µm, between cells on different clock nets, such as a
       register behind a clock gate and its ungated neighbour. It keeps each clock
       net's cells together, because the tree is balanced only coarsely between such
       branches. Raise it when ``holdfix`` finds many short hops between gated
       branches.
   * - ``order.kicks``
     - 12
     - random restarts (double-bridge kicks) tried on each chain. More kicks can shorten
       the chains a little, for more run time.
   * - ``order.moves_per_cell``
     - 40000
     - moves that one improvement of a chain may try for each of its cells. The ordering
       is bounded by this count, not by time, so the same inputs give the same chains,
       change list, SCANDEF and map on any machine.
   * - ``order.guard_s``
     - 600
     - a wall-clock guard of the whole ordering. A run that passes it stops with exit 1
       and writes no database; raise it on a slow machine, or lower ``order.kicks``.
   * - ``report.long_hop_um``
     - 200
     - hops between scan cells further apart than this are listed as long hops in the
       stitch report, with their count and wire

The patterns of ``membership.exclude`` and ``membership.segments`` are globs, in which
``*`` and ``?`` are wildcards and every other character is literal.
They are matched against the instance names as the database holds them, where ORFS keeps
the escapes of bus brackets (``g_lane\[0\].u_lane.u_rx.descrambler\[3\]$_DFF_NN0_``). In a
TOML basic string the backslash must be doubled, so a literal string is easier:
``{pattern = 'g_lane\[0\].u_lane.u_sync*', reason = "kept by the lane", count = 4}``.
The ``count`` is the exact number of sequential cells that the pattern must match. A
netlist change that moves it stops the stitch with both figures, so you update the count
knowingly. Cells that a configured entry leaves out do not count toward
``max_excluded_share``, which then still guards every other reason.

Flow settings
-------------

The tool expects the flow to prepare the block as the link controller's ORFS settings
(``blocks/link_ctrl/flow/config.mk``) do:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - setting
     - why
   * - ``scan_replace`` in ``POST_FLOORPLAN_TCL`` (``floorplan/scan_replace.tcl``)
     - swaps the flops for scan flops before placement. Hold the decompressor and
       compactor flops back with ``set_dont_touch``, so that they stay plain.
   * - dont-touch on the chain-end cells in ``PRE_FLOORPLAN_TCL``
       (``floorplan/pre_floorplan.tcl``)
     - keeps the head and tail cells through buffer removal. The tool releases and holds
       them again around its own edits.
   * - ``SKIP_CTS_REPAIR_TIMING = 1``
     - the ``cts`` stage then builds the tree only, so that ``holdfix`` runs before the
       stock hold repair
   * - ``PRE_CTS_TCL`` (``cts/pre_cts.tcl``)
     - releases dont-touch flops and tail buffers, which ``clock_tree_synthesis`` and
       repair must edit, and repairs the design once more, because the start was repaired
       before the chain nets existed
   * - a repair script after ``holdfix`` (``cts/repair.tcl``)
     - sources the SDC again with the tree built and runs the stock ``repair_timing``

Running the steps in an ORFS flow
---------------------------------

The commands below take the project's reduced link controller from its placed start to
a finished, verified block. They run from the root of the checkout and call the ORFS
steps one by one (``do-`` targets), because the tool's steps go between them. For your
own block, change ``DESIGN_CONFIG``, the configuration and the folders. They need
OpenROAD, Yosys and KLayout on the ``PATH`` and ``FLOW_HOME`` set to the ORFS ``flow``
folder, as ``README.md`` describes, and the pattern check also needs Verilator.
``FLOW_CORES`` and ``NUM_CORES`` set the thread count of the flow. ``make start`` runs
synthesis, the floorplan with ``scan_replace`` and placement into
``build/link_ctrl/reduced/start`` in a few minutes. The excerpts below come from this
sequence on commit 6997494 with 4 cores, except the stop of the routed step, which this
sequence does not reach.

.. code-block:: bash

   make start CFG=reduced FLOW_CORES=6
   config=blocks/link_ctrl/dft/scan_reduced.toml
   orfs="make -f $FLOW_HOME/Makefile NUM_CORES=6 WORK_HOME=$PWD/build/guide \
     DESIGN_CONFIG=$PWD/blocks/link_ctrl/flow/config_reduced.mk"
   results=build/guide/results/ihp-sg13g2/link_ctrl/base
   scan=build/guide/scan
   mkdir -p $results
   cp build/link_ctrl/reduced/start/results/* $results/

If your own flow has just run ``$orfs place``, ``$results`` already holds the start.

Stitch
~~~~~~

Keep the placed start under another name, then stitch it into ``3_place.odb``, where
the clock tree stage reads its input. The change list can be replayed only on the start,
and ``cp -n`` keeps the start when you stitch again.

.. code-block:: bash

   cp -n $results/3_place.odb $results/3_place_start.odb
   bin/ouidah-scan stitch --config $config --db $results/3_place_start.odb \
     --out-db $results/3_place.odb --out-dir $scan/stitch

Read ``$scan/stitch/stitch.report.txt`` first. Its head gives the checksum, the chain
count and lengths, the lockup, head and tail latches, the estimated scan wire and the
hops longer than ``report.long_hop_um``, which the long hops table at its end lists. The
chains table gives each chain's length, head edge, lockup latches, whether it has a head
and a tail latch, its wire and the trees it passes, in shift order:

.. code-block:: text

   chains 8, lengths 239 to 240, 2 lockup latches, 7 head latches, 0 tail latches
   estimated scan wire 29541.7 um
   3 hops over 200 um, 866.9 um, longest 377.1 um

   chain  length  head  lockups  head_latch  tail_latch  wire_um  trees
   0      239     rise  0        yes         no          3519.7   g_lane\[0\].u_lane.tx_clk rise
   1      240     rise  0        yes         no          3712.2   g_lane\[0\].u_lane.rx_clk rise
   2      239     fall  1        no          no          3973.4   g_lane\[0\].u_lane.rx_clk fall, core_clk_root rise, ...

The exclusions table counts the sequential cells left out, by reason, and then lists
each one with its master and detail. Check it on every new block, because a constraint
slip shows here first.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - reason
     - meaning
     - what to do
   * - ``no_scan_equivalent``
     - the master has no ``test_cell`` in Liberty: SRAMs, latches, flops that
       ``scan_replace`` did not swap (dont-touch flops)
     - expected in the link controller for the ``u_debug`` status registers, which the
       flow keeps dont-touch (``LC_DONT_TOUCH``). Any other flop was not swapped: check ``scan_replace`` and its dont-touch list.
   * - ``config``
     - matched by ``membership.exclude``, with your reason and pattern as the detail,
       whether or not the cell was swapped for a scan flop (the decompressor, a key store)
     - nothing
   * - ``dont_touch``
     - the instance is dont-touch
     - release it before ``stitch`` if it belongs in a chain
   * - ``dont_touch_net``
     - its scan-in, scan enable or scan output net is dont-touch
     - release the net
   * - ``unclocked_in_shift``
     - no test clock reaches its clock pin in shift mode
     - check the shift mode's case analysis on the clock muxes and clock gates
   * - ``async_not_held``
     - an asynchronous set or reset that shift mode does not hold inactive
     - hold the reset by case analysis in shift mode, as ``scan_rst_n`` is held in the
       link controller
   * - ``synchronizer_split``
     - a synchronizer first stage whose next stage is on the other edge of its tree, so
       the two cannot share a run
     - nothing, since the detail names both stages and the cell stays out

Nothing is left out silently. When one reason other than ``no_scan_equivalent`` leaves
out more than ``membership.max_excluded_share`` of the scan cells, ``stitch`` stops
instead, because a reset bypass left free in the shift SDC would otherwise drop a whole
domain without any later check noticing. The stop writes only the snapshot, no report.
To see which cells the reason takes, stitch once more with ``max_excluded_share = 1`` in
a copy of the configuration and read that report's exclusions table.

The new cells table lists every latch and tie cell with its location. Lockup and tail
latches are named ``ouidah_lockup_N``, head latches ``ouidah_head_N``, ties ``ouidah_tie_N``, delay
cells ``ouidah_delay_N`` and new nets ``ouidah_net_N``. To see the chains, draw them
from the snapshot:

.. code-block:: bash

   python3 tools/draw_chains.py --snapshot $scan/stitch/stitch.snapshot.json \
     --map $scan/stitch/stitch.map.csv --out $scan/stitch/chains.png

Clock tree and holdfix
~~~~~~~~~~~~~~~~~~~~~~

Build the tree, then repair shift hold on the tree's database before timing repair:

.. code-block:: bash

   $orfs do-4_1_cts
   bin/ouidah-scan holdfix --config $config --db $results/4_1_cts.odb \
     --out-db $results/4_1_cts_hold.odb --out-dir $scan/holdfix \
     --map $scan/stitch/stitch.map.csv

``holdfix`` reads every chain's clock arrivals, fits a hold model to the plain hops and
lists the hops under the margin. It then tries, for each short hop, to reverse or shift
a run of cells, to swap with a nearby cell of the same chain and to exchange with a
neighbouring chain, and keeps a move only when the timer confirms it. The chains are
timed again before each of three rounds of delay cells. Its progress lines show the
result:

.. code-block:: text

   ouidah-scan holdfix: traced 8 chains, worst other shift hold 0.103 ns
   ouidah-scan holdfix: hold model: 0.189 ns + 0.220 ps/um from 1906 plain hops
   ouidah-scan holdfix: 0 of 1934 hops under the 0.050 ns margin, worst 0.067 ns
   ouidah-scan holdfix: 0 moves kept, 0 delay cells, 0 hops under the margin, worst hop 0.067 ns (checksum 2d838d20f50c)

The reduced block has no short hop, so this step edits nothing. To watch the repair,
run it with ``margin_ns = 0.15`` under ``[hold]`` in a copy of the configuration, which
puts 21 hops under the margin. Each kept move and each delay cell then gets a line of its
own, and the count of moves kept includes the delay cells:

.. code-block:: text

   ouidah-scan holdfix: chain 5 hop g_lane\[0\].u_lane.u_replay.q_data\[0\]\[9\]$_DFFE_PP_ -> ...: swap ..., predicted 0.152 ns, timed 0.150 ns
   ouidah-scan holdfix: chain 4 hop g_lane\[0\].u_lane.u_core_stats.shadow\[8\]$_DFF_PN0_ -> ...: delay cell ouidah_delay_0 (sg13g2_dlygate4sd2_1), timed 0.174 ns
   ouidah-scan holdfix: 21 moves kept, 20 delay cells, 0 hops under the margin, worst hop 0.150 ns (checksum 76b11c1a1854)

The swap changes the checksum, so only this run's own map is valid on its output.

``holdfix.report.json`` adds the worst hop before and after, each move with its
predicted and measured slack, and ``left_to_repair``: endpoints other than chain hops
that are under zero in shift mode. After the tree these are left to the stock repair
that follows. A hop that stays under the margin is listed in the short hops table with
its reason:

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - reason
     - meaning
     - what to do
   * - ``dont_touch_net``
     - the hop's net is dont-touch, so no cell can be inserted or reconnected
     - release the net, or leave the hop to sign-off
   * - ``no_free_site``
     - no legal site for a delay cell near the capture pin
     - free space near the cell, or let the stock repair buffer the hop
   * - ``fixed_segment``
     - the hop lies inside a synchronizer or configured segment, whose order is fixed,
       and the delay cells tried on it did not reach the margin
     - leave it to the stock hold repair
   * - ``no_move``
     - no reorder met the margin and the longest delay cells did not either
     - leave it to the stock hold repair, which follows

Then run your timing repair on ``4_1_cts_hold.odb``. The link controller's repair script
loads ``4_1_cts.sdc``, which the ``cts`` stage writes as ``4_cts.sdc``:

.. code-block:: bash

   cp $results/4_cts.sdc $results/4_1_cts.sdc
   $orfs run RUN_SCRIPT=$PWD/blocks/link_ctrl/flow/cts/repair.tcl \
     RUN_LOG_NAME_STEM=4_2_cts_repair LC_CTS_INPUT=4_1_cts_hold.odb

It writes ``4_cts.odb`` and ``4_cts.sdc``, from which global routing starts.

Routing and holdfix --routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route, then repair the hops that routing made short. The detailed route of the reduced
block can take half an hour on 4 cores.

.. code-block:: bash

   $orfs do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
   bin/ouidah-scan holdfix --routed --config $config --db $results/5_3_fillcell.odb \
     --out-db $results/5_3_fillcell_hold.odb --out-dir $scan/holdfix_routed \
     --map $scan/holdfix/holdfix.map.csv

Give ``--map`` the newest map, here the one of ``holdfix``. The routed step extracts the
routed block in a child OpenROAD session with the platform's extraction rules, or reads
your own files with ``--spef SLOW.spef FAST.spef``. The report's ``parasitics`` says
which it timed with. It removes the fill in a window around each delay cell, places it
with every other cell locked, fills again and routes the touched nets. It then extracts
the edited block again, times every hop on the new wires and names those parasitics
under ``parasitics_after_edits``. With no hop and no output port under the margin it
edits nothing. The
router repeats its pin access over the whole block however small the change, so even a
few delay cells take minutes (about 7 minutes for 21 delay cells on the reduced block).

Output ports under the margin get a delay cell between the port net's driver and the
port, with a line each, and the report lists them under ``ports`` (slack before and
after) and ``port_moves``:

.. code-block:: text

   ouidah-scan holdfix_routed: port phy_tx_data[96]: delay cell ouidah_delay_41 (sg13g2_dlygate4sd2_1), timed 0.074 ns

Unlike the step after the tree, the routed step stops when an endpoint that is neither a
chain hop nor an output port fails shift hold, because no later step would mend it. Such
an endpoint is usually a crossing that the shift SDC leaves timed. It also stops when an
output port is still under zero after its edits (``shift hold fails at N output ports
after the repair``). Fix the constraint, or finish from the unedited ``5_3_fillcell.odb``
and take the figure to sign-off.

Finish and verify
~~~~~~~~~~~~~~~~~

Finish from the routed step's output (or from ``5_3_fillcell.odb`` when it stopped):

.. code-block:: bash

   cp $results/5_3_fillcell_hold.odb $results/5_route.odb
   $orfs do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
   bin/ouidah-scan verify --config $config --db $results/6_final.odb \
     --map $scan/holdfix_routed/holdfix_routed.map.csv \
     --scandef $scan/holdfix_routed/holdfix_routed.scandef

``verify`` runs on any database of any stage and on any stitcher's chains. It traces
each chain from its head net to its tail pin through buffers and delay cells, and checks
the shift clocking rules hop by hop: a lockup latch on every same-edge tree change and
nowhere else, clocked like its launching cell, no rise-to-fall hop, a head latch on the
decompressor clock before a rising-edge first cell and none before a falling-edge one,
a tail latch clocked like the last cell after a falling-edge last cell and none after a
rising-edge one, latch resets tied high and scan enable on every member. It then compares the chains with
the map row by row and, with ``--scandef``, with the SCANDEF's cell order. It prints one
line for each chain, the checksum, a ``FAIL`` line for each fault and a last line:

.. code-block:: text

   chain 7: 239 cells, head edge rise, whole
   checksum 2d838d20f50cbc2d6c63fbe66d74235316ddb004aa0c6e2d5fd5c3ce10cde63e
   verify passed

When every chain is whole, a map or SCANDEF whose checksum differs from the database is
refused with exit 2. Use the map of the last step that changed the chains. When a chain
is broken, no checksum is computed (``checksum not computed``, and ``head edge unknown``
on a chain with no cell), and the map is compared row by row with ``FAIL`` lines instead.
The first 50 map differences are listed and the rest are counted in one line, and N in
``verify failed: N failures`` counts them all. Note that ``verify`` does not time the block, so shift hold is judged by
sign-off in shift mode.

Replaying a change list
-----------------------

A change list turns the step's exact input database into its output netlist and
placement in a plain OpenROAD session, so that another flow can apply the same edits.
``tcl/replay.tcl`` checks the input's SHA-256 against the list's header, reads the slow
Liberty, runs every command and stops at the first one that fails:

.. code-block:: bash

   IN=$results/3_place_start.odb CHANGES=$scan/stitch/stitch.changes.tcl \
     OUT=build/guide/replayed.odb openroad -no_init -exit tcl/replay.tcl

A list made on another database is refused with ``replay: error: ... was made on input
sha256 ...`` and exit 2. Set ``LIBERTY`` to a Tcl list of files to read other Liberty
than the slow standard cells. The routed change list replays the fill and delay cells
but not their routes, which the router must make again.

Pattern generation
------------------

Hand the map and the SCANDEF of the final block to pattern generation. The map gives
each scan cell's chain, shift position (counted from scan-in, from 0), parity, tree,
edge, the chain's head edge and its length. After S shift cycles the cell at position i
holds the head value of cycle S - 2 - i on a rise-headed chain (the head latch adds half
a cycle) and of cycle S - 1 - i on a fall-headed chain, XORed with its parity. Parity
is 0 for every cell today, because no chain uses Q_N. The SCANDEF gives one DEF chain
for each run of one tree and edge (``chain_I_K``), with segments and latches under
``+ ORDERED`` and the other cells under ``+ FLOATING``.

``tools/patterns.py generate`` shows the solving side. It draws random test cubes,
solves each for the decompressor's channel inputs from the map and the decompressor
description, and writes the channel data and expected loads into ``--out``:

.. code-block:: bash

   python3 tools/patterns.py generate --decompressor blocks/link_ctrl/dft/reduced.json \
     --map $scan/holdfix_routed/holdfix_routed.map.csv --cubes 200 \
     --out build/guide/channels

``tools/check_patterns.py`` runs the same generation, writes the netlist of the
database, shifts the cubes in by simulation and checks that every care bit lands in its
mapped cell:

.. code-block:: bash

   views=build/views/ihp-sg13g2
   python3 tools/check_patterns.py --odb $results/6_final.odb \
     --map $scan/holdfix_routed/holdfix_routed.map.csv \
     --decompressor blocks/link_ctrl/dft/reduced.json --top link_ctrl --cubes 200 \
     --out build/guide/patterns \
     --macro-liberty $views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
     --macro-liberty $views/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

The checker drives the link controller's test ports (``test_clk``, ``scan_in``,
``test_mode``, ``scan_en``, ``scan_rst_n``) by name, and it checks loads only. Unload,
the compactor and X-masking are not simulated. It builds the bench with Verilator on 8
jobs, whatever the flow's core count. Give ``--macro-liberty`` for every SRAM master of
the block. The reduced block has only the 64x64 SRAM, and a view that the netlist does
not use is ignored. The check also runs on ``4_cts.odb`` with the ``holdfix`` map, so you
can check the map before routing. It ends with ``check_patterns: every care bit landed
in its mapped cell`` and exit 0.

Absorbing a netlist drop
------------------------

A netlist drop is a new netlist of a block whose chains have already been delivered to
pattern generation. You absorb it by keeping the previous chain order wherever the drop
allows, so that as few hops as possible change. The link controller's drop
(``blocks/link_drop``) replaces five RTL modules. Its reduced block keeps 1,852 of the
previous 1,917 scan cells, removes 65 and inserts 68.

The drop goes through four steps. It is placed on the previous start's floorplan with
every surviving scan cell held at its previous place (``make drop``, described in
``README.md``). It is stitched with ``--previous-map``, the final map of the block
before the drop. Both ``holdfix`` steps are given the same map, so that among moves of
equal outcome they choose the one that breaks the fewest kept hops. Last, the hops that
changed are counted on the drop's final map with ``tools/drop_hops.py``.

A survivor is a scan cell whose register name is found exactly once on each side. The
register name is the instance name with the database's escapes and the cell-type suffix
of Yosys removed, so a register that gains an enable survives under its new name
(``counter\[14\]$_DFF_PN0_`` becomes ``counter\[14\]$_DFFE_PN0P_``). Combinational
cells are never matched. The specification gives the rules under "Netlist drop".

The previous map
~~~~~~~~~~~~~~~~

Give the map of the previous block's last step that wrote one. That is the map of
``holdfix --routed`` when the routed step finished, and the map of ``holdfix`` when it
stopped. ``tools/latest_map.py`` finds it in a tool run of the project's flow:

.. code-block:: text

   $ python3 tools/latest_map.py build/link_ctrl/reduced/tool
   build/link_ctrl/reduced/tool/hooks/5_3_fillcell_hold/holdfix_routed.map.csv

Running the drop in the project's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the link controller, ``make`` runs every step. On the reduced block:

.. code-block:: bash

   make tool BLOCK=link_ctrl CFG=reduced FLOW_CORES=6    # the previous block and its final map
   make start BLOCK=link_drop CFG=reduced FLOW_CORES=6   # the drop, placed over the previous start
   make tool BLOCK=link_drop CFG=reduced FLOW_CORES=6    # stitch --previous-map, back end, verify
   make fresh-stitch BLOCK=link_drop CFG=reduced         # the same start stitched afresh
   make drop-hops BLOCK=link_drop CFG=reduced            # changed hops on the final map

On a drop, ``make tool`` takes the previous map from ``build/link_ctrl/CFG/tool`` and
gives it to ``stitch`` and to both ``holdfix`` steps. It stops with ``tool: no previous
map`` when the previous block has no tool run. Set ``PREVIOUS_MAP`` to use another map.
A changed previous map runs the ``holdfix`` steps again, because their stamps hold the
map's content.

``make full BLOCK=link_drop`` runs all of this at full size, together with the drop's
baseline, its three reruns, the judging and the bar table, as for any block. The link
controller's tool run routes beside the drop's baseline and reruns, and the drop's tool
run starts once it is done. Add
``FULL_CFG=reduced`` to run the same steps on the reduced block. The changed hops are
written to ``build/link_drop/CFG/drop_hops.json``, beside ``bars.md``.

Commands for your own flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Place the new netlist on the previous floorplan, then give the previous map to the
stitch and to both ``holdfix`` steps. Everything else is as after a fresh stitch, and
the outputs have the same names:

.. code-block:: bash

   previous=build/link_ctrl/reduced/tool/hooks/5_3_fillcell_hold/holdfix_routed.map.csv
   bin/ouidah-scan stitch --config $config --db $results/3_place_start.odb \
     --out-db $results/3_place.odb --out-dir $scan/stitch --previous-map $previous
   bin/ouidah-scan holdfix --config $config --db $results/4_1_cts.odb \
     --out-db $results/4_1_cts_hold.odb --out-dir $scan/holdfix \
     --map $scan/stitch/stitch.map.csv --previous-map $previous
   bin/ouidah-scan holdfix --routed --config $config --db $results/5_3_fillcell.odb \
     --out-db $results/5_3_fillcell_hold.odb --out-dir $scan/holdfix_routed \
     --map $scan/holdfix/holdfix.map.csv --previous-map $previous

Give ``stitch`` the new netlist's placed database before any stitching. A stitched
database is refused, as by a fresh stitch, because the step cannot take out the previous
chains' latches. A ``holdfix`` step run without the option still repairs hold, but
``tools/drop_hops.py`` then refuses its report, so the drop's hops cannot be counted.

Reading the stitch
~~~~~~~~~~~~~~~~~~

The progress lines of the reduced drop show the match, the splice, the rebalancing and
the count. These come from a stitch of CI's reduced drop start over the final map of CI's
reduced link controller:

.. code-block:: text

   ouidah-scan stitch: matched 1852 surviving registers, 24 of them renamed [6.0 s]
   ouidah-scan stitch: spliced out 65 cells, inserted 68 [7.3 s]
   ouidah-scan stitch: rebalanced along 23 paths, 49 runs of 159 cells moved, 0 groups opened, 0 long hops mended, 321 um added with a hop weighed as 18.5 um [17.6 s]
   ouidah-scan stitch: reordered 3 stretched hops, 70 left [18.2 s]
   ouidah-scan stitch: changed hops 149, lower bound 85 [18.5 s]
   ouidah-scan stitch: 5 hops over 200 um, longest 418.0 um, 0 of them new [18.5 s]

The head of ``stitch.report.txt`` gives the same figures with the terms of the bound and
the changed hops by cause:

.. code-block:: text

   chains 8, lengths 240 to 240, 2 lockup latches, 7 head latches, 0 tail latches
   estimated scan wire 35684.6 um
   5 hops over 200 um, 1560.1 um, longest 418.0 um
   long hops by reason: segment 0, drop 0, group_change 2, split_group 3, kept 0, dead_end 0, unexplained 0
   changed hops 149, lower bound 85
   lower bound from 68 insertions, 17 removed runs and 0 chains over their target
   survivors 1852 (24 renamed), removed 65, inserted 68
   changed hops by cause: insertion 84, removal 7, rebalance 49, reorder 9, open_group 0
   stretched hops reordered 3, left 70
   long hops made by the drop 0

A changed hop is a hop of the new chains, head and tail pins included, that the previous
chains did not have. The lower bound is I + max(R, E, min(I, 1)), where I counts the
inserted cells, R the runs of removed cells and E the chains that keep more survivors
than their target length. No stitch can change fewer hops. The specification sets no
upper limit, so you judge the count against the bound and against a fresh stitch, and
read the causes of the hops above the bound. A stretched hop is a kept hop whose wire
has grown past twice its chain's mean in the new placement. ``reorder`` counts the hops
made by mending such hops, and the report lists the ones left. The tables at the end
of the report list every changed hop with its cause and every renamed survivor.

On the reduced drop most hops above the bound come from rebalancing. Cells move between
chains as runs that keep their previous order, so a move changes three hops whatever its
size, and a run that rejoins its previous neighbours changes none. The rebalancing line
gives the runs and cells moved, the groups opened, the long hops mended and the wire
that the moves added. A long hop is mended by an exchange of survivors between two
chains once every chain has met its target, and the report's ``long hops made by the
drop`` counts the changed hops over ``report.long_hop_um`` that remain. The hop weight
is the chains' mean hop, the wire that one changed hop is worth when moves are compared.
A stretched hop is reordered only when the move saves the wire of three such hops, so
most stretched hops stay as they were.

``holdfix`` prints how much of the previous order its input still holds:

.. code-block:: text

   ouidah-scan holdfix: previous map build/link_ctrl/reduced/tool/hooks/5_3_fillcell_hold/holdfix_routed.map.csv: 1852 registers matched, 1561 of its 1925 hops still in the chains

Counting changed hops
~~~~~~~~~~~~~~~~~~~~~

Count the hops on the drop's final map, which is what pattern generation receives, with
the stitch report, both holdfix reports and, for comparison, the map of a fresh stitch
of the same start:

.. code-block:: bash

   python3 tools/drop_hops.py --previous-map $previous \
     --map $scan/holdfix_routed/holdfix_routed.map.csv \
     --stitch-report $scan/stitch/stitch.report.json \
     --holdfix-report $scan/holdfix/holdfix.report.json \
     --holdfix-report $scan/holdfix_routed/holdfix_routed.report.json \
     --fresh-map FRESH/stitch.map.csv --out drop_hops.json

It checks that the reports lead from the previous map to the final map by their
checksums, recomputes the match and the bound from the two maps and gives every changed
hop the step that last made it. On the full-size drop's run of commit 24ea72b, the
``holdfix`` step after the tree reordered 12 runs and placed 19 delay cells, and the routed
step placed 15 more:

.. code-block:: text

   drop_hops: reports follow from the previous map to the final map by their checksums
   drop_hops: 8451 survivors (192 renamed), 513 removed, 525 inserted
   drop_hops: 1168 changed hops against a lower bound of 664 (I 525, R 139, E 0), 504 over it
   drop_hops:   insertion    552
   drop_hops:   removal      55
   drop_hops:   rebalance    380
   drop_hops:   reorder      8
   drop_hops:   open_group   0
   drop_hops:   hold_move    173
   drop_hops: a fresh stitch changes 6415 hops
   drop_hops: the drop's stitch has 22 hops over 200.0 um, longest 940.56 um, 12 made by the drop

So 1,168 of the drop's 9,040 hops are new, against 6,415 after a fresh stitch.
``hold_move`` counts the hops made by a reorder of either ``holdfix`` step. The
JSON output lists every changed hop with its cause and step.

``drop_hops.py`` refuses inputs that do not belong to one run with exit 2. For example, a
map of another run given as ``--map`` is refused:

.. code-block:: text

   drop_hops: error: final map build/link_drop/reduced/fresh_stitch/stitch.map.csv has checksum c719681124e2, not the stitch output a0cf80e9d6f9 of build/ci_drop/stitch.report.json

A changed hop that no report names stops it with exit 1, which is a fault of the tool.
``tools/drop_bound.py drop_hops.json`` checks a result once more: every hop has a known
cause and step, the counts agree, the bound follows from its terms and the count is not
under it. ``make ci`` runs it on the reduced drop's stitch.

When the drop cannot be absorbed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stitch --previous-map`` stops (exit 1) with ``no legal place for new cell NAME``,
``cannot move a cell from chain A to chain B`` or ``rebalancing after the drop does not
converge`` when the new cells cannot be fitted into the previous chains. Stitch the new
netlist afresh in that case, and hand pattern generation the new map as for a new block.
A previous map with another chain count is refused (exit 2), so use the map of the same
configuration.

Errors
------

A refusal (exit 2) prints one line that begins ``ouidah-scan: error:`` and means that
an input is wrong. A stop (exit 1) prints one line that begins ``ouidah-scan: stop:``
and means that the step cannot finish with legal chains or with the hold it must meet.
Neither writes an output database. Any other failure prints a Python traceback and a
line that begins ``ouidah-scan: internal error:``, which is a fault of the tool.

Refusals
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message after ``error:``
     - cause
     - action
   * - ``the following arguments are required: ...``, ``unrecognized arguments: ...``
     - the command line
     - give the step's options as in this guide
   * - ``config PATH: file not found``, ``config PATH: ...`` (a TOML error)
     - the configuration cannot be read
     - correct the path or the TOML syntax
   * - ``config TABLE: unknown table``, ``config KEY: unknown key``, ``config KEY:
       missing``, ``config KEY: expected ...``
     - a key is misspelled, missing or of the wrong type
     - compare the file with the key table above
   * - ``config KEY: must be at least 1``, ``must not be negative``, ``... is not in [0,
       1]``, ``pattern has no {index}``, ``no delay cell given``
     - a value out of range
     - correct the value
   * - ``config path PATH: $NAME is not set``
     - a path uses ``$FLOW_HOME`` or ``$PDK_ROOT`` and the variable is not set
     - set it in the environment
   * - ``no Liberty for corner slow: PATH not found`` (or ``fast``), ``no Liberty for
       corner slow``
     - the named Liberty files of that corner do not exist, the corner lists no file,
       or OpenROAD cannot read a file
     - check the paths. For the link controller, run ``make start`` first, which writes
       the SRAM views
   * - ``Liberty PATH: ...``
     - a Liberty file the tool parses itself is malformed
     - check the file
   * - ``cell NAME is not in Liberty``, ``cell NAME is not a latch with one enable pin``,
       ``cell NAME has no output tied to 1``, ``cell NAME is not a one-input, one-output
       cell``, ``cell NAME is not a buffer``
     - a lockup, tie or delay cell of the configuration is missing or unfit
     - name another cell in ``[cells]``
   * - ``cell NAME is not transparent while its enable is low``, ``cell NAME has no reset
       pin to tie``
     - ``cells.lockup`` is the wrong kind of latch
     - use ``sg13g2_dllrq_1``
   * - ``database PATH not found``, ``database PATH has no block``
     - the ``--db`` file
     - correct the path
   * - ``output database PATH is the input database``
     - ``--out-db`` equals ``--db``
     - write to a new file
   * - ``database is not placed: N unplaced instances``
     - a standard cell has no placement
     - run the tool after placement
   * - ``found H head pins and T tail pins for N chains``
     - ``scan.head_pin`` or ``scan.tail_pin`` does not match exactly the pins 0 to N - 1
     - check the patterns and ``scan.chains`` against the database's names
   * - ``test clock port NAME is not in the database``
     - ``scan.test_clock`` names no port
     - correct the name
   * - ``SDC PATH in MODE mode: ...``
     - sourcing the SDC raised a Tcl error
     - fix the SDC or the mode variables in ``sdc.shift`` and ``sdc.func``
   * - ``SDC has no shift mode: no clock pin is reached by the test clock``
     - the shift mode creates no clock on the test clock port, or its case analysis
       sends no test clock to any scan cell
     - check ``sdc.shift`` and the shift branch of the SDC
   * - ``database already stitched: N scan-in pins are driven by scan cells``
     - ``stitch`` was given a stitched database, with or without ``--previous-map``
     - give it the unstitched placed database (after a netlist drop, the new netlist's)
   * - ``PATH not found``
     - the ``--map`` or ``--scandef`` file of ``holdfix`` or ``verify``
     - correct the path
   * - ``map checksum C1 does not match the database C2``, ``SCANDEF PATH checksum C1
       does not match the database C2``
     - the map or the named SCANDEF describes other chains than the database holds
     - use the map of the last step that changed this database
   * - ``map PATH line N: ...``, ``SCANDEF PATH: ...``
     - the file is malformed or not an ouidah-scan output
     - give the step's own file, unedited
   * - ``previous map has chains ... but the configuration has N``
     - ``--previous-map`` has another chain count
     - use the map of the same configuration
   * - ``no SPEF for corner CORNER: PATH``
     - a ``--spef`` file does not exist
     - correct the path

Stops
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 28 30

   * - message after ``stop:``
     - cause
     - action
   * - ``holdfix passed hold.guard_s ...``
     - the repair ran longer than ``hold.guard_s``
     - check the clock tree when thousands of hops are short, or raise the guard
   * - ``reason R leaves out N of M scan cells (x%), over the limit of y%``
     - one exclusion reason takes too many cells, usually a shift-mode constraint slip
     - list them as described under "Stitch", then fix the SDC, or raise
       ``membership.max_excluded_share`` if the exclusions are intended
   * - ``segment S spans more than one tree and edge: ...``
     - a configured segment mixes clock trees or edges
     - narrow its pattern
   * - ``only N stitchable cells for C chains``
     - fewer members than chains
     - check the exclusions and ``scan.chains``
   * - ``chain I can only end on a synchronizer first stage``, ``cannot pack ...``,
       ``cannot split the segments of ... into a part of N cells``, ``partition left N
       cells without a chain``
     - the segments and groups cannot be divided into equal chains
     - shorten or remove configured segments, or else report the case
   * - ``plan check: ...``, ``chain I: rise to fall hop ...``
     - the plan broke a stitching rule before any edit
     - a fault of the tool. Report it with the configuration and database.
   * - ``cell M is not in the database's libraries``, ``no supply net for ...``, ``edit
       names pin ..., which the database does not have``, ``edit failed: ...``, ``edit had
       no effect: ...``
     - an edit could not be applied
     - check that the database's libraries hold the configured cells, or else report it
   * - ``legalization failed: ...``, ``legalization moved N start cells, first NAME``
     - no legal site near a new cell without moving placed cells
     - lower the placement density near the named cell
   * - ``holdfix needs whole chains: ...``
     - the database's chains are broken, for example by an edit after ``stitch``
     - run ``verify`` on the database to find the break
   * - ``no shift-mode clock arrival at N clock pins: ...``
     - the tree leaves chain cells or latches without a shift clock
     - check the shift mode and the tree on the listed pins
   * - ``shift hold fails at N endpoints that are no hop: ...``
     - after routing, endpoints other than chain hops and output ports fail shift hold
     - fix the constraint, or finish from the unedited routed block
   * - ``shift hold fails at N output ports after the repair: ...``
     - after the routed edits, output ports are still under zero in shift mode
     - each port is listed with its slack and, in parentheses, its reason
       (``no_move``, ``no_free_site``, ``dont_touch_net``, ``shared_port_net``); fix the
       constraint or the port's net
   * - ``chain I: no shift hold check at PIN``
     - the timer has no hold check at a scan-in, latch or tail pin
     - check the shift SDC for a false path or disabled arc on that pin
   * - ``holdfix left a broken chain: ...``
     - the repaired chains failed the final trace
     - a fault of the tool. Report it.
   * - ``parasitic extraction failed: ...``
     - the child extraction session failed
     - check ``$FLOW_HOME`` and the platform's ``rcx_patterns.rules``, or give ``--spef``
   * - ``no legal place for new cell NAME``, ``cannot move a cell from chain A to chain
       B``, ``rebalancing after the drop does not converge: ...``
     - ``--previous-map`` cannot fit the new cells into the previous chains
     - stitch the new netlist afresh, without ``--previous-map``

``verify`` reports its faults as ``FAIL`` lines and ends with ``verify failed: N
failures`` and exit 1. Each line names the chain and the hop or cell, such as a chain
that does not reach its tail, a cell in two chains, a tree change without a lockup
latch, a rise-to-fall hop, a latch clocked from the wrong net, a chain length spread
over one, or a map row that differs from the traced chains. A map row whose cell is on
no traced chain, as on a database that is not stitched, reads ``map row chain C position
P (NAME) is in the database but on no traced chain``. It ends ``is traced at chain C
position P`` when the cell sits elsewhere in the traced chains, and ``is not in the
database`` only when the instance is missing. Note that ``verify`` also reports a latch
on a plain hop (same tree, or fall to rise) as a fault.
