ouidah-scan internals
=====================

The tool is split so that every decision can be tested without OpenROAD. The OpenROAD
side (``ouidah_scan/odb_io.py``, ``ouidah_scan/timing.py``) reads the database into a
**snapshot**, and applies a finished **plan** to it. Everything between them is pure
Python on the classes of ``ouidah_scan/model.py``, and reads and writes the formats of
the specification. Lengths are in micrometres and times in nanoseconds throughout.

Snapshot
--------

A snapshot is the tool's view of one placed database in shift mode. It is written as
JSON (``Design.to_json`` and ``Design.from_json``) so that test cases in
``tests/cases/`` can hold one.

.. code-block:: json

   {
     "design": "top",
     "chains": 2,
     "die": [0, 0, 400, 300],
     "obstacles": [{"kind": "macro", "name": "u_ram0", "box": [100, 100, 200, 250]},
                   {"kind": "blockage", "name": "blockage_0", "box": [300, 0, 340, 60]}],
     "heads": [{"index": 0, "pin": "u_scan_ports.scan_head_0/X", "net": "head0",
                "x": 0.0, "y": 10.0}],
     "tails": [{"index": 0, "pin": "u_scan_ports.scan_tail_0/A", "x": 399.0, "y": 10.0}],
     "decompressor_clock": "test_clk",
     "cells": [{"name": "u_a.q_reg[0]", "master": "sg13g2_sdfrbpq_1",
                "x": 12.5, "y": 40.3, "scan": true,
                "pins": {"si": "SCD", "se": "SCE", "q": "Q", "qn": null, "clock": "CLK"},
                "clock_net": "clknet_3_1_core_clk", "tree": "core_clk_root",
                "edge": "rise", "clock_arrival": null,
                "q_net": "u_a.q[0]", "q_setup_slack": 0.8,
                "dont_touch": false, "dont_touch_net": false, "async_held": true,
                "d_driver": null, "d_constant": false, "segment": null,
                "segment_position": null}]
   }

The snapshot lists every sequential standard cell and holds facts, never decisions.
``scan`` is true when the master has a ``test_cell``; ``pins`` is then filled from it.
``x`` and ``y`` are the scan output pin's location (the cell's centre where pins are not
known). ``tree`` and ``edge`` are ``null`` when no test clock reaches the clock pin in
shift mode. ``clock_arrival`` is the shift-mode clock arrival at the clock pin at the
fast corner, or ``null`` before the clock tree. ``async_held`` is false when an
asynchronous set or reset pin is not held inactive in shift mode. ``d_driver`` names the
sequential cell that drives the D pin through buffers only, or is ``null``, and
``d_constant`` is true when a tie cell drives it through buffers only.
``segment`` names a run fixed by the configuration, with ``segment_position`` 0, 1, ...
in shift order. ``membership.classify`` turns these facts into members, synchronizer
segments and exclusions.

Plan
----

A plan is the list of chains, each with its elements in shift order, plus the new cells
that it needs. Elements are ``Element(kind, name, in_pin, out_pin)`` with ``kind`` one of
``cell``, ``lockup``, ``head``, ``tail``, ``delay``. A ``tail`` element is a tail latch, named
and connected as a lockup latch. New cells carry their master, location, the
clock net of a latch, and the net that a tie drives.

Python interface
----------------

The unit tests use these names. Each function raises ``ouidah_scan.errors.InputError``
for refused input and ``ouidah_scan.errors.StepError`` for a stop, each with the one-line
message of the specification.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - name
     - contract
   * - ``config.load(path) -> Config``
     - reads and checks a block configuration; unknown keys are refused
   * - ``liberty.read_scan_masters(paths) -> dict``
     - master name to ``ScanPins(si, se, q, qn, clock)`` from ``test_cell`` data, for
       every sequential master that has one; ``liberty.read_sequential(paths)`` gives
       every sequential master with its clock, asynchronous and data pins
   * - ``model.Design.from_json(text)``, ``Design.to_json()``
     - the snapshot
   * - ``rules.hop_rule(launch, capture) -> str``
     - ``plain``, ``lockup`` or ``forbidden`` for two cells (objects with ``tree`` and
       ``edge``)
   * - ``rules.needs_head_latch(first) -> bool``
     - true for a rise cell
   * - ``rules.value_cycle(position, head_edge, shift_cycles) -> int``
     - the shift cycle whose head value the cell at ``position`` holds
   * - ``membership.classify(design, config) -> (members, exclusions)``
     - members in name order; exclusions as ``Exclusion(instance, master, reason,
       detail)``; raises ``StepError`` when one reason exceeds the configured share
   * - ``partition.chain_lengths(count, chains) -> list``
     - the length of each chain, ⌈F/N⌉ for the first F mod N
   * - ``partition.group_chains(members, chains) -> list``
     - for each chain, its groups as ``(edge, tree, count)`` in shift order
   * - ``plan.build(design, config) -> Plan``
     - the whole stitch plan; ``plan.check(plan, design)`` raises ``StepError`` on any
       rule break, a length spread over one, a missing or repeated member
   * - ``writers.canonical_text(plan)``, ``writers.checksum(plan)``
     - the scan checksum of the specification
   * - ``writers.write_map(plan, path, step)``, ``writers.read_map(path)``
     - the map; ``read_map`` returns rows and the header fields and refuses a malformed
       file
   * - ``writers.write_scandef(plan, path, step, design_name)``
     - the SCANDEF
   * - ``writers.write_changes(edits, path, step, input_sha256, checksum)``
     - the change list from a list of edits
   * - ``drop.lower_bound(removal_runs, insertions, survivors, targets) -> int``
     - the netlist-drop bound of the specification
   * - ``drop.rebalance(previous, design, config, taken=(), log=None) -> (Plan, changed_hops)``
     - the netlist-drop step

Decompressor description
------------------------

One JSON file describes a decompressor and its compactor
(``blocks/BLOCK/dft/NAME.json``). ``tools/gen_decompressor.py`` writes the RTL from it and
``tools/patterns.py`` reads it.

.. code-block:: json

   {
     "name": "link_ctrl_reduced",
     "channels": 2,
     "chains": 8,
     "ring": {"length": 16, "taps": [[3, 9], [12, 5]]},
     "injectors": [[0, 2], [1, 10]],
     "phase_shifter": [[0, 5, 11], [1, 6, 14]],
     "init_cycles": 8,
     "compactor": [[0, 2, 4, 6], [1, 3, 5, 7]]
   }

The ring generator has ``length`` stages. In each test clock cycle stage ``j`` takes
stage ``j - 1`` (stage 0 takes the last stage), XORed with every stage ``f`` of a tap
``[f, j]`` and every channel ``c`` of an injector ``[c, j]``. All stages start at 0. The
phase shifter gives chain ``k``'s head value as the XOR of the stages in its list.
Compactor output ``o`` is the XOR of the tails of the chains in its list.
``ring.polynomial`` states the characteristic polynomial that the ring realizes, and
``generated_by`` names the script that designed the file.

The channel bits of cycle t are sampled on rising test clock edge t, and the head value
of cycle t is the phase shifter's output after that edge's ring update. With that
convention a rise-headed chain holds the head value of cycle S - 2 - i at position i,
and a fall-headed chain that of cycle S - 1 - i, as the specification states. The
pattern checker shifts S = L + d + 1 cycles, where L is the longest chain and d the
initialization cycles, so every position holds a value from cycle d or later.
