include = "signoff/cfar.limits.toml"
design = "eco/design.json"

[vars]
build = "build/spare"

[files]
synth = "build/eco/synth.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfar_func.sdc"]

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

# SPARE BASE
# Release 1.3's spare cells are laid into release 1.2's final layout (commit f873cee) in the free sites, with every
# released cell, the clock tree's cells and sinks, and the ports kept. The spare base keeps release 1.2's synthesis
# and function.
[frozen]
start = "build/eco/5_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "spare_*",                                # spare gates, flip-flops and tie cells, and the tie nets
]
reason = "the spare base adds unconnected spare cells with inputs tied low and their tie cells, and changes nothing else"

[[goal]]
figure = "setup_slack_ns"
min = 0.021

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 134.2                         # 1.2: 133.73

[[goal]]
figure = "cell_area_um2"
max = 10500                         # 1.2: 10,342, and at most 1.5% of it for the spares

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# FAULTS
# One cluster left out of the final DEF puts the cells around its grid point out of the spares' reach.
[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/faults/spare_drop_cluster.py build/spare/5_final.def c18"
command = "make spare-reach"
says = "SPARE REACH FAIL"
needs = ["build/spare/5_final.def"]

# A spare flip-flop given a clock and data but left off the chains must fail both chain counts.
[[fault]]
name = "spare_flop_off_chain"
build = "make plant DB=build/spare/5_final.odb SCRIPT=tests/faults/spare_flop_live.tcl"
command = "make scan-shift BUILD=build/spare NETLIST=build/spare/5_final.odb"
says = "SCAN SHIFT FAIL: 1 scan flip-flops are on no chain"
needs = ["build/spare/5_final.odb"]

[[fault]]
name = "spare_flop_off_chain_floorplan"
build = "make plant DB=build/spare/5_final.odb SCRIPT=tests/faults/spare_flop_live.tcl"
command = "make spare-floorplan"
says = "1 scan flip-flops on none"
needs = ["build/spare/5_final.odb"]

# Nine spare inputs on the TIEHI of c05, through a net that a patch named, break the tie cell limit.
[[fault]]
name = "spare_tie_overload"
build = "python3 tests/faults/spare_tie_overload.py build/spare/5_final.def"
command = "make spare-reach"
says = "drives 9 loads on net version_one"
needs = ["build/spare/5_final.def"]
