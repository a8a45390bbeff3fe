# deliberate test bug: spare_c05_sdfh_0 is taken into use but left off the chains. Its clock moves from the tie
# net to an hclk leaf and its D to the data net of a register on that leaf, while the scan enable, the scan input
# and the output stay as the spare base left them.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set flop [$block findInst spare_c05_sdfh_0]
set leaf [$block findNet clknet_leaf_22_hclk]
if {$flop eq "NULL" || $leaf eq "NULL"} {
  puts "spare_c05_sdfh_0 or clknet_leaf_22_hclk not found"
  exit 1
}

set data ""
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [$leaf getITerms]] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [string match u_regs.* [[$iterm getInst] getName]]} {
    set data [[[$iterm getInst] findITerm D] getNet]
    break
  }
}

$flop setDoNotTouch 0
foreach {pin net} [list CLK $leaf D $data] {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(CFAR_DB)
puts "spare_c05_sdfh_0 clocked by [$leaf getName], D on [$data getName]"
