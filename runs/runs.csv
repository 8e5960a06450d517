run,date,commit,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
001_first_place,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,47.6,0.0,-4.7,,,4821.9,27707
001_first_place,2026-12-22,ee0430c-dirty,tfu_top,3_2_place,-119.4,-985.8,-1.5,,,5060.1,32610
002_plain_gplace,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,51.6,0.0,-4.7,,,4865.4,27785
002_plain_gplace,2026-12-22,ee0430c-dirty,tfu_top,3_2_place,-20.4,-200.5,1.2,,,4974.8,31383
003_second_repair,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,38.1,0.0,-4.7,,,4843.5,27632
003_second_repair,2026-12-22,ee0430c-dirty,tfu_top,3_2_place,-4.6,-11.0,-3.9,,,4761.3,29001
004_filter_channels_2,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,43.8,0.0,-4.7,,,4513.2,25046
004_filter_channels_3,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,38.6,0.0,-4.7,,,4641.6,26262
006_clean_rebuild,2026-12-22,ee0430c-dirty,tfu_slice,3_2_place,40.2,0.0,-4.7,,,4813.7,27386
006_clean_rebuild,2026-12-22,ee0430c-dirty,tfu_top,3_2_place,16.6,0.0,2.0,,,5021.7,32021
007_slice_route,2026-12-23,c2f90cd-dirty,tfu_slice,6_final,28.1,0.0,4.1,0,0,4838.9,29306
008_top_spine_60,2026-12-23,c2f90cd-dirty,tfu_top,5_1_grt,-168.3,-18430.3,5.7,18736,,5603.2,39938
008_top_spine_80,2026-12-23,c2f90cd-dirty,tfu_top,5_1_grt,-289.1,-51177.5,5.1,3081,,5700.3,40816
008_top_upper_layers,2026-12-23,c2f90cd-dirty,tfu_top,5_1_grt,17.3,0.0,6.4,2347,,5190.8,35808
008_top_channel_rows,2026-12-23,c2f90cd-dirty,tfu_top,6_final,-31.5,-31.5,-8.4,0,0,5261.1,35864
008_top_spread_pins,2026-12-23,c2f90cd-dirty,tfu_top,6_final,32.5,0.0,4.0,0,0,5449.8,37945
009_memory_groups,2026-12-23,c2f90cd-dirty,tfu_slice,6_final,29.9,0.0,3.2,0,0,4831.3,29131
010_slice_electrical,2026-12-23,c2f90cd-dirty,tfu_slice,6_final,29.4,0.0,5.0,0,0,4875.5,29339
010_slice_electrical,2026-12-23,c2f90cd-dirty,tfu_top,6_final,10.8,0.0,3.2,0,0,5360.9,37384
011_top_final,2026-12-23,c2f90cd-dirty,tfu_top,6_final,15.5,0.0,3.0,0,0,5421.4,37664
012_top_scan_slices,2026-12-23,0b2f008-dirty,tfu_top,5_2_drt,,,,0,43,,
013_slice_signoff,2026-12-23,0b2f008-dirty,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
014_top_signoff,2026-12-23,42b9477,tfu_top,signoff,48.4,0.0,0.7,0,1614,5421.4,37664
015_flat_timing,2026-12-23,0112765-dirty,unit flat,signoff,-10.0,-10.0,-5.7,,,,
016_top_grid_clock_scan,2026-12-23,e4f8925-dirty,tfu_top,signoff,39.5,0.0,2.0,0,1369,5440.8,38248
016_top_grid_clock_scan,2026-12-23,e4f8925-dirty,unit flat,signoff,-12.8,-12.8,-4.4,,,,
017_mutants_clean_signoff,2026-12-23,5d78cb4,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
017_mutants_clean_signoff,2026-12-23,5d78cb4,tfu_top,signoff,39.5,0.0,2.0,0,1369,5440.8,38248
018_flat_port_margins,2026-12-23,50c0b24,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
018_flat_port_margins,2026-12-23,50c0b24,unit flat,signoff,29.4,0.0,5.0,,,,
019_clean_signoff,2026-12-23,a3afc99,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
019_clean_signoff,2026-12-23,a3afc99,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
021_base_freeze,2026-12-23,a00b2e2,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
021_base_freeze,2026-12-23,a00b2e2,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
021_base_freeze,2026-12-23,a00b2e2,unit flat,signoff,29.4,0.0,5.0,,,,
020_cell_accounting,2026-12-23,25f41c4,tfu_top,signoff,,,,0,,5170.4,35055
024_b0_signoff,2026-12-23,5715890,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
024_b0_signoff,2026-12-23,5715890,tfu_top B0,signoff,58.6,0.0,1.1,0,1277,5569.0,39315
024_b0_signoff,2026-12-23,5715890,unit flat B0,signoff parasitics,35.7,0.0,1.5,,,,
025_release_1_0,2026-12-23,ee4409c,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
025_release_1_0,2026-12-23,ee4409c,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
025_release_1_0,2026-12-23,ee4409c,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
025_release_1_0,2026-12-23,ee4409c,tfu_top B0,signoff,58.6,0.0,1.1,0,1277,5569.0,39315
026_port_tracks,2026-12-24,6094715,tfu_top B0,8_3_final (slack and electrical),51.7,0.0,2.5,0,,5572.0,39369
027_release_1_1,2026-12-24,92b78d8,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
027_release_1_1,2026-12-24,92b78d8,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
027_release_1_1,2026-12-24,92b78d8,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
027_release_1_1,2026-12-24,92b78d8,tfu_top B0,signoff,51.7,0.0,2.5,0,1389,5572.0,39369
028_c0_top E2,2026-12-24,6fcb0e6,tfu_top C0,5_1_grt,6.2,0.0,,0,,5800.2,41165
028_c0_top E1,2026-12-24,6fcb0e6,tfu_top C0,5_1_grt,-17.6,,,0,,5455.6,39519
028_c0_top E4,2026-12-24,6fcb0e6,tfu_top C0,5_1_grt,-19.9,-252.1,,0,,5408.0,39096
028_c0_top E7,2026-12-24,6fcb0e6,tfu_top C0,5_1_grt,2.2,0.0,,0,,5376.2,37594
028_c0_top T2,2026-12-24,6fcb0e6,tfu_top C0,5_1_grt,-127.6,-1881.2,,0,,6027.8,44118
028_c0_top,2026-12-24,6fcb0e6,tfu_top C0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
029_release_1_2,2026-12-24,515b8e5,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
029_release_1_2,2026-12-24,515b8e5,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
029_release_1_2,2026-12-24,515b8e5,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
029_release_1_2,2026-12-24,515b8e5,tfu_top B0,signoff,51.7,0.0,2.5,0,1389,5572.0,39369
029_release_1_2,2026-12-24,515b8e5,tfu_top C0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
030_d0_slice G1,2026-12-24,25d42a7-dirty,tfu_slice D0,5_1_grt,21.7,0.0,2.7,0,,5059.1,31860
030_d0_slice G2,2026-12-24,25d42a7-dirty,tfu_slice D0,5_1_grt,25.3,0.0,4.1,0,,5076.0,32404
030_d0_slice G3,2026-12-24,25d42a7-dirty,tfu_slice D0,5_1_grt,25.8,0.0,5.7,0,,5178.5,32924
030_d0_slice S1,2026-12-24,25d42a7-dirty,tfu_slice D0,signoff,17.0,0.0,2.7,0,0,4897.3,29712
030_d0_slice S2,2026-12-24,88753e6-dirty,tfu_slice D0,signoff,16.6,0.0,2.7,0,0,4897.3,29712
032_release_1_3,2026-12-24,884e8bd,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
032_release_1_3,2026-12-24,884e8bd,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
032_release_1_3,2026-12-24,884e8bd,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
032_release_1_3,2026-12-24,884e8bd,tfu_top B0,signoff,51.7,0.0,2.5,0,1389,5572.0,39369
032_release_1_3,2026-12-24,884e8bd,tfu_top C0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
032_release_1_3,2026-12-24,884e8bd,tfu_slice D0,signoff,16.6,0.0,2.7,0,0,4897.3,29712
032_release_1_3,2026-12-24,884e8bd,tfu_top D0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
033_e0_memory_gates,2026-12-24,f195f30-dirty,tfu_slice E0 attempt 1,signoff,7.7,0.0,2.7,0,0,4908.5,29745
033_e0_memory_gates,2026-12-24,f195f30-dirty,tfu_slice E0 attempt 2,8_3_final (flow extraction),5.3,0.0,2.8,0,,,
033_e0_memory_gates,2026-12-24,f195f30-dirty,tfu_slice E0,signoff,16.7,0.0,2.7,0,0,4907.1,29732
033_e0_memory_gates,2026-12-24,f195f30-dirty,tfu_top E0,signoff,16.2,0.0,4.6,0,912,5416.6,39038
034_release_1_4,2026-12-25,a04e066,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
034_release_1_4,2026-12-25,a04e066,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
034_release_1_4,2026-12-25,a04e066,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
034_release_1_4,2026-12-25,a04e066,tfu_top B0,signoff,51.7,0.0,2.5,0,1389,5572.0,39369
034_release_1_4,2026-12-25,a04e066,tfu_top C0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
034_release_1_4,2026-12-25,a04e066,tfu_slice D0,signoff,16.6,0.0,2.7,0,0,4897.3,29712
034_release_1_4,2026-12-25,a04e066,tfu_top D0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
034_release_1_4,2026-12-25,27d700f,tfu_slice E0,signoff,16.7,0.0,2.7,0,0,4907.1,29732
034_release_1_4,2026-12-25,27d700f,tfu_top E0,signoff,16.2,0.0,4.6,0,912,5416.6,39038
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_slice,signoff,35.8,0.0,4.5,0,0,4875.5,29339
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_top,signoff,57.9,0.0,4.2,0,1277,5568.6,39308
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_slice B0,signoff,35.8,0.0,1.5,0,0,4886.5,29504
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_top B0,signoff,51.7,0.0,2.5,0,1389,5572.0,39369
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_top C0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_slice D0,signoff,16.6,0.0,2.7,0,0,4897.3,29712
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_top D0,signoff,13.9,0.0,4.6,0,912,5415.1,39038
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_slice E0,signoff,16.7,0.0,2.7,0,0,4907.1,29732
035_clean_signoff_own_checks,2026-12-25,efdad4a,tfu_top E0,signoff,16.2,0.0,4.6,0,912,5416.6,39038
