# Link controller netlist drop, full size, as built by tools/flow.py

# The drop keeps the link controller's limits, scan checks and crossings, and the scan file goes ahead of
# the common one, so that its scan_out crossing is matched first
include = ["signoff/link_ctrl.limits.toml", "signoff/link_ctrl.scan_$scan.toml", "signoff/link_ctrl.common.toml"]
name = "link_drop-$variant"
design = "blocks/link_drop/design.json"

[vars]
variant = "baseline"
# Scan as stitched: stock (the baseline and its reruns), tool, or none for the start
scan = "stock"
# Judge the start, which has no routed database, with -D stage=3_place
stage = "6_final"
# Top pointer bit of a data FIFO of depth 8
fifo_top = "3"

[files]
synth = "build/link_drop/full/start/results/1_2_yosys.v"
odb = "build/link_drop/full/$variant/results/$stage.odb"
gds = "build/link_drop/full/$variant/results/$stage.gds"
