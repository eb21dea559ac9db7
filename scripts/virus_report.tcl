proc fail {message} {
  puts "VIRUS REPORT FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SETTINGS
set vcd_file [setting VIRUS_VCD build/virus/activity/virus.vcd]
set bench_log [setting VIRUS_BENCH_LOG build/virus/activity/bench.log]
set slice_results [setting VIRUS_SLICE_RESULTS build/virus/rib_slice/slices.txt]
set top_log [setting VIRUS_TOP_LOG build/virus/rib_top.log]
set report_file [setting VIRUS_REPORT build/virus/virus_report.txt]
set period_ns 8.5106
set slot_count 16
set store_count 4
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach input [list $vcd_file $bench_log $slice_results $top_log] {
  if {![file exists $input]} {
    fail "$input not found"
  }
}

# WINDOW
set file [open $bench_log r]
set text [read $file]
close $file
if {![regexp -line {^FIGURE virus_start_ns (\d+)$} $text - start_ns]
    || ![regexp -line {^FIGURE virus_end_ns (\d+)$} $text - end_ns]} {
  fail "no virus window in $bench_log"
}
if {![regexp -line {^BENCH PASS$} $text]} {
  fail "the workload run in $bench_log did not pass"
}
set window_ps [expr {1000 * ($end_ns - $start_ns)}]

# POWER AND ANNOTATION
# The slices' figures come from the slice's run with each slice's own activity, the top's from
# the top's run, in which every slice counts with its own run's power.
set file [open $slice_results r]
foreach line [split [read $file] \n] {
  if {[regexp {^(u_slice\d) power_w (\S+)$} $line - slice value]} {
    set slice_power($slice) $value
  } elseif {[regexp {^(u_slice\d) pins_annotated (\d+) (\d+)$} $line - slice annotated pins]} {
    set slice_pins($slice) [list $annotated $pins]
  }
}
close $file
foreach slice $slices {
  if {![info exists slice_power($slice)] || ![info exists slice_pins($slice)]} {
    fail "no power or annotation of $slice in $slice_results"
  }
}
set file [open $top_log r]
set text [read $file]
close $file
if {![regexp -line {^activity: (\d+) of (\d+) pins annotated} $text - top_annotated top_pins]
    || ![regexp -line {^power rib_top: ([0-9.]+) mW in the top's cells and store SRAMs, ([0-9.]+) mW in the slices, ([0-9.]+) mW in all$} \
      $text - top_mw slices_mw all_mw]} {
  fail "no annotation or power lines in $top_log"
}

# DUMP HEADER
# Every SRAM macro's scope, with the codes of its clock, enables and BIST select. Scopes of the
# kit's model inside a macro are skipped.
set file [open $vcd_file r]
set path {}
set macros {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\$scope module (\S+) \$end} $line - name]} {
    lappend path $name
  } elseif {[regexp {^\s*\$upscope} $line]} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\s*\$var \S+ 1 (\S+) (A_CLK|A_MEN|B_MEN|B_WEN|A_BIST_EN) \$end} $line - code pin]
      && [string match *u_macro [lindex $path end]]} {
    set scope [join $path .]
    if {$scope ni $macros} {
      lappend macros $scope
    }
    set code_of($scope,$pin) $code
  } elseif {[regexp {^\s*\$var \S+ 1 (\S+) (head_valid|drain_read|head_item\[47\]|head_item\[48\]) \$end} $line - code signal]
      && [regexp {^u_slice\d$} [lindex $path end]]} {
    set code_of([lindex $path end],$signal) $code
  } elseif {[string match {$enddefinitions*} $line]} {
    break
  }
}
set slot_macros {}
set store_macros {}
foreach scope $macros {
  foreach pin {A_CLK A_MEN B_MEN B_WEN A_BIST_EN} {
    if {![info exists code_of($scope,$pin)]} {
      fail "no $pin in the dump for $scope"
    }
    set watched($code_of($scope,$pin)) 1
  }
  if {[regexp {\.(u_slice\d)\..*g_slot.*u_macro$} $scope - slice]} {
    lappend slot_macros $scope
    set slice_of($scope) $slice
    foreach signal {head_valid drain_read head_item[47] head_item[48]} {
      if {![info exists code_of($slice,$signal)]} {
        fail "no $signal of $slice in the dump"
      }
      set watched($code_of($slice,$signal)) 1
    }
  } elseif {[string match *u_store*u_macro $scope]} {
    lappend store_macros $scope
  }
}
if {[llength $slot_macros] != $slot_count || [llength $store_macros] != $store_count} {
  fail "[llength $slot_macros] slot and [llength $store_macros] store SRAMs in the dump, not $slot_count and $store_count"
}

