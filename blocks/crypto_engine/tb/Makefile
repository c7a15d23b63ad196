# Crypto engine testbench

CONFIG ?= full
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/crypto_engine_tb/$(CONFIG)
RTL ?= $(sort $(wildcard ../rtl/*.sv))
DFT ?= $(sort $(wildcard ../rtl/generated/$(CONFIG)/*.sv))
BENCH := cells.sv ce_gcm_model.sv ce_host_port.sv crypto_engine_tb.sv
DEFINES := $(if $(filter reduced,$(CONFIG)),-DCRYPTO_ENGINE_REDUCED)
TESTS ?= vectors random reset_core reset_host reset_core_mid reset_host_mid reset_first reset_read reset_done drift reset_tag_sweep
JOBS ?= 8

.PHONY: smoke build model clean

smoke: build
	@pass=0; fail=0; \
	for test in $(TESTS); do \
	  echo "== $(CONFIG) $$test"; \
	  start=$$(date +%s); \
	  $(BUILD)/Vcrypto_engine_tb +verilator+quiet +test=$$test $(PLUSARGS) > $(BUILD)/$$test.log 2>&1; \
	  grep -v "^- " $(BUILD)/$$test.log | tail -n 2; \
	  echo "   $$(($$(date +%s) - start)) s, log in $(BUILD)/$$test.log"; \
	  if [ "$$(grep -v "^- " $(BUILD)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

build: $(BUILD)/Vcrypto_engine_tb

$(BUILD)/Vcrypto_engine_tb: $(RTL) $(DFT) $(BENCH)
	@test -n "$(RTL)" || { echo "no crypto engine RTL in ../rtl"; exit 1; }
	@test -n "$(DFT)" || { echo "no decompressor RTL for $(CONFIG) in ../rtl/generated"; exit 1; }
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module crypto_engine_tb --Mdir $(BUILD) -o Vcrypto_engine_tb $(DEFINES) \
	  $(RTL) $(DFT) $(BENCH) > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; exit 1; }

# the reference model alone, against the published vectors
model: $(BUILD)/model/Vmodel_check
	$(BUILD)/model/Vmodel_check +verilator+quiet

$(BUILD)/model/Vmodel_check: ce_gcm_model.sv model_check.sv
	mkdir -p $(BUILD)/model
	verilator --binary -j $(JOBS) -Wno-fatal --top-module model_check --Mdir $(BUILD)/model -o Vmodel_check \
	  ce_gcm_model.sv model_check.sv > $(BUILD)/model/build.log 2>&1 || { tail -n 30 $(BUILD)/model/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
