"""deliberate test bug: the output valid register loses its core reset, so m_axis_tvalid is unknown after rst_n is
released."""
import re
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
damaged, count = re.subn(r"\n\s*output_valid\s*<=\s*1'b0;", "", text, count=1)
if count != 1:
    raise SystemExit(f"no reset of output_valid in {path}")
with open(path, "w") as target:
    target.write(damaged)
