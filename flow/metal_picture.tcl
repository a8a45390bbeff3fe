source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/5_final.def

# METAL VIEW
# The placement view of the 1.3 layout, wiring and fill hidden, with every
# spare marked: the bound ones large and coloured by their part in the patch,
# the free ones small and yellow, and the changed registers white.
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

# Spares bound by the change and the registers that they feed, from the
# stage's report
set bound {}
set registers {}
set source [open $::env(CFAR_METAL_BINDING)]
set section ""
foreach line [split [read $source] \n] {
  if {$line eq "spare master cluster distance_um role" || $line eq "registers" || $line eq "terms"} {
    set section $line
  } elseif {$section eq "registers" && [regexp {^(\S+)/\S+ \S+} $line -> name]} {
    lappend registers $name
  } elseif {[string match spare* $section] && [regexp {^(\S+) \S+ \S+ \S+ (register|gate|one):} $line -> name role]} {
    dict set bound $name $role
  }
}
close $source
if {![dict size $bound]} {
  error "metal picture: no bound spare in $::env(CFAR_METAL_BINDING)"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc mark {inst colour grow} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($::dbu) * $::scale - $grow}]
  set x1 [expr {[$box xMax] / double($::dbu) * $::scale + $grow}]
  set y0 [expr {$::height - [$box yMax] / double($::dbu) * $::scale - $grow}]
  set y1 [expr {$::height - [$box yMin] / double($::dbu) * $::scale + $grow}]
  format "fill %s rectangle %.1f,%.1f %.1f,%.1f" $colour $x0 $y0 $x1 $y1
}

set colours {register #ff3030 gate #30c0ff one #40ff40}
set marks [open $::env(CFAR_PICTURE_MARKS) w]
set source [open $::env(CFAR_METAL_SPARES)]
gets $source
set free 0
while {[gets $source line] >= 0} {
  set name [lindex [split $line ,] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal picture: no spare $name in the layout"
  }
  if {![dict exists $bound $name]} {
    puts $marks [mark $inst #ffd000 2]
    incr free
  }
}
close $source
foreach name $registers {
  puts $marks [mark [$block findInst [string map {[ \\[ ] \\]} $name]] #ffffff 4]
}
set xs {}
set ys {}
dict for {name role} $bound {
  set inst [$block findInst $name]
  puts $marks [mark $inst [dict get $colours $role] 8]
  lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu * $scale}]
  lappend ys [expr {$height - ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu * $scale}]
}
close $marks

# A square detail around the bound spares, for the crop
set side [expr {max(600, round(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) + 200)}]
set left [expr {max(0, min($width - $side, round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - $side / 2)))}]
set top [expr {max(0, min($height - $side, round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 - $side / 2)))}]
set crop [open $::env(CFAR_PICTURE_CROP) w]
puts $crop "${side}x${side}+${left}+${top}"
close $crop
puts "metal picture: [dict size $bound] bound spares, $free free, [llength $registers] registers"
