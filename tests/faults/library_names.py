# deliberate test bug: a macro's views take the released macro's names, the LEF macro in "lef" and the Liberty
# library in "liberty", as a views run without the macro's own top would write them.
import re
import sys

kind, name, path = sys.argv[1:4]
with open(path) as source:
    text = source.read()
if kind == "lef":
    text, count = re.subn(rf"\b{name}\b", "cfar", text)
else:
    text, count = re.subn(rf"^library \({name}\)", "library (cfar)", text, flags=re.M)
if count == 0:
    sys.exit(f"no {name} name in {path}")
with open(path, "w") as target:
    target.write(text)
