..
   ----------------------------------------------------------------------
   r14_release12.rst   Release 1.2 of blackcap_re
   ----------------------------------------------------------------------

=====================================================
R37  Metal ECO trials on release 1.1's database
=====================================================

``make metal-final`` on release 1.1's ``build/eco/layout/3_final.odb``
(the project's build of commit 2b74408), with the flow's timing on
extracted wires after each route. The first stage finds release 1.1's
nets from the registers and stops if the gates around them are not the
expected ones: the write strobe ``eco11_net_1193`` (an AND2 of the
inverted QNs of ``access`` and ``access_write``), the clear
``eco11_net_1537``, the OR2 that joins the core reset into the clear of
bits 1 to 31 of both counters, and behind it an INVx8 and a BUFx3 that
drive 28 and 6 gates of the stall counter among those of PERF_RESULTS.
The stall pulse reaches the counter on ``net17111``, a BUFx12f output
130 um from the pulse flop, at an OR3 (the carry into bits 1 to 31), an
OAI21 (bit 1) and an XOR2 (bit 0).

The first routes showed two things about the router. With every touched
net limited to M2 to M4, nets whose wire reached M5 to M7 (the core reset
net, the clock leaf, ``net17111``) were routed anew below M5, which still
changes M5 to M7, and 258 nets differed from release 1.1. With the wires
of the touched nets kept and only the new nets limited to M2 to M4, 150
to 215 nets differed, the neighbours among them, on M1 to M7. Nets marked
dont_touch were moved all the same. Splicing every untouched net back
from release 1.1's DEF left 72 router violations against the new wires,
so the ECO keeps the router's result. No wire, via or patch changed on
M8, M9 or the vias above M7 in any trial.

The clear of PERF_LVL_STALL took most of the trials, because the spares
are x1 and x2 RVT cells and the 34 gates lie over 40 um. The worst setup
slack at SS by the flow's timing was as follows.

==================================================================  ==========
Clear of bits 1 to 31 and pulse register                            WNS (ps)
==================================================================  ==========
one AO21 with the reset, one INVx1 for 28 gates                     -205.3
a NOR2 for each group of five, all on one AO21                      -269.9
the same with two buffers between the AO21 and the NOR2s            -143.0
an OA21 for each group of seven, one NAND2 and one INV for all      -137.8
the select's QN through a buffer                                    -107.1
bits 0 and 1 and the scan path behind a buffer on the pulse's QN    -79.9
an inverter of the reset beside each OA21                           -78.7
anchors of the inverters at their OA21                              -18.5
an inverter of the write strobe beside each OA21                    -11.9
bit 0's clear as a NOR2 of those inverted nets                      -0.4
the pulse flop on the earliest leaf within 40 um                    +2.8
two pulse flops, the carry's alone on its QN                        -33.3
==================================================================  ==========

The last row put 20 um or more of scan wire on the carry flop's QN, since
spare flops stand one a cluster, and was taken back. The layout of the
row above, ``+2.8`` ps, is the ECO of release 1.2. The worst path starts
at the spare flop, whose clock-to-QN at SS is 115 ps, and runs through
the unchanged carry chain of the 32-bit increment to
``perf_lvl_stall[31]``. In release 1.1 the same chain started at the
pulse flop's BUFx12f at the west edge and reached the OR3's output 4 ps
later than now (+0.8 ps by the flow's timing).

The tap of ``lvl_valid`` was timed at each of the port's three nets in a
trial that routes, extracts and is taken back.

.. code-block:: text

   net                            setup_ps  event_hold_ps
   lvl_valid                          14.8          -15.7
   net304                             15.1            0.4
   input_hold_net_1390                 9.0           18.7
   chosen: net304, with 1 delay spares

``net304`` is the input buffer's output, ahead of the hold cell, where
release 1.1's tap stood on ``input_hold_net_1390``. One spare BUFx2 in
front of the event flop's gate restores its hold (+15.9 ps by the flow).

=====================================================
R38  Logic, frozen and timing checks of the ECO layout
=====================================================

``signoff run signoff/blackcap_re_metal.toml --only
lock,design,frozen,equiv,slack -j 4`` on the layout of R37, and
``--only lock,faults`` after it. The frozen check passes every item with
the generated table: ports, base layers, placement, pins, pin order,
outline, the clock tree with the spare flop as its one new sink, and the
layers V7, M8, V8, M9, V9 and Pad. The equivalence check proves the
final netlist equal to the synthesis of the revision 1.2 copy, which the
gates of R37 were drawn up from by hand.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 445 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 845 s
   PASS  slack        45 of 45 items passed, 1360 s
   figures: period_ns=0.709 setup_slack_ns=0.019399 hold_slack_ns=0.005545

Sign-off reads the stall carry path 16.6 ps better than the flow's timer
(+19.4 ps against +2.8 ps), and the event flop's hold 10.4 ps worse
(+5.5 ps against +15.9 ps). The five worst setup paths at SS are listed
below.

.. code-block:: text

   spare_x07_y01_sdfh_0 to u_reg_bank.perf_lvl_stall[31]         +19.4 ps
   spare_x07_y01_sdfh_0 to u_reg_bank.perf_lvl_stall[30]         +21.3 ps
   snap_first to u_snap_mgr.queue_data[1][55]                    +21.9 ps
   snap_first to u_snap_mgr.queue_data[1][67]                    +22.2 ps
   u_reg_bank.perf_results[1] to u_reg_bank.perf_results[31]     +22.3 ps

``lvl_valid``'s worst setup path is now +25.5 ps (``u_cb_writer.beat[96]``,
+21.1 ps in release 1.1). ``snap_first`` lost 1.4 ps against release
1.1's +23.3 ps without a change of its cells or wires, because the port
budgets count from the register nearest the mean clock arrival, and the
spare flop's sink and its 35 um of clock wire on leaf 165 made the
sign-off constraints pick another one at SS:
``g_lane[0].u_lane.u_ctx.g_ctx[14].state_q[20]`` in place of release
1.1's ``u_cb_writer.merge_info[83]``. At FF the reference is
``g_lane[1].u_lane.u_ctx.g_ctx[106].state_q[10]`` in place of
``g_lane[3].u_lane.u_ctx.g_ctx[97].state_q[19]``.

=====================================================
R39  DRC with four more seeds
=====================================================

``signoff run signoff/blackcap_re_metal.toml --only drc --seed N`` for N
= 2 to 5, each with its own output folder, two at a time, on the layout of
R37. All four pass, 19 to 30 minutes each. ``scripts/drc_windows.py``,
now able to count the windows that a changed wire crosses, gives 268
distinct windows of the die's 496 over the four seeds. Changed wires,
vias or patches cross 47 windows of a grid of 31 by 16, of which 26 were
drawn and 21 were not. The script stops with an error when the two
layouts given have no changed wire (seen on the ECO's DEF against
itself).

=====================================================
R40  make metal-signoff with --record from a clean clone
=====================================================

A clean clone of commit 76230b0, an empty build folder and an empty home
folder. ``make metal-views metal-frozen-check`` built release 1.0, release
1.1 and the metal ECO in 22 minutes, with final DEFs equal to the
project's build byte for byte, and ``make metal-signoff
SIGNOFF_FLAGS=--record`` then ran the whole sign-off. It failed, so no
figure was recorded:

.. code-block:: text

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 22 named files do not exist: build/metal/src/rtl/re_pkg.sv, ...
   SIGNOFF FAIL blackcap_re-metal (not signed off): 19 passed; failed: design, bench,
   coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals

The metal ECO needs neither the revision 1.2 copy nor its synthesis, so
nothing in a clean build made them, while the project's build had them
from earlier targets. ``make metal-signoff`` now depends on the copy's
synthesis, and ``make metal-test`` on the copy. The 19 checks that ran
passed, frozen (14 items), faults (2 of 2: the moved base cell and the M8
wire are caught), drc, lvs, routing, slack (+19.4 ps setup, +5.5 ps hold)
and clocks among them. The own checks passed but the equivalence step,
which had no copy to read.
