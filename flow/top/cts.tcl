# VIEWS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_views $::env(SLICE_VIEWS)
set build $::env(TOP_BUILD)

read_db $build/placed.odb
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_ref/lib/${store_sram}_slow_1p08V_125C.lib
read_liberty -corner slow $slice_views/rib_slice_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_ref/lib/${store_sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $slice_views/rib_slice_fast.lib
read_sdc constraints/rib_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
# The spine's control fanouts cross up to 2 mm, and chains of one-drive buffers on them missed
# setup by 0.42 ns once the tree was in, so repair starts from buf_2.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
source flow/clock_leaves.tcl
set block [ord::get_db_block]

set store_srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $store_sram} { lappend store_srams $inst }
  if {$master eq "rib_slice"} { lappend slices $inst }
}
set store_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $store_srams]
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# SLICE AND SRAM CLOCK PINS OFF THE TREE
# The slices get a branch of their own below, timed so that their registers land with the
# top's registers, and each store SRAM a buffer of its own, timed ahead of its capture registers.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
foreach slice $slices {
  [$slice findITerm clk] disconnect
}
detach_sram_clocks $store_srams

# REGISTER TREES
# The tree builder finds no layout for its dummy loads in this session, so it runs without them.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

# TREE HELPERS
proc pin_distance {a b} {
  lassign [$a getAvgXY] valid ax ay
  lassign [$b getAvgXY] valid bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc settle {} {
  estimate_parasitics -placement
  return [sta::worst_slack -max]
}

proc is_tree_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match "clkbuf*" [[$driver getInst] getName]]}]
}

# FAR REGISTERS ON NEAR LEAVES
# The builder leaves some registers of the small trees (axil_clk, tck) and one of core_clk 150
# to 850 um from their leaf driver, with up to 0.20 ns of clock slew at the typical corner. Each
# moves to the nearest leaf of its own tree with room within reach, or else to a new leaf buffer
# beside it. A new leaf is fed by a repeater beside the tree buffer two levels above its old
# driver, so that the tree nets take no long stub. Fed from one level above, the new axil_clk
# leaves 700 um up the spine came 0.14 ns after the other axil_clk registers, because the
# repeater's long wire costs about one buffer. The repeater is a buf_8: as a buf_16 its input
# made the first level of axil_clk 27 ps later, and global route then left the AXI4-Lite read
# crossing 0.59 ns short of hold.
set far_reach 150
set tree_nets {}
set leaves {}
foreach net [by_name [$block getNets]] {
  if {![is_tree_net $net]} continue
  lappend tree_nets $net
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "clkbuf*" [[$iterm getInst] getName]]} {
      set trunk 1
    }
  }
  if {!$trunk} {
    lappend leaves $net
  }
}
set roots [dict create]
foreach net $tree_nets {
  dict set roots $net [tree_root $net]
}
set near_leaves 0
set far_moved 0
foreach net $tree_nets {
  set driver [driver_of $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_register $inst] && ![[$inst getMaster] isBlock]} {
      lappend sinks [list [$inst getName] $iterm]
    }
  }
  foreach entry [lsort -index 0 $sinks] {
    lassign $entry name iterm
    set distance [pin_distance $driver $iterm]
    if {$distance <= $far_reach} continue
    set nearest ""
    set best ""
    foreach leaf $leaves {
      if {$leaf eq $net || [sink_count $leaf] >= $::leaf_fanout} continue
      if {[dict get $roots $leaf] ne [dict get $roots $net]} continue
      set leaf_distance [pin_distance [driver_of $leaf] $iterm]
      if {$leaf_distance <= $far_reach && ($best eq "" || $leaf_distance < $best)} {
        set best $leaf_distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      set master [[$driver getInst] getMaster]
      set feed_net [[[$driver getInst] findITerm A] getNet]
      set beside ""
      foreach level {1 2} {
        set upper [driver_of $feed_net]
        if {$upper eq "" || ![string match "clkbuf*" [[$upper getInst] getName]]} break
        set upper_net [[[$upper getInst] findITerm A] getNet]
        if {![is_tree_net $upper_net] || [sink_count $upper_net] >= $::leaf_fanout} break
        set beside [$upper getInst]
        set feed_net $upper_net
      }
      if {$beside ne ""} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_feed_$near_leaves]
        $repeater setLocation {*}[$beside getLocation]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $feed_net
        set feed_net [odb::dbNet_create $block clknet_feed_$near_leaves]
        $feed_net setSigType CLOCK
        [$repeater findITerm X] connect $feed_net
      }
      set buffer [odb::dbInst_create $block $master clkbuf_near_$near_leaves]
      lassign [$iterm getAvgXY] valid x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set nearest [odb::dbNet_create $block clknet_near_$near_leaves]
      $nearest setSigType CLOCK
      [$buffer findITerm A] connect $feed_net
      [$buffer findITerm X] connect $nearest
      lappend leaves $nearest
      dict set roots $nearest [dict get $roots $net]
      set best [pin_distance [$buffer findITerm X] $iterm]
      incr near_leaves
    }
    $iterm disconnect
    $iterm connect $nearest
    incr far_moved
    puts [format "far register %s: %s at %.0f um to %s at %.0f um" $name [$net getName] $distance \
      [$nearest getName] $best]
  }
}
puts "far registers moved $far_moved, leaves added $near_leaves"
settle

