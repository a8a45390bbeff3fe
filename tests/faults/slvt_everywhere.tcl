# DELIBERATE TEST BUG
# Every LVT cell of a copy of the DEF becomes its SLVT twin, which has the same footprint and pins.
lassign $argv source_def damaged_def

set source [open $source_def r]
set text [read $source]
close $source

file mkdir [file dirname $damaged_def]
set output [open $damaged_def w]
puts -nonewline $output [string map {_ASAP7_75t_L\  _ASAP7_75t_SL\ } $text]
close $output
