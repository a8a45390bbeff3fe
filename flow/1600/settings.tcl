# DESIGN
# The faster speed grade is release 1.3's design at 1.6 GHz in release 1.0's L, with the release's macros, pins,
# grid and rules (the architecture plan, section Faster speed grade cfar_1600). Only what differs stands here.
set top_module cfar_1600

# SPARES
# The clusters are placed with the floorplan and fixed, on the staggered grid of the one-lane derivative, which
# keeps every spare type within the 30 um reach of release 1.3 from every logic cell. As in the spare base, they
# keep 5 um from both notch edges.
set floorplan_spares 1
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
set spare_notch_keepout 5.0            ;# um from both notch edges
set spare_strap_clearance 0.1          ;# um beside each M5 strap
set spare_search 12.0                  ;# um around the grid point

# PLACEMENT
# On the first netlist with the port register, legalization moved cells up to 27 um and left 41 nets over their
# slew limit; one OAI221xp5 at 504 ps put -315.5 ps on the column update, which the clock stage then repaired.
set repair_after_legalization 1

# CLOCK TREE
# The clock stage's hold repair padded 928 of the first layout's 1,190 hold buffers in front of ends that met hold
# without them (the hold-buffer report at FF), so the grade's clock stage buffers only the ends under the margin.
set clock_hold_missed_only 1

# ROUTING
# With the spares in, the router left two M2 end-of-line markers at the pins of one line-buffer flop after its six
# rounds; padding the cells in the markers and routing their nets again clears such a marker.
set marker_rounds 2
