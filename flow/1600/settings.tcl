# DESIGN
# The faster speed grade is release 1.3's design at 1.6 GHz in release 1.0's L, with the release's macros, pins,
# grid and rules (the architecture plan, section Faster speed grade cfar_1600). Only what differs stands here.
set top_module cfar_1600
