# deliberate test bug: spare_c05_sdfh_0 is taken into use but left off the chains. Its clock and D move from their
# tie nets to those of the first fabric register by name, while the scan enable, the scan input and the output
# stay as the first layout left them.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set flop [$block findInst spare_c05_sdfh_0]
set register ""
foreach name [lsort [lmap inst [$block getInsts] {
  expr {[string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]
    ? [$inst getName] : [continue]}}]] {
  set register [$block findInst $name]
  break
}
if {$flop eq "NULL" || $register eq ""} {
  puts "spare_c05_sdfh_0 or a fabric register not found"
  exit 1
}

$flop setDoNotTouch 0
foreach pin {CLK D} {
  set iterm [$flop findITerm $pin]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect [[$register findITerm $pin] getNet]
}
$flop setDoNotTouch 1
write_db $::env(CFAR_DB)
puts "spare_c05_sdfh_0 takes the clock and data nets of [$register getName]"