# CAPTURE REGISTERS ON LEAVES
# The builder can hang a register on a trunk net. One capture register of store SRAM 0 sat there
# 0.11 ns ahead of the others on their leaves, so that no tree net within reach of the SRAM could
# lead it by the margin below. Each capture register on a trunk net moves to the nearest leaf of
# its own tree with room.
set capture_moved 0
foreach sram $store_srams {
  foreach register [capture_registers $sram sg13g2_* 8] {
    set iterm [clock_iterm $register]
    set net [$iterm getNet]
    if {$net in $leaves} continue
    set nearest ""
    set best ""
    foreach leaf $leaves {
      if {[sink_count $leaf] >= $::leaf_fanout} continue
      if {[dict get $roots $leaf] ne [dict get $roots $net]} continue
      set distance [pin_distance [driver_of $leaf] $iterm]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    if {$nearest eq ""} {
      error "no leaf with room for [$register getName]"
    }
    $iterm disconnect
    $iterm connect $nearest
    incr capture_moved
    puts [format "capture register %s: %s to %s at %.0f um" [$register getName] [$net getName] \
      [$nearest getName] $best]
  }
}
puts "capture registers moved to leaves $capture_moved"
settle

# STORE SRAM CLOCKS
# Design review item R12 wants no capture register clocked ahead of its SRAM, so that the read
# path keeps its setup. The capture registers stay on their own leaves, 840 to 1,020 um from the
# SRAMs behind the read multiplexer, and the leaves near the SRAMs come up to 0.1 ns after them.
# Each SRAM therefore takes a buffer of its own, beside a tree net of the level above the leaves
# within reach of its clock pins, which drives the wire to the pins. The SRAM leads its earliest
# capture register by the margin at the slow corner and by any amount at the fast one. With the
# buffer beside the SRAM instead, on a 280 um stub of the tree net, SRAM 0 led by 37 ps at the
# slow corner but came 12 ps late at the fast one, where wire weighs more.
proc arrival_of {iterm min_max} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc clock_store_sram {sram margin reach} {
  set block [ord::get_db_block]
  set late ""
  set early ""
  foreach register [capture_registers $sram sg13g2_* 8] {
    set clock [clock_iterm $register]
    set arrival [arrival_of $clock max]
    if {$late eq "" || $arrival < $late} {
      set late $arrival
      set root [tree_root [$clock getNet]]
    }
    set arrival [arrival_of $clock min]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  if {$late eq ""} {
    error "no capture register found for [$sram getName]"
  }

  set pin [$sram findITerm A_CLK]
  set name clock_store_[regsub -all {[^0-9]} [$sram getName] ""]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_pins]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin_name $::sram_clock_pins {
    [$sram findITerm $pin_name] connect $net
  }
  set input [$buffer findITerm A]

  # Tree nets with room, at least one buffer (0.1 ns) ahead of the target, latest first. Each
  # SRAM takes a net of its own, so that a later tap does not move an SRAM placed before.
  set candidates {}
  foreach candidate [by_name [$block getNets]] {
    if {![is_tree_net $candidate] || [sink_count $candidate] >= $::leaf_fanout} continue
    if {[tree_root $candidate] ne $root || $candidate in $::sram_taps} continue
    set tap_arrival [arrival_of [driver_of $candidate] max]
    if {$tap_arrival > $late - $margin - 0.1} continue
    set nearest ""
    foreach iterm [$candidate getITerms] {
      set distance [pin_distance $iterm $pin]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set spot [$iterm getAvgXY]
      }
    }
    if {$nearest <= $reach} {
      lappend candidates [list $tap_arrival $nearest $candidate $spot]
    }
  }
  set tap ""
  foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 11] {
    lassign $entry tap_arrival distance candidate spot
    $buffer setLocation [lindex $spot 1] [lindex $spot 2]
    $input connect $candidate
    settle
    if {[arrival_of $pin max] <= $late - $margin && [arrival_of $pin min] <= $early} {
      set tap $candidate
      lappend ::sram_taps $tap
      break
    }
    $input disconnect
  }
  if {$tap eq ""} {
    error "no tree net within $reach um clocks [$sram getName] [format %.3f $margin] ns ahead of its capture registers"
  }

  # Weaker drives bring the pins closer to the target
  foreach weaker {sg13g2_buf_8 sg13g2_buf_4} {
    set stronger [[$buffer getMaster] getName]
    $buffer swapMaster [[ord::get_db] findMaster $weaker]
    settle
    if {[arrival_of $pin max] > $late - $margin || [arrival_of $pin min] > $early} {
      $buffer swapMaster [[ord::get_db] findMaster $stronger]
      settle
      break
    }
  }
  # DELAY AHEAD OF THE BUFFER
  # Where the latest tap with room is still well ahead, delay cells go between it and the buffer.
  # On the rebuilt placement of commit 1844df3 the taps left SRAMs 0 and 1 at 4.280 and 4.131 ns
  # against capture registers from 4.614 ns, which spread the top's sinks over 0.83 ns (0.7
  # allowed). Each cell is the longest of the ladder that keeps both leads.
  set count 0
  set added 0
  while {[arrival_of $pin max] < $late - $margin - 0.05 && $count < 6} {
    incr count
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] ${name}_delay_$count]
    $delay setLocation {*}[lrange [$buffer getLocation] 0 1]
    $delay setPlacementStatus PLACED
    set feed [$input getNet]
    set delayed [odb::dbNet_create $block ${name}_delayed_$count]
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm X] connect $delayed
    $input connect $delayed
    set kept ""
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      $delay swapMaster [[ord::get_db] findMaster $master]
      settle
      if {[arrival_of $pin max] <= $late - $margin && [arrival_of $pin min] <= $early} {
        set kept $master
        incr added
        break
      }
    }
    if {$kept eq ""} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      settle
      break
    }
  }
  puts [format "%s: %s beside %s, %.0f um from A_CLK, %d delay cells, %.3f ns (fast %.3f), capture registers from %.3f ns (fast %.3f)" \
    [$sram getName] [[$buffer getMaster] getName] [$tap getName] $distance $added \
    [arrival_of $pin max] [arrival_of $pin min] $late $early]
}

