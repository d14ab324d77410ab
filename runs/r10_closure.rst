..
   ----------------------------------------------------------------------
   r10_closure.rst   Review answers, input hold, closure layout
   ----------------------------------------------------------------------

=====================================================
R22  Review answers in the RTL, input hold, layout
=====================================================

R22 is the layout of the RTL after the changes below, with the project's
own checks. A review of the landed work (README, runs, sign-off files,
constraints, flow settings, the specification's section 7 and the routed
picture of R19) asked for four RTL changes after freeze and for the setup
margin of the input ports. Each RTL change below names its reason. The
outline stays frozen (62.81% at the floorplan).

RTL changes after freeze
========================

``reg_bank``. The equivalence reference of R19 read x where the INIT read
mux is indexed past its 37 words::

    Warning: [SV-276] rtl/reg_bank.sv:167: this read of init_read can pass
    the end of [0:36]: simulation gives x there, the netlist any value

The table is now padded with zeros to whole set words, and the INIT read
words to all 64 values of the index, by generate blocks, so no array is
indexed past its end. The warning is gone from the reference of R22. The
Blackcap-RE Interface Specification already stated that word 36 holds
only context 144 and that its other bytes read 0. The AHB run now writes
all ones to word 36 and expects 0x0000007F. On a copy that padded with
context 144 instead of zeros, the ahb and resets runs failed (``AHB read at
0x190: expected 0000007f, actual 7f7f7f7f``).

``snap_mgr``. The store-drain phase, which ran a store and an end-set load
as one job, was unreachable from the ports, because a lane sends its store
alone or with an init or committed load, and an end-set load as a job of
its own (Blackcap-RE Specification, section 3.2.1). It stood as a
coverage exclusion. The phase and the forwarding of a slot's ok bit that
served it are removed. An assertion in ``snap_mgr``
(``store_beside_end_set_load``) checks the lane's side in every run. On a
lane copy that sent an end-set load with its store, the backpressure and
snapshots runs stopped on it. The exclusion is gone, and the only new
uncovered point, the ``default`` arm of the seven-state phase, has an
exclusion of the kind that ``lane`` and ``ahb_bridge`` already had.

SRAM words after a core reset. The specification now says what a core
reset leaves in each SRAM (Blackcap-RE Specification, section 4.2): the
old contents, of which one word written in the first cycles of the reset
may have changed at an unknown address, and no buffer, set or slot valid.
Each SRAM wrapper has an assertion (``read_after_reset``) that no word is
read after a core reset before it has been written again. Its bit a word
has no load and is removed by synthesis. All nine runs pass with it, so
the design reads no such word. On a copy in which the committed set was
valid right after a core reset, the resets run stopped on it at the
committed SRAM.

``cb_writer``. The scan's shape terms (the side lengths and offsets that
depend on the sizes alone) are registered one stage earlier, because from
the sizes they made the longest path of R19, ``group_log2_cols`` to
``scan_index[6]`` at +2.1 ps. In R22 no path into ``scan_index`` is among
the 20 worst of ``clk_core``, the last of which has +29.3 ps.

