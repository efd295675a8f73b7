.. ============================================================================
.. r19_clock_diagnosis.rst  Depth, regions and hold buffers of the 1.0 tree
.. ============================================================================

==================================================
r19 Diagnosis of the release 1.0 clock tree (base)
==================================================

1 Run
=====

``make clock-diagnosis DIAG_BUILD=/var/cache/release-build DIAG_OUT=build/diag/r18``
ran ``scripts/clock_diagnosis.tcl`` on the release 1.0 build (commit 4fc8661,
run r18, whose base top layout equals run r16's). Each corner takes two
sessions. The first is OpenROAD on the routed top DEF with the partition as a
block (its LEF and the corner's Liberty view), the sign-off's extracted SPEF
and ``constraints/mie_func.sdc`` sourced after ``set clock_tree_built 1``, as
the sign-off reads it. The second is a flat ``sta`` session of both netlists,
with each copy of the partition on the partition's own sign-off SPEF
(``read_spef -path``). The four sessions took 3 min 49 s at 4 threads. The
top session read the workload power from the sign-off's ``report.json`` and
``power/instances.tsv`` (TT, test=workload). Nothing was rebuilt.

The mean arrival is the one that the port budgets count from, midway between
early and late over the top's rising-edge registers with the macros and clock
gates left out. The script's own mean equals that of the sign-off's SDC procedure at both corners
(371.0 ps at SS, 224.3 ps at FF), and the sign-off's figures give 0.371 and
0.224 ns.

The regions are found by query. The SRAM band starts at the lowest SRAM's
south edge (y = 86.50 um) and the south strip ends at the lowest partition's
south edge (y = 16.20 um). Registers of ``u_ingress`` form the south ingress
region and those of ``u_context`` and ``u_format`` the context and formatter
region. The other top registers are placed in the band, lane row or strip by
the centre of their cell. A port register of an edge is a register whose D
cone reaches an input port of that edge (``get_fanout``, SI and SE pins left
out), or whose Q cone reaches an output port of it (``get_fanin``). The edges
are west (pad\_), south (wrd\_, rdd\_), north (exp\_, mac\_, vfy\_) and east
(apb\_, on mgmt_clk). Port registers also belong to their unit's region.

2 Insertion
===========

The table gives the late arrival from the core_clk port at each group of
sinks, in ps. Partition flops are from the flat session, the rest from the
top session.

==========================================  ======  =================  =================
Sinks                                       Count   SS min/mean/max    FF min/mean/max
==========================================  ======  =================  =================
SRAM clock pins                             23      337.2/340.9/345.9  204.0/209.1/213.7
Other top registers in the SRAM band        109     385.6/397.1/400.7  234.9/240.1/241.8
Context and formatter registers             3,052   383.7/395.9/411.9  234.1/239.7/245.8
Other top registers in the lane row         493     384.1/393.5/412.1  233.0/238.3/245.2
South ingress registers                     1,910   392.3/405.1/421.6  234.2/240.7/254.8
Other top registers in the south strip      426     389.9/405.9/412.5  235.1/241.4/245.9
Top registers behind a clock gate           4,935   387.7/400.7/421.6  234.1/240.2/254.8
Partition clock pins                        4       254.9/267.7/273.7  156.0/162.7/166.6
Partition flops (4 x 385)                   1,540   380.1/395.4/403.0  228.0/235.9/241.6
mgmt_clk registers                          90      143.7/144.4/147.6  84.6/85.3/86.4
==========================================  ======  =================  =================

Inside each partition the flops are 123.2 to 129.0 ps (SS) and 70.7 to
74.1 ps (FF) after the first pin of the copy on the clock path, through 4 to
5 cells. The partition pins arrive 254.9 (lane 2) to 273.7 ps (position
multiplier) at SS, so the partition flops land 380 to 403 ps, inside the top's
spread. Over both levels the registers span 380.1 to 421.6 ps at SS and 228.0
to 254.8 ps at FF.

The port registers of each edge are given in the next table, with the
offset of their arrival (midway between early and late) from the mean.

===================  =====  ==================  ===============  ===============
Edge                 Regs   SS late arrival     SS offset        FF offset
===================  =====  ==================  ===============  ===============
West, pad\_          637    398.5 to 421.6      +0.9 to +20.9    -3.3 to +14.4
South, wrd\_ rdd\_   1,203  398.5 to 409.1      +0.2 to +10.1    -3.3 to +4.7
North, exp\_ mac\_   574    391.9 to 411.9      -6.6 to +12.5    -4.7 to +4.9
East, apb\_          82     143.7 to 145.6      -0.7 to +0.9     -0.6 to +1.0
===================  =====  ==================  ===============  ===============

Every core_clk register is 12 to 14 cells below the port, the SRAM pins 10 to
11 and the partition pins 8 (then 4 to 5 inside). The table gives the late
arrival at the outputs of the tree cells of every second level at SS.

=====  =====  ==================
Level  Cells  SS min/mean/max
=====  =====  ==================
1      1      31.6
2      1      67.0
3      1      107.9
4      2      132.3/132.6/132.9
6      4      193.5/203.0/208.4
8      29     252.8/266.8/288.0
10     73     300.3/323.4/361.3
12     320    336.2/394.0/419.7
14     32     384.0/392.8/399.0
=====  =====  ==================

The expanded clock path of every register shows three trees in series::

   3.9    3.9 ^ core_clk (in)
  10.6   14.5 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
  20.8   35.3 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
  26.3   61.6 ^ clkbuf_leaf_0_core_clk/Y (BUFx6f_ASAP7_75t_L)
  11.7   73.3 ^ clone_1_port_buffer_0/Y (BUFx2_ASAP7_75t_L)
  12.8   86.1 ^ clkbuf_1_1_0_port_buffer_0_net/Y (BUFx12f_ASAP7_75t_L)
  ...
  13.7  149.6 ^ u_ingress.g_stream[1].g_entry[1].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
  13.3  162.9 ^ clkbuf_0__07248_/Y (BUFx12f_ASAP7_75t_L)
  ...
   0.7  208.4 ^ u_ingress.g_stream[1].g_entry[1].beat[212]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

3 Tree cells, wire and power
============================

The tree cells found by walking from each clock port through buffers,
inverters and clock gates are listed below. There is no inverter in either
tree.

=====================  ========  ========
Master                 core_clk  mgmt_clk
=====================  ========  ========
BUFx12f_ASAP7_75t_L    262       3
BUFx8_ASAP7_75t_L      353       7
BUFx6f_ASAP7_75t_L     203       0
BUFx4_ASAP7_75t_L      41        1
BUFx2_ASAP7_75t_L      2         2
ICGx1_ASAP7_75t_L      52        0
=====================  ========  ========

The 928 clock nets of both ports hold 19,185.8 um of routed wire in the DEF,
summed per layer as the Manhattan length between successive route points.

======  =========
Layer   Wire (um)
======  =========
M2      2,188.5
M3      4,115.9
M4      3,386.9
M5      1,888.6
M6      4,809.3
M7      2,796.7
Total   19,185.8
======  =========

The workload power of the sign-off (TT) is 127.590 mW, of which
``clock_power_mw`` is 2.483 mW (1.95%), with 120.107 mW in the macros,
2.372 mW sequential and 2.628 mW combinational. The per-instance table
(columns instance, cell, internal_w, switching_w, leakage_w, total_w) summed
over the 926 tree cells gives the same 2.483 mW, so the sign-off's clock figure
is the tree cells alone. The registers' clock pins are counted in the
sequential figure.

4 Hold buffers
==============

Each hold buffer (every HB* cell and every buffer named ``hold*``) is followed
through buffers to the pins its chain drives. One that reaches several
classes is counted once, in the first class of the table's order. Four
buffers reach more than one class.

==========================  =====
Endpoint class              Count
==========================  =====
Input port, west            213
Input port, south           2,224
Input port, north           246
Input port, east            3
SRAM input                  260
Partition input             0
Scan input (SI)             4,275
Scan enable (SE)            2
Register behind a gate      312
Output port                 19
Other                       72
Total                       7,626
==========================  =====

The total is 7,547 HB cells, equal to the count of HB cells in the DEF, and
79 BUFx2 or BUFx4 buffers named ``hold*``. The script fails when the HB count
differs. The two SE buffers have no hold check in either mode, because
scan_en is a constant in both.

5 Hold requirement by class
===========================

For one endpoint of each class, the one with the median number of hold
buffers that reach it, the worst FF hold path was split as the table shows
(ps). Capture and launch are each clock's arrival midway between early and
late, less the mean (224.3 ps). For an input port the launch is the
reference pin of the input delay. Derate is the late capture less its
midpoint plus the launch midpoint less its early arrival, and credit is the
common-path credit. The data path without hold buffers subtracts the
increments at the hold buffers' outputs, so it is an estimate.

=================  =======  ======  ======  ======  ====  =====  ========  ====  ====  =======
Class              Capture  Launch  Derate  Credit  Unc.  Hold   Required  Data  HB    Without
=================  =======  ======  ======  ======  ====  =====  ========  ====  ====  =======
Input port, west   +4.5     +0.0    32.0    0.0     8.0   2.3    46.7      95.9  95.2  0.7
Input port, south  -1.2     +0.0    31.9    0.0     8.0   5.0    43.7      72.0  54.5  17.5
Input port, north  -1.1     +0.0    31.7    0.0     8.0   2.2    40.8      63.8  49.1  14.7
Input port, east   +0.8     +0.0    11.8    0.0     8.0   5.7    26.3      38.9  10.0  28.9
SRAM input         -29.6    -4.2    28.2    -8.6    8.0   50.0   52.2      87.5  44.8  42.7
Scan input         -2.6     -0.9    31.8    -15.1   8.0   5.4    28.4      43.7  14.4  29.3
Behind a gate      +3.4     -0.5    31.5    -8.6    8.0   4.7    39.4      77.2  10.5  66.7
Other              +4.8     -3.1    30.6    -8.6    8.0   5.3    43.2      84.4  10.6  73.8
=================  =======  ======  ======  ======  ====  =====  ========  ====  ====  =======

The east row is on mgmt_clk and counts from its own mean (79.5 ps at FF). The
west endpoint's first hold buffer is its port buffer (an HB1 named
``input2165``), so its path without hold buffers is the port wire alone. The
south report ends as follows::

   0.7  208.4 ^ u_ingress.g_stream[1].g_entry[1].beat[212]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0  208.4 v input external delay
   0.8  209.2 v rdd_data[0] (in)
  16.7  225.8 v input2238/Y (BUFx2_ASAP7_75t_L)
  35.7  261.5 v hold4600/Y (HB3xp67_ASAP7_75t_L)
  18.8  280.3 v hold4601/Y (HB2xp67_ASAP7_75t_L)
   0.0  280.4 v u_ingress.g_stream[1].g_entry[0].beat[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         280.4   data arrival time
   ...
   8.0  247.1   clock uncertainty
   0.0  247.1   clock reconvergence pessimism
   5.0  252.1   library hold time

An input delay with a reference pin gets no common-path credit, as the
zero reconvergence line shows, although in the west example the reference register and
the capture register share the first six cells of the tree.

6 Causes
========

The depth comes from three trees built in series. The first runs from the
east pin through three cells to a copy of the port buffer (108 ps at SS,
mostly the M6 and M7 run from x = 261 um to x = 199 um). A second tree of 4
to 5 levels below that buffer reaches the 52 clock gates, the partition pins
and the SRAM pins, and a third of 3 to 4 levels below each gate reaches the
registers. 4,935 of the 5,990 top core_clk registers sit behind a gate. No
level is shared across the whole design, and the partitions add 4 to 5
levels of their own, 126 ps at SS.

At the input ports the derate term is about 32 ps at FF, 5% early on the
reference register's whole clock path and 5% late on the capture register's,
with no common-path credit. That is 68 to 78% of the 41 to 47 ps requirement,
while the capture offsets from the mean are within ±5 ps for the typical
register. The offset adds up to 14 ps (FF) and 21 ps (SS) at the west pad
registers, the latest in the design. The requirement scales with insertion,
so a shallower tree at the ports shrinks it directly.

More than half the hold buffers (4,275) sit on scan inputs. Neighbouring
flops on a chain hang below different gates, so their clocks part above the
gates and only about half of the 32 ps of derate comes back as credit. In the scan example the
flop's own clock-to-output path (29.3 ps) meets the 28.4 ps requirement by
less than the repair's 5 ps margin. Scan links between
flops of one gate, or a tree whose gate branches part lower, would remove
most of them. The SRAM inputs need padding only where the 50 ps SRAM hold
exceeds the 25 ps earlier SRAM clock plus clock-to-output delay, and there
the remaining cost is again the derate (28 ps less 9 ps of credit).

7 Not covered
=============

The hold split was taken at FF only, on one endpoint per class, and the data
path without hold buffers is an estimate from the report's increments. The
shift mode was not analysed. The stock Liberty views were read, while the
sign-off reads copies of the sequential libraries with the clock gate's
``when`` condition removed; in a trial session the worst FF hold slack read
2.3 ps, as the sign-off's. The flat session takes the first pin of each copy
on the clock path as its clock entry, about 1 ps after the partition pin.
Power was read from the sign-off and not recomputed. A bad input fails the
script with exit code 1. A missing SPEF stops it at once, and the placed DEF
without a tree (``mie/place.def``) stops it with::

    clock_diagnosis: FF FAILED (no clock tree below port_buffer_0_net: 1134 loads, more than 64)
