..
   ----------------------------------------------------------------------
   r11_release.rst   Release 1.0 of blackcap_re
   ----------------------------------------------------------------------

=====================================================
R25  make signoff of the release commit
=====================================================

Release 1.0 is commit 430c512. It differs from R24's commit ff26c2b in
two changes, neither of which moves the netlist:

- The snapshot manager's unused phase arm is written on one line, and its
  coverage exclusion matches that line alone. The old text,
  ``default: begin``, also matched the default arms of the bind decode and
  the issue decode, which R24's coverage data shows covered (761 and
  53,262 hits), so three points were left out where one was meant. The
  synthesized netlist is byte for byte R24's.
- ``make proof`` proves by k-induction (depth 4) that the csbf engine of
  ``lane_comb`` never reaches coefficient group 0, for every header with
  CUs of 4 to 32 a side and the last group inside its strip's grid. This
  is the premise under which surviving mutant 14 is equivalent. The
  mutant forces bit 1 of the ``triangle`` table in the corner term of
  lane 1's ``below_index_q``, which changes only the index below grid
  position (0, 0), and that index is read only for a csbf bin of group 0.
  Without the header assumptions the proof fails (a 1 x 4 grid whose last
  group is 6), and it fails on a copy of ``lane_comb`` whose engine also
  starts on strips of one group. It runs in ``make test`` and in the own
  checks.

R25 cloned commit 430c512 into an empty folder with an empty build folder
and ran ``make signoff``: the flow to GDS and the hand-off views, then
``signoff run signoff/blackcap_re.toml -j 8 --out build/signoff/full``,
then the project's own checks, 106 minutes in all (sign-off 94 minutes).
Its final DEF equals R24's byte for byte, and so do the sign-off figures.
The record check compared them with ``runs/signoff.csv``, which R24
wrote.

::

    PASS  coverage     6 of 6 items passed, 758 s
            note: 1 of 976 points left out, in snap_mgr: phase is reset and is only ever given its seven named codes, so the eighth code never occurs
    PASS  slack        45 of 45 items passed, 1915 s
    PASS  mutants      2 of 2 items passed, 2882 s
    PASS  routing      6 of 6 items passed, 5654 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS blackcap_re: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks all passed: the proof, the four-state reset check on both
netlists, the scan shift through 25 chains of 29,716 flops, equivalence
of the final netlist with scan held off, the floorplan and column checks
(14,188 flops at 0.000 um), the route check (setup +15.0 ps, hold
+8.5 ps), the clock report (insertion 366.9 ps, skew 40.1 ps at SS) and
the SLVT share (4.6% of 131,627 cells).

=====================================================
R26  Release run of commit 430c512
=====================================================

R26 ran ``signoff run signoff/blackcap_re.toml -j 8 --release --out
build/signoff/release`` on R25's build, right after ``make signoff``
ended, and took 91 minutes. Under the release bars nothing may stand
open, and ``signoff/pending`` is empty. The report's ``release`` field is
true and no check is left unrun. Every figure equals R25's and R24's,
and the record check compared them with ``runs/signoff.csv``.

::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  bench        13 of 13 items passed, 160 s
    PASS  coverage     6 of 6 items passed, 814 s
    PASS  slack        45 of 45 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 3157 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3259 s
    PASS  routing      6 of 6 items passed, 5389 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS blackcap_re: 30 passed; not applicable: frozen, antenna, levels, faults

The figures of release 1.0 are listed below, from R26's report.

====================================  ==========================================
Figure (sign-off)                     R26 (430c512)
====================================  ==========================================
setup slack, func SS, TT, FF          +24.2, +109.7, +152.3 ps
setup slack, shift SS, TT, FF         +339.6, +469.8, +539.0 ps
hold slack, SS, TT, FF, both modes    +18.4, +13.4, +6.5 ps
clk_core mean arrival SS, TT, FF      325.0, 255.8, 219.8 ps
port skew, func SS                    11.8 ps of 35.5 ps
clock slew at TT                      32.6 ps
IR drop VDD, VSS                      1.50%, 1.50%
power on the workload                 113.4 mW
synthesized, placed cells             116,408, 131,627
cell area, wire length                21,128 um2, 1,202,407 um
mutants caught, all and control       29/30, 19/20
coverage, lines and branches          100% (1,772), 100% (725)
====================================  ==========================================

Not run or not judged in R25 and R26: antenna (the kit has no antenna
rules), frozen and levels (no frozen design and no hardened blocks),
faults (none configured), and DRC on 396 of the die's 496 windows. The
own checks ran in R25 only, and the clock report at TT and FF was not run
again (R24's figures stand, on a byte-identical DEF). Surviving mutants 14
and 101 stay: 14 has the proof of its premise in ``lane_comb`` above,
and the argument that the context and cost units read a bin index only
with its enable rests on reading the RTL; 101 has its premise asserted in
every bench run.