# DUMP BODY
# Each macro samples its enables at the rising edge of its clock, so the values counted are those
# before the changes of the edge's own time step. Edges in the window after its first time step
# count as cycles.
foreach code [array names watched] {
  set level($code) x
}
foreach scope $macros {
  set cycles($scope) 0
  foreach pin {A_MEN B_MEN B_WEN A_BIST_EN} {
    set high($scope,$pin) 0
  }
  set misses($scope) {}
}
set time 0
set changes {}
set edges {}
set unknown 0
proc settle {} {
  upvar time time changes changes level level macros macros code_of code_of cycles cycles high high misses misses \
    edges edges window_ps window_ps unknown unknown slice_of slice_of reads reads
  set rising {}
  foreach {code new} $changes {
    if {$new eq "1" && $level($code) eq "0"} {
      lappend rising $code
    }
  }
  if {[llength $rising] && $time > 0 && $time <= $window_ps} {
    set edge 0
    set cycle [expr {[llength $edges] + 1}]
    foreach scope $macros {
      if {$code_of($scope,A_CLK) ni $rising} {
        continue
      }
      set edge 1
      incr cycles($scope)
      foreach pin {A_MEN B_MEN B_WEN A_BIST_EN} {
        set bit $level($code_of($scope,$pin))
        if {$bit eq "1"} {
          incr high($scope,$pin)
        } elseif {$bit ne "0"} {
          incr unknown
        }
      }
      if {[info exists slice_of($scope)]} {
        set slice $slice_of($scope)
        set state [lmap signal {head_valid drain_read head_item[48] head_item[47]} {set level($code_of($slice,$signal))}]
        lappend reads($scope) [list $cycle $level($code_of($scope,A_MEN)) $state]
        if {$level($code_of($scope,A_MEN)) ne "1" || $level($code_of($scope,B_WEN)) ne "1"} {
          lappend misses($scope) [list $cycle $time $level($code_of($scope,A_MEN)) $level($code_of($scope,B_WEN)) $state]
        }
      }
    }
    if {$edge} {
      lappend edges $time
    }
  }
  foreach {code new} $changes {
    set level($code) $new
  }
  set changes {}
}
while {[gets $file line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    settle
    set time [string range $line 1 end]
  } elseif {$first in {0 1 x z}} {
    set code [string range $line 1 end]
    if {[info exists watched($code)]} {
      lappend changes $code $first
    }
  }
}
settle
close $file
if {$unknown} {
  fail "$unknown unknown enable samples in the window"
}
if {![llength $edges]} {
  fail "no clock edge in the window"
}

# REPORT
set lines {}
set edge_count [llength $edges]
lappend lines "Power virus window of the workload run on the final netlists"
lappend lines ""
lappend lines [format "window: %d ns to %d ns of the run, %d ns, %.1f periods of %.4f ns" $start_ns $end_ns \
  [expr {$end_ns - $start_ns}] [expr {($end_ns - $start_ns) / $period_ns}] $period_ns]
lappend lines [format "clock edges at the SRAMs in the dump: %d, from %.3f to %.3f ns after the window's start" \
  $edge_count [expr {[lindex $edges 0] / 1e3}] [expr {[lindex $edges end] / 1e3}]]
