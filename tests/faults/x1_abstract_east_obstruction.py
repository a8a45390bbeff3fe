# deliberate test bug: an M5 obstruction reaches the east edge of the one-lane abstract, inside the clearance that
# the clustering block relies on there.
import re
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
box = f"{width - 0.5:.3f} {height / 2:.3f} {width:.3f} {height / 2 + 0.5:.3f}"
obstruction = f"  OBS\n    LAYER M5 ;\n     RECT  {box} ;\n"
with open(path, "w") as target:
    target.write(text.replace("  OBS\n", obstruction, 1))
