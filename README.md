# Blackcap-RE

Blackcap-RE estimates the bit cost of intra sub-partition candidates for the
luma residual of a VVC encoder. Mode decision sends each candidate as a
descriptor and a packet of quantized levels, and the block codes its two or
four strips in order, with the CABAC context states carried from strip to
strip exactly as the entropy coder carries them. It returns each cost in
1/32768-bit units. Four lanes (`LANES = 4`) each take one coefficient
position per cycle. The block is one flat hard macro on ASAP7 at 1.41 GHz
(709 ps) with ten SRAMs.

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers
and behaviour at the ports in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

![Routed layout of blackcap_re](doc/layout_routed.png)

The routed layout of run R15 (commit 39e07f0), drawn from its final DEF by
`make doc-image`: the level SRAMs in three mirrored columns on the west
edge, the snapshot pair at the two north corners of the lanes, and the
four lanes' context columns in the middle under the channel between them.
The block is routed on M2 to M7 with no router violation. The whole
sign-off run R17 (commit 3ea8bb8, same layout) had judged every check but
one at hand-in: its rtl check was still running after two hours, so it
has given no verdict and recorded no `runs/signoff.csv` yet. Its misses
and their fixes are in [runs/r07_signoff.rst](runs/r07_signoff.rst).
The design is not signed off.

The figures below come from run R15 (the project's own checks on that
layout) and run R17 (the whole sign-off run), and from the testbench
through the sign-off command. Commit 8f54c8a then changes the reset
bypass in the RTL, the hold ECO and the frozen outline (run R18); its
layout passes the project's own checks and the sign-off crossing and
structure checks, and has not had a whole sign-off run. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, and hold at the fast corner (FF), on extracted routes.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 709 ps | worst slack +137.9 ps in func, +3.88 ns in shift (R17) | met |
| Hold at FF | met | +5.1 ps in func at FF (R17); the reset pins' removal in shift misses by 47 to 67 ps at all corners (R17), fixed in R18 but not yet re-run | open |
| Fabric clock | 2.5 ns | met in the same runs | met |
| Constraints, both modes | func and shift | exceptions, constrained and clocks pass; the sdc check fails on the scan ports' func-mode budgets, which no limit entry stated (R17), stated for R18 but not yet re-run | open |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 259.3 ps, 52.3 ps on the extracted routes (R15, `make clock-report`) | met |
| SLVT share | at most 28% | 6.4% of 133,541 cells (R15, `make check-vt`) | met |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, latency run) | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run) | met, no margin |
| Outline | 2:1 at 63% | 308.34 x 154.17 um, 62.86% at the floorplan (R15) | met, frozen |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, no router violation (R15); the routing check passes, no opens, shorts or markers (R17) | met |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.63% on VDD and 1.94% on VSS at TT, fed at the 14 M9 pin shapes of each rail (R17) | met |
| Column displacement | within 1 um | 0.000 um for all 14,188 scripted flops on the routed database (R15) | met |
| Cell count | about 84,000 placed | 117,422 synthesized (R06), 133,541 placed (R15) | over the estimate |
| Testbench | passes | 9 of 9 runs pass | met |
| Coverage | 90% of lines and branches | 100% of 1,775 lines and 724 branches | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught | met |
| Scan | every chain shifts | 25 chains of 29,662 flops shift (R15, `make scan-shift`) | met |
| Equivalence | final netlist equals RTL | proved with scan held off (R15 and R18, `make equiv`; equiv check of R17) | met |
| Clock-domain crossings | every crossing synchronized or qualified | the bridge's pass; the core reset fails through a consensus term of the synthesized test-mode bypass (R17); all six items pass on R18's layout | met on R18, not yet in a whole run |
| Slew and capacitance | Liberty's limits | three delay cells of the hold ECO over the 0.32 ns slew limit, worst 0.367 ns (R17) | open |
| DRC, LVS | no class of error beyond a stock block's | pass, DRC on 100 of the die's 496 windows (R17) | met |
| Netlist after reset, four states | no unknown control output | none unknown in 600 cycles (`make xprop`, synthesized netlist) | met on the synthesized netlist |

What is closed: the specification, the reference model, the RTL at full
size with `LANES = 4`, the self-checking testbench with full coverage, the
constraints of both modes, synthesis, the floorplan, scan stitching, the
clock tree within its insertion and skew limits, routing on M1 to M7 with
no router violation, the hold ECO, fill, GDS, DRC, LVS, IR drop, power and
the project's own checks. What is open is listed in `signoff/pending`: the
reset pins' removal in the shift mode (fixed in R18, not yet timed by a
sign-off run), three slew misses at ECO cells, the rtl check that had not
ended in R17, one end 0.6 ps short of hold on the project's own extraction,
and the cell count over the plan's estimate. The reset crossing passes on
R18, and the scan ports' func-mode budgets, which R17's sdc check found
without a limit entry, are now stated in the configuration; neither has
been through a whole sign-off run yet.

## RTL freeze

The RTL was frozen with `LANES = 4` as it stood since commit e970a0e:
117,422 synthesized cells (29,666 registers, 26,121 um2, runs R06 and
R15), and an outline of 308.34 um by 154.17 um (47,537 um2 of die, core
304.02 um by 149.85 um, 555 rows) that 63% utilization gives with that
netlist. The outline is fixed from here on (`FROZEN_CORE_ROWS`), and later
RTL changes need a reason from a report, a review or a failing test. One
such change followed, called for by the crossing check of R17: the reset
synchronizer's test-mode bypass is an instantiated AND-OR cell (116,559
synthesized cells, 62.72% utilization in the frozen outline, run R18).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the two SRAM macros |
| model/ | untimed reference model and the generator of the constant tables |
| tb/ | self-checking top-level testbench |
| tests/ | model checks, unit benches and hand-worked cases |
| constraints/ | SDC for the modes func and shift |
| flow/ | layout scripts and settings by stage |
| scripts/ | checks of the layout, the clock, the scan chains and the netlist |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
| tools/ | synthesis script, tool commands and versions |

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the tools named in [tools/README.rst](tools/README.rst), and the sign-off
command `signoff`, which is the project's sign-off.

    make test        # what CI runs: bench, coverage, mutants, the flow to
                     # the routed layout and the project's own checks
    make synth       # synthesis into build/synth
    make place       # layout through placement into build/layout
    make final       # layout through routing, the hold ECO and fill
    make gds         # the merged GDS, build/layout/final.gds
    make signoff     # from a clean checkout to GDS, the whole sign-off run
                     # and the project's own checks

`build/` is made by hand as a link to a folder outside the checkout.
