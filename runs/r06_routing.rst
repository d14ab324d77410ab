..
   ----------------------------------------------------------------------
   r06_routing.rst   Snapshot SRAMs at the corners, routing and GDS
   ----------------------------------------------------------------------

==========================================
R11 to R15  Corner SRAMs, routing and GDS
==========================================

R07 placed with timing met but overflowed on the horizontal layers over
the context columns (33,927 tracks, 15.7% of the die above the router's
capacity, 128% peak). The snapshot SRAMs stood side by side above the
middle of the lanes, so the four bands lost a third of their height right
where each lane's two tiers of columns carry about 480 chain wires across
every vertical cut. In R11 the SRAMs stand at the two north corners of the
lane area and the bands take the full core height. Lane 3's block must
then fit between the two SRAMs, which needed a 12 um channel to the level
SRAM cluster and a column pitch of 1.512 um (the 1.35 um scan flop and
three sites). The change was reviewed by trial layouts (FR-1 to FR-4 in
the Blackcap-RE Design Review), which moved the snap_* pins to the
committed SRAM's pin edge and gave each SRAM a leaf buffer of its own.

+------------------------------+---------------+---------------+
| Figure, after placement      | R07           | R11           |
+==============================+===============+===============+
| overflowing tracks           | 33,927        | 1,498         |
+------------------------------+---------------+---------------+
| peak, share of die over 100% | 128%, 15.7%   | 111%, 2.0%    |
+------------------------------+---------------+---------------+
| wire length, global route    | 1.75 m        | 1.45 m        |
+------------------------------+---------------+---------------+
| worst setup slack, SS, ideal | +12.6 ps      | +16.4 ps      |
+------------------------------+---------------+---------------+

R12 took an earlier placement of the same arrangement through the new
stages (clock tree with hold repair, global route with repair, detailed
route) of the working tree before commit 0d9c6fa. The router ended with five M4 spacing faults, each at a level
SRAM pin on a corner where two stacked SRAMs abut (y = 44.16 and 86.16 um):

::

    violation type: Metal Spacing
        srcs: net:_030371_ inst:g_lane\[1\].u_lane.g_buf\[0\].u_ram.u_ram
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

Stacked SRAMs now keep a 0.96 um gap (R13), and the router finishes with
no violation. The extracted routes of R12 missed hold at FF by up to
35.3 ps on 348 ends (the end-set SRAM's write data, the context columns'
chain and scan inputs), while the repair command, which times hold on its
own estimates, found no miss. The hold ECO of R13 therefore inserts delay
cells in front of each end that misses on the extracted routes, where the
setup slack at SS can pay for them, and routes the changed nets again. The
R13 layout carried a cell and a net of one name (``clk_core_memory_0``),
which the sign-off netlist reader refused in a first sign-off run (R14,
``--only logic,timing,layout``, stopped after the placement and grid
checks passed). R15 is commit 0d9c6fa with those names made distinct and
with BUFx8 taken out of the tree buffers, whose leaves had driven long
wires at 40 to 50 ps a level.

+--------------------------------------------+---------------+---------------+
| Figure                                     | R13           | R15           |
+============================================+===============+===============+
| clk_core insertion at the tree, estimate   | 441.6 ps      | 430.2 ps      |
+--------------------------------------------+---------------+---------------+
| clk_core skew at the tree, estimate        | 61.7 ps       | 25.4 ps       |
+--------------------------------------------+---------------+---------------+
| overflowing tracks, global route           | 3,367         | 3,489         |
+--------------------------------------------+---------------+---------------+
| router violations, last iteration          | 0             | 0             |
+--------------------------------------------+---------------+---------------+
| hold at FF on the extracted routes, before | -34.9 ps      | -32.8 ps      |
| the ECO                                    |               |               |
+--------------------------------------------+---------------+---------------+
| ends mended by the ECO, delay cells        | 1,097, 1,203  | 1,190, 1,370  |
+--------------------------------------------+---------------+---------------+
| setup at SS, extracted routes              | +36.6 ps      | +45.8 ps      |
+--------------------------------------------+---------------+---------------+
| hold at FF, extracted routes               | -0.5 ps       | -0.2 ps       |
+--------------------------------------------+---------------+---------------+
| clk_core insertion, extracted routes       | 253.2 ps      | 259.3 ps      |
+--------------------------------------------+---------------+---------------+
| clk_core skew, extracted routes            | 52.8 ps       | 52.3 ps       |
+--------------------------------------------+---------------+---------------+
| SLVT share of cells                        | 4.3%          | 6.4%          |
+--------------------------------------------+---------------+---------------+

Slack and clock figures on extracted routes come from the project's own
checks (``make route-check`` and ``make clock-report``), which extract the
routed database with the platform's rules in one session; the sign-off
run extracts and times each corner on its own. The clock estimate at the
tree prices every clock wire as M5, and the routed tree came out 170 ps
faster than that estimate. The hold ECO leaves one end at -0.2 ps.

On R15 the project's own checks pass apart from that end: the floorplan
check (ratio 2.0000, 62.86%, pins by edge, SRAMs at R0 or MY, 25 chains of
29,662 flops, no signal above M7), the displacement report (14,188 scripted
flops, all at their sites), the SLVT share, the clock report, the scan
shift simulation (25 chains pass) and the route check (every endpoint
constrained, 136,631 nets routed, no router violation, every supply pin
connected). The equivalence step proved R13's routed netlist equal to the
RTL with scan held off.

Correction (runs R19 and R20)
=============================

The figures above marked "extracted routes" were timed without the
extracted wires, which reach the timer only through a SPEF that these
scripts did not read back; the record "R19 and R20  Extracted wires in
the own checks, slew limit, sign-off" gives the cause and the figures
with the wires. The hold misses of R12 and R13 before the ECO, and the
delay cells inserted for them, rest on the same timing without wires.
