set platform $::env(FLOW_HOME)/platforms/asap7

if {[string match *.odb $::env(CFAR_DB)]} {
    read_db $::env(CFAR_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] { read_liberty $lib }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
    read_verilog $::env(CFAR_DB)
    link_design cfar
}

# SCAN OUTPUTS
# The reference has no scan outputs, so the copy for equivalence loses them too.
# A comparison with a synthesized netlist, which has them, keeps them.
if {![info exists ::env(CFAR_KEEP_SCAN_OUT)]} {
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            odb::dbBTerm_destroy $port
        }
    }
}

write_verilog $::env(CFAR_OUT)
