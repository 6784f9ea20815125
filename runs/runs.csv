run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
slice-first-synth,bgs_slice,synth,-48.2,-1295.4,,,,7712.8,8584b11
slice-first-place,bgs_slice,place,52.5,0.0,,,,8124.2,8584b11
bench-mutants-1,kaunas_bgs,mutants,,,,,,,421f0a5
bench-mutants-2,kaunas_bgs,mutants,,,,,,,eb24e23
