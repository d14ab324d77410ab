..
   ----------------------------------------------------------------------
   r03_column_loop.rst   Context columns laid out as a loop of words
   ----------------------------------------------------------------------

==========================================
R05 to R07  Context columns as a word loop
==========================================

R04 placed with timing met but could not route: the global route after
placement overflowed on 299,372 tracks, with 31.5% of the die over the
detailed router's capacity and a 227% peak at the mouth of the snapshot
channel. The four nets of 2,236 terminals that stood out are the lanes'
gated pipeline clocks (``u_pipe_gate``), which the clock tree buffers.

The cause was the order of the context columns. They were tiled in index
order, 73 to a tier, so every cut through a lane's block crossed ten
shift-chain wires per bit in each tier, the tier wrap and the link from
the head word back to the tail each ran 240 wires across the whole block,
and the load and store buses entered at the block's west end from the
channel. In R05 the 15 words of each lane form a loop over the two tiers
with the head and the tail under the snapshot channel, and each array keeps
its contexts in one patch. The cost accumulator also gets its own 41-bit
column in adder order. Ordering by slot, so that each context sits beside
the one ten places on, was tried and was about five times worse (117,038
tracks), because it spreads every array's read multiplexers.

+------------------------------+---------------+---------------+---------------+
| Figure                       | R04 (before)  | R05 (loop)    | R07 (d3abcff) |
+==============================+===============+===============+===============+
| netlist                      | 4d3f4ff       | 4d3f4ff       | d3abcff       |
+------------------------------+---------------+---------------+---------------+
| worst setup slack, SS        | +18.2 ps      | +20.4 ps      | +12.6 ps      |
+------------------------------+---------------+---------------+---------------+
| overflowing tracks           | 299,372       | 24,149        | 33,927        |
+------------------------------+---------------+---------------+---------------+
| peak, share of die over 100% | 227%, 31.5%   | 120%, 11.3%   | 128%, 15.7%   |
+------------------------------+---------------+---------------+---------------+
| wire length, global route    | 2.15 m        | 1.63 m        | 1.75 m        |
+------------------------------+---------------+---------------+---------------+
| placed cells (no taps)       | 134,019       | 131,663       | 125,164       |
+------------------------------+---------------+---------------+---------------+

R05 ran the committed scripts of d3abcff on the netlist of 4d3f4ff. R07 is
``make place`` of d3abcff from a clean export: synthesis gives 117,422
cells, 29,666 registers and 26,121 um2 (R06, after the alternate context
words were stored inverted), the die is 308.34 x 154.17 um at 62.88%, and
SLVT is 4.2% of the cells. Its remaining overflow lies on the horizontal
layers (M2 9,300, M4 12,200, M6 12,129 tracks), tightest at (164.2, 39.9)
um, over the lanes' column block. Both checks pass on R07: the floorplan
check (ratio 2.0000, 62.88%, pins, macros at R0 or MY, layers M2 to M7)
and the displacement report (all scripted flops at 0.000 um).

Settings that were tried on the loop order and dropped: column pitches of
1.89 and 2.16 um, tier spacing, routability-driven placement, densities of
0.60 and 0.62, another seed, placement without timing (all within seed
noise, 19,000 to 24,000 tracks); an RC target of 0.85 (worse, 36,000);
clock gates fixed below their columns (worse, 29,500); a layer adjustment
of 0.15 on M4 to M7 (the figure fell to 6,600 but the peak stayed at 120%,
so it only moved the estimate); an M6 strap pitch of 10.8 um (15,600, but
a rough drop estimate rose from 3.7% to 5.7%). A trial with the snapshot
SRAMs at the north corners and lane bands at full height fell to 5,126
tracks at a 115% peak with +22.7 ps. That changes the floorplan of the
plan, so it waits for a review before it is taken.

Not run: clock tree, hold, detailed routing. A rough power-grid analysis
with default activity and no clock tree read 3.7% on VDD and 4.3% on VSS
against the 2% limit; it is not a sign-off figure and needs the real run.
