# Wide block constraints, shift and functional mode
if {![info exists ::sdc_mode]} {
  set ::sdc_mode func
}

if {$::sdc_mode == "shift"} {
  create_clock -name test_clk -period 20.0 [get_ports test_clk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  create_clock -name clk_core -period 5.0 [get_ports clk_core]
  create_clock -name clk_rx -period 6.0 [get_ports clk_rx]
  set_clock_groups -asynchronous -group clk_core -group clk_rx
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay 1.0 -clock clk_core [get_ports {din rst_n}]
  set_output_delay 1.0 -clock clk_core [get_ports dout]
}
