include = "signoff/cfar_1600.limits.toml"
design = "1600/design.json"

# Faster speed grade, level cfar_1600: release 1.3's design with clk at 1.6 GHz in release 1.0's L (the
# architecture plan, section Faster speed grade cfar_1600). Its sources are release 1.3's with the grade's patch
# series applied, in build/1600/src.
[vars]
build = "build/1600"

[files]
synth = "$build/synth.v"
def = "$build/5_final.def"
gds = "$build/5_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfar_1600_func.sdc"]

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/cfar_1600.lef"
built = "$build/views/cfar_1600.lef"

[[rebuilt]]
committed = "views/cfar_1600_*.lib"
built = "$build/views/cfar_1600_*.lib"

# EXTRA BENCH
# The stall snapshot run (make 1600-stall-snapshots) counts for coverage and mutants too, because none of the
# released runs catches a snapshot that misses a carry of the split STALLS counter.
[[extra_bench]]
top = "cfar_tb"
files = ["build/1600/stall_snapshots/cfar_stall_snapshot_tb.sv"]
plusargs = ["+test=stall_snapshots +case=workload +cases=build/1600/src/tests/cases"]

# BENCH FAULTS
# Release 1.3's planted faults that its bench catches, each damaging the grade's patched copy.
[[fault]]
name = "g1600_bench_latency_two_output_stages"
build = "make 1600-src && python3 tests/faults/output_stage_fault.py latency build/1600/src/rtl/cfar_output.sv"
fails = "bench:run/test=gaps"

[[fault]]
name = "g1600_bench_throughput_gap_after_right_edge"
build = "make 1600-src && python3 tests/faults/output_stage_fault.py throughput build/1600/src/rtl/cfar_output.sv"
fails = "bench:run/test=workload"

[[fault]]
name = "g1600_eco_saturated_held_beat"
build = "make 1600-src && python3 tests/faults/eco_saturated_fault.py ready build/1600/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"

[[fault]]
name = "g1600_eco_saturated_edge_pixels"
build = "make 1600-src && python3 tests/faults/eco_saturated_fault.py edges build/1600/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"

[[fault]]
name = "g1600_eco_saturated_entries_kept"
build = "make 1600-src && python3 tests/faults/eco_saturated_fault.py entries build/1600/src/rtl/cfar_output.sv"
fails = "bench:run/test=saturated"

[[fault]]
name = "g1600_version_value"
build = "make 1600-src && python3 tests/faults/version_fault.py value build/1600/src/rtl/cfar_regs.sv"
fails = "bench:run/test=version"

[[fault]]
name = "g1600_version_alias"
build = "make 1600-src && python3 tests/faults/version_fault.py alias build/1600/src/rtl/cfar_regs.sv"
fails = "bench:run/test=registers"

# The stall snapshots run in the project's own copy of the grade's bench (make 1600-stall-snapshots), on the
# sources that the build makes again and damages around u_config in the top.
[[fault]]
name = "g1600_stall_snapshot_late_count"
build = "make 1600-src && python3 tests/faults/stall_count_fault.py late build/1600/src/rtl/cfar.sv"
command = "make 1600-stall-snapshots"
says = "of a snapshot in a long stall fits no core cycle"

[[fault]]
name = "g1600_stall_snapshot_carry_missed"
build = "make 1600-src && python3 tests/faults/stall_count_fault.py carry 8 build/1600/src/rtl/cfar.sv"
command = "make 1600-stall-snapshots"
says = "of a snapshot in a long stall fits no core cycle"

# The directed bench of the STALLS counter alone (make 1600-stalls), on a copy whose snapshot drops this cycle's
# carry out of the low part.
[[fault]]
name = "g1600_stalls_carry_late"
build = "make 1600-src && python3 tests/faults/stalls_carry_late.py build/1600/src/rtl/cfar_config.sv"
command = "make 1600-stalls"
says = "STALLS CHECK FAIL"

