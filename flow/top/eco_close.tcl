# CLOSING PASS OF THE ROUTED TOP'S ECO (ECO_CORNER=close)
# Sourced by flow/top/eco.tcl after it has loaded the balance pass's database with both corners,
# their SPEF and the scan-input exception of the functional and BIST modes, and before it routes
# again what this pass changed. It works on the findings of the sign-off run on the balance pass's
# database (runs/signoff.rst) and of flat timing through both levels.

# HOLD DELAY TO THE ENDPOINTS
# On the crossings the same delay cell often serves a short path to one endpoint and a long path
# to another. For each delay cell on a failing setup path, a faster cell is tried; the hold misses
# that it makes are read endpoint by endpoint, and each is given a delay cell in front of its own
# pin instead, if that endpoint's setup slack can pay for it at the slow corner. The swap stands
# only if the setup slack through the cell improves and no endpoint so delayed loses setup below
# the smaller of 0.02 ns and its slack before. The delay cells' fast and slow delays are as read on
# this design (sd1 0.081 and 0.185 ns at a flop's D pin, sd2 0.128 and 0.378, sd3 0.24 and 0.64).
proc move_hold_to_ends {rounds hold_margin {max_ends 1000}} {
  set faster {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set end_cells {{sg13g2_dlygate4sd1_1 0.081 0.185} {sg13g2_dlygate4sd2_1 0.128 0.378}
    {sg13g2_dlygate4sd3_1 0.24 0.64}}
  set moves 0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name] && [lsearch -exact $faster [get_property [get_cells $name] ref_name]] > 0
            && [lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
      }
    }
    set round_moves 0
    foreach name $cells {
      set master [get_property [get_cells $name] ref_name]
      set setup_before [get_property [get_pins $name/X] slack_max]
      if {$setup_before >= 0.0} continue
      foreach choice $faster {
        if {$choice eq $master} break
        replace_cell [get_cells $name] $choice
        set setup_after [get_property [get_pins $name/X] slack_max]
        set plan {}
        set ok [expr {$setup_after > $setup_before}]
        if {$ok} {
          # Path objects die with the next timing update, so names and slacks are read first.
          set ends {}
          foreach miss [find_timing_paths -path_delay min -through [get_pins $name/X] -slack_max $hold_margin \
                          -group_path_count 400 -endpoint_path_count 1] {
            lappend ends [list [get_full_name [get_property $miss endpoint]] [get_property $miss slack]]
          }
          foreach item $ends {
            lassign $item end_name hold_slack
            set end [get_pins -quiet $end_name]
            if {$end eq ""} { set ok 0; break }
            set need [expr {$hold_margin - $hold_slack + 0.01}]
            set pick {}
            foreach entry $end_cells {
              if {[lindex $entry 1] >= $need} { set pick $entry; break }
            }
            if {$pick eq ""} { set ok 0; break }
            lappend plan [list [get_full_name $end] [lindex $pick 0] [expr {[get_property $end slack_max] - [lindex $pick 2]}]]
          }
        }
        replace_cell [get_cells $name] $master
        if {$ok && [llength $plan] > $max_ends} {
          set ok 0
        }
        if {$ok} {
          foreach step $plan {
            lassign $step end cell predicted
            set before [get_property [get_pins $end] slack_max]
            if {$predicted < min(0.02, $before)} { set ok 0; break }
          }
        }
        if {!$ok} continue
        replace_cell [get_cells $name] $choice
        foreach step $plan {
          lassign $step end cell predicted
          set pin [get_pins $end]
          insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name end_hold -net_name end_hold_net
          incr added
        }
        puts "hold to ends: $name $master -> $choice, setup through it $setup_before -> [get_property [get_pins $name/X] slack_max], [llength $plan] endpoint delay cells"
        incr round_moves
        break
      }
    }
    puts "hold to ends round $round: [llength $cells] delay cells on failing paths, $round_moves moved"
    incr moves $round_moves
    if {$round_moves == 0} break
  }
  puts "hold to ends: $moves cells made faster, $added endpoint delay cells"
}

