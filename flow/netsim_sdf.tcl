# SDF of both final netlists at one corner, from the routed parasitics, for the timed netlist
# simulation. One corner per session, because a session with several gives every view the
# delays of the first one read.
set corner $::env(NETSIM_CORNER)
set sdf_file $::env(NETSIM_SDF)

proc require_file {path} {
  if {![file readable $path]} {
    puts "NETSIM SDF FAIL: missing $path"
    exit 1
  }
  return $path
}

# LIBERTY
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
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
    puts "NETSIM SDF FAIL: unknown corner $corner"
    exit 1
  }
}
read_liberty [require_file $cell_lib]
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty [require_file $sram_ref/lib/${sram}_$sram_suffix.lib]
}

# NETLISTS AND PARASITICS
# The slice netlist is linked under each rib_slice instance, and its SPEF read under each path.
read_verilog [require_file $::env(NETSIM_SLICE_NETLIST)]
read_verilog [require_file $::env(NETSIM_TOP_NETLIST)]
link_design rib_top
set slices {}
foreach cell [get_cells -filter "ref_name == rib_slice"] {
  lappend slices [get_full_name $cell]
}
if {[llength $slices] != 4} {
  puts "NETSIM SDF FAIL: [llength $slices] slice instances linked"
  exit 1
}
read_spef [require_file [string map [list CORNER $corner] $::env(NETSIM_TOP_SPEF)]]
foreach slice $slices {
  read_spef -path $slice [require_file [string map [list CORNER $corner] $::env(NETSIM_SLICE_SPEF)]]
}
read_sdc [require_file constraints/rib_top.bist.sdc]
report_parasitic_annotation

write_sdf -divider . -include_typ -digits 4 -no_timestamp $sdf_file.full
puts "NETSIM SDF written $sdf_file.full"

# CELL DELAYS FOR ICARUS
# Icarus splits a path at every dot, escaped or not, so that no cell or pin whose name holds a
# dot is found. It stops at a COND with a & operator and at an empty delay. The copy for the
# simulation keeps each cell's unconditional IOPATH lines with a delay for both edges, and leaves
# out the interconnect and the timing checks, which Icarus does not run. Escaped characters in
# instance names become _, as they do in the netlist that the timed runs read. Icarus reads no
# bit of a bus in an IOPATH either, so the SRAM's paths to each output bit become one path to
# the bus with the largest delay of its bits. The kit's Liberty has no arc from the SRAM's BIST
# clock pins, which the netlist ties to the same clock net as the others, so their paths take
# the functional clock pins' delays.
set input [open $sdf_file.full]
set output [open $sdf_file w]
set in_cell 0
set skip_block 0
set cell_lines {}
set paths 0
set cells 0
set interconnects 0
set empty 0
set bus_paths 0

proc larger_triple {first second} {
  set result {}
  foreach a [split $first :] b [split $second :] {
    lappend result [expr {max($a, $b)}]
  }
  return [join $result :]
}

while {[gets $input line] >= 0} {
  if {!$in_cell} {
    if {[regexp {^ \((VOLTAGE|TEMPERATURE) ([-0-9.]+)::([-0-9.]+)\)$} $line -> name low high]} {
      set line " ($name $low:$low:$high)"
    }
    if {$line eq " (CELL"} {
      set in_cell 1
      set cell_lines [list $line]
      set cell_paths 0
      array unset bus_rise
      array unset bus_fall
      set sram_cell 0
    } else {
      puts $output $line
    }
    continue
  }
  if {$skip_block} {
    if {$line eq "  )"} {
      set skip_block 0
    }
    continue
  }
  if {$line eq "  (TIMINGCHECK"} {
    set skip_block 1
    continue
  }
  if {[string match "*(INTERCONNECT *" $line]} {
    incr interconnects
    continue
  }
  if {[string match "*(COND *" $line]} {
    gets $input line
    continue
  }
  if {$line eq " )"} {
    set in_cell 0
    if {$cell_paths > 0} {
      puts $output [join $cell_lines \n]
      puts $output $line
      incr cells
    }
    continue
  }
  if {[string match "*(IOPATH * ()*" $line]} {
    incr empty
    continue
  }
  if {[regexp {^ *\(IOPATH (\S+) (\S+)\[\d+\] \(([-0-9.:]+)\) \(([-0-9.:]+)\)\)$} $line -> from to rise fall]} {
    set key "$from $to"
    if {[info exists bus_rise($key)]} {
      set bus_rise($key) [larger_triple $bus_rise($key) $rise]
      set bus_fall($key) [larger_triple $bus_fall($key) $fall]
    } else {
      set bus_rise($key) $rise
      set bus_fall($key) $fall
    }
    continue
  }
  if {$line eq "   )" && [array size bus_rise] > 0} {
    foreach key [lsort [array names bus_rise]] {
      set sources [list [lindex $key 0]]
      if {$sram_cell && [regexp {^([AB])_CLK$} [lindex $key 0] -> port]} {
        lappend sources ${port}_BIST_CLK
      }
      foreach source $sources {
        lappend cell_lines "    (IOPATH $source [lindex $key 1] ($bus_rise($key)) ($bus_fall($key)))"
        incr cell_paths
        incr paths
        incr bus_paths
      }
    }
    array unset bus_rise
    array unset bus_fall
  }
  if {[string match "*(IOPATH *" $line]} {
    incr cell_paths
    incr paths
  }
  if {[string match {*(CELLTYPE "RM_IHPSG13_*} $line]} {
    set sram_cell 1
  }
  if {[string match "*(INSTANCE *" $line]} {
    regsub -all {\\[]\[./$]} $line _ line
  }
  lappend cell_lines $line
}
close $input
close $output
puts "NETSIM SDF cells $cells, unconditional paths $paths, of them to a whole bus $bus_paths; left out: interconnects $interconnects, paths with one edge $empty"
