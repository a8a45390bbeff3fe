if {$argc != 5} {
  puts stderr "usage: sim_summary.tcl FOLDER LEVELS EXPECTED_RUNS EXPECTED_ASSERTIONS TICKS_PER_NS"
  exit 1
}
lassign $argv folder levels expected assertions ticks_per_ns

proc read_lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return [split [string trimright $text "\n"] "\n"]
}

proc short {text} {
  set text [string trim $text]
  if {[string length $text] > 160} {
    set text "[string range $text 0 156]..."
  }
  return $text
}

# ONE LOG
# Returns a dict: exit status, wall time, verdict, and the failures in order, each with its line, time in ns
# and, for an assertion, its name.
proc judge {path ticks_per_ns} {
  set result [dict create exit {} seconds {} verdict {} failures {} problem {} reset_ns {}]
  if {![file exists $path]} {
    dict set result problem "no log"
    return $result
  }
  set lines [read_lines $path]
  set last [lindex $lines end]
  if {![regexp {^simulator exit (\d+), (\d+) ms$} $last -> status milliseconds]} {
    dict set result problem "the log does not end with the simulator's exit"
  } else {
    dict set result exit $status
    dict set result seconds [format %.1f [expr {$milliseconds / 1000.0}]]
    set lines [lrange $lines 0 end-1]
  }

  # Sign-off reads the last line for the verdict, so anything printed after it counts as no verdict.
  set final [string trim [lindex $lines end]]
  if {$final in {"BENCH PASS" "BENCH FAIL"}} {
    dict set result verdict $final
  } elseif {[dict get $result problem] eq ""} {
    dict set result problem "no final verdict line (simulator exit $status)"
  }

  set failures {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    set time {}
    set assertion {}
    if {[regexp {^RESET MARK: rst_n first low at (\d+) ps$} $line -> ticks]} {
      if {[dict get $result reset_ns] eq ""} {
        dict set result reset_ns [format %.3f [expr {double($ticks) / $ticks_per_ns}]]
      }
      continue
    }
    if {[regexp {^(ERROR|FATAL): } $line]} {
      set next [lindex $lines [expr {$index + 1}]]
      if {[regexp {^\s+Time: (\d+)\s+Scope: (\S+)} $next -> ticks scope]} {
        set time [format %.3f [expr {double($ticks) / $ticks_per_ns}]]
        if {[string match {*\[ProcAssertFail\]*} $line]} {
          set assertion [lindex [split $scope .] end]
        }
        append line "  ($scope)"
      }
    } elseif {![regexp {^ERROR ([0-9.]+) ns |: error: |^BENCH FAIL$} $line -> time]} {
      continue
    }
    lappend failures [dict create line $line time $time assertion $assertion]
  }
  dict set result failures $failures
  return $result
}

# ALL RUNS
set rows {}
set problems {}
set passed 0
set failed_as_expected 0
set notes {}

foreach level $levels {
  set list_path [file join $folder $level runs.txt]
  if {![file exists $list_path]} {
    lappend problems "$level: no run list"
    continue
  }
  foreach entry [read_lines $list_path] {
    set run [lindex [split $entry "\t"] 0]
    set key $level/$run
    set result [judge [file join $folder $level $run.log] $ticks_per_ns]
    set failures [dict get $result failures]
    set problem [dict get $result problem]
    set clean [expr {$problem eq "" && [dict get $result exit] == 0 && [dict get $result verdict] eq "BENCH PASS"
                     && [llength $failures] == 0}]

    set first_time ""
    set first_line ""
    if {[llength $failures] > 0} {
      set first [lindex $failures 0]
      set first_time [dict get $first time]
      set first_line [dict get $first line]
    } elseif {!$clean} {
      set first_line [expr {$problem ne "" ? $problem : "simulator exit [dict get $result exit]"}]
    }
    if {$problem ne "" && [llength $failures] > 0} {
      set first_line "$problem; $first_line"
    }

    # An expected failure must fail on the listed assertions alone, each before the run's first rst_n assertion,
    # with the bench's own checks passing.
    if {$clean} {
      set outcome pass
      incr passed
      if {$key in $expected} {
        lappend problems "$key: listed as an expected failure but passed"
      }
    } elseif {$key in $expected} {
      set reset_ns [dict get $result reset_ns]
      set names {}
      set others 0
      set late {}
      foreach failure $failures {
        set name [dict get $failure assertion]
        set time [dict get $failure time]
        if {$name ni $assertions} {
          incr others
        } elseif {$reset_ns eq "" || $time eq "" || $time >= $reset_ns} {
          lappend late "$name at [expr {$time eq "" ? "an unread time" : "$time ns"}]"
        } else {
          dict lappend names $name $time
        }
      }
      if {$reset_ns eq ""} {
        set outcome fail
        lappend problems "$key: no time of the first rst_n assertion in the log"
      } elseif {[llength $late] > 0} {
        set outcome fail
        lappend problems "$key: [llength $late] listed failures at or after rst_n first fell at $reset_ns ns,\
          the first [lindex $late 0]"
      } elseif {$problem eq "" && $others == 0 && [dict size $names] > 0 && [dict get $result verdict] eq "BENCH PASS"} {
        set outcome "fail, expected"
        incr failed_as_expected
        dict for {name times} $names {
          lappend notes "$key: $name failed [llength $times] times, from [lindex $times 0] to [lindex $times end] ns,\
            before rst_n first fell at $reset_ns ns"
        }
      } else {
        set outcome fail
        lappend problems "$key: fails beyond the listed assertions ($others other failures, verdict\
          [expr {[dict get $result verdict] eq "" ? "missing" : [dict get $result verdict]}])"
      }
    } else {
      set outcome fail
      lappend problems "$key: [short $first_line]"
    }
    lappend rows [list $level $run $outcome $first_time [dict get $result seconds] [short $first_line]]
  }
}

# TABLE
set output [open [file join $folder summary.txt] w]
set format "%-11s %-10s %-15s %-12s %-6s %s"
foreach channel [list stdout $output] {
  puts $channel [format $format level run outcome "failure ns" "wall s" "first failing line"]
  foreach row $rows {
    puts $channel [format $format {*}$row]
  }
  foreach note $notes {
    puts $channel $note
  }
  foreach problem $problems {
    puts $channel "FAIL $problem"
  }
  set total [llength $rows]
  if {[llength $problems] == 0 && $total > 0} {
    puts $channel "SIM RELEASED PASS: $total runs, $passed passed, $failed_as_expected failed as expected"
  } else {
    puts $channel "SIM RELEASED FAIL: $total runs, $passed passed, $failed_as_expected failed as expected,\
      [llength $problems] problems"
  }
}
close $output
if {[llength $problems] > 0 || [llength $rows] == 0} {
  exit 1
}
