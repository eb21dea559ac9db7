set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set run_name ${mode}_$corner
file mkdir $report_dir

set failures {}
proc fail {tag detail} {
  lappend ::failures $tag
  puts "FLAT FAIL $tag: $detail"
}

proc finish {} {
  if {[llength $::failures] == 0} {
    puts "FLAT CHECK PASS"
    exit 0
  }
  puts "FLAT CHECK FAIL [lsort -unique $::failures]"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail input "missing $path"
    finish
  }
  return $path
}

proc is_number {value} {
  return [string is double -strict $value]
}

# OpenROAD links a hierarchy only in its experimental mode (ORD-0011), which left slice nets
# partly unannotated and moved slot SRAM clock arrivals by 0.5 ns against OpenSTA, so the check
# runs in sta alone.
if {[info commands ::ord::get_db] ne ""} {
  fail input "run under sta, not openroad"
  finish
}

# LIBERTY OF ONE CORNER
# Only one corner is loaded, because a session with several gives every view the delays of
# the first one read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slot_sram RM_IHPSG13_2P_512x32_c2_bm_bist
switch $corner {
  slow {
    set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set cell_lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail input "unknown corner $corner"
    finish
  }
}
foreach lib [list $cell_lib $sram_ref/lib/${store_sram}_$sram_suffix.lib $sram_ref/lib/${slot_sram}_$sram_suffix.lib] {
  read_liberty [require_file $lib]
}

# NETLISTS
# The top netlist instantiates rib_slice, which the slice netlist defines, so the slices are
# linked as hierarchy. A module that is not found would become a black box without an error.
set slice_netlist [require_file $::env(FLAT_SLICE_NETLIST)]
set top_netlist [require_file $::env(FLAT_TOP_NETLIST)]
sta::redirect_string_begin
set link_error [catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design rib_top
} link_result]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$link_error || !$link_result} {
  fail link "link_design rib_top failed: $link_result"
  finish
}
if {[regexp -line {^.*(not found|black box).*$} $link_messages line]} {
  fail link $line
  finish
}

set slices {}
foreach cell [get_cells -filter "ref_name == rib_slice"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] == 0} {
  fail link "no rib_slice instance in $top_netlist"
  finish
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    fail link "$slice is not linked to the slice netlist"
    finish
  }
}
puts "linked rib_top with slices $slices"

# PARASITICS
# The slice SPEF is read once for each instance, under its path. FLAT_SKIP_SPEF serves only to
# develop against netlists that have no parasitics yet, and such a run never passes.
if {[info exists ::env(FLAT_SKIP_SPEF)] && $::env(FLAT_SKIP_SPEF) eq "1"} {
  fail parasitics "skipped by FLAT_SKIP_SPEF, wires are ideal"
} else {
  read_spef [require_file $::env(FLAT_TOP_SPEF)]
  set slice_spef [require_file $::env(FLAT_SLICE_SPEF)]
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }

  # A driver whose pin reaches no load (unused SRAM outputs, dummy clock loads, spare input
  # ports) has no net in the SPEF and is left out of the count.
  set annotation_report $report_dir/${run_name}_unannotated.rpt
  report_parasitic_annotation -report_unannotated > $annotation_report
  set listing 0
  set unannotated {}
  set counted 0
  set stream [open $annotation_report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      set listing 1
      incr counted
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    if {[string first / $name] < 0} {
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set pin [get_pins $name]
    }
    if {[llength $pin] != 1} {
      lappend unannotated $name
    } elseif {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
      lappend unannotated $name
    }
  }
  close $stream
  if {$counted != 2} {
    fail figure "parasitic annotation report not understood, see $annotation_report"
  }
  set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
  puts "unannotated loaded drivers [llength $unannotated] (limit $unannotated_limit)"
  foreach name [lrange $unannotated 0 19] {
    puts "  unannotated $name"
  }
  if {[llength $unannotated] > $unannotated_limit} {
    fail parasitics "[llength $unannotated] loaded drivers without parasitics, limit $unannotated_limit"
  }
}

# NETLIST CASE
# A bad input for the self-test, applied after the parasitics so that its own nets carry its
# own annotation.
if {[info exists ::env(FLAT_NETLIST_CASE)] && $::env(FLAT_NETLIST_CASE) ne ""} {
  source [require_file $::env(FLAT_NETLIST_CASE)]
}

