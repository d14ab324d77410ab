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

The routed layout of run R19 (commit 6b63e3b), drawn from its final DEF by
`make doc-image`: the level SRAMs in three mirrored columns on the west
edge, the snapshot pair at the two north corners of the lanes, and the
four lanes' context columns in the middle under the channel between them.
The block is routed on M2 to M7 with no router violation.

The whole sign-off run R21 at commit 0a70409 ended in **SIGNOFF PASS**
(29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), on the layout of R19, whose netlist that commit leaves
unchanged. R20, the whole run at commit 6b63e3b, had passed 27 checks and
failed only on an open item that had nothing left under it. The runs are
in the run records "R19 and R20  Extracted wires in the own checks, slew
limit, sign-off" and "R21  Whole sign-off run, SIGNOFF PASS", and the
figures that sign-off records are in `runs/signoff.csv`.

The figures below come from runs R20 and R21 (the whole sign-off runs,
whose figures are equal) and run R19 (the project's own checks on the
same layout), and from the testbench through the sign-off command. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty, and hold at the
fast corner (FF), on extracted parasitics.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 709 ps | worst slack +10.9 ps in func, +318.7 ps in shift (R20); +2.1 ps by the project's own timing (R19) | met |
| Hold at FF | met | +6.2 ps at FF in both modes, reset removal in shift included (R20) | met |
| Fabric clock | 2.5 ns | met in the same run | met |
| Constraints, both modes | func and shift | sdc, exceptions, constrained and clocks pass (R20) | met |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 359.5 ps, 38.3 ps over every register and SRAM clock pin on the extracted wires at SS (R19, `make clock-report`); sign-off: mean arrival 322.4 ps, skew 39.4 ps (R20) | met |
| SLVT share | at most 28% | 3.6% of 132,494 cells (R19, `make check-vt`) | met |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, latency run) | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run, R20) | met, no margin |
| Outline | 2:1 at 63% | 308.34 x 154.17 um, 62.72% at the floorplan (R19) | met, frozen |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, no router violation (R19); the routing check passes (R20) | met |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.51% on VDD and 1.62% on VSS at TT, fed at the 14 M9 pin shapes of each rail (R20) | met |
| Column displacement | within 1 um | 0.000 um for all 14,188 scripted flops on the routed database (R19, `make check-columns`) | met |
| Cell count | about 84,000 placed | 116,443 synthesized, 132,494 placed (R19, R20) | over the estimate |
| Testbench | passes | 9 of 9 runs pass (R20, R21) | met |
| Coverage | 90% of lines and branches | 100% of lines and branches (R20) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught (R21; 29 of 30 in R20) | met |
| Scan | every chain shifts | 25 chains of 29,662 flops shift (R19, `make scan-shift`) | met |
| Equivalence | final netlist equals RTL | proved with scan held off (R19, `make equiv`); equiv and rtl checks of R20 | met |
| Clock-domain crossings | every crossing synchronized or qualified | all six items pass (R20) | met |
| Slew and capacitance | Liberty's and the SDC's limits | electrical check passes (R20) | met |
| DRC, LVS | no class of error beyond a stock block's | pass, DRC on 100 of the die's 496 windows (R20) | met |
| Netlist after reset, four states | no unknown control output | none unknown in 600 cycles (`make xprop`, synthesized netlist) | met on the synthesized netlist |

What is closed: the specification, the reference model, the RTL at full
size with `LANES = 4`, the self-checking testbench with full coverage, the
constraints of both modes, synthesis, the floorplan, scan stitching, the
clock tree within its insertion and skew limits, routing on M1 to M7 with
no router violation, the hold ECO, fill, GDS, and the whole sign-off run
(R21, SIGNOFF PASS). What is open: the cell count over the plan's
estimate, which `signoff/pending` lists as a target of the project's own;
DRC has run on 100 of the die's 496 windows, as the sign-off check draws
them. Before R19 the project's own timing of routed layouts had run
without the extracted wires; the run table says which figures that
concerns.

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
The design-wide transition limit in the constraints then brought
synthesis to 116,443 cells (R19). A second RTL change, called for by the
surviving mutant 101 of R20, adds an assertion to the template unit; it
leaves the netlist unchanged (R21).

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
