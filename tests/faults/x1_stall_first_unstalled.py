# DELIBERATE TEST BUG
# Damages the one-lane bench copy of the stall mark check in place: the first low cycle after every take is
# taken as the odd pixel's and never revised, so the first cycle of a stalled run is marked unstalled and the
# cycle with no beat held before it is marked stalled instead. The count of stalled cycles is unchanged.
import sys

path = sys.argv[1]
text = open(path).read()
old = "      if (odd_pixel == PIXEL_GUESSED) revise_guess(index);\n"
if text.count(old) != 1:
    sys.exit("x1_stall_first_unstalled: revision of the guessed cycle not found")
open(path, "w").write(text.replace(old, "      if (odd_pixel == PIXEL_GUESSED) stalled = 1'b1;\n"))
