# ============================================================================
# setup.tcl  Top level: names, paths and views
# ============================================================================

set top          mie
# Build folder of make, or build/ when a script runs by hand
set build_root   build
if {[info exists ::env(BUILD)]} {
    set build_root $::env(BUILD)
}
set build        $build_root/mie
set sdc          constraints/mie_func.sdc
if {[info exists ::env(TOP_SDC)]} {
    set sdc $::env(TOP_SDC)
}
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34 fakeram7_128x64}
set block_views  $build_root/mie_gfmul/views

set macro_lefs   [list $block_views/mie_gfmul.lef]
set macro_libs   {}
foreach sram $sram_masters {
    lappend macro_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$sram.lef
    lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
}

# Inputs that the functional constraints bound by set_max_delay alone, being
# asynchronous to both clocks
set asynchronous_inputs {core_rst_n mgmt_rst_n}

source flow/common/setup.tcl

# The partition's views of the corners in use
foreach view_corner $corners {
    read_corner_liberty $view_corner $block_views/mie_gfmul_[string tolower $view_corner].lib
}
