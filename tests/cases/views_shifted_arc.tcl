# A Liberty view with the first setup arc 20 ps later than written, for the
# model check to reject.
lassign $argv in_file out_file
set file [open $in_file]
set lines [split [read $file] \n]
close $file
set shifted ""
set setup 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set setup 0
  } elseif {[regexp {^\s*timing_type : setup_rising;} $line]} {
    set setup 1
  } elseif {$setup && $shifted eq "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value + 20.0}]]$tail
    set shifted $pin
  }
  lappend out $line
}
if {$shifted eq ""} {
  puts stderr "no setup arc in $in_file"
  exit 1
}
set file [open $out_file w]
puts -nonewline $file [join $out \n]
close $file
puts "setup arc of $shifted moved by +20 ps"
