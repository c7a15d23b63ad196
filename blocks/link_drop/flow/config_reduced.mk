# Link controller netlist drop, reduced configuration

DROP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DROP_FLOW_DIR)/../../link_ctrl/flow/config_reduced.mk
include $(DROP_FLOW_DIR)/config.mk
