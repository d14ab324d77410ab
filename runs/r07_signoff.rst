..
   ----------------------------------------------------------------------
   r07_signoff.rst   The first whole sign-off runs and what they called for
   ----------------------------------------------------------------------

==================================================
R16 to R18  Whole sign-off runs, reset bypass fix
==================================================

R16 was the first whole sign-off run, ``signoff run signoff/blackcap_re.toml
-j 2 --record``, on the routed layout of run R15 (commit 39e07f0). It was
stopped after 85 minutes: the DRC check runs the flow's KLayout deck on 100
windows of 10 um (a fifth of the die's 496), each 5 to 15 minutes long on
one job, so two jobs would have taken about eight hours. Its finished
checks failed on the structure (35 unread inputs not listed) and on 77
unlisted crossings of the AHB bridge. Both are configuration: the unread
inputs (burst, protection, lock, ``ahb_htrans[0]``, bit 7 of each INIT
byte, the reserved descriptor bits) and the bridge's synchronizers and
qualified data are now listed with their reasons (commits a88c079 and
3ea8bb8).

R17 is the whole run of the same layout at commit 3ea8bb8 with eight jobs,
``signoff run signoff/blackcap_re.toml -j 8 --record --out
build/signoff/full``. Its rtl check, which compares the final netlist
with the RTL by proof and random simulation, was still running after two
hours when this record was written, so the run has given no verdict and
written no ``signoff.csv``. The equiv check (final against synthesized
netlist) passed, and the project's own equivalence step proved the routed
netlist equal to the RTL with scan held off. Of its other groups,
design, bench, coverage, mutants, gatesim, size, structure, equiv,
placement, macros, grid, routing, power, ir (1.63% on VDD and 1.94% on VSS
at TT), drc (100 of 496 windows), lvs, parasitics, corners, clocks,
constrained and exceptions pass; crossings, electrical, slack and sdc
fail:

::

    FAIL  crossings    5 of 7 items passed, 526 s
            fail reset/rst_core_n: rst_core_n to g_lane[0].u_lane.complete_q[0]:
            stage 1 of 2 (g_lane[0].u_lane.complete_q[0]) must feed one
            flip-flop of its own clock and nothing else, ...
    FAIL  electrical   7 of 13 items passed, 2306 s
            fail slew/func/SS: 3 pins over; worst eco_hold_cell22840/A
            0.3666 ns (at most 0.32), eco_hold_cell22591/A 0.3595 ns
    FAIL  slack        42 of 45 items passed, 2340 s
            fail removal/shift/SS: -0.066611 ns (at least 0), rst_core_n to
            u_core_reset.stage[0]$_DFF_PN1_/SETN; 4 of 4 endpoints miss
            fail removal/shift/TT: -0.052705 ns ...
            fail removal/shift/FF: -0.047087 ns ...
    FAIL  sdc          19 of 21 items passed, 5821 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21
            more: no [[timing.port]] gives input_ns (the SDC has [0, 0.32] ns
            against the mean clock arrival at SS); ...
    PASS  drc          3 of 3 items passed, 3718 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others

Four causes stand behind these misses.

* **Reset bypass.** In test mode the reset pin drives the reset in place
  of the synchronizer. Synthesis built that multiplexer as one OA222 cell,
  ``(!test_mode | rst_n) & (test_mode | stage) & (rst_n | stage)``, whose
  consensus term keeps a path from the pin to every register with a
  synchronous reset even with ``test_mode`` at 0. The crossing check
  therefore saw the raw reset reach 2,424 registers directly. The bypass
  is now one instantiated AO22 cell in ``reset_sync``, as the report line
  above calls for. An entry that listed the clock gates,
  SRAMs and ready outputs as other ends of the reset was added in 3ea8bb8
  on the wrong premise (those ends, too, were reached only through that
  term) and is taken out again.
* **Reset removal in the shift mode.** The func constraints treat the
  reset pins as asynchronous and drop their removal check, so the flow's
  hold repair never saw it. In the shift mode the tester's budget times
  the pins against clk_core with a minimum delay of 0, and the removal at
  the four synchronizer stages missed by 47 to 67 ps. The hold ECO now puts
  five delay cells in front of each stage's set pin (``ECO_RESET_CELLS``).
* **Scan port budgets in the func mode.** The constraints give the scan
  ports the streams' budgets in the func mode, but the limits state scan
  budgets for the shift mode only, so the sdc check found no entry for
  them. The configuration now states them (0.32 ns, which the clk_fab
  chain's 1.1 ns also meets).
* **Slew at three delay cells.** The hold ECO put delay cells at the far
  end of the level SRAMs' shared write-data nets, whose slew there is
  0.37 ns, over the cells' 0.32 ns limit (the SRAMs' own pins allow it).
  Buffering those nets after the insertion (``repair_design`` in the ECO)
  cleared the slew but moved hold at the SRAM pins to -13.6 ps, so it was
  not kept. A design-wide transition limit in the SDC, which would keep
  those nets within the cells' limit from global routing on, is the next
  step.

R18 is the layout of the fixed RTL (one AO22 cell for each reset bypass,
116,559 synthesized cells instead of 117,422) with the frozen outline and
the reset delay cells, built from a clean clone of the candidate commit
with ``make final`` and the project's own checks:

+--------------------------------------------+---------------+---------------+
| Figure, project's own checks               | R15           | R18           |
+============================================+===============+===============+
| synthesized cells                          | 117,422       | 116,559       |
+--------------------------------------------+---------------+---------------+
| utilization at the frozen outline          | 62.86%        | 62.72%        |
+--------------------------------------------+---------------+---------------+
| router violations                          | 0             | 0             |
+--------------------------------------------+---------------+---------------+
| setup at SS, extracted routes              | +45.8 ps      | +25.4 ps      |
+--------------------------------------------+---------------+---------------+
| hold at FF, extracted routes               | -0.2 ps       | -0.6 ps       |
+--------------------------------------------+---------------+---------------+
| clk_core insertion, skew                   | 259.3, 52.3 ps| 245.0, 54.8 ps|
+--------------------------------------------+---------------+---------------+
| SLVT share                                 | 6.4%          | 9.8%          |
+--------------------------------------------+---------------+---------------+
| scan chains shifting, equivalence          | 25, proved    | 25, proved    |
+--------------------------------------------+---------------+---------------+

R18's RTL passes the bench, coverage and mutants (``--only
design,bench,coverage,mutants``: nine runs pass, 100% of lines and
branches, 28 of 30 and 19 of 20 mutants caught) and its reset synchronizer
unit bench. On R18's layout the sign-off command ran ``--only
crossings,slack,electrical,structure -j 4`` (``build/signoff/r18`` of the
candidate's clone): structure and crossings passed (6 of 6 items), and the
run was stopped in its timing sessions to leave memory to R17, so the
removal, slew and sdc results of R18 are not known from a run. A clean
clone of the candidate ran ``.ci/run`` with an empty HOME in 39 minutes and
passed, and its final DEF is identical to R18's.

Correction (runs R19 and R20)
=============================

The R15 and R18 rows marked "extracted routes" and the clock figures in
the table above were timed without the extracted wires; with them, R18
had setup +18.4 ps and hold +6.7 ps. The record "R19 and R20  Extracted
wires in the own checks, slew limit, sign-off" gives the cause and the fix.
