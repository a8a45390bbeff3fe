# deliberate test bug: one spare cluster is left out of the layout, so that the logic cells around its grid point
# lie farther from a spare than the reach allows.
import re
import sys

path, cluster = sys.argv[1], sys.argv[2]
prefix = f"spare_{cluster}_"
with open(path) as source:
    lines = source.readlines()

kept = []
section = None
statement = []
dropped = {"COMPONENTS": 0, "NETS": 0}
for line in lines:
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]) and section is None:
        section = words[0]
        kept.append(line)
        continue
    if words[:2] == ["END", section]:
        section = None
        kept.append(line)
        continue
    if section is None:
        kept.append(line)
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = "".join(statement)
    statement = []
    if re.match(rf"\s*-\s+{prefix}", text):
        dropped[section] += 1
        continue
    kept.append(text)
if not dropped["COMPONENTS"]:
    sys.exit(f"no cell of spare cluster {cluster} in {path}")

for number, line in enumerate(kept):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
        kept[number] = f"{words[0]} {int(words[1]) - dropped[words[0]]} ;\n"

with open(path, "w") as target:
    target.writelines(kept)
print(f"dropped {dropped['COMPONENTS']} cells and {dropped['NETS']} nets of cluster {cluster}")