lappend lines "dump: $vcd_file (made by make virus-activity, not kept)"
lappend lines ""
lappend lines "Enable duty per SRAM (share of clock edges with the pin high; all three are active high in the kit's model)"
lappend lines [format "%-44s %7s %7s %7s %7s %7s %6s" SRAM cycles A_MEN B_MEN B_WEN BIST_EN misses]
set failed {}
foreach scope [concat $slot_macros $store_macros] {
  set name [join [lrange [split $scope .] 3 end] .]
  set row [format "%-44s %7d" $name $cycles($scope)]
  foreach pin {A_MEN B_MEN B_WEN A_BIST_EN} {
    append row [format " %7.4f" [expr {double($high($scope,$pin)) / $cycles($scope)}]]
  }
  append row [format " %6s" [expr {$scope in $slot_macros ? [llength $misses($scope)] : "-"}]]
  lappend lines $row
  if {$scope in $slot_macros && ([llength $misses($scope)] || $cycles($scope) != $edge_count)} {
    lappend failed $scope
  }
}
lappend lines ""
# A read is missed when the queue is empty, when a column-close marker stands at the queue head
# (it passes the pipeline without a read), or when it is dropped because the same cell is
# written on that edge. The write of a return follows its read by three cycles.
proc read_cause {state} {
  lassign $state head_valid drain_read kind_high kind_low
  if {$drain_read eq "1"} {
    return "drain read dropped for a write of the same cell"
  }
  if {$head_valid ne "1"} {
    return "queue empty"
  }
  if {$kind_high ne "0" || $kind_low ne "0"} {
    return "close marker at the queue head"
  }
  return "read dropped for a write of the same cell"
}

# SRAMs with the same missed cycles for the same causes are listed together, and runs of
# consecutive cycles with one cause as a range.
if {[llength $failed]} {
  lappend lines "Slot SRAMs that miss a read or a write in the window (cycle 1 is the first edge after the window's start)"
  set groups [dict create]
  foreach scope $failed {
    foreach entry $reads($scope) {
      set read_at([lindex $entry 0]) [lindex $entry 1]
    }
    set entries {}
    foreach miss $misses($scope) {
      lassign $miss cycle time read write state
      if {$read ne "1"} {
        lappend entries [list $cycle "no read, [read_cause $state]"]
      }
      if {$write ne "1"} {
        set earlier [expr {$cycle - 3}]
        if {[info exists read_at($earlier)] && $read_at($earlier) ne "1"} {
          lappend entries [list $cycle "no write, no read three cycles before"]
        } elseif {[info exists read_at($earlier)]} {
          lappend entries [list $cycle "no write after the read three cycles before"]
        } else {
          lappend entries [list $cycle "no write, its read lies before the window"]
        }
      }
    }
    dict lappend groups $entries [join [lrange [split $scope .] 3 end] .]
  }
  dict for {entries names} $groups {
    lappend lines ""
    lappend lines "  [join $names {, }]"
    set misses_total [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
    lappend lines "  $misses_total cycles of $edge_count miss:"
    array unset count
    foreach entry $entries {
      incr count([lindex $entry 1])
    }
    foreach reason [lsort [array names count]] {
      lappend lines [format "    %4d x %s" $count($reason) $reason]
      set ranges {}
      set first {}
      set last {}
      foreach cycle [lsort -integer [lmap entry $entries {expr {[lindex $entry 1] eq $reason ? [lindex $entry 0] : [continue]}}]] {
        if {$first ne "" && $cycle == $last + 1} {
          set last $cycle
          continue
        }
        if {$first ne ""} {
          lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
        }
        set first $cycle
        set last $cycle
      }
      lappend ranges [expr {$first == $last ? $first : "$first-$last"}]
      lappend lines "         cycles [join $ranges {, }]"
    }
  }
} else {
  lappend lines "Every slot SRAM reads and writes in every cycle of the window."
}
lappend lines ""
lappend lines "Annotated pins"
foreach slice $slices {
  lassign $slice_pins($slice) annotated pins
  lappend lines [format "  rib_slice as %s: %d of %d (%.2f%%)" $slice $annotated $pins [expr {100.0 * $annotated / $pins}]]
}
lappend lines [format "  rib_top: %d of %d (%.2f%%)" $top_annotated $top_pins [expr {100.0 * $top_annotated / $top_pins}]]
lappend lines ""
lappend lines "Power at 1.0 times the virus (typical corner, final netlists with their extracted parasitics)"
foreach slice $slices {
  lappend lines [format "  rib_slice as %s: %.1f mW" $slice [expr {1e3 * $slice_power($slice)}]]
}
lappend lines [format "  rib_top's own cells and store SRAMs: %.1f mW" $top_mw]
lappend lines [format "  four slices: %.1f mW" $slices_mw]
lappend lines [format "  rib_top with its slices: %.1f mW" $all_mw]

file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "VIRUS REPORT $report_file: [llength $failed] of $slot_count slot SRAMs miss a read or a write"
