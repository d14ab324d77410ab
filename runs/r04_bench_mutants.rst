..
   ----------------------------------------------------------------------
   r04_bench_mutants.rst   Testbench and mutant runs through sign-off
   ----------------------------------------------------------------------

==============================
R08 and R09  Bench and mutants
==============================

Both runs are ``signoff run signoff/blackcap_re.toml --only
lock,design,bench,mutants -j 8``. The bench passed all nine runs in both
(the workload run prints ``FIGURE cycles_per_16x16 72``), after the binding
fix of e970a0e; before it, chains, backpressure and snapshots failed with
results bound one generation too new.

+----------------------------+-------------------+-------------------+
| Figure                     | R08 (9ff69a0)     | R09 (755efd9)     |
+============================+===================+===================+
| bench                      | 13 of 13 items    | 13 of 13 items    |
+----------------------------+-------------------+-------------------+
| mutants, all draw          | 23 of 30 (fail)   | 28 of 30          |
+----------------------------+-------------------+-------------------+
| mutants, control draw      | 18 of 20          | 18 of 20          |
+----------------------------+-------------------+-------------------+
| run time of the mutants    | 524 s             | 488 s             |
+----------------------------+-------------------+-------------------+

R08 left seven survivors in the all draw. Five are now caught by better
tests: the keep-flops path is timed (a candidate that keeps its lane's
flops must finish 14 cycles sooner than one that loads, which the spec's
job timing gives), the ahb run has a phase with ``clk_core`` at 10 ns that
reaches the bridge's wait for the acknowledge to fall, and the shapes run
has 32x32 and 32x16 candidates with random coded-group maps and the last
group near the end, in each lane in turn.

Two survive in R09. Mutant 9 inverts ``ahb_hrdata`` outside a read's data
phase, where the interface defines no value. Mutant 19 removes the reset
of the lane's record of the slot its flops hold; that record is read only
while a flag is set that is reset and set together with it, so the mutant
looks equivalent, but no proof was run. In the control draw, mutant 97
(a write strobe in ``reg_bank``) and mutant 101 (a valid condition in
``lane_tpl``) survive and are not investigated yet.
