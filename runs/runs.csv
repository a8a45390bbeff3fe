run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-1,a0079b4-dirty,synth,-112.8,-11258.7,,,,18393.7,47245
place-1,a0057f3-dirty,place,-173.8,-745.3,-5.1,,,19983,
cts-1,a0057f3-dirty,cts,0.0,0.0,0.0,0,,20343.8,53315
cts-2,a0057f3-dirty,cts,0.0,0.0,0.0,,,21712.9,61162
place-2,dafc1b8-dirty,place,-86.2,-1114.8,-5.2,,,21822,
route-1,dafc1b8-dirty,route,0.0,0.0,0.0,0,154,,
place-3,d9290d7-dirty,place,-26.3,-499.7,-4.0,,,,
route-2,d9290d7-dirty,route,0.0,0.0,0.0,0,7,,
route-3,d9290d7-dirty,route,0.0,0.0,0.0,0,0,22305.6,64461
route-4,d9290d7-dirty,route,0.0,0.0,0.0,0,0,22297.6,64298
route-5,d394ff0-dirty,route,0.0,0.0,0.0,0,0,,66556
route-6,d394ff0-dirty,route,0.0,0.0,0.0,0,0,,64849
signoff-full1,04289f7,signoff,20.3,0.0,4.5,0,0,10854,57371
signoff-full2,55b717d,signoff,16.6,0.0,5.6,0,0,10911,57835
ci-clone-12t,5f2836c,final,19.80,0.0,-12.69,0,0,,
ir-drop-1,3e33810-dirty,final,21.0,0.0,8.6,0,0,10972,
signoff-full3,64cc58f,signoff,21.0,0.0,8.6,0,0,10972,57835
signoff-pass1,4582e6e,signoff,21.0,0.0,8.6,0,0,10972,57835
signoff-pass2,f5b8f1e,signoff,21.0,0.0,8.6,0,0,10972,57835
dont-use-bar,d1953db,final,21.0,0.0,8.6,0,0,10968.3,57835
dont-use-free,d1953db-dirty,final,34.9,0.0,7.1,0,0,10432.0,60786
signoff-closure,6f3555b,signoff,21.2,0.0,3.3,0,0,10968,57835
release-1.0,53f12e8,signoff,21.2,0.0,3.3,0,0,10968,57835
xp-free-vt-recovery,3ea5706-dirty,signoff-partial,29.4,0.0,8.6,0,0,10524.0,60429
clock-power,af670d0-dirty,eco,16.1,0.0,7.6,0,0,10914,63594
gated-rtl,9aa1b69,signoff-partial,28.9,0.0,6.7,0,0,10412,58955
insertion-free-sizes,a992edc-dirty,signoff-partial,25.6,0.0,6.6,0,0,10284,
insertion-clk-held,a992edc-dirty,final,26.3,0.0,8.1,0,0,10285,
insertion-tap-margin,a992edc-dirty,signoff-partial,29.3,0.0,6.2,0,0,10276,64524
release-1.1,d499f72,signoff,29.3,0.0,6.2,0,0,10276,58955
eco-first-sources,2383042-dirty,eco-route,3.4,0.0,8.0,,0,,
eco-nearest-sources,2383042-dirty,eco-route,-25.2,,8.1,,0,,
eco-incremental-placement,2383042-dirty,eco-route,23.5,0.0,8.1,,0,,
eco-scan-segments,2383042-dirty,eco-route,16.9,0.0,8.1,,0,,
eco-signoff-a1,2383042-dirty,signoff-partial,,,-8.4,,,,
eco-compare-before-register,657941e-dirty,signoff-partial,29.8,0.0,6.6,,0,10342,
eco-recorded,66c95e5,signoff,29.8,0.0,6.1,0,0,10342,59430
release-1.2-first,69ff1f9,signoff,29.7,0.0,6.5,0,0,10346,59430
release-1.2,f873cee,signoff,29.8,0.0,5.9,0,0,10342,59430
spare-base-stage,3acb4ea-dirty,spare-route,24.9,0.0,7.9,0,0,10419,
spare-base-signoff-partial,3acb4ea-dirty,signoff-partial,29.7,0.0,6.0,,0,10419,59430
spare-base-review-stage,c9f30d5-dirty,spare-route,24.9,0.0,7.9,0,0,10419,
spare-base-review-signoff-partial,c9f30d5-dirty,signoff-partial,29.7,0.0,6.0,,0,10419,
metal-only-eco-signoff-working,79594fa,signoff,29.7,0.0,6.3,0,0,10419,59450
release-1.3-spare-base,da01b24,signoff,29.7,0.0,6.0,0,0,10419,59430
release-1.3,da01b24,signoff,29.7,0.0,6.3,0,0,10419,59450
x1-synth-1,57e12d64-patch,synth,-73.0,,,,,,37847
x1-place-1,57e12d64-patch,place,-126.4,,,,,,
x1-place-2,57e12d64-patch,place,-235.7,,,,,,
x1-place-3,2ca9edc,place,8.1,0.0,,,,,37839
x1-place-stage-removed,2ca9edc-dirty,place,-196.1,,,,,,37638
x1-place-stage-removed-selects,2ca9edc-dirty,place,-77.2,,,,,,37524
x1-route-1,2ca9edc,route,15.9,0.0,,4,0,,
x1-final-1,2ca9edc,final,23.8,0.0,8.1,4,0,7033,37839
x1-signoff-1,7d30642,signoff,32.3,0.0,7.2,,0,7033,37829
x1-freeze-clean-signoff,b7f4c7e,signoff,32.3,0.0,7.2,,0,7033,37829
x1-final-2-gates-without-leaves,93b7e9d-dirty,final,21.9,0.0,8.1,4,0,7038,37839
x1-signoff-timing-2-gates-without-leaves,93b7e9d-dirty,signoff,27.1,0.0,6.9,,,,
x1-trial-sram-lead-ff,93b7e9d-dirty,final,16.8,0.0,6.3,2,0,7014,37839
x1-trial-clock-stage-hold-missed,93b7e9d-dirty,final,25.7,0.0,8.1,1,0,7000,37839
x1-trial-clock-stage-hold-missed-signoff-timing,93b7e9d-dirty,signoff,30.5,0.0,6.6,,,,
x1-final-3-release-clock-stage,f37bf3c,final,25.7,0.0,8.1,,0,7000,37829
x1-signoff-3-release-clock-stage,505551a,signoff,30.5,0.0,6.6,,0,7000,37829
x1-release-clean-signoff,13a0d96,signoff,30.5,0.0,6.6,,0,7000,37829
1600-trial-place,82df55b,place,-86.1,-2111.8,,,,21486,62942
1600-trial-unchanged-signoff,82df55b,signoff,6.2,0.0,5.1,,,,65803
1600-place-rtl-spares,3d30a76,place,-26.4,-119.4,-2.1,,,21583,
1600-first-whole-signoff,3d30a76,signoff,17.6,0.0,4.8,,0,10488,60729
1600-release-clean-signoff,85faac9,signoff,17.6,0.0,4.8,,0,10488,60729
handoff-clean-signoff-cfar,4528616,signoff,29.3,0.0,6.2,0,0,10276,58955
handoff-clean-signoff-cfar_eco,4528616,signoff,29.8,0.0,5.9,0,0,10342,59430
handoff-clean-signoff-cfar_spare,4528616,signoff,29.7,0.0,6.0,0,0,10419,59430
handoff-clean-signoff-cfar_metal,4528616,signoff,29.7,0.0,6.3,0,0,10419,59450
handoff-clean-signoff-cfar_x1,4528616,signoff,30.5,0.0,6.6,,0,7000,37829
handoff-clean-signoff-cfar_1600,4528616,signoff,17.6,0.0,4.8,,0,10488,60729
meet-clean-signoff-cfar,8f7a98a,signoff,29.3,0.0,6.2,0,0,10276,58955
meet-clean-signoff-cfar_eco,8f7a98a,signoff,29.8,0.0,5.9,0,0,10342,59430
meet-clean-signoff-cfar_spare,8f7a98a,signoff,29.7,0.0,6.0,0,0,10419,59430
meet-clean-signoff-cfar_metal,8f7a98a,signoff,29.7,0.0,6.3,0,0,10419,59450
meet-clean-signoff-cfar_x1,8f7a98a,signoff,30.5,0.0,6.6,,0,7000,37829
meet-clean-signoff-cfar_1600,8f7a98a,signoff,17.6,0.0,4.8,,0,10488,60729
r14-eco-1-no-reset-exception,28e4979-dirty,eco,-192.9,-192.9,8.1,,0,,59448
r14-eco-2-synthesis-with-1.4-sdc,28e4979-dirty,eco,25.7,0.0,8.1,,0,,
r14-eco-3-synthesis-with-1.3-sdc,8eac49b,eco,25.7,0.0,8.1,,0,10420,59448
r14-signoff-working,8eac49b,signoff,29.7,0.0,6.3,,0,10420,59448
x1-v1.1-final,28e4979,final,11.9,0.0,8.1,,0,7038,37979
x1-v1.1-signoff-working,1103100,signoff,22.5,0.0,5.1,,0,7038,37979
1600-v1.1-final,28e4979,final,13.0,0.0,8.1,,0,10595,62072
1600-v1.1-signoff-working,1103100,signoff,17.3,0.0,6.6,,0,10595,62072
r14-clean-signoff-cfar,32c882a,signoff,29.3,0.0,6.2,0,0,10276,58955
r14-clean-signoff-cfar_eco,32c882a,signoff,29.8,0.0,5.9,0,0,10342,59430
r14-clean-signoff-cfar_spare,32c882a,signoff,29.7,0.0,6.0,0,0,10419,59430
r14-clean-signoff-cfar_metal,32c882a,signoff,29.7,0.0,6.3,0,0,10419,59450
r14-clean-signoff-cfar_r14,32c882a,signoff,29.7,0.0,6.3,0,0,10420,59448
r14-clean-signoff-cfar_x1,32c882a,signoff,22.5,0.0,5.1,,0,7038,37979
r14-clean-signoff-cfar_1600,32c882a,signoff,17.3,0.0,6.6,,0,10595,62072
