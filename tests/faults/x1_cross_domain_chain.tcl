# deliberate test bug: a fabric flip-flop and a lane flip-flop trade scan
# inputs, which joins chain 7 to a core chain after its fabric flip-flops.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set fabric ""
set lane ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$fabric eq "" && [string match u_regs.* [$inst getName]]} {
    set fabric $inst
  } elseif {$lane eq "" && [string match g_lane* [$inst getName]]} {
    set lane $inst
  }
}
set fabric_net [[$fabric findITerm SI] getNet]
set lane_net [[$lane findITerm SI] getNet]
[$fabric findITerm SI] disconnect
[$lane findITerm SI] disconnect
[$fabric findITerm SI] connect $lane_net
[$lane findITerm SI] connect $fabric_net
write_db $::env(CFAR_DB)
