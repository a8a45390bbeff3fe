# deliberate test bug: eight more tied inputs of spare cluster c05 move from
# its TIELO nets onto its TIEHI net, so that the TIEHI drives nine loads, one
# over the limit.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]
set high [[[$block findInst spare_c05_tiehi_0] findITerm H] getNet]
$high setDoNotTouch 0
set moved 0
foreach net [lsort -dictionary [lmap net [$block getNets] {
  expr {[string match spare_c05_low_* [$net getName]] ? [$net getName] : [continue]}}]] {
  set net [$block findNet $net]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {$moved < 8 && [$iterm isInputSignal]} {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $high
      $inst setDoNotTouch 1
      incr moved
    }
  }
}
puts "moved $moved inputs onto [$high getName]"
write_db $::env(CFAR_DB)