# SPLIT LOADS
# One buffer, at the middle of the given load pins, takes them from the net that they share.
proc split_loads {loads cell name} {
  set nets [lsort -unique [lmap pin $loads {get_full_name [get_nets -of_objects $pin]}]]
  if {[llength $loads] == 0 || [llength $nets] != 1} {
    error "split_loads $name: [llength $loads] loads on nets $nets"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set count [llength $loads]
  insert_buffer -buffer_cell $cell -net [get_nets [lindex $nets 0]] -load_pins $loads \
    -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
    -buffer_name $name -net_name ${name}_net
  puts "split: $count loads of [lindex $nets 0] to $name"
}

# SLICE CLOCK BRANCH
# Flat timing through both levels on the balance pass's database read the slice clock pins at
# 4.16 ns at their loads inside and the slices' registers up to 5.548 ns (at most 5.1), a spread of
# 0.805 ns (at most 0.7), with the top's registers from 4.743 ns; the slice→top in_ready paths
# missed setup by 0.40 ns there for the same reason. The slice branch of the top's tree carries
# delay cells from the tree stage. Its first two (a dlygate4sd3_1 of 0.54 ns and a dlygate4sd1_1
# of 0.23 ns at the slow corner, own timing) become buf_2, about 0.57 ns earlier at the slow corner
# and 0.22 ns at the fast one; hold from the slices to the top read 0.22 ns and more at the fast
# corner before.
proc slice_clock_earlier {} {
  foreach name {clock_slice_delay_1 clock_slice_delay_2} {
    set master [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] sg13g2_buf_2
    puts "slice clock branch: $name $master -> sg13g2_buf_2"
  }
}

# THE PASS
# Sign-off on the balance pass's database counted 10 loads (at most 8) in the shift mode on the
# store SRAMs' BIST enable, whose buffer sits by SRAMs 0 and 1 and reaches SRAMs 2 and 3 about
# 900 um south; one buffer there takes their four pins. Its capacitance check read 72.5 fF (at
# most 64) at A_DOUT[26] of SRAM 1, whose buffer had been placed 230 um away; the violators
# that this session lists are buffered at their drivers as in the balance pass.
split_loads [get_pins {u_back.u_store.g_memory[2].u_sram.u_macro/?_BIST_EN
  u_back.u_store.g_memory[3].u_sram.u_macro/?_BIST_EN}] sg13g2_buf_8 bist_enable_south
buffer_electrical $build/eco_close_electrical.rpt
slice_clock_earlier
# Setup: 20 endpoints missed by up to 0.228 ns once scan_in's functional setup was false: the
# read data across the core_clk to axil_clk crossing, behind up to nine delay cells, the register
# read mux (a221oi_1 and nand4_1 stages with 1.0 to 1.3 ns slews) and the pushed event counter.
# Only the crossing is taken here, each move with at most two endpoint delay cells. Trials of this
# pass that also buffered the read mux's slow stages (with and without sizing), split the slow
# axil_clk leaves (split_slow_clock_pins) or moved one delay cell's hold to 28 endpoints rerouted
# 400 to 700 nets in the spine between the store SRAMs, where detailed routing stalled at 1,600 to
# 2,400 violations, or the incremental global route stopped with GRT-0232 (runs/top_route.rst).
move_hold_to_ends 4 0.05 2
trim_hold_cells 4 0.05 1
# Hold to a margin of 0.03 ns where setup has 0.5 ns to spare, with the scan enable free as in
# the fast pass.
unset_case_analysis [get_ports scan_en]
mend_hold 4 0.03 0.5
set_case_analysis 0 [get_ports scan_en]
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts "worst $delay path after the pass: [get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_close_electrical_after.rpt
