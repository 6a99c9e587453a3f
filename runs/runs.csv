run,num_states,stage,cells,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,record
synth-16,16,synthesis,140079,131356,15181,,,,,,synthesis_states.rst
synth-8,8,synthesis,98181,91164,10716,,,,,,synthesis_states.rst
place-16-1,16,placement,136546,,16560,-0.301,-854.5,,,,placement_first.rst
place-16-2,16,placement,136700,,16577,-0.380,-81.2,,,,placement_first.rst
synth-8b,8,synthesis,91373,84182,10127,,,,,,placement_8.rst
place-8,8,placement,93712,,11702,-0.056,-0.308,,,,placement_8.rst
place-8b,8,placement,91698,,11511,-0.115,-15.043,,,,placement_8.rst
place-8s,8,placement,91699,,11550,-0.089,-2.811,,,,placement_8.rst
synth-8c,8,synthesis,89558,81838,10380,,,,,,placement_8.rst
place-8c,8,placement,91726,,11528,-0.032,-4.177,,,,placement_8.rst
place-8t,8,placement,85666,,10874,-0.017,-2.869,,,,placement_8_timing.rst
place-8u,8,placement,85674,,10889,-0.028,-9.173,,,,placement_8_timing.rst
ci-clone,8,placement,85720,,,-0.041,-22.998,,,,placement_8_timing.rst
place-8v,8,placement,85467,,10858,0.004,0.000,,,,clock_tree.rst
cts-1,8,clock tree,,,,-0.335,,-0.060,,,clock_tree.rst
cts-8,8,clock tree,88298,,11128,0.0037,0.000,0.0026,,,clock_tree.rst
groute-2,8,global route,,,,-0.330,,-0.164,0,,global_route.rst
groute-3,8,global route,88501,,11146,-0.0023,-0.0079,0.0001,0,,global_route.rst
droute-1,8,detailed route,88501,,11146,,,,,6218 at iteration 4; stopped,detail_route.rst
droute-2,8,detailed route,88501,,11146,,,,,5625,detail_route.rst
flowb-groute,8,global route,88582,,11147,-0.0171,-0.0970,-0.0044,0,,detail_route.rst
signoff-1,8,sign-off,88504,81833,11147,-0.0151,,-0.0115,,5639,signoff_first.rst
place-9a,8,placement,,,,,,,,legalization failed (DPL-0036),placement_9.rst
place-9b,8,placement,,,,,,,,legalization failed (DPL-0017),placement_9.rst
place-9,8,placement,84977,,10816,-0.003,-0.018,,,,signoff_second.rst
cts-9,8,clock tree,87357,,11054,0.0024,0.000,0.0040,,,signoff_second.rst
groute-9,8,global route,87443,,11064,-0.0169,-0.2115,0.0036,0,,signoff_second.rst
droute-9,8,detailed route,87443,,11064,,,,,0,signoff_second.rst
signoff-2,8,sign-off,87446,81833,11064,-0.0191,,-0.0070,,0,signoff_second.rst
views-routed,8,views,87873,,,-0.0128,,0.0040,,,views.rst
eco-1,8,closing ECO,,,,,,,,router crashed (checkConnectivity),eco_close.rst
eco-2,8,closing ECO,87870,,11096,-0.0128,-0.0575,0.0012,,0,eco_close.rst
signoff-3,8,sign-off,87873,81833,11096,-0.0128,,0.0040,,43015,signoff_third.rst
selftest-9,8,own checks,,,,,,,,every check failed on its bad input,own_checks.rst
signoff-quick,8,sign-off (part),,,,-0.0191,,-0.0070,,,signoff_second.rst
ci-release,8,CI,,,,,,,,,ci_time.rst
release-1,8,sign-off,88530,82026,11153,0.0120,,-0.0059,,28,release.rst
release-2,8,closing ECO,88561,,11155,0.0178,,0.0011,,38,release.rst
noeco-1,8,sign-off (part),,,,,,,,0,release.rst
release-3,8,sign-off,88568,82026,11156,0.0182,,0.0018,,0,release.rst
release-4,8,closing ECO,,,,,,,,1 after 3 rounds; stopped,release.rst
views-release,8,views,88588,,,0.0182,,0.0018,,,release.rst
release-5,8,sign-off,88573,82026,11157,0.0182,,0.0018,,0,release.rst
release-6,8,sign-off,88573,82026,11157,0.0182,,0.0018,,0,release.rst
release-6 sova_eco,8,sign-off,88677,81970,11168,0.0132,,0.0045,0,0,release.rst
views-eco,8,views,88692,,,0.0132,,0.0045,,,views.rst
release-7,8,sign-off,88573,82026,11157,0.0182,,0.0018,,0,release.rst
release-7 sova_eco,8,sign-off,88677,81970,11168,0.0132,,0.0045,0,0,release.rst
release-8,8,sign-off,88573,82026,11157,0.0182,,0.0018,,0,release.rst
release-8 sova_eco,8,sign-off,88682,81970,11169,0.0132,,0.0052,0,0,release.rst
grade-1 sova_950,8,global route,95228,,,-0.0287,-1.29,0.0089,,,speed_grade.rst
grade-2 sova_950,8,global route,95053,,11809,-0.0026,-0.0051,0.0033,,,speed_grade.rst
signoff-950-noeco,8,sign-off,95053,86818,11809,0.0026,,0.00175,0,0,speed_grade.rst
grade-3 sova_950,8,closing ECO,95053,,11809,0.0164,,0.0016,,,speed_grade.rst
signoff-950,8,sign-off,95053,86818,11809,0.0164,,0.0020,0,0,speed_grade.rst
views-950,8,views,95071,,,0.0164,,0.0020,,,views.rst
views-eco-r8,8,views,88697,,,0.0132,,0.0064,,,views.rst
g3c sova_950,8,detailed route,95053,,11809,,,,,0,speed_grade.rst
signoff-950-g3c,8,sign-off,95053,86818,11809,0.0164,,0.0020,0,0,speed_grade.rst
release-9 sova,8,sign-off,88790,82057,11249,0.0087,,0.0007,0,0,release.rst
release-9 sova_eco,8,sign-off,88932,,11263,0.0082,,0.0033,0,0,release.rst
release-9 sova_950 groute 3419db5,8,global route,94825,,11794,-0.0206,-0.1581,,0,,speed_grade.rst
release-9 sova_950 groute 21199b8,8,global route,94869,,11798,0.0152,0,,0,,speed_grade.rst
release-9 sova_950,8,sign-off,94872,86823,11798,0.0217,,0.0028,0,0,release.rst
views-r9,8,views,,,,,,,,,views.rst
ci-9,,ci,,,,,,,,,ci_time.rst
fanout-1 sova_950 groute d73e1a9,8,global route,94992,,11808,0.0099,0,0.0100,0,,speed_grade.rst
fanout-2 sova_950 groute 297d234,8,global route,95133,,11854,0.0110,0,0.0091,0,,speed_grade.rst
fanout-2 sova_950,8,sign-off,95136,86823,11854,0.0151,,0.0029,0,0,speed_grade.rst
views-f2 sova_950,8,views,,,,,,,,,views.rst
ci-10,,ci,,,,,,,,,ci_time.rst
ci-11,,ci,,,,,,,,,ci_time.rst
ci-12,,ci,,,,,,,,,ci_time.rst
rebuild-950 sova_950,8,global route,95133,,11854,0.0110,0,0.0091,0,,speed_grade.rst