# The directed runs of the input decode (make 1600-flush-decode, make 1600-frame-stall and make 1600-flush-meet), on
# copies whose decode of a beat that waits in the port register, or of a held frame start that a flush meets, goes
# wrong. None of them fails a released run.
[[fault]]
name = "g1600_flush_decode_dropped_beat"
build = "make 1600-src && python3 tests/faults/decode_fault.py dropped build/1600/src/rtl/cfar_input.sv"
command = "make 1600-flush-decode"
says = "FLUSH DECODE CHECK FAIL"

[[fault]]
name = "g1600_flush_decode_early_ready"
build = "make 1600-src && python3 tests/faults/decode_fault.py early-flush build/1600/src/rtl/cfar_input.sv"
command = "make 1600-flush-decode"
says = "s_axis_tready 1, expected 0"

[[fault]]
name = "g1600_frame_stall_late_decode"
build = "make 1600-src && python3 tests/faults/decode_fault.py late build/1600/src/rtl/cfar_input.sv"
command = "make 1600-frame-stall"
says = "s_axis_tready 0, expected 1"

[[fault]]
name = "g1600_frame_stall_early_ready"
build = "make 1600-src && python3 tests/faults/decode_fault.py early-pad build/1600/src/rtl/cfar_input.sv"
command = "make 1600-frame-stall"
says = "s_axis_tready 1, expected 0"

[[fault]]
name = "g1600_flush_meet_held_dropped"
build = "make 1600-src && python3 tests/faults/decode_fault.py meet-dropped build/1600/src/rtl/cfar_input.sv"
command = "make 1600-flush-meet"
says = "FLUSH MEET CHECK FAIL"

# LAYOUT CHECK FAULTS
# The grade's own checks (make 1600-checks and the CI steps). Each build damages the copy's sources or layout in
# place, so that the same command passes on a clean copy.
[[fault]]
name = "1600_xcheck_output_valid_reset"
build = "make 1600-src && python3 tests/faults/x1_output_valid_reset.py build/1600/src/rtl/cfar_output.sv"
command = "make 1600-xcheck"
says = "XCHECK FAIL"
needs = ["build/1600/synth.v"]

[[fault]]
name = "1600_lanes_guard_one_lane"
patch = "tests/faults/lanes_guard_one_lane.patch"
build = "make 1600-src"
command = "make 1600-lanes"
says = "LANES CHECK FAIL"

[[fault]]
name = "1600_scan_shift_swapped_inputs"
build = "tclsh tests/faults/scan_swap.tcl build/1600/5_final.def build/1600/5_final.def"
command = "make 1600-scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/1600/5_final.def"]

[[fault]]
name = "1600_vt_share_all_slvt"
build = "tclsh tests/faults/slvt_everywhere.tcl build/1600/5_final.def build/1600/5_final.def"
command = "make 1600-vt-share DB=build/1600/5_final.def"
says = "VT SHARE FAIL"
needs = ["build/1600/5_final.def"]

[[fault]]
name = "1600_flow_router_marker"
build = "tclsh tests/faults/router_marker.tcl build/1600/reports/4_eco_drc.rpt"
command = "make 1600-check-flow"
says = "FLOW CHECK FAIL"
needs = ["build/1600/5_final.odb", "build/1600/reports/4_route_drc.rpt", "build/1600/reports/4_eco_drc.rpt"]

[[fault]]
name = "1600_closure_sram_as_register"
patch = "tests/faults/closure_sram_as_register.patch"
command = "make 1600-closure"
says = "endpoint is an SRAM pin, not a register data pin"
needs = ["build/1600/5_final.odb"]

# The footer's uncertainty is read from the constraints as loaded, so a lost one fails the report.
[[fault]]
name = "1600_closure_no_clk_uncertainty"
patch = "tests/faults/closure_no_clk_uncertainty.patch"
command = "make 1600-closure"
says = "FAIL no setup uncertainty on clk in the constraints as loaded"
needs = ["build/1600/5_final.odb"]

[[fault]]
name = "1600_clock_tree_open_hclk"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/open_hclk_port.tcl"
command = "make 1600-clock-tree"
says = "clock hclk has no net at its source"
needs = ["build/1600/5_final.odb"]