The lane has an assertion for the premise of surviving mutant 19
(``clean_after_slot_load``: ``flops_clean_q`` rises only in the cycle after
a store's acknowledge loads ``flops_slot_q``). It stopped the sources run
on a copy that set ``flops_clean_q`` for a candidate without a walk. For
mutant 9 the Interface Specification now fixes ``ahb_hrdata`` as zero in
every cycle but the last of an OKAY read, and the bench checks that in
every fabric cycle. On a copy with mutant 9 applied by hand, the ahb and
latency runs failed (``ahb_hrdata is 00200000 outside the last cycle of a
read``).

Input hold
==========

In R19 the input ports' setup was thin. The worst such path was::

    lvl_valid (in)           320.0 ps external, from the mean clock arrival
    input302/Y               BUFx2
    _177153_/Y               AND2x2      the load enable of the beat register
    rebuffer7494/Y           BUFx3
    _177195_/Y               AO22x1      the enable multiplexer
    hold16520 .. hold18612   4 x BUFx4   164 ps at SS
    u_cb_writer.beat[40]/D   slack +5.9 ps at SS, hold +29.9 ps at FF

The data bit and the valid meet in the enable multiplexer in front of the
input register. Hold repair buffered the multiplexer's output for the data
bit's hold, so the valid's setup at SS paid for it. The tree and
global-route stages now put delay cells on each input port's own net,
between its port buffer and the buffer's loads, before the repair
(``repair_input_hold``). On the first layout with them the worst setup path
was ``lvl_data[79]`` at +8.4 ps with five delay cells and 49 ps of hold at
FF: the estimates before routing read the input ports' hold 20 to 45 ps
worse than the extracted routes. The hold ECO therefore first takes delay
cells out of each port's chain, one at a time, and times the port again
after each, while hold keeps 14 ps. It then does the same with the
repair's own hold buffers on paths within 30 ps of the setup limit. A
setup repair with a 15 ps margin follows, since a joined net is timed
without its new wire until it is routed (``desc_valid`` to
``u_cb_writer.desc_bits[32]`` was -1.9 ps after routing without it), and
the hold repair of the ECO keeps 8 ps, up from 5, because routing the
mended nets moved other hold paths by up to 2 ps. In R22 the ECO took out
448 delay cells at 348 ports and 84 of 107 such hold buffers, resized 2
cells and mended 10 hold ends.

Four-state check of the final netlist
=====================================

``make xprop-final`` runs the four-state reset check on the final netlist
(scan-inserted, after the hold ECO) with ``scan_en`` and ``test_mode`` at 0,
in CI and among the own checks. There each ``scan_out`` is driven by the
last data flop of its chain, which has no reset, so it is known only after
a shift and is left out of the check. Without that exclusion the check
failed on the final netlist of R19 (770 unknown samples, all on
``scan_out``). The taps and fill of a layout netlist get the kit's empty
cell models.

Figures
=======

The figures of R19 and R22 are the project's own checks on extracted
wires (``make route-check``, ``clock-report``, ``check-vt``,
``check-floorplan``, ``check-columns``, ``scan-shift``, ``equiv``,
``xprop``, ``xprop-final``). They are listed below.

==============================================  ================  ================
Figure                                          R19 (6b63e3b)     R22
==============================================  ================  ================
synthesized cells                               116,443           116,418
placed cells (taps, fill and SRAMs aside)       132,494           131,262
worst setup slack at SS                         +2.1 ps           +12.8 ps
worst hold slack at FF                          +5.9 ps           +8.4 ps
clk_core insertion and skew at SS               359.5, 38.3 ps    366.9, 40.1 ps
SLVT share                                      3.6%              4.7%
utilization at the floorplan                    62.72%            62.81%
router violations                               0                 0
scan chains and flops                           25, 29,662        25, 29,716
column flops from their sites                   0.000 um          0.000 um
equivalence to the RTL, scan held off           proved            proved
four-state check, final netlist                 not run           pass
==============================================  ================  ================

R22's worst setup path runs from ``desc_valid`` to
``u_cb_writer.desc_bits[32]`` and its worst hold path from the context
register file of lane 2 to ``u_snap_mgr.ld_data[120]``. The 54 more scan
flops are the writer's shape registers. A whole sign-off run of R22 had not
been made when this record was written.

=====================================================
R23  Whole sign-off run of R22, two misses
=====================================================

R23 is the first whole sign-off run of the layout of R22, from a clean
clone of commit 304d7a1 with its own build folder. ``make signoff
SIGNOFF_FLAGS="--record --release"`` built everything and ran the
project's own checks, but its sign-off run stopped at once, since the
command writes the record only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The run was then started alone, ``signoff run signoff/blackcap_re.toml
-j 8 --record``, on the same build. The final DEF and the committed text
views of that build equal the ones of R22 byte for byte. It failed on two
items::

    FAIL  electrical   11 of 13 items passed, 1930 s
            fail slew/func/SS: 26 pins over; worst rebuffer1458/A 0.3507 ns (at most 0.32)
    FAIL  slack        43 of 45 items passed, 1956 s
            fail hold/func/FF: -0.000776 ns (at least 0), lvl_tag[10] to u_cb_writer.beat[138]$_DFFE_PP_/D;
            1 of 61098 endpoints miss, by 0.000776 ns in all

The 26 pins are on the ``scan_en`` tree. The func constraints hold
``scan_en`` at 0 and the shift constraints at 1, so the timer of the flow
gives the tree no slew, and no repair after the stitch stage sees it,
while sign-off's slew check times the tree as a net that switches. With
the case lifted the project's timer found 32 pins over 0.32 ns on the
same database. The hold ECO now lifts the case for one slew repair on the
extracted wires; on the new layout the same count is 0.

The hold miss is at an input register of the writer. The project's timer
gave the path +9.8 ps on the same database: sign-off clocks
``u_cb_writer.beat[138]`` 6.8 ps later (243.9 ps against 237.1 ps at FF)
and counts the input from a register 2.5 ps earlier. The ECO had taken the
port's delay cells out down to 14 ps of hold by its own timing. It now
keeps 25 ps. The next sign-off hold figures at the writer's inputs were
+1.0 ps (``lvl_data[52]``) and +3.6 ps (``lvl_tag[11]``), all from ports
whose cells the ECO had thinned.

The run was stopped after 87 minutes, once the two misses were mended in
a new layout, so that the whole run of that layout could start; routing,
sdc, clocks, record and goals had not reported by then, and the run wrote
no ``runs/signoff.csv``. The checks that reported passed: lock, rebuilt (9 of 9), size,
structure, design, bench, placement, crossings, equiv, coverage, lvs,
grid, rtl, parasitics, corners, gatesim, power, macros, drc, ir and
mutants. Coverage left out three points of ``snap_mgr``: the exclusion's
text, ``default: begin``, also matches two other case arms of the module,
which the runs do reach, so they are left out without need. The mutant
draw moved with the edited scan package. Mutant 9 (``ahb_hrdata``) is now
caught by the snapshots run, mutant 19 (the reset of ``flops_slot_q``)
was proved equivalent, and two survive: 101, as before, and 14, a bit of
the ``triangle`` term in the index of the group below in lane 1's
combiner. Read through ``diag_index``, the corner term with that bit
stuck changes only the index below group 0, whose coded flag is inferred
and never read; no proof of that was run. A bench case with coded-group
maps of strips one group wide was added after it; it does not catch the
survivor.

=====================================================
R24  Whole sign-off run of the closure layout
=====================================================

R24 built commit ff26c2b (the ECO of edb326e and the bench case of
ff26c2b on top of R22's RTL) from a fresh clone with an empty build
folder: ``make gds views`` in 11 minutes, then ``make own-checks``, which
all passed, and ``signoff run signoff/blackcap_re.toml -j 8 --record --out
build/signoff/full``, which took 109 minutes. Its final DEF and its
text views equal those of the working build byte for byte. The hold ECO
took out 118 delay cells at 115 input ports and 60 of 130 hold buffers on
paths near the setup limit, repaired the slew of one joined net and of six
nets of the ``scan_en`` tree (10 buffers), and mended 10 hold ends.

::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 2444 s
    PASS  slack        45 of 45 items passed, 2490 s
    PASS  ir           2 of 2 items passed, 2790 s
    PASS  drc          3 of 3 items passed, 3166 s
    PASS  mutants      2 of 2 items passed, 3272 s
    PASS  routing      6 of 6 items passed, 6485 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blackcap_re: 29 passed; not applicable: frozen, antenna, levels, faults, record

The before-and-after table below compares R24 with R20, the whole run of
R19's layout whose margins the closure was to keep.

====================================  ==========================  ==========================
Figure (sign-off unless marked)       R20 (6b63e3b)               R24 (ff26c2b)
====================================  ==========================  ==========================
setup slack, func SS, TT, FF          +10.9, +113.2, +160.0 ps    +24.2, +109.7, +152.3 ps
setup slack, shift SS, TT, FF         +318.7, +456.3, +529.0 ps   +339.6, +469.8, +539.0 ps
hold slack, SS, TT, FF, both modes    +18.5, +13.7, +6.2 ps       +18.4, +13.4, +6.5 ps
own timing, setup SS and hold FF      +2.1, +5.9 ps (R19)         +15.0, +8.5 ps
clk_core mean arrival SS, skew        322.4, 39.4 ps              325.0, 38.0 ps
clock slew at TT                      29.0 ps                     32.6 ps
port skew                             20.0 ps                     14.2 ps
IR drop VDD, VSS                      1.51%, 1.62%                1.50%, 1.50%
power on the workload                 113.8 mW                    113.4 mW
synthesized, placed cells             116,433, 132,494            116,408, 131,627
wire length                           1,196,513 um                1,202,407 um
mutants caught, all and control       29/30, 19/20                29/30, 19/20
coverage, lines and branches          100%, 100%                  100%, 100%
====================================  ==========================  ==========================

Setup at SS in func gained 13.3 ps; its worst path now runs from
``snap_first`` into the snapshot manager's queue. Hold at FF is 0.3 ps
above R20's; its worst path enters at ``snap_data[22]`` and ends in the
snapshot manager's queue. The margins of R20 are therefore kept, hold
with little to spare.

Not run or not judged in R24: the release bars (``--release``), antenna
(the kit has no antenna rules), frozen and levels (no frozen design and no
hardened blocks), faults (none configured), DRC on 396 of the die's 496
windows, and proofs for the two surviving mutants.
