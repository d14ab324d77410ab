..
   ----------------------------------------------------------------------
   README.rst   Run table of blackcap_re
   ----------------------------------------------------------------------

==================
Blackcap-RE Runs
==================

Every run that decided something has a row below and a short record in
this folder. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the specification's uncertainty, in ps. Area is the standard-cell area
without fill, in um2.

+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| Run  | Commit     | Stage     | WNS  | TNS  | Hold | Overflow | DRC  | Area   | Record                        |
+======+============+===========+======+======+======+==========+======+========+===============================+
| R01  | (tree)     | synthesis | -376 |      |      |          |      | 28316  | r01_trial_synthesis.rst       |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R02  | (tree)     | placement | 0    | 0    |      | 32%      |      | 32495  | r02_first_placement.rst       |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R03  | 4d3f4ff    | synthesis | -87  |      |      |          |      | 26225  | r01_trial_synthesis.rst       |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R04  | 4d3f4ff    | placement | 0    | 0    |      | 32%      |      | 29546  | r02_first_placement.rst       |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R05  | (tree)     | placement | 0    | 0    |      | 11.3%    |      |        | r03_column_loop.rst           |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R06  | d3abcff    | synthesis | -103 |      |      |          |      | 26121  | r03_column_loop.rst           |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R07  | d3abcff    | placement | 0    | 0    |      | 15.7%    |      | 29234  | r03_column_loop.rst           |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R08  | 9ff69a0    | bench     |      |      |      |          |      |        | r04_bench_mutants.rst         |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R09  | 755efd9    | bench     |      |      |      |          |      |        | r04_bench_mutants.rst         |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R10  | 0d837a4    | clock tree| -509 |-22180| -48  |          |      |        | r05_clock_tree.rst            |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R11  | 0d9c6fa    | placement | 0    | 0    |      | 2.0%     |      | 29176  | r06_routing.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R12  | (tree)     | routing   |      |      | -35  |          | 5    |        | r06_routing.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R13  | (tree)     | ECO       | 0    | 0    | -0.5 |          | 0    |        | r06_routing.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R14  | (tree)     | sign-off  |      |      |      |          |      |        | r06_routing.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R15  | 39e07f0    | ECO       | 0    | 0    | -0.2 | 3.5%     | 0    |        | r06_routing.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R16  | 39e07f0    | sign-off  |      |      |      |          |      |        | r07_signoff.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R17  | 3ea8bb8    | sign-off  | 0    | 0    | -67  |          | 0    |        | r07_signoff.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R18  | 8f54c8a    | ECO       | 0    | 0    | -0.6 |          | 0    |        | r07_signoff.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R19  | 6b63e3b    | ECO       | 0    | 0    | +5.9 | 2,706 tr | 0    | 30057  | r08_extraction.rst            |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R20  | 6b63e3b    | sign-off  | +10.9| 0    | +6.2 |          | 0    | 21166  | r08_extraction.rst            |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R21  | 0a70409    | sign-off  | +10.9| 0    | +6.2 |          | 0    | 21166  | r09_signoff_pass.rst          |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R22  | 304d7a1    | ECO       | +12.8| 0    | +8.4 | 3,654 tr | 0    | 30029  | r10_closure.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R23  | 304d7a1    | sign-off  |      |      | -0.8 |          |      |        | r10_closure.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R24  | ff26c2b    | sign-off  | +24.2| 0    | +6.5 | 3,654 tr | 0    | 21128  | r10_closure.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R25  | 430c512    | sign-off  | +24.2| 0    | +6.5 | 3,654 tr | 0    | 21128  | r11_release.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R26  | 430c512    | release   | +24.2| 0    | +6.5 | 3,654 tr | 0    | 21128  | r11_release.rst               |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R27  | (tree)     | ECO       | +0.8 |      | +8.5 |          | 0    |        | r12_eco.rst                   |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R28  | 4f29435    | ECO       | +0.8 | 0    | +8.5 |          | 0    |        | r12_eco.rst                   |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R29  | 4f29435    | slack     | +7.8 | 0    | +6.5 |          |      |        | r12_eco.rst                   |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R30  | 60e0a8d    | logic     |      |      |      |          |      |        | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R31  | 6681a86    | sign-off  |      |      |      |          |      | 21260  | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R32  | cbb99a5    | sign-off  | +8.0 | 0    | +5.7 |          | 0    | 21260  | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R33  | 4af296b    | release   | +8.0 | 0    | +5.7 |          | 0    | 21260  | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R34  | cbb99a5    | DRC       |      |      |      |          |      |        | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R35  | 4af296b    | slack     | +24.2| 0    | +6.5 |          |      |        | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R36  | 72b1a8e    | clock     |      |      |      |          |      |        | r13_release11.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R37  | b0acf4a    | metal ECO | +2.8 | 0    | +8.5 |          | 0    | 21260  | r14_release12.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R38  | b0acf4a    | sign-off  | +19.4| 0    | +5.5 |          |      |        | r14_release12.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R39  | b0acf4a    | DRC       |      |      |      |          | 0    |        | r14_release12.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+
| R40  | 76230b0    | sign-off  | +19.4| 0    | +5.5 |          | 0    | 21260  | r14_release12.rst             |
+------+------------+-----------+------+------+------+----------+------+--------+-------------------------------+

