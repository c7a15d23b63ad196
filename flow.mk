# Block flows: start, baseline, seed reruns and judging (tools/flow.py)

BLOCK ?= link_ctrl
CFG ?= reduced
FLOW_CORES ?= 7
FLOW := python3 tools/flow.py --block $(BLOCK) --config $(CFG) --cores $(FLOW_CORES)
SEED_JUDGES = judge-seed2 judge-seed3 judge-seed4

.PHONY: start stitch baseline seeds judge-start judge-baseline judge-seeds tool patterns judge-tool bars full \
  full-baseline full-seeds full-tool drop $(SEED_JUDGES)

start:
	$(FLOW) start

stitch:
	$(FLOW) stitch

baseline:
	$(FLOW) baseline

seeds:
	$(FLOW) seeds

judge-start:
	$(FLOW) judge --variant start

judge-baseline:
	$(FLOW) judge --variant baseline

judge-seeds: $(SEED_JUDGES)

$(SEED_JUDGES): judge-seed%:
	$(FLOW) judge --variant baseline_seed$* --only timing

# The tool's run: stitch the start, then the same back end with the hold hooks. Each hook takes the
# map of the latest step that has written one: the stitch, then the hooks in the order of their ORFS
# steps. Files' dates do not decide it, because a stitch run again on the same start writes the same
# map later than the holdfix map that the stamped back end still holds.
TOOL_CONFIG = blocks/$(BLOCK)/dft/scan_$(CFG).toml
TOOL_DIR = build/$(BLOCK)/$(CFG)/tool
TOOL_MAP = $$(python3 tools/latest_map.py $(CURDIR)/$(TOOL_DIR))
tool: start
	mkdir -p $(TOOL_DIR)/stitch
	bin/ouidah-scan stitch --config $(TOOL_CONFIG) --db build/$(BLOCK)/$(CFG)/start/results/3_place.odb \
	  --out-db $(TOOL_DIR)/stitch/stitched.odb --out-dir $(TOOL_DIR)/stitch
	$(FLOW) backend --variant tool --odb $(TOOL_DIR)/stitch/stitched.odb \
	  --hold-command 'bin/ouidah-scan holdfix --config $(TOOL_CONFIG) --db $$DB --out-db $$OUT_DB --out-dir $$OUT_DIR --map "$(TOOL_MAP)"' \
	  --routed-command 'bin/ouidah-scan holdfix --routed --config $(TOOL_CONFIG) --db $$DB --out-db $$OUT_DB --out-dir $$OUT_DIR --map "$(TOOL_MAP)"'
	bin/ouidah-scan verify --config $(TOOL_CONFIG) --db $(TOOL_DIR)/results/6_final.odb --map "$(TOOL_MAP)" \
	  > $(TOOL_DIR)/verify.log 2>&1; status=$$?; cat $(TOOL_DIR)/verify.log; exit $$status

# Random cubes solved from the tool's map and shifted into the routed netlist
CUBES_full = 2000
CUBES_reduced = 200
CUBES ?= $(CUBES_$(CFG))
VIEWS_DIR = build/views/ihp-sg13g2
SRAMS = $$(sed -n 's/^LC_SRAMS ?= //p' blocks/$(BLOCK)/flow/config.mk)
patterns:
	python3 tools/check_patterns.py --odb $(TOOL_DIR)/results/6_final.odb --map "$(TOOL_MAP)" \
	  --decompressor blocks/$(BLOCK)/dft/$(CFG).json --top $(BLOCK) --cubes $(CUBES) --out $(TOOL_DIR)/patterns \
	  $$(for m in $(SRAMS); do echo --macro-liberty $(VIEWS_DIR)/$${m}_fast_1p32V_m55C.lib; done) \
	  > $(TOOL_DIR)/patterns.log 2>&1; status=$$?; tail -20 $(TOOL_DIR)/patterns.log; exit $$status

judge-tool:
	$(FLOW) judge --variant tool

# Bar table from the judged variants
bars:
	python3 tools/bars.py --block $(BLOCK) --config $(CFG) --markdown build/$(BLOCK)/$(CFG)/bars.md \
	  --json build/$(BLOCK)/$(CFG)/bars.json

# Everything from an empty build folder: the stock stitch first, then the baseline's back end, its
# three reruns and the tool's run side by side, each judged as soon as it is routed, then the bar table.
# The reruns wait for the baseline's tree and global route and copy them. Sign-off's timing group fails
# items outside the bar table, so the judging keeps going and the bar table decides.
full:
	$(MAKE) stitch CFG=full
	$(MAKE) -k -j 4 judge-start full-baseline full-seeds full-tool CFG=full; $(MAKE) bars CFG=full

full-baseline:
	$(FLOW) baseline
	$(FLOW) judge --variant baseline

# The reruns route at a lower priority (tools/flow.py), so that the baseline and the tool's run,
# which the longest judging waits for, are routed first.
full-seeds:
	$(FLOW) seeds
	$(MAKE) -k -j 3 judge-seeds

full-tool: tool
	$(MAKE) -k -j 2 judge-tool patterns

# Netlist drop (BLOCK=link_drop): the previous block's start, the drop's seeded start, a fresh placement of the
# drop on the same floorplan, and how far the survivors moved in each
PREVIOUS_BLOCK = $$(sed -n 's/^export DROP_PREVIOUS_BLOCK = //p' blocks/$(BLOCK)/flow/config.mk)
drop:
	python3 tools/flow.py start --block $(PREVIOUS_BLOCK) --config $(CFG) --cores $(FLOW_CORES)
	$(FLOW) fresh
	openroad -python -exit tools/drop_movement.py --previous build/$(PREVIOUS_BLOCK)/$(CFG)/start/results/3_place.odb \
	  --seeded build/$(BLOCK)/$(CFG)/start/results/3_place.odb --fresh build/$(BLOCK)/$(CFG)/fresh/results/3_place.odb \
	  --json build/$(BLOCK)/$(CFG)/movement.json
