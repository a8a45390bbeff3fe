# DELIBERATE TEST BUG
# Damages the patched RTL copy of release 1.3 in place: the core SATURATED counter stops at
# 0xFFFFFFFF instead of wrapping at 2^32.
import sys

path = sys.argv[1]
text = open(path).read()
old = "  assign saturated_next  = saturated + {30'd0, saturated_count};"
new = ("  assign saturated_next  = (33'(saturated) + 33'(saturated_count)) > 33'hFFFFFFFF ? 32'hFFFFFFFF\n"
       "                         : saturated + {30'd0, saturated_count};")
if text.count(old) != 1:
    sys.exit("saturated_no_wrap: counter sum not found")
open(path, "w").write(text.replace(old, new))
