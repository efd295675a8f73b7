# ============================================================================
# flat_timing.tcl  Setup and hold over both levels, flat
# ============================================================================

set corner       $::env(CORNER)
set mode         $::env(MODE)
set top_out      $::env(TOP_SIGNOFF)
set block_out    $::env(BLOCK_SIGNOFF)
set lib_dir      $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partition    mie_gfmul
set path_count   10
# Constraints of the base and its revisions, or those of the speed grade
set sdc_stem     mie
if {[info exists ::env(SDC_STEM)]} {
    set sdc_stem $::env(SDC_STEM)
}

# ============================================================================
# Flat design
# ============================================================================

# The standard cells of the corner first, as they set the time unit (ps) of
# the constraints; the SRAM views are typical only.
foreach vt {L SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
}
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
read_verilog $block_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design mie

# Each copy of the partition takes the partition's own extraction.
read_spef $top_out/parasitics/$corner.spef
set copies [get_cells -hierarchical -filter "ref_name == $partition"]
foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_out/parasitics/$corner.spef
}
puts "flat_timing: $mode $corner, [llength $copies] copies of $partition"

# The constraints of the mode, with the ports timed from the tree's mean
# arrival
set clock_tree_built 1
puts "constraints: constraints/${sdc_stem}_$mode.sdc"
read_sdc constraints/${sdc_stem}_$mode.sdc

# ============================================================================
# Slack
# ============================================================================

set failures 0
set key [string tolower "${mode}_$corner"]
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "FIGURE %s_wns_ps_%s %.1f" $name $key $worst]
    puts [format "FIGURE %s_tns_ps_%s %.1f" $name $key $total]
    if {$worst < 0} {
        puts [format "FAIL %s %s %s: worst slack %.1f ps, total %.1f ps" $name $mode $corner $worst $total]
        incr failures
    }
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
}

if {$failures} {
    puts "flat_timing: $mode $corner FAILED ($failures)"
    exit 1
}
puts "flat_timing: $mode $corner passed"
