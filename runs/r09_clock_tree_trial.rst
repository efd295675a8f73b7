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
8 threads gave the same figures as at 4. The figures below are those in the
final outline of 256.50 x 128.25 um (r05).

2 Results
=========

The table gives the figures of each stage; hold is the worst over SS and FF.

==========  ==============  ========  ========  ========  ========  ============
Level       Stage           WNS (ps)  TNS (ps)  Hold      Cells     Area (um2)
==========  ==============  ========  ========  ========  ========  ============
mie_gfmul   clock tree      +156.4    0         -40.7     8,473     1,033.7
mie_gfmul   repair          +111.5    0         +10.0     8,874     1,068.8
mie_gfmul   global routes   +108.5    0         +9.3      8,874     1,068.8
mie         clock tree      +33.5     0         -64.3     27,233    17,156.4
mie         repair          +98.8     0         -9.8      32,699    17,609.4
mie         global routes   +34.0     0         -10.2     32,699    17,609.4
==========  ==============  ========  ========  ========  ========  ============

The partition's tree has 29 buffers, 141.5 to 143.4 ps of latency at SS and
1.9 ps of skew; hold repair added 401 buffers, most at the operand inputs,
whose budget allows a change right at the clock edge.

The tree builder reports 150.8 to 300.6 ps of latency (149.8 ps of skew) for
core_clk, but that span counts the 52 clock gates, which it reaches up to
154 ps before their registers, and the partitions' clock pins, which stand
about 140 ps early by their own trees. Read at the sinks with late derates
at SS, the registers lie closer together:

============  =======  ============  ============  ============
Sinks         Count    Least (ps)    Mean (ps)     Most (ps)
============  =======  ============  ============  ============
Gated flops   4,935    351.6         363.8         388.9
Free flops    1,055    350.4         376.4         401.7
SRAM clocks   15       295.9         341.3         378.7
Partitions    4        211.3         220.9         230.3
============  =======  ============  ============  ============

So the registers spread over about 51 ps, the SRAM clocks stand one buffer
earlier as intended, and the partitions' internal 140 ps brings their flops
into line. The hold misses below come from that spread, widened by the 5%
derates over 11 levels of tree (about 36 ps at 366 ps of latency), and from
registers on port paths up to 36 ps after the mean arrival that the port
budgets count from. Before repair, some 1,900
data pins and 800 scan inputs missed hold by up to 80 ps, most of them port
and queue registers behind gates (``u_format.g_chunk[0].entry``, 75 ps after
the registers that the port budgets count from). Repair stopped at its
buffer limit after 5,363 hold buffers, with the pad address inputs into the
pad FIFO entries still 10 ps short at FF. Setup after global routing keeps
+34.0 ps; the worst path runs from the pad FIFO read pointer into the verify
status. An earlier build in the 254.88 x 127.44 um outline ended at -43.9 ps
of setup (the tag SRAM address, which the earlier SRAM clock takes from) and
-70.2 ps of hold, so the figures behind the tree still move by tens of ps
with small changes of the netlist.

3 Open
======

The top's tree is the next work: a shallower tree (less latency for the
derates to act on), port registers within 30 ps of the mean, and hold repair
with room for its buffers. Cloning the clock gates and evening out the
standing tree afterwards, judged by skew or by slack, were tried and moved
the skew by under 10 ps. The figures above are not reported as
results of this session's targets, which end at placement (r06).
