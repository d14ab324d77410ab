..
   ----------------------------------------------------------------------
   r12_eco.rst   Release 1.1 ECO on the release 1.0 layout
   ----------------------------------------------------------------------

=====================================================
R27  ECO trials on release 1.0's routed database
=====================================================

Release 1.1 adds two performance counters as a functional ECO on the
routed database of release 1.0 (``build/layout/12_final.odb``, rebuilt by
``make gds views`` with views equal to the committed ones byte for byte).
``make eco`` synthesizes the patched copy, compares it with release 1.0's
netlist register by register, copies the fan-in cones of the changed and
added registers into the database with every start cell locked, places
the spares, repairs with new cells alone, routes incrementally, mends hold
with delay cells on the extracted wires and puts the fillers back.

The comparison by structure listed 29,017 of 29,791 registers as changed,
because a flat synthesis maps even unchanged cones anew after a small
edit. By function (65,536 random vectors on the register outputs and
inputs of both netlists) it lists 33 changed registers (``resp_error`` and
the 32 bits of ``resp_rdata``) and the new ones. Uniform vectors missed 4
of the 32 read-data bits, whose difference needs two 12-bit address
compares to hold, so four fifths of the vectors now lean towards 0 or 1.

The trials, each on the same start database, ran as follows:

====  ==============================================  =========  ======  ==============================================
No.   Change                                          Setup ps   Hold    Worst path or result
====  ==============================================  =========  ======  ==============================================
1     cones as synthesized (RVT, LVT), repair of      -83.6      +8.3    ``access_addr[10]`` to ``resp_rdata[31]``,
      setup with start cells locked                                      11 gates, 55 ps of clock skew
2     cones in SLVT, repair of all kinds              -16.6      +8.5    ``lvl_valid`` to ``u_cb_writer.beat[96]``:
                                                                         the stall gate on the port net, +16 ps
3     gate at the end of the port's buffer chain      -15.4      +8.5    the same path through the weak hold cell
4     read selects registered with the request        -93.2      +8.4    ``access_addr[10]`` through the clear decode
      (RTL), a buffer taps each port                                     and the incrementer to ``perf_lvl_stall``
5     clear from the registered selects, clear        +0.8       +8.5    ``u_cb_writer.lvl_stall`` to
      last (RTL); event gate beside its flop                             ``perf_lvl_stall[31]``, 210 um across
6     event as the last select of the sum (RTL)       --         --      1,069 router violations in three calls at
                                                                         the register bank; taken back
====  ==============================================  =========  ======  ==============================================

The first full repair on the edited database resized 1,484 cells and
moved start cells, because the timer sees no wire of a routed net until
its extraction is read back. Setup is therefore repaired only in the
second stage, on extracted wires, and start cells are held LOCKED and kept
from repair throughout. Trial 4's router violations, 273 in the corner of
the register bank, went away with the flow's padding of one site on each
side of new cells. The spares were placed and checked in a copy of the
start database first: none of the 137,188 start cells moved, and the
three scan checks failed on a copy with a working flop taken off its chain
and on one with that flop renamed as a spare.

A sign-off frozen check of trial 5 with every new cell in the except list
failed on 7,948 names that match no change: the check counts neither fill
nor added gates, only removed, resized and moved start cells and flops
added to the clock tree. The table now lists those alone.

A slip in the own-check targets ran release 1.0's flow inside the ECO's
folder and overwrote its stitch report and netlist; the ECO folder was
emptied and built again (R28), and ``make eco-check-vt`` no longer calls
release 1.0's target.

=====================================================
R28  ECO from an empty ECO folder
=====================================================

``make eco-gds`` from an empty ``build/eco/layout`` on release 1.0's
database, then ``make eco-views``, ``eco-frozen-check`` and the own checks.
The views equal those committed under ``views/1.1`` and the frozen table
equals the committed one.

