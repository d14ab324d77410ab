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

The routed layout of run R22, drawn from its final DEF by `make
doc-image`: the level SRAMs in three mirrored columns on the west edge,
the snapshot pair at the two north corners of the lanes, and the four
lanes' context columns in the middle under the channel between them. The
block is routed on M2 to M7 with no router violation.

R22 is the layout of the RTL after the changes that a review of the
landed work asked for: the INIT read words padded so that no read gives
x, the unreachable store-drain phase of the snapshot manager removed, an
assertion in each SRAM wrapper that no word is read after a core reset
before it is written again, assertions for the premises of surviving
mutants 9 and 19, and the writer's scan shape terms registered a stage
earlier. Input ports now get their hold delay on their own nets, and the
hold ECO takes out delay cells and hold buffers that the estimates before
routing asked for in excess. The run record "R22  Review answers in the
RTL, input hold, layout" has the details. The whole sign-off run of R22
(R23) had not been made when these figures were written, so the sign-off
figures below are those of R20 and R21 on the older layout of R19.

The figures below name their runs: R22 is the project's own checks on the
present layout, R20 and R21 the whole sign-off runs of R19's layout. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner (FF), on
extracted parasitics.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 709 ps | worst slack +12.8 ps by the project's own timing (R22); sign-off on the older layout +10.9 ps in func, +318.7 ps in shift (R20) | met |
| Hold at FF | met | +8.4 ps by the project's own timing (R22); sign-off on the older layout +6.2 ps (R20) | met |
| Fabric clock | 2.5 ns | met (R20, R22) | met |
| Constraints, both modes | func and shift | sdc, exceptions, constrained and clocks pass (R20); route check passes (R22) | met |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 366.9 ps, 40.1 ps over every register and SRAM clock pin on the extracted wires at SS (R22, `make clock-report`) | met |
| SLVT share | at most 28% | 4.7% of 131,262 cells (R22, `make check-vt`) | met |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, latency run) | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run, testbench of R22's RTL) | met, no margin |
| Outline | 2:1 at 63%, frozen | 308.34 x 154.17 um (47,536.8 um2), 62.81% at the floorplan (R22) | met, frozen |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, no router violation (R22) | met |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.51% on VDD and 1.62% on VSS at TT on the older layout (R20) | met on R19's layout |
| Column displacement | within 1 um | 0.000 um for all 14,188 scripted flops on the routed database (R22, `make check-columns`) | met |
| Cell count | first estimate about 84,000 placed; the plan now takes the frozen RTL's count | 116,418 synthesized, 131,262 placed (R22) | as planned (specification, section 7) |
| Testbench | passes | 9 of 9 runs pass (R22's RTL) | met |
| Coverage | 90% of lines and branches | 100% of lines and branches, with three listed exclusions (R22's RTL) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 on the older RTL (R21) | met on the older RTL |
| Scan | every chain shifts | 25 chains of 29,716 flops shift (R22, `make scan-shift`) | met |
| Equivalence | final netlist equals RTL | proved with scan held off (R22, `make equiv`) | met |
| Netlist after reset, four states | no unknown control output | none unknown in 600 cycles on the synthesized and on the final netlist (R22, `make xprop xprop-final`) | met |
| Clock-domain crossings | every crossing synchronized or qualified | all six items pass (R20) | met on R19's layout |
| Slew and capacitance | Liberty's and the SDC's limits | electrical check passes (R20) | met on R19's layout |
| DRC, LVS | no class of error beyond a stock block's | pass, DRC on 100 of the die's 496 windows (R20) | met on R19's layout |

What is closed: the specification with the planned size of the frozen
RTL, the reference model, the RTL at full size with `LANES = 4`, the
self-checking testbench with full coverage, the constraints of both modes,
synthesis, the floorplan, scan stitching, the clock tree within its
insertion and skew limits, routing on M1 to M7 with no router violation,
the hold ECO, fill, GDS, the hand-off views (`make views`, listed in
[views/README.rst](views/README.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). `signoff/pending` is empty.
What is open: the whole sign-off run of R22's layout; DRC runs on 100 of
the die's 496 windows, as the sign-off check draws them.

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
leaves the netlist unchanged (R21). A review of the landed work then
called for the changes of R22 (the INIT read padding, the removal of the
unreachable store-drain phase, the assertions on SRAM reads after a core
reset and on the premises of mutants 9 and 19), and the timing report of
R19 for the writer's shape registers: 116,418 synthesized cells, 62.81%
in the frozen outline (R22).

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
| scripts/ | checks of the layout, the clock, the scan chains and the netlist, and the view writers |
| views/ | generated hand-off views that are committed (LEF, Liberty, SDC, scan chains, columns) |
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
    make views       # the hand-off views into build/views
    make signoff     # from a clean checkout to GDS and the views, the whole
                     # sign-off run and the project's own checks
                     # (SIGNOFF_FLAGS=--record or --release)

`build/` is made by hand as a link to a folder outside the checkout.
