# deliberate test bug: a patch puts nine spare inputs of cluster c05 on the cluster's TIEHI, through a net that is
# not named spare_*, so that one tie cell drives more loads than the limit of 8.
import re
import sys

path = sys.argv[1]
tie = "spare_c05_tiehi_0"
net_name = "version_one"
moved = 9

with open(path) as source:
    text = source.read()

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
body = text[nets_start:nets_end]

taken = []


def take_pins(match):
    statement = match.group(0)
    head, plus, tail = statement.partition(" + ")
    for inst, pin in re.findall(r"\(\s*(spare_c05_(?!tielo)\S+)\s+(\S+)\s*\)", head):
        if len(taken) < moved:
            head = head.replace(f"( {inst} {pin} )", "", 1)
            taken.append((inst, pin))
    return head + plus + tail


body = re.sub(r"\n\s*- spare_c05_low_\d+ [^;]*;", take_pins, body)
if len(taken) < moved:
    sys.exit(f"only {len(taken)} tied inputs of c05 found in {path}")

count = re.match(r"\nNETS (\d+) ;", body)
body = body.replace(count.group(0), f"\nNETS {int(count.group(1)) + 1} ;", 1)
pins = " ".join(f"( {inst} {pin} )" for inst, pin in taken)
body += f"\n    - {net_name} ( {tie} H ) {pins} + USE SIGNAL ;"

with open(path, "w") as target:
    target.write(text[:nets_start] + body + text[nets_end:])
print(f"moved {moved} inputs of c05 onto {tie} through net {net_name}")
