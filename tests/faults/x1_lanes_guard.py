"""deliberate test bug: the derivative's lane guard stops only counts above two, so a two-lane cfar_x1 elaborates
again."""
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
guard = "if (LANES != 1) begin : g_unsupported_lanes"
if guard not in text:
    raise SystemExit(f"no one-lane guard in {path}")
with open(path, "w") as target:
    target.write(text.replace(guard, "if (LANES > 2) begin : g_unsupported_lanes"))
