# DELIBERATE TEST BUG
# Undoes one of release 1.4's mends in a patched RTL copy in place. "stall-wait" (cfar_config.sv) holds the flush
# start pulse off while the output stalls the block. "waiting-ready" (cfar_input.sv) lets the ready rise while a
# flush request waits for the running flush to end. "reset-ready" (cfar_regs.sv) drives hreadyout from the
# data-phase flops alone. "turn-valid" (the one-lane cfar_input.sv) carries the odd-pixel turn across a stall
# only when a beat entered, as before the mend. "idle-start" (cfar_config.sv) starts a flush only from idle, so a
# request that waits for the running flush is not started as that flush ends.
import re
import sys

kind = sys.argv[1]
path = sys.argv[2]
text = open(path).read()

changes = {
    "stall-wait": (r"assign flush_go = flush_request_sync && !core_rst && ",
                   "assign flush_go = flush_request_sync && !core_rst && !stall && "),
    "waiting-ready": (r" \| flush_waiting\)", ")"),
    "reset-ready": (r"assign ahb_hreadyout = bus_ready \|\| !ahb_hresetn;", "assign ahb_hreadyout = bus_ready;"),
    "turn-valid": (r"\(~advance & odd_turn_q\)", "(~advance & beat_valid)"),
    "idle-start": (r"\(\(flush_state == FLUSH_IDLE\) \|\| \(flush_waiting && flush_done\)\)", "(flush_state == FLUSH_IDLE)"),
}

if kind not in changes:
    sys.exit(f"mend_fault: unknown kind {kind} ({', '.join(changes)})")
pattern, replacement = changes[kind]
found = len(re.findall(pattern, text))
if found != 1:
    sys.exit(f"mend_fault: {pattern!r} found {found} times in {path}, not once")
open(path, "w").write(re.sub(pattern, lambda match: replacement, text))
