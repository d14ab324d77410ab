..
   ----------------------------------------------------------------------
   integration.rst   Placing, clocking and powering the blackcap_re macro
   ----------------------------------------------------------------------

==================================
Blackcap-RE Integration Notes
==================================

----------
1  Design
----------

Blackcap-RE is one flat hard macro, ``blackcap_re``, on ASAP7. Its core
clock ``clk_core`` runs at 1.41 GHz (709 ps) and its fabric clock
``clk_fab`` at 400 MHz (2.5 ns). It holds ten SRAMs and, in the layout of
run R25, 131,627 placed cells. The chip carries two instances of the same
macro, one for each encoding pipe, and each is placed, clocked, powered and
tested as this document states. The ports and their behaviour are given in
the Blackcap-RE Interface Specification, and the views that are handed
over in the Hand-off Views document, section 1.

Sections 1 to 10 describe release 1.0, commit 430c512, and section 11
gives what release 1.1 changes. The figures of release 1.0 come
from run R25, which built that commit from a clean clone with ``make
signoff`` (the layout, the views, the whole sign-off run and the
project's own checks), unless a figure names another run. The release run
R26 judged the same build with the release bars of the sign-off command.
The final DEF of R25 equals that of run R24 (commit ff26c2b) byte for
byte, so the few figures that R25 did not measure again are taken from
R24, and their rows say so.

-------------
2  Placement
-------------

2.1  Outline
~~~~~~~~~~~~

The die is 308.34 um by 154.17 um (47,536.8 um²), a 2:1 rectangle long
east to west, with its origin at the south-west corner. The core inside it
is 304.02 um by 149.85 um (555 rows), 2.16 um from each edge. The outline
was fixed at RTL freeze and does not change with the layout.

2.2  Orientations
~~~~~~~~~~~~~~~~~

The block may be placed at R0, MX, MY or R180. Its west and east pins are
on M4, which runs east to west, and its north and south pins are on M5,
which runs north to south, so every pin is entered along the direction of
its layer. The supply straps run north to south on M9, along that layer's
direction. A rotation by 90 degrees would turn all of these across their
layers, so R90, R270 and their mirrored forms are not allowed. The
allowed orientations move the pins as listed below.

===========  =================  ======  ========  ======================  =================
Orientation  Level, descriptor  Result  Snapshot  AHB-Lite, scan, resets  ``clk_core``
===========  =================  ======  ========  ======================  =================
R0           west               east    north     south                   south-west corner
MY           east               west    north     south                   south-east corner
MX           west               east    south     north                   north-west corner
R180         east               west    south     north                   north-east corner
===========  =================  ======  ========  ======================  =================

The positions of section 3 are given at R0. Under MY an x position along
the north or south edge becomes 308.34 um less x, and under MX a y
position along the west or east edge becomes 154.17 um less y. The
orientation of each instance is chosen so that its ``clk_core`` corner
faces the end of the chip's clock spine. The figures of this document do
not depend on the orientation.

2.3  Clock pin
~~~~~~~~~~~~~~

``clk_core`` is one M5 shape on the south edge, 3.18 um from the
south-west corner (section 3), where the chip's clock spine ends beside the
transform block. Inside the block a trunk on M6 and M7 carries it from the
pin to the middle of the lanes (Blackcap-RE Specification, section 4.1).
Note that scan inputs lie on both sides of it at 0.096 um, so the spine
must reach the pin on M5 straight from the south.

2.4  Keep-outs
~~~~~~~~~~~~~~

The abstract obstructs M1 to M8 over the whole die (section 3). The chip
must place no cell and route no wire over the block on those layers, and
reaches the signal pins only at the edges. M9 is open over the block,
because it carries the block's supply straps, and the chip's grid connects
to them there (section 6). Any other wire that the chip puts on M9 over
the block must keep clear of the straps. The signal pins stand at
0.096 um, every second track of their layer, along most of their
stretches, so the chip's wires must arrive at them straight along their
tracks.

---------
3  Pins
---------

The pins are grouped by edge as the Blackcap-RE Specification, section 5
states, and the pin placer sets their positions within each stretch for
every layout. The tables of this section are written by
``scripts/pin_table.py`` from the abstract of run R25 (``make pins``, which
``make views`` runs), and sign-off compares them with those of the
abstract just built.

.. include:: pins.rst

-----------
4  Clocks
-----------

4.1  Core clock
~~~~~~~~~~~~~~~

The insertion delay of ``clk_core`` is the latest arrival at any of its
29,593 registers and ten SRAM clock pins, with the 5% late derate of the
constraints, and the skew is that arrival less the earliest. Both are
measured from the pin on the routed tree of run R25 with its extracted
wires. The project's clock report (``make clock-report``) times SS only,
so the TT and FF figures come from the same report run on a copy of the
R24 database with the corner set to TT and to FF. The figures are listed
below.

======  ==============  ===========  ==================================
Corner  Insertion       Skew         Latest sink
======  ==============  ===========  ==================================
SS      366.9 ps        40.1 ps      a context flop of lane 3
TT      285.6 ps        32.5 ps      a context flop of lane 3
FF      246.2 ps        32.2 ps      a header flop of lane 3
limit   380 ps at SS    60 ps at SS
======  ==============  ===========  ==================================

The port budgets of section 7 count from the mean arrival of the clock at
the block's registers, so the chip balances the clocks of the neighbours
that launch into the block's ports or capture from them to that mean
arrival. The
sign-off run R25 measured it as listed below, with the spread of the
1,413 port registers of ``clk_core`` around it.

======  ====================  ====================  ===================
Corner  ``clk_core`` mean     ``clk_fab`` mean      Port registers,
        arrival               arrival               ``clk_core``
======  ====================  ====================  ===================
SS      325.0 ps              75.2 ps               within 11.8 ps
TT      255.8 ps              56.0 ps               within 12.7 ps
FF      219.8 ps              46.5 ps               within 13.8 ps
======  ====================  ====================  ===================

The port registers may stray at most 35.45 ps (5% of the period) from the
mean.

4.2  Fabric clock
~~~~~~~~~~~~~~~~~

``clk_fab`` serves only the AHB slave and the fabric half of the bridge,
and is asynchronous to ``clk_core`` (Blackcap-RE Specification,
section 4.1). The chip need not balance it with ``clk_core``. Its pin is
on the south edge among the AHB-Lite pins, and its mean arrival is listed
in section 4.1.

4.3  Modes
~~~~~~~~~~

The block is timed in two modes, listed below. Capture in test is timed by
the func constraints.

=====  ==========================  ===========  ===========  ======================
Mode   ``test_mode``, ``scan_en``  clk_core     clk_fab      Use
=====  ==========================  ===========  ===========  ======================
func   0, 0                        709 ps       2.5 ns       normal operation, and
                                                             capture in test
shift  1, 1                        5 ns         5 ns         scan shift at 200 MHz
=====  ==========================  ===========  ===========  ======================

Both modes add a setup uncertainty of 21 ps on ``clk_core`` and 75 ps on
``clk_fab``, and a hold uncertainty of 10 ps on both.

-----------
5  Resets
-----------

``rst_core_n`` resets the core domain and ``rst_fab_n`` the fabric
domain. Each is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain, so the chip may drive either
from any source without aligning its release to a clock. ``rst_fab_n``
must meet the minimum low time of the Blackcap-RE Interface
Specification, section 8. In the func mode
the constraints bound only the wire from the pin to its synchronizer, to
one period of its clock. In the shift mode the reset pins are timed as
data, with the tester's budget of section 8.

A core reset alone clears the lanes, the descriptor queue, the start sets,
the slots and the register bank, and every SRAM word is taken as unknown
until it is written again. The fabric domain keeps running and records the
reset in ``CORE_RST``. A fabric reset alone clears the AHB slave and the
fabric half of the bridge, and the core streams go on. The Interface
Specification gives each reset alone and sets no order between them, and
since each acts on its own domain the two may be released in either order.

While a reset is asserted, no port accepts a transfer for the logic behind
it. The register bank is cleared by a core reset, so a descriptor that
starts from the init set returns ``no_start`` until software has written
INIT and set ``CTRL.init_valid``. The behaviour of every port during and
after each reset, with the edges at which the ready outputs rise and from
which a transfer through the bridge completes, is given in the Blackcap-RE
Interface Specification, section 8, and what each reset clears in the
Blackcap-RE Specification, section 4.2.

----------
6  Power
----------

6.1  Supply pins
~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are 14 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north to south over the full height of the core, with
each ``VSS`` strap 3.2 um west of a ``VDD`` strap (section 3). The chip's grid must connect
to every strap of both rails, because the drop analysis of section 6.3
feeds the block at all of them.

6.2  Power
~~~~~~~~~~

The sign-off run R25 measured the power of one block at TT in the func
mode, with the activity of the testbench's
sustained workload of dense 16x16 candidates (2,782 ns). The figures are
listed below.

==============================  ===========
Part                            Power
==============================  ===========
total                           113.4 mW
internal                        78.1 mW
switching                       18.8 mW
leakage                         1.5 mW
of the total, the clock tree    15.8 mW
of the total, the ten SRAMs     54.5 mW
==============================  ===========

Two instances draw 226.7 mW, and one draws about 162 mA at 0.70 V. These
figures are estimates, because the SRAM power is what their typical-only
views state, and the activity comes from a simulation without cell delays,
which leaves out glitches.

6.3  Static IR drop
~~~~~~~~~~~~~~~~~~~

The specification limits the static drop to 2% of the supply on each rail,
counting 1.5 mW for each SRAM. The sign-off run R25 measured it at TT
with ideal supplies at the 14 straps of each rail. The
results are listed below.

=====  ==========  ========  =====  ===================================
Rail   Drop        Drop      Limit  Worst point (x, y in um)
=====  ==========  ========  =====  ===================================
VDD    1.50%       10.5 mV   2%     SRAM clock buffer at (139.968, 150.930)
VSS    1.50%       10.5 mV   2%     SRAM clock buffer at (139.968, 151.200)
=====  ==========  ========  =====  ===================================

In a hierarchy the drops of the levels add, and the limit is shared out
between them. The 2% is the block's share, measured from its straps, and
the chip's grid adds its own drop from the chip's supply to the straps of
each instance. The chip's grid must therefore keep that drop within the
chip's budget less the block's 2% on each rail, and it counts the block at
its share rather than at the measured figure, which is an estimate.

-----------
7  Timing
-----------

7.1  Port budgets
~~~~~~~~~~~~~~~~~

Each port has an external delay that the chip must meet, counted from the
mean arrival of the port's clock at the block's registers (section 4.1).
The budgets are listed below with the margin that they leave inside the
block, which is the period less the external delay and the setup
uncertainty. The minimum external delay is 0 on every port.

=====  ==============================  ========  ======  ========  ========
Mode   Ports                           Clock     Period  External  Inside
=====  ==============================  ========  ======  ========  ========
func   ``lvl_*``, ``desc_*``           clk_core  709 ps  320 ps    368 ps
func   ``snap_*``                      clk_core  709 ps  355 ps    333 ps
func   ``res_*``                       clk_core  709 ps  285 ps    403 ps
func   ``ahb_*``                       clk_fab   2.5 ns  1.1 ns    1,325 ps
func   scan ports of chains 0 to 23    clk_core  709 ps  320 ps    368 ps
func   scan ports of chain 24          clk_fab   2.5 ns  1.1 ns    1,325 ps
shift  every timed port of clk_core    clk_core  5 ns    1.0 ns    3,979 ps
shift  every timed port of clk_fab     clk_fab   5 ns    1.0 ns    3,925 ps
=====  ==============================  ========  ======  ========  ========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 4 fF in the constraints. A chip-level timer that has no view of the
block's registers uses the SDC views, which hold the same budgets as
numbers counted from an ideal clock edge at the port, with the clock
arrival that each delay stands for written above it (Hand-off Views,
section 2). The timing models of the block at SS, TT and FF, which the
same section describes, serve a timer that treats the block as one cell.

7.2  Margins
~~~~~~~~~~~~

The worst slack of the sign-off run R25, with its
extracted wires and 5% OCV, is listed below for each mode and corner.

======  ===========  ==========  ===========  ==========
Corner  func setup   func hold   shift setup  shift hold
======  ===========  ==========  ===========  ==========
SS      +24.2 ps     +18.4 ps    +339.6 ps    +18.4 ps
TT      +109.7 ps    +13.4 ps    +469.8 ps    +13.4 ps
FF      +152.3 ps    +6.5 ps     +539.0 ps    +6.5 ps
======  ===========  ==========  ===========  ==========

The worst setup path at SS in func starts at a port (``snap_first`` to
the snapshot manager's queue), so it is the 355 ps budget of the snapshot
port that has 24.2 ps left. The worst hold path at FF enters at
``snap_data[22]``.

The project's own timing of run R25, with its extracted wires, gives a
worst setup slack of +15.0 ps at SS in func, on the same path from
``snap_first``, and a worst hold slack of +8.5 ps at FF, from lane 2's
context register file into the snapshot manager's load register. It
times the func mode at SS and FF only, and it reads the input ports' hold
up to about 10 ps higher than sign-off, which takes another register for
the mean arrival and clocks the writer's input registers later (run
record of R23).

---------
8  Test
---------

The block has full scan in 25 chains of 29,716 flops in all, which are
listed below for run R25.
Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and never mixes
clocks.

============  ============  ==========================================
Chains        Clock         Flops in each chain
============  ============  ==========================================
0 to 23       ``clk_core``  1,233 in 13 chains and 1,232 in 11 chains
24            ``clk_fab``   135
============  ============  ==========================================

Some chains invert, so that ``scan_out`` shows the complement of what
entered ``scan_in``. The scan table of the Hand-off Views document,
section 3, gives the polarity and the first and last flop of each chain.

For a shift, ``test_mode`` and ``scan_en`` are held at 1 and both clocks
run at 200 MHz. Every timed port then has the tester's budget of 1.0 ns,
and in this mode the reset pins drive the resets straight through their
synchronizers. Both test inputs are held steady through the whole shift and
are not timed as signals, so the tester must set them before the first
shift edge and keep them there. Their settling time through the
``scan_en`` buffer tree (1,460 buffers in 17 levels in run R25) has not
been measured. In the func mode both are held at 0.

----------------------------------------
9  Estimates and parts left unchecked
----------------------------------------

The SRAM views of the kit are typical only. The constraints give the SRAMs
twice the derate of the other cells (10%), and at SS and FF every path
that reaches an SRAM is an estimate, as is the minimum period of
``clk_core`` in the timing models. The loads of the SRAM clock pins come
from the typical views at every corner, so the arrivals at those pins are
estimates too. The power of section 6.2 and the IR drop
of section 6.3 rest on the SRAM power that the typical views and the
1.5 mW counted for each SRAM give, and are estimates.

Sign-off's DRC check ran its deck on 100 of the die's 496 windows, as the
check draws them, in runs R25 and R26. The other 396 windows were not
checked. The SRAMs have no layout in the kit, so DRC and LVS take them as
their LEF pins only.

The release run R26 applied the sign-off command's release bars, under
which nothing may stand open, to the build of R25.

---------------------------
10  Sources of the figures
---------------------------

The figures come from the reports below, where a later run of the same
kind will give them again.

=================================  =====  =========================================================
Figures                            Run    Source
=================================  =====  =========================================================
pins, supply straps, obstructions  R25    the abstract, through ``make pins``
insertion delay, skew at SS        R25    ``build/layout/reports/clock_report.rpt``
insertion delay, skew at TT, FF    R24    the same report with ``CORNER`` set to TT and FF
own setup and hold slack           R25    ``route_paths.rpt``, ``route_hold.rpt`` in
                                          ``build/layout/reports``
scan chains                        R25    ``build/layout/reports/scan_chains.rpt``
mean arrival, port registers       R25    ``build/signoff/full/report.json``, figures
                                          ``clock_arrival_*`` and the clocks check
power                              R25    the same, ``power_mw`` and the power figures
IR drop                            R25    the same, ``ir_drop_pct`` and the ir check
slack by mode and corner           R25    the same, ``setup_slack_*``, ``hold_slack_*``
DRC windows                        R25    the same, the drc check's notes
=================================  =====  =========================================================

-----------------
11  Release 1.1
-----------------

11.1  Changes
~~~~~~~~~~~~~

Release 1.1, commit 4af296b, is release 1.0's routed layout with a
functional ECO. It adds two read-only 32-bit counters to the register
bank and 616 spare cells (Blackcap-RE Specification, section 9). Ports,
pins, the outline, the supply straps, the clocks and the SRAMs are those
of release 1.0, so sections 2, 3, 5 and 6.1 hold unchanged and the
abstract is the same file. Its figures come from run R32, which built
commit cbb99a5 from a clean clone with ``make eco-signoff`` (release
1.0's layout, the ECO, the views of release 1.1, the whole sign-off run
and the project's own checks), unless a figure names another run. The
release commit differs from cbb99a5 only in the recorded figures and a
script that counts DRC windows, and the release run R33 judged the same
build. The views are committed under ``views/1.1``.

11.2  Register map
~~~~~~~~~~~~~~~~~~

The registers of ``reg_bank`` in release 1.1 are listed below. The fields
and the behaviour of each are given in the Blackcap-RE Interface
Specification, section 7, and the timing of the counters in its
section 10.

==============  ================  =========  =====  ==========================================
Offset          Name              Access     Reset  Contents
==============  ================  =========  =====  ==========================================
0x000           ID                RO         fixed  0x42435245
0x004           CTRL              RW         0      ``init_valid``
0x008           STATUS            RO, W1C    0      framing errors, ``init_in_use``,
                                                    ``committed_valid``, ``generation``
0x00C           CORE_RST          W1C        1      ``core_reset_seen``
0x010           PERF_RESULTS      RO, WC     0      results taken at the result port (new)
0x014           PERF_LVL_STALL    RO, WC     0      cycles with ``lvl_valid`` high and
                                                    ``lvl_ready`` low (new)
0x100 to 0x190  INIT              RW         0      init values of the 145 contexts
==============  ================  =========  =====  ==========================================

A write of any value to either counter clears both. A core reset clears
them and a fabric reset keeps them. Every other aligned offset answers
ERROR, as in release 1.0.

11.3  Figures
~~~~~~~~~~~~~

The figures of release 1.1 are listed below beside those of release 1.0
(runs R25 and R26). Slack is the worst of the mode at the corner named,
with extracted wires and 5% OCV.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
setup slack, func SS, TT, FF           +24.2, +109.7,          +8.0, +109.3,
                                       +152.3 ps               +151.1 ps
setup slack, shift SS, TT, FF          +339.6, +469.8,         +339.2, +470.7,
                                       +539.0 ps               +539.1 ps
hold slack, SS, TT, FF, both modes     +18.4, +13.4, +6.5 ps   +18.7, +13.7, +5.7 ps
worst input-port setup, func SS        +24.2 ps (snap_first)   +21.1 ps (lvl_valid)
clk_core mean arrival SS, TT, FF       325.0, 255.8, 219.8 ps  325.3, 256.1, 220.0 ps
port skew, func SS                     11.8 ps of 35.5 ps      11.9 ps of 35.5 ps
clock slew at TT                       32.6 ps                 36.7 ps
IR drop VDD, VSS                       1.50%, 1.50%            1.50%, 1.50%
power on the workload                  113.4 mW                113.1 mW
synthesized cells (sign-off count)     116,408                 116,657
placed cells without fill              131,627                 132,609
cell area, wire length                 21,128 um2,             21,260 um2,
                                       1,202,407 um            1,217,902 um
scan flops on chains                   29,716                  29,790
=====================================  ======================  ======================

The worst setup path of release 1.1 at SS runs from the stall event flop
``u_cb_writer.lvl_stall`` to the top bit of ``perf_lvl_stall``, 210 um
away. The worst hold path at FF enters at ``snap_data[22]``, as in
release 1.0. Both margins are lower than release 1.0's and are open items
of the README. The power of release 1.1 on the workload is 0.3 mW below
release 1.0's, although it has more cells; the cause was not traced.

11.4  Spare cells
~~~~~~~~~~~~~~~~~

The 616 spare cells stand in 56 clusters on a grid of about 25 um over
the standard-cell area, each of two NAND2x1, two NOR2x1, two INVx1, one
BUFx2, one AO21x1, one OA21x2, one AO22x1 and one SDFHx1, with one TIELOx1
that ties their inputs. ``views/1.1/blackcap_re_spares.txt`` gives the
name, cell and place of each, and ``scripts/nearest_spares.py`` lists the
nearest spares of each kind to an instance. A later metal-only change
connects them on the layers above M1. The spare flops are on no scan
chain and are left out of the scan table by their prefix ``spare_``.

