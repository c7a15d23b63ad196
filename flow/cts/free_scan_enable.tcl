# Functional timing with scan enable free

# The SDC's functional mode holds scan_en at 0. The back end leaves it free, so that shift paths get
# hold repair along with the functional ones.
unset_case_analysis [get_ports $::env(BLOCK_SCAN_ENABLE_PORT)]

# With scan enable free, the decompressor (test_clk) appears to feed the chain heads on functional
# clocks, and the chain tails to feed the compactor and scan_out. In the functional mode test_clk
# clocks only the decompressor, and these hops exist only in shift mode, where every tree hangs off
# test_clk. Time test_clk apart from the functional clocks.
set_clock_groups -asynchronous -name test_apart \
  -group [get_clocks $::env(BLOCK_TEST_CLOCK)] \
  -group [get_clocks $::env(BLOCK_FUNCTIONAL_CLOCKS)]
