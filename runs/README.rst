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

Synthesis WNS is the synthesis tool's estimate with wires. Placement WNS is
after placement repair with ideal clocks; 0 means met (worst slack +16 ps in
R02, +18 ps in R04, +20 ps in R05 and +13 ps in R07). Overflow is the share of the die whose global-route
demand exceeds the detailed router's capacity, from the congestion estimate
run after placement. R10's setup miss lies entirely on the scan ports'
func-mode budgets, since changed; its hold figure is at FF before repair.
"(tree)" marks a run of a working tree between commits,
kept because it decided something; its figures are not reproducible from a
commit.
