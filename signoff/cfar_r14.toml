include = "signoff/cfar.limits.toml"
design = "eco/1.4/design.json"

[vars]
build = "build/r14"
metal = "build/metal"

[files]
synth = "$build/synth.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfar_r14_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_shift.sdc"]

# PORTS
# The specification names no neighbour, so every port gets the SDC's stand-in: a BUFx4 port buffer and 5 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Shift mode keeps the functional budgets in ps, and the tester gets a fifth of the shift period on the scan ports.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The scan ports are idle in functional mode; the SDC gives them 100 ps budgets there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["sim/fakeram7_128x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-addressed and at most 18 bits wide, and a NONSEQ transfer is served like a SEQ one"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_request", "u_regs.commit_request", "u_regs.snapshot_request", "u_regs.flush_request", "u_regs.error_seen"]
reason = "fabric requests and error acknowledges enter the core through cfar_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_acknowledge", "u_config.snapshot_acknowledge", "u_config.flush_acknowledge", "u_config.error_request"]
reason = "core acknowledges and error requests enter the fabric through cfar_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_guard", "u_regs.config_recip", "u_regs.config_floor", "u_regs.g_table*"]
reason = "configuration words are stable while the commit request is high, and the core takes them once it sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_pixels", "u_config.snapshot_detections", "u_config.snapshot_stalls", "u_config.snapshot_saturated"]
reason = "snapshot words are stable while the snapshot acknowledge is high, and the fabric copies them once it sees the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asserted asynchronously and released through cfar_reset_sync"

# RELEASE 1.4
# The flush and bus-reset mends, laid into release 1.3's final layout by a functional ECO. Ports, pins, outline,
# every released cell's place and the clock tree stay; the patch's cells go into the gaps that the fill leaves.
[frozen]
start = "$metal/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # REMOVED CELLS: the old cones of the changed register inputs and of hreadyout (written by make r14-except)
  "_086916_",
  "_086917_",
  "_086918_",
  "_086998_",
  "_086999_",
  "_095584_",
  "_095620_",
  "_095622_",
  "_095714_",
  "_095720_",
  "remap3962",
  "remap3963",
  "remap4113",
  "remap4172",
  # END OF REMOVED CELLS
]
reason = "the ECO replaces the cones of the flush control's register inputs and of hreadyout, and removes the old ones, which nothing else reads"

# GOALS
[[goal]]
figure = "setup_slack_ns"
min = 0.021

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 134.2                         # 1.3: 133.7

[[goal]]
figure = "cell_area_um2"
max = 10440

# The patch is 24 cells: 20 logic cells of the synthesized netlist and four inverters.
[[goal]]
figure = "cells_added"
max = 36                            # 1.5 times the patch

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/cfar.lef"
built = "$build/views/cfar.lef"

# The corner takes two letters, so the pattern leaves out the one-lane macro's views committed beside these.
[[rebuilt]]
committed = "views/cfar_??.lib"
built = "$build/views/cfar_??.lib"

# FAULTS
# Each undoes one of the mends in the patched RTL of the copy, so that its directed run must catch it.
[[fault]]
name = "r14_flush_waits_for_stall"
build = "make r14-src && python3 tests/faults/mend_fault.py stall-wait build/r14/src/rtl/cfar_config.sv"
command = "make r14-flush-stall"
says = "FLUSH STALL CHECK FAIL"

[[fault]]
name = "r14_ready_between_flushes"
build = "make r14-src && python3 tests/faults/mend_fault.py waiting-ready build/r14/src/rtl/cfar_input.sv"
command = "make r14-flush-twice"
says = "FLUSH TWICE CHECK FAIL"

[[fault]]
name = "r14_hreadyout_low_in_reset"
build = "make r14-src && python3 tests/faults/mend_fault.py reset-ready build/r14/src/rtl/cfar_regs.sv"
command = "make r14-bus-reset-ready"
says = "BUS RESET READY CHECK FAIL"

# The summary of the simulator's released bench runs takes a listed assertion's failure only before the run's
# first rst_n assertion.
[[fault]]
name = "sim_summary_failure_after_reset"
build = "python3 tests/faults/late_assertion_log.py tests/cases/sim_summary/cfar_r14/resets.log"
command = "make sim-summary-planted"
says = "listed failures at or after rst_n first fell"
