Design review
=============
The plan of the tool and of its test blocks was reviewed against the requirements by
working concrete cases through it. Each row gives the failing case, its severity, the fix
now in the specification, and the test or run that covers it. A row stays open until
that test or run has landed in the repository.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - IHP scan flops state D-pin hold with no condition on scan enable, so in shift
       mode a functional crossing (rx write pointer into a core synchronizer, rx leaves
       0.38 ns, core leaves 0.62 ns) is timed and fails hold by about 0.05 ns, and no
       hop move can mend it
     - serious
     - the shift SDC false-paths every scan flop's D pin, crossing endpoints included,
       because scan enable deselects D; shift hold is judged at scan-in pins, latch D pins
       and tail pins; ``holdfix --routed`` stops with a list on any other endpoint under
       zero (R14), except an output port, which takes a delay cell (R41 to R46)
     - closed: ``tests/test_sdc_proofs.py`` (the proof) and the shift-hold step of
       ``make ci`` on the routed reduced block
   * - R2
     - with a clock gate's enable held by case analysis, OpenSTA can pass no edge
       through the gate, so a whole gated bank has no shift arrival and could be
       excluded as unclocked
     - serious
     - the shift SDC holds scan enables and mux selects, not a gate's test pin where
       that loses the clock; ``stitch`` and ``holdfix`` stop if a stitched cell or new
       latch has no shift-mode clock arrival
     - closed: ``runs/link_ctrl/sdc_shift_check.md`` (the clock passes the IHP gate with
       SCE held) and ``tests/test_holdfix_dev.py::test_missing_clock_arrival_stops``
   * - R3
     - counting whole scan-only nets would count the scan enable tree (about 860
       buffers and 52 mm of wire) on both sides, so a 15% cut in chain wire reads as
       0.89
     - serious
     - scan wire and scan-added area count only the chain paths from head net to tail
       pin; scan enable, test mode and clock nets are excluded
     - closed: ``tests/test_meters.py`` (a routed scan-enable tree and test-clock tree
       beside a chain change neither the scan wire nor the added area; the added-area
       meter counts latches, ties, delay cells and chain-only buffers and leaves out a
       shared Q-net buffer)
   * - R4
     - the stock flow fills every free site after routing, so a routed ECO that locks
       every cell has no site for a 4.32 µm delay cell
     - serious
     - the routed ECO removes fill in each delay cell's window, legalizes, refills,
       routes the touched nets and extracts again
     - open: at full size ``holdfix --routed`` cleared fill, placed 23 delay cells and
       refilled (389 fill cells), but its detailed route of the touched nets went over
       the whole die and was stopped unfinished (``runs/link_ctrl/README.md``); the
       reduced block in ``make ci`` has needed no routed delay cell
   * - R5
     - a reset bypass left free in the shift SDC excludes a whole domain as "reset not
       held"; chains shorten and every bar still passes with a third of the block
       untestable
     - serious
     - the shift SDC holds such resets inactive; the step stops when one reason
       excludes more than ``membership.max_excluded_share`` (2%)
     - closed: ``tests/test_spec_membership.py::test_share_stops_when_reset_bypass_drops_a_whole_tree``,
       and ``make ci-constraints`` stitches the reduced start with the committed shift SDC
   * - R6
     - if ``holdfix`` swaps two cells and its change list is replayed on the start
       database, the map names the new order while the netlist has the old one
     - serious
     - each step writes its own change list, replayable on its own input database; map
       and SCANDEF carry the step and a checksum of the scan connections, and
       ``verify`` refuses a mismatch
     - closed: ``tests/test_replay.py``, ``tests/test_spec_changes.py`` (replay) and
       ``tests/test_verify_dev.py::test_stale_checksum_is_refused``
   * - R7
     - two unedited reruns of a deterministic back end are identical, so a noise of
       0 ps makes the functional bars pass only by chance
     - serious
     - the noise of each figure is its largest minus smallest value over the baseline
       back end rerun with three ``OR_SEED`` values; the tool keeps scan stubs off
       critical Q nets. Reruns with other head orders were not taken, because they edit
       scan connections
     - reopened below: the three full-size reruns wrote routed databases byte for byte
       equal to the baseline's, so every noise was 0
   * - R8
     - the stock architect gives each clock and edge ⌈bits/max_length⌉ chains, so no
       single setting gives 64 (``-max_chains 64`` gives 31, ``max_length 95`` gives 65)
     - minor
     - search ``max_length`` and the per-domain cap together for exactly N, record both
       with the per-domain counts, fail if no pair gives N; the baseline's rise-to-fall
       hops are a known limit of the stock stitcher
     - closed: ``blocks/link_ctrl/flow/dft/stock_stitch.py`` stops when no pair gives N;
       pairs found (265, 8) for the reduced and (143, 64) for the full block, recorded in
       ``runs/link_ctrl/README.md``
   * - R9
     - twelve SRAMs add about 957,000 µm² to design area, letting 3.3% of standard-cell
       area pass as 2%
     - minor
     - both area bars count standard cells only, without macros, fill or decap
     - closed: ``tests/test_meters.py`` (``tools/cell_area.py`` leaves out macros, fill,
       decap and taps)
   * - R10
     - 64 new flops in 4 chains of 100 need about 60 cells to change chain at three hops
       each; a bound of one hop a removal and two an insertion reads an optimal result
       as 2.4 times the bound
     - minor
     - bound = removals + 2 × insertions + 3 × Σ max(0, n_c − target_c), later found
       to be no lower bound and restated (R13)
     - superseded by R13
   * - R11
     - a fifth of 32,000 is 6,400 scan cells and 100 a chain, and the full run takes
       about 4 hours, not 3
     - minor
     - figures restated; each block's full flow runs in its own session
     - closed: the budgets in ``doc/link_ctrl.rst``
   * - R12
     - the reduced block with 64 chains would have 9 or 10 cells a chain, and head
       latches alone about 3% of its area
     - minor
     - the reduced configuration has its own decompressor, 8 chains from 2 channels
     - closed: ``make ci`` (reduced block, 8 chains of 238 or 239 cells)

   * - R13
     - the R10 bound is not a lower bound: two adjacent removals change one hop, k
       adjacent inserted cells change k + 1, and a block of k cells that changes chain
       changes 3; the unit tests saw 23, 9 and 10 changed hops against bounds of 24, 12
       and 13
     - minor
     - the bound counts the hop into each inserted cell plus the largest of the removed
       runs, the chains that keep more survivors than their target, and one for any
       insertion, I + max(R, E, min(I, 1)); the specification derives it
     - closed: ``tests/test_spec_drop.py``
   * - R14
     - run on the reduced block after the tree, ``holdfix`` stopped on 293 endpoints that are
       no hop (SRAM data inputs at −2.4 ns, flop D pins at −1.2 ns) before the stock
       repair, which mends them, had run
     - serious
     - after the tree such endpoints are listed and left to the stock repair; only the
       routed step stops on them, because nothing follows it
     - closed: ``tests/test_holdfix_dev.py`` (both cases)
   * - R15
     - on the full start, the ordering interleaved statistics shadow registers and their
       counters, which sit side by side behind different clock gates; after the tree 265
       hops were under the margin (worst −0.132 ns) and reorders mended 7, so
       ``holdfix`` needed 235 delay cells and left 43 hops short
     - serious
     - a hop between cells on different clock nets costs ``order.clock_net_penalty_um``
       (60 µm) more, so the ordering keeps each gated bank together (1,495 such hops
       became 197); ``holdfix`` times the chains again before each delay-cell round, so
       hops made by reorders are repaired too
     - closed: ``tests/test_spec_order_clock_nets.py`` covers the cost and the ordering;
       at full size the change left 51 hops under the margin after the tree, mended by 4
       reorders and 50 delay cells with none left (``runs/link_ctrl/README.md``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - after a netlist drop the new placement moves logic, but ``--previous`` keeps
       every surviving hop; 64 hops (1%) that each grow by 300 µm add 19 mm, more than
       the whole 15% gain over the stock stitcher, which reorders for the new placement
     - serious
     - the drop flow starts surviving cells at their previous locations, and
       ``--previous`` reorders hops that have grown long, with the fewest changes that
       keep the wire bar
     - partly closed: the drop's placement holds matched scan cells at their previous
       places (full size: median 0 µm, largest 19.1 µm, against 58.6 and 797.9 µm in a
       fresh placement, ``runs/link_drop/README.md``), and ``--previous-map`` reorders a
       kept hop that has grown past twice its chain's mean when the move saves three mean
       hops of wire (``tests/test_drop_rebalance.py``). The full-size drop was stitched,
       routed and judged on commit 24ea72b (``runs/link_drop/README.md``)
   * - S2
     - after a drop that adds 128 core flops, core and transmit chains must pass 26
       cells to receive chains, but new cells may only join a chain of their group and
       rebalancing moves cells only at existing group boundaries, so no path restores
       equal lengths
     - serious
     - rebalancing may open a new group in a chain, in legal edge order and with its
       lockup latch, when existing boundaries give no path; the cost is part of the
       path search
     - closed: ``tests/test_spec_drop.py::test_rebalance_opens_a_group_with_its_lockup``
   * - S3
     - functional setup was compared only at slow and hold only at fast, so a hold miss
       that only the slow corner shows (skew growing faster than data delay) would pass
     - serious
     - setup and hold WNS and TNS are compared at both corners, each with its own
       measured noise
     - closed: ``tools/bars.py`` compares all eight figures with their noise
       (``tests/test_bars.py``), and the full-size bar table in
       ``runs/link_ctrl/README.md`` shows them

After the first full-size run
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - the ordering shared a wall-clock limit (``order.time_limit_s``, 120 s) between the
       chains, and 2-opt, Or-opt, kicks and exchanges stopped wherever the clock ran out,
       so the chains, change list, SCANDEF and map of one database depended on the
       machine's load. With that bound a 500-cell case gave a different SCANDEF and map
       beside a CPU load
     - serious
     - the search is bounded by counted effort (``order.kicks`` kicks, and
       ``order.moves_per_cell`` moves tried per cell in each improvement of a chain), and
       the wall clock is only a guard (``order.guard_s``, 600 s) that stops the step with
       exit 1 and no output database
     - closed: ``tests/test_order_effort.py`` (the same SCANDEF and map beside a CPU
       load and under another hash seed, with the default budget and with a budget that
       binds, the same change list, SCANDEF and map from ``bin/ouidah-scan stitch`` on
       the small block, and the guard stop)
   * - R18
     - the receive falling group lies in four lanes of 160 cells; its remainder of 80 was
       packed as one part and carved from the cells nearest any core cell, so one shared
       chain gathered its parts from seven places across the die. The full-size stitch
       had 51 hops over 200 µm between cell centres (21.6 mm, longest 1,382 µm), 13 on
       the 2 shared chains and 38 on whole chains whose cuts crossed gaps
     - serious
     - a fall group is packed by placement region, and each region takes the chains and
       parts that fill it exactly; a shared chain gathers its parts around one site, and
       a cut may fall after any chain where the placement has a gap. Restitched from the
       same start, 37 hops over 200 µm were left (10.9 mm, longest 580 µm) with the same
       2 lockups, and the estimated scan wire fell from 286.5 to 276.0 mm
     - closed: ``tests/test_partition_remainders.py``, ``tests/test_spec_partition_regions.py``
       and the ``long_hops`` figure of the stitch report
   * - R7
     - reopened: three ``OR_SEED`` reruns of the full-size baseline back end wrote routed
       databases byte for byte equal to the baseline's, so every noise was 0. The router
       shuffles the order of ``OR_K`` nets with its seed, and ``OR_K`` was unset
     - serious
     - ``OR_K`` is set in the block's flow (10 nets) for the baseline, its reruns and the
       tool's run alike; the baseline runs with seed 0 and the reruns with 2, 3 and 4, and
       the noise is the spread over all four
     - closed: the reduced block shows the variation (``runs/link_ctrl/README.md``), and at
       full size seed 1 routed exactly as the baseline's seed 0, so the reruns take seeds
       2, 3 and 4. On freeze record 8 they left 20,017, 19,932 and 19,770 violations after
       the first iteration against the baseline's 19,933, and the noise of the eight
       functional figures was measured and judged (setup WNS 0.095 and 0.011 ns, hold WNS
       0.010 and 0.023 ns, slow and fast). The release run rebuilt the same databases.
       The noise holds the detailed router's variation only (R31)
   * - R17
     - the flow repaired another view than the one sign-off judges. On the statistics
       read path (``stat_addr[0]`` to ``stat_data[9]``) the flow's last estimate, at global
       route, read −1.78 ns and sign-off −4.77 ns: two nets driven by one-drive gates
       read 88 and 72 fF at global route and 165 and 119 fF extracted (679 µm routed
       between cells 181 µm apart), and with Liberty's 2.5 ns slew limit nothing made
       repair buffer them. The flow also estimated both corners with one set of wire
       values, where sign-off takes 12% more capacitance at slow and 12% less at fast
     - serious
     - the flow estimates each corner with sign-off's capacitance scaling, the SDC holds
       every net to 1.5 ns of slew, and repair keeps 30% slew and 20% capacitance margin;
       the statistics address is registered before the counter multiplexer
     - partly closed: on freeze record 8 the baseline's worst functional setup slack at
       slow is an internal receive path at −0.487 ns (TNS −3.12 ns), within a tenth of its
       8.3 ns period, where the flow's last view, after the repair at global route, read
       +0.001 ns (``runs/link_ctrl/README.md``). A fresh global route of that stage's
       database reads −0.316 ns on the same endpoint, so a global route of the repaired
       block already shows most of the 0.49 ns. On record 9 the cause was found: the
       legalization after the repair moves the path's gates (R32), and the baseline's
       worst setup slack at slow is −1.130 ns, outside a tenth of the period. With the
       smaller tree of record 10 it is −0.015 ns, and on record 11 −0.105 ns, a replay
       buffer's output path
   * - R20
     - the stock hold repair left 15 functional hold misses at the fast corner that
       sign-off sees (worst −0.066 ns, ``u_tx.phase[2]`` to an SRAM address pin). The
       flow's view of that path read +0.040 ns: with one set of wire values for both
       corners its flop clock tree was 64 ps slower than sign-off's, while the SRAM's
       branch, mostly delay buffers, changed by 10 ps. Both timers read the SRAMs' fast
       view at −55 °C and the cells' at −40 °C, so that was no difference
     - serious
     - the flow times the fast corner with sign-off's lower capacitance, so its hold
       repair sees the skew that sign-off sees
     - partly closed: the record 8 baseline misses hold at the fast corner on 9 endpoints
       by 0.029 ns at most (record 6: 14 endpoints, −0.231 ns), each listed in the README's
       known issues. A probe in the global-route stage showed the repair closing one of
       them to +0.055 ns in its own view, behind a clock net routed round the SRAMs, where
       sign-off reads −0.029 ns (R31). Freeze record 9 repairs to a 0.10 ns margin, and
       its baseline and tool block have no fast-corner hold miss (+0.010 and +0.004 ns),
       at the cost of setup at slow (R32). Record 10's smaller tree brought a port path
       back under zero in the tool's block, which record 11 mended (R33)
   * - R19
     - on the full tool block (26 hops under the margin after routing, worst −0.028 ns)
       ``holdfix --routed`` ran its detailed route on one thread, because the Python
       session ignores ``openroad -threads``. Pin access over all 102,081 instances took
       47 minutes, and the first pass was stopped at 70% (310 violations at 60%). No
       untouched net lost its wire and no other cell moved, and the incremental global
       route rerouted 193 nets, all of them touched, with or without the flow's layer
       adjustments. Six of the 23 delay cells were legalized 144 to 386 µm from their
       hops, into sites cleared for other cells, because a filled block has no other
       free site
     - serious
     - the step sets the session's thread count from ``NUM_CORES`` or
       ``OUIDAH_THREADS``, places each delay cell on the nearest run of free sites (the
       window grows from 10 to 160 µm) and removes only the fill under it, refills with
       the block's fill masters, stops on a router error or violation, and extracts the
       block again before it times the hops
     - closed: ``tests/test_holdfix_dev.py`` (a routed and filled copy of the test block,
       and a violation count that cannot be read). Run by hand on the same routed block
       on 6 threads, the step made 4 reorders and 23 delay cells 4 to 101 µm from their
       hops, removed 29 fill cells, changed the pins of 198 nets and routed 218 nets
       again in 20 minutes (6 of them pin access, 578 violations after the first pass, 0
       after the fifth), 25 minutes in all. The worst hop went from −0.028 to +0.051 ns with
       none under the margin (fast corner alone −0.030 to +0.052 ns, slow corner +0.176
       to +0.178 ns). The router's repair passes also changed the wires of 245 untouched
       nets. A detailed route of the unedited block took 18 minutes (5 of them pin access,
       273 violations after the first pass) and changed 197 of them, 156 clock nets, so
       that part is the router's own cost on a reloaded block
   * - R21
     - on version 1 the tool's functional setup TNS at the slow corner was 29 ns worse than
       the baseline's while its WNS was 0.97 ns better. By check type the setup endpoints
       were 3.3 ns better, and recovery on ``RESET_B`` pins behind the link reset
       synchronizers went from −2.5 ns on 29 endpoints to −35.3 ns on 124: both blocks
       drive them through ten ``fanout`` buffers, mostly ``buf_1`` at up to 1.9 ns of
       slew, which the repair sized differently (``buf_2`` in the baseline, ``buf_1`` in
       the tool's block, 0.47 ns), and the scan stub on the synchronizer's Q net added
       17 fF and 0.09 ns
     - serious
     - the flow holds every net to 1.5 ns of slew with 30% repair margin, which takes such
       ``buf_1`` stages out of both blocks; the bar table compares TNS per corner over all
       checks, and the run record gives it by check type
     - open: version 2 at full size (``runs/link_ctrl/README.md``)
   * - R22
     - the stock repair at global route inserted one hold buffer every minute or two in the
       full version 2 baseline. The repair after the tree had left every endpoint at
       +0.047 ns with placement parasitics, but the global-route view read 258 hold misses
       (worst −0.267 ns), nearly all SRAM data inputs: faster edges at the data pins raise
       the SRAM's hold requirement (0.340 to 0.409 ns on a replay buffer's ``A_DIN[36]``)
       and the clock pins' nets read longer. Each inserted buffer reroutes the block
       incrementally, in the crowded channel between the SRAM columns, and after 35
       minutes the repair had reached its 20th endpoint
     - serious
     - the repair after the tree gives SRAM inputs 0.35 ns more hold slack (hold
       uncertainty on the SRAM clock pins, removed before the SDC is written; derived in
       ``doc/link_ctrl.rst``)
     - closed for run time: global route then found 151 misses, mostly chain hops' SCD
       pins, and took 1,500 s with 141 hold buffers in the baseline and 1,233 s in the
       tool's block (``runs/link_ctrl/README.md``). The extra margin put a 0.67 ns delay
       cell on a transmit buffer's data input in the tool's block, where setup read
       −0.469 ns at global route; its effect at sign-off is in the run record
   * - R23
     - ``make tool`` run again on the same start re-stitched it and wrote a new stitch
       map; the flow handed each hook the newest map by file date, so the routed hook
       took the stitch map instead of the tree hook's and stopped on "map checksum does
       not match" after the full-size route
     - serious
     - each hook takes the map of the latest step in flow order (the stitch, then the
       hooks by ORFS step), and a hook's output folder is emptied before it runs
     - closed: ``tests/test_latest_map.py`` (its empty-folder case failed before the fix,
       and the old rule is shown picking the stitch map). With it the routed step finished
       at full size with 0 router violations (``runs/link_ctrl/README.md``)
   * - R24
     - the full-size version 2 baseline routed 327 nets longer than 300 µm and three times
       their half-perimeter (254,618 µm of wire beyond their boxes), many of them round
       the SRAMs: a hold cell's 200 µm hop was routed 1,791 µm and extracted at 402 fF
       (slow), 2.4 ns of delay, where the flow's estimate read 239 fF. Global route draws
       the same detour, but the platform's Metal5 capacitance is 0.086 fF/µm against
       0.201 extracted, and the detours run on Metal5 over the SRAMs, so the repairs saw
       about half the load that sign-off reads. The first reading, that global route
       counts Metal4 over the SRAMs, was disproved: marking it used removed 0.28% of
       Metal4's capacity
     - serious
     - the flow's capacitance of Metal2 to Metal5 is fitted to the kit's RCX extraction of
       the routed baseline (freeze record 6, derived in ``doc/link_ctrl.rst``). On the
       baseline's own netlist the flow's estimate then reads sign-off's worst path at
       −2.091 ns and TNS −87.84 ns (sign-off −2.362 and −89.44), where it read −1.374 ns
       on another path and −38.74 ns before
     - partly closed: on the full-size record 6 baseline the flow's repair saw that load,
       but the incremental routes after the hold and antenna repairs drew new detours
       round the SRAMs that no later step repaired (−2.118 ns at sign-off). Freeze
       record 8 moved the pins off the SRAMs' faces and widened the channel between the
       SRAM columns (R30), and its baseline read −0.487 ns with 34 slew pins over the
       limit (98 before). 164 nets still leave global route longer than twice their
       half-perimeter plus 200 µm (``runs/link_ctrl/README.md``)
   * - R25
     - a chain made only of falling-edge cells ends on one, so its tail changes at the
       falling edge and the compactor and ``scan_out`` get half a shift cycle: sign-off's
       shift-mode output setup read −1.309 ns on the full-size version 2 tool block, from
       a receive falling-edge tail to ``scan_out[0]``
     - serious
     - such a chain ends in a tail latch, the lockup master clocked like the last cell, so
       the tail changes after the rising edge as after a rising-edge cell; ``verify``
       checks it both ways
     - closed: ``tests/test_spec_tail_latch.py`` (39 of its 49 cases failed on the tool
       before the change). The full-size start of freeze record 5 stitched with it has
       4 tail latches on its 4 falling-edge-only chains, and ``verify`` passed; it has
       not been routed
   * - R26
     - the routed hold step rewired a hop at its first load after the launching cell's
       output. Where the flow's repair had put a buffer on the hop that also drives
       functional logic (``wire21284``, ``fanout21311``, ``fanout21312`` on the full
       version 2 tool block), a reorder moved that buffer's input to the new launching
       cell, and sign-off's equivalence check found 238 registers and 2 SRAM inputs of
       lane 0 changed. ``verify`` checks chains only and passed
     - serious
     - a hop is rewired at the scan-in pin behind the last net that feeds anything else,
       and a delay cell that also drives functional loads counts as a shared buffer
     - closed: ``tests/test_holdfix_dev.py`` (a reorder with such a buffer on the hop,
       failing before the fix); the full-size rerun of the routed step is in
       ``runs/link_ctrl/README.md``
   * - R27
     - the partition's straight cuts were chosen by √(cells × bounding-box area) alone,
       which is nearly equal for every cut of a band of even density. One node of the
       full-size receive rising group held 5 chains, 266 cells below an SRAM row and 434
       above it, and the cut after one chain along x won, so two chains crossed the row
       where one would have done. The full-size stitch had 34 hops over 200 µm (10.4 mm,
       longest 603 µm), 28 of them on whole chains
     - minor
     - each side of a cut also pays about one chain's wire for every placement part that
       it reaches into, so that the odd share of two bands stays in one chain. The same
       start then gave 28 hops over 200 µm (9.4 mm) and 263.3 mm of estimated scan wire
       against 267.7 mm, with the same chains and latches; the longest hop grew to 811 µm
     - partly closed: ``tests/test_partition_long_hops.py`` (two chains crossed the row
       before the change, one after). A second attempt trades each run's stray pieces to
       a run of the same group that passes within reach (``tests/test_long_hops_*.py``),
       which took the full link controller's stitch to 16 hops over 200 µm and the crypto
       engine's to 1, and the report gives each its reason
       (``tests/test_long_hop_reasons.py``)
   * - R28
     - ``cells.delay`` was checked for one input and one output only, so an inverter was
       accepted. ``holdfix`` inserted it on short hops and wrote a map with parity 0 behind
       it (on the reduced block with a 0.15 ns margin, 34 inverters and 51 parity failures
       in ``verify``). ``holdfix`` did not check ``cells.lockup`` at all, and ``stitch``
       stopped with exit 1 on a lockup latch of the wrong kind
     - serious
     - both steps refuse, before they read the database, a delay cell whose output is not
       its input and a lockup cell that is not open while its enable is low or has no
       reset (exit 2)
     - closed: ``tests/test_spec_cell_refusals.py`` (written from the specification; 14
       of its 20 cases failed before the change)
   * - R29
     - the incremental global route after the stock repairs stops with GRT-0232 on any
       overflow. On freeze record 6 the full-size tool block's repair at global route
       added 561 and 482 buffers, and the route after it stopped on four gcells one track
       over capacity, although the full route had converged; the baseline's passed
     - serious
     - freeze record 7 ends the incremental routes after the repairs with congestion
       allowed, while the full route must still converge; the detailed router clears a
       single overflowed edge
     - closed: ``tests/test_flow_route_hook.py`` (every incremental route ends with
       congestion allowed, and a hook that renames the command on every sourcing is
       caught). On freeze record 8 the baseline and the tool's block both ran global
       route with these routes on 7 threads, with no overflow after their repairs
       (``runs/link_ctrl/README.md``)
   * - R30
     - the full block's pins were placed along every die edge, and 226 of its 602 pins
       stood in front of an SRAM, most of them on the top and bottom edges that the edge
       SRAM rows line. Their nets crossed the macros on the few Metal4 tracks left free
       (176 of 298 inputs reached their first cell over more than 100 µm). Routes round
       the lane pairs bent through the 100 µm channel between the SRAM columns. On
       record 6 the baseline's global route had 321 nets of up to 12 pins longer than
       twice their half-perimeter plus 200 µm, 190 diodes, and a repair that took
       1,547 s and ended at −0.094 ns. Its detailed route spent 43 minutes on its last 80
       violations, which lay at the SRAM corners in that channel
     - serious
     - freeze record 8 keeps pins off every stretch of the die edge that an SRAM faces,
       and 10 µm beyond, and widens the channel between the SRAM columns to 160 µm at the
       same core area
     - partly closed: ``tests/test_flow_pin_clearance.py`` (the hook on a small die, and
       three broken copies of it that the test catches). The record 8 baseline in
       ``runs/link_ctrl/README.md`` had 164 such nets, 56 diodes, a repair of 305 s that
       ended at +0.001 ns, and a first detailed route of 3,530 s against 6,012 s. Pins
       still crowd the die's left edge just beyond the 10 µm clearance, where the last
       overflows of its global route lay
   * - R31
     - on freeze record 8 the tool's block missed two functional rows: setup WNS at fast
       by 2 ps (+1.908 ns against +1.910 ns) and hold WNS at slow by 24 ps (+0.101 ns
       against +0.125 ns). Neither path holds a cell or a wire of the tool's. The
       unchanged input net from ``phy_rx_data[33]`` was routed with 44 fF where the
       baseline's had 24 fF. The stock hold repair buffered lane 2's receive statistics
       ``shadow[75]`` to ``shadow[79]`` in the baseline and only two of them in the tool's
       block, where sign-off reads ``shadow[75]`` 98 ps below the flow's placement
       estimate. The reruns take the baseline's tree and global route, so the noise does
       not hold the repair's variation
     - serious
     - none in the tool, which puts nothing on these paths. The fault is the flow's hold
       view at global route, which differs from sign-off's by more than the 0.05 ns
       margin on endpoints behind long clock nets (R20)
     - closed on record 9, whose hold margin of 0.10 ns met both rows (setup WNS at fast
       +1.920 against +1.905 ns, hold WNS at slow +0.220 against +0.203 ns). The paths were
       timed side by side on both record 8 blocks with sign-off's parasitics, the flow's
       placement estimate and a fresh global route (``runs/link_ctrl/README.md``, record 8
       section)
   * - R32
     - on freeze record 9 the tool's block missed setup WNS at slow by 69 ps (−1.380 ns
       against −1.311 ns) on lane 3's ``frame_seq[1]`` to ``u_rx_check.expected_seq[7]``,
       where the baseline reads −1.130 ns on the same family of paths. No tool cell lies on
       it, and the baseline has a scan-in stub on the same Q net. Every detailed placement
       after the tree and after each repair moved cells by up to 98 to 161 µm, and the
       gates that ``frame_seq[1]`` and ``frame_seq[2]`` drive went 91 and 110 µm further
       from them. In the baseline's global-route stage the repair ended at +0.002 ns and
       the stage, after its legalization, at −1.051 ns on this path, within 80 ps of
       sign-off. Two more repair rounds ended at −0.064 and −0.499 ns in their own view
       and at −1.29 and −2.41 ns once legalized
     - serious
     - the tree added 101,561 µm² in ``sg13g2_buf_16`` alone, because the flow gave the
       tree builder no buffer list. Freeze record 10 builds it from ``sg13g2_buf_2`` to
       ``sg13g2_buf_8``, which halved the tree's area and the legalization's moves
     - closed: on record 10 setup WNS at slow was −0.015 ns in the baseline and −0.047 ns
       in the tool's block, and on record 11 −0.105 and −0.152 ns against a limit of
       −0.199 ns (``runs/link_ctrl/README.md``, record 10 and 11 sections). The
       legalizations still move cells up to 162 µm
   * - R33
     - on freeze record 10 both blocks' worst hold path at both corners was the input port
       ``stat_addr[5]`` into ``stat_addr_q[5]``, at +0.015 ns (fast) in the baseline and
       −0.016 ns in the tool's block, which missed four hold rows by 1 to 17 ps. The
       global-route view read it at +0.18 ns. The register that times the port budgets,
       the one nearest the mean clock arrival, had been chosen when the repair after the
       tree read the SDC with no wires estimated, and sign-off chooses it on the routed
       tree. The global route also gave the input buffer 93 fF where the router left
       51 fF. Over the 1,424 port endpoints sign-off read up to 0.15 / 0.41 ns (fast /
       slow) less hold slack than the global-route view
     - serious
     - the repairs read the SDC after the wires are estimated, and the full block's
       registers with port paths under 0.35 ns of hold slack are repaired with 0.25 ns of
       hold uncertainty (freeze record 11). Given to every register that ports reach, the
       room loaded the statistics counters' carry chains and setup fell to −1.89 ns after
       the tree's repair, so it is limited to those paths
     - closed on record 11, the release run: hold WNS +0.200 / +0.044 ns in the tool's
       block against limits of +0.185 / +0.021 ns. The room also delays the other paths
       into such a register, and three delay cells on a replay buffer's output path set
       the tool's block's worst setup slack at slow (−0.152 ns, within the noise)

