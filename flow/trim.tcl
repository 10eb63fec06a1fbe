source $::env(FLOW_DIR)/backend.tcl

# Trim: a top-only stage on the mend stage's routed database, ahead of the
# final stage. Every endpoint under trim_setup_margin ps at SS whose capture
# register has a faster flavour of the same cell takes it, one step at a time
# (R to L to SL, among the flavours that the level loads), until the endpoint
# meets the margin or the register has no faster flavour. A faster register
# takes a shorter setup time. The ECO stage swaps only the data path's stages,
# and on the top it left the port registers' paths from the update inputs
# with no faster stage. The kit's flavours of a cell differ only in their
# implant layers, so the routed wires stand.
#
# A faster register also launches earlier, so each swap is undone where it
# takes the worst hold slack at FF, at the register's inputs or through its
# outputs (scan enable is free here, so that counts the next register's scan
# input), under trim_hold_margin ps and below what it was.
#
# The margin covers the port budgets' reference register. at_mean_arrival
# picks the register nearest the mean clock arrival at every loaded corner;
# this flow loads the slow and fast corners together, and sign-off picked
# another register, whose arrival at SS stood 1.9 ps later on the routed top,
# so the input paths there read 1.9 ps worse than here.

load_corners $::env(IN_DB)

if {![info exists trim_setup_margin]} {
  set trim_setup_margin 5
}
if {![info exists trim_hold_margin]} {
  set trim_hold_margin 4
}
if {![info exists trim_swaps_max]} {
  set trim_swaps_max 50
}

# extracted parasitics at every loaded corner, extracted in a session of its
# own so that this one keeps the router's patches
exec env IN_DB=$::env(IN_DB) SPEF_OUT=$out/trim_start.spef openroad -no_init -exit -threads $::env(THREADS) \
  $::env(FLOW_DIR)/extract.tcl > $out/trim_start_extract.log 2>@1
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/trim_start.spef
}
read_constraints_on_tree
report_corners trim_start $out/trim_start_slack.txt

# the register's master in the next faster flavour, empty where there is none
proc trim_faster_register {master} {
  if {![regexp {^((?:SDF|DFF)\S*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# worst hold slack at FF at a register's data inputs and through its outputs
proc trim_register_hold {inst} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set paths [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1]
    } elseif {[get_property $pin is_register_clock]} {
      continue
    } else {
      set paths [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
    }
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set log [open $out/trim.txt w]
set swaps 0
set undone 0
set tried {}
while {$swaps < $trim_swaps_max} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$trim_setup_margin - 1e-3}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    set new [trim_faster_register $old]
    if {$new eq "" || [dict exists $tried $name,$old]} {
      continue
    }
    dict set tried $name,$old 1
    set slack [get_property $path slack]
    set hold_before [trim_register_hold $inst]
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    set hold_after [trim_register_hold $inst]
    set setup_after [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin \
      -group_path_count 1] 0] slack]
    if {$hold_after < $trim_hold_margin && $hold_after < $hold_before} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      incr undone
      puts $log [format "undone %s %s -> %s at %s, hold %.1f -> %.1f ps" $name $old $new \
        [get_full_name $pin] $hold_before $hold_after]
      continue
    }
    incr swaps
    incr swapped
    puts $log [format "swap %s %s -> %s at %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $name $old $new \
      [get_full_name $pin] $slack $setup_after $hold_before $hold_after]
    # the swap changes the arrivals that the other endpoints read
    break
  }
  if {!$swapped} {
    break
  }
}
close $log

write_db $out/trim.odb
report_corners trim $out/trim_slack.txt
puts "trim: $swaps capture registers swapped to a faster flavour, $undone undone for hold; worst setup [format %.1f [scene_slack slow max]] ps at SS, worst hold [format %.1f [scene_slack fast min]] ps at FF"
