..
   ----------------------------------------------------------------------
   r13_release11.rst   Release 1.1 of blackcap_re
   ----------------------------------------------------------------------

=====================================================
R30  Logic checks of the ECO layout
=====================================================

``signoff run signoff/blackcap_re_eco.toml --only
lock,design,size,equiv,rtl,structure,crossings,frozen,gatesim -j 8`` on
the ECO layout of R28 (commit 60e0a8d, whose layout scripts are those of
R28), 25 minutes. Every check passes. The equivalence check proves the
final netlist equal to the synthesis of the patched copy, and the rtl
check proves it equal to the patched RTL, register by register. The
project's own equivalence step (``make eco-equiv``) still ends without an
answer, so sign-off's proof is the only one.

.. code-block:: text

   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 230 s
   PASS  crossings    6 of 6 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 399 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed, 596 s
   PASS  gatesim      20 of 20 items passed, 1244 s
   PASS  rtl          6 of 6 items passed, 1526 s
       registers pass 29794 of 29794 registers' next states proved equal to the RTL

=====================================================
R31  make eco-signoff from a clean checkout
=====================================================

The first try, a clean clone of commit 60e0a8d with an empty build folder
and an empty home folder, stopped after both syntheses and the register
compare: make had no rule for release 1.0's stitch report, which the
ECO's first stage reads, because nothing asked for release 1.0's layout
before it. In the project's own build and in CI that layout is always
built first, so the gap was not seen. Commit 6681a86 makes the report
wait for release 1.0's final stage.

