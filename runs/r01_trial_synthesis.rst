..
   ----------------------------------------------------------------------
   r01_trial_synthesis.rst   First synthesis, cell count and LANES
   ----------------------------------------------------------------------

=====================================
R01 and R03  Trial synthesis and size
=====================================

The first synthesis of the complete RTL (R01, a working tree before the
lane and snapshot files were committed) gave 130,341 cells with 31,568
registers and 28,316 um2 of cell area at the slow corner, with the clock
missed by 376 ps by the synthesis estimate. The plan expected 84,000 cells
and about 24,000 flops. After the lane front end was cut and the context
file moved to a word shift chain, commit 4d3f4ff (R03) gives the figures
below, from ``make synth`` and ``make count`` (the count keeps the
hierarchy, so its total is a little above the flat netlist's).

+--------------------+--------+-------------+--------------+
| Unit               | Copies | Cells each  | Cells, all   |
+====================+========+=============+==============+
| lane_ctx           | 4      | 15,208      | 60,832       |
+--------------------+--------+-------------+--------------+
| lane_tpl           | 4      | 3,759       | 15,036       |
+--------------------+--------+-------------+--------------+
| lane_comb          | 4      | 3,139       | 12,556       |
+--------------------+--------+-------------+--------------+
| lane (control)     | 4      | 2,532       | 10,128       |
+--------------------+--------+-------------+--------------+
| lane_cost          | 4      | 1,940       | 7,760        |
+--------------------+--------+-------------+--------------+
| lane_seq           | 4      | 1,152       | 4,608        |
+--------------------+--------+-------------+--------------+
| clock gates        | 584    | 1           | 584          |
+--------------------+--------+-------------+--------------+
| cb_writer          | 1      | 6,333       | 6,333        |
+--------------------+--------+-------------+--------------+
| snap_mgr           | 1      | 5,240       | 5,240        |
+--------------------+--------+-------------+--------------+
| reg_bank           | 1      | 4,069       | 4,069        |
+--------------------+--------+-------------+--------------+
| AHB slave, bridge, | 1      |             | 1,208        |
| arbiter, resets,   |        |             |              |
| SRAM wrappers      |        |             |              |
+--------------------+--------+-------------+--------------+
| total (by unit)    |        |             | 128,463      |
+--------------------+--------+-------------+--------------+
| flat netlist       |        |             | 123,151      |
+--------------------+--------+-------------+--------------+

The flat netlist holds 29,663 registers and 26,225 um2 of cells. The
context register files alone are 60,800 cells against the plan's 38,000:
each of the 3,480 state bits of a lane has a 2:1 multiplexer for the shift
chain beside its update path, and the four position arrays carry read,
bypass and write registers for the one-cycle update loop.

LANES stays at 4. At 5, lanes that finish together wait up to 4 cycles for
the result port, and the latency of 9 + 4 cycles exceeds the 12-cycle
limit. At 3, a dense 16x16 candidate takes at least 256 / 3 = 85 cycles,
over the 72-cycle goal. LANES = 2 or 3 would come nearer 84,000 cells but
cannot meet the targets, so the design is reported as 47% over the planned
count (123,151 against 84,000) rather than changed to reach it. The outline
is sized from this netlist at 63% utilization.

The synthesis estimate at 4d3f4ff misses 709 ps by 87 ps on the path from
the core reset synchronizer to ``desc_ready``, where the reset release is
ANDed into the ready outputs; placement repair closes it (R04).
