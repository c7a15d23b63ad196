# Block flows: start, baseline, seed reruns and judging (tools/flow.py)

BLOCK ?= link_ctrl
CFG ?= reduced
FLOW_CORES ?= 7
FLOW := python3 tools/flow.py --block $(BLOCK) --config $(CFG) --cores $(FLOW_CORES)
SEED_JUDGES = judge-seed2 judge-seed3 judge-seed4

# A netlist drop (BLOCK=link_drop) names the block that it replaces, and keeps that block's top module,
# decompressor and SRAMs
PREVIOUS_BLOCK := $(shell sed -n 's/^export DROP_PREVIOUS_BLOCK = //p' blocks/$(BLOCK)/flow/config.mk 2>/dev/null)
BASE_BLOCK = $(or $(PREVIOUS_BLOCK),$(BLOCK))

.PHONY: start stitch baseline seeds judge-start judge-baseline judge-seeds tool patterns judge-tool bars full \
  full-baseline full-seeds full-tool tool-after-previous drop fresh-stitch drop-hops full-drop $(SEED_JUDGES)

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
# map of the latest step before it that has written one: the stitch, then the hooks in the order of
# their ORFS steps. Files' dates do not decide it, because a stitch run again on the same start writes
# the same map later than the holdfix map that the stamped back end still holds. The hooks are keyed
# by the block configuration's content, which their commands name only by path.
TOOL_CONFIG = blocks/$(BLOCK)/dft/scan_$(CFG).toml
TOOL_DIR = build/$(BLOCK)/$(CFG)/tool
TOOL_MAP = $$(python3 tools/latest_map.py $(CURDIR)/$(TOOL_DIR))
HOOK_MAP = $$(python3 tools/latest_map.py $(CURDIR)/$(TOOL_DIR) --before "$$OUT_DIR")

# A drop's stitch and both holdfix steps keep the order of the previous block's final map, which is that of
# its tool run unless PREVIOUS_MAP names another. The map is keyed by content in the hook stamps.
PREVIOUS_MAP ?= $(if $(PREVIOUS_BLOCK),$(shell python3 tools/latest_map.py build/$(PREVIOUS_BLOCK)/$(CFG)/tool 2>/dev/null))
PREVIOUS_OPTION = $(if $(PREVIOUS_MAP), --previous-map $(PREVIOUS_MAP))
NEED_PREVIOUS_MAP = $(if $(PREVIOUS_BLOCK),test -f "$(PREVIOUS_MAP)" || \
  { echo "$@: no previous map; run make tool BLOCK=$(PREVIOUS_BLOCK) CFG=$(CFG) first"; exit 1; })
tool: start
	$(NEED_PREVIOUS_MAP)
	mkdir -p $(TOOL_DIR)/stitch
	bin/ouidah-scan stitch --config $(TOOL_CONFIG) --db build/$(BLOCK)/$(CFG)/start/results/3_place.odb \
	  --out-db $(TOOL_DIR)/stitch/stitched.odb --out-dir $(TOOL_DIR)/stitch$(PREVIOUS_OPTION)
	$(FLOW) backend --variant tool --odb $(TOOL_DIR)/stitch/stitched.odb --hook-file $(TOOL_CONFIG)$(if $(PREVIOUS_MAP), --hook-file $(PREVIOUS_MAP)) \
	  --hold-command 'bin/ouidah-scan holdfix --config $(TOOL_CONFIG) --db $$DB --out-db $$OUT_DB --out-dir $$OUT_DIR --map "$(HOOK_MAP)"$(PREVIOUS_OPTION)' \
	  --routed-command 'bin/ouidah-scan holdfix --routed --config $(TOOL_CONFIG) --db $$DB --out-db $$OUT_DB --out-dir $$OUT_DIR --map "$(HOOK_MAP)"$(PREVIOUS_OPTION)'
	bin/ouidah-scan verify --config $(TOOL_CONFIG) --db $(TOOL_DIR)/results/6_final.odb --map "$(TOOL_MAP)" \
	  > $(TOOL_DIR)/verify.log 2>&1; status=$$?; cat $(TOOL_DIR)/verify.log; exit $$status

