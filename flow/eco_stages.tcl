# STAGES FOR THE TIMING ECO OF BOTH LEVELS
# Sourced by flow/top/eco.tcl and flow/slice/eco.tcl on a routed database with its SPEF read.

# SLOW STAGES
# On the routed top the worst setup paths run along the spine with single stages that drive up
# to 0.2 pF of wire from a one-drive gate (the register read mux: a nand4_1 with a 3.5 ns slew
# and 2.9 ns of delay at the slow corner). Sizing cannot mend these, and repair_timing's own
# buffering stops on RSZ-0074 (flow/top/eco.tcl, REPAIR). Each output on a failing path whose slew at this corner
# exceeds the limit gets one buffer at its own location that takes all its loads, and sizing
# runs again; until no path fails or the rounds run out. The slice's setup pass uses it too: its
# repair_timing left u_pipe.merge_list[126] -0.053 ns short at sign-off behind a nand3_1 that
# drives 0.118 pF with a 1.6 ns slew, after its own buffering failed there with RSZ-0075.
# A slack limit above zero also takes paths that pass in this session but have such stages.
proc buffer_slow_stages {rounds slew_limit {slack_limit 0.0}} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set drivers [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
          dict set drivers [get_full_name $pin] $slew
        }
      }
    }
    if {[dict size $drivers] == 0} break
    dict for {name slew} $drivers {
      set pin [get_pins $name]
      # The database's instance of the pin's cell: findInst on the timer's name found none for
      # names with escaped brackets in the closing pass.
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      if {[catch {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name slow_stage_$count -net_name slow_stage_net_$count
      } message]} {
        puts "slow stage: $name ($slew ns) not buffered: $message"
      } else {
        puts "slow stage: $name ($slew ns) buffered"
        incr count
      }
    }
    puts "slow stage round $round: [dict size $drivers] drivers"
    repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering -skip_buffer_removal \
      -skip_gate_cloning
  }
  puts "slow stage buffers: $count"
}
