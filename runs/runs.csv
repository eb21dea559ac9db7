run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit
slice_place_rebuffer_chains,rib_slice,place,-0.53,,,,,,,
slice_place_chains_removed,rib_slice,place,-0.139,-0.261,-0.209,,,253484,12448,
slice_place_corridors,rib_slice,place,-0.139,-0.261,-0.209,,,253484,12448,
slice_place_spread,rib_slice,place,-0.421,-0.966,-0.204,,,253471,12473,
slice_place_spread_metal5,rib_slice,place,-0.421,-0.966,-0.204,,,253471,12473,
top_place_stub_views,rib_top,place,0.04,0.00,,,,353287,20332,
top_place_real_views,rib_top,place,0.03,0.00,-1.93,0.0995,,,,
top_place_corridors_moved,rib_top,place,0.03,0.00,-1.93,0.0975,,353641,20470,
slice_place_drv_repair,rib_slice,place,-0.002,-0.002,-0.203,0.0990,,264487,13902,
top_place_arm_grid,rib_top,place,0.03,0.00,-1.93,0.0975,,353641,20470,
top_place_slice_views_repaired,rib_top,place,0.03,0.00,-1.93,,,355586,20554,
top_place_axil_chain_head,rib_top,place,0.02,0.00,-1.93,,,355512,20550,
slice_cts_register_tree,rib_slice,cts,0.011,0.000,0.025,,,305450,15065,
slice_grt_pins_one_track,rib_slice,grt,,,,137,,,,4ca86e6
slice_grt_pins_two_tracks,rib_slice,grt,-0.059,-0.154,0.030,0,,,,4ca86e6
slice_signoff_first_route,rib_slice,route,-0.337,,,0,9904,,,4ca86e6
slice_signoff_patches_kept,rib_slice,route,-0.054,,,0,0,,,4e80e6c
slice_signoff_kit_resistance,rib_slice,eco,-0.181,,,0,0,,,57b6104
slice_signoff_corner_scaled,rib_slice,eco,0.258,0.000,0.056,0,0,319712,15548,13c5611
top_cts_final_slice_views,rib_top,cts,-0.246,-2.129,-1.246,,,,,57b6104
top_grt_region_adjustment,rib_top,grt,,,,1537,,,,4dcd08c
top_grt_metal2_4_blocked,rib_top,grt,,,,287,,,,4e80e6c
top_grt_all_layers_blocked,rib_top,grt,-14.263,,-7.792,0,,,,d9c83f0
top_grt_final_views,rib_top,grt,-5.657,-290.6,,0,,,,0512dd3
top_grt_hub_adjustment,rib_top,grt,-0.158,-0.679,-0.233,0,,,23750,
top_grt_ties_split,rib_top,grt,-0.092,-0.220,-0.142,0,,,,
top_route_detailed,rib_top,route,,,,0,0,,24481,0617d9d
top_route_extracted,rib_top,route,-1.516,-301.0,,0,0,,,dc4f094
top_eco_first_final,rib_top,eco,-0.897,-11.504,-0.251,,0,,,55dbe47
top_eco_both_corners,rib_top,eco,-0.693,-2.93,0.050,,0,443220,24874,55dbe47
top_eco_close,rib_top,eco,-0.195,-0.940,0.030,,0,443510,24895,95f8a3b
top_eco_finish,rib_top,eco,0.026,0.000,0.030,,0,448707,25248,46f0714
top_place_port_bands,rib_top,place,-0.03,-0.06,,,,,,e3b05ea
top_cts_sram_reach_trial,rib_top,cts,-0.143,-0.642,-1.244,,,,,e3b05ea
top_cts_port_bands,rib_top,cts,-0.047,-0.134,-1.297,,,,,e3b05ea
top_grt_port_bands,rib_top,grt,-0.474,-3.507,-0.162,0,,,,e3b05ea
clean_slice_signoff,rib_slice,eco,0.169,0.000,0.056,0,0,320218,15585,4f0fb9e
clean_top_cts,rib_top,cts,-0.143,-0.642,-1.244,,,,,4f0fb9e
clean_top_grt,rib_top,grt,-0.098,-0.280,-0.146,0,,,,4f0fb9e
top_grt_port_gap_padding,rib_top,grt,-0.241,-0.672,-0.164,0,,,,4f0fb9e
clean_top_route_stopped,rib_top,route,,,,,5,,,4f0fb9e
clean_top_route_30_iterations,rib_top,route,,,,,5,,,6a8079d
clean_top_route_antennas_to_eco,rib_top,route,-1.179,,,,5,,,086790f
clean_top_eco_setup,rib_top,eco_setup,-0.593,-1.519,,,1,,,1df8316
clean_top_eco_hold,rib_top,eco_hold,-1.976,-51.277,,,0,,,1df8316
clean_top_eco_both,rib_top,eco_both,-0.226,-0.527,,,0,,,1df8316
clean_top_eco_close,rib_top,eco_close,-0.229,-0.553,,,0,,,1df8316
clean_top_final,rib_top,eco_finish,0.027,0.000,,,0,,,1df8316
clean_top_signoff,rib_top,final,0.026653,,0.015351,,0,444936,24986,1df8316
clean_top_finish_far_only,rib_top,eco_finish,0.012,,0.012,,0,,,
clean_top_final_8a5650a,rib_top,eco_finish,0.017,0.000,0.036,,0,,,8a5650a
clean_top_signoff_8a5650a,rib_top,final,0.017347,,0.036231,,0,445462,25021,8a5650a
clean_top_signoff_7e5852d,rib_top,final,0.017347,,0.036231,,0,445462,25021,7e5852d
top_place_estimate_rc,rib_top,place,0.06,0.00,,,,,21983,e417eb7
top_cts_estimate_rc,rib_top,cts,-0.189,-0.986,-1.231,,,,23309,e417eb7
top_grt_estimate_rc,rib_top,grt,-1.075,-24.137,-0.356,0,,,25926,e417eb7
top_grt_estimate_rc_second_repair,rib_top,grt,-0.987,-10.388,-0.392,0,,,,
top_grt_pin_stubs,rib_top,grt,-0.867,-10.083,-0.374,0,,,,a37cf66
rebuild_top_place,rib_top,place,0.07,0.00,,,,,21488,f11e8f8
rebuild_top_cts,rib_top,cts,0.023,0.000,-0.124,,,,,f11e8f8
rebuild_top_grt,rib_top,grt,0.127,0.000,-0.329,0,,,,f11e8f8
trial_top_route_port_gaps_only,rib_top,route,,,,,73,,,fa378d2
rebuild_top_route,rib_top,route,-0.014,,,,2,,,f11e8f8
rebuild_top_eco_setup,rib_top,eco_setup,,,,,0,,,f11e8f8
rebuild_top_eco_hold,rib_top,eco_hold,,,-0.424,,0,,,3c8b5d7
rebuild_top_eco_both,rib_top,eco_both,,,,,0,,,3c8b5d7
rebuild_top_eco_close,rib_top,eco_close,0.009,,0.027,,1,,,3c8b5d7
rebuild_top_final,rib_top,eco_finish,0.009,,0.027,,0,,25745,3c8b5d7
rebuild_top_signoff,rib_top,final,0.173222,,0.030298,,0,465724,25745,3c8b5d7
rebuild2_top_place,rib_top,place,0.07,0.00,,,,,,444eed2
rebuild2_top_cts,rib_top,cts,0.027,0.000,-0.040,,,,,444eed2
rebuild2_top_grt,rib_top,grt,-0.051,-0.051,-0.391,0,,,,444eed2
rebuild2_top_route,rib_top,route,-0.110,,0.032,,1,,,444eed2
rebuild2_top_eco_setup,rib_top,eco_setup,,,,,0,,,444eed2
rebuild2_top_eco_hold,rib_top,eco_hold,,,-0.441,,0,,,444eed2
rebuild2_top_eco_both,rib_top,eco_both,,,0.052,,0,,,444eed2
rebuild2_top_eco_close,rib_top,eco_close,-0.052,,0.052,,0,,,444eed2
rebuild2_top_final,rib_top,eco_finish,-0.054,,0.051,,0,,,e0e8ba4
release_slice_signoff,rib_slice,eco,0.16941,,0.056486,0,0,320218,15585,041f7dc
release_top_grt,rib_top,grt,-0.051,,-0.391,0,,,,041f7dc
release_top_route,rib_top,route,-0.110,,0.032,,1,,,041f7dc
release_top_signoff,rib_top,final,0.010369,,0.052175,,0,465116,25497,041f7dc
portcorner_slice_signoff,rib_slice,eco,0.089232,,0.058719,0,0,316130,,bb5cfbb
portcorner_top_grt,rib_top,grt,-0.048,,-0.341,0,,,,bb5cfbb
portcorner_top_route,rib_top,route,-0.060,,0.114,,0,,,bb5cfbb
portcorner2_slice_signoff,rib_slice,eco,0.099026,,0.066628,0,0,316330,,6e6675c
portcorner2_top_grt,rib_top,grt,0.100,,-0.331,0,,,,6e6675c
portcorner2_top_route,rib_top,route,-0.041,,0.131,,0,,,6e6675c
mended_slice_signoff,rib_slice,eco,0.163257,,0.053678,0,0,322243,15654,3fb9dd6
mended_top_grt,rib_top,grt,0.004,,-0.353,0,,,,b1d3fbe
mended_top_route,rib_top,route,0.078,,-0.004,,0,,,b1d3fbe
mended_top_final,rib_top,eco_finish,0.052054,,0.034726,,,,,b1d3fbe
diode_slice_final,rib_slice,final,0.14422,,0.05972,,0,325618,16292,3901e0a
diode_top_grt,rib_top,grt,-0.018,,-0.388,0,,,,3901e0a
diode_top_route,rib_top,route,,,,,0,,,3901e0a
diode_top_final,rib_top,eco_finish,-0.072,-0.072,0.026,,,,,3901e0a
diode_top_mend,rib_top,final,0.144009,,0.025914,,0,471111,26526,f337de6
