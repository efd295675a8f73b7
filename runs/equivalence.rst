.. ============================================================================
.. equivalence.rst  Equivalence and reset checks of both levels
.. ============================================================================

============================================
Equivalence and reset checks of both levels
============================================

1 Runs
======

Every figure below comes from a fresh clone of commit ``769cec2``, built with
``make ci-flow THREADS=4`` (24 s) and then each target alone at four threads.
The commands and the tool behind each target are listed in ``tools/``.

``make equiv-ci`` proves the last netlist of the CI flow equal to the RTL at
both levels. The partition is proved on its placed netlist
(``build/mie_gfmul/place.v``). The top's CI flow ends at global placement, so
its netlist is written from ``build/mie/global.odb`` with the scan chains
stitched. In the top the partitions are black boxes compared at their pins,
and the SRAM macros are compared at theirs. The proof holds scan_en at 0 and
leaves test_mode free. The scan outputs are taken off both sides, and a copy of
the netlist ties each partition's scan input low as the RTL does. The top's
reference holds unknown values (a read past the end of the three-entry pad
FIFO in the ingress, and a constant with x bits), so an unknown value of the
reference may take any value in that proof. A run passes only on a full proof
within the wall-time budget of 300 s.

``make reset-xcheck`` simulates the top in four states. Both resets are held
low from time 0 for the specification's 40 ns and released together 0.3 ns
later, with both clocks running, every input idle and scan_en and test_mode at
0. For 400 ns after release, wrd_ready, rdd_ready, pad_ready, exp_ready,
mac_valid and vfy_valid are checked at every core clock edge, and apb_pready
and apb_pslverr at every management clock edge. A result payload or
apb_prdata is checked only while its valid or pready is 1. The result ports
stall for the first 200 ns, so that the output registers show only what the
reset gave them, and accept for the rest. ``make reset-xcheck-netlist`` runs
the same bench on the synthesized netlists of the top and the partition, with
the PDK's regular-Vt cell models standing in for the L and SL cells of the same
name, and without timing checks.

2 Results
=========

The table gives the result and the wall time of each target.

=========================  ====================================  =======  ==========
Target                     Netlist or design                     Time     Result
=========================  ====================================  =======  ==========
equiv-mie_gfmul            placed netlist                        1.3 s    equivalent
equiv-mie                  globally placed netlist, LANES = 3    4.8 s    equivalent
reset-xcheck               RTL, LANES = 3                        0.1 s    passed
reset-xcheck-netlist       synthesized netlists                  0.8 s    passed
=========================  ====================================  =======  ==========

Both simulations end with ``reset_xcheck: passed, 2698 checks, none unknown``.

3 Failure tests
===============

Each check was run once on a bad copy made under ``build/`` and never
committed. The table gives the change and what the check reported.

=====================  ================================================  ===================================
Target                 Bad input                                         Result
=====================  ================================================  ===================================
equiv-mie_gfmul        first AND2x2 of the placed netlist made an OR2x2  not equivalent at out_p[32], 3 s
                       (``EQUIV_GFMUL_NETLIST=build/bad/mie_gfmul.v``)
equiv-mie              first AND2x2 of the top's netlist made an OR2x2   not equivalent at the we_in pin of
                       (``EQUIV_MIE_NETLIST=build/bad/mie.v``)           a map SRAM, 25 s
reset-xcheck           reset of mac_valid_q removed from a copy of       213 of 2698 checks unknown
                       the formatter
                       (``XCHECK_REPLACE=build/bad/mie_format.sv``)
reset-xcheck-netlist   D pin of the mac_valid_q flop tied to its own     423 of 2698 checks unknown
                       QN in a copy of the top's netlist
                       (``XCHECK_TOP_NETLIST=build/bad/mie_synth.v``)
=====================  ================================================  ===================================

Each failing run exits non-zero, so its make target fails. The first unknown
in both simulations is mac_valid, 0.8 ns after release.

4 Not checked
=============

The proofs hold scan_en at 0, so the shift path through the chains is not
compared. Glitches on clocks and resets are not looked for at the top, which
has two clocks. The top's placed netlist (after repair) is not yet proved in
CI, because the CI flow stops at global placement. The reset check covers idle
inputs only, and the netlist run has no delays.
