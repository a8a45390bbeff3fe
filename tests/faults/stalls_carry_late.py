# DELIBERATE TEST BUG
# Damages the grade's patched RTL copy in place: the STALLS snapshot leaves out a carry out of the low bits in its
# own cycle, so a snapshot taken in that cycle reads 16 short until the carry reaches the upper bits a cycle later.
import sys

path = sys.argv[1]
text = open(path).read()
old = "(stalls_carry || stalls_low_full) ?"
if text.count(old) != 1:
    sys.exit("stalls_carry_late: carry select of the STALLS snapshot not found")
open(path, "w").write(text.replace(old, "stalls_carry ?"))
