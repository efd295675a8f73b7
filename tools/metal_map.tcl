# ============================================================================
# metal_map.tcl  gatesyn mapping of the metal change onto spares
# ============================================================================

# Every library cell is barred but the spare masters, so the new logic comes
# out in the cell types that the spare clusters hold.
read_liberty -dont_use * {*}$env(METAL_LIBS)
unset_dont_use $env(METAL_MASTERS)
set_thread_count $env(METAL_THREADS)

read_rtl -top $env(METAL_MODULE) $env(METAL_PATCH)

# Outputs that equal an input or a constant stay plain assigns, so that the
# binding reuses the net or the cluster's own tie cells.
set_port_buffer -none
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

synthesize -goal area -effort high
report_cell_usage
write_netlist -noattr $env(METAL_NETLIST)
