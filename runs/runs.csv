run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
base_synthesis_first,71894c5,synthesis,-0.60,,,,,122020
base_floorplan_fit,71894c5,floorplan,,,,,,137536
base_placement_first,71894c5,global placement,0.610,0.000,0.347,0.10,,168468
base_placement_first,71894c5,detailed placement,1.248,0.000,0.322,,,168719
final_placement_first,b1c4d34,detailed placement,1.102,0.000,0.353,0.10,,192008
base_clock_tree,d4332aa,clock tree,1.19,0.000,0.150,,,171869
base_global_route,a8f4c70,global route,0.376,0.000,0.150,0,,172955
base_routed,df11f89,routed,0.610,0.000,0.105,0,0,173040
base_clock_tree,2fac4d7,clock tree,1.11,0.000,0.150,,,172035
base_global_route,2fac4d7,global route,0.419,0.000,0.150,0,,172956
base_routed,57c6405,routed,0.772,0.000,0.126,0,0,173076
base_global_route,1603a1b,global route,0.896,0.000,0.150,0,,178995
base_routed,1603a1b,routed,0.950,0.000,0.093,0,0,179097
final_routed,df11f89,routed,0.860,0.000,0.127,0,0,205190
final_routed,57c6405,routed,0.569,0.000,0.104,1,0,203260
final_routed,1603a1b,routed,0.616,0.000,0.106,0,0,203493
base_routed,e17bfbc,routed,0.806,0.000,0.132,0,0,176785
final_routed,e17bfbc,routed,0.844,0.000,0.125,0,0,201093
signoff_clean_rebuild,a5ee271,signed off,0.806,0.000,0.132,0,0,176785
base_outline_attempts,09532e0,floorplan,,,,,,135909
signoff_locked_limits,3b898f9,signed off,0.806,0.000,0.132,0,0,176785
release_signoff_base,219ee49,signed off,0.806,0.000,0.132,0,0,176785
release_signoff_final,219ee49,signed off,0.844,0.000,0.125,0,0,201093
release_signoff_base,2fc0a85,signed off,0.806,0.000,0.132,0,0,176785
release_signoff_final,2fc0a85,signed off,0.844,0.000,0.125,0,0,201093
base_eco1,865fa90,eco routed,0.803,0.000,0.131,,0,177458
final_eco1,865fa90,eco routed,0.836,0.000,0.124,,0,201822
release_1_1_signoff_base,96a83ec,signed off,0.806,0.000,0.132,0,0,176785
release_1_1_signoff_final,96a83ec,signed off,0.844,0.000,0.125,0,0,201093
release_1_1_signoff_base_eco1,96a83ec,signed off,0.803,0.000,0.131,,0,177458
release_1_1_signoff_final_eco1,96a83ec,signed off,0.836,0.000,0.124,,0,201822
release_2_0_signoff_base,4bc4127,signed off,0.775,0.000,0.122,0,0,186200
release_2_0_signoff_final,4bc4127,signed off,0.802,0.000,0.132,0,0,208580
release_2_0_signoff_base_eco1,4bc4127,signed off,0.782,0.000,0.115,,0,187102
release_2_0_signoff_final_eco1,4bc4127,signed off,0.808,0.000,0.130,,0,209503
release_2_0_signoff_base_eco2,4bc4127,signed off,0.853,0.000,0.114,,0,187102
release_2_0_signoff_final_eco2,4bc4127,signed off,0.805,0.000,0.131,,0,209503
release_2_1_signoff_base,a4cfa87,signed off,0.775,0.000,0.122,0,0,186200
release_2_1_signoff_final,a4cfa87,signed off,0.802,0.000,0.132,0,0,208580
release_2_1_signoff_base_eco1,a4cfa87,signed off,0.782,0.000,0.115,,0,187102
release_2_1_signoff_final_eco1,a4cfa87,signed off,0.808,0.000,0.130,,0,209503
release_2_1_signoff_base_eco2,a4cfa87,signed off,0.853,0.000,0.114,,0,187102
release_2_1_signoff_final_eco2,a4cfa87,signed off,0.805,0.000,0.131,,0,209503
release_2_1_signoff_base,ba63069,signed off,0.775,0.000,0.122,0,0,186200
release_2_1_signoff_final,ba63069,signed off,0.802,0.000,0.132,0,0,208580
release_2_1_signoff_base_eco1,ba63069,signed off,0.782,0.000,0.115,,0,187102
release_2_1_signoff_final_eco1,ba63069,signed off,0.808,0.000,0.130,,0,209503
release_2_1_signoff_base_eco2,ba63069,signed off,0.853,0.000,0.114,,0,187102
release_2_1_signoff_final_eco2,ba63069,signed off,0.805,0.000,0.131,,0,209503
fast_trial,b63f6c0,detailed placement,0.664,0.000,0.349,,,211990
fast_placement_first,b63f6c0,detailed placement,0.613,0.000,0.377,,,
fast_routed_first,9e541a8,signed off (failed),0.174,0.000,0.119,,0,245180
fast_placement,f2323f9,detailed placement,0.946,0.000,0.350,,,218909
fast_routed,f2323f9,routed before the ECO,0.441,0.000,0.116,,,
fast_route_eco,f2323f9,signed off,0.406,0.000,0.114,,0,238600
fast_power,b43cfdc,signed off (power by class and unit),0.406,0.000,0.114,,0,238600
fast_lp_rtl_equivalence,db57ac6,RTL equivalence (EQUIVALENT),,,,,,
fast_lp_enable_proof,db57ac6,enable proof (EQUIVALENT),,,,,,
fast_lp_enable_proof_fails,db57ac6,enable proof of two faulty copies (both refused),,,,,,
fast_parasitics,b43cfdc,global route estimate,,,,,,
fast_lp_placement,cc011dc,detailed placement,0.70,0.00,,,,
fast_lp_route_eco,cc011dc,signed off (ring outputs 110.8 um from a spare),0.559,0.000,0.133,,0,232766
fast_lp_balance_levels,cc011dc,clock tree with -balance_levels (same arrivals; not kept),,,,,,
fast_lp_ring_fence,84c346c,global route with a ring output fence not committed (congestion),,,,282%,,
fast_lp_released,9b26e6e,signed off,0.471,0.000,0.125,,0,232743
fast_lp_power,9b26e6e,signed off (power by class and unit),0.471,0.000,0.125,,0,232743
release_4_0_signoff_fast,b6aa60e,signed off,0.406,0.000,0.114,,0,238604
release_4_0_signoff_fast_lp,b6aa60e,signed off,0.471,0.000,0.125,,0,232743
compact_outline,d8b626d,outline (starting utilization 19.5%),,,,,,132958
compact_first_placement,d8b626d,detailed placement (outputs 105.0 um from a spare),0.558,0.000,,,,159732
compact_first_global_route,d8b626d,global route (congestion at the channel's east end),,,,723 edges,,
compact_placement,037a1fc,detailed placement,0.708,0.000,,,,159632
compact_global_route,037a1fc,global route,0.160,0.000,0.159,0,,167628
compact_route_eco,037a1fc,detailed route and routed ECO,0.45,,0.12,,0,178706
compact_signoff,037a1fc,sign-off of the final layout (power and IR not run),0.665,,0.131,,0,184530
fast_lp_own_power,78110cf,own power and IR drop of the release 4.0 layout,,,,,,
compact_own_power,78110cf,own power and IR drop of the final layout (goal met at 55.653 mW),,,,,,
compact_signoff_record,7da0405,sign-off with --record (power and IR open as listed),0.665,0.000,0.131,,0,184528
release_5_0_signoff_compact,83bbeff,sign-off open on power and IR as listed,0.665,0.000,0.131,,0,184528
eco3_base,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.773,0.000,0.121,,0,186200
eco3_final,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.802,0.000,0.132,,0,208580
eco3_base_eco1,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.783,0.000,0.114,,0,187102
eco3_final_eco1,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.808,0.000,0.130,,0,209503
eco3_base_eco2,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.854,0.000,0.114,,0,187102
eco3_final_eco2,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.805,0.000,0.131,,0,209503
eco3_fast,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.406,0.000,0.114,,0,238604
eco3_fast_lp,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.470,0.000,0.125,,0,232743
eco3_compact,603d6f9,ECO 3 edit; sign-off logic timing layout and decks passed,0.665,0.000,0.131,,0,184528
release_5_1_signoff,48837dd,make signoff on a fresh clone; 192 passed and 2 failed (record of base and final; passed once renewed),0.406,0.000,0.114,,0,
eco3_sample_base,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.772,0.000,0.121,,0,186200
eco3_sample_final,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.799,0.000,0.132,,0,208580
eco3_sample_base_eco1,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.782,0.000,0.114,,0,187102
eco3_sample_final_eco1,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.805,0.000,0.130,,0,209503
eco3_sample_base_eco2,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.856,0.000,0.102,,0,187102
eco3_sample_final_eco2,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.805,0.000,0.131,,0,209503
eco3_sample_fast,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.405,0.000,0.114,,0,238604
eco3_sample_fast_lp,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.466,0.000,0.125,,0,232743
eco3_sample_compact,536093b,ECO 3 sample register edit; workspace sign-off passed but the record,0.665,0.000,0.131,,0,184528
release_5_2_signoff,6bd9165,make signoff on a fresh clone in five lanes; 207 passed and 0 failed; nine SIGNOFF PASS,0.409,0.000,0.114,,0,
