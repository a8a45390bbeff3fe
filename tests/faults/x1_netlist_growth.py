"""deliberate test bug: the synthesized netlist gains 4,000 copies of one of its flip-flops, about 1,400 um2 after
the scan swap, as if the RTL had grown past the outline's sizing."""
import re
import sys

path = sys.argv[1]
with open(path) as source:
    text = source.read()
match = re.search(r"\n(  DFFHQNx1_ASAP7_75t_\w+ )(\S+)(\s*\(.*?\);\n)", text, re.S)
if not match:
    raise SystemExit(f"no DFFHQNx1 instance in {path}")
copies = "".join(f"{match.group(1)}\\fault_copy_{index} {match.group(3)}" for index in range(4000))
end = text.rindex("endmodule")
with open(path, "w") as target:
    target.write(text[:end] + copies + text[end:])
