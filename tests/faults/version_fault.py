# DELIBERATE TEST BUG
# Damages the patched RTL copy of release 1.3 in place: "value" gives VERSION the minor release of
# 1.2, and "alias" decodes VERSION at 0x02C as well as at 0x028.
import sys

kind, path = sys.argv[1:3]
text = open(path).read()
if kind == "value":
    old = "VERSION_VALUE = {16'd0, 8'd1, 8'd3};"
    new = "VERSION_VALUE = {16'd0, 8'd1, 8'd2};"
elif kind == "alias":
    old = "      ADDR_VERSION:    read_value = VERSION_VALUE;"
    new = "      ADDR_VERSION, ADDR_VERSION + 10'd1: read_value = VERSION_VALUE;"
else:
    sys.exit(f"version_fault: unknown kind {kind}")
if text.count(old) != 1:
    sys.exit(f"version_fault: {old.strip()} not found")
open(path, "w").write(text.replace(old, new))
