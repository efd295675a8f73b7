# ============================================================================
# clock_tree.tcl  laypnr options for the clock tree builder
# ============================================================================

# laypnr bounds the skew (30 ps, the port registers' share) and the slew at
# the clock pins itself: 50 ps at SS keeps them under the 60 ps that the
# kit's typical corner allows. OpenROAD's builder takes neither option.
lappend clock_tree_options -max_skew 30 -max_sink_slew 50

# laypnr builds a latency set on a sink pin as skew (-latency_as_skew),
# which puts the SRAM clock pins 50 ps before their flops.
lappend clock_tree_options -latency_as_skew
