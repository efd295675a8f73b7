.. ============================================================================
.. r13_flat_timing.rst  Flat timing over both levels
.. ============================================================================

==================================
r13 Flat timing over both levels
==================================

1 Run
=====

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in sta for each mode
(func, shift) at each corner (SS, TT, FF). It reads the final netlists that
the sign-off runs of both levels wrote (r11 and r12), links the top with the
partition's netlist in its four places, reads the top's extracted
parasitics of the corner and the partition's for each copy
(``read_spef -path``), and times the mode's constraints with the ports
counted from the tree's mean arrival. It fails on a negative worst slack,
setup or hold. The six sessions took 4 minutes 13 seconds.

2 Results
=========

The table gives the worst and total negative slack of each mode and corner,
in ps.

======  ======  =========  =========  =========  =========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
======  ======  =========  =========  =========  =========
func    SS      +52.8      0          +17.4      0
func    TT      +165.8     0          +10.0      0
func    FF      +224.7     0          +3.0       0
shift   SS      +723.6     0          +17.5      0
shift   TT      +791.1     0          +10.4      0
shift   FF      +827.6     0          +3.0       0
======  ======  =========  =========  =========  =========

The worst setup path is the verify-result ready into the line credit count,
as sign-off has it at the top (+51.7 ps)::

    Startpoint: vfy_ready (input port clocked by core_clk)
    Endpoint: u_format.line_credit[1]$_DFF_P_
                          386.7  386.7   clock network delay (propagated)
                          470.0  856.7 v input external delay
         2    2.2   11.6   18.8  878.4 v input2623/Y (BUFx3_ASAP7_75t_SL)
         2    1.3   22.0   29.9  908.2 v hold5307/Y (HB1xp67_ASAP7_75t_L)
         4    6.9   37.2   36.0  944.2 v remap3955/Y (OA21x2_ASAP7_75t_SL)
         4    4.7   26.3   41.1  985.3 v remap3991/Y (AO21x2_ASAP7_75t_SL)
         1    1.7   64.4   31.8 1017.0 ^ _27814_/CON (FAx1_ASAP7_75t_SL)
         2    2.2   71.0   76.2 1093.3 v _27816_/SN (FAx1_ASAP7_75t_SL)
         1    0.9   51.1   51.4 1144.7 v _28664_/SN (FAx1_ASAP7_75t_SL)
         1    0.8   14.4   29.4 1174.1 v remap4206/Y (AO21x1_ASAP7_75t_SL)
                                 1226.9   data required time
                                   52.8   slack (MET)

The worst hold path, at FF in both modes, is an APB address bit into the
bridge's request register, +3.0 ps::

    Startpoint: apb_paddr[2] (input port clocked by mgmt_clk)
    Endpoint: u_apb.request_addr[2]$_DFFE_PP_
                           69.7   69.7   clock network delay (propagated)
         1    3.4   11.3   12.5   82.9 v input2096/Y (BUFx2_ASAP7_75t_L)
         1    0.7    6.2   13.5   96.3 v _27698_/Y (AO32x1_ASAP7_75t_L)
                           81.0   81.0   clock network delay (propagated)
                            4.5   93.4   library hold time
                                   3.0   slack (MET)

In the SS and FF runs of both modes the worst setup and hold paths lie at
the top level, outside the partitions.

3 Failure and what is not checked
=================================

The first run read the sign-off outputs of an earlier top build whose RTL
gated apb_pslverr with the core reset's asynchronous copy. It failed at func
SS, exited 1 and so failed the target::

    FAIL setup func SS: worst slack -1188.1 ps, total -1188.1 ps
    flat_timing: func SS FAILED (1)

The kit's Liberty is read as shipped, whose clock-gate cells pass no rising
edge in OpenSTA when their test enable is held at 1, so in the shift mode the
registers behind the 64 clock gates (52 at the top, 3 in each partition) are not
timed here; sign-off times them.
