=======================================
Harborage-MIE Final Revision Record
=======================================

1 Design
========

The final revision adds live key rotation to the base. Each line selects one
of two key slots by the key_id of its stream, each slot has its own word and
position powers, contexts record their slot, and a drained slot retires before
software loads new powers into it (Harborage-MIE Specification, section 14;
Harborage-MIE Interface, section 16). The base's RTL, testbench, constraints
and flow scripts are unchanged. The final is built from two patches in
``eco/``, one for the RTL and one for the testbench, that make applies to a
copy of the frozen sources, and it is laid out on the base's closed floorplan
database. ``mie_gfmul`` is the base's, with its signed-off views.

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
   * - ``u_keys``
     - Second set of word powers K^1 to K^8, selected per lane after the
       phase select by the line's key slot
     - +48 / −39
   * - ``u_ingress``
     - Slot state stored with each beat in the skid buffer, key class of a
       line (opener, member, refused) at line start
     - +54 / −8
   * - ``u_drain`` (new)
     - Opener and member counters per slot, serving and drained flags
     - +121 / −0
   * - ``u_context``, ``u_direction``
     - Key slot in tag bit 27, clash of another slot (opener reopens, member
       gets key), counter events of stage C
     - +145 / −56
   * - ``u_combine``
     - Opener and member class carried with the line hash, key status of a
       fine or partial member line
     - +17 / −1
   * - ``u_format``
     - Key class of an expected chunk MAC at admission, key or duplicate in
       the paired line and chunk result entry
     - +24 / −5
   * - ``u_regs``
     - KEY_CTRL states written as commands, drain refused while the sweep is
       off, power writes only to a retired slot, ID 0x4D49_4502
     - +93 / −44
   * - ``mie``, ``mie_pkg``
     - Position power read from {slot, j}, wiring of the slot states, the
       counters and the second power set
     - +89 / −4

Ports, their order and their pins are unchanged. The testbench patch adds the
final's reference model rules and the cases f1_retire_race, f2_drain_sweep,
f3_key_clash, f4_rotation and f11_key_commands, and runs the sustained
workload with a rotation inside its window.

3 Base and final
================

The table compares the two revisions. Each figure comes from the run named in
its column: the base from run r16, the final from run r17, both on RTL
e29e471 with the final's patches, and the own scripts on the same files. The
release run r18 rebuilt both from a clean clone and repeated every figure.
These are the figures of release 1.0. Release 1.1 changed the clock
structure of both revisions alone, and run r21 (``runs/r21_release.rst``)
gives both revisions' figures of that release against these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base (r16)
     - Final (r17)
     - Bound
   * - Top cells at synthesis, SRAMs and partitions aside
     - 17,844
     - 19,539 (+9.5%)
     -
   * - Cells at synthesis over all levels, SRAMs, buffers and ties aside
     - 47,938
     - 49,633
     -
   * - Registers of the top
     - 6,080
     - 6,696
     -
   * - Placed top cells at sign-off, SRAMs, partitions, taps and fill aside
     - 29,129
     - 31,811
     -
   * - Top cell area
     - 4,422 um²
     - 4,883 um²
     -
   * - Utilization over all levels
     - 44.14%
     - 45.49%
     - 44% ± 1 / at most 48%
   * - Setup WNS, func at SS
     - +53.9 ps
     - +54.2 ps
     - ≥ 0
   * - Hold WNS, func at FF
     - +2.3 ps
     - +4.0 ps
     - ≥ 0
   * - Clock skew, port skew (sign-off)
     - 33.7 ps, 20.9 ps
     - 23.3 ps, 12.6 ps
     -
   * - Routed wire
     - 315,422 um
     - 324,174 um
     -
   * - SLVT share of cells over all levels
     - 0.61%
     - 0.69%
     - at most 32%
   * - Power, workload run
     - 127.6 mW
     - 127.9 mW
     -
   * - Static drop of the top, VDD / VSS
     - 1.42% / 0.88%
     - 1.82% / 0.84%
     - 2.5%
   * - Throughput, workload run
     - 22.623 GB/s
     - 22.623 GB/s
     - ≥ 22.6
   * - Coverage, lines / branches
     - 99.5% / 98.9%
     - 99.5% / 98.9%
     - ≥ 90%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
     - 26 of 30 / 14 of 20
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     -

The power and drop rest on the SRAMs' typical Liberty views with the
specification's macro powers and are estimates.

4 Identity with the base
========================

The final's floorplan stage reads the base's routed database reduced to its
outline, rows, pins, blockages, SRAMs, partitions and supply grid, so nothing
of the base floorplan is written twice. Its sign-off configuration compares
the routed final with that start in its frozen table: outline, pin shapes, pin
order and the placement of every SRAM and partition passed (run r17). The pin
order table generated from the final's DEF equals the base's in all 1,140 rows
(``make pin-order-check``).
