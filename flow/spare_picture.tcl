source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/5_final.def

# SPARE VIEW
# The placement view of the final layout, with the spares marked on top.
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false Nets/Reset false Nets/Scan false
  {Instances/Physical/Fill cell} false {Misc/Instances/Names} false {Misc/Detailed view} true
  {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $visible]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M9"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}

lassign $die_size die_x die_y
set width [expr {[info exists ::env(CFAR_PICTURE_WIDTH)] ? $::env(CFAR_PICTURE_WIDTH) : 2400}]
set scale [expr {$width / $die_x}]
set height [expr {round($die_y * $scale)}]
save_image -width $width -area [list 0 0 $die_x $die_y] {*}$options $::env(CFAR_PICTURE)

# MARKS
# Gates red, flip-flops yellow and tie cells cyan, each at least 4 pixels, and
# each cluster framed and labelled.
set colours {gate #ff3030 sdfh #ffd000 tielo #30e0ff tiehi #30e0ff}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frames {}
set marks [open $::env(CFAR_PICTURE_MARKS) w]
puts $marks "font DejaVu-Sans"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) * $scale}]
  set x1 [expr {max([$box xMax] / double($dbu) * $scale, $x0 + 4)}]
  set y0 [expr {$height - [$box yMax] / double($dbu) * $scale}]
  set y1 [expr {max($height - [$box yMin] / double($dbu) * $scale, $y0 + 4)}]
  set colour [expr {[dict exists $colours $type] ? [dict get $colours $type] : [dict get $colours gate]}]
  puts $marks [format "fill %s stroke none rectangle %.1f,%.1f %.1f,%.1f" $colour $x0 $y0 $x1 $y1]
  if {[dict exists $frames $cluster]} {
    lassign [dict get $frames $cluster] a b c d
    dict set frames $cluster [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
  } else {
    dict set frames $cluster [list $x0 $y0 $x1 $y1]
  }
  incr count
}
dict for {cluster frame} $frames {
  lassign $frame x0 y0 x1 y1
  puts $marks [format "fill none stroke white stroke-width 3 rectangle %.1f,%.1f %.1f,%.1f" \
    [expr {$x0 - 8}] [expr {$y0 - 8}] [expr {$x1 + 8}] [expr {$y1 + 8}]]
  puts $marks [format "fill white stroke none font-size 44 text %.1f,%.1f '%s'" [expr {$x0 - 8}] [expr {$y0 - 14}] $cluster]
}
close $marks
puts "Spare picture: marked $count spares in [dict size $frames] clusters"
