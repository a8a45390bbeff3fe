# Outputs that match the second argument are left out: the scan outputs,
# whose chains the synthesized netlist lacks. Any other output that differs
# stops the list, since the patch covers register inputs only.
package require json

lassign $argv report_path ignored
set source [open $report_path]
set report [json::json2dict [read $source]]
close $source

set verdict [dict get $report verdict]
if {$verdict eq "EQUIVALENT"} {
  puts stderr "differences: the layout already equals the new synthesis"
  exit 1
}
if {$verdict ne "NOT-EQUIVALENT"} {
  puts stderr "differences: the comparison ended $verdict: [dict get $report why]"
  exit 1
}
set comparison [dict get $report comparison]
# A list that the checker cut short ends with exit 3, so that the stage can compare once more.
if {[dict get $comparison differences_truncated]} {
  puts stderr "differences: the report is cut short"
  exit 3
}

# Register pins as the checker names them, and as the netlists name them
set pins {data D}
set count 0
foreach difference [dict get $comparison differences] {
  set point [dict get $difference golden]
  if {![regexp {^(.*):([a-z_]+)$} $point -> inst kind]} {
    if {[string match $ignored $point]} {
      continue
    }
    puts stderr "differences: output $point differs, which a patch of register inputs does not cover"
    exit 1
  }
  if {![dict exists $pins $kind]} {
    puts stderr "differences: $point is a $kind pin, which the patch does not cover"
    exit 1
  }
  puts "input $inst [dict get $pins $kind]"
  dict for {leaf value} [dict get $difference witness] {
    if {[regexp {^(.*):q$} $leaf -> register]} {
      puts "leaf register $register $value"
    } elseif {[string first : $leaf] < 0} {
      puts "leaf port $leaf $value"
    } else {
      puts stderr "differences: witness leaf $leaf is neither a port nor a register"
      exit 1
    }
  }
  incr count
}
if {$count == 0} {
  puts stderr "differences: no register input differs"
  exit 1
}
