# Crypto engine timing constraints

# Mode: func (default) or shift, from ::sdc_mode, then SDC_MODE, then SIGNOFF_MODE
if {[info exists ::sdc_mode]} {
  set ce_mode $::sdc_mode
} elseif {[info exists ::env(SDC_MODE)]} {
  set ce_mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ce_mode $::env(SIGNOFF_MODE)
} else {
  set ce_mode func
}
if {$ce_mode ni {func shift}} {
  error "crypto_engine.sdc: mode '$ce_mode' is neither func nor shift"
}

# Port budgets count from the mean clock arrival where the sign-off procedures are installed.
# A plain OpenROAD or ORFS session falls back to the ideal clock.
set signoff_sdc ""
if {[set signoff_command [lindex [auto_execok signoff] 0]] ne ""} {
  while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
  }
  set signoff_sdc [file join [file dirname [file dirname [file normalize $signoff_command]]] sdc.tcl]
}
if {[file exists $signoff_sdc]} {
  source $signoff_sdc
} elseif {[info commands at_mean_arrival] eq ""} {
  proc at_mean_arrival {clock} { return [list -clock $clock] }
}

# Periods in ns; clk_period is the core clock, which the flow also reads for ABC
set clk_period 6.6
set host_period 10.0
set test_period 20.0

# Design rules and derates
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

set host_inputs [get_ports {host_req host_we host_addr* host_wdata*}]

if {$ce_mode eq "func"} {

  # Clocks
  create_clock -name core_clk -period $clk_period [get_ports core_clk]
  create_clock -name host_clk -period $host_period [get_ports host_clk]
  create_clock -name test_clk -period $test_period [get_ports test_clk]
  set_clock_uncertainty -setup 0.2 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]

  # Test controls at their functional values: the clock muxes pass the functional clocks, and
  # scan enable and the clock gates' test enables are off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # test_clk and the functional clocks take turns at every clock mux, chosen by test_mode. The
  # decompressor ring on test_clk feeds the chain heads and the tails feed the compactor only in
  # shift mode.
  set_clock_groups -logically_exclusive -name test_or_functional \
    -group [get_clocks test_clk] -group [get_clocks {core_clk host_clk}]

  # Disable the test_clk leg of the clock muxes as well, for the multiple-clock check of
  # check_setup, which ignores case analysis
  set_disable_timing -from A1 -to X [get_cells u_clkmux_*]

  # Host interface, launched and captured on the rising edge of host_clk
  set outside [at_mean_arrival host_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $host_period}] $host_inputs
  set_input_delay {*}$outside -min 0.1 $host_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $host_period}] [get_ports host_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports host_ready]

  # Read data and the interrupt leave on the falling edge and are taken at the next rising edge,
  # half a period later
  set_output_delay {*}$outside -max [expr {0.2 * $host_period}] [get_ports {host_rdata* irq}]
  set_output_delay {*}$outside -min 0.0 [get_ports {host_rdata* irq}]

  # Scan channels, idle in this mode
  set outside [at_mean_arrival test_clk]
  set_input_delay {*}$outside -max [expr {0.4 * $test_period}] [get_ports scan_in*]
  set_input_delay {*}$outside -min 0.1 [get_ports scan_in*]
  set_output_delay {*}$outside -max [expr {0.4 * $test_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

  # Domain resets assert asynchronously and are released by each domain's own synchronizer, and the
  # entropy bit is sampled by its own two-flop synchronizer. Bound each port to one period of its
  # domain and drop the hold and removal checks. The test reset clears the decompressor ring the
  # same way; test_mode keeps it from the domains.
  foreach {port clock period} [list core_rst_n core_clk $clk_period host_rst_n host_clk $host_period \
                                   entropy_in host_clk $host_period scan_rst_n test_clk $clk_period] {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
    set_max_delay $period -from [get_ports $port] -ignore_clock_latency
    set_false_path -hold -from [get_ports $port]
  }

  # Crossings between core and host: Gray pointers, FIFO slots written before the synchronized
  # pointer shows them, two-flop synchronizers, and the quasi-static key, IV, length and tag
  # registers, which are written only while the other side does not read them. Bound each path to
  # the faster clock's period, so that Gray bits and slot data stay within one read cycle, and drop
  # the hold check.
  foreach {from to} {core_clk host_clk host_clk core_clk} {
    set_max_delay [expr {min($clk_period, $host_period)}] -from [get_clocks $from] -to [get_clocks $to] \
      -ignore_clock_latency
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }

} else {

  # Shift: test_clk through every clock mux, so every tree is a branch of test_clk. The
  # functional clocks are created on their ports only so that no port is left unconstrained,
  # and their mux legs are disabled, so they clock nothing.
  create_clock -name test_clk -period $test_period [get_ports test_clk]
  create_clock -name core_clk -period $clk_period [get_ports core_clk]
  create_clock -name host_clk -period $host_period [get_ports host_clk]
  set_clock_uncertainty -setup 0.2 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]

  # Test mode selects test_clk and takes every domain reset from scan_rst_n, which is held
  # inactive. Scan enable selects SI at every scan flop and opens every clock gate.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_rst_n]

  # The tester holds the entropy bit at 0 while it shifts. The bit is asynchronous to every
  # clock, and its two sampling flops are kit flops outside the chains.
  set_case_analysis 0 [get_ports entropy_in]

  # Disable the functional leg of the clock muxes for the multiple-clock check of check_setup
  set_disable_timing -from A0 -to X [get_cells u_clkmux_*]

  # Every data port on test_clk, as the tester drives it in test mode
  set outside [at_mean_arrival test_clk]
  set test_inputs [get_ports {scan_in* core_rst_n host_rst_n host_req host_we host_addr* host_wdata*}]
  set test_outputs [get_ports {scan_out* host_ready host_rdata* irq}]
  set_input_delay {*}$outside -max [expr {0.4 * $test_period}] $test_inputs
  set_input_delay {*}$outside -min 0.1 $test_inputs
  set_output_delay {*}$outside -max [expr {0.4 * $test_period}] $test_outputs
  set_output_delay {*}$outside -min 0.0 $test_outputs

  # Data pins of the scan flops. In shift mode they are timed against test_clk, but scan enable
  # deselects D: the scan flop's Liberty next_state is "(SCE*SCD)+(SCE'*D)", so with SCE = 1 the
  # flop takes SCD whatever D does. This covers the functional crossing endpoints (synchronizer
  # first stages, FIFO read registers), whose D hold would otherwise fail across the trees.
  # SCD, latch D and the decompressor ring stay timed. Before scan_replace there are no scan
  # flops, so an RTL-level read skips this.
  set scan_d [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*"] \
                -filter "lib_pin_name == D"]
  if {[llength $scan_d] > 0} {
    set_false_path -to $scan_d
  }

}