# CONSTRAINTS
set ::clock_tree_built 1
# The func and bist modes also read the scan-input exception, as sign-off's modes do.
set sdc_files [list [require_file constraints/rib_top.$mode.sdc]]
if {$mode ne "shift"} {
  lappend sdc_files [require_file constraints/rib_top_scan_capture.sdc]
}
foreach sdc_file $sdc_files {
  sta::redirect_string_begin
  set sdc_error [catch {read_sdc $sdc_file} sdc_result]
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
  if {$sdc_error} {
    fail sdc "$sdc_file: $sdc_result"
    finish
  }
  if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
    fail sdc $line
  }
}

# SLICE MODES
# The top constraints hold the store SRAMs on their BIST or functional ports, but not the slot
# SRAMs inside the slices. Their enables are held here as the slice constraints of the same mode
# hold them, so that the flat run times the same paths as each level does alone.
set slot_srams [get_cells -hierarchical -filter "ref_name == $slot_sram"]
set slot_bist_enables [get_pins -of_objects $slot_srams -filter "name == A_BIST_EN || name == B_BIST_EN"]
switch $mode {
  func { set_case_analysis 0 $slot_bist_enables }
  bist { set_case_analysis 1 $slot_bist_enables }
}

if {[info exists ::env(FLAT_SDC_CASE)] && $::env(FLAT_SDC_CASE) ne ""} {
  read_sdc [require_file $::env(FLAT_SDC_CASE)]
}

# SETUP AND HOLD
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![is_number $figure]} {
    fail figure "slack figure '$figure' is not a number"
    finish
  }
}
set timing_verdict PASS
if {$setup_wns < 0} {
  fail setup "worst setup slack [format %.3f $setup_wns] ns"
  set timing_verdict FAIL
}
if {$hold_wns < 0} {
  fail hold "worst hold slack [format %.3f $hold_wns] ns"
  set timing_verdict FAIL
}
puts [format "FLAT %s %s setup %.3f tns %.3f hold %.3f tns %.3f %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $timing_verdict]

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${run_name}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${run_name}_hold_endpoints.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $report_dir/${run_name}_setup_path.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $report_dir/${run_name}_hold_path.rpt
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# CLOCK INSERTION
# Measured at the slow corner in the modes that have core_clk. Every arrival is the late one at
# the pin, less that at the clock's own port, so the 5% derate is included and the source
# latency of axil_clk is not. The earlier of the rise and fall arrivals is the one launched by
# the rising edge at the port, on an inverted branch too, while the insertion stays below half
# a period.
if {$corner ne "slow" || [sta::find_clock core_clk] eq "NULL"} {
  finish
}
set insertion_limit 5.1
set skew_limit 0.7
set port_register_floor 4.4
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set sram_masters [list $store_sram $slot_sram]

proc pin_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![is_number $rise] || ![is_number $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

proc clock_source_arrival {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  return [get_property $source arrival_max_rise]
}

# Register and SRAM clock pins of one clock, as {pin arrival master}. Clock gates pass the clock
# on and are no sinks.
proc clock_arrivals {clock} {
  set source [clock_source_arrival $clock]
  set arrivals {}
  set unparsed 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set gate 0
    foreach pattern $::gate_masters {
      if {[string match $pattern $master]} { set gate 1 }
    }
    if {$gate} continue
    set arrival [pin_arrival $pin]
    if {![is_number $arrival]} {
      incr unparsed
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr {$arrival - $source}] $master]
  }
  if {$unparsed > 0} {
    fail figure "$unparsed clock pins of $clock without a clock arrival"
  }
  return [lsort -real -index 1 $arrivals]
}

proc spread_line {arrivals} {
  set low [lindex $arrivals 0 1]
  set high [lindex $arrivals end 1]
  return [format "min %.3f max %.3f spread %.3f" $low $high [expr {$high - $low}]]
}

puts [format "CLOCK core_clk arrival at its port %.3f, taken off every figure" [clock_source_arrival core_clk]]
set core_arrivals [clock_arrivals core_clk]
if {[llength $core_arrivals] == 0} {
  fail figure "core_clk reaches no register"
  finish
}
set arrival_report $report_dir/${run_name}_core_clk_arrivals.txt
set stream [open $arrival_report w]
foreach entry $core_arrivals {
  puts $stream [format "%.4f %s" [lindex $entry 1] [lindex $entry 0]]
}
close $stream

# Sinks by kind
set counts [dict create top_flops 0 slice_flops 0 top_srams 0 slice_srams 0]
set arrival_of [dict create]
foreach entry $core_arrivals {
  lassign $entry pin arrival master
  dict set arrival_of $pin $arrival
  set level top
  foreach slice $slices {
    if {[string first $slice/ $pin] == 0} { set level slice }
  }
  set kind [expr {$master in $sram_masters ? "srams" : "flops"}]
  dict incr counts ${level}_$kind
}
puts "CLOCK core_clk sinks [llength $core_arrivals]: [dict get $counts top_flops] top flops,\
  [dict get $counts slice_flops] slice flops, [dict get $counts top_srams] store SRAM pins,\
  [dict get $counts slice_srams] slot SRAM pins"
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
puts "CLOCK core_clk clock gates passed through, not counted as sinks: [llength $gates]"

