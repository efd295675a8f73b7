.. ============================================================================
.. r09_clock_tree_trial.rst  First clock trees and repair behind them
.. ============================================================================

=============================================
r09 First clock trees and repair behind them
=============================================

1 Run
=====

``make mie-eco`` at RTL c695ea6 built the clock trees of both levels and
repaired setup (SS) and hold (SS and FF) behind them, after the placement of
r06. The partition's tree is built first and its views are written from the
repaired block, so the top sees its clock latency. At the top the 23 SRAM
clock pins leave the clock net for the build; each then gets a BUFx6f of its
own beside the pin, fed from the tree two levels above the leaves. A first
version joined the pins to the tree nets directly: two 25 fF SRAM clock pins
on one net gave that buffer 337 ps and the flops behind it 735 ps of
latency, 615 ps of skew and a hold miss of 395 ps. The same run repeated at
8 threads gave the same figures as at 4.

2 Results
=========

The table gives the figures of each stage; hold is the worst over SS and FF.

==========  ==============  ========  ========  ========  ========  ============
Level       Stage           WNS (ps)  TNS (ps)  Hold      Cells     Area (um2)
==========  ==============  ========  ========  ========  ========  ============
mie_gfmul   clock tree      +156.4    0         -40.7     8,473     1,033.7
mie_gfmul   repair          +111.8    0         +10.0     8,874     1,069.2
mie_gfmul   global routes   +109.3    0         +9.2      8,874     1,069.2
mie         clock tree      +20.0     0         -79.6     27,023    17,135.7
mie         repair          +12.2     0         -60.9     32,427    17,573.6
mie         global routes   -43.9     -391.7    -70.2     32,427    17,573.6
==========  ==============  ========  ========  ========  ========  ============

The partition's tree has 29 buffers, 141.5 to 143.4 ps of latency at SS and
1.9 ps of skew; hold repair added 401 buffers, most at the operand inputs,
whose budget allows a change right at the clock edge.

The top's core_clk tree has 611 buffers and 206.9 to 346.9 ps of latency at
the registers: the builder kept the tree itself to 18 ps of skew, but the 52
clock gates are reached up to 154 ps before their registers, and branches
behind them stand later than free ones. Before repair, 1,866 data pins and
793 scan inputs missed hold by up to 80 ps, most of them port and queue
registers behind gates (``u_format.g_chunk[0].entry``, 75 ps after the
registers that the port budgets count from). Repair stopped at its buffer
limit after 5,393 hold buffers, with the stream inputs into the ingress
registers still 61 ps short. Setup after global routing misses by 44 ps on
the tag SRAM address (``u_context`` operation to ``u_tag`` addr_in[7],
16 cells), which the earlier SRAM clock takes from.

3 Open
======

The top's tree is the next work: gated branches balanced against free ones
to the 30 ps that port registers allow, the SRAM clock offset measured, and
hold repair with room for its buffers. The figures above are not reported as
results of this session's targets, which end at placement (r06).
