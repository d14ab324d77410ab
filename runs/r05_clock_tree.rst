..
   ----------------------------------------------------------------------
   r05_clock_tree.rst   First scan stitch and clock tree
   ----------------------------------------------------------------------

================================
R10  First scan stitch and tree
================================

R10 takes the placement of R07 (netlist of d3abcff) through the new stages
7_stitch and 8_cts of 0d837a4 (4 threads): ``make -f flow/layout.mk 8_cts``
and ``clock-report``. The scan ports' budgets in the func mode were still
the tester's 1 ns in this run.

+----------------------------------------------+---------------------------+
| Figure                                       | R10                       |
+==============================================+===========================+
| chains                                       | 24 x 1,230 or 1,231 in    |
|                                              | clk_core, 1 x 135 in      |
|                                              | clk_fab                   |
+----------------------------------------------+---------------------------+
| scan_en tree                                 | 1,447 buffers, 25 levels  |
+----------------------------------------------+---------------------------+
| clk_core insertion delay, SS, placement RC   | 480.8 ps (limit 380)      |
+----------------------------------------------+---------------------------+
| clk_core skew, same                          | 53.2 ps (limit 60)        |
+----------------------------------------------+---------------------------+
| clock buffers                                | 1,625                     |
+----------------------------------------------+---------------------------+
| setup WNS at SS after repair                 | -509.3 ps, all on scan    |
|                                              | ports; +7.9 ps without    |
+----------------------------------------------+---------------------------+
| hold WNS at FF, not repaired                 | -48.3 ps, TNS -28,272 ps  |
+----------------------------------------------+---------------------------+
| column flops beyond 1 um                     | 0                         |
+----------------------------------------------+---------------------------+

The setup miss came from the func constraints, which held ``scan_in`` and
``scan_out`` to the tester's 1 ns against the 709 ps core clock; commit
15f4654 gives them the streams' 320 ps in the func mode and keeps the
tester's budget for the shift mode. Without those ports setup is met
(+7.9 ps).

Insertion misses by 101 ps. The trunk (three BUFx24 cells placed by
script from the south-west pin toward the lanes, double width and spacing
on M6 and M7) takes 165 to 185 ps, and the rest is a root buffer, the lane
pipeline gate and five levels behind it, because each lane's pipeline
gate drives about 2,235 flops. Copies of the pipeline gate near their
sinks gave 490 ps with 128 ps of skew and were dropped. A second tap or an
H-tree from the tap, or the lane gate split by region in the RTL, is the
next step. The floorplan check's chain test expects each SI pin directly
on the previous flop's QN and must learn to follow repair buffers before
it can judge a stitched layout. Not run: hold repair, routing, extraction,
a shift simulation and equivalence.
