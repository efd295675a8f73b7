# ============================================================================
# setup.tcl  Timing views and cell choices
# ============================================================================

set_thread_count $::env(THREADS)

set platform     $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform/lib/NLDM
set lef_dir      $platform/lef

# ============================================================================
# Timing views by corner
# ============================================================================

# SS unless the stage names its corners (SS, TT, FF); the first one is the
# corner of single-corner steps. Standard cells come first: their library
# sets the time unit (ps) that the constraints are written in.
set corners      SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner       [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# Reads one Liberty file for a corner of the session
proc read_corner_liberty {corner file} {
    global corners
    if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

foreach view_corner $corners {
    foreach vt {L SL} {
        read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${view_corner}_nldm_211120.lib.gz
        read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${view_corner}_nldm_220122.lib.gz
        read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${view_corner}_nldm_211120.lib.gz
        read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${view_corner}_nldm_211120.lib.gz
        read_corner_liberty $view_corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${view_corner}_nldm_220123.lib
    }
    foreach macro_lib $macro_libs {
        read_corner_liberty $view_corner $macro_lib
    }
}
