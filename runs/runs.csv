run,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2,cells,record
r01-lanes3,all levels,c695ea6,trial synthesis,3,,,,,6824.4,47761,r01_trial_synthesis.rst
r01-lanes4,all levels,c695ea6,trial synthesis,7,,,,,7982.9,56959,r01_trial_synthesis.rst
r02,mie_gfmul,c695ea6,place + global route,194.9,0.0,-11.6,0,,1028.2,8444,r02_partition_placement.rst
r03,mie,cc339d4,global placement,-117.3,-36247.0,-7.0,,,17008.8,25908,r03_top_first_placement.rst
r03-place,mie,cc339d4,place + global route,82.5,0.0,-7.0,41,,17034.2,26277,r03_top_first_placement.rst
r04,mie,ea84bd1,synthesis,-1149,,,,,,29742,r04_reset_bound.rst
r05,mie,c695ea6,global placement,25.2,0.0,-7.0,,,16991.0,25830,r05_outline.rst
r06-global,mie,c695ea6,global placement,37.2,0.0,-8.9,,,16995.5,25742,r06_top_placement.rst
r06,mie,c695ea6,place + global route,56.3,0.0,-8.9,61,,17026.0,26379,r06_top_placement.rst
r07,mie,c695ea6,floorplan check on a bad DEF,,,,,,,,r07_check_floorplan_fail.rst
r08,both,c695ea6,early sign-off,,,,,,,,r08_early_signoff.rst
r09-partition,mie_gfmul,c695ea6,clock tree + repair + global route,109.3,0.0,9.2,0,,1069.2,8874,r09_clock_tree_trial.rst
r09,mie,c695ea6,clock tree + repair + global route,-43.9,-391.7,-70.2,273,,17573.6,32427,r09_clock_tree_trial.rst
