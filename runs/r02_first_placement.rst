..
   ----------------------------------------------------------------------
   r02_first_placement.rst   First placements at full size
   ----------------------------------------------------------------------

======================================
R02 and R04  First placements at size
======================================

Both runs take the flat netlist through the flow's floorplan, scan swap,
pins, power grid, context columns and timing-driven placement with repair
(``make place``, 8 threads for R04, 4 for R02). Timing is at the slow
corner with 5% OCV, the specification's uncertainty, scan flops and clock
gates, and ideal clocks.

+-------------------------------+--------------------+--------------------+
| Figure                        | R02 (tree)         | R04 (4d3f4ff)      |
+===============================+====================+====================+
| die, um                       | 322.92 x 161.46    | 308.88 x 154.44    |
+-------------------------------+--------------------+--------------------+
| utilization at floorplan      | 62.81%             | 62.88%             |
+-------------------------------+--------------------+--------------------+
| utilization after repair      | 65%                | 65%                |
+-------------------------------+--------------------+--------------------+
| placed cells (no taps)        | 145,035            | 134,019            |
+-------------------------------+--------------------+--------------------+
| worst setup slack, SS         | +16.5 ps           | +18.2 ps           |
+-------------------------------+--------------------+--------------------+
| TNS                           | 0                  | 0                  |
+-------------------------------+--------------------+--------------------+
| RVT / LVT / SLVT              | 73.1 / 20.9 / 6.0% | 83.1 / 12.6 / 4.3% |
+-------------------------------+--------------------+--------------------+
| die over routing capacity     | congested          | 32%, peak 227%     |
+-------------------------------+--------------------+--------------------+

The placed timing meets the placement bound of -35 ps with margin. The
worst R04 path runs from the writer's group shape register to its scan
index register (``u_cb_writer.scan_index[15]``), 17 cells at 646 ps of
arrival against 663 ps required.

The global route after placement does not fit: "32% of the die asks for
more than detailed routing can fill, up to 227% near (210.9, 115.1) um",
with 36,341 gcell edges short of free tracks. The hot spot lies over the
context columns in the middle of the lanes. Four nets with 2,236 terminals
each and the unbuffered clock (7,261 terminals) also stand out. Detailed
routing is not started until the overflow is near zero; the next step
reworks the column block, the padding and the routability settings of the
placement.

On R04 the floorplan check passes (outline 308.880 x 154.440 um, ratio
2.0000, 62.88% at floorplan, pins west 213, east 66, north 259, south 150,
all ten SRAMs at R0 or MY, signal layers M2 to M7), and the displacement
report finds all 14,024 scripted context-state and accumulator flops on
their sites (worst 0.000 um). Scan chains are not stitched yet, so the
check notes them as unchecked. Not run here: clock tree, hold, routing and
IR drop.
