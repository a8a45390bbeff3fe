# deliberate test bug: the output pin m_axis_tvalid of the one-lane abstract is drawn on M5 instead of M4.
import re
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
pin = re.search(r"  PIN m_axis_tvalid\n.*?  END m_axis_tvalid\n", text, re.S)
if not pin or "LAYER M4 ;" not in pin.group():
    sys.exit("no M4 shape of m_axis_tvalid")
moved = pin.group().replace("LAYER M4 ;", "LAYER M5 ;")
with open(path, "w") as target:
    target.write(text[:pin.start()] + moved + text[pin.end():])