set sram_taps {}
foreach sram $store_srams {
  clock_store_sram $sram 0.04 350
}

# CLOCK ARRIVALS
# The specification puts every register and SRAM between 4.4 and 5.1 ns from the clock pin at
# the slow corner, so that the front end and the DMA, which balance to the same figure, see
# the port registers where the budgets assume them. Core and AXI4-Lite registers are aimed at
# 4.7 ns, which leaves room for the late tail of the top tree. The routed slice clocks its
# registers 1.10 to 1.39 ns after its pin, so the slice pins are aimed at 3.45 ns.
set top_target 4.7
set slice_target 3.45

# Top flops and store SRAM clock pins of one clock
proc domain_sinks {clock_name} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rib_slice"} continue
    lappend sinks $pin
  }
  return $sinks
}

proc mean_arrival {pins} {
  report_worst_slack -max -digits 3
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
  }
  return [expr {$total / [llength $pins] * 1e9}]
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Adds a cell of master between net and all of net's present loads, at x y in microns
proc insert_clock_cell {net master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [make_clock_net ${name}_out]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# COMMON TRUNK
# Buffers carry clk from its south pin to the die centre, where the slice branch and the top
# tree part. Both share the trunk, so it adds no skew and only the branches see derating apart.
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
lassign [centre_of $clock_port] port_x port_y
set span [expr {abs($centre_y - $port_y) + abs($centre_x - $port_x)}]
set trunk_cells [expr {int(ceil($span / 250.0))}]
set top_root $clock_net
for {set index $trunk_cells} {$index >= 1} {incr index -1} {
  set fraction [expr {double($index) / $trunk_cells}]
  set x [expr {$port_x + $fraction * ($centre_x - $port_x)}]
  set y [expr {$port_y + 20 + $fraction * ($centre_y - 20 - $port_y)}]
  insert_clock_cell $clock_net sg13g2_buf_8 clock_trunk_$index $x $y
}
set trunk_net [[[$block findInst clock_trunk_$trunk_cells] findITerm X] getNet]
puts "clock trunk: $trunk_cells buffers over [format %.0f $span] um"

# SLICE BRANCH
set slice_branch [make_clock_net clock_slice_branch]
set branch_driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_slice_split]
$branch_driver setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu [expr {$centre_y + 10}]]
$branch_driver setPlacementStatus PLACED
[$branch_driver findITerm A] connect $trunk_net
[$branch_driver findITerm X] connect $slice_branch
foreach slice $slices {
  set pin [$slice findITerm clk]
  lassign [centre_of $pin] x y
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_[$slice getName]]
  set y_out [expr {$y < $centre_y ? $y + 8 : $y - 8}]
  $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y_out]
  $driver setPlacementStatus PLACED
  set net [make_clock_net clock_[$slice getName]_pin]
  [$driver findITerm A] connect $slice_branch
  [$driver findITerm X] connect $net
  $pin connect $net
}

