# DESIGN
set top_module cfar_x1
set column_master fakeram_256x64
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib]
foreach corner $corner_names {
  set corner_libs($corner) [concat [lsearch -all -inline -not -glob $corner_libs($corner) */fakeram*] $macro_libs]
}

# FLOORPLAN
# The outline was sized once, from the first synthesis of the one-lane RTL: 37,847 cells, which take 6,497 um2
# after the scan swap, and 11,236 um2 of macros need 28,602 um2 of core at 62%. A square core of whole rows and
# sites gives 168.966 x 169.290 um (3,129 sites by 627 rows, 28,604 um2). It stays fixed from here on, like the
# release's, because the SoC floorplan is built on the abstract.
set die_size {173.286 173.61}          ;# um
set core_margin 2.16                   ;# eight rows
set column_channel 8.0
set hub_height 20.0                    ;# column update logic between the column macros and the line buffer

# EAST EDGE
# The clustering block abuts the east edge, where the release had its notch, so our metal keeps the notch's
# clearances from that edge. Every step that draws metal puts an obstruction of each layer's clearance along the
# edge while it runs and removes it before it writes. On M4 the strip leaves out the span of the output pins,
# which must reach the edge.
proc add_notch_clearance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_low ""
  set pin_high ""
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == [$die xMax]} {
          set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
          set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
        }
      }
    }
  }
  set obstructions {}
  foreach {name clearance} $::notch_clearance {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set x0 [expr {[$die xMax] - round($clearance * $dbu)}]
    set spans [list [list [$die yMin] [$die yMax]]]
    if {$name eq $::pin_layer_horizontal && $pin_low ne ""} {
      set gap [expr {round($::pin_layer_gap * $dbu)}]
      set spans [list [list [$die yMin] [expr {$pin_low - $gap}]] [list [expr {$pin_high + $gap}] [$die yMax]]]
    }
    foreach span $spans {
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 [lindex $span 0] [$die xMax] [lindex $span 1]]
    }
  }
  return $obstructions
}
set pin_layer_gap 0.5                  ;# um above and below the east pins left open on M4

# PINS
# Each group is centred on a point of its edge, in port order, one pin every four tracks.
set pin_pitch_tracks 4
set pin_groups {
  west  s_axis_*  hub
  east  m_axis_*  middle
  south {scan_in* scan_en rst_n clk hclk ahb_hresetn ahb_* scan_out*} middle
}

# SCAN
# Seven chains of core flops, and an eighth that takes the core flops left over ahead of the fabric ones.
set scan_chains 8
set scan_core_chains 7

# SPARES
# Cluster grid over the rows, staggered by half a pitch from one row to the next.
set spare_row_pitch 24.0               ;# um between cluster rows
set spare_pitch 26.0                   ;# um between clusters along a row
set spare_first {10.0 12.0}            ;# um, first cluster of the south row
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_L  2
  xnor2 XNOR2x1_ASAP7_75t_L 2
  ao22  AO22x1_ASAP7_75t_L  2
  tielo TIELOx1_ASAP7_75t_L 5
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  inv   INVx1_ASAP7_75t_L   3
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_fanout 8
set spare_strap_clearance 0.1          ;# um beside each M5 strap
set spare_search 12.0                  ;# um around the grid point

# CLOCK TREE
# The one-lane tree is two levels shallower, and every net of its second level drives a single buffer (2.4 to
# 4 fF). Under the release's 5 fF floor for a tap, the western SRAMs found no tap within reach earlier than
# about 200 ps, and led their registers by 5 to 11 ps. A branch's buffer adds well under 1 fF to such a net.
# With only four such nets near the ten macros, two branches a net left one macro without an early tap.
set sram_tap_load 2.0                  ;# fF, smallest tap net
set sram_branches_per_tap 3
# Both macro types end with a BUFx6f at the clock pin for the slew limit. Branches that start with it choose
# their taps on the delay that they keep; with the BUFx4, each branch came out 15 to 20 ps faster than the taps
# were chosen for, and two macros led by over 50 ps.
set sram_clock_end_buffer BUFx6f_ASAP7_75t_L
# The 64 table words on hclk are 16 registers each behind a gate of their own, spread over 20 to 64 um by placement.
# Under the 25 um leaf limit the tree builder hung two to four leaves below 48 of those gates, so 768 registers sat a
# level deeper than the other 502 and arrived up to 31.6 ps apart at SS. The gates now drive their words themselves.
# The widest words then see up to 57 ps of clock slew at SS, 41 ps at TT against the 60 ps of sign-off.
set direct_gate_clocks {hclk}
# The clock stage's hold repair padded 976 of the first pass's 1,181 hold buffers in front of ends that met hold
# without them, so the derivative's clock stage buffers only the ends under the margin.
set clock_hold_missed_only 1
