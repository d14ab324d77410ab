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

The routed layout of release 1.0, drawn from the final DEF of run R24 by
`make doc-image` (R25's final DEF is the same byte for byte): the level
SRAMs in three mirrored columns on the west edge, the snapshot pair at the
two north corners of the lanes, and the four lanes' context columns in the
middle under the channel between them. The block is routed on M2 to M7
with no router violation.

**Release 1.0 is commit 430c512.** Its figures come from two runs of a
clean clone of that commit. Run R25 was `make signoff`: the flow to GDS,
the hand-off views, the whole sign-off run, which ended in **SIGNOFF
PASS** (30 checks passed, the record check among them; frozen, antenna,
levels and faults not applicable), and the project's own checks, which
all passed. Run R26 was `signoff run signoff/blackcap_re.toml --release`
on the same build, which also ended in **SIGNOFF PASS** with nothing
open (the report's release field true, no check unrun).
`signoff/pending` is empty. The run records are "R25" and "R26" in runs/, and the figures that sign-off
records are in `runs/signoff.csv`. The final DEF of R25 equals that of
R24 (commit ff26c2b), the last layout change, byte for byte.

### Hand-off views

`make views` builds the views from the routed database into build/views/,
and `make signoff` builds them, from a clean checkout, before the sign-off
run. The text views are committed in [views/](views/README.rst) and
doc/pins.rst, and sign-off's rebuilt check compares them with those just
built (9 of 9 pass in R25 and R26). `make views-commit` copies them there
after a new layout. The integration notes are in
[doc/integration.rst](doc/integration.rst).

| View | File in build/views/ | Committed |
|---|---|---|
| GDS, merged and filled | blackcap_re.gds | no |
| LEF abstract | blackcap_re.lef | views/ |
| Liberty at SS, TT, FF | blackcap_re_ss.lib, _tt.lib, _ff.lib | views/ |
| Netlist, without and with supply pins | blackcap_re.v, blackcap_re_pg.v | no |
| SPEF at SS and FF | blackcap_re_ss.spef, _ff.spef | no |
| SDC of func and shift | blackcap_re_func.sdc, _shift.sdc | views/ |
| Scan chain table | blackcap_re_scan.txt | views/ |
| Column placement script and displacement | columns.tcl, blackcap_re_displacement.rpt, blackcap_re_columns.txt | the summary, views/ |
| Pin table of the integration notes | pins.rst | doc/pins.rst |

### Targets

The figures below come from R25, sign-off and own checks, unless a row
names another run. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and the specification's uncertainty, and hold at the fast corner
(FF), on extracted parasitics.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 709 ps | worst slack +24.2 ps in func, +339.6 ps in shift; +15.0 ps by the project's own timing | met |
| Hold at FF | met | +6.5 ps in both modes; +8.5 ps by the project's own timing | met |
| Fabric clock | 2.5 ns | met | met |
| Constraints, both modes | func and shift | sdc, exceptions, constrained and clocks pass | met |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 366.9 ps, 40.1 ps over every register and SRAM clock pin on the extracted wires at SS (`make clock-report`); sign-off: mean arrival 325.0 ps, skew 38.0 ps | met |
| SLVT share | at most 28% | 4.6% of 131,627 cells (`make check-vt`) | met |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, latency run) | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run; goal judged) | met, no margin |
| Outline | 2:1 at 63%, frozen | 308.34 x 154.17 um (47,536.8 um2, goal judged), 62.81% at the floorplan | met, frozen |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, no router violation; the routing check passes | met |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.50% on VDD and 1.50% on VSS at TT, fed at the 14 M9 pin shapes of each rail | met |
| Column displacement | within 1 um | 0.000 um for all 14,188 scripted flops on the routed database (`make check-columns`) | met |
| Cell count | first estimate about 84,000 placed; the plan now takes the frozen RTL's count | 116,418 synthesized, 131,627 placed | as planned (specification, section 7) |
| Testbench | passes | 9 of 9 runs pass | met |
| Coverage | 90% of lines and branches | 100% of lines and branches, with three listed exclusions | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 caught; survivors 14 and 101, whose premises are checked (`make proof`, an assertion) | met |
| Scan | every chain shifts | 25 chains of 29,716 flops shift (`make scan-shift`) | met |
| Equivalence | final netlist equals RTL | proved with scan held off (`make equiv`); equiv and rtl checks pass | met |
| Netlist after reset, four states | no unknown control output | none unknown in 600 cycles on the synthesized and on the final netlist (`make xprop xprop-final`) | met |
| Clock-domain crossings | every crossing synchronized or qualified | all six items pass | met |
| Slew and capacitance | Liberty's and the SDC's limits | electrical check passes | met |
| DRC, LVS | no class of error beyond a stock block's | pass, DRC on 100 of the die's 496 windows | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan table, columns | built by `make views`; the committed text views equal the built ones (rebuilt, 9 of 9) | met |
| Release bars | nothing open | `--release` run R26: SIGNOFF PASS, 30 passed, nothing pending | met |

### Closed and open

Closed: the specification with the planned size of the frozen RTL, the
reference model, the RTL at full size with `LANES = 4`, the
self-checking testbench with full coverage, the constraints of both
modes, synthesis, the floorplan, scan stitching, the clock tree within
its insertion and skew limits, routing on M1 to M7 with no router
violation, the hold ECO, fill, GDS, the whole sign-off run, the release
run, the hand-off views and the integration notes.

Open, with what stands in for each:

- DRC runs on 100 of the die's 496 windows, as the sign-off check draws
  them. The other windows are not checked.
- The SRAM views are typical only. Timing through the SRAMs, the Liberty
  arcs through them, their clock pins' loads, the power and the IR drop
  rest on them and are estimates.
- Hold at FF has +6.5 ps of margin. The flow's timer reads the input
  ports' hold up to about 10 ps worse than sign-off, so the hold ECO keeps
  25 ps there. The cause of that difference is not fixed.
- Surviving mutants 14 and 101 are equivalent under premises that are
  checked but not proved end to end. Mutant 14's premise, that the csbf
  engine never reaches coefficient group 0, is proved for `lane_comb`
  alone (`make proof`) under header assumptions that `cb_writer` meets by
  construction; that the context and cost units read a bin index only
  with its enable is taken from the RTL by reading. Mutant 101's premise
  is an assertion in the template unit, checked in every bench run.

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
in the frozen outline (R22). Release 1.0 writes the snapshot manager's unused phase
arm on one line, so that its coverage exclusion matches that arm alone;
the synthesized netlist is byte for byte the same (R25).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| sim/ | simulation models of the two SRAM macros |
| model/ | untimed reference model and the generator of the constant tables |
| tb/ | self-checking top-level testbench |
| tests/ | model checks, unit benches, hand-worked cases and the formal proof |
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
    make proof       # k-induction proof of the csbf engine's group range
    make synth       # synthesis into build/synth
    make place       # layout through placement into build/layout
    make final       # layout through routing, the hold ECO and fill
    make gds         # the merged GDS, build/layout/final.gds
    make views       # the hand-off views into build/views
    make signoff     # from a clean checkout to GDS and the views, the whole
                     # sign-off run and the project's own checks
                     # (SIGNOFF_FLAGS=--record or --release)

`build/` is made by hand as a link to a folder outside the checkout.