# Random cubes solved from the tool's map and shifted into the routed netlist
CUBES_full = 2000
CUBES_reduced = 200
CUBES ?= $(CUBES_$(CFG))
VIEWS_DIR = build/views/ihp-sg13g2
SRAMS = $$(sed -n 's/^LC_SRAMS ?= //p' blocks/$(BASE_BLOCK)/flow/config.mk)
patterns:
	python3 tools/check_patterns.py --odb $(TOOL_DIR)/results/6_final.odb --map "$(TOOL_MAP)" \
	  --decompressor blocks/$(BASE_BLOCK)/dft/$(CFG).json --top $(BASE_BLOCK) --cubes $(CUBES) --out $(TOOL_DIR)/patterns \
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
# A drop first builds the previous block's start, from which its own start is placed. The previous
# block's tool run, whose final map the drop keeps, then routes beside the drop's baseline and reruns,
# and the drop adds a fresh stitch of its start and the changed hops. FULL_CFG=reduced runs the same
# steps on the reduced block.
FULL_CFG ?= full
FULL_JOBS = $(if $(PREVIOUS_BLOCK),6,4)
FULL_DROP = $(if $(PREVIOUS_BLOCK), fresh-stitch full-drop)
full:
	$(if $(PREVIOUS_BLOCK),python3 tools/flow.py start --block $(PREVIOUS_BLOCK) --config $(FULL_CFG) --cores $(FLOW_CORES))
	$(MAKE) stitch CFG=$(FULL_CFG)
	$(MAKE) -k -j $(FULL_JOBS) judge-start full-baseline full-seeds full-tool$(FULL_DROP) CFG=$(FULL_CFG); $(MAKE) bars CFG=$(FULL_CFG)

full-baseline:
	$(FLOW) baseline
	$(FLOW) judge --variant baseline

# The reruns route at a lower priority (tools/flow.py), so that the baseline and the tool's run,
# which the longest judging waits for, are routed first.
full-seeds:
	$(FLOW) seeds
	$(MAKE) -k -j 3 judge-seeds

# A drop's tool run waits for the previous block's, and runs in a make of its own, which reads the
# previous final map once it exists.
TOOL_RUN = $(if $(PREVIOUS_BLOCK),tool-after-previous,tool)
tool-after-previous:
	$(MAKE) tool BLOCK=$(PREVIOUS_BLOCK) CFG=$(CFG)
	$(MAKE) tool CFG=$(CFG)

full-tool: $(TOOL_RUN)
	$(MAKE) -k -j 2 judge-tool patterns

full-drop: $(TOOL_RUN) fresh-stitch
	$(MAKE) drop-hops

# Netlist drop (BLOCK=link_drop): the previous block's start, the drop's seeded start, a fresh placement of the
# drop on the same floorplan, and how far the survivors moved in each
drop:
	python3 tools/flow.py start --block $(PREVIOUS_BLOCK) --config $(CFG) --cores $(FLOW_CORES)
	$(FLOW) fresh
	openroad -python -exit tools/drop_movement.py --previous build/$(PREVIOUS_BLOCK)/$(CFG)/start/results/3_place.odb \
	  --seeded build/$(BLOCK)/$(CFG)/start/results/3_place.odb --fresh build/$(BLOCK)/$(CFG)/fresh/results/3_place.odb \
	  --json build/$(BLOCK)/$(CFG)/movement.json

# The same drop start stitched without the previous map, for comparison
FRESH_DIR = build/$(BLOCK)/$(CFG)/fresh_stitch
fresh-stitch: start
	mkdir -p $(FRESH_DIR)
	bin/ouidah-scan stitch --config $(TOOL_CONFIG) --db build/$(BLOCK)/$(CFG)/start/results/3_place.odb \
	  --out-db $(FRESH_DIR)/stitched.odb --out-dir $(FRESH_DIR) > $(FRESH_DIR)/stitch.log 2>&1; \
	  status=$$?; tail -4 $(FRESH_DIR)/stitch.log; exit $$status

# Changed hops of the drop's final map against the previous final map, each with its cause. Every holdfix
# step that wrote a map is given, so a routed step that stopped leaves the final map at holdfix's.
DROP_HOPS = build/$(BLOCK)/$(CFG)/drop_hops
drop-hops:
	$(NEED_PREVIOUS_MAP)
	python3 tools/drop_hops.py --previous-map $(PREVIOUS_MAP) --map $$(python3 tools/latest_map.py $(TOOL_DIR)) \
	  --stitch-report $(TOOL_DIR)/stitch/stitch.report.json \
	  $$(for report in $(TOOL_DIR)/hooks/*/*.report.json; do \
	       test -f $${report%.report.json}.map.csv && echo --holdfix-report $$report; done) \
	  --fresh-map $(FRESH_DIR)/stitch.map.csv --out $(DROP_HOPS).json > $(DROP_HOPS).log 2>&1; \
	  status=$$?; cat $(DROP_HOPS).log; exit $$status
