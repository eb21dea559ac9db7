# One corner per session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set store_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set slice_views $::env(SLICE_VIEWS)
set build $::env(TOP_BUILD)
set corner_files(slow) [list sg13g2_stdcell_slow_1p08V_125C ${store_sram}_slow_1p08V_125C rib_slice_slow]
set corner_files(typ) [list sg13g2_stdcell_typ_1p20V_25C ${store_sram}_typ_1p20V_25C rib_slice_typ]
set corner_files(fast) [list sg13g2_stdcell_fast_1p32V_m40C ${store_sram}_fast_1p32V_m55C rib_slice_fast]

read_db $build/final.odb
lassign $corner_files($corner) cells sram slice
read_liberty $platform/lib/$cells.lib
read_liberty $sram_ref/lib/$sram.lib
read_liberty $slice_views/$slice.lib
set ::clock_tree_built 1
read_sdc constraints/rib_top.func.sdc
# The views take the route stage's SPEF, as the slice's do.
read_spef $build/final_$corner.spef

file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef $build/views/rib_top.lef
}
write_timing_model -library_name rib_top_$corner -cell_name rib_top $build/views/rib_top_$corner.lib