Second release
--------------

The plan for the crypto engine and the netlist drop was reviewed the same way before
either was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R34
     - survivors of a drop were matched by instance name. Synthesis numbers combinational
       instances, so after 128 added flops a gate name such as ``_41099_`` names another
       gate, and a 32-bit register that gains an enable changes its cell-type suffix
       (``$_DFF_PN0_`` to ``$_DFFE_PN0P_``) and counts as 32 removals and 32 insertions
     - serious
     - scan cells are matched by register name with the database's escapes and the
       cell-type suffix removed, one to one, and only they and the macros seed the drop's
       placement; every match that changed its suffix is listed in the report
     - closed for the stitch and the placement: ``tests/test_drop_matching.py`` (a
       register that gains an enable keeps its place, two cells of one register refused)
       and ``tests/test_drop_seed.py``. The full-size drop start matched 8,451 survivors,
       192 of them with a changed suffix (``runs/link_drop/README.md``)
   * - R35
     - changed hops were counted on the stitch, before the clock tree. The drop's tree is
       built again and ``holdfix`` reorders under the new arrivals (about a dozen reorders
       on the release run, each reversal of k cells changing k + 1 hops), so the figure
       described chains that are never delivered
     - serious
     - ``tools/drop_hops.py`` counts changed hops on the drop's final map against the
       previous final map and gives each one cause from the stitch's and ``holdfix``'s
       reports; ``holdfix --previous-map`` prefers, among moves of equal outcome, the one
       that breaks the fewest kept hops
     - closed for the method: ``tests/test_drop_hops.py`` and
       ``tests/test_drop_holdfix.py``. The full-size drop's run counted 1,168 changed hops
       on its final map (1,008 at stitch, 173 from holdfix reorders) against a bound of 664
   * - R36
     - the plan's bound, removals + 2 × insertions + 3 × the excess cells, counted each
       cell where runs cost one hop. With 64 removed and 128 inserted single registers it
       gives 320 where 130 changed hops suffice, so a result twice the optimum read as
       under the bound
     - minor
     - the bound is I + max(R, E, min(I, 1)), as the specification gives it
     - closed: ``tests/test_spec_drop.py`` and ``tests/test_drop_hops.py`` recompute it.
       The full-size drop's stitch changes 1,008 hops against a bound of 664 (known
       issues)
   * - R37
     - the crypto engine's key store (128 flops, 4.8% of its 2,692 scan flops) exceeds the
       2% exclusion share, and raising the one share for it would let a reset bypass drop
       a domain unseen (R5). If only the tool leaves the key out, the stock stitcher chains
       it and the baseline carries more cells and wire
     - serious
     - each configured exclusion states its exact count, is classified first and sits
       outside the share, and the flow holds the same cells back from ``scan_replace`` so
       that both stitchers leave them out
     - closed: ``tests/test_spec_exclusion_count.py`` (34 cases, 16 planted faults
       caught) and ``make ci-reset-bypass``, where scan_rst_n left free in the reduced
       crypto engine's shift constraints stops the stitch on ``async_not_held``
   * - R38
     - the drop needs the previous start and the previous tool run's final map, which are
       build products, and recording the drop's RTL as the link controller's next version
       would take the released RTL out of the checkout
     - serious
     - the released block and the drop are two frozen variants side by side
       (``blocks/link_ctrl`` and ``blocks/link_drop``, which holds only the modules it
       changes), and the drop's target builds the previous tool run before the drop's
     - partly closed: the drop's RTL, bench, flow and ``make drop`` (the previous start,
       the drop's seeded and fresh starts) are in, and ``make full BLOCK=link_drop``
       builds the previous start, then the previous tool run beside the drop's baseline
       and reruns, and the drop's tool run after it.
       It ran at full size on commits 24ea72b and 77ddc3a, with its reruns unfinished
       both times (``runs/link_drop/README.md``), and the drop is frozen as version 1.
       Version 2 was judged on every row on commit c87d724 (record 6) from stamped
       stages of a clone, with its reruns set to nice 0 by hand, so an unattended
       ``make full BLOCK=link_drop`` from a clean checkout is still to be run
   * - R39
     - rebalancing after a drop moved cells between chains one at a time and ordered
       each moved block afresh, so on the reduced drop 175 of 367 changed hops came from
       it, against a bound of 85 for the whole drop
     - serious
     - runs of cells move as one, keeping their inner hops, and each move is ranked by the
       changed hops it makes against the previous chains, so a run that rejoins its
       previous neighbours costs none
     - closed: ``tests/test_spec_drop_rebalance.py`` (a run moved whole for three
       changed hops, a rejoin for none). The reduced drop's stitch changes 149 hops and
       the full drop's 1,008 (``runs/link_drop/README.md``)
   * - R40
     - rebalancing made hops over 200 µm that it could avoid: over the present link
       controller's map the full drop made 7 (longest 941 µm), from a new cell left alone
       at a chain's head and from paths with a long step
     - minor
     - new cells out of reach of their group wait for the new cells near them, kept long
       hops no longer offset new ones, a nearby opened group replaces a path with a long
       step, and exchanges between chains mend the rest
     - partly closed: ``tests/test_spec_drop_rebalance.py`` (six cases). On the full
       drop's own start 3 such hops remain, against 12 before, and the changes have not
       been through a back end

