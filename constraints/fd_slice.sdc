# SIGNOFF_MODE selects func, shift or capture, from the environment or a Tcl
# variable. Times are in ps and loads in fF.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture}} {
  error "fd_slice.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "func"} {
  set period 833
} else {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# test controls
# scan_mode is static in every mode: low in func, high in shift and capture.
# scan_en is held low in func and capture, and is timed as an input in shift,
# from the port to every SE pin and clock gate test enable it drives.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_mode]
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
if {![info exists ::env(SDC_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# port budgets
set engine_inputs [get_ports eng_credit*]
set engine_outputs [get_ports {eng_valid* eng_data*}]
set boundary_inputs [get_ports {xbar_wake xbar_valid* xbar_data* chunk_valid chunk_data* split_credit cfg_* core_rst_n scan_mode scan_en scan_in*}]
set boundary_outputs [get_ports {xbar_credit* chunk_credit split_valid split_data* stat_* scan_out*}]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max [expr {$period / 2.0}] $boundary_inputs
  set_output_delay {*}$outside -max [expr {$period / 2.0}] $boundary_outputs
  set_input_delay {*}$outside -max 480 $engine_inputs
  set_output_delay {*}$outside -max 480 $engine_outputs
} else {
  set_input_delay {*}$outside -max 3000 [concat $boundary_inputs $engine_inputs]
  set_output_delay {*}$outside -max 3000 [concat $boundary_outputs $engine_outputs]
}
set_input_delay {*}$outside -min 0 [concat $boundary_inputs $engine_inputs]
set_output_delay {*}$outside -min 0 [concat $boundary_outputs $engine_outputs]
