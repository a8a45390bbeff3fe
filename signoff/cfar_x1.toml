include = "signoff/cfar_x1.limits.toml"
design = "x1/design.json"

# One-lane derivative, level cfar_x1: the release 1.3 design at LANES = 1 with four 256x64 column memories and a
# rectangular outline (the architecture plan, section One-lane derivative). Its sources are release 1.3's with the
# derivative's patch series applied, in build/x1/src.
[vars]
build = "build/x1"

[files]
synth = "$build/synth.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfar_x1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfar_x1_shift.sdc"]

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
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.sv"]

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/cfar_x1.lef"
built = "$build/views/cfar_x1.lef"

[[rebuilt]]
committed = "views/cfar_x1_*.lib"
built = "$build/views/cfar_x1_*.lib"

# FAULTS
# Each damages the derivative's patched RTL in the copy, so that the one-lane bench must catch it.
[[fault]]
name = "x1_idle_lane"
build = "make x1-src && python3 tests/faults/x1_idle_lane.py build/x1/src/rtl/cfar_input.sv"
fails = "bench:run/test=workload"

[[fault]]
name = "x1_even_saturated"
build = "make x1-src && python3 tests/faults/x1_even_saturated.py build/x1/src/rtl/cfar_output.sv"
fails = "bench:run/test=pairs"

# The reset check runs on sources that x1-src makes again, damaged in the copy.
[[fault]]
name = "x1_xcheck_output_valid_reset"
build = "make x1-src && python3 tests/faults/x1_output_valid_reset.py build/x1/src/rtl/cfar_output.sv"
command = "make x1-xcheck"
says = "XCHECK FAIL"
needs = ["build/x1/synth.v"]

[[fault]]
name = "x1_lanes_guard_two_lanes"
build = "make x1-src && python3 tests/faults/x1_lanes_guard.py build/x1/src/rtl/cfar.sv"
command = "make x1-lanes"
says = "LANES CHECK FAIL"

# The build damages the copy's final layout in place, so that the same command passes on a clean copy.
[[fault]]
name = "x1_scan_shift_swapped_inputs"
build = "tclsh tests/faults/scan_swap.tcl build/x1/5_final.def build/x1/5_final.def"
command = "make x1-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/x1/5_final.def"]

[[fault]]
name = "x1_clock_tree_open_hclk"
build = "make plant DB=build/x1/5_final.odb SCRIPT=tests/faults/open_hclk_port.tcl"
command = "make x1-clock-tree"
says = "clock hclk has no net at its source"
needs = ["build/x1/5_final.odb"]

[[fault]]
name = "x1_flow_router_marker"
build = "tclsh tests/faults/router_marker.tcl build/x1/reports/4_eco_drc.rpt"
command = "make x1-check-flow"
says = "FLOW CHECK FAIL"
needs = ["build/x1/5_final.odb", "build/x1/reports/4_route_drc.rpt", "build/x1/reports/4_eco_drc.rpt"]

[[fault]]
name = "x1_closure_sram_as_register"
patch = "tests/faults/closure_sram_as_register.patch"
command = "make x1-closure"
says = "endpoint is an SRAM pin, not a register data pin"
needs = ["build/x1/5_final.odb"]

# One cluster left out of the final DEF puts the cells around its grid point out of the spares' reach.
[[fault]]
name = "x1_spare_cluster_missing"
build = "python3 tests/faults/spare_drop_cluster.py build/x1/5_final.def c10"
command = "make x1-reach"
says = "SPARE REACH FAIL"
needs = ["build/x1/5_final.def"]

