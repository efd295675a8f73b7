=======================================
Harborage-MIE Metal Revision Record
=======================================

1 Design
========

The metal revision is the final revision with one register change, made in
the metal and via layers of the final's routed top on spare cells that the
final's base layers already hold. ID reads 0x4D49_4503, and STATUS bit 2,
KEY_REFUSED, is set when a result with status key is transferred at either
result port and cleared by a STATUS write with bit 2 set (Harborage-MIE
Interface, section 17). The final's RTL, testbench, constraints and flow
scripts are unchanged. The change is built from two patches in ``eco/`` that
make applies over the final's patched copy, and the metal stage makes it on
the final's routed database (Harborage-MIE Specification, section 16).

2 Changes by unit
=================

The table lists what the RTL patch changes in each unit. Line counts are
those of the patch.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Change
     - Lines (+/−)
   * - ``mie``
     - A result with status key at either port, from each port's valid, ready
       and status, to the register block
     - +7 / −1
   * - ``u_regs``
     - Identifier 0x4D49_4503; the flag status_key_refused, set by that
       result, cleared by a STATUS write with bit 2 set, reset by the core
       reset; the flag in STATUS bit 2 of the read data
     - +25 / −2

No other unit changes, and ``mie_gfmul`` is the base's.

3 Changes in the netlist
========================

The metal stage compared the final's routed netlist with the synthesis of the
patched RTL at 9,230 points, registers, macro inputs and outputs; 9,228 were
proved equal, two registers changed and one is new (run r23). The table gives
the logic that each takes, over nets that the final already holds.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - New D logic
   * - ``u_regs.bus_rdata[0]``
     - The old D, ORed with one existing net, the capture of an ID read
   * - ``u_regs.bus_rdata[2]``
     - The old D, ORed with the flag ANDed with four existing nets and the
       complement of a fifth, the capture of a STATUS read
   * - ``u_regs.status_key_refused`` (new)
     - Set, clear and reset terms over the result ports' valid, ready and
       status and the register block's write decode, copied from the
       synthesis

Mapped onto the spare masters, the change takes 19 gates: 6 NAND2, 5 NOR2, 4
inverters, 2 AOI21, one OAI21 and one OAI22. With the new register's spare
flip-flop and one spare BUFx2 ahead of its D pin for hold, 21 spares of six
clusters are used, the farthest 28.9 um from the centroid of its pins. The
new register joins core chain 11 between two registers of the register block
and the map, on the same clock leaf, and takes its shift enable from the
nearest net of the scan_en tree. The ready inputs are read at their strongest
buffers, mac_ready at its BUFx6f.

4 Layers
========

The change routed 49 nets again, the holding ties of the used spares among
them, and the router moved no other net. The table gives the shapes by layer
against the final, from ``make mie_metal-record`` (run r23).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Shapes
   * - Cells, fill, taps, M1
     - Unchanged
   * - M2 to M7, V1 to V6
     - Changed on the 49 nets
   * - V7, M8, V8, M9
     - Unchanged (the power grid)

5 Verification
==============

The sign-off run of the metal revision (run r23) judged it with the final's
limits and a frozen table on the final's routed top: cells added, removed,
moved and resized all 0, base layers, pins, pin order, outline, and the
layers M8, M9, V7 and V8. Its equivalence check compared the routed netlist
with the synthesis of the patched RTL register by register, and its bench
ran the final's cases and four new ones (m1 to m4) on the RTL and on the
netlists (Bench, coverage and mutants of both levels, section 8). ``make
metal-derive-check`` derived the metal revision against its own synthesis
and found nothing left to change, and ``make metal-reach-check`` saw the
stage stop when no spare was in reach. ``make metal-derive-determinism``
derives the change under two seeds of Python's string hashing and requires
the same patch and plan from both (run r31).
