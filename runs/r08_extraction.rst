..
   ----------------------------------------------------------------------
   r08_extraction.rst   Own checks on the extracted wires, slew limit, R20
   ----------------------------------------------------------------------

=====================================================================
R19 and R20  Extracted wires in the own checks, slew limit, sign-off
=====================================================================

Own checks without wires
========================

Timing the routed layout of R18 once more, for the slew misses of R17,
showed that the project's own timing of routed layouts had seen no wire:
the router's extraction reaches the timer only once it is written out as
a SPEF and read back (tools/, section "Extraction and the timer"), and
the hold ECO, the route check and the clock report of runs R12 to R18 had
only extracted. Their figures marked "extracted routes" in the records of
R12 to R18 are therefore figures without wires, and the delay cells that
the hold ECO of R13 to R18 inserted (1,203 to 1,370) answered misses that
the extracted wires do not have. The sign-off figures of R17 are not
affected, since the sign-off command extracts and reads each corner
itself.

The flow's setup now has one step for every routed timing: extract, write
the SPEF, read it for each corner (slow and fast), and ask the timer for
the wire capacitance of the longest routed net among the first thousand.
It stops when the timer reads none, as it did when the read-back was left
out on R18's database (net ``_000108_``, 78.2 um of wire). With the read
back, R18's routed layout had setup +18.4 ps at SS, hold +6.7 ps at FF,
and the three slew misses that sign-off had found on R15 (0.336 to
0.352 ns at the level SRAMs' write data).

Slew limit
==========

The level SRAMs' write data fans out from one inverter to six SRAMs over
about 100 um of the die. The SRAM pins allow far slower edges than the
cells, so repair left those nets at up to 0.37 ns, and a delay cell that
the hold ECO put at a far end broke the cells' 0.32 ns limit (the
electrical check of R17). Both constraint files now set the cells' limit
of 320 ps for the whole design, and repair after placement and after
global routing keeps 15% of each slew limit in hand (``SLEW_MARGIN``).

R19
===

R19 is commit 6b63e3b built from synthesis to GDS (``make gds``, 8
threads, 7 minutes) with the project's own checks (``make own-checks``).
The transition limit reaches synthesis too, which now gives 116,443 cells
(116,559 in R18).

+--------------------------------------------+---------------+---------------+
| Figure                                     | R18           | R19           |
+============================================+===============+===============+
| synthesized cells                          | 116,559       | 116,443       |
+--------------------------------------------+---------------+---------------+
| setup at SS after placement repair         |               | +14.1 ps      |
+--------------------------------------------+---------------+---------------+
| clk_core insertion, skew at the tree,      |               | 419.7, 28.9 ps|
| estimate                                   |               |               |
+--------------------------------------------+---------------+---------------+
| overflow after global route, tracks        |               | 2,706         |
+--------------------------------------------+---------------+---------------+
| setup, hold after global-route repair,     |               | +1.8, +10.0 ps|
| estimate                                   |               |               |
+--------------------------------------------+---------------+---------------+
| router violations                          | 0             | 0             |
+--------------------------------------------+---------------+---------------+
| ends under 5 ps of hold before the ECO,    | (no wires)    | 0, 0          |
| hold delay cells                           |               |               |
+--------------------------------------------+---------------+---------------+
| setup at SS, extracted wires               | +18.4 ps      | +2.1 ps       |
+--------------------------------------------+---------------+---------------+
| hold at FF, extracted wires                | +6.7 ps       | +5.9 ps       |
+--------------------------------------------+---------------+---------------+
| clk_core insertion, skew, extracted wires  |               | 359.5, 38.3 ps|
+--------------------------------------------+---------------+---------------+
| SLVT share                                 | 9.8%          | 3.6%          |
+--------------------------------------------+---------------+---------------+

R18's column gives its figures timed again with the read-back; the
insertion and skew of R18 were not measured so. On R19's extracted wires
no end misses hold by the ECO's 5 ps margin, so the ECO inserts no hold
cell and only the 20 delay cells in front of the reset synchronizers. The
estimate at the tree, which prices every clock wire as M5, is 60 ps above
the routed tree's insertion (the 170 ps stated for R15 compared it with a
figure without wires). Setup at SS on the extracted wires is down to
+2.1 ps. Its worst path runs inside the coefficient-buffer writer
(``group_log2_cols`` to ``scan_index``), and the next ones come from the
level stream's input ports (``lvl_valid``, ``lvl_data``, 320 ps budget)
into the writer's beat register, at +4.7 to +9.4 ps; in R18 the worst
were the lanes' result registers and the context columns' counters.

The other own checks pass on R19: 25 scan chains of 29,662 flops shift,
the floorplan check (ratio 2.0000, 62.72%, pins by edge, SRAMs at R0 or
MY, no signal above M7), the displacement report (worst 0.000 um), the
route check (every endpoint constrained, 135,676 nets routed, no router
violation, every supply pin connected), the four-state check of the
synthesized netlist, and the equivalence step (exit 0, scan held off).

