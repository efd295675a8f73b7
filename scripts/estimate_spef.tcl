# ============================================================================
# estimate_spef.tcl  Placement parasitics estimate of one level
# ============================================================================

set platform     $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform/lef
set lib_dir      $platform/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_lef $lef_dir/$sram.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Slow libraries, which set the units that the wire values are read in
foreach vt {L SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    }
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}

# Wire values of the flow's own estimates
source flow/common/wires.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate_spef: $::env(SPEF)"
