# deliberate test bug: the one-lane views take the released macro's names, the LEF macro in "lef" and the Liberty
# library in "liberty", as a views run without the derivative's top would write them.
import re
import sys

kind, path = sys.argv[1:3]
with open(path) as source:
    text = source.read()
if kind == "lef":
    text, count = re.subn(r"\bcfar_x1\b", "cfar", text)
else:
    text, count = re.subn(r"^library \(cfar_x1\)", "library (cfar)", text, flags=re.M)
if count == 0:
    sys.exit(f"no cfar_x1 name in {path}")
with open(path, "w") as target:
    target.write(text)