# The cluster at the west end of the row below the line buffer has no neighbour to its north or west.
[[fault]]
name = "1600_spare_cluster_missing"
build = "python3 tests/faults/spare_drop_cluster.py build/1600/5_final.def c29"
command = "make 1600-reach"
says = "SPARE REACH FAIL"
needs = ["build/1600/5_final.def"]

# The proof's verdict is the checker's own message, so the fault is judged by the exit of the proof step.
[[fault]]
name = "1600_equiv_nand_to_nor"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/nand_to_nor.tcl"
command = "make 1600-equiv"
says = "1600-equiv-proof] Error 1"
needs = ["build/1600/5_final.odb", "build/1600/synth.v", "build/1600/stages/*"]

# The floorplan and scan check of the L. Each build damages the copy's placed database, or its final one for the
# wiring, in place.
[[fault]]
name = "1600_floorplan_notch_without_blockage"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/notch_without_blockage.tcl"
command = "make 1600-check-floorplan"
says = "FAIL notch has a hard placement blockage at the northeast corner"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_moved_outline"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/grow_outline.tcl"
command = "make 1600-check-floorplan"
says = "FAIL die"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_utilization"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/extra_buffers.tcl"
command = "make 1600-check-floorplan"
says = "FAIL utilization over the L"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_cell_in_notch"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/cell_in_notch.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 1 instances in the notch"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_cell_over_macro"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/cell_over_macro.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 1 cells over a macro"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_cell_in_halo"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_cell_in_halo.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 1 cells inside the 1.0 um macro halo"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_untapped_row"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/untapped_row.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 1 of 440 rows without a TAPCELL"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_turned_line_buffer"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/turn_line_buffer.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 6 of 6 fakeram_256x128 macros upright, each pair facing a 7.95 um channel (1 turned"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_macro_off_grid"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_off_grid_macro.tcl"
command = "make 1600-check-floorplan"
says = "FAIL fakeram_256x128 macros on the row grid in the arm (1 off the grid"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_pin_wrong_edge"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_pin_wrong_edge.tcl"
command = "make 1600-check-floorplan"
says = "1 misplaced: m_axis_tvalid"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_unplaced_pin"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_unplaced_pin.tcl"
command = "make 1600-check-floorplan"
says = "0 without an edge, 1 unplaced: scan_en"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_rail_in_notch_clearance"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/rail_at_notch.tcl"
command = "make 1600-check-floorplan"
says = "FAIL M2 keeps"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_ground_without_m9"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/ground_without_m9.tcl"
command = "make 1600-check-floorplan"
says = "FAIL 1 supply nets with straps on M8 and M9"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_unbalanced_chain"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_unbalanced_chain.tcl"
command = "make 1600-check-floorplan"
says = "FAIL clk chains from"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_cross_domain_chain"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_cross_domain_chain.tcl"
command = "make 1600-check-floorplan"
says = "FAIL scan chain 7:"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_spare_flop_off_chain"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/spare_flop_clocked.tcl"
command = "make 1600-check-floorplan"
says = "1 scan flip-flops on none"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_tiehi_open"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_tiehi_open.tcl"
command = "make 1600-check-floorplan"
says = "1 unconnected: c05"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_tie_overload"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/tie_overload.tcl"
command = "make 1600-check-floorplan"
says = "FAIL spare tie cells drive at most 8 loads (1 over"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_loose_spare"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/x1_loose_spare.tcl"
command = "make 1600-check-floorplan"
says = "FAIL every spare cell fixed and dont_touch (1 not)"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_spare_at_notch"
build = "make plant DB=build/1600/2_place.odb SCRIPT=tests/faults/spare_at_notch.tcl"
command = "make 1600-check-floorplan"
says = "FAIL spare cells keep 5.0 um from the notch (1 closer"
needs = ["build/1600/2_place.odb"]

[[fault]]
name = "1600_floorplan_signal_on_m8"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/x1_signal_on_m8.tcl"
command = "make 1600-floorplan-check"
says = "FAIL 1 signal nets wired above M7"
needs = ["build/1600/5_final.odb"]

