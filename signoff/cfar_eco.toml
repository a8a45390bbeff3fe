include = "signoff/cfar.limits.toml"
design = "eco/design.json"

[vars]
build = "build/eco"

[files]
synth = "$build/synth.v"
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

# RELEASE 1.2 ECO
# The functional change is laid into release 1.1's final layout (commit d499f72). Ports, pins, outline and every
# released cell's place stay; the clock tree keeps its cells and places and gains the new sinks.
[frozen]
start = "build/cfar/5_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New sinks and cells of the clock tree
  "u_config.u_gate_saturated*",             # clock gates of the core counter and its snapshot copy
  "u_config.u_gate_snapshot_saturated*",
  "eco_clkbuf_*",                           # their leaf buffers, like those of the gates beside them
  "u_config.saturated*",                    # core counter
  "u_config.snapshot_saturated*",           # snapshot copy
  "u_regs.saturated*",                      # fabric copy
  "u_output.saturated_count*",              # saturated interior pixels of each transfer
  "u_output.output_beat[66]*",              # saturated-lane bits of the output and skid entries
  "u_output.output_beat[67]*",
  "u_output.skid_beat[66]*",
  "u_output.skid_beat[67]*",
  "g_lane[0].u_threshold.dec_tag[4]*",      # lane 0's edge tag at the decision stage, which 1.1 left out
  # REMOVED CELLS: the read-data cone that the new one replaces (written by make eco-except)
  "_095993_",
  "_095994_",
  "_100770_",
  "_100774_",
  "_100778_",
  "_100779_",
  "_102800_",
  "_102801_",
  "_102802_",
  "_102803_",
  "_102903_",
  "_102904_",
  "_102915_",
  "_102916_",
  "_102917_",
  "_102918_",
  "_102932_",
  "_102933_",
  "_103000_",
  "_103053_",
  "_103054_",
  "_103055_",
  "_104068_",
  "_104202_",
  "_104203_",
  "_104204_",
  "_104205_",
  "_104206_",
  "_104207_",
  "_104208_",
  "_104209_",
  "_104210_",
  "_104211_",
  "_104212_",
  "_104213_",
  "_104214_",
  "_104215_",
  "_104216_",
  "_104220_",
  "_104221_",
  "_104222_",
  "_104223_",
  "_104224_",
  "_104225_",
  "_104226_",
  "_104227_",
  "_104228_",
  "_104229_",
  "_104230_",
  "_104231_",
  "_104232_",
  "_104233_",
  "_104234_",
  "_104235_",
  "_104236_",
  "_104501_",
  "_104504_",
  "_104506_",
  "_104508_",
  "_104509_",
  "_104510_",
  "_104511_",
  "_104516_",
  "_104519_",
  "_104520_",
  "_104522_",
  "_104524_",
  "_104525_",
  "_104527_",
  "_104529_",
  "_104530_",
  "_104531_",
  "_104533_",
  "_104535_",
  "_104537_",
  "_104539_",
  "_104542_",
  "_104544_",
  "_104547_",
  "_104548_",
  "_104549_",
  "_104552_",
  "_104555_",
  "_104560_",
  "_104563_",
  "_104566_",
  "_104567_",
  "_104568_",
  "_104572_",
  "_104574_",
  "_104577_",
  "_104580_",
  "_104582_",
  "_104583_",
  "_104584_",
  "_104585_",
  "_104586_",
  "_104587_",
  "_104588_",
  "_104589_",
  "_104590_",
  "_104591_",
  "_104592_",
  "_104593_",
  "_104594_",
  "_104595_",
  "_104596_",
  "_104597_",
  "_104598_",
  "_104599_",
  "_104600_",
  "_104601_",
  "_104602_",
  "_104603_",
  "_104604_",
  "_104606_",
  "_104607_",
  "_104608_",
  "_104609_",
  "_104610_",
  "_104612_",
  "_104613_",
  "_104614_",
  "_104615_",
  "_104632_",
  "_104633_",
  "_104634_",
  "_104635_",
  "_104636_",
  "_104637_",
  "_104638_",
  "_104639_",
  "_104640_",
  "_104643_",
  "_104644_",
  "_104645_",
  "_104646_",
  "_104647_",
  "_104648_",
  "_104649_",
  "_104650_",
  "_104651_",
  "_104690_",
  "_104691_",
  "_104696_",
  "_104697_",
  "_104698_",
  "_104705_",
  "_104706_",
  "_104707_",
  "_104708_",
  "_104709_",
  "_104710_",
  "_104711_",
  "_104712_",
  "_104713_",
  "_104714_",
  "_104715_",
  "_104716_",
  "_104717_",
  "_104718_",
  "_104793_",
  "_104794_",
  "_104795_",
  "_104796_",
  "_104820_",
  "_104821_",
  "_104822_",
  "_104823_",
  "_104824_",
  "_104857_",
  "_104858_",
  "_104859_",
  "_104860_",
  "_104861_",
  "_104862_",
  "_104863_",
  "_104868_",
  "_104871_",
  "_104889_",
  "_104890_",
  "_104891_",
  "_104892_",
  "_104906_",
  "_104907_",
  "_104908_",
  "_104909_",
  "_104923_",
  "_104924_",
  "_104925_",
  "_104926_",
  "_104927_",
  "_104928_",
  "_104929_",
  "_104930_",
  "_104931_",
  "_104932_",
  "_104933_",
  "_104934_",
  "_104935_",
  "_104948_",
  "_104949_",
  "_105047_",
  "_105052_",
  "_105053_",
  "_105058_",
  "_105059_",
  "_105064_",
  "_105065_",
  "_105066_",
  "_105069_",
  "_105076_",
  "_105081_",
  "_105086_",
  "_105087_",
  "_105092_",
  "_105100_",
  "_105101_",
  "_105102_",
  "_105110_",
  "_105111_",
  "_105114_",
  "_105121_",
  "_105122_",
  "_105123_",
  "_105134_",
  "_105135_",
  "_105136_",
  "_105137_",
  "_105138_",
  "_105139_",
  "_105141_",
  "_105142_",
  "_105143_",
  "_105144_",
  "_105145_",
  "_105183_",
  "_105184_",
  "_105185_",
  "_105186_",
  "_105187_",
  "_105188_",
  "_105189_",
  "_105197_",
  "_105198_",
  "_105199_",
  "_105200_",
  "_105201_",
  "_105202_",
  "_105203_",
  "_105204_",
  "_105205_",
  "_105206_",
  "_105207_",
  "_105208_",
  "_105209_",
  "_105210_",
  "_105211_",
  "_105212_",
  "_105213_",
  "_105234_",
  "_105235_",
  "_105236_",
  "_105241_",
  "_105242_",
  "_105243_",
  "_105244_",
  "_105251_",
  "_105274_",
  "_105275_",
  "_105276_",
  "_105277_",
  "_105299_",
  "_105361_",
  "_105362_",
  "_105371_",
  "_105425_",
  "_105427_",
  "_105428_",
  "_105429_",
  "_105430_",
  "_105432_",
  "_105433_",
  "_105437_",
  "_105438_",
  "_105439_",
  "_105442_",
  "_105443_",
  "_105444_",
  "_105445_",
  "_105473_",
  "_105494_",
  "_105495_",
  "_105496_",
  "_105497_",
  "_105498_",
  "_105504_",
  "_105505_",
  "_105506_",
  "_105519_",
  "_105522_",
  "_105523_",
  "_105533_",
  "_105534_",
  "_105535_",
  "_105540_",
  "_105541_",
  "_105542_",
  "_105545_",
  "_105547_",
  "_105548_",
  "_105575_",
  "_105579_",
  "_105580_",
  "_105581_",
  "_105583_",
  "_105584_",
  "_105585_",
  "_105586_",
  "_105587_",
  "_105588_",
  "_105589_",
  "_105590_",
  "_105591_",
  "_105592_",
  "_105593_",
  "_105594_",
  "_105595_",
  "_105596_",
  "rebuffer1913",
  "rebuffer2151",
  "rebuffer2231",
  "rebuffer2232",
  "rebuffer2233",
  "rebuffer2276",
  "rebuffer2430",
  "rebuffer2624",
  "rebuffer2626",
  "rebuffer3203",
  "rebuffer3204",
  # END OF REMOVED CELLS
]
reason = "the ECO adds the SATURATED counter's registers and gates to the clock tree, and removes the old read-data cone, which nothing else reads"

[[goal]]
figure = "setup_slack_ns"
min = 0.021

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 134.2                         # 1.1: 133.67

[[goal]]
figure = "cell_area_um2"
max = 10420

# The patch is 774 cells of the synthesized netlist: 669 logic cells, 103 flip-flops and two clock gates.
[[goal]]
figure = "cells_added"
max = 1161                          # 1.5 times the patch

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/release-1.2/cfar.lef"
built = "$build/views/cfar.lef"

[[rebuilt]]
committed = "views/release-1.2/cfar_*.lib"
built = "$build/views/cfar_*.lib"

# FAULTS
# Each damages the patched RTL in the copy, so that the release 1.2 bench must catch it.
[[fault]]
name = "eco_saturated_held_beat"
build = "make eco-src && python3 tests/faults/eco_saturated_fault.py ready build/eco/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"

[[fault]]
name = "eco_saturated_edge_pixels"
build = "make eco-src && python3 tests/faults/eco_saturated_fault.py edges build/eco/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"

[[fault]]
name = "eco_saturated_entries_kept"
build = "make eco-src && python3 tests/faults/eco_saturated_fault.py entries build/eco/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"
