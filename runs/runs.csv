run,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2,cells,record
r01-lanes3,all levels,c695ea6,trial synthesis,3,,,,,6818.9,47892,r01_trial_synthesis.rst
r01-lanes4,all levels,c695ea6,trial synthesis,7,,,,,7961.1,56542,r01_trial_synthesis.rst
r02,mie_gfmul,c695ea6,place + global route,195.3,0.0,-10.8,0,,1028.3,8445,r02_partition_placement.rst
r03,mie,cc339d4,global placement,-117.3,-36247.0,-7.0,,,17008.8,25908,r03_top_first_placement.rst
r03-place,mie,cc339d4,place + global route,82.5,0.0,-7.0,41,,17034.2,26277,r03_top_first_placement.rst
r04,mie,ea84bd1,synthesis,-1149,,,,,,29742,r04_reset_bound.rst
r05,mie,c695ea6,global placement,25.2,0.0,-7.0,,,16991.0,25830,r05_outline.rst
r06-global,mie,c695ea6,global placement,-20.8,-2596.1,-7.1,,,16998.9,25983,r06_top_placement.rst
r06,mie,c695ea6,place + global route,84.8,0.0,-7.0,78,,17026.6,26448,r06_top_placement.rst
r07,mie,c695ea6,floorplan check on a bad DEF,,,,,,,,r07_check_floorplan_fail.rst
r08,both,c695ea6,early sign-off,,,,,,,,r08_early_signoff.rst