On R19 the sign-off command ran ``--only slack,electrical,sdc -j 4``
(``build/signoff/r19_se``, stopped in the sdc check's audit sessions to
leave the machine to R20). Slack passed every item in both modes and at
every corner, shift-mode removal included, and electrical passed every
item; each failed only on its open item, which no longer had a miss:

::

    FAIL  electrical   13 of 14 items passed, 1614 s
            fail pending/slew/*: nothing fails under the pending row
            blackcap_re:electrical:slew/*: remove the row
    FAIL  slack        45 of 46 items passed, 1620 s
            fail pending/removal/shift/*: nothing fails under the pending row
            blackcap_re:slack:removal/shift/*: remove the row

Both rows and ``route_hold`` left the open items with commit 6b63e3b.

R20
===

R20 is the whole sign-off run of R19's layout at commit 6b63e3b,
``signoff run signoff/blackcap_re.toml -j 8 --record --out
build/signoff/full``, started with nothing else running on the machine.
It ended after 91 minutes with 27 checks passed and one failed, and wrote
``runs/signoff.csv``:

::

    FAIL  rtl          6 of 7 items passed, 1864 s
            fail pending/*: nothing fails under the pending row blackcap_re:rtl: remove the row
    PASS  electrical   13 of 13 items passed, 1992 s
    PASS  slack        45 of 45 items passed, 2015 s
    PASS  drc          3 of 3 items passed, 3024 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 3330 s
    PASS  sdc          21 of 21 items passed, 4721 s
    PASS  routing      6 of 6 items passed, 5441 s
    SIGNOFF FAIL blackcap_re (not signed off): 27 passed; failed: rtl; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check, which R17 had not finished in two hours, proved or
simulated every point of the final netlist against the RTL in 31 minutes
and failed only on its open item, which had nothing left under it. The
row leaves signoff/pending, which then holds only ``cell_count``. Every
other check passed: lock, size, design, structure, bench, coverage,
mutants, gatesim, equiv, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, parasitics, electrical, slack, corners, clocks,
constrained, exceptions, sdc and goals. The figures of the run:

+--------------------------------------------+----------------------------+
| Figure, R20                                | Value                      |
+============================================+============================+
| setup slack, func at SS, TT, FF            | +10.9, +113.2, +160.0 ps   |
+--------------------------------------------+----------------------------+
| setup slack, shift at SS, TT, FF           | +318.7, +456.3, +529.0 ps  |
+--------------------------------------------+----------------------------+
| hold slack at SS, TT, FF (both modes)      | +18.5, +13.7, +6.2 ps      |
+--------------------------------------------+----------------------------+
| clk_core mean arrival at SS, skew          | 322.4 ps, 39.4 ps          |
+--------------------------------------------+----------------------------+
| clock slew, port skew                      | 29.0 ps, 20.0 ps           |
+--------------------------------------------+----------------------------+
| IR drop, VDD and VSS at TT                 | 1.51%, 1.62%               |
+--------------------------------------------+----------------------------+
| power, workload at TT                      | 113.8 mW (SRAMs 54.5 mW)   |
+--------------------------------------------+----------------------------+
| synthesized cells, placed cells            | 116,433, 132,494           |
+--------------------------------------------+----------------------------+
| utilization of the core, placed            | 65.98%                     |
+--------------------------------------------+----------------------------+
| wire length, vias                          | 1,196,513 um, 1,555,616    |
+--------------------------------------------+----------------------------+
| router violations, DRC violations          | 0, 0 (100 of 496 windows)  |
+--------------------------------------------+----------------------------+
| lines, branches covered                    | 100%, 100%                 |
+--------------------------------------------+----------------------------+
| mutants caught, all and control            | 29 of 30, 19 of 20         |
+--------------------------------------------+----------------------------+

The sign-off command counts synthesized cells without the ten SRAMs
(116,433, against synthesis's own 116,443). Its setup slack at SS is
8.8 ps above the project's own +2.1 ps; both read the same extraction
rules, and the command times each corner in a session of its own.

Surviving mutants
=================

Two mutants survive in R20, as in R09. Mutant 9 (all) inverts bit 21 of
``ahb_hrdata`` in the cycles outside a read's data phase. The interface
defines no value there and the bus must not use it, so no test from the
specification can see it. Mutant 101 (control) lets ``bins_left`` of
lane 2's template unit load in cycles without a valid position. That
register is read only at a position that is not its strip's first, and
only through the previous cycle's load. The walk gives a strip's
positions back to back, and every strip starts with its last significant
position, which reloads the count from the strip size, so a load in a
cycle without a position is never read. This argument was worked through
the lane sequencer's walk by hand; no proof was run.

After run R20 an assertion in the template unit checks the premise
of that argument in every run of the bench: a valid position that is not
its strip's first follows a valid position. It is ignored by synthesis,
and the netlist synthesized with it is byte for byte the one of R19. On a
copy of the lane sequencer that drops every position 7 which does not
start a strip, the simulator stopped the shapes run on it (``lane_tpl: gap
inside a strip``) before the first wrong cost; on the RTL the shapes run
passes with it.
