# DELIBERATE TEST BUG
# Plants two failures of the listed assertions after the first rst_n assertion into a log of a listed run, as
# the issue of a read meeting a write on a line-buffer macro, or a lost right-edge beat, after a reset would give.
import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
late = [
    "ERROR: build/r14/src/rtl/cfar_line_buffer.sv:184: [ProcAssertFail] concurrent assertion failed",
    "       Time: 2500000000  Scope: cfar_tb.dut.u_line_buffer.one_access_a_macro",
    "ERROR: build/r14/src/rtl/cfar_output.sv:250: [ProcAssertFail] concurrent assertion failed",
    "       Time: 2600000000  Scope: cfar_tb.dut.u_output.edge_slots_empty",
]
marks = [index for index, line in enumerate(lines) if line.startswith("RESET MARK:")]
if len(marks) != 1:
    sys.exit(f"late_assertion_log: no single RESET MARK line in {path}")
lines[marks[0] + 1:marks[0] + 1] = late
open(path, "w").write("\n".join(lines) + "\n")
