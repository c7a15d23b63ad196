# Continuous integration: unit tests, the reduced block end to end, planted faults

CI_CORES ?= 12
# Two reduced blocks route at once in CI
CI_BLOCK_CORES ?= 7
CI_BLOCKS = link_ctrl crypto_engine
# frozen blocks, the drop among them
FROZEN_BLOCKS = $(CI_BLOCKS) link_drop
# a block's netlist drop, stitched over its reduced tool run
CI_DROP_link_ctrl = link_drop
REDUCED_TOOL = build/$(BLOCK)/reduced/tool

.PHONY: ci ci-freeze ci-unit ci-block ci-blocks ci-tool-checks ci-patterns ci-slack ci-logic ci-start ci-start-logic \
  ci-faults ci-constraints ci-reset-bypass ci-drop-start ci-drop ci-drop-stitch ci-drop-hops model

# The reduced block takes longest, so the unit tests, the start's checks and the planted faults run
# beside it at a lower priority. The faults wait for the reduced start, since the constraint fault is
# judged on it.
ci: ci-freeze
	$(MAKE) -j 6 ci-blocks ci-unit ci-start ci-faults ci-reset-bypass ci-drop-start

# frozen block sources and settings, against their recorded version
ci-freeze:
	for block in $(FROZEN_BLOCKS); do python3 tools/freeze.py check --block $$block || exit 1; done

# each block's reduced configuration end to end, side by side
ci-blocks:
	$(MAKE) -j 2 $(addprefix ci-block-,$(CI_BLOCKS))

ci-block-%:
	$(MAKE) ci-block BLOCK=$* CI_CORES=$(CI_BLOCK_CORES)

ci-unit:
	nice -n 10 python3 -m pytest -q -n 8 -p no:cacheprovider tests

# stitch, tree, holdfix, routing and verify, then 200 cubes, sign-off's slack check with shift hold,
# and its structure and crossing checks
ci-block:
	$(MAKE) tool CFG=reduced FLOW_CORES=$(CI_CORES)
	$(MAKE) -j 3 ci-tool-checks

ci-tool-checks: ci-patterns ci-slack ci-logic $(if $(CI_DROP_$(BLOCK)),ci-drop)

ci-patterns:
	$(MAKE) patterns CFG=reduced

ci-slack:
	signoff run signoff/$(BLOCK)_reduced.toml -D variant=tool -D scan=tool --only slack --out build/signoff/ci_$(BLOCK)_slack
	python3 tools/shift_hold.py build/signoff/ci_$(BLOCK)_slack/report.json

ci-logic:
	signoff run signoff/$(BLOCK)_reduced.toml -D variant=tool -D scan=tool --only structure,crossings \
	  --out build/signoff/ci_$(BLOCK)_logic

# the reduced start: its constraints and its structure and crossings
ci-start:
	$(MAKE) start CFG=reduced FLOW_CORES=$(CI_CORES)
	$(MAKE) -j 2 ci-constraints ci-start-logic

ci-start-logic:
	signoff run signoff/$(BLOCK)_reduced.toml -D variant=start -D stage=3_place -D scan=none \
	  --only structure,crossings --out build/signoff/ci_start_logic

ci-faults:
	$(MAKE) start CFG=reduced FLOW_CORES=$(CI_CORES)
	nice -n 10 python3 tools/faults.py run

model:
	$(MAKE) -C model

# the shift and functional constraints on the reduced start: sign-off's early checks and a stitch
ci-constraints:
	signoff run signoff/$(BLOCK)_reduced.toml --early build/$(BLOCK)/reduced/start/results/3_place.odb \
	  --out build/signoff/ci_early
	bin/ouidah-scan stitch --config blocks/$(BLOCK)/dft/scan_reduced.toml \
	  --db build/$(BLOCK)/reduced/start/results/3_place.odb \
	  --out-db build/ci_constraints/stitched.odb --out-dir build/ci_constraints

# A reset bypass left free in the crypto engine's shift constraints frees every flop's clear, and
# the stitch must stop on the excluded share although the key store's configured exclusion is over
# it.
RESET_BYPASS = build/ci_reset_bypass
ci-reset-bypass:
	$(MAKE) start BLOCK=crypto_engine CFG=reduced FLOW_CORES=$(CI_BLOCK_CORES)
	mkdir -p $(RESET_BYPASS)
	sed '/set_case_analysis 1 \[get_ports scan_rst_n\]/d' blocks/crypto_engine/sdc/crypto_engine.sdc \
	  > $(RESET_BYPASS)/free_reset.sdc
	test $$(diff blocks/crypto_engine/sdc/crypto_engine.sdc $(RESET_BYPASS)/free_reset.sdc | grep -c '^<') -eq 1
	sed 's|^file = .*|file = "$(RESET_BYPASS)/free_reset.sdc"|' blocks/crypto_engine/dft/scan_reduced.toml \
	  > $(RESET_BYPASS)/scan_reduced.toml
	bin/ouidah-scan stitch --config $(RESET_BYPASS)/scan_reduced.toml \
	  --db build/crypto_engine/reduced/start/results/3_place.odb \
	  --out-db $(RESET_BYPASS)/stitched.odb --out-dir $(RESET_BYPASS) > $(RESET_BYPASS)/stitch.log 2>&1; \
	  status=$$?; tail -3 $(RESET_BYPASS)/stitch.log; test $$status -eq 1
	grep -q "reason async_not_held leaves out" $(RESET_BYPASS)/stitch.log
	test ! -e $(RESET_BYPASS)/stitched.odb
	echo "ci: reset bypass stopped on the share"

# The link controller's netlist drop, placed while the reduced block is routed, then stitched over that
# block's final map beside its checks. The specification bounds the changed hops from below only, so the
# check is that each has its cause and that the count is not under the bound.
CI_DROP = build/ci_drop
CI_DROP_MAP ?= $(CI_DROP)/stitch.map.csv
ci-drop-start:
	$(MAKE) start CFG=reduced FLOW_CORES=$(CI_CORES)
	$(MAKE) start BLOCK=$(CI_DROP_link_ctrl) CFG=reduced FLOW_CORES=$(CI_BLOCK_CORES)

ci-drop:
	$(MAKE) ci-drop-stitch BLOCK=$(CI_DROP_$(BLOCK)) CFG=reduced
	$(MAKE) ci-drop-hops BLOCK=$(CI_DROP_$(BLOCK)) CFG=reduced

ci-drop-stitch:
	$(MAKE) start CFG=reduced FLOW_CORES=$(CI_BLOCK_CORES)
	$(NEED_PREVIOUS_MAP)
	rm -rf $(CI_DROP)
	mkdir -p $(CI_DROP)
	bin/ouidah-scan stitch --config $(TOOL_CONFIG) --db build/$(BLOCK)/reduced/start/results/3_place.odb \
	  --out-db $(CI_DROP)/stitched.odb --out-dir $(CI_DROP) --previous-map $(PREVIOUS_MAP)
	bin/ouidah-scan verify --config $(TOOL_CONFIG) --db $(CI_DROP)/stitched.odb --map $(CI_DROP)/stitch.map.csv \
	  > $(CI_DROP)/verify.log 2>&1; status=$$?; tail -2 $(CI_DROP)/verify.log; exit $$status

ci-drop-hops:
	rm -f $(CI_DROP)/drop_hops.json
	python3 tools/drop_hops.py --previous-map $(PREVIOUS_MAP) --map $(CI_DROP_MAP) \
	  --stitch-report $(CI_DROP)/stitch.report.json --out $(CI_DROP)/drop_hops.json
	python3 tools/drop_bound.py $(CI_DROP)/drop_hops.json