# ROOT DELAYS
# Delay cells at each root raise the arrivals to their targets, one cell at a time. The slice
# branch is lengthened at its split and each register tree at its root.
detailed_placement
estimate_parasitics -placement
set slice_pins {}
foreach slice $slices {
  lappend slice_pins [get_pins [$slice getName]/clk]
}
set core_sinks [domain_sinks core_clk]
set axil_sinks [domain_sinks axil_clk]

# Each step puts in the longest delay cell and steps it down to a shorter one while the mean
# overshoots the target by more than 50 ps.
proc lengthen {net target pins prefix} {
  set block [ord::get_db_block]
  lassign [centre_of [[driver_of $net] getInst]] x y
  set shorter {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set count 0
  set mean [mean_arrival $pins]
  while {$mean < $target - 0.05 && $count < 24} {
    incr count
    set net [insert_clock_cell $net sg13g2_dlygate4sd3_1 ${prefix}_$count $x [expr {$y + 4 * $count}]]
    set inst [$block findInst ${prefix}_$count]
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
    foreach master $shorter {
      if {$mean <= $target + 0.05} break
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
    }
  }
  puts [format "%s: %d cells, mean arrival %.3f ns" $prefix $count $mean]
}

lengthen $slice_branch $slice_target $slice_pins clock_slice_delay
# The arrivals include the 1.0 ns of source latency that the functional SDC gives axil_clk for
# the divider offset, while the insertion delay counts from the axil_clk pin.
set axil_source_latency 1.0
foreach name {clk axil_clk} target [list $top_target [expr {$top_target + $axil_source_latency}]] {
  set port_net [[$block findBTerm $name] getNet]
  if {$name eq "clk"} {
    set root_net [[[$block findInst clock_trunk_$trunk_cells] findITerm X] getNet]
    # The top tree's root buffer is the trunk net's load other than the slice split.
    set sinks $core_sinks
  } else {
    set root_net $port_net
    set sinks $axil_sinks
  }
  set tree_input ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_slice_split"} {
      set tree_input $iterm
    }
  }
  set tree_net [make_clock_net clock_${name}_tree_root]
  $tree_input disconnect
  $tree_input connect $tree_net
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_${name}_tree_drive]
  lassign [centre_of [$tree_input getInst]] x y
  $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 8}]]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $root_net
  [$driver findITerm X] connect $tree_net
  detailed_placement
  lengthen $tree_net $target $sinks clock_${name}_delay
}
detailed_placement
estimate_parasitics -placement