# Every SRAM must be clocked by core_clk
foreach sram [get_cells -hierarchical -filter "ref_name == $store_sram || ref_name == $slot_sram"] {
  set found 0
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[dict exists $arrival_of [get_full_name $pin]]} { set found 1 }
  }
  if {!$found} {
    fail sinks "[get_full_name $sram] has no clock pin on core_clk"
  }
}

foreach entry [lrange [lreverse $core_arrivals] 0 4] {
  puts [format "CLOCK LATEST %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $core_arrivals 0 2] {
  puts [format "CLOCK EARLIEST %.3f %s" [lindex $entry 1] [lindex $entry 0]]
}
set over 0
foreach entry $core_arrivals {
  if {[lindex $entry 1] > $insertion_limit} { incr over }
}
puts "CLOCK core_clk pins above $insertion_limit ns: $over"

# A hierarchical pin has no arrival of its own, so the latest of its loads inside stands for it.
foreach slice $slices {
  set loads {}
  foreach pin [get_fanout -from [get_pins $slice/clk] -pin_levels 1 -flat] {
    set arrival [pin_arrival $pin]
    if {[get_property $pin direction] eq "input" && [is_number $arrival]} {
      lappend loads [expr {$arrival - [clock_source_arrival core_clk]}]
    }
  }
  if {[llength $loads] == 0} {
    fail figure "no clock arrival inside $slice/clk"
    continue
  }
  puts [format "CLOCK SLICE PIN %s/clk %.3f at its loads inside" $slice [tcl::mathfunc::max {*}$loads]]
}

# OpenSTA's own figures for comparison, early against late
report_clock_latency -clock core_clk -digits 3 > $report_dir/${run_name}_core_clk_latency.rpt

# Other clocks, not judged
foreach clock {axil_clk tck} {
  if {[sta::find_clock $clock] eq "NULL"} continue
  set arrivals [clock_arrivals $clock]
  if {[llength $arrivals] == 0} continue
  puts "CLOCK $clock (not judged, from its own pin) sinks [llength $arrivals] [spread_line $arrivals]"
}

# Port registers
# The ingress and stream budgets assume their registers at 4.4 ns or later.
set port_inputs [get_ports {in_valid[*] in_data[*] m_axis_tready}]
set port_outputs [get_ports {in_ready[*] m_axis_t*}]
set port_pins {}
foreach endpoint [get_fanout -from $port_inputs -endpoints_only -flat -trace_arcs enabled] {
  foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[dict exists $arrival_of [get_full_name $pin]]} { lappend port_pins [get_full_name $pin] }
  }
}
foreach startpoint [get_fanin -to $port_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[dict exists $arrival_of [get_full_name $startpoint]]} { lappend port_pins [get_full_name $startpoint] }
}
set port_pins [lsort -unique $port_pins]
if {[llength $port_pins] == 0} {
  fail figure "no core_clk register found on the ingress and stream ports"
} else {
  set early {}
  foreach pin $port_pins {
    lappend early [list $pin [dict get $arrival_of $pin]]
  }
  set early [lsort -real -index 1 $early]
  set below 0
  foreach entry $early {
    if {[lindex $entry 1] < $port_register_floor} { incr below }
  }
  set port_verdict [expr {$below == 0 ? "PASS" : "FAIL"}]
  if {$below > 0} {
    fail port_registers "$below port registers below $port_register_floor ns"
  }
  puts [format "PORT REGISTERS core_clk %d min %.3f at %s, below %.1f ns: %d %s" [llength $early] \
    [lindex $early 0 1] [lindex $early 0 0] $port_register_floor $below $port_verdict]
}

# Verdict
set low [lindex $core_arrivals 0 1]
set high [lindex $core_arrivals end 1]
set spread [expr {$high - $low}]
set insertion_verdict PASS
if {$high > $insertion_limit} {
  fail insertion "latest core_clk pin at [format %.3f $high] ns, limit $insertion_limit"
  set insertion_verdict FAIL
}
if {$spread > $skew_limit} {
  fail skew "core_clk spread [format %.3f $spread] ns, limit $skew_limit"
  set insertion_verdict FAIL
}
puts [format "CLOCK INSERTION min %.3f max %.3f spread %.3f %s" $low $high $spread $insertion_verdict]

finish