Output ports in the routed step
-------------------------------

The change that lets ``holdfix --routed`` put delay cells ahead of output ports, where it
had stopped on them, was reviewed the same way. It came from the drop's routed block, on
which 13 ``phy_tx_data`` ports launched from the transmit tree failed shift hold against a
budget counted from a receive-tree register, and the stop left a hop under zero.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R41
     - with the cell between the port's net and the port, the net named after the port
       became an inner net, and the Verilog written from the block drove ``dout`` (or
       ``phy_tx_data[5]``) from both the old driver and the cell, which equivalence and
       the pattern check read
     - serious
     - the cell goes on the driver side: the driver moves to a new net into the cell, and
       the cell drives the port's own net, which keeps one driver
     - closed: ``tests/test_holdfix_ports.py`` (netlist connections and the written
       Verilog)
   * - R42
     - padding every port under the margin hides a slip of the tool's own timing: an
       earlier routed step stopped on 220 ports at down to −0.154 ns that sign-off timed at
       +0.03 to +0.04 ns, a fault since mended, and the changed step would have put about 3,600 µm²
       of cells ahead of them with every bar still met
     - serious
     - partly: ports are repaired only after routing, where the step's timing is
       extraction, every cell and port is in the report, and sign-off times the block
       afresh; no bound on the count of port cells
     - open: listed under the known issues
   * - R43
     - a port that four cells, a dont-touch net or a lack of free sites leaves under zero
       passed the routed step, and the miss showed only at sign-off
     - minor
     - every output port is timed again after the ECO route, and any under zero stops the
       step with its reason
     - closed: ``tests/test_holdfix_ports.py``
   * - R44
     - repaired after the tree, the wrong ports got cells: on the link controller's tool
       block 23 ports under the margin after the tree all signed off above it with no
       cell, and the 82 that sign-off put under it were all above it after the tree
     - minor
     - ports are repaired only in the routed step; after the tree a port under zero is
       listed and left to the stock repair, as before
     - closed: ``tests/test_holdfix_ports.py``
   * - R45
     - the cell is timed in shift mode only; at slow a dlygate4sd3 costs about 0.62 ns of
       setup for 0.23 ns of hold at fast, so a port with less functional setup slack (the
       crypto engine's ``host_ready`` has 0.64 ns) could fail setup after two cells
     - minor
     - none in the step: the port's functional setup is judged by sign-off. No port of the
       test blocks that the step repairs has less than 4.2 ns
     - open: listed under the known issues
   * - R46
     - the ports were chosen before the hops were repaired and only those were timed
       again, so a port whose driver's net a reorder or the ECO route changed was never
       checked
     - minor
     - every output port is timed again after the route (R43)
     - partly closed: ``tests/test_holdfix_ports.py`` times all ports at the end; no test
       moves a port's arrival by a reorder
