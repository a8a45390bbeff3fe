# DELIBERATE TEST BUG
# Damages a patched copy of cfar_output in place, as the patches bench_latency.patch and bench_throughput.patch
# damage the released one: "latency" puts two more register stages between the threshold lanes and the output
# register, so every decision leaves two cycles later, and "throughput" freezes the pipeline for one cycle after
# the last right-edge beat of every line, so the output goes empty with m_axis_tready high.
import re
import sys

kind, path = sys.argv[1:3]
text = open(path).read()


def fail(what):
    sys.exit(f"output_stage_fault: {what} not found in {path}")


def replace_once(pattern, new, flags=0):
    global text
    text, count = re.subn(pattern, new, text, count=1, flags=flags)
    if count != 1:
        fail(pattern)


header_end = text.find("\n);\n")
if header_end < 0:
    fail("the end of the port list")
header, body = text[:header_end + 4], text[header_end + 4:]

if kind == "latency":
    body = re.sub(r"\bdec_(valid|tag|threshold|flag)\b", r"late_\1", body)
    stages = """
  // TWO LATE STAGES
  logic                  early_valid;
  logic [TAG_W-1:0]      early_tag;
  logic [LANES*24-1:0]   early_threshold;
  logic [LANES-1:0]      early_flag;
  logic                  late_valid;
  logic [TAG_W-1:0]      late_tag;
  logic [LANES*24-1:0]   late_threshold;
  logic [LANES-1:0]      late_flag;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      early_valid <= 1'b0;
      late_valid  <= 1'b0;
    end else if (advance_lanes) begin
      early_valid <= dec_valid;
      late_valid  <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_lanes) begin
      early_tag       <= dec_tag;
      early_threshold <= dec_threshold;
      early_flag      <= dec_flag;
      late_tag        <= early_tag;
      late_threshold  <= early_threshold;
      late_flag       <= early_flag;
    end
  end
"""
    if "late_valid" not in body:
        fail("a use of dec_valid")
    text = header + stages + body

elif kind == "throughput":
    text = header + body
    local = re.search(r"^\s*assign\s+stall\s*=\s*(\w+)\s*;", text, re.M)
    if not local:
        fail("assign stall")
    local = local.group(1)

    replace_once(r"(^\s*assign\s+edge_last\s*=[^;]*;\n)",
                 r"""\1
  logic edge_gap;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      edge_gap <= 1'b0;
    end else begin
      edge_gap <= edge_emit && edge_last;
    end
  end
""", re.M)
    replace_once(r"(end else if \()([^)]*)(\) begin\n\s*if \(dec_valid && tag_decide && tag_line_end\))",
                 r"\1\2 && !edge_gap\3")
    replace_once(r"(assign\s+incoming_valid\s*=[^;]*?)(dec_valid\s*&&\s*tag_decide)", r"\1!edge_gap && \2")

    copies = [name for name in re.findall(r"^\s*(stall_copy_\w+)\s*<=\s*skid_valid_next\s*;", text, re.M)
              if name != local]
    if not copies:
        fail("a stall copy set from skid_valid_next")
    for name in copies:
        replace_once(rf"(^\s*{name}\s*<=\s*)skid_valid_next\s*;",
                     r"\1skid_valid_next || (edge_emit && edge_last);", re.M)

else:
    sys.exit(f"output_stage_fault: unknown kind {kind}")

open(path, "w").write(text)
