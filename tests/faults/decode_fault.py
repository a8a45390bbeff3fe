# DELIBERATE TEST BUG
# Damages the grade's patched copy of the input stage in place, in the decode of a beat that waits in the port
# register. "dropped" loses a beat that waits as a flush starts. "late" decodes a mid-line frame start that waited
# through a stall one cycle after the stall ends. "early-flush" raises s_axis_tready in the cycle of the last
# flush beat, and "early-pad" in the cycle in which the held frame start enters, one cycle before cfar does.
# "meet-dropped" drops a held mid-line frame start when a flush request meets it during its pad.
import sys

kind = sys.argv[1]
path = sys.argv[2]
text = open(path).read()

STREAM = "  assign stream_beat = take & ~port_user & in_frame_q;\n"
TAKE = "  assign take = waiting & advance & (core_enable | ~port_midline);\n"
HELD = "  assign held_d = midline_start | (held_q & ~held_beat);\n"
READY = "  assign ready_d = ~(pad_d | (flush_left_d != '0) | held_d | flush_pending_d | flush_waiting);\n"

changes = {
    "dropped": (STREAM, "  assign stream_beat = take & ~port_user & in_frame_q & ~flush_start;\n"),
    "late": (TAKE, """  logic advance_before;

  always_ff @(posedge clk) begin
    advance_before <= advance;
  end

  assign take = waiting & advance & (core_enable | ~port_midline) & (advance_before | ~port_midline);
"""),
    "early-flush": (READY, "  assign ready_d = ~(pad_d | ((flush_left_d != '0) & ~((flush_left_d == 4'd1) "
                           "& (column_d == LAST_BEAT))) | held_d | flush_pending_d | flush_waiting);\n"),
    "meet-dropped": (HELD, "  assign held_d = midline_start | (held_q & ~held_beat & ~flush_start);\n"),
    "early-pad": (READY, "  assign ready_d = ~(pad_d | (flush_left_d != '0) | flush_pending_d | flush_waiting);\n"),
}

if kind not in changes:
    sys.exit(f"decode_fault: unknown kind {kind} ({', '.join(changes)})")
old, new = changes[kind]
if text.count(old) != 1:
    sys.exit(f"decode_fault: {old.strip()!r} not found once in {path}")
open(path, "w").write(text.replace(old, new))
