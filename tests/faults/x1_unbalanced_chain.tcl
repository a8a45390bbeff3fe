# deliberate test bug: 300 flip-flops from the middle of scan chain 3 are cut
# out and spliced into chain 5, so chain 3 runs 300 short and chain 5 300
# long. Every flip-flop stays on a chain and every chain stays in its clock
# domain.
read_db $::env(CFAR_DB)
set block [ord::get_db_block]

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set from [chain_flops 3]
set into [chain_flops 5]
set first [lindex $from 500]
set last [lindex $from 799]
set after [lindex $from 800]
set target [lindex $into 500]

set head_net [[$first findITerm SI] getNet]
set tail_net [[$after findITerm SI] getNet]
set target_net [[$target findITerm SI] getNet]
foreach {inst net} [list $after $head_net $first $target_net $target $tail_net] {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}
write_db $::env(CFAR_DB)
