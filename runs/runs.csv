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
