# DELIBERATE TEST BUG
# Damages the derivative's patched RTL copy in place: the input keeps s_axis_tready low for one more cycle
# after the odd pixel of every beat has taken the lane, so the lane idles a cycle a beat and carries
# 2/3 pixel a cycle.
import sys

path = sys.argv[1]
text = open(path).read()
old = "(~advance & odd_turn_q)"
if text.count(old) != 1:
    sys.exit("x1_idle_lane: ready term of the waiting odd pixel not found")
open(path, "w").write(text.replace(old, "beat_valid"))
