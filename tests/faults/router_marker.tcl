# deliberate test bug: one router violation is added to the routing stage's report, which the flow check must
# then refuse.
set report [lindex $argv 0]
set target [open $report a]
puts $target "violation type: Metal Spacing"
puts $target "\tsrcs: net:planted_fault"
puts $target "\tbbox = (10.0000, 10.0000) - (10.0240, 10.0480) on Layer M2"
close $target