.. code-block:: text

   eco_compare:     74 register added
   eco_compare:     33 register changed
   eco_cones: 107 registers, 1072 cells, 1129 sources
   1072 cells copied, 74 of them registers      768 dead gates removed
   74 new flops stitched                         detailed route call 1: 0 violations
   PASS route_setup    worst setup slack 0.8 ps
   PASS route_hold     worst hold slack 8.5 ps
   PASS chains       25 chains, 29790 flops, 56 spare flops left out
   insertion       366.7 ps  limit 380.0
   skew             40.1 ps  limit  60.0
   PASS vt  SLVT 5.3% of 132609 cells (at most 28%)
   PASS scan shift: 25 chains, 29790 flops, 56 spare flops left out
   PASS xprop on build/eco/layout/final.v
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 768 changes
         note: clock_tree: frozen.except allows 130 changes

The frozen check's figures are 1,750 cells added, 768 removed, none
resized or moved, and 4,097 nets rerouted. The new event flops are on the
clock leaves of ``u_res_arb.res_valid`` and ``u_cb_writer.beat_room``.

The figures against release 1.0 (R26 for sign-off, R25 for the own
checks) are below.

======================================  ==================  ==================
Figure                                  Release 1.0         R28
======================================  ==================  ==================
Setup at SS, own timing                 +15.0 ps            +0.8 ps
Hold at FF, own timing                  +8.5 ps             +8.5 ps
clk_core insertion, skew at SS          366.9 ps, 40.1 ps   366.7 ps, 40.1 ps
SLVT share                              4.6%                5.3%
Cells without fill                      131,627             132,609
Scan flops on chains                    29,716              29,790
======================================  ==================  ==================

Not run in R28: the whole sign-off run of the ECO configuration and its
release run, the DRC runs with other seeds, and the frozen check on a copy
that moves one unlisted start cell. The own setup margin fell from
+15.0 ps to +0.8 ps on the path from the stall event flop at the west
edge to the stall counter in the register bank, 210 um away, so release
1.0's sign-off margin of +24.2 ps is not expected to hold there.

=====================================================
R29  Sign-off slack of the ECO layout
=====================================================

``signoff run signoff/blackcap_re_eco.toml --only slack,electrical -j 4``
on R28's layout, 24 minutes. Both checks pass (45 of 45 slack items).

.. code-block:: text

   setup/func/SS  0.007754 ns, u_cb_writer.lvl_stall$_SDFF_PP0_/QN to u_reg_bank.perf_lvl_stall[31]$_SDFF_PP0_/D
   setup/func/TT  0.10973 ns, snap_first to u_snap_mgr.queue_data[1][70]$_DFFE_PP_/D
   setup/shift/SS 0.3384 ns, u_ahb_bridge.hold_wdata[18]$_DFFE_PP_/QN to u_ahb_bridge.req_wdata[18]$_DFFE_PP_/D
   hold/func/FF   0.006506 ns, snap_data[22] to u_snap_mgr.queue_data[0][22]$_DFFE_PP_/D

======================================  ==================  ==================
Sign-off slack                          Release 1.0 (R26)   R29
======================================  ==================  ==================
Setup func, SS / TT / FF                +24.2 / +109.7 /    +7.8 / +109.7 /
                                        +152.3 ps           +152.0 ps
Setup shift, SS                         +339.6 ps           +338.4 ps
Hold, FF                                +6.5 ps             +6.5 ps
======================================  ==================  ==================

Hold and the port paths are as in release 1.0; the worst setup path at
SS is new, from the stall event flop at the west edge to the top bit of
its counter in the register bank. It meets timing but lowers the margin
by 16.4 ps, and stays open.

The fault ``moved_start_cell`` of the ECO configuration was run on the
same build (``--only faults``, 14 minutes) and is caught::

   moved_start_cell: caught by frozen:placement: 1 changes: _119000_
   (was 145.584 77.22 R0, is 145.638 77.22 R0)