# RESET TREES
# repair_design fanned the synchronized resets out over 3,000 flops with one-drive buffers,
# whose 1.4 ns edges made the recovery checks the worst paths after the tree (-0.42 ns), and
# repair_timing does not resize on them. Every buffer of both reset trees is taken to buf_8.
proc strengthen_fanout {net} {
  set resized 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
          if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            incr resized
          }
        } elseif {![string match "sg13g2_mux2_*" $master]} {
          continue
        }
        lappend next [[$inst findITerm X] getNet]
      }
    }
    set nets $next
  }
  return $resized
}
foreach sync {u_rst_core_sync u_rst_axil_sync} {
  set flop [$block findInst $sync.second_stage\$_DFF_P_]
  puts "$sync reset buffers resized: [strengthen_fanout [[$flop findITerm Q] getNet]]"
}
detailed_placement

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc constraints/rib_top.func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Hold is repaired with scan_en free, so that the chains are repaired too. test_mode stays at 0,
# because the functional SDC times rst_n from the edge at the pin, and its test-mode bypass to
# every reset pin would show the whole insertion delay as a removal miss. The shift SDC times
# that bypass from the mean arrival instead.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# FLOW CHECKS
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $build/cts_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/cts_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/cts_setup_path.rpt
report_design_area

# INSERTION AT THE SLOW CORNER
foreach name {core_clk axil_clk} {
  set arrivals {}
  foreach pin [domain_sinks $name] {
    set vertex [lindex [$pin vertices] 0]
    lappend arrivals [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "insertion %s: %.3f to %.3f ns over %d sinks" $name [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
foreach pin $slice_pins {
  set vertex [lindex [$pin vertices] 0]
  puts [format "slice clock pin %s: %.3f ns" [get_full_name $pin] \
    [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]]
}

# STORE SRAM ORDER AND LEAF DISTANCE
foreach sram $store_srams {
  set arrivals {}
  foreach register [capture_registers $sram sg13g2_* 8] {
    lappend arrivals [arrival_of [clock_iterm $register] max]
  }
  set arrivals [lsort -real $arrivals]
  set path [lindex [find_timing_paths -from [get_pins [$sram getName]/A_CLK] -path_delay max] 0]
  puts [format "store SRAM %s: clock %.3f ns, capture registers %.3f to %.3f ns, read setup slack %.3f ns" \
    [$sram getName] [arrival_of [$sram findITerm A_CLK] max] [lindex $arrivals 0] [lindex $arrivals end] \
    [get_property $path slack]]
}
set distances {}
foreach net [$block getNets] {
  if {![is_tree_net $net]} continue
  set driver [driver_of $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend distances [list [pin_distance $driver $iterm] [[$iterm getInst] getName]]
    }
  }
}
set distances [lsort -real -index 0 $distances]
set over 0
foreach entry $distances {
  if {[lindex $entry 0] > $far_reach} {
    incr over
  }
}
puts [format "clock pins to leaf driver: %d over %d um, farthest %.0f um at %s" $over $far_reach \
  {*}[lindex $distances end]]

write_db $build/cts.odb
