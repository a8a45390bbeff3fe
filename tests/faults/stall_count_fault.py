# DELIBERATE TEST BUG
# Damages a patched copy of the top in place, around u_config, so that the core STALLS count goes wrong without
# its own structure being named: "late" feeds the counter the stall one cycle late, and "carry WIDTH" gives a
# snapshot that reads STALLS at a multiple of 2^WIDTH the count less 2^WIDTH, as a snapshot would that misses
# the carry registered out of a low part of WIDTH bits.
import re
import sys

kind = sys.argv[1]
width = int(sys.argv[2]) if kind == "carry" else 0
path = sys.argv[-1]
text = open(path).read()

instance = re.search(r"^(\s*)cfar_config\b[^;]*?\bu_config\s*\((.*?)\n\s*\);", text, re.M | re.S)
if not instance:
    sys.exit(f"stall_count_fault: u_config not found in {path}")
start = instance.start()
ports = instance.group(2)


def connection(port):
    found = re.search(rf"\.{port}\s*\(\s*([^()]*?)\s*\)", ports)
    if not found:
        sys.exit(f"stall_count_fault: port {port} of u_config not found in {path}")
    return found


if kind == "late":
    found = connection("stall")
    added = f"""  logic stall_counted_late;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stall_counted_late <= 1'b0;
    end else begin
      stall_counted_late <= {found.group(1)};
    end
  end

"""
    ports = ports[:found.start(1)] + "stall_counted_late" + ports[found.end(1):]
elif kind == "carry":
    if not 1 <= width <= 31:
        sys.exit(f"stall_count_fault: width {width} out of range")
    found = connection("snapshot_stalls")
    added = f"""  logic [31:0] stalls_with_carry;

  assign {found.group(1)} = stalls_with_carry - ((stalls_with_carry[{width - 1}:0] == '0 && stalls_with_carry != '0)
                                  ? 32'd{1 << width} : 32'd0);

"""
    ports = ports[:found.start(1)] + "stalls_with_carry" + ports[found.end(1):]
else:
    sys.exit(f"stall_count_fault: unknown kind {kind}")

text = text[:start] + added + text[start:instance.start(2)] + ports + text[instance.end(2):]
open(path, "w").write(text)