The second try, a clean clone of commit 6681a86, built release 1.0's
layout (its final DEF equal to the project's build byte for byte), the
ECO (final DEF equal to R28's byte for byte, GDS equal but for the date
fields of its records), the views and the frozen table, and ran the whole
sign-off with ``--record``. The parasitics check failed at all three
corners, so the run was not used for the record:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 2220 s
           fail SS: 191 of 135134 loaded nets have no or partial parasitics
           (unrouted or open?): _000109_, _000162_, _000183_, _000190_, _000216_ and 186 more

The extracted SPEF held those nets whole, with every pin on the
resistor network. All 191 nets, and no others, have a pin on one of the
64 counter flops, whose names the ECO had given with bare brackets
(``u_reg_bank.perf_lvl_stall[17]$_SDFF_PP0_``), where every register
read from the netlist has them escaped
(``u_reg_bank.resp_rdata\[12\]$_SDFF_PP0_``). The timer reads a bare
bracket as a bus bit, finds no such pin and leaves the net without
parasitics. Among the 191 are the 19 clock leaves that the new flops
joined and the data and scan nets of the counters, so the slack of R29
was timed without their wires and is void. The project's own timing read
the same SPEF, so its +0.8 ps rests on the same gap. The ECO now escapes
the brackets of every register that it adds (commit f9d8f1b).

The parasitics check of the mended layout (``--only parasitics``) passed
at all three corners. Its setup paths at SS in func were +8.0 ps from
``u_cb_writer.lvl_stall`` to ``u_reg_bank.perf_lvl_stall[31]``, +21.1 ps
from ``lvl_valid`` to ``u_cb_writer.beat[96]``, +23.1 ps into
``perf_results[31]``, +23.3 ps from ``snap_first`` and +23.8 ps from
``snap_data``, against release 1.0's worst of +24.2 ps from
``snap_first``. The ``lvl_valid`` path fell below it because the ECO's tap
buffer ``eco11_tap_lvl_valid``, which feeds the new stall event flop,
loads the hold cell at the end of the port's buffer chain. What took
0.9 ps from the ``snap_first`` path was not traced then.

=====================================================
R32  make eco-signoff of a clean clone, with --record
=====================================================

R32 cloned commit cbb99a5 into an empty folder, with an empty build
folder and an empty home folder, and ran ``make eco-signoff
SIGNOFF_FLAGS=--record``. It synthesized release 1.0 and built its layout
to ``12_final.odb`` in 7 minutes, ran the ECO on that database, built the
views of release 1.1 (equal to ``views/1.1``, rebuilt 11 of 11) and the
frozen table (equal to the committed one), then ran the whole sign-off of
``signoff/blackcap_re_eco.toml`` in 112 minutes and the project's own
checks. The whole run ended in SIGNOFF PASS and wrote the ECO's 14
figures into ``runs/signoff.csv`` beside release 1.0's rows, which it
left as they were.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 874 s
           note: placement: frozen.except allows 768 changes
           note: clock_tree: frozen.except allows 130 changes
   PASS  slack        45 of 45 items passed, 2172 s
   PASS  mutants      2 of 2 items passed, 3192 s
           note: survivor 14 (all): re_scan_pkg.sv:45: bit 1 of the value after '3'd3: triangle = 4'd6;' stuck at 1
           note: survivor 30 (all): lane_tpl.sv:136: g_lane[2].u_lane.u_tpl.column_third[62] stuck at 0
           note: survivor 102 (control): lane_tpl.sv:363: g_lane[2].u_lane.u_tpl.a_rec[77] stuck at 1 as the condition of 'if (a_rec.valid) begin'
   PASS  routing      6 of 6 items passed, 5994 s
   PASS  faults       1 of 1 items passed, 895 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blackcap_re-eco: 31 passed; not applicable: antenna, levels, record

The frozen check's figures are 1,750 cells added, 768 removed, none
resized or moved, and 4,097 nets rerouted. The fault ``moved_start_cell``
is caught by the frozen check's placement item, and the lock check passes
with the ECO's configuration.

The own checks ran after the sign-off run. The premise proof of mutant
30, the frozen-table compare, the four-state reset check on the final
netlist and the scan shift through 25 chains of 29,790 flops (56 spare
flops left out) passed. The equivalence step ended after 18 minutes
without an answer (exit 2, with 318 registers of the reference left
without a partner), as in R28, and make stopped there. A copy of its job
with both resets named and held for four cycles also ended without an
answer, after 44 minutes. The log excerpts are in tools/README.rst. The checks after it were then run on the same build with ``make
-k``, and all passed: the floorplan check, the column displacement
(14,188 flops at 0.000 um), the route check (own setup +0.8 ps, hold
+8.5 ps, no router violation), the clock report (insertion 366.7 ps, skew
40.1 ps at SS) and the SLVT share (5.3% of 132,609 cells). ``make
eco-signoff`` now runs the own checks with ``-k``, so that every check
runs after one that fails.

.. code-block:: text

   PASS chains       25 chains, 29790 flops, 56 spare flops left out
   PASS route_setup    worst setup slack 0.8 ps
   PASS route_hold     worst hold slack 8.5 ps
   insertion       366.7 ps  limit 380.0  g_lane[3].u_lane.u_ctx.g_ctx[120].state_q[0]$_DFF_P_/CLK
   skew             40.1 ps  limit  60.0  earliest 326.7 ps at g_lane[2].u_lane.u_seq.log2_gh[0]$_DFFE_PP_/CLK
   PASS vt  SLVT 5.3% of 132609 cells (at most 28%)

With every net annotated, hold at FF is +5.7 ps, from ``snap_data[22]`` to
``u_snap_mgr.queue_data[0][22]``, the endpoint of release 1.0's worst hold
path (+6.5 ps in R26). R29's +6.5 ps was timed with the 191 nets of the
new flops unannotated. Every net, cell and clock buffer of this path and
of the clock paths in its report is the same in both DEFs, wire for wire.
The port budgets count from the register whose clock arrives at the mean
arrival (the sign-off command's SDC procedure ``at_mean_arrival``), and
the mean moved by +0.3 ps at SS and +0.2 ps at FF with the 74 new flops,
so the reference register and its arrival differ from release 1.0's, as
R35 shows. Setup at SS in func is +8.0 ps on the stall counter's carry
chain, and the worst port path at SS is +21.1 ps, from ``lvl_valid`` to
``u_cb_writer.beat[96]`` (release 1.0: +24.2 ps from ``snap_first``).

=====================================================
R33  Release run of release 1.1
=====================================================

Release 1.1 is commit 4af296b, which adds R32's figures to
``runs/signoff.csv`` and the DRC window script to R32's commit cbb99a5.
R33 pulled it into R32's clone and ran ``signoff run
signoff/blackcap_re_eco.toml -j 8 --release --out
build/eco/signoff/release`` on R32's build, in 114 minutes. Under the
release bars nothing may stand open, and ``signoff/pending`` is empty.
The report's ``release`` field is true and no check is left unrun. The
record check compared every figure with the rows that R32 wrote.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  coverage     6 of 6 items passed, 744 s
   PASS  frozen       7 of 7 items passed, 1135 s
           note: placement: frozen.except allows 768 changes
           note: clock_tree: frozen.except allows 130 changes
   PASS  slack        45 of 45 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 3135 s
   PASS  mutants      2 of 2 items passed, 3209 s
   PASS  routing      6 of 6 items passed, 5533 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 1003 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blackcap_re-eco: 32 passed; not applicable: antenna, levels

The figures of release 1.1 against release 1.0's release run are below,
from the two reports.

======================================  ======================  ======================
Figure (sign-off)                       R26 (430c512)           R33 (4af296b)
======================================  ======================  ======================
setup slack, func SS, TT, FF            +24.2, +109.7,          +8.0, +109.3,
                                        +152.3 ps               +151.1 ps
setup slack, shift SS, TT, FF           +339.6, +469.8,         +339.2, +470.7,
                                        +539.0 ps               +539.1 ps
hold slack, SS, TT, FF, both modes      +18.4, +13.4, +6.5 ps   +18.7, +13.7, +5.7 ps
clk_core mean arrival SS, TT, FF        325.0, 255.8, 219.8 ps  325.3, 256.1, 220.0 ps
port skew, func SS                      11.8 ps of 35.5 ps      11.9 ps of 35.5 ps
clock slew at TT                        32.6 ps                 36.7 ps
IR drop VDD, VSS                        1.50%, 1.50%            1.50%, 1.50%
power on the workload                   113.4 mW                113.1 mW
synthesized, placed cells               116,408, 131,627        116,657, 132,609
cell area, wire length                  21,128 um2,             21,260 um2,
                                        1,202,407 um            1,217,902 um
mutants caught, all and control         29/30, 19/20            28/30, 19/20
coverage, lines and branches            100% (1,772), 100%      100% (1,803), 100%
                                        (725)                   (741)
frozen: added, removed, resized,        not applicable          1,750, 768, 0, 0,
moved cells, nets rerouted                                      4,097
======================================  ======================  ======================

Not run or not judged in R32 and R33: antenna (the kit has no antenna
rules), levels (no hardened blocks), and DRC on 396 of the die's 496
windows in each run (R34 adds four seeds). The own checks ran in R32
only. Setup at SS in func and hold at FF are below release 1.0's, and
their causes are given in R32 and R35.

=======================================================
R34  DRC of the release 1.1 layout with four more seeds
=======================================================

``signoff run signoff/blackcap_re_eco.toml --only drc --seed N -j 3``
with seeds 2, 3, 4 and 5, each with its own ``--out`` under
``build/eco/signoff``, on R32's build (GDS of commit cbb99a5), two at a
time beside R32's whole run and then beside its last checks. Every run
passes with no violation. ``scripts/drc_windows.py`` tells the windows of
the runs apart by the extent and shape count of each layer in their
clipped GDS, and counts 300 distinct windows of the die's 496 over the
default draw of R32 and the four seeds. It fails on a run folder that
holds no window GDS, and counts each window once when the same run is
given twice.

==========  =======  ==========  ============  ===============  ===========
Run         Seed     Result      Windows new   Stock markers    Time
==========  =======  ==========  ============  ===============  ===========
R32 drc     default  pass        100           81,741           (whole run)
R34         2        pass        71            81,485           47 min
R34         3        pass        55            74,129           44 min
R34         4        pass        43            79,856           50 min
R34         5        pass        31            79,464           49 min
==========  =======  ==========  ============  ===============  ===========

Each run drew 100 windows. The stock markers lie in the 13 to 15 rules
that the sign-off command lists as broken by stock blocks too, and are not
judged. The 196 windows that no run drew are not checked.

=================================================================
R35  Release 1.0's slack and record check after the ECO's record
=================================================================

``signoff run signoff/blackcap_re.toml --only
size,bench,placement,exceptions,constrained,sdc,slack,record -j 3`` on
release 1.0's layout of R32's build (its final DEF equal to R25's byte for
byte, R31), after R32 had written the ECO's rows into
``runs/signoff.csv``, at commit 4af296b. Size, bench (13 of 13), placement
and slack (45 of 45) passed, the slack with the worst setup of +24.2 ps at
SS from ``snap_first`` and the worst hold of +6.5 ps at FF at
``snap_data[22]``, as in R26, and so did exceptions, constrained and sdc.
The run took 119 minutes and ended in SIGNOFF PARTIAL, since ``--only``
left the other checks out. Its record check passed on release 1.0's rows:
the 12 figures that these checks measure equal R24's record exactly.
Power and wire length were not measured, because the power and routing
checks were not run.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1627 s
   PASS  sdc          21 of 21 items passed, 7117 s
   PASS  record       13 of 13 items passed, 0 s
   figures: bench_cycles_per_16x16=72 synth_cells=1.1641e+05 die_area_um2=47537 core_area_um2=45557
   cell_area_um2=21128 period_ns=0.709 setup_slack_ns=0.024243 hold_slack_ns=0.006543 ...

The timing reports of R35 and R32 give the cause of the lower port margins
of release 1.1. The port budgets count from the register whose clock
arrives at the mean arrival, which the sign-off command's SDC procedure
``at_mean_arrival`` picks at each corner. With the 74 new flops the mean
moved, and another register took that place:

========  =========================================  =========================================
Corner    Release 1.0 (R35)                          Release 1.1 (R32)
========  =========================================  =========================================
SS        ``g_lane[2].u_lane.u_ctx.write_n_q[63]``,  ``u_cb_writer.merge_info[83]``,
          348.5 ps                                   349.5 ps
FF        ``g_lane[2].u_lane.u_cost.frac_q[12]``,    ``g_lane[3].u_lane.u_ctx.g_ctx[97]``
          204.6 ps (early)                           ``.state_q[19]``, 203.9 ps (early)
========  =========================================  =========================================

The hold path from ``snap_data[22]`` to ``u_snap_mgr.queue_data[0][22]``
takes 55.2 ps in release 1.0 and 55.1 ps in release 1.1 from the
reference edge, and its capture clock arrives at 235.2 and 235.3 ps, so
the 0.7 ps earlier reference takes the 0.8 ps from +6.5 ps to +5.7 ps. At
SS the reference is 1.0 ps later, which takes about 1 ps from every
input-port setup path: ``snap_first`` falls from +24.2 ps to +23.3 ps
(R31's parasitics run on the same layout), and
``lvl_valid``, which also carries the ECO's tap buffer, to +21.1 ps. The
layout of these paths is unchanged, so the loss is in the budget's
reference, not in the wires.

=================================================
R36  Clock arrival of the event flops
=================================================

The ECO's event flops must take their clock within the spread of the
registers that their ports already reach in the cycle. The sign-off
clocks check counts both among the 1,415 port registers of ``clk_core``
(port skew 11.9 ps of 35.5 ps in R32), but gives no arrival of a single
flop. ``scripts/event_clock.tcl`` (``make eco-event-clock``, in the ECO's
own checks) walks the gates from each port to its registers on the
database's nets, extracts the routed wires and compares the late clock
arrival at SS of each event flop with those registers'. It ran on R32's
build with the script of commit 72b1a8e.

.. code-block:: text

   PASS u_cb_writer.lvl_stall$_SDFF_PP0_       343.6 ps  lvl_valid: 147 registers, 343.3 to 348.5 ps
   PASS u_res_arb.result_taken$_SDFF_PP0_      352.9 ps  res_ready: 629 registers, 332.3 to 352.9 ps

Both lie within the spread, ``result_taken`` at its late end, equal to the
latest of those registers. The check fails when it is given the
counter's top bit ``u_reg_bank.perf_lvl_stall[31]`` as the flop of
``lvl_valid`` (350.7 ps, outside 343.3 to 348.5 ps) and when a flop name
matches no cell.
