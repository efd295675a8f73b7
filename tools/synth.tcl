# ============================================================================
# synth.tcl  gatesyn script for every level
# ============================================================================

set top          $env(SYNTH_TOP)
set reports      $env(SYNTH_REPORTS)
file mkdir $reports

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first library sets the time unit (ps); the
# SRAM and partition views follow in ns.
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Sources
# ============================================================================

set rtl_options  {}
foreach parameter $env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_RTL)

# ============================================================================
# Registers and polarity
# ============================================================================

# Registers keep their names and their stored value, so that the sign-off
# register pairing and the equivalence check follow the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints and build
# ============================================================================

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
synthesize -stages $reports/stages

# ============================================================================
# Results
# ============================================================================

report_results              > $reports/results.txt
report_estimate             > $reports/estimate.txt
report_cell_usage           > $reports/cell_usage.txt
report_checks -path_count 5 > $reports/checks.txt
write_register_record $reports/registers.tsv
write_netlist $env(SYNTH_NETLIST)
