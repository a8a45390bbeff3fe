# DELIBERATE TEST BUG
# The scan inputs of one fabric flop and one lane flop trade places in a copy of the DEF, which joins two
# chains across the clock domains while every flop stays on a chain.
lassign $argv source_def damaged_def

set source [open $source_def r]
set lines [split [read $source] \n]
close $source

set fabric_index -1
set lane_index -1
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {$fabric_index < 0 && [regexp {\( (u_regs\.\S+) SI \)} $line -> fabric_flop]} {
    set fabric_index $i
  } elseif {$lane_index < 0 && [regexp {\( (g_lane\S+) SI \)} $line -> lane_flop]} {
    set lane_index $i
  }
}
if {$fabric_index < 0 || $lane_index < 0} {
  puts "no scan input pair found in $source_def"
  exit 1
}

lset lines $fabric_index [string map [list "( $fabric_flop SI )" "( $lane_flop SI )"] [lindex $lines $fabric_index]]
lset lines $lane_index [string map [list "( $lane_flop SI )" "( $fabric_flop SI )"] [lindex $lines $lane_index]]

file mkdir [file dirname $damaged_def]
set output [open $damaged_def w]
puts -nonewline $output [join $lines \n]
close $output
puts "swapped the scan inputs of $fabric_flop and $lane_flop"
