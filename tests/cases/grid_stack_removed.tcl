# The lower vias of one Metal1 to TopMetal1 stack in the slice's VDD grid taken out, as the
# top's first ECO pass once did at its route's leftover markers (Via1 to Via4 out, TopVia1 kept)
read_db $::env(GRID_DB)
set block [ord::get_db_block]

set stacks [dict create]
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
    set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    dict lappend stacks $centre $sbox
  }
}

set removed 0
dict for {centre sboxes} $stacks {
  set names [lmap sbox $sboxes {[$sbox getBlockVia] getName}]
  if {![llength [lsearch -all -glob $names via1_2_*]] || ![llength [lsearch -all -glob $names via5_6_*]]} continue
  foreach sbox $sboxes {
    if {[regexp {^via[1-4]_[2-5]_} [[$sbox getBlockVia] getName]]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts "removed $removed vias at [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]] um"
  break
}
if {$removed == 0} {
  error "no Metal1 to TopMetal1 stack found on VDD"
}
write_db $::env(GRID_BROKEN)
