# Crypto engine, reduced configuration, as built by tools/flow.py

# The scan file goes ahead of the common one, so that its scan_out crossing is matched first
include = ["signoff/crypto_engine_reduced.limits.toml", "signoff/crypto_engine.scan_$scan.toml", "signoff/crypto_engine.common.toml"]
name = "crypto_engine_reduced-$variant"
design = "blocks/crypto_engine/design_reduced.json"

[vars]
variant = "baseline"
# Scan as stitched: stock (the baseline and its reruns), tool, or none for the start
scan = "stock"
# Judge the start, which has no routed database, with -D stage=3_place
stage = "6_final"
# Top pointer bit of a block FIFO of depth 2
fifo_top = "1"

[files]
synth = "build/crypto_engine/reduced/start/results/1_2_yosys.v"
odb = "build/crypto_engine/reduced/$variant/results/$stage.odb"
gds = "build/crypto_engine/reduced/$variant/results/$stage.gds"
