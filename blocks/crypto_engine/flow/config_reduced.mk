# Crypto engine, reduced configuration

CE_CONFIG = reduced
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
