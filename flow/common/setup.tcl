# ============================================================================
# setup.tcl  Timing views and cell choices
# ============================================================================

set_thread_count $::env(THREADS)

set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set lef_dir      $platform/lef

# ============================================================================
# Timing views of one corner
# ============================================================================

# SS unless the stage names another (TT, FF). Standard cells come first:
# their library sets the time unit (ps) that the constraints are written in.
set corner       SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach vt {L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}

# ============================================================================
# Cells kept out of repair
# ============================================================================

set_dont_use $::env(DONT_USE)