# The floorplan and scan check of the rectangle. Each build damages the copy's placed database, or its final one
# for the wiring, in place. The start utilization reads the synthesized netlist beside it.
[[fault]]
name = "x1_floorplan_turned_column_macro"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_turn_column_macro.tcl"
command = "make x1-check-floorplan"
says = "FAIL 4 of 4 fakeram_256x64 macros upright in pairs"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_line_buffer_clock_away"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_flip_line_buffer.tcl"
command = "make x1-check-floorplan"
says = "1 with the clock pin away from the hub"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_short_hub"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_raise_column_macros.tcl"
command = "make x1-check-floorplan"
says = "FAIL column macros at the west edge below the line buffer"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_macro_off_grid"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_off_grid_macro.tcl"
command = "make x1-check-floorplan"
says = "FAIL fakeram_256x128 macros on the row grid (1 off the grid)"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_pin_wrong_edge"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_pin_wrong_edge.tcl"
command = "make x1-check-floorplan"
says = "1 misplaced: m_axis_tvalid"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_unplaced_pin"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_unplaced_pin.tcl"
command = "make x1-check-floorplan"
says = "0 without an edge, 1 unplaced"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_unbalanced_chain"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_unbalanced_chain.tcl"
command = "make x1-check-floorplan"
says = "FAIL chains from"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_cross_domain_chain"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_cross_domain_chain.tcl"
command = "make x1-check-floorplan"
says = "in the order clk then hclk then clk"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_tiehi_open"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_tiehi_open.tcl"
command = "make x1-check-floorplan"
says = "1 unconnected: c05"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_loose_spare"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_loose_spare.tcl"
command = "make x1-check-floorplan"
says = "FAIL every spare cell fixed and dont_touch (1 not)"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_cell_over_macro"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_cell_over_macro.tcl"
command = "make x1-check-floorplan"
says = "FAIL 1 cells over a macro"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_cell_in_halo"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_cell_in_halo.tcl"
command = "make x1-check-floorplan"
says = "FAIL 1 cells inside the 1.0 um macro halo"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_untapped_row"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_untapped_row.tcl"
command = "make x1-check-floorplan"
says = "FAIL 1 of 627 rows without a TAPCELL"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_placed_utilization"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_extra_cells.tcl"
command = "make x1-check-floorplan"
says = "FAIL placed utilization"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_start_utilization"
build = "python3 tests/faults/x1_netlist_growth.py build/x1/synth.v"
command = "make x1-check-floorplan"
says = "FAIL start utilization"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_moved_outline"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_grow_outline.tcl"
command = "make x1-check-floorplan"
says = "FAIL die"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_notch_blockage"
build = "make plant DB=build/x1/2_place.odb SCRIPT=tests/faults/x1_notch_blockage.tcl"
command = "make x1-check-floorplan"
says = "FAIL rectangle without a notch"
needs = ["build/x1/2_place.odb", "build/x1/synth.v"]

[[fault]]
name = "x1_floorplan_signal_on_m8"
build = "make plant DB=build/x1/5_final.odb SCRIPT=tests/faults/x1_signal_on_m8.tcl"
command = "make x1-floorplan-check"
says = "FAIL 1 signal nets wired above M7"
needs = ["build/x1/5_final.odb", "build/x1/synth.v"]

# The stall mark runs in the project's own copy of the one-lane bench (make x1-stall-mark), written first and then
# damaged in place.
[[fault]]
name = "x1_stall_mark_first_unstalled"
build = "make x1-src && make build/x1/stall/cfar_stall_tb.sv && python3 tests/faults/x1_stall_first_unstalled.py build/x1/stall/cfar_stall_tb.sv"
command = "make x1-stall-mark"
says = "STALL MARK FAIL"

[[fault]]
name = "x1_floorplan_wire_at_east_edge"
build = "make plant DB=build/x1/5_final.odb SCRIPT=tests/faults/x1_wire_at_east_edge.tcl"
command = "make x1-floorplan-check"
says = "FAIL M4 keeps 0.050 um from the east edge"
needs = ["build/x1/5_final.odb", "build/x1/synth.v"]

# The build damages the copy's views in place, and the checks read them without rebuilding them.
[[fault]]
name = "x1_abstract_east_edge_obstruction"
build = "python3 tests/faults/x1_abstract_east_obstruction.py build/x1/views/cfar_x1.lef"
command = "make x1-check-abstract"
says = "FAIL 1 OBS shapes inside their layer's clearance from the east edge"
needs = ["build/x1/views/cfar_x1.lef", "build/x1/5_final.def", "build/x1/views/cfar_x1.v"]

