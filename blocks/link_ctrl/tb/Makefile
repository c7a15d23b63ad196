# Link controller testbench

CONFIG ?= full
VARIANT ?= release
ROOT := $(abspath ../../..)
RTL := $(sort $(wildcard ../rtl/*.sv))

# The drop's modules replace the released files of the same name.
ifeq ($(VARIANT),drop)
  DROP_RTL := $(sort $(wildcard ../../link_drop/rtl/*.sv))
  RTL := $(filter-out $(addprefix ../rtl/,$(notdir $(DROP_RTL))),$(RTL)) $(DROP_RTL)
  BUILD ?= $(ROOT)/build/link_ctrl_tb/$(CONFIG)_drop
  VARIANT_DEFINES := -DLINK_CTRL_DROP
else ifeq ($(VARIANT),release)
  BUILD ?= $(ROOT)/build/link_ctrl_tb/$(CONFIG)
else
  $(error VARIANT is release or drop, not $(VARIANT))
endif

DFT ?= $(sort $(wildcard ../rtl/generated/$(CONFIG)/*.sv))
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS := $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH := cells.sv lc_peer.sv link_ctrl_tb.sv
DEFINES := -DFUNCTIONAL $(if $(filter reduced,$(CONFIG)),-DLINK_CTRL_REDUCED) $(VARIANT_DEFINES)
TESTS ?= workload errors reset_core reset_tx reset_rx reset_core_mid reset_tx_mid reset_rx_mid drift \
         train_single_ts2 train_lost_ts2_far train_lost_ts2_near \
         reset_core_keeps_snapshot reset_tx_keeps_snapshot reset_rx_keeps_snapshot

.PHONY: smoke build clean

smoke: build
	@pass=0; fail=0; \
	for test in $(TESTS); do \
	  echo "== $(CONFIG) $(VARIANT) $$test"; \
	  $(BUILD)/Vlink_ctrl_tb +verilator+quiet +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  grep -v "^- " $(BUILD)/$$test.log | tail -n 2; \
	  if [ "$$(grep -v "^- " $(BUILD)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

build: $(BUILD)/Vlink_ctrl_tb

$(BUILD)/Vlink_ctrl_tb: $(RTL) $(DFT) $(BENCH)
	@test -n "$(DFT)" || { echo "no decompressor RTL for $(CONFIG) in ../rtl/generated"; exit 1; }
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module link_ctrl_tb --Mdir $(BUILD) -o Vlink_ctrl_tb $(DEFINES) \
	  $(MODELS) $(RTL) $(DFT) $(BENCH)

clean:
	rm -rf $(BUILD)
