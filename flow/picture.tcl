source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(CFAR_PICTURE_STAGE)] ? $::env(CFAR_PICTURE_STAGE) : "5_final"}]
set highlight [expr {[info exists ::env(CFAR_PICTURE_HIGHLIGHT)] ? $::env(CFAR_PICTURE_HIGHLIGHT) : ""}]
if {$highlight ni {"" eco spares metal}} {
  error "picture: CFAR_PICTURE_HIGHLIGHT is $highlight, not eco, spares or metal"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# PLACEMENT VIEW
# Wiring and fill are hidden, so the macros, the cells and the notch show. Cells are only drawn
# at a scale where each is a few pixels tall, so the picture is drawn large and scaled down after.
set options {}
foreach {control visible} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false Nets/Reset false Nets/Scan false
  {Instances/Physical/Fill cell} false {Misc/Instances/Names} false {Misc/Detailed view} true
  {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $visible]
}

# The notch's blockage is drawn on M9 alone, which no macro or cell uses.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M9"} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}

set width [expr {[info exists ::env(CFAR_PICTURE_WIDTH)] ? $::env(CFAR_PICTURE_WIDTH) : 2400}]
set picture [expr {[info exists ::env(CFAR_PICTURE)] ? $::env(CFAR_PICTURE) : "$build_dir/$stage.png"}]

# MARKS
# A picture with highlights spans the die exactly, so each cell can be marked
# on it. The marks go to CFAR_PICTURE_MARKS as ImageMagick draw commands.
if {$highlight eq ""} {
  save_image -width $width {*}$options $picture
} else {
  lassign $die_size die_x die_y
  set scale [expr {$width / $die_x}]
  set height [expr {round($die_y * $scale)}]
  save_image -width $width -area [list 0 0 $die_x $die_y] {*}$options $picture
  set marks [open $::env(CFAR_PICTURE_MARKS) w]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell's box in pixels, grown by grow on each side and at least minimum pixels wide and tall.
proc pixel_box {inst grow minimum} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($::dbu) * $::scale - $grow}]
  set x1 [expr {max([$box xMax] / double($::dbu) * $::scale + $grow, $x0 + $minimum)}]
  set y0 [expr {$::height - [$box yMax] / double($::dbu) * $::scale - $grow}]
  set y1 [expr {max($::height - [$box yMin] / double($::dbu) * $::scale + $grow, $y0 + $minimum)}]
  list $x0 $y0 $x1 $y1
}

# ECO CELLS
# Each cell that the ECO added, in the colour of the unit whose registers it
# feeds and grey for repair cells.
if {$highlight eq "eco"} {
  set colours {u_output #ff3030 u_config #30c0ff u_regs #ffd000 g_lane[0] #ff40ff repair #b0b0b0}
  set units [open $::env(CFAR_ECO_UNITS)]
  set counts {}
  foreach line [split [read $units] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> name unit]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO picture: no cell $name in the layout"
    }
    set colour [expr {[dict exists $colours $unit] ? [dict get $colours $unit] : [dict get $colours repair]}]
    puts $marks [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" $colour {*}[pixel_box $inst 0 3]]
    dict incr counts $unit
  }
  close $units
  puts "ECO picture: marked $counts"
}

# SPARE CLUSTERS
# Gates red, flip-flops yellow and tie cells cyan, each at least 4 pixels, and
# each cluster framed and labelled.
if {$highlight eq "spares"} {
  set colours {gate #ff3030 sdfh #ffd000 tielo #30e0ff tiehi #30e0ff}
  set frames {}
  puts $marks "font DejaVu-Sans"
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
      continue
    }
    lassign [pixel_box $inst 0 4] x0 y0 x1 y1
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
  puts "Spare picture: marked $count spares in [dict size $frames] clusters"
}

# BOUND SPARES
# Every spare of the 1.3 layout: the ones that the change bound large and
# coloured by their part in the patch, the free ones small and yellow, and the
# changed registers white. The bound spares and their registers come from the
# stage's binding report, the spares from the spare base's list.
if {$highlight eq "metal"} {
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

  set colours {register #ff3030 gate #30c0ff one #40ff40}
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
      puts $marks [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" #ffd000 {*}[pixel_box $inst 2 0]]
      incr free
    }
  }
  close $source
  foreach name $registers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    puts $marks [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" #ffffff {*}[pixel_box $inst 4 0]]
  }
  set xs {}
  set ys {}
  dict for {name role} $bound {
    set inst [$block findInst $name]
    puts $marks [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" [dict get $colours $role] {*}[pixel_box $inst 8 0]]
    lappend xs [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu * $scale}]
    lappend ys [expr {$height - ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu * $scale}]
  }

  # A square detail around the bound spares, for the crop
  set side [expr {max(600, round(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) + 200)}]
  set left [expr {max(0, min($width - $side, round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - $side / 2)))}]
  set top [expr {max(0, min($height - $side, round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 - $side / 2)))}]
  set crop [open $::env(CFAR_PICTURE_CROP) w]
  puts $crop "${side}x${side}+${left}+${top}"
  close $crop
  puts "metal picture: [dict size $bound] bound spares, $free free, [llength $registers] registers"
}

if {$highlight ne ""} {
  close $marks
}