Synthesis WNS is the synthesis tool's estimate with wires. Placement WNS is
after placement repair with ideal clocks; 0 means met (worst slack +16 ps in
R02, +18 ps in R04, +20 ps in R05 and +13 ps in R07). Overflow is the share of the die whose global-route
demand exceeds the detailed router's capacity, from the congestion estimate
run after placement. R10's setup miss lies entirely on the scan ports'
func-mode budgets, since changed; its hold figure is at FF before repair.
From R12 on, slack and hold are on routed layouts: the sign-off
command's extraction for R17, R20, R21, R23 to R26 and R29 to R35, the
project's own for R19, R22, R27 and R28. R29's figures and the project's
own figures of R27 and R28 were timed with the 191 nets of the ECO's new
flops unannotated (record of R31); R32 is the first run of the ECO layout
with every net annotated. R35 is release 1.0's layout. R17's hold
figure is the reset pins' removal in the shift mode (func hold at FF is
+5.1 ps). The project's own figures for R12 to R15 and R18 were timed
without the extracted wires, which reach the timer only through a SPEF
that the scripts then did not read back (record of R19 and R20); they are
kept as they were found. R19's and R22's overflow is in tracks after global
routing, before repair. DRC counts the router's violations.
"(tree)" marks a run of a working tree between commits,
kept because it decided something; its figures are not reproducible from a
commit.

``signoff.csv`` in this folder is generated: the sign-off command wrote
release 1.0's rows in run R24 and the ECO configuration's rows in run R32
(``--record``), and its record check compares later runs of each
configuration with its own rows.

RTL freeze
==========

The RTL was frozen with LANES = 4 as it stood since commit e970a0e, at
117,422 synthesized cells (29,666 registers, 26,121 um2; runs R06 and
R15). The outline that 63% utilization gives with that netlist is a die of
308.34 um by 154.17 um (47,537 um2) with a core of 304.02 um by 149.85 um
in 555 rows, and the floorplan holds it from then on (FROZEN_CORE_ROWS in
the flow settings). The one change after freeze, the reset synchronizer's
bypass as an instantiated cell in commit 8f54c8a, answers the crossing
check of run R17 and leaves 116,559 cells at 62.72% in the same outline
(run R18). The transition limit of commit 6b63e3b is a constraint, not an
RTL change, and gives 116,443 cells (R19). The assertion of commit 0a70409
in the template unit, called for by the surviving mutant 101 of R20,
leaves the synthesized netlist byte for byte the same (R21). The changes
of R22 answer a review of the landed work and the timing report of R19, as
its record says, and give 116,418 cells at 62.81% in the same outline.
Release 1.0 (commit 430c512) writes the snapshot manager's unused phase arm
on one line, so that its coverage exclusion matches it alone, and leaves
the synthesized netlist byte for byte the same (R25).
