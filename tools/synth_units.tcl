# ============================================================================
# synth_units.tcl  gatesyn count of the top's cells by unit
# ============================================================================

set reports      $env(SYNTH_REPORTS)
file mkdir $reports

# ============================================================================
# Libraries and sources
# ============================================================================

read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

set rtl_options  {}
foreach parameter $env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) {*}$rtl_options {*}$env(SYNTH_RTL)

# ============================================================================
# Units kept as modules
# ============================================================================

# The layout's netlist is flat; this build keeps each unit whole, so that
# its cells can be counted. Optimization across the units' borders is lost,
# so the total differs a little from the flat build's.
set_keep_hierarchy {*}$env(SYNTH_UNITS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize

report_cell_usage > $reports/unit_cells.txt
