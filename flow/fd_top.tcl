set design fd_top
set macros {fakeregfile_64x64 fakeregfile_128x64}
set blackboxes {fd_slice}

# synthesis
set clock_period 833
set synth_vt RVT
set synth_vt_tag R
set clock_gate_min_flops 4

# libraries in timing and repair
set timing_vts {RVT LVT SLVT}
set blocks {fd_slice}

# scan replacement
set scan_pairs {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# floorplan
# The spine is 267 rows (72.09 um) high. At 44 um its M2 to M6 tracks could not
# carry the crossbar's east-west traffic (about 1,500 nets cross its western
# half) once an SRAM stood in it.
set die_area {0 0 279.828 294.57}
set core_area {1.08 1.08 278.748 293.49}
set slice_origins {0 {10.08 183.33} 1 {145.824 183.33} 2 {10.08 10.26} 3 {145.824 10.26}}
set macro_halo 2.0
set pin_layers {M4 M5}
# the top is fed from bumps, which the grid check does not see
set grid_check_args {-dont_require_terminals}

# placement
set place_density 0.55
# One site beside each OA222x2 and OA22x2 (the read multiplexers): 94 of the
# 141 markers left by detailed routing sat on OA222x2 cells in the western
# spine (run record Top routed to GDS).
set cell_padding {OA222x2_ASAP7_75t_* 1 OA22x2_ASAP7_75t_* 1}
set signal_layers M2-M7
set clock_layers M4-M7

# power bumps
set bump_pitch 50.0
set bump_pad 16.0

# clock tree
# SLVT gates and buffers, since the spine's tree spans the die and sets the
# latency that the slices' registers are matched to
set clock_gate_master ICGx4_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_port_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_tree_args {}
set clock_skew_goal 85
set clock_trim_buffer BUFx4_ASAP7_75t_SL
set port_skew_buffer BUFx4_ASAP7_75t_SL
# Each SRAM's clock pins get a buffer of their own, fed from the net of their
# branch whose arrival plus one buffer step is nearest the branch's registers.
set macro_clock_hookup arrival
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_step 25
# The test clock mux's core_clk input is fed after the tree, through buffers
# of this master, so that the APB domain's registers sit at the core
# registers' mean in shift and capture. Balanced as a sink by the tree
# builder, the input took a line of delay buffers to the registers' full
# insertion, and the APB domain's own tree came on top of it: in shift at SS
# the APB domain's ungated registers read 869 ps against 508 ps for the
# core's (tree stage of a development run), and the routed top's sign-off run
# read hold misses of up to -366 ps in shift and capture.
set test_clock_buffer BUFx8_ASAP7_75t_SL
set test_clock_step 25
# Leaf gates that the tree builder gave a subtree of their own can be moved
# down to its leaf nets, one copy a leaf, so that each gate is clocked just
# ahead of its registers and its enable keeps most of the cycle. Off: in the
# trial on the placed top (126 gates, 642 copies) the registers' insertion rose
# from 494-581 to 522-642 ps and skew from 87 to 119 ps (run record Top back
# end, first pass).
set clock_gate_push_down 0

# Slew is repaired to 40% under the limit on global-route parasitics. At 25%
# the routed top's extracted wires left ten pins at 321 to 360 ps against 320
# ps, nine of them scan enable pins of crossbar send registers on one long
# net (sign-off run at 17b7023).
set route_slew_margin 40

# repair after the tree, at SS and FF
set setup_margin 5
set hold_margin 5

# routing
set route_adjustment 0.25
# In a development run of the route stage, legalization and the incremental
# route after the repairs took setup at SS from +5.1 to -42.3 ps (scan_out[0],
# then -18.1 ps on the split queue's write data and the crossbar's credit
# counters): setup is repaired once more after them. On that database (-38.7
# ps with a fresh global route) the second repair and legalization reached
# -3.4 ps at SS.
set route_setup_after_legalize 1
# Hold is repaired in shift and capture too. There the APB domain takes
# core_clk through the test clock mux, and its paths into the core, which
# function mode leaves to the handshake, are timed: the routed top's sign-off
# run read hold misses of up to -52 ps at FF.
set hold_modes {shift capture}
# Detailed routing stops after pass 4 (passes count from 0). In the first top
# route the later passes (the router's guide-tile passes) took 57 and 47
# minutes each, nearly all of it in one worker, for 90 -> 45 -> 33 violations,
# and the database and marker file are written only when routing ends (run
# record Top spine height). The violations left are reported in
# route_drc.rpt and listed as misses.
set detail_route_end_iter 4
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
