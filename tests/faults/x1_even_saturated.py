# DELIBERATE TEST BUG
# Damages the derivative's patched RTL copy in place: the pairing register drops the saturated bit of the
# even pixel, so SATURATED counts only the odd pixel of each beat.
import sys

path = sys.argv[1]
text = open(path).read()
old = "pair_saturated <= decision_saturated;"
if text.count(old) != 1:
    sys.exit("x1_even_saturated: saturated bit of the pairing register not found")
open(path, "w").write(text.replace(old, "pair_saturated <= 1'b0;"))
