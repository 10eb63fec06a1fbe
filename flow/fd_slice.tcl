set design fd_slice
set macros {fakeram7_256x32 fakeregfile_64x64}
set blackboxes {}

# synthesis
set clock_period 833
set synth_vt RVT
set synth_vt_tag R
set clock_gate_min_flops 4

# libraries in timing and repair
set timing_vts {RVT LVT}
set blocks {}

# scan replacement
set scan_pairs {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# floorplan
# 2,296 sites by 374 rows, wider than high so that the top comes out near
# square around its 72 um spine
set die_area {0 0 123.984 100.98}
set core_area {1.08 1.08 122.904 99.9}
set macro_halo 2.0
set pin_layers {M4 M5}
set grid_check_args {}

# placement
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_tree_args {}
set port_skew_buffer BUFx4_ASAP7_75t_R
# Each SRAM's clock pins get a buffer of their own, fed from the net of their
# branch whose arrival plus one buffer step is nearest the branch's registers.
# Hung on the nearest register net instead, the engine queues' clock pins put
# up to 31 um of wire and two macro pins on a leaf net, whose registers then
# saw 113 ps of clock slew at TT against 60 (sign-off run in the run record
# First back-end pass; the distances read from its routed database).
set macro_clock_hookup arrival
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_step 25

# repair after the tree, at SS and FF
set setup_margin 5
# Sign-off read hold at -1.3 ps on one scan hop after a repair to 10 ps here,
# and flat timing of the whole hierarchy reads a block's hold a few ps worse
# than the block alone.
set hold_margin 15

# routing
set route_adjustment 0.25
# Legalization and the incremental route after the repairs took the slice's
# setup at SS from +5.2 to -36.1 ps in the route stage (worst on an engine
# queue's write data): setup is repaired once more after them.
set route_setup_after_legalize 1
# Hold is repaired in shift too, where scan_en is timed from its port: on the
# stitched database the nearest SE pins were reached 11.6 ps after the port at
# FF, against the registers' spread of clock arrival about their mean.
set hold_modes {shift}
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
