# DESIGN
# The faster speed grade is release 1.3's design at 1.6 GHz in release 1.0's L, with the release's macros, pins,
# grid and rules (the architecture plan, section Faster speed grade cfar_1600). Only what differs stands here.
set top_module cfar_1600

# PLACEMENT
# On the first netlist with the port register, legalization moved cells up to 27 um and left 41 nets over their
# slew limit; one OAI221xp5 at 504 ps put -315.5 ps on the column update, which the clock stage then repaired.
set repair_after_legalization 1

# CLOCK TREE
# The clock stage's hold repair padded 928 of the first layout's 1,190 hold buffers in front of ends that met hold
# without them (the hold-buffer report at FF), so the grade's clock stage buffers only the ends under the margin.
set clock_hold_missed_only 1
