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

![Routed layout of blackcap_re](doc/layout_routed.png)

The routed layout of release 1.0, drawn from the final DEF of run R24 by
`make doc-image`: the level SRAMs in three mirrored columns on the west
edge, the snapshot pair at the two north corners of the lanes, and the
four lanes' context columns in the middle under the channel between them.
Release 1.1 keeps this layout and adds its ECO cells and spares in free
sites, drawn in [doc/layout_eco.png](doc/layout_eco.png) by
`make eco-image`.

## Release 1.2 (in progress)

Release 1.2 is a metal-only ECO on release 1.1's routed layout, built from
release 1.1's spare cells where they stand: a clearing write clears only
the counter at its own offset, and the stall pulse is registered once more
beside its counter (Blackcap-RE Interface Specification, revision 1.2,
section 10; Blackcap-RE Specification, section 10). `make metal` builds it
from release 1.1's `build/eco/layout/3_final.odb`, `make metal-views` its
views (committed in [views/1.2](views/1.2)), and `make metal-signoff` runs
the whole sign-off of `signoff/blackcap_re_metal.toml` and the own checks.
It is not signed off yet. The records are "R37" to "R40" in runs/.

Measured so far on the layout of commit b0acf4a (equal byte for byte in a
clean clone of 76230b0): 0 cells added, removed, resized or moved, 23
spares used, 215 nets rerouted, M8, M9 and the vias above M7 unchanged;
frozen, faults, equiv, slack, clocks, drc, lvs and routing pass (R38,
R40). Setup at SS in func is +19.4 ps (the spare flop to
`perf_lvl_stall[31]`), hold at FF +5.5 ps, `lvl_valid`'s worst setup
+25.5 ps. Open: the whole sign-off of R40 failed because a clean build
made no revision 1.2 copy (fixed in the Makefile, not yet rerun), so no
figure is recorded and the release run is not made; setup misses the
+22.0 ps target (the RVT spare flop's 115 ps clock-to-QN on the
unchanged carry chain, and `snap_first` at +21.9 ps after the port
budgets' reference register moved, R37, R38); 21 of 47 windows crossed
by a changed wire were not drawn by DRC (R39).

## Release 1.1

**Release 1.1 is commit 4af296b.** It is release 1.0's routed layout with a
functional ECO: two read-only 32-bit performance counters in the register
bank, PERF_RESULTS and PERF_LVL_STALL (Blackcap-RE Interface
Specification, sections 7 and 10), whose events are registered in one flop
beside each port, and 616 spare cells with 56 tie cells for later
metal-only changes (Blackcap-RE Specification, section 9). Ports, pins,
clocks, SRAMs, the outline and the supply straps are release 1.0's. The
integration notes give the register map and figures of release 1.1 in
their section 11, and its text views are in [views/1.1](views/1.1).

Its figures come from two runs of a clean clone. Run R32 was
`make eco-signoff SIGNOFF_FLAGS=--record` of commit cbb99a5, from which
4af296b differs only in the recorded figures and a script that counts DRC
windows: release 1.0's layout, the ECO on its `12_final.odb`, the views of
release 1.1, the whole sign-off run of `signoff/blackcap_re_eco.toml`, which
ended in **SIGNOFF PASS** (31 passed, frozen and faults among them;
antenna, levels and record not applicable, record writing the figures),
and the project's own checks, all of which passed but the project's own
equivalence step, which gave no answer. Run R33 was
`signoff run signoff/blackcap_re_eco.toml --release` on commit 4af296b and
the same build, which also ended in **SIGNOFF PASS** with nothing open
(32 passed, the record check among them; antenna and levels not
applicable; the report's release field true and no check unrun).
`signoff/pending` is empty. Four DRC runs with other seeds (R34) all pass. The records are "R32" to "R36" in runs/.

### Building release 1.0 and release 1.1

Release 1.0's RTL, bench, model, flow and sign-off configuration are
unchanged, so `make signoff` still builds and signs off release 1.0. The
changes of release 1.1 are patches in eco/ (`rtl.patch`, the model's and
the bench's), which make applies to a copy under build/eco/src.

    make signoff       # release 1.0: the flow to GDS, the views, the whole
                       # sign-off run of signoff/blackcap_re.toml, own checks
    make eco           # release 1.1: release 1.0's layout if needed, the
                       # patched copy's synthesis, the register compare and
                       # the ECO on 12_final.odb into build/eco/layout
    make eco-views     # the views of release 1.1 into build/eco/views
    make eco-signoff   # from a clean checkout: release 1.0's layout, the
                       # ECO, its views, the whole sign-off run of
                       # signoff/blackcap_re_eco.toml and the own checks

### Targets

The figures below are those of release 1.1. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, and
hold at the fast corner (FF), on extracted parasitics. Run R32 built
commit cbb99a5, R33 judged the release commit 4af296b on the same build,
and R34 to R36 ran on that build too (R36 with the event-flop check added
after the release). Release 1.0's figure is given where it differs.

| Target | Specification | Measured, release 1.1 | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 709 ps | +8.0 ps in func (1.0: +24.2 ps), +339.2 ps in shift; +0.8 ps by the project's own timing | R32, R33 | met, margin lowered |
| Hold at FF | met | +5.7 ps in both modes (1.0: +6.5 ps); +8.5 ps by the project's own timing | R32, R33 | met, margin lowered |
| Fabric clock | 2.5 ns | met | R32 | met |
| Constraints, both modes | func and shift | sdc, exceptions, constrained and clocks pass | R32 | met |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 366.7 ps, 40.1 ps over every register and SRAM clock pin at SS (`make eco-clock-report`); sign-off: mean arrival 325.3 ps, port skew 11.9 ps | R32 | met |
| New event flops in their ports' clock spread | within it | `lvl_stall` 343.6 ps within 343.3 to 348.5 ps of the 147 registers that `lvl_valid` reaches, `result_taken` 352.9 ps within 332.3 to 352.9 ps of the 629 of `res_ready` (`make eco-event-clock`, SS) | R36 | met |
| SLVT share | at most 28% | 5.3% of 132,609 cells (`make eco-check-vt`) | R32 | met |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, bench runs) | R32 | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run; goal judged) | R32 | met, no margin |
| Outline | 2:1 at 63%, frozen | 308.34 x 154.17 um (goal judged), unchanged (frozen outline item) | R32 | met, frozen |
| Frozen layout | ports, placement, pins, pin order, outline, clock tree of 1.0 | 7 of 7 items pass: 1,750 cells added, 768 removed, none resized or moved, 4,097 nets rerouted; the fault that moves one unlisted cell is caught | R32 | met |
| Routing layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, no router violation; the routing check passes | R32 | met |
| Static IR drop | 2% per rail, 1.5 mW per SRAM | 1.50% on VDD and 1.50% on VSS at TT | R32 | met |
| Column displacement | within 1 um | 0.000 um for all 14,188 scripted flops | R32 | met |
| Cell count | the plan takes the frozen RTL's count | 116,667 synthesized (patched copy), 132,609 placed, 672 of them spares and ties | R32 | as planned (specification, section 9) |
| Testbench | passes | 10 of 10 runs pass, the counters run among them (bench check, 14 of 14 items) | R32 | met |
| Coverage | 90% of lines and branches | 100% of 1,803 lines and 741 branches, with three listed exclusions | R32 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 19 of 20 caught; survivors 14, 30 and 102, whose premises are checked (`make proof`, `make eco-proof`, an assertion) | R32 | met |
| Scan | every chain shifts | 25 chains of 29,790 flops shift, 56 spare flops left out (`make eco-scan-shift`) | R32 | met |
| Equivalence | final netlist equals RTL | sign-off's equiv and rtl checks pass; the project's own step gives no answer | R32 | met by sign-off |
| Netlist after reset, four states | no unknown control output | none unknown on the final netlist (`make eco-xprop`) | R32 | met |
| Clock-domain crossings | every crossing synchronized or qualified | all six items pass | R32 | met |
| Slew and capacitance | Liberty's and the SDC's limits | electrical check passes | R32 | met |
| DRC, LVS | no class of error beyond a stock block's | pass; DRC on 300 distinct windows of the die's 496 over five seeds | R32, R34 | met on the windows run |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, scan table, columns, spare map | built by `make eco-views`; the committed text views equal the built ones (rebuilt, 11 of 11) | R32, R33 | met |
| Release bars | nothing open | `--release` run R33: SIGNOFF PASS, 32 passed, nothing pending | R33 | met |

The spares are 56 clusters on a grid of about 25 um, each of two
NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AO21x1, one OA21x2, one
AO22x1 (ASAP7 has no 2:1 multiplexer) and one SDFHx1, with one TIELOx1
that ties their inputs. The count was set from the placed utilization of
release 1.0's routed database, 60.92%, and takes 0.5% of its free area
(Blackcap-RE Specification, section 9.3). `views/1.1/blackcap_re_spares.txt`
is the spare map, and `scripts/nearest_spares.py` lists the nearest spares
of each kind to an instance.

### Closed and open

Closed in release 1.1: the counters in the specifications and in eco/'s
patches to the RTL, the model and the bench; the ECO script, which
rebuilds release 1.1 from release 1.0's database in a clean checkout; the
frozen check with its keeps; the spares and their map; the views of
release 1.1; the whole sign-off run with `--record` and the release run.
Release 1.0 still builds unchanged (R31), and its record check passes
after the ECO's record on the figures of the checks that R35 ran.

Open, with what stands in for each:

- Setup at SS in func is +8.0 ps, under release 1.0's +24.2 ps, on the
  path from the stall event flop `u_cb_writer.lvl_stall` at the west edge
  to `u_reg_bank.perf_lvl_stall[31]`, 210 um away, with the event as the
  carry-in of the 32-bit increment. A form of the counter that takes the
  event as the last select left 1,069 router violations at the register
  bank and was taken back (R27).
- The worst input-port path at SS is +21.1 ps, from `lvl_valid` to
  `u_cb_writer.beat[96]`, because the ECO's tap buffer for the stall event
  loads the hold cell at the end of the port's buffer chain; release 1.0's
  worst, from `snap_first`, was +24.2 ps. Hold at FF is +5.7 ps at
  `snap_data[22]` (release 1.0: +6.5 ps) on a path whose wires and cells are
  unchanged. Both port budgets count from the register whose clock arrives
  at the mean arrival, and the 74 new flops moved the mean, so another
  register became the reference: 1.0 ps later at SS, which takes about
  1 ps from every input-port setup path (`snap_first` +23.3 ps), and
  0.7 ps earlier at FF, which takes 0.8 ps from the hold path (R35). The
  review's case E-5 asks for port paths no worse than release 1.0's,
  which this misses.
- The project's own equivalence step (`make eco-equiv`) ends without an
  answer with either set of hints, and also with both resets named
  (tools/README.rst); the ECO netlist is proved only by sign-off's equiv
  and rtl checks.
- A counter wrap (2^32 events) is out of reach of the bench's runs and is
  not simulated.
- Surviving mutants are equivalent under premises that are checked, not
  proved end to end: 14 (the csbf engine never reaches group 0, `make
  proof` on `lane_comb` alone), 30 (`lane_tpl` never reads a column's third
  entry for a valid position, `make eco-proof`, a k-induction proof on
  `lane_seq`) and 102 (an assertion in the template unit in every bench
  run). Mutant 30's premise means that the 448 `column_third` flops of the
  template units and their multiplexers are never read on a valid
  position, in release 1.0 too; removing them is an RTL change for a later
  release. The bench is thin on the template unit's far-right diagonal
  value, where one control mutant was caught by one seed of the shapes run
  alone.
- DRC ran on 300 of the die's 496 windows over five seeds (R32, R34); the
  other windows are not checked.
- The SRAM views are typical only. Timing through the SRAMs, their clock
  pins' loads, the power (113.1 mW on the workload, R32) and the IR drop
  rest on them and are estimates.
- The flow's timer reads the input ports' hold up to about 10 ps worse than
  sign-off, so the hold ECO keeps 25 ps there; the cause of that difference
  is not fixed.
- CI runs the ECO through `make eco-test` (the premise proof, the ECO
  layout, route, floorplan, column, SLVT, scan and frozen-table checks, and
  the bench of the patched copy) and leaves out the ECO's coverage,
  mutants, equivalence and views, which `make eco-signoff` runs.

The tools and which of them runs each step are listed in
[tools/](tools/README.rst).

## Release 1.0

**Release 1.0 is commit 430c512.** Its figures come from two runs of a
clean clone of that commit. Run R25 was `make signoff`: the flow to GDS,
the hand-off views, the whole sign-off run, which ended in **SIGNOFF
PASS** (30 checks passed, the record check among them; frozen, antenna,
levels and faults not applicable), and the project's own checks, which
all passed. Run R26 was `signoff run signoff/blackcap_re.toml --release`
on the same build, which also ended in **SIGNOFF PASS** with nothing
open. Its figures are in the records "R25" and "R26" in runs/ and in the
integration notes, sections 1 to 10. Release 1.0's hand-off views are
committed in [views/](views/README.rst) and doc/pins.rst, and those of
release 1.1 in views/1.1. The views of both releases are listed below.

| View | File in build/views/ or build/eco/views/ | Committed |
|---|---|---|
| GDS, merged and filled | blackcap_re.gds | no |
| LEF abstract | blackcap_re.lef | views/, views/1.1 |
| Liberty at SS, TT, FF | blackcap_re_ss.lib, _tt.lib, _ff.lib | views/, views/1.1 |
| Netlist, without and with supply pins | blackcap_re.v, blackcap_re_pg.v | no |
| SPEF at SS and FF | blackcap_re_ss.spef, _ff.spef | no |
| SDC of func and shift | blackcap_re_func.sdc, _shift.sdc | views/, views/1.1 |
| Scan chain table | blackcap_re_scan.txt | views/, views/1.1 |
| Column placement script and displacement | columns.tcl, blackcap_re_displacement.rpt, blackcap_re_columns.txt | the summary, views/ and views/1.1 |
| Spare map (release 1.1) | blackcap_re_spares.txt | views/1.1 |
| Pin table of the integration notes | pins.rst | doc/pins.rst, views/1.1 |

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
| views/ | generated hand-off views that are committed (LEF, Liberty, SDC, scan chains, columns), release 1.1's in views/1.1 |
| eco/ | the patches of release 1.1 to the RTL, the model and the bench, and its design file |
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
    make eco-test    # what CI runs of release 1.1 (also part of make test)
    make eco-own-checks  # the project's own checks on the ECO layout
    make eco-proof   # k-induction proof of lane_tpl's third-entry premise
    make eco-image   # the picture of the ECO cells and spares

`build/` is made by hand as a link to a folder outside the checkout.
