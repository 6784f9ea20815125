run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
slice-first-synth,bgs_slice,synth,-48.2,-1295.4,,,,7712.8,8584b11
slice-first-place,bgs_slice,place,52.5,0.0,,,,8124.2,8584b11
bench-mutants-1,kaunas_bgs,mutants,,,,,,,421f0a5
bench-mutants-2,kaunas_bgs,mutants,,,,,,,eb24e23
slice-route-1,bgs_slice,route,22.0,0.0,20.0,0,4,8444.3,uncommitted
slice-signoff-1,bgs_slice,signoff,30.6,0.0,14.6,0,0,8444.3,uncommitted
slice-signoff-2,bgs_slice,signoff,37.7,0.0,11.6,0,0,8402.1,03714ff
slice-eco-trial,bgs_slice,eco,29.1,0.0,20.6,0,0,8460.7,114d85b
slice-signoff-3,bgs_slice,signoff,37.7,0.0,11.6,0,0,8402.1,f5ecdf7
slice-signoff-4,bgs_slice,signoff,32.9,0.0,14.7,0,0,8485.7,7ead1dd
top-signoff-1,kaunas_bgs,signoff,51.8,0.0,4.8,0,31,119275.4,1925b8c
slice-signoff-5,bgs_slice,signoff,32.9,0.0,14.7,0,0,8485.7,973eb9e
top-signoff-2,kaunas_bgs,signoff,77.7,0.0,9.4,0,1436,119418.0,d98e1ed
top-signoff-3,kaunas_bgs,signoff,39.7,0.0,9.6,0,0,119600.7,9c8175f
top-signoff-4,kaunas_bgs,signoff,39.4,0.0,9.3,0,0,119610.1,ec88d8f
slice-signoff-6,bgs_slice,signoff,32.9,0.0,14.7,0,0,8485.7,be02007
top-signoff-5,kaunas_bgs,signoff,39.4,0.0,9.3,0,0,119610.2,636ca7a
slice-signoff-7,bgs_slice,signoff,32.9,0.0,14.7,0,0,8485.7,636ca7a
top-signoff-6,kaunas_bgs,signoff,,,,,,,636ca7a
slice-signoff-8,bgs_slice,signoff,32.9,0.0,14.7,0,0,8485.7,a80ae44
top-signoff-7,kaunas_bgs,signoff,39.4,0.0,9.3,0,0,119610.2,a80ae44
slice-release-1,bgs_slice,release,32.9,0.0,14.7,0,0,8485.7,a80ae44
top-release-1,kaunas_bgs,release,39.4,0.0,9.3,0,0,119610.2,a80ae44
slice-signoff-9,bgs_slice,signoff,,,,,,,c88c40d
slice-signoff-10,bgs_slice,signoff,,,,,,,869f5ae
slice-signoff-11,bgs_slice,signoff,,,,,,,e702441
slice-signoff-12,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,4ddce27
slice-signoff-13,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,4ddce27
top-signoff-8,kaunas_bgs,signoff,,,,,,,4ddce27
slice-signoff-14,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,7a53423
top-signoff-9,kaunas_bgs,signoff,80.9,0.0,7.6,0,0,119471.5,7a53423
slice-signoff-15,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,a48d692
top-signoff-10,kaunas_bgs,signoff,80.9,0.0,7.6,0,0,119471.5,a48d692
slice-release-2,bgs_slice,release,39.3,0.0,16.5,0,0,8401.6,a48d692
top-release-2,kaunas_bgs,release,80.9,0.0,7.6,0,0,119471.5,a48d692
eco-trial-1,kaunas_bgs_eco,eco,80.1,0.0,11.6,,0,119471.5,2a28410
eco-trial-2,kaunas_bgs_eco,eco,-148.7,-148.7,11.6,,0,119471.5,2a28410
eco-trial-3,kaunas_bgs_eco,eco,80.1,0.0,11.6,,0,119471.5,2a28410
eco-trial-4,kaunas_bgs_eco,eco,80.1,0.0,11.6,,0,119471.5,b654efe
eco-signoff-1,kaunas_bgs_eco,signoff,80.9,0.0,7.6,0,0,119471.5,08ee7dd
slice-signoff-16,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,0c495f8
eco-signoff-2,kaunas_bgs_eco,signoff,80.9,0.0,7.6,0,0,119471.5,0c495f8
slice-release-3,bgs_slice,release,39.3,0.0,16.5,0,0,8401.6,0c495f8
eco-release-1,kaunas_bgs_eco,release,80.9,0.0,7.6,0,0,119471.5,0c495f8
slice-eco-derive-1,bgs_slice_eco,patch,,,,,,,779b802
slice-eco-trial-1,bgs_slice_eco,eco,34.2,0.0,15.0,,0,8404.1,779b802
slice-eco-trial-2,bgs_slice_eco,eco,34.2,0.0,15.0,,0,8404.1,779b802
slice-eco-record-1,bgs_slice_eco,signoff,39.3,0.0,16.5,0,0,8404.1,c3f839b
top-eco-slice-record-1,kaunas_bgs_eco_slice,signoff,80.9,0.0,7.6,0,0,119471.5,c3f839b
slice-eco-drc-seed2,bgs_slice_eco,drc,,,,,0,,c3f839b
slice-signoff-17,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,1a08e1b
eco-signoff-3,kaunas_bgs_eco,signoff,80.9,0.0,7.6,0,0,119471.5,1a08e1b
slice-eco-signoff-1,bgs_slice_eco,signoff,39.3,0.0,16.5,0,0,8404.1,1a08e1b
top-eco-slice-signoff-1,kaunas_bgs_eco_slice,signoff,80.9,0.0,7.6,0,0,119471.5,1a08e1b
slice-eco-release-1,bgs_slice_eco,release,39.3,0.0,16.5,0,0,8404.1,1a08e1b
slice-eco-drc-seed2-release,bgs_slice_eco,drc,,,,,0,,1a08e1b
top-eco-slice-release-1,kaunas_bgs_eco_slice,release,80.9,0.0,7.6,0,0,119471.5,1a08e1b
grade-1100-measure,kaunas_bgs_eco_slice,measure,-56.8,-66717.9,11.0,,,,01c035f
grade-a1,bgs_slice_1100,final,22.6,0.0,12.3,,,8449.0,f2f6267
grade-a1,kaunas_bgs_1100,final,-4.2,-11.9,10.9,,,119531.8,f2f6267
slice-1100-trial-1,bgs_slice_1100,signoff,29.7,0.0,15.5,0,0,8449.0,f2f6267
slice-1100-record-1,bgs_slice_1100,signoff,29.7,0.0,15.5,0,0,8449.0,f2f6267
grade-a2,kaunas_bgs_1100,final,16.7,0.0,10.7,,,119420.8,f2f6267
top-1100-record-1,kaunas_bgs_1100,signoff,17.1,0.0,4.0,0,0,119420.8,f2f6267
grade-a6,kaunas_bgs_1100,final,15.5,0.0,11.4,,,119521.1,c7e1f99
top-1100-record-2,kaunas_bgs_1100,signoff,16.2,0.0,11.4,0,0,119521.1,c7e1f99
grade-a7,kaunas_bgs_1100,final,14.4,0.0,10.4,,,119553.3,3ed357e
top-1100-record-3,kaunas_bgs_1100,signoff,15.0,0.0,10.2,0,0,119553.3,3ed357e
grade-a8,kaunas_bgs_1100,final,15.5,0.0,11.4,,,119521.1,ea22f44
slice-signoff-18,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,10216ab
eco-signoff-4,kaunas_bgs_eco,signoff,80.9,0.0,7.6,0,0,119471.5,10216ab
slice-eco-signoff-2,bgs_slice_eco,signoff,39.3,0.0,16.5,0,0,8404.1,10216ab
top-eco-slice-signoff-2,kaunas_bgs_eco_slice,signoff,80.9,0.0,7.6,0,0,119471.5,10216ab
slice-1100-signoff-1,bgs_slice_1100,signoff,29.7,0.0,15.5,0,0,8449.0,10216ab
top-1100-signoff-1,kaunas_bgs_1100,signoff,16.2,0.0,11.4,0,0,119521.1,10216ab
slice-1100-release-1,bgs_slice_1100,release,29.7,0.0,15.5,0,0,8449.0,10216ab
top-1100-release-1,kaunas_bgs_1100,release,16.2,0.0,11.4,0,0,119521.1,10216ab
grade-1100-second-build,kaunas_bgs_1100,final,15.5,0.0,11.4,,,119521.1,10216ab
kaunas_bgs6-a1,kaunas_bgs6,final,69.2,0.0,10.3,,,90317.1,1e1eed5
top6-signoff-dev-1,kaunas_bgs6,signoff,69.5,0.0,10.0,0,0,90317.1,1e1eed5
slice-signoff-19,bgs_slice,signoff,39.3,0.0,16.5,0,0,8401.6,ed7c241
eco-signoff-5,kaunas_bgs_eco,signoff,80.9,0.0,7.6,0,0,119471.5,ed7c241
slice-eco-signoff-3,bgs_slice_eco,signoff,39.3,0.0,16.5,0,0,8404.2,ed7c241
top-eco-slice-signoff-3,kaunas_bgs_eco_slice,signoff,80.9,0.0,7.6,0,0,119471.5,ed7c241
top6-signoff-1,kaunas_bgs6,signoff,69.5,0.0,10.0,0,0,90317.1,ed7c241
slice-1100-signoff-2,bgs_slice_1100,signoff,29.7,0.0,15.5,0,0,8449.0,ed7c241
top-1100-signoff-2,kaunas_bgs_1100,signoff,16.2,0.0,11.4,0,0,119521.1,ed7c241
top6-release-1,kaunas_bgs6,release,69.5,0.0,10.0,0,0,90317.1,ed7c241
kaunas_bgs6-second-build,kaunas_bgs6,final,69.2,0.0,10.3,,,90317.1,ed7c241
slice-repair-a1,bgs_slice_repair,final,39.3,0.0,16.4,,,8413.3,c4d6f14
slice-1100-repair-a1,bgs_slice_1100_repair,final,26.0,0.0,14.8,,,8462.4,c4d6f14
top-repair-a1,kaunas_bgs_repair,final,36.5,0.0,11.2,,,119342.8,c4d6f14
top-1100-repair-a1,kaunas_bgs_1100_repair,final,16.6,0.0,10.0,,,119530.3,c4d6f14
kaunas_bgs6-repair-a1,kaunas_bgs6_repair,final,72.9,0.0,10.5,,,90275.9,c4d6f14
slice-repair-record-1,bgs_slice_repair,signoff,46.7,0.0,14.9,0,0,8413.3,89a1e4f
slice-1100-repair-record-1,bgs_slice_1100_repair,signoff,32.5,0.0,14.6,0,0,8462.4,89a1e4f
top-repair-record-1,kaunas_bgs_repair,signoff,42.5,0.0,10.3,0,0,119342.8,98c538a
top-1100-repair-record-1,kaunas_bgs_1100_repair,signoff,17.0,0.0,9.9,0,0,119530.3,98c538a
top6-repair-dev-1,kaunas_bgs6_repair,signoff,73.2,0.0,,0,0,90275.9,98c538a
kaunas_bgs6-repair-a2,kaunas_bgs6_repair,final,73.2,0.0,10.3,,,90283.7,ae018e5
top6-repair-record-1,kaunas_bgs6_repair,signoff,73.2,0.0,9.4,0,0,90283.7,ae018e5
kaunas_bgs6-repair-a3,kaunas_bgs6_repair,final,41.0,0.0,10.4,,,90336.3,e8e4a7f
kaunas_bgs6-repair-a4,kaunas_bgs6_repair,final,53.9,0.0,12.0,,,90354.0,e8e4a7f
top6-repair-record-2,kaunas_bgs6_repair,signoff,59.7,0.0,11.6,0,0,90354.0,e8e4a7f
slice-repair-signoff-1,bgs_slice_repair,signoff,46.7,0.0,14.9,0,0,8413.3,e8e4a7f
slice-1100-repair-signoff-1,bgs_slice_1100_repair,signoff,32.5,0.0,14.6,0,0,8462.4,e8e4a7f
top-repair-signoff-1,kaunas_bgs_repair,signoff,42.5,0.0,10.3,0,0,119342.8,e8e4a7f
top-1100-repair-signoff-1,kaunas_bgs_1100_repair,signoff,17.0,0.0,9.9,0,0,119530.3,e8e4a7f
top6-repair-signoff-1,kaunas_bgs6_repair,signoff,59.7,0.0,11.6,0,0,90354.0,e8e4a7f
slice-repair-signoff-2,bgs_slice_repair,signoff,46.7,0.0,14.9,0,0,8413.3,87c3ac8
slice-1100-repair-signoff-2,bgs_slice_1100_repair,signoff,32.5,0.0,14.6,0,0,8462.4,87c3ac8
top-repair-signoff-2,kaunas_bgs_repair,signoff,42.5,0.0,10.3,0,0,119342.8,87c3ac8
top-1100-repair-signoff-2,kaunas_bgs_1100_repair,signoff,17.0,0.0,9.9,0,0,119530.3,87c3ac8
top6-repair-signoff-2,kaunas_bgs6_repair,signoff,59.7,0.0,11.6,0,0,90354.0,87c3ac8
