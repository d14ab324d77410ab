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

![Placed layout of blackcap_re](doc/layout_placed.png)

The placed layout of commit d3abcff (run R07), drawn from its DEF by
`flow/image.tcl`: the level SRAMs in three mirrored columns on the west
edge, the snapshot pair on the north edge, and the four lanes' context
columns in the middle. Not signed off: the clock tree, routing and the
sign-off run are still to come.

The figures below come from commit d3abcff (runs R06 and R07 in
[runs/](runs/README.rst)) and from the testbench through the sign-off
command at commit e970a0e. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty, after placement
with ideal clocks; the first clock tree (R10, commit 0d837a4) is a stage
outside the CI flow so far.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS | 709 ps | worst slack +12.6 ps after placement, TNS 0 (R07) | met at placement; not signed off |
| Fabric clock | 2.5 ns | met after placement (R07) | met at placement |
| Constraints, both modes | func and shift | sdc, constrained and exceptions pass in the early sign-off run on the placed DEF | open until routed |
| Insertion delay, skew of clk_core | 380 ps, 60 ps | 480.8 ps, 53.2 ps on a first tree after placement (R10) | open |
| Hold at FF | met | -48.3 ps before repair (R10) | open |
| SLVT share | at most 28% | 4.2% of cells (R07, `scripts/check_vt.py`) | met at placement |
| Latency, last read to result | at most 12 cycles | 9 alone, 12 with four lanes together (RTL assertion, latency run) | met in simulation |
| Throughput, dense 16x16 | at most 72 cycles | 72 (workload run) | met, no margin |
| Outline | 2:1 at 63% | 308.34 x 154.17 um, 62.88% (R07) | met |
| Routing layers, IR drop | M1-M7, 2% | global route overflows on 15.7% of the die (R07); IR not run | open |
| Column displacement | within 1 um | 0.000 um for all scripted flops after placement (R07) | met at placement |
| Cell count | about 84,000 | 117,422 synthesized (R06), over the 112,000 ceiling | open |
| Testbench | passes | 9 of 9 runs pass (sign-off bench check) | met |
| Netlist after reset, four states | no unknown control output | none unknown in 600 cycles (`make xprop`, synthesized netlist) | met on the synthesized netlist |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 18 of 20 caught (R09) | met |

What is closed: the specification, the reference model, the RTL at full
size with `LANES = 4`, the self-checking testbench, the constraints of both
modes, synthesis and placement on the designed floorplan with placed
timing met. What is open: the clock tree (first tree misses insertion), scan chains in the CI flow, routing (the
global route still overflows), hold, IR drop, GDS, the whole sign-off run
and the cell count over the ceiling. The design is not signed off.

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
| scripts/ | floorplan, column and cell-count checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
| tools/ | synthesis script, tool commands and versions |

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the tools named in [tools/README.rst](tools/README.rst), and the sign-off
command `signoff`, which is the project's sign-off.

    make test        # what CI runs
    make synth       # synthesis into build/synth
    make place       # layout through placement into build/layout
    make signoff     # every sign-off check

`build/` is made by hand as a link to a folder outside the checkout.