[[fault]]
name = "x1_abstract_output_pin_on_m5"
build = "python3 tests/faults/x1_abstract_pin_layer.py build/x1/views/cfar_x1.lef"
command = "make x1-check-abstract"
says = "FAIL 1 pins off their layer: m_axis_tvalid on M5, not M4"
needs = ["build/x1/views/cfar_x1.lef", "build/x1/5_final.def", "build/x1/views/cfar_x1.v"]

[[fault]]
name = "x1_liberty_underated_output"
build = "python3 tests/faults/liberty_underated_output.py build/x1/views/cfar_x1_ff.lib"
command = "make x1-check-liberty"
says = "FAIL cfar_x1_ff.lib m_axis_tvalid: late clock-to-output"
needs = ["build/x1/views/cfar_x1_ss.lib", "build/x1/views/cfar_x1_tt.lib", "build/x1/views/cfar_x1_ff.lib",
  "build/x1/views/cfar_x1.v", "build/x1/reports/views_ss_outputs.rpt", "build/x1/reports/views_tt_outputs.rpt",
  "build/x1/reports/views_ff_outputs.rpt"]

# The library check compares the damaged copy with release 1.3's committed views.
[[fault]]
name = "x1_library_macro_named_cfar"
build = "python3 tests/faults/x1_library_names.py lef build/x1/views/cfar_x1.lef"
command = "make x1-check-library"
says = "FAIL LEF macro or FOREIGN names in more than one view: cfar"
needs = ["build/x1/views/cfar_x1.lef", "build/x1/views/cfar_x1_ss.lib", "build/x1/views/cfar_x1_tt.lib",
  "build/x1/views/cfar_x1_ff.lib"]

[[fault]]
name = "x1_library_liberty_named_cfar"
build = "python3 tests/faults/x1_library_names.py liberty build/x1/views/cfar_x1_ss.lib"
command = "make x1-check-library"
says = "FAIL ss: library names"
needs = ["build/x1/views/cfar_x1.lef", "build/x1/views/cfar_x1_ss.lib", "build/x1/views/cfar_x1_tt.lib",
  "build/x1/views/cfar_x1_ff.lib"]

[[fault]]
name = "x1_library_narrow_bus_type"
build = "python3 tests/faults/x1_library_bus_type.py build/x1/views/cfar_x1_tt.lib"
command = "make x1-check-library"
says = "bus type m_axis_tdata differs"
needs = ["build/x1/views/cfar_x1.lef", "build/x1/views/cfar_x1_ss.lib", "build/x1/views/cfar_x1_tt.lib",
  "build/x1/views/cfar_x1_ff.lib"]

# The one-lane runs of release 1.4's mends: each fault undoes one mend in the derivative's patched RTL of the copy.
[[fault]]
name = "x1_flush_waits_for_stall"
build = "make x1-src && python3 tests/faults/mend_fault.py stall-wait build/x1/src/rtl/cfar_config.sv"
command = "make x1-flush-stall"
says = "FLUSH STALL CHECK FAIL"

# The one-lane ready is low in the cycle after each flush beat anyway, so the waiting request's ready term is
# planted on the start of the next flush instead.
[[fault]]
name = "x1_next_flush_not_started"
build = "make x1-src && python3 tests/faults/mend_fault.py idle-start build/x1/src/rtl/cfar_config.sv"
command = "make x1-flush-rerun"
says = "FLUSH RERUN CHECK FAIL"

[[fault]]
name = "x1_turn_lost_in_stall"
build = "make x1-src && python3 tests/faults/mend_fault.py turn-valid build/x1/src/rtl/cfar_input.sv"
command = "make x1-idle-ready"
says = "IDLE READY CHECK FAIL"

[[fault]]
name = "x1_hreadyout_low_in_reset"
build = "make x1-src && python3 tests/faults/mend_fault.py reset-ready build/x1/src/rtl/cfar_regs.sv"
command = "make x1-bus-reset"
says = "BUS RESET CHECK FAIL"
