run,commit,stage reached,wns_ss_ns,tns_ss_ns,hold_ff_ns,overflow,drc,cell_area_um2,cells,record
R1,acb9236,synthesis,,,,,,577038,46715,01_first_synthesis.rst
R2,4257143,detailed placement,-4.20,-34.87,,,,713772,68274,02_placement_constraints.rst
R3,eb822c9,detailed placement,-1.32,-3.62,,,,802646,68341,02_placement_constraints.rst
R4,bc85bcd,detailed placement,-0.35,-0.41,,,,807925,69412,02_placement_constraints.rst
R5,bc85bcd,detailed route and GDS,+0.034,0.00,+0.087,0,0,,,03_first_route.rst
R6,8caaed5,detailed route and GDS,+0.034,0.00,+0.087,0,0,,,03_first_route.rst
R7,c140ec6+,detailed route and GDS,-0.090,-0.21,+0.088,0,0,,,04_reset_search_and_crc.rst
R8,898c4a8,detailed route and GDS,-0.090,-0.21,+0.088,0,0,,,04_reset_search_and_crc.rst
R9,b9aba2a,detailed route and GDS,-0.172,-0.38,+0.093,0,0,,,06_closing_runs.rst
R10,768dcfb,detailed route and GDS,+0.104,0.00,+0.095,0,0,904576,80109,06_closing_runs.rst
R11,7fdbc17,detailed route and GDS,+0.147,0.00,+0.095,0,0,912169,82827,06_closing_runs.rst
R12,230cf76,detailed route and GDS,+0.276,0.00,+0.090,0,,912169,82827,09_closure.rst
R13,230cf76+,ECO round and GDS,+0.181,0.00,+0.096,0,,923741,84943,09_closure.rst
R14,230cf76+,ECO round and GDS,+0.345,0.00,+0.099,0,,947286,89899,09_closure.rst
R15,230cf76+,ECO round and GDS,-0.093,-0.09,+0.096,0,,952706,87381,09_closure.rst
R16,c785015,ECO round and GDS,+0.196,0.00,+0.093,0,,954180,87976,09_closure.rst
R17,c785015+,ECO round and GDS,-0.146,,+0.056,0,,,,09_closure.rst
R18,e14e887,whole sign-off from a clean checkout,+0.196,0.00,+0.093,0,0,954180,87976,10_release_1_0.rst
R19,e14e887+,ECO round and GDS,+0.303,0.00,+0.097,0,,,,09_closure.rst
R20,e14e887+,ECO round and GDS,+0.336,0.00,+0.082,0,,,,09_closure.rst
R21,5501a36+,ECO round and GDS,+0.210,0.00,+0.096,0,,,,09_closure.rst
R21b,398939f,ECO round and GDS,+0.251,0.00,+0.097,0,,,,09_closure.rst
R22,398939f+,ECO round and GDS,-0.640,,+0.100,0,,,,09_closure.rst
R23,25c6ce6,whole sign-off from a clean checkout,+0.251,0.00,+0.097,0,2,962467,88160,11_whole_run_r23.rst
R24,6794c07,ECO round on R23's routed layout,+0.105,,+0.099,0,,,,12_drc_and_last_slew.rst
R25,268efa2,ECO round on R23's routed layout,+0.252,0.00,+0.097,0,,,,12_drc_and_last_slew.rst
R26,268efa2+,ECO round on R23's routed layout,+0.124,,+0.099,0,,,,12_drc_and_last_slew.rst
R27,268efa2+,ECO round,-0.639,,+0.100,0,,,,12_drc_and_last_slew.rst
R28,ab1e6cc,ECO round on R23's routed layout,+0.262,0.00,+0.097,0,,,,12_drc_and_last_slew.rst
R29,ab1e6cc+,ECO round on R23's routed layout,+0.127,,+0.095,0,,,,12_drc_and_last_slew.rst
R30,0621c04,ECO round on R23's routed layout,+0.262,0.00,+0.097,0,,,,12_drc_and_last_slew.rst
R31,c40afd4,whole sign-off from a clean checkout,+0.262,0.00,+0.097,0,0,961620,88019,13_release_1_1.rst
R32,23cb7be+,ECO round,+0.179,,+0.096,,,,,14_trunk_tree.rst
R33,f1ab18d+,ECO round,+0.405,,+0.097,,,,,14_trunk_tree.rst
R34,f1ab18d+,ECO round,+0.221,,+0.099,,,,,14_trunk_tree.rst
R35,92ab857+,global route,-3.160,,,,,,,14_trunk_tree.rst
R36,f127ff2,ECO round on R33's routed layout,+0.405,,+0.097,,,,,14_trunk_tree.rst
R37,23cb7be+,ECO round,+0.132,,+0.098,,,,,14_trunk_tree.rst
R38,23cb7be+,ECO round,-0.025,,+0.102,,,,,14_trunk_tree.rst
R39,4cc9b9d,whole sign-off from a clean checkout,+0.463,0.00,+0.098,0,0,963706,87956,15_release_1_2.rst
R40,ab210d0+,functional ECO stage without repair,-6.385,,,,,,,16_functional_eco.rst
R41,ab210d0+,functional ECO stage without repair,-8.886,,,,,,,16_functional_eco.rst
R42,ab210d0+,functional ECO stage (stopped by the Gray check),,,,,,,,16_functional_eco.rst
R43,f83ef94,functional ECO stage,+0.321,,+0.097,,,,,16_functional_eco.rst
R44,946c6f3,functional ECO stage,+0.321,,+0.097,,,,,16_functional_eco.rst
R45,946c6f3+,functional ECO stage,+0.312,,+0.097,,,,,16_functional_eco.rst
R46,50d2fef,whole sign-off from a clean checkout,+0.417,0.00,+0.098,,0,,,16_functional_eco.rst
R47,50d2fef+,functional ECO stage,+0.204,,+0.073,,,,,16_functional_eco.rst
R48,50d2fef+,functional ECO stage,+0.256,,+0.097,,,,,16_functional_eco.rst
R49,50d2fef+,functional ECO stage,+0.300,,+0.097,,,,,16_functional_eco.rst
R50,50d2fef+,functional ECO stage,+0.260,,+0.097,,,,,16_functional_eco.rst
R51,fb401bc,functional ECO stage,+0.260,,+0.097,,,,,16_functional_eco.rst
R52,fb401bc,whole sign-off from a clean checkout,+0.389,0.00,+0.098,,4,976544,89299,16_functional_eco.rst
R53,1e4aa7f,functional ECO stage,+0.389,0.00,+0.098,,,,,16_functional_eco.rst
R54,1e4aa7f,whole sign-off from a clean checkout,+0.389,0.00,+0.098,,4,976539,89298,16_functional_eco.rst
R55,2152324+,functional ECO stage with every untouched net held,,,,,,,,16_functional_eco.rst
R56,2152324+,functional ECO stage with nets near changed cells free,,,,,,,,16_functional_eco.rst
R57,2152324+,functional ECO stage,+0.266,,+0.097,,,,,16_functional_eco.rst
R58,2152324+,functional ECO stage with clock nets held,,,,,,,,16_functional_eco.rst
R59,2152324+,functional ECO stage with the trunk held,+0.283,,+0.097,,,,,16_functional_eco.rst
R60,2152324+,functional ECO stage with met4 blocked over the trunk,-6.885,,+0.097,,,,,16_functional_eco.rst
R61,2152324+,functional ECO stage and partial sign-off,+0.376,0.00,+0.098,,0,975021,89124,16_functional_eco.rst
R62,1fe1f6e,functional ECO stage in a second clone,+0.283,,+0.097,,,,,16_functional_eco.rst
R63,1fe1f6e,whole sign-off from a clean checkout stopped at the own checks,,,,,,,,16_functional_eco.rst
R64,741a5a3,whole sign-off from a clean checkout (release 1.3),+0.376,0.00,+0.098,,0,975021,89124,16_functional_eco.rst
R65,69e7a40,global routing (detailed routing refused at -4.799 ns),-4.799,,,22592,,955006,82897,19_release_1_4.rst
R66,123ffc2,clock tree stage,,,,,,not kept,not kept,19_release_1_4.rst
R67,2627991,clock tree stage,,,,,,not kept,not kept,19_release_1_4.rst
R68,2627991,ECO round; sign-off power slack clocks electrical,+0.065,0.00,+0.082,5488,not kept,not kept,not kept,19_release_1_4.rst
R69,74ca312-,ECO round,+0.137,0.00,+0.088,not kept,not kept,not kept,not kept,19_release_1_4.rst
R70,f7761dc-,ECO round,-0.070,,+0.095,not kept,not kept,not kept,not kept,19_release_1_4.rst
R71,f7761dc,ECO round; sign-off power electrical,+0.284,0.00,+0.090,not kept,not kept,975912,85259,19_release_1_4.rst
R72,f7761dc+,global routing (detailed routing refused at -3.191 ns),-3.191,,,not kept,,not kept,not kept,19_release_1_4.rst
R73,fa09b93,ECO round; sign-off power electrical slack,+0.411,0.00,+0.092,not kept,not kept,not kept,not kept,19_release_1_4.rst
R74,d0a10a6,ECO round,+0.078,0.00,+0.034,0,0,980517,87653,19_release_1_4.rst
R75,a3ffcf2,ECO round; sign-off power electrical slack,+0.087,0.00,+0.084,not kept,not kept,not kept,not kept,19_release_1_4.rst
R76,75c4d4b,ECO round; sign-off power electrical (same layout as R77),,,,0,0,972473,87840,19_release_1_4.rst
R77,95fef27,whole sign-off from a clean checkout (release 1.4 attempt),+0.377,0.00,+0.096,,0,972473,87840,19_release_1_4.rst
R78,28955a4-,limit stage by hand; sign-off electrical slack clocks,+0.305,0.00,+0.083,0,0,971506,87610,21_release_1_4_closure.rst
R79,aa3d242,clock tree stage (stopped),,,,,,not kept,not kept,21_release_1_4_closure.rst
R80,a4a7da6,limit stage; sign-off electrical slack power,+0.047,0.00,+0.069,0,0,1004502,90532,21_release_1_4_closure.rst
R81,cfff004,limit stage; sign-off electrical slack power,+0.367,0.00,+0.071,0,0,993112,90252,21_release_1_4_closure.rst
R82,b2f1443+,ECO round without the tree stage's setup repair,-0.051,,+0.100,0,0,not kept,not kept,20_tree_gap.rst
R83,b2f1443+,ECO round with the tree stage's wire scaled by 1.2,+0.070,,+0.096,0,0,not kept,not kept,20_tree_gap.rst
R84,021d395,limit stage (stopped on two opens; run again by hand),+0.074,,+0.082,0,0,994250,90869,21_release_1_4_closure.rst
R85,f8454d0,limit stage; sign-off electrical slack power clocks,+0.406,0.00,+0.094,0,0,1008177,90914,21_release_1_4_closure.rst
R86,d43b9c3,whole sign-off from a clean checkout (release 1.4),+0.406,0.00,+0.094,0,0,1008177,90914,21_release_1_4_closure.rst
R87,2a308a5,limit stage (flow's figures),-0.356,,+0.053,0,0,,,22_lane_repairs_and_clock_derates.rst
R88,b1c8bd3,limit stage (flow's figures; tree files later committed in b1c8bd3),+0.121,,+0.052,0,0,,,22_lane_repairs_and_clock_derates.rst
R89,,global routing (stopped before detailed routing),,,,,,,,22_lane_repairs_and_clock_derates.rst
R90,,limit stage (flow's figures),-0.045,,+0.059,0,0,,,22_lane_repairs_and_clock_derates.rst
R91,,ECO stage (flow's figures; the limit stage's rounds undone),-0.084,,+0.081,0,0,,,22_lane_repairs_and_clock_derates.rst
R92,b1c8bd3,limit stage (flow's figures),+0.121,,+0.052,0,0,,,22_lane_repairs_and_clock_derates.rst
R93,41b09a9,release start: flow and own checks; the sign-off stopped on the pending list,+0.121,,+0.052,0,0,,,22_lane_repairs_and_clock_derates.rst
R94,8812bb8,whole sign-off from a clean checkout (failed on electrical),+0.147,,+0.071,0,0,1010632,91468,22_lane_repairs_and_clock_derates.rst
R95,10afec5,limit stage; sign-off electrical and slack,+0.051,,+0.086,0,0,,,22_lane_repairs_and_clock_derates.rst
R96,,limit stage (flow's figures; two nets over a limit),,,,0,0,,,22_lane_repairs_and_clock_derates.rst
R97,10afec5,whole sign-off from a clean checkout (release 1.4.1),+0.051,,+0.086,0,0,1003761,91259,22_lane_repairs_and_clock_derates.rst
R98,f04a919,global routing: stopped before detailed routing (-6.495 ns at the route floor),-4.639,-8.183,+0.095,7113,,,,23_stop_over_two_cycles.rst
R99,e9ac45c,limit stage; sign-off electrical and slack,+0.170,,+0.085,0,0,,,23_stop_over_two_cycles.rst
R100,e9ac45c,release start: the sign-off's clocks group failed (stopped before DRC),+0.170,,+0.085,0,0,997374,91206,23_stop_over_two_cycles.rst
R101,,global routing (routes as R99); stopped in detailed routing,,,,,,,,23_stop_over_two_cycles.rst
R102,f5de322,limit stage; sign-off electrical failed (5 pins),,,,0,0,,,23_stop_over_two_cycles.rst
R103,f5de322,release start: stopped in the limit stage,,,,,,,,23_stop_over_two_cycles.rst
R104,f2cde1d,limit stage; sign-off clocks electrical and slack,+0.170,,+0.085,0,0,,,23_stop_over_two_cycles.rst
R105,f2cde1d,whole sign-off from a clean checkout (release 1.4.2),+0.170,,+0.085,0,0,997374,91206,23_stop_over_two_cycles.rst
