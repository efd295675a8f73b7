.. ============================================================================
.. r12_top_route.rst  Top clock tree, routing and sign-off
.. ============================================================================

==========================================
r12 Top clock tree, routing and sign-off
==========================================

1 Run
=====

``make mie-gds`` at 8 threads on RTL e29e471, from synthesis, since the
partition's views now come from its routed block (r11). The tree, its repair
and the new route stage ran at SS and FF, and the top was signed off whole
with ``signoff run signoff/mie.toml -j 8 --record`` (17 minutes). Three
builds were signed off in turn; the fixes between them are in section 3.

2 Clock tree
============

The 23 SRAM clock pins stay on the register tree. A latency of -50 ps is set
on each before the tree is built, the layout tool builds it as skew (its
option sits in ``tools/hooks/clock_tree.tcl``), and the latency is taken off
again. The clock stage reports each pin against the flops that launch the
eight worst paths into the inputs it captures, and ``make clock-report``
measures the same flat over both levels on the routed files. The table gives
how much earlier than those flops the pins are clocked.

==========================  ===========  ===========
Measure                     SS (ps)      FF (ps)
==========================  ===========  ===========
Clock stage, derated        47.6 - 56.5  not read
clock-report, flat          46.2 - 55.1  23.0 - 34.9
Window (specification)      35 - 65      reported only
==========================  ===========  ===========

The earlier tree (r09) had 16 of 23 pins outside the window, from 17.8 ps late
to 87.7 ps early. Disconnecting the pins and hanging each on a buffer fed from
a chosen tree net was tried again with a search over feeds and buffer drives;
it left pins from 15 to 101 ps early, because the long wires to far feeds
slowed the tree nets that the flops share. The flat report reads a core_clk skew
of 64.4 ps at SS over all sinks, the partitions' flops included, and 1.4 ps
for mgmt_clk; sign-off reads 30.4 ps over the top's own registers.

Hold is repaired at SS and FF with the kit's hold buffers (HB1 to HB4), which
are barred elsewhere, up to half the design's cell count, in the repair stage
and again on global-route parasitics in the route stage. The final netlist
holds 7,110 of them, most at the input ports, whose hold counts from the mean
arrival of a tree of about 400 ps with 5% derates.

3 Causes and fixes
==================

The first detailed route left 2,370 router markers. 795 were M5 shorts where
the top's vias met the partitions' 0.084 um pins against the obstruction
behind them; pins are now 0.3 um deep. The rest lay at five of the eight
register files, whose M4 pins stand 24 nm from their own supply stripes: the
router reached them clean only where an M5 track fell 8 nm inside the pin's
outer edge (mirrored) or inner edge (unmirrored), so their origins are set
on that grid. The global routes then overflowed by 102 tracks over the 25%
layer reserve, all on horizontal layers at the corners of the position
multiplier and in the south strip, with no gcell edge short of real tracks
and the router closing them all. A 1.08 um band without cells along each
block's pin edges and a reserve of 20% for the routes brought that to 2
tracks; a wider channel west of the position multiplier and a taller south
strip were tried and did not help (191 and 100 tracks).

The first sign-off of the routed top failed on items of the layout and on
items of the RTL::

    fail slew/func/SS: 11 pins over; worst u_ingress.g_pad[0].g_entry[2].u_gate.u_cell/SE 0.4077 ns (at most 0.32)
    fail synchroniser/u_apb.request: ... stage 1 of 2 (u_apb.u_request_sync.capture) must feed one flip-flop
        of its own clock and nothing else, and feeds g_lane[2].u_lane.scan_in, u_apb.u_request_sync.q
    fail output_setup/func/SS: -1.1887 ns (at least 0), u_core_reset.release_second$_DFF_PN0_/QN to apb_pslverr
    fail port_buffers: 1 ports meet logic with no buffer or pad between: mgmt_rst_n

The shift-enable nets are constant under both modes' case analysis, so repair
left an INVx1 driving ten clock-gate SE pins; every repair stage now repairs
with that case analysis lifted. The scan stitching puts each synchroniser's
second stage right behind its first stage, so the first stage feeds that flop
alone. Repair had hung the management reset synchroniser straight on its
port, so every repair stage now puts a buffer in front of such loads. The
apb_pslverr path was removed from the RTL (e29e471). The crossings are listed
in ``signoff/mie.toml``.

4 Results
=========

The table gives the sign-off figures of the first and the last build; slacks
are the worst over modes and corners.

====================  ==============  ==============
Figure                First build     Final build
====================  ==============  ==============
Setup WNS (ps)        -1,188.7        +51.7
Setup, core_clk       +71.7 (flow)    +51.7
Hold WNS (ps)         +3.7            +3.0
Overflow (tracks)     102             2
Router markers        0               0
Deck markers judged   not run         0
Cell area (um2)       4,410.5         4,365.1
Cells (flow)          35,570          35,290
Verdict               FAIL            FAIL
====================  ==============  ==============

The final run ends::

    SIGNOFF FAIL mie (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; open: levels

Setup is +51.7 ps at SS and hold +3.0 ps at FF. Placement, grid, routing,
LVS, DRC (36,231 markers in rules that stock blocks break too, none judged),
clocks, crossings, electrical and the constraint checks pass. The failing
items, each listed in signoff/pending::

    fail macros: 4 of 2164 macro inputs differ from the synthesised netlist: u_posmul/scan_in,
        g_lane[2].u_lane/scan_in, g_lane[1].u_lane/scan_in, g_lane[0].u_lane/scan_in
    error registers: 6 of 6080 registers' next states are undecided, with differences elsewhere:
        u_context.g_direction[0].u_direction.c_open, u_context.g_direction[1].u_direction.c_aged, ...
    error run: the workload test=workload fails on the final netlist: a loop with no delay oscillates
        (see sim.delay_ps): %Error-DIDNOTCONVERGE: tb/mie_tb.sv:5: NBA region did not converge

The last is the cause of the power and ir errors and of all 24 gatesim items,
on the synthesised netlist as well as the final one. The levels check is open
because the partition's run is (r11). Power and static drop of the top were
therefore not measured. The same build was signed off whole again after the
bench's netlist fixes (2690e22) and the proofs' hold on the partitions' scan
inputs (ff713b0); equiv, rtl and levels then pass, and the netlist runs fail
in the bench instead of oscillating::

    SIGNOFF OPEN mie (not signed off): 26 passed; open: gatesim, power, ir
