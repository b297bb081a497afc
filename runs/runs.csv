run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
placement-1,39328e5,bfe_slice,place,8.3,0,7.7,44,,11588,17142
placement-1,39328e5,bfe_copy,place,116.0,0,11.5,0,,5700,
placement-1,39328e5,bfe_top,place,-9.0,-10.0,8.9,2,,65278,
layout-results,fa992e6,bfe_slice,final,18.5,0,13.6,0,0,11713,22520
layout-results,fa992e6,bfe_copy,final,15.4,0,9.3,0,0,5700,18282
layout-results,fa992e6,bfe_top,final,56.4,0,16.7,9,0,65814,21174
checks-flat-timing,28f31cb,flat,final,46.2,0,4.2,,,,129536
signoff-1,abda790,bfe_slice,final,19.7,0,14.5,0,0,11713,22520
signoff-1,abda790,bfe_copy,final,8.7,0,13.4,0,0,5700,18411
signoff-1,abda790,bfe_top,final,43.6,0,14.5,0,0,65813,20167
signoff-1,abda790,flat,final,45.4,0,6.6,,,,128658
signoff-1-round4,2b357d3,bfe_slice,final,14.6,0,13.1,0,0,11713,21236
signoff-1-round4,2b357d3,bfe_copy,final,14.6,0,13.7,0,0,5700,16506
signoff-1-round4,2b357d3,bfe_top,final,36.9,0,17.9,0,0,65813,18421
signoff-1-round4,2b357d3,flat,final,30.9,0,8.7,,,,119871
signoff-2-round5,a6f3013,bfe_slice,final,24.2,0,13.1,0,0,11713,19678
signoff-2-round5,a6f3013,bfe_copy,final,24.0,0,8.7,0,0,5700,13596
signoff-2-round5,a6f3013,bfe_top,final,14.2,0,14.2,0,0,65813,18363
signoff-2-round5,a6f3013,flat,final,10.4,0,9.9,,,,110671
signoff-2-round6,d6c2618,bfe_slice,final,39.9,0,8.2,0,0,11713,17990
signoff-2-round6,d6c2618,bfe_copy,final,35.8,0,7.3,0,0,5700,12574
signoff-2-round6,d6c2618,bfe_top,final,49.4,0,7.8,0,0,65813,15216
signoff-2-round6,d6c2618,flat,final,52.3,0,10.1,,,,99750
eco-1,before 1b351d5,bfe_top,eco,-85.1,-415.3,8.6,,0,65813,15333
eco-2,before 1b351d5,bfe_top,final,48.0,0,8.5,,0,65813,15333
eco-3,1b351d5,bfe_top,final,45.6,0,8.1,,0,65813,15333
release-1.1,2e10480,bfe_top-eco,final,49.4,0,7.8,,0,65813,15333
metal-2,before 3dc17dc,bfe_top,final,-25.3,-204.7,8.1,,0,65813,15333
metal-3,3dc17dc,bfe_top,final,45.5,0,8.1,,0,65813,15333
release-1.2,3658558,bfe_top-metal,final,49.4,0,7.8,,0,65813,15333
release-1.3,e99dbd8,bfe_slice-1200,final,47.3,0,7.2,,0,11713,18414
release-1.3,e99dbd8,bfe_copy-1200,final,54.8,0,8.4,,0,5700,12950
release-1.3,e99dbd8,bfe_top-1200,final,48.3,0,8.7,,0,65813,15299
m256-slice-trial-1,5c0ce13,bfe_slice-m256,grt,28.0,0,14.0,1,,11713,
m256-slice-trial-2,5c0ce13,bfe_slice-m256,grt,37.1,0,5.5,1,,11713,
m256-slice-trial-3,5c0ce13,bfe_slice-m256,grt,-34.2,-34.2,4.5,449,,11713,
m256-slice-trial-4,5c0ce13,bfe_slice-m256,grt,34.0,0,12.3,0,,11713,
m256-top-trial-1,5c0ce13,bfe_top-m256,grt,31.7,0,9.7,5,,65813,
m256-top-trial-3,5c0ce13,bfe_top-m256,grt,41.3,0,18.2,4,,65813,
m256-top-trial-4,5c0ce13,bfe_top-m256,grt,40.2,0,19.4,0,,65813,
m256-record,d30ca00,bfe_slice-m256,final,37.1,0,5.9,0,0,11713,18234
m256-record,d30ca00,bfe_top-m256,final,45.9,0,6.0,0,0,65813,15605