# The decode runs and the stall snapshots on the final netlist, which the router writes from a final database
# damaged in place: a port register bit on a tie-low net, or the port register's clock gate held open.
[[fault]]
name = "1600_flush_decode_netlist_port_bit"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/port_bit_low.tcl"
command = "make 1600-flush-decode-netlist"
says = "FLUSH DECODE CHECK FAIL"
needs = ["build/1600/5_final.odb"]

[[fault]]
name = "1600_frame_stall_netlist_port_gate_open"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/port_gate_open.tcl"
command = "make 1600-frame-stall-netlist"
says = "FRAME STALL CHECK FAIL"
needs = ["build/1600/5_final.odb"]

[[fault]]
name = "1600_stall_snapshots_netlist_port_gate_open"
build = "make plant DB=build/1600/5_final.odb SCRIPT=tests/faults/port_gate_open.tcl"
command = "make 1600-stall-snapshots-netlist"
says = "STALL SNAPSHOT CHECK FAIL"
needs = ["build/1600/5_final.odb"]

# VIEW FAULTS
# The build damages the copy's views in place, and the checks read them without rebuilding them.
[[fault]]
name = "1600_drop_in_moved_pin"
build = "python3 tests/faults/drop_in_moved_pin.py build/1600/views/cfar_1600.lef"
command = "make 1600-check-drop-in"
says = "FAIL pin m_axis_tvalid: M5 RECT 148.032 114.52 148.056 114.92 moved by 0.048 0"
needs = ["build/1600/views/cfar_1600.lef"]

[[fault]]
name = "1600_abstract_notch_obstruction"
build = "python3 tests/faults/abstract_notch_obstruction.py build/1600/views/cfar_1600.lef build/1600/5_final.def"
command = "make 1600-check-abstract"
says = "ABSTRACT CHECK FAIL"
needs = ["build/1600/views/cfar_1600.lef", "build/1600/5_final.def", "build/1600/views/cfar_1600.v"]

[[fault]]
name = "1600_liberty_underated_output"
build = "python3 tests/faults/liberty_underated_output.py build/1600/views/cfar_1600_ff.lib"
command = "make 1600-check-liberty"
says = "FAIL cfar_1600_ff.lib m_axis_tvalid: late clock-to-output"
needs = ["build/1600/views/cfar_1600_ss.lib", "build/1600/views/cfar_1600_tt.lib", "build/1600/views/cfar_1600_ff.lib",
  "build/1600/views/cfar_1600.v", "build/1600/reports/views_ss_outputs.rpt", "build/1600/reports/views_tt_outputs.rpt",
  "build/1600/reports/views_ff_outputs.rpt"]

[[fault]]
name = "1600_library_macro_named_cfar"
build = "python3 tests/faults/library_names.py lef cfar_1600 build/1600/views/cfar_1600.lef"
command = "make 1600-check-library"
says = "FAIL LEF macro or FOREIGN names in more than one view: cfar"
needs = ["build/1600/views/cfar_1600.lef", "build/1600/views/cfar_1600_ss.lib", "build/1600/views/cfar_1600_tt.lib",
  "build/1600/views/cfar_1600_ff.lib"]

# The grade's runs of release 1.4's mends: each fault undoes one mend in the grade's patched RTL of the copy.
[[fault]]
name = "g1600_flush_waits_for_stall"
build = "make 1600-src && python3 tests/faults/mend_fault.py stall-wait build/1600/src/rtl/cfar_config.sv"
command = "make 1600-flush-stall"
says = "FLUSH STALL CHECK FAIL"

[[fault]]
name = "g1600_ready_between_flushes"
build = "make 1600-src && python3 tests/faults/mend_fault.py waiting-ready build/1600/src/rtl/cfar_input.sv"
command = "make 1600-flush-twice"
says = "FLUSH TWICE CHECK FAIL"

[[fault]]
name = "g1600_hreadyout_low_in_reset"
build = "make 1600-src && python3 tests/faults/mend_fault.py reset-ready build/1600/src/rtl/cfar_regs.sv"
command = "make 1600-bus-reset-ready"
says = "BUS RESET READY CHECK FAIL"
