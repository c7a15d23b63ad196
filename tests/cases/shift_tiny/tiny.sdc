# Shift test block constraints
if {![info exists sdc_mode]} { set sdc_mode func }
create_clock -name test_clk -period 20 [get_ports test_clk]

if {$sdc_mode == "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  # Scan enable deselects D in shift mode (next_state SCE*SCD + !SCE*D, checked
  # in tests/test_holdfix_dev.py), so hold to D is false. keep_d_hold leaves it
  # timed to test the stop on other endpoints.
  if {![info exists keep_d_hold]} {
    set_false_path -hold -to [get_pins u_core.*_reg/D]
  }
} else {
  create_clock -name clk_a -period 5 [get_ports clk_a]
  create_clock -name clk_b -period 5 [get_ports clk_b]
  set_clock_groups -asynchronous -group test_clk -group clk_a -group clk_b
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ports
set_input_delay 0.5 -clock test_clk [get_ports {si0 si1 din}]
set_output_delay 0.5 -clock test_clk [get_ports {so0 so1 dout}]

# A negative dout_min_delay asks for hold outside the block at dout (-1.0 is
# 1.0 ns), so that dout fails shift hold. Only the shift mode sets it.
if {[info exists dout_min_delay]} {
  set_output_delay -min $dout_min_delay -clock test_clk [get_ports dout]
}
