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
  error "fd_top.sdc: unknown mode $mode"
}

# core_clk, 10 ns in shift and capture
if {$mode eq "func"} {
  set period 833
} else {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]

# apb_clk, func only
# The port clock reaches the APB registers through the test clock mux, and
# OpenSTA counts core_clk there too in spite of case analysis. apb_clk is
# therefore a generated clock on the mux output, which stops core_clk. The
# mux cell is named by synthesis, so it is found from the clock pin of the
# APB reset synchronizer, through any clock buffers. In shift and capture the
# mux gives the APB domain core_clk.
if {$mode eq "func"} {
  create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
  set pin [get_pins u_clock_reset.u_apb_reset_sync.stage1_reg/CLK]
  while {1} {
    set mux_output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $mux_output]
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      break
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  create_generated_clock -name apb_clk -combinational -source [get_ports apb_pclk] -master_clock apb_pclk $mux_output
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
if {![info exists ::env(SDC_TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The slices' timing models carry no slew limit at their pins and take every
# setup and hold value at zero input slew, so the cells' 320 ps limit is set
# on every pin. The chunk words of slices 0 and 2 reached their pins at 800 ps,
# which cost 123 ps inside the slice that the top's timing did not see.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# update, engine and control ports on core_clk
set update_inputs [get_ports {upd_valid* upd_data*}]
set update_outputs [get_ports upd_ready*]
set engine_inputs [get_ports eng_credit*]
set engine_outputs [get_ports {eng_valid* eng_data*}]
set control_inputs [get_ports {core_rst_n scan_mode scan_en scan_in*}]
set control_outputs [get_ports scan_out*]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
if {$mode eq "func"} {
  set_input_delay {*}$core_outside -max 330 $update_inputs
  set_output_delay {*}$core_outside -max 330 $update_outputs
  set_input_delay {*}$core_outside -max 420 $engine_inputs
  set_output_delay {*}$core_outside -max 420 $engine_outputs
  set_input_delay {*}$core_outside -max [expr {$period / 2.0}] $control_inputs
  set_output_delay {*}$core_outside -max [expr {$period / 2.0}] $control_outputs
} else {
  # apb_pclk carries no clock here and is timed as a plain input
  lappend apb_inputs [get_ports apb_pclk]
  set_input_delay {*}$core_outside -max 3000 [concat $update_inputs $engine_inputs $control_inputs $apb_inputs]
  set_output_delay {*}$core_outside -max 3000 [concat $update_outputs $engine_outputs $control_outputs $apb_outputs]
  set_input_delay {*}$core_outside -min 0 $apb_inputs
  set_output_delay {*}$core_outside -min 0 $apb_outputs
}
set_input_delay {*}$core_outside -min 0 [concat $update_inputs $engine_inputs $control_inputs]
set_output_delay {*}$core_outside -min 0 [concat $update_outputs $engine_outputs $control_outputs]

# APB ports and crossings, func only
if {$mode eq "func"} {
  set apb_outside [at_mean_arrival apb_clk]
  set_input_delay {*}$apb_outside -max 5000 $apb_inputs
  set_output_delay {*}$apb_outside -max 5000 $apb_outputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # Configuration, commands and status cross between apb_clk and core_clk
  # under a four-phase handshake with the data held while the request is high.
  # One core period bounds each crossing, so the data has settled before the
  # synchronized request is seen, and hold between the asynchronous clocks is
  # meaningless.
  set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}

# The slices' scan inputs in function and capture modes. scan_en is held at 0
# there; in each slice the scan_in bits reach only SI pins of scan flops whose
# SE pins the slice's scan_en drives, and each slice's scan_en is driven from
# the top's scan_en through buffers (make scan-cone-check shows both on the
# final netlists of both levels). No register can take a scan input in these
# modes, so its setup is timed in shift mode only, as the flow's repairs
# treat it. Hold stays timed in every mode. The slices' pins are endpoints
# where a slice is a hardened block, and lie inside paths where the slice
# netlist is linked in (flat timing).
if {$mode ne "shift"} {
  set slice_scan_inputs [get_pins {u_slice*/scan_in[*]}]
  if {[get_property [lindex $slice_scan_inputs 0] is_hierarchical]} {
    set_false_path -setup -through $slice_scan_inputs
  } else {
    set_false_path -setup -to $slice_scan_inputs
  }
}
