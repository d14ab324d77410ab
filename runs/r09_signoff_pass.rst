..
   ----------------------------------------------------------------------
   r09_signoff_pass.rst   The whole sign-off run that passed
   ----------------------------------------------------------------------

========================================
R21  Whole sign-off run, SIGNOFF PASS
========================================

R21 is the whole sign-off run at commit 0a70409, ``signoff run
signoff/blackcap_re.toml -j 8 --out build/signoff/full``, without
``--record``, so that its record check compares it with the figures that
R20 wrote. Since R20 the open item of the rtl check has left
signoff/pending and the template unit has its assertion on the walk; the
synthesized netlist is byte for byte the one of R19, so the layout, the
GDS and the final netlist are R19's. The run took 113 minutes with
nothing else on the machine but the early check (``make early``, which
passed) in its first ten minutes.

::

    PASS  rtl          6 of 6 items passed, 2191 s
    PASS  slack        45 of 45 items passed, 2492 s
    PASS  mutants      2 of 2 items passed, 3400 s
            note: survivor 9 (all): rtl/ahb_slave.sv:153: bit 21 of the value after ...
            note: survivor 19 (all): rtl/lane.sv:152: ... stuck at 0 as the condition
            of 'if (rst) begin', in the logic of g_lane[1].u_lane.flops_slot_q
            note: survivor 101 (control): rtl/lane_tpl.sv:363: ...
    PASS  sdc          21 of 21 items passed, 5670 s
    PASS  routing      6 of 6 items passed, 6758 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS blackcap_re: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every figure equals R20's (setup +10.9 ps at SS, hold +6.2 ps at FF,
IR drop 1.62%, 113.8 mW, 132,494 placed cells), and the record check
found all 16 within its bounds. The bench passed all nine runs with the
new assertion, and coverage stayed at 100% of lines and branches.

The mutant draw of R21 caught 28 of 30 in the whole design and 19 of 20 in
the control logic (29 of 30 in R20). Mutant 19 (all), which R20 had set
aside and redrawn, survives again as it did in R09: it removes the reset
of ``flops_slot_q``, the lane's record of the slot its flops hold. That
register is read only together with ``flops_clean_q``, which is reset and
is set in the same branch that loads ``flops_slot_q``, so its value before
the first load is never used. The argument rests on reading ``lane.sv``;
no proof was run. Mutants 9 and 101 are discussed in the record of R19
and R20, section "Surviving mutants".

A clean clone of commit 0a70409 then ran ``.ci/run`` with an empty HOME
in 30 minutes and passed: bench, coverage and mutants through the
sign-off command, the flow to the routed layout, the early check and the
project's own checks (route check: setup +2.1 ps, hold +5.9 ps), with a
final DEF identical to R19's.

Not part of this run: DRC on the 396 windows that the deck's draw left
out (the check runs the deck on 100 of the die's 496 windows), and the
items that are not applicable (no frozen database, no antenna rules in
the kit, no rebuilt views, no hardened blocks, no listed faults).
