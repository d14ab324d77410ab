..
   ----------------------------------------------------------------------
   spec.rst   Specification of the Blackcap-RE rate estimator
   ----------------------------------------------------------------------

=============================
Blackcap-RE Specification
=============================

:Revision: 1.1

----------
1  Design
----------

Blackcap-RE estimates the bit cost of intra sub-partition (ISP) candidates
for the luma residual of a VVC encoder. Mode decision sends each candidate
as a 64-bit descriptor and a packet of quantized 16-bit levels. The block
codes the two or four strips of the candidate in order, with the CABAC
context states carried from one strip to the next as the entropy coder will
carry them, and returns the cost in units of 1/32768 bit. The chip holds two
copies, one for each encoding pipe.

The block is one flat hard macro on ASAP7 with the top module
``blackcap_re``. The core clock ``clk_core`` runs at 1.41 GHz (709 ps) and
the fabric clock ``clk_fab`` at 400 MHz. Four identical lanes
(``LANES = 4``) work side by side, each on a separate candidate, at one
coefficient position per cycle. The block has ten SRAM macros. The plan
estimated about 84,000 placed cells. The frozen RTL synthesizes to
116,418 cells and places to 131,627 (section 7).

Release 1.0 is signed off. Release 1.1 adds two performance counters to
the register bank, and spare cells, as a functional ECO on the routed
database of release 1.0 (section 9).

The ports, the descriptor, level, result and snapshot layouts, the register
map and the behaviour at the ports are given in the Blackcap-RE Interface
Specification. This document fixes the cost that the block computes, the
architecture, and the physical plan.

The units are listed in the table below.

+-------------------------------+--------------------------------+---------------------------+
| Unit                          | Modules                        | Copies                    |
+===============================+================================+===========================+
| Coefficient buffers and strip | ``cb_writer``, ``lane_seq``,   | one writer, and per lane  |
| sequencer                     | ``lvl_buf_ram``                | one sequencer and two     |
|                               |                                | buffers                   |
+-------------------------------+--------------------------------+---------------------------+
| Template unit                 | ``lane_tpl``                   | per lane                  |
+-------------------------------+--------------------------------+---------------------------+
| Context register file         | ``lane_ctx``                   | per lane                  |
+-------------------------------+--------------------------------+---------------------------+
| Fractional-bit lookup and     | ``lane_cost``                  | per lane                  |
| cost accumulators             |                                |                           |
+-------------------------------+--------------------------------+---------------------------+
| Combiner                      | ``lane_comb``                  | per lane                  |
+-------------------------------+--------------------------------+---------------------------+
| AHB-Lite register bank        | ``ahb_slave``, ``ahb_bridge``, | one                       |
|                               | ``reg_bank``                   |                           |
+-------------------------------+--------------------------------+---------------------------+
| Snapshot manager              | ``snap_mgr``, ``snap_ram``     | one                       |
+-------------------------------+--------------------------------+---------------------------+
| Result arbiter                | ``res_arb``                    | one                       |
+-------------------------------+--------------------------------+---------------------------+
| Lane wrapper                  | ``lane``                       | per lane                  |
+-------------------------------+--------------------------------+---------------------------+
| Clock gate, synchronizers     | ``clk_gate``, ``reset_sync``,  | as needed                 |
|                               | ``sync_2ff``                   |                           |
+-------------------------------+--------------------------------+---------------------------+

Shared types are in ``re_pkg``, and the constant tables of section 2.3 and
section 2.4 are in ``re_tables_pkg``.

-------------------
2  Cost definition
-------------------

The cost of a candidate is the number of bits, in units of 1/32768 bit, that
CABAC spends on the regular residual coding of its N luma transform blocks
(Versatile Video Coding, clause 7.3.11.11, without transform skip) and on
their ``tu_y_coded_flag`` bins. Nothing else of the coding unit is costed.
The rules below fix the cost bit for bit, and the reference model and the
RTL implement them as written.

2.1  Candidates and strips
~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is a coding unit (CU) of W x H luma samples with W and H in
{4, 8, 16, 32}, except 4x4. A horizontal split gives N strips of
W x H/N samples and a vertical split gives N strips of W/N x H samples.
N is 2 for 4x8 and 8x4 and 4 for all other shapes. Strip k (k = 0 to N - 1)
starts at CU sample (0, k h) for a horizontal split and (k w, 0) for a
vertical split, where w x h is the strip size. Strips are coded in the
order 0 to N - 1.

Each strip of log2 size (lw, lh) is divided into coefficient groups (CGs)
of log2 size (sbw, sbh), derived as in the residual coding syntax
(Versatile Video Coding, clause 7.3.11.11)::

    sb = (min(lw, lh) < 2) ? 1 : 2
    sbw = sb
    sbh = sb
    if (lw + lh > 3)
        if (lw < 2)       { sbw = lw; sbh = 4 - lw }
        else if (lh < 2)  { sbh = lh; sbw = 4 - lh }

All strips of this block hold at least 16 samples, so each CG holds
16 coefficients. The table below lists all 30 cases. The CG grid is given
as columns x rows, and the last column is the context-coded bin budget of
section 2.6.

=====  =====  =====  ======  ====  =======  ======
CU     Split  Strip  Strips  CG    CG grid  Budget
=====  =====  =====  ======  ====  =======  ======
4x8    H      4x4    2       4x4   1x1      28
4x8    V      2x8    2       2x8   1x1      28
4x16   H      4x4    4       4x4   1x1      28
4x16   V      1x16   4       1x16  1x1      28
4x32   H      4x8    4       4x4   1x2      56
4x32   V      1x32   4       1x16  1x2      56
8x4    H      8x2    2       8x2   1x1      28
8x4    V      4x4    2       4x4   1x1      28
8x8    H      8x2    4       8x2   1x1      28
8x8    V      2x8    4       2x8   1x1      28
8x16   H      8x4    4       4x4   2x1      56
8x16   V      2x16   4       2x8   1x2      56
8x32   H      8x8    4       4x4   2x2      112
8x32   V      2x32   4       2x8   1x4      112
16x4   H      16x1   4       16x1  1x1      28
16x4   V      4x4    4       4x4   1x1      28
16x8   H      16x2   4       8x2   2x1      56
16x8   V      4x8    4       4x4   1x2      56
16x16  H      16x4   4       4x4   4x1      112
16x16  V      4x16   4       4x4   1x4      112
16x32  H      16x8   4       4x4   4x2      224
16x32  V      4x32   4       4x4   1x8      224
32x4   H      32x1   4       16x1  2x1      56
32x4   V      8x4    4       4x4   2x1      56
32x8   H      32x2   4       8x2   4x1      112
32x8   V      8x8    4       4x4   2x2      112
32x16  H      32x4   4       4x4   8x1      224
32x16  V      8x16   4       4x4   2x4      224
32x32  H      32x8   4       4x4   8x2      448
32x32  V      8x32   4       4x4   2x8      448
=====  =====  =====  ======  ====  =======  ======

A strip holds at most 16 CGs.

2.2  Scan order
~~~~~~~~~~~~~~~

Positions are ordered by the up-right diagonal scan (Versatile Video
Coding, clause 6.5.3). For a block of bw x bh positions the forward order
is built as follows::

    i = 0; x = 0; y = 0
    while (i < bw * bh)
        while (y >= 0)
            if (x < bw && y < bh) { scan[i] = (x, y); i = i + 1 }
            y = y - 1; x = x + 1
        y = x; x = 0

The CG grid of a strip is ordered by the same rule applied to the grid, and
the positions inside a CG by the rule applied to the CG shape. The scan
index of a position is 16 times the forward index of its CG plus its
forward index inside the CG. Coding runs in reverse. CGs are coded from the
CG that holds the last significant position (``lastSubBlock``) down to CG 0,
and positions from 15 down to 0, starting in the last CG at the last
significant position (``lastScanPos``).

2.3  Context states
~~~~~~~~~~~~~~~~~~~

Each lane holds the 145 luma contexts of residual coding. A context has two
probability states, ``s0`` (pStateIdx0, 10 bits) and ``s1`` (pStateIdx1,
14 bits). The context index c is the base of its array plus the ctxInc of
the bin, and the arrays are placed as the table below shows.

==========  ====================================================  ========  =================
Index c     Syntax element (luma)                                 Contexts  Updated by
==========  ====================================================  ========  =================
0 to 35     ``sig_coeff_flag``, three quantizer-state sets of 12  36        position pipeline
36 to 56    ``abs_level_gtx_flag[n][0]`` (gt1)                    21        position pipeline
57 to 77    ``par_level_flag``                                    21        position pipeline
78 to 98    ``abs_level_gtx_flag[n][1]`` (gt3)                    21        position pipeline
99 to 100   ``sb_coded_flag`` (csbf)                              2         combiner
101 to 120  ``last_sig_coeff_x_prefix``                           20        combiner
121 to 140  ``last_sig_coeff_y_prefix``                           20        combiner
141 to 144  ``tu_y_coded_flag`` (cbf)                             4         combiner
==========  ====================================================  ========  =================

A context set travels as 15 context words of 256 bits, on the load bus,
in the store data, on the snapshot port and in the snapshot SRAMs. Context c
lies in word c / 10 (integer division) at bits
[24 (c mod 10) + 23 : 24 (c mod 10)]. Within its field, ``s0`` takes bits
[9:0] and ``s1`` bits [23:10]. Fields that hold no context (bits [255:240]
of each word, and bits [239:120] of word 14) are written as zero by the
block and ignored on input.

Each context adapts with two window shifts (Versatile Video Coding,
clause 9.3.2.2). The standard assigns a shift index ``shiftIdx`` to each
context, and the shifts follow from it::

    shift0 = (shiftIdx >> 2) + 2
    shift1 = (shiftIdx & 3) + 3 + shift0

The 145 pairs are constants of the RTL, in the arrays ``CTX_SHIFT0`` and
``CTX_SHIFT1`` of the package ``re_tables_pkg`` (``rtl/re_tables_pkg.sv``).
The package is generated by ``model/gen_tables.tcl`` from the standard's
shiftIdx tables and is not edited by hand.

A bin b updates its context as in the state transition process (Versatile
Video Coding, clause 9.3.4.3.2.2)::

    s0' = s0 - (s0 >> shift0) + ((1023 * b) >> shift0)
    s1' = s1 - (s1 >> shift1) + ((16383 * b) >> shift1)

An init set is built from one 7-bit value ``p`` (preCtxState) for each
context, which software computes from the initValue and the slice QP
(Versatile Video Coding, clause 9.3.2.2). The states are ``s0 = p << 3``
and ``s1 = p << 7``.

2.4  Fractional bits
~~~~~~~~~~~~~~~~~~~~

The cost of a context-coded bin is looked up from the state of its context
before the bin updates it. The probability index is taken from the upper
bits of the combined state::

    pState = s1 + 16 * s0          (15 bits)
    idx    = pState >> 8           (0 to 127)

    cost(b = 1) = FRAC_BITS[idx]
    cost(b = 0) = FRAC_BITS[127 - idx]

The table ``FRAC_BITS`` has 128 entries of 19 bits, defined by this design
rather than by the standard::

    FRAC_BITS[i] = floor(0.5 + 32768 * -log2((i + 0.5) / 128))

It lies in ``re_tables_pkg`` beside the window shifts, from the same
generator. Entry 0 is 262,144, entry 63 is 33,139, entry 64 is 32,400 and
entry 127 is 185. No entry lies on a rounding tie, because log2(2i + 1) is
irrational for i > 0. A bypass bin costs 32,768. The cost of a candidate is
accumulated in 40 bits.

2.5  Strip-level bins
~~~~~~~~~~~~~~~~~~~~~

The combiner costs three kinds of bins for each strip. Their arrays are
disjoint from those of the position pipeline, so only the order within each
array affects the cost. Within an array the bins are coded strip by strip
in strip order.

**Coded block flag.** A strip has ``cbf = 1`` when it holds a non-zero
level. The ``tu_y_coded_flag`` of strip k uses ctxInc ``2 + cbf(k - 1)``,
with ``cbf(-1) = 0`` (Versatile Video Coding, clause 9.3.4.2.1, the ctxInc
assignment for ISP). The flag is coded for each strip, except for the last
strip when all earlier strips have ``cbf = 0``. That flag is inferred to be
1 and costs nothing. Only contexts 143 and 144 of the array are used. A
strip with ``cbf = 0`` costs its flag and nothing else. A candidate in which
all strips are zero cannot be coded and is reported as described in the
Blackcap-RE Interface Specification, section 5.

**Last position.** ``LastSignificantCoeffX`` and ``LastSignificantCoeffY``
are the strip coordinates of the non-zero level with the highest scan index.
Each component v is binarized against its log2 strip size l (lw for X, lh
for Y) as in clause 9.3.3 and clause 7.4.11.11 of Versatile Video Coding.
A component with l = 0 is not coded. Otherwise::

    cMax      = (min(l, 5) << 1) - 1
    groupIdx  = {0,1,2,3,4,4,5,5,6,6,6,6,7,7,7,7,
                 8,8,8,8,8,8,8,8,9,9,9,9,9,9,9,9}     (v = 0 to 31)
    prefix    = groupIdx[v]
    bins      = prefix + (prefix < cMax ? 1 : 0)      (bin j is 1 for j < prefix)
    suffix    = (prefix > 3) ? (prefix >> 1) - 1 : 0  (bypass bins)

The prefix bins are context coded (Versatile Video Coding,
clause 9.3.4.2.4)::

    offsetY   = {0, 0, 3, 6, 10, 15}
    ctxOffset = offsetY[l - 1]
    ctxShift  = (l + 1) >> 2
    ctxInc(j) = (j >> ctxShift) + ctxOffset

X uses the ``last_sig_coeff_x_prefix`` array and Y the
``last_sig_coeff_y_prefix`` array.

**Coded sub-block flag.** For each CG i with 0 < i < ``lastSubBlock`` a
``sb_coded_flag`` is coded, with bin 1 when the CG holds a non-zero level.
The flags of CG ``lastSubBlock`` and CG 0 are inferred to be 1 and cost
nothing. The ctxInc is ``min(csbf(right) + csbf(below), 1)``, where right is
CG (cx + 1, cy) and below is CG (cx, cy + 1), an inferred flag counts as 1
and a CG outside the grid counts as 0 (Versatile Video Coding,
clause 9.3.4.2, ctxInc of ``sb_coded_flag``). The flags of a strip are coded
in descending CG order.

2.6  Position bins
~~~~~~~~~~~~~~~~~~

The positions of a strip are walked in coding order. In the last CG the walk
starts at ``lastScanPos``. Each other CG with a coded flag of 1, and CG 0,
is walked from n = 15 down to 0. CGs with a coded flag of 0 take no
positions. The rules follow the residual coding syntax (Versatile Video
Coding, clause 7.3.11.11).

Two variables are reset at the start of each strip::

    RemCcbs = ((1 << (lw + lh)) * 7) >> 2       (context-coded bin budget)
    QState  = 0

For a level with magnitude a the pass-1 value and the remainder are::

    pass1(a) = (a < 4) ? a : 4 + (a & 1)
    rem(a)   = (a - pass1(a)) >> 1

**Template.** The five neighbours (x + 1, y), (x + 2, y), (x, y + 1),
(x, y + 2) and (x + 1, y + 1) that lie inside the strip are summed
(Versatile Video Coding, clause 9.3.4.2.7). A neighbour outside the strip
counts as zero. All neighbours have a higher scan index than the position,
so their levels are final when it is coded::

    sumP1  = sum of pass1(a) over the neighbours
    numSig = number of neighbours with a > 0
    sumAbs = sum of a over the neighbours
    d      = x + y                               (strip coordinates)

A neighbour magnitude may be stored as ``min(a, 48 + (a & 1))`` to narrow
the sums. This keeps its parity and pass-1 value, and any sum that it
changes is at least 48, where the Rice parameter is 3 either way. Clipping
to 63 would change the parity of even magnitudes and is not allowed.

**Context indices.** The ctxInc of ``sig_coeff_flag`` is (Versatile Video
Coding, clause 9.3.4.2.8)::

    inc = min((sumP1 + 1) >> 1, 3) + (d < 2 ? 8 : (d < 5 ? 4 : 0))
    ctx = 12 * max(0, QState - 1) + inc

The flags gt1, parity and gt3 share one ctxInc, each in its own array of 21
(Versatile Video Coding, clause 9.3.4.2.9). It is 0 at the last significant
position, and elsewhere::

    min(sumP1 - numSig, 4) + 1 + (d == 0 ? 15 : (d < 3 ? 10 : (d < 10 ? 5 : 0)))

**Rice parameter.** With base level bl (Versatile Video Coding,
clause 9.3.3.2)::

    s    = clip(0, 31, sumAbs - 5 * bl)
    RICE = {0,0,0,0,0,0,0,1,1,1,1,1,1,1,2,2,2,2,2,2,2,2,2,2,2,2,2,2,3,3,3,3}
    r    = RICE[s]

**Bypass length.** The bins of ``abs_remainder`` and ``dec_abs_level`` for a
value v and Rice parameter r are counted with a prefix cutoff of 5, a
log2 transform range of 15 and a prefix of at most 17 bins (Versatile Video
Coding, clause 9.3.3.11 and clause 9.3.3.12)::

    riceBits(v, r) = (v >> r) + 1 + r                    if v < (5 << r)
                   = 2p - 4 + r                          if ((1 << (p - 5)) + 4) << r <= v
                                                            < ((1 << (p - 4)) + 4) << r,
                                                            p = 5 to 16
                   = 32                                  if v >= ((1 << 12) + 4) << r

**Walk.** Each position runs in one of two modes. A position runs in mode 0
when ``RemCcbs >= 4`` as it is reached, and in mode 1 otherwise. Because
the budget only falls, all positions of the strip after the first mode-1
position also run in mode 1.

In mode 0:

* ``sig_coeff_flag`` is coded, and ``RemCcbs`` falls by 1, unless the
  position is the last significant position or its DC is inferred. The DC
  (n = 0) of a CG with 0 < i < ``lastSubBlock`` is inferred to be
  significant when no earlier position of that CG had ``sig = 1``.
* When a > 0, gt1 is coded with bin (a > 1), and ``RemCcbs`` falls by 1.
* When a > 1, parity is coded with bin ((a - 2) & 1) and gt3 with bin
  (a > 3), and ``RemCcbs`` falls by 2.
* When a > 3, the bypass bins ``riceBits(rem(a), r)`` are added, with r
  from base level 4.
* With dependent quantization, ``QState = QTRANS[QState][pass1(a) & 1]``.

In mode 1 (``dec_abs_level``), r is taken from base level 0, and::

    zeroPos = ((QState < 2) ? 1 : 2) << r
    v       = (a == 0) ? zeroPos : ((a <= zeroPos) ? a - 1 : a)

``riceBits(v, r)`` bypass bins are added, and with dependent quantization
``QState = QTRANS[QState][a & 1]``. The transition table is
``QTRANS = {{0,2},{2,0},{1,3},{3,1}}``. Without dependent quantization
QState stays 0.

**Signs.** Each non-zero level costs one bypass bin for its sign, except a
hidden sign. Sign hiding applies only when ``sign_hiding = 1`` and
``dep_quant = 0``. For each CG, let first and last be the lowest and highest
n with a > 0 among its walked positions. When ``last - first > 3`` the sign
of position first is hidden and costs nothing.

2.7  Special candidates
~~~~~~~~~~~~~~~~~~~~~~~

A candidate without a valid start set, a 4x4 descriptor, a packet cut short
and an all-zero candidate are costed as the Blackcap-RE Interface
Specification, section 5 states. A candidate without a valid start set, a
4x4 candidate and an all-zero candidate update no context.

----------------
3  Architecture
----------------

3.1  Data flow
~~~~~~~~~~~~~~

A candidate passes through the block in five steps.

1. ``cb_writer`` binds the descriptor to its start set in the cycle after
   its acceptance and puts it into a four-entry queue (section 3.2). It
   pairs the oldest descriptor still without levels with the next level
   packet, whose first beat must carry the same tag, and writes the levels
   into a free lane buffer at one 64-bit word per cycle. The buffer is the
   next one of the lowest lane whose two buffers are both free, or else of
   the lowest lane whose next buffer is free (each lane fills its buffers
   alternately). A 128-bit beat
   therefore takes two cycles, and the level stream runs at half rate.
   Word k of a buffer holds levels 4k to 4k + 3 of the CU in raster order. While it writes, the writer records for each strip the
   cbf, the last scan index, ``LastSignificantCoeffX`` and
   ``LastSignificantCoeffY``, and a 16-bit map of the CGs that hold a
   non-zero level. It then writes the candidate header and marks the buffer
   complete.
2. When the buffer is complete and the last update of the previous
   candidate is in the register file, the lane runs a start-set job with
   ``snap_mgr``. The job shifts the new start set into the register file
   from the 256-bit load bus, one word a step. The words that leave the
   head of the register file are the previous end set, which is stored
   when that candidate asked for a slot.
3. ``lane_seq`` walks the strips in order, and the CGs and positions of
   each strip in reverse diagonal order (section 2.2). It reads the SRAM
   word of each position in that position's cycle. CGs with a coded flag of
   0 take no position cycles.
4. ``lane_tpl`` derives the bins, context indices, Rice parameter,
   quantizer state and remaining budget of each position from the levels
   alone. ``lane_ctx`` updates the four position arrays, ``lane_cost``
   looks up the fractional bits and adds the bypass bins, and
   ``lane_comb`` costs the strip-level bins while the positions run.
5. The result goes to ``res_arb``, which sends results in order of
   completion.

Each lane fills and processes its two buffers alternately. The writer uses
one buffer while the sequencer reads the other, so the two do not meet on
one SRAM.

3.2  Start sets and end-set slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate starts from the init set, the committed set or the end set of
an earlier candidate, as its descriptor names. The rules for choosing the
start set, the slot allocation and the resulting flags are part of the
interface and are given in the Blackcap-RE Interface Specification,
section 6. They make the result of each candidate depend only on the order
in which descriptors and snapshots are accepted, and never on the timing of
the lanes. This section describes how the block keeps them.

The init set is held in ``reg_bank`` as 145 values of 7 bits, and is
expanded word by word as the load reads it.

``cb_writer`` holds an accepted descriptor in a register beside the pins
and binds it in the next cycle, always. ``desc_ready`` is a register that
is computed from the queue and the slot table, so that a bind never has to
wait. The conditions that hold it low are given in the Blackcap-RE
Interface Specification, section 2.

The committed SRAM holds three committed buffers at words 0, 16 and 32, each
15 words long. ``snap_mgr`` keeps for each buffer a valid bit and a count of
bound readers, and keeps the index of the current buffer and a 4-bit
generation count. A snapshot is written into a buffer that is neither
current nor bound. Three buffers allow one to be current, one to be
written and one to drain its readers. The buffer becomes current when the
15th beat of the snapshot is accepted at the pins. The beats pass a queue
before they are written, so a lane load from that buffer waits until its
last word is in the SRAM.

``snap_ready`` is a register, so the choice of a free buffer is made one
cycle ahead. The buffer that the 15th beat replaces is still current in
the cycle in which the descriptor accepted with that beat binds, and is
counted as busy through that cycle. Its new reader is therefore counted
before ``snap_ready`` can offer the buffer to the next snapshot.

The end-set SRAM holds four slots at words 16s to 16s + 14 (s = 0 to 3).
Slots belong to no lane. Each slot has a tag, an allocated bit, a stored
bit, an ok bit and a reader count, and slots are allocated round robin in
order of acceptance to descriptors that set ``keep_end_set``. The bind
looks up ``start_tag`` in the table as it was before the allocation of the
same descriptor. A load from a slot waits until the slot is stored, with
one exception. A descriptor that re-allocates the slot it reads marks the
slot (``slot_old_reader``), and its load of the old contents is granted at
once, because the next store of that slot is its own.

A lane stores its end set as soon as the result of its candidate enters the
result register of the lane. That register has one more entry behind it,
so the store waits neither for the result port nor for a next candidate.
The lane starts no new walk until the store has taken all 15 words,
because a walk would change the states under the store. When the next
candidate names the end set that the same lane stored last and the lane
has loaded nothing since, the lane keeps its flops and loads nothing.
``snap_mgr`` records for each slot the lane that stored it
(``slot_stored_by_lane``) and clears the record when the slot is allocated
again. A lane keeps its flops only while the record of the bound slot names
that lane, so a slot that was re-stored in between is always loaded.

3.2.1  Set transfer
^^^^^^^^^^^^^^^^^^^

The 145 contexts of a lane form a shift chain of 15 context words, in the
word layout of section 2.3. A transfer step moves every word of the chain
one place towards the head (word 14 to word 13, and so on). The head,
word 0, is the store data of the step. The tail, word 14, takes the load
data of the step, or the old head on a step that loads nothing. A job that
stores or loads makes exactly 15 steps, in word order, so that a job that
only stores rotates the set back into place. Each state bit has one 2:1
multiplexer, which selects between the chain and the write from the update
loop.

Word 14 holds only contexts 140 to 144, in the first five of the ten
24-bit columns of a word. The other five columns are one word shorter.
They hold still on the 15th step, and the head shows zeros in their place.
After 15 steps every column has made one full turn.

The 256-bit load bus thus reaches only the ten contexts of the tail in
each lane, not all 145, and the store side has no word multiplexer,
because the head is wired straight to ``snap_mgr``. One lane at a time
owns the buses. ``snap_mgr`` grants them round robin, starting from the
lane after the last one served, and only to a lane whose load source is
ready (a stored slot, or a committed buffer with all 15 words written). A
waiting load therefore never holds the buses against the store that it
waits for, and a lane whose source is ready waits for at most one job of
each other lane. ``snap_mgr`` drives a step enable for each lane
(``xfer_step``) and one shared load flag (``xfer_load``), both from
registers. A job with a load and a store on different SRAMs makes its 15
steps once, storing the head and loading the tail in each. When both use
the end-set SRAM, the store runs as a job of its own and the load follows
as a second job. A job in which the lane keeps its flops makes no step.

A job holds the buses for 20 cycles: a grant cycle, a start cycle, 15 word
cycles, the SRAM read and the load register, and the cycle of the
acknowledge. The lane adds the cycle of its request, so a job takes 21
cycles from the request to the acknowledge. Snapshot beats that wait for
the committed SRAM can add up to 15 cycles to a committed load (section
3.4).

3.3  Lane pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane is pipelined so that only the context update is a loop. The stages
are given below, counted from the SRAM read of a position.

+------------+--------------------------------------------------------------------------------+
| Cycle      | Work                                                                           |
+============+================================================================================+
| 0          | SRAM address and enable for the position                                       |
+------------+--------------------------------------------------------------------------------+
| 1          | SRAM data into the level register beside the macro                             |
+------------+--------------------------------------------------------------------------------+
| 2 to 3     | template sums, bins, context indices, Rice parameter, bypass bin count, index  |
|            | compares for the bypass of the update loop                                     |
+------------+--------------------------------------------------------------------------------+
| 4          | context array read into a register, two positions ahead of the update          |
+------------+--------------------------------------------------------------------------------+
| 5          | update loop (bypass select, shift and add) into the loop register, and the     |
|            | state before the update into the lookup register                               |
+------------+--------------------------------------------------------------------------------+
| 6          | fractional-bit lookup, bypass bins added                                       |
+------------+--------------------------------------------------------------------------------+
| 7          | position sum into the candidate accumulator                                    |
+------------+--------------------------------------------------------------------------------+
| 8          | candidate total, with the combiner's total, into the lane result register      |
+------------+--------------------------------------------------------------------------------+
| 9          | ``res_arb`` output register, on ``res_data``                                   |
+------------+--------------------------------------------------------------------------------+

The loop holds only the bypass multiplexer, the per-context shift and the
14-bit add. The index compares that select the bypass are made in the
template stage, because the indices are known in advance. The array is
written from the loop register one cycle later, so the fanout of the array
stays outside the loop. The read two positions ahead is corrected by bypass
from the two updates still in flight.

The latency is counted in ``clk_core`` edges, from the rising edge at which
the SRAM read of the last coefficient of a candidate is issued (the edge
that ends cycle 0) to the rising edge after which ``res_data`` holds the
result. It is 9 cycles when no other result waits. Lanes that finish in
the same cycle take the result port in rotating order, so a result can wait
``LANES - 1`` more cycles. Each lane has two result entries, but only the
older one of each lane takes part in the order, and the second joins it
later, at the point that the Blackcap-RE Interface Specification, section 5
gives. No more than ``LANES - 1`` results can therefore go ahead of a
result. The latency is at most 12 cycles with
``LANES = 4`` and ``res_ready`` held high, which is the limit of the
specification. An assertion in the RTL checks both figures. The only stalls
of a lane are the start-set job and a full result register.

3.4  Memories
~~~~~~~~~~~~~

The block has ten SRAMs, each behind a wrapper, as listed below.

+--------------------+---------------------+-------------+------------------------------------+
| Instances          | Macro               | Words x     | Use                                |
|                    |                     | bits        |                                    |
+====================+=====================+=============+====================================+
| two per lane,      | ``fakeram_256x64``  | 256 x 64    | level buffers, each holding one CU |
| eight in all       |                     |             | of up to 32x32 levels, four a word |
| (``lvl_buf_ram``)  |                     |             |                                    |
+--------------------+---------------------+-------------+------------------------------------+
| one (``snap_ram``) | ``fakeram7_64x256`` | 64 x 256    | committed SRAM, three buffers at   |
|                    |                     |             | words 0, 16 and 32                 |
+--------------------+---------------------+-------------+------------------------------------+
| one (``snap_ram``) | ``fakeram7_64x256`` | 64 x 256    | end-set SRAM, four slots at words  |
|                    |                     |             | 0, 16, 32 and 48                   |
+--------------------+---------------------+-------------+------------------------------------+

Each macro has one read-write port, and each wrapper serves one request a
cycle. In the committed SRAM, snapshot beats and lane loads take turns cycle
by cycle when both wait, so neither can starve the other. In the end-set
SRAM the store of a lane goes before its load. The ASAP7 views of these
macros are typical-only, so sign-off derates them by 10%, and timing figures
that rest on them are estimates. The project provides behavioural models of
both macros for simulation.

3.5  Throughput
~~~~~~~~~~~~~~~

A dense 16x16 candidate (all levels non-zero) has four strips of 64
positions, all walked, so a lane spends 256 cycles reading positions.
Between two candidates the lane spends 32 more cycles. The start-set job
takes 21 cycles from the request to the acknowledge (section 3.2.1).
Three cycles pass between the acknowledge and the first read, and the
result is offered 8 cycles after the last read, in the last cycle before
the lane can request its next job. A
lane therefore takes 256 + 32 = 288 cycles for each dense 16x16 candidate,
and four lanes take 288 / 4 = 72 cycles a candidate. This is the goal
exactly, with no margin.

The figures for each start source are computed from the control of the
lane and ``snap_mgr`` below, for four lanes. Only the first row is
measured, by the testbench run ``workload``, which sends 48 dense 16x16
candidates with committed starts and prints ``FIGURE cycles_per_16x16``
from the spacing of results 8 to 40, rounded up. It prints 72.

==============================================  =====================  ============  ===============
Start source of each candidate                  Jobs                   Per lane      Per candidate
==============================================  =====================  ============  ===============
committed set, no snapshot traffic              one of 15 steps        288           72
init set                                        one of 15 steps        288           72
committed set, with snapshot beats waiting      one of 15 steps        up to 303     up to 75.75
end set of another lane, no store pending       one of 15 steps        at least 288  at least 72
end set kept in the flops of the lane           store, then keep       at least 295  at least 73.75
end set of another lane, with a store pending   store, then load       at least 309  at least 77.25
==============================================  =====================  ============  ===============

A store pending beside a committed or init load shares its job and costs
nothing. A kept set follows a store job of 21 cycles with a keep job of 7
cycles, and a chain that starts from the end set of another lane follows
the store job with a full load job, because its store and its load meet on
the end-set SRAM. The goal is therefore measured on committed starts
without snapshot traffic.

The three end-set rows count the cycles of the lane and the buses only, and
are lower bounds. They leave out the cycles in which ``desc_ready`` is held
low (Blackcap-RE Interface Specification, section 2). A descriptor that
re-allocates the slot it reads holds ``desc_ready`` low until its load has
completed, so the next descriptor, and the writing of its packet, wait for
that load. This happens on every descriptor when four chains are
interleaved in one stream, each candidate naming the one four allocations
earlier. The next dense 16x16 descriptor is then accepted no sooner than
1 + 64 + 21 = 86 cycles after the previous one (the bind, the writer and
the job), which is at least 86 cycles a candidate. No testbench run
measures the end-set rows.

Two shared resources bound the block as a whole. The writer needs
W x H / 4 cycles a candidate, 64 cycles for a 16x16, which stays below 72.
The buses carry one job at a time, 20 cycles each, which is 80 cycles in
each 288 with four lanes. For candidates of 48 positions or fewer the
buses set the rate, at one candidate every 20 cycles.

3.6  Number of lanes
~~~~~~~~~~~~~~~~~~~~

``LANES`` is a parameter of the RTL and is set to 4. The worst-case latency
of section 3.3 is ``9 + (LANES - 1)`` cycles, which meets the 12-cycle limit
only for ``LANES <= 4``. The throughput of section 3.5 is ``288 / LANES``
cycles a candidate, which meets the goal of 72 only for ``LANES >= 4``
(288 / 3 = 96). Four lanes is the only value that meets both, so ``LANES``
stays at 4 although the cell count is above the plan (section 7).

----------------------------
4  Clocks, resets and test
----------------------------

4.1  Clocks
~~~~~~~~~~~

``clk_core`` enters at the south-west corner, where the clock spine of the
chip ends beside the transform block. A trunk on M6 and M7, at double width
and double spacing, carries it to the middle of the lane bands. A balanced
tree serves the registers and SRAMs from there. The insertion delay of
``clk_core`` must stay within 380 ps and its skew within 60 ps at the slow
corner, to balance with the neighbouring blocks.

``clk_fab`` serves only the AHB slave and the fabric half of the bridge,
about 200 flops near the south-west corner. It is asynchronous to
``clk_core``. Signals cross between the two only through the bridge
handshake and a two-flop synchronizer (``sync_2ff``) that carries the core
reset state into the fabric domain.

The bridge uses a four-phase request and acknowledge handshake through
two-flop synchronizers. The fabric side holds the address, the write data
and the direction stable while its request is high, and the core side holds
the read data stable while its acknowledge is high. The fabric side raises
a new request only after it has seen the acknowledge low. The core side acts
on a request only after it has seen the request low once since its
reset.

4.2  Resets
~~~~~~~~~~~

``rst_core_n`` and ``rst_fab_n`` are active low and asserted
asynchronously. Each is released through a two-flop synchronizer
(``reset_sync``) in the domain that it resets. All flops other than the
synchronizer flops have a synchronous reset or none, because the ASAP7 scan
flops have no reset pin. In test mode the reset pin drives the reset in
place of the synchronizer. That choice is one instantiated AND-OR cell, so
that with ``test_mode`` low no path leads from the pin to the reset logic
other than through the synchronizer. Synthesized from a multiplexer, it
had gained a consensus term that kept such a path.

A core reset alone clears the lanes, the descriptor queue, the writer, the
validity of all committed buffers and slots, the slot table, the generation
count and ``reg_bank``. The SRAM contents are kept but are no longer valid.
The reset reaches the registers that drive the SRAM controls at any time
within a cycle, so a write in the first cycles of the reset may still
change one word, at an address that cannot be known. Every SRAM word is
therefore taken as unknown after a core reset, as listed below, and no word
is read before it has been written again.

+---------------------+------------------------------------+------------------------------------+
| SRAM                | After a core reset                 | Read again once                    |
+=====================+====================================+====================================+
| level buffers       | levels of earlier candidates, no   | the writer has written the words   |
|                     | buffer complete                    | of a new candidate                 |
+---------------------+------------------------------------+------------------------------------+
| committed SRAM      | earlier snapshots, no buffer valid | a snapshot has written all 15      |
|                     | or current                         | words of a buffer                  |
+---------------------+------------------------------------+------------------------------------+
| end-set SRAM        | earlier end sets, no slot valid    | a lane has stored all 15 words of  |
|                     |                                    | a slot                             |
+---------------------+------------------------------------+------------------------------------+

An assertion in each SRAM wrapper checks the last column in every run of
the testbench. It keeps one bit a word, cleared by the core reset and set
by a write, that has no load and is removed by synthesis.
The fabric domain keeps running and records the reset in a sticky bit.
The bridge stretches its core-reset indication, so that the fabric half
sees even a core reset shorter than one ``clk_fab`` period, as the
Blackcap-RE Interface Specification, section 8 states.

A fabric reset alone clears the AHB slave and the fabric half of the
bridge. The core keeps running, and ``reg_bank``, the start sets and all
candidates in flight are unaffected. The behaviour at the ports during and
after each reset is given in the Blackcap-RE Interface Specification,
section 8.

4.3  Clock gating
~~~~~~~~~~~~~~~~~

Clock gates are ASAP7 ``ICGx1_ASAP7_75t_R`` cells behind the ``clk_gate``
wrapper, with the test enable driven by ``scan_en``. Each context of each
lane has a gate of its own, enabled on each transfer step that moves it
and when a bin updates it, which gives 145 gates a lane. Each lane has a
further gate that stops its pipeline while it is idle.

4.4  Test
~~~~~~~~~

The design has full scan. The 29,666 registers of the netlist form 24
chains in ``clk_core`` of about 1,240 flops each and one chain in
``clk_fab``, and no chain mixes clocks. In release 1.1 the 66 new registers
join the ``clk_core`` chains, and the spare cells are on no chain (section
9).
Chains are inserted in layout, and the RTL ties ``scan_out`` to 0. In
``test_mode`` the reset pins pass straight through the reset synchronizers.
The modes are listed below.

=====  ==========================  ===================  =====================================
Mode   ``test_mode``, ``scan_en``  Clocks               Use
=====  ==========================  ===================  =====================================
func   0, 0                        709 ps and 2.5 ns    normal operation, and capture in test
shift  1, 1                        both 5 ns (200 MHz)  scan shift
=====  ==========================  ===================  =====================================

Capture is timed by the func constraints.

-------------
5  Floorplan
-------------

The outline is a 2:1 rectangle, long east to west, sized for 63%
utilization of cells, taps and macros over the core. It is sized from the
synthesized netlist (section 7). It was fixed at RTL freeze at a die of
308.34 um by 154.17 um, with a core of 555 rows (149.85 um) by 304.02 um. The regions
follow the data flow, which runs from west to east in each lane, as
sketched below (not to scale).

::

    north edge: snap_* pins from the committed SRAM's pin edge eastward
    +--------------------------------------------------------------------------+
    | level    |  [committed SRAM]   snap_mgr, reg_bank      [end-set SRAM]    |
    | SRAMs    |           | lane 3  seq, tpl | ctx columns | cost, comb       |
    | (8, MY)  |           | lane 2  seq, tpl | ctx columns | cost, comb       |
    |          | cb_writer |                                        res_arb    |
    |          |           | lane 1  seq, tpl | ctx columns | cost, comb       |
    |          |           | lane 0  seq, tpl | ctx columns | cost, comb       |
    |     ahb_slave                                                            |
    +--------------------------------------------------------------------------+
    clk_core at the south-west corner
    west edge: lvl_*, desc_*        east edge: res_*
    south edge: ahb_*, clk_fab and rst_fab_n at the west end, resets, scan, test

The regions are placed as follows.

* The eight level SRAMs form a cluster on the west edge, in columns of at
  most three (126 um tall), at MY so that their pin edges face east, with
  routing channels between the columns. ``cb_writer`` lies east of the
  cluster, next to the west pins.
* The lanes are horizontal bands over the full core height, lane 0 in the
  south. Each band holds its sequencer and template unit in the west, its
  context columns in the middle and its cost and combiner units in the
  east.
* The two snapshot SRAMs stand at the two north corners of the lane area.
  The committed SRAM is placed at MY, 12 um east of the level SRAM cluster,
  and the end-set SRAM at R0 in the north-east corner of the core, so that
  their pin edges face each other across the channel between them, which
  holds ``snap_mgr`` and ``reg_bank``. The ``snap_*`` pins start at the
  committed SRAM's pin edge, since every snapshot beat is written there. The
  load bus and the store data of each lane run south from the middle of the
  channel to the head and tail words of the context columns.
* ``res_arb`` lies at the middle of the east edge, and the AHB slave at the
  south-west, next to its pins just east of the level SRAM cluster.

The snapshot SRAMs were first planned side by side above the middle of the
bands. The bands then lost a third of their height over the context
columns, and the global route after placement overflowed there on the
horizontal layers (run R07). At the corners, the context block of
lane 3, which stands between the two SRAMs, must fit the channel. The
channel is 134.9 um wide, from 137.7 um to 272.6 um. The block holds 80
context columns (eight words of ten on the longer tier) and the two
accumulator columns at a pitch of 1.512 um, or 124.0 um, and taps in the
rows push some columns by a few sites, so the last column ends 0.3 um
inside the channel. The column script stops with an error when a column
does not fit.

All SRAMs are placed at R0 or MY and are never rotated. Their signal pins
are on M4 along the 42 um or 46.8 um edge, and M4 runs horizontally, so a
vertical pin edge can be entered along M4. A rotated
``fakeram7_64x256`` would put its 0.048 um pin pitch on a horizontal edge,
where vias on neighbouring pins stand closer than the cut spacing.

The context states of each lane are placed by script in bit-sliced columns,
one column per context with bit 0 at the bottom, in the bit order of the
update adders, at a pitch of 1.512 um (the 1.35 um scan flop and three
sites). The columns of a lane are laid out in two tiers as a loop
of the 15 words of the shift chain, with the head word and the tail word
under the middle of the snapshot channel, so that each chain step moves one word sideways
or one tier up or down and each array of the position pipeline keeps its
contexts in one patch. The cost accumulator of each lane is one 41-bit
column in adder order (low 24 bits, carry, high 16 bits), beside the
combiner's. The placer puts the logic around them. A report from the routed
database must show that no scripted flop sits more than 1 um from its
scripted site.

The pins are placed by edge as the table below shows.

+-------------+--------------------------------------------------+-------------+-------------+
| Edge        | Ports                                            | Pins        | Pitch       |
+=============+==================================================+=============+=============+
| west        | ``lvl_*`` (with ``lvl_tag``), ``desc_*``         | 213         | 0.73 um     |
+-------------+--------------------------------------------------+-------------+-------------+
| east        | ``res_*``                                        | 66          | 2.34 um     |
+-------------+--------------------------------------------------+-------------+-------------+
| north       | ``snap_*``                                       | 259         | 1.19 um     |
+-------------+--------------------------------------------------+-------------+-------------+
| south       | ``ahb_*``, ``clk_fab``, ``rst_core_n``,          | 150         | 2.06 um     |
|             | ``rst_fab_n``, ``test_mode``, ``scan_*``, and    |             |             |
|             | ``clk_core`` at the south-west corner            |             |             |
+-------------+--------------------------------------------------+-------------+-------------+

The pitch is the length of the die edge (308.34 um or 154.17 um) divided
by the pin count. Signals route on M1
to M7, and M8 and M9 carry power.

---------------
6  Power grid
---------------

The grid has M1 rails along the rows, straps on M5 and M6 that also reach
the M4 supply pins of the SRAMs, and a mesh on M8 and M9. The M9 straps are
the supply pins of the block. The static IR drop must stay within 2% of the
supply on each rail, measured from those pins, with 1.5 mW counted for each
SRAM (15 mW for the ten). In the chip the drops of the levels add, so this
2% is the share of the block. The grid of the chip above the M9 pins must
keep to a separate share.

------------------------------
7  Derived sizes and margins
------------------------------

**Cell count.** The plan estimated about 84,000 placed cells at
``LANES = 4`` before any RTL was written. The planned size is now the count
that the frozen RTL gives. The locked limits set ``cells`` to 112,000, which
is the reference of the sign-off size check and no ceiling of the design:
that check allows 1.5 times it, 168,000 synthesized cells. ``LANES`` is
fixed at 4 (section 3.6).

Synthesis that keeps the hierarchy (``make count``) gives the cells of each
unit, listed below against the plan's estimate. Flat synthesis, which the
layout starts from, merges across the units and gives 116,418 cells,
29,720 of them registers. Release 1.1 adds 66 registers (section 9.1).

+---------------------------------------------+-----------+------------------+------------------+
| Part (modules)                              | Copies    | Plan's estimate  | Synthesized      |
+=============================================+===========+==================+==================+
| context register file (``lane_ctx`` and the | 4         | 38,000           | 51,428           |
| lane's 146 clock gates)                     |           |                  |                  |
+---------------------------------------------+-----------+------------------+------------------+
| template unit (``lane_tpl``)                | 4         | 12,000           | 14,908           |
+---------------------------------------------+-----------+------------------+------------------+
| fractional bits and accumulators            | 4         | 14,000           | 7,736            |
| (``lane_cost``)                             |           |                  |                  |
+---------------------------------------------+-----------+------------------+------------------+
| sequencer, combiner and lane control        | 4         | 8,000            | 27,348           |
| (``lane_seq``, ``lane_comb``, ``lane``)     |           |                  |                  |
+---------------------------------------------+-----------+------------------+------------------+
| writer and descriptor queue (``cb_writer``) | 1         | 3,000            | 6,202            |
+---------------------------------------------+-----------+------------------+------------------+
| snapshot manager and buses (``snap_mgr``)   | 1         | 3,500            | 5,152            |
+---------------------------------------------+-----------+------------------+------------------+
| AHB slave, bridge and ``reg_bank``          | 1         | 3,000            | 5,234            |
+---------------------------------------------+-----------+------------------+------------------+
| result arbiter, top, reset and SRAM         | 1         | 2,500            | 625              |
| wrappers                                    |           |                  |                  |
+---------------------------------------------+-----------+------------------+------------------+
| block                                       |           | 84,000           | 118,633          |
+---------------------------------------------+-----------+------------------+------------------+

The estimate missed three things, all in the lanes. Each of the 145
contexts of a lane has its own clock gate, with the logic of its enable.
Each of the 3,480 state bits of a lane has a 2:1 multiplexer for the shift
chain of the set transfer (section 3.2.1) beside the write from the update
loop. The position path carries pipeline registers through every stage of
section 3.3, and the combiner costs the strip-level bins while the
positions run. All of it is four times over, and the register count
(29,720) is above the estimate's 24,000.

Layout then adds buffers, the clock tree and hold cells. The placed count
of the routed layout of run R24 is made up as listed below, with
taps, fill and the SRAMs not counted.

=================================================  ============
Cells of the routed layout (run R24)               Count
=================================================  ============
from synthesis                                     116,090
buffers of timing and slew repair                  7,611
port buffers                                       590
clock tree                                         1,210
hold buffers of the repair                         4,851
delay cells at the input ports                     1,245
delay cells of the ECO                             30
total                                              131,627
=================================================  ============

The sizes that the plan and the project have used are listed below.

=========================================  ============
Source                                     Cells
=========================================  ============
plan's estimate, placed                    84,000
first synthesis                            130,341
synthesis at RTL freeze, flat              117,422
present RTL, flat synthesis                116,418
present RTL, placed (run R24)              131,627
reference of the size check (``cells``)    112,000
=========================================  ============

The plan's estimate was made up as the table below shows.

+---------------------------------------------+---------------+-----------+------------------+
| Part                                        | Cells each    | Copies    | Cells            |
+=============================================+===============+===========+==================+
| context register file (3,480 state flops,   | 9,500         | 4         | 38,000           |
| load and read multiplexers, 145 clock       |               |           |                  |
| gates)                                      |               |           |                  |
+---------------------------------------------+---------------+-----------+------------------+
| template unit                               | 3,000         | 4         | 12,000           |
+---------------------------------------------+---------------+-----------+------------------+
| fractional-bit tables, bit counts,          | 3,500         | 4         | 14,000           |
| accumulators                                |               |           |                  |
+---------------------------------------------+---------------+-----------+------------------+
| sequencer, buffer interface, combiner       | 2,000         | 4         | 8,000            |
+---------------------------------------------+---------------+-----------+------------------+
| writer and descriptor queue                 | 3,000         | 1         | 3,000            |
+---------------------------------------------+---------------+-----------+------------------+
| snapshot manager and buses                  | 3,500         | 1         | 3,500            |
+---------------------------------------------+---------------+-----------+------------------+
| AHB slave, bridge and ``reg_bank`` (1,015   | 3,000         | 1         | 3,000            |
| bits of init values)                        |               |           |                  |
+---------------------------------------------+---------------+-----------+------------------+
| result arbiter, reset and clock wrappers    | 2,500         | 1         | 2,500            |
+---------------------------------------------+---------------+-----------+------------------+
| total                                       |               |           | 84,000           |
+---------------------------------------------+---------------+-----------+------------------+

**Area and outline.** The plan counted 24,000 flops at 0.36 um² and 60,000
other cells at 0.08 um², 13,440 um² of cells. The eight ``fakeram_256x64``
(16.72 um x 42.0 um) add 5,618 um² and the two ``fakeram7_64x256``
(33.25 um x 46.8 um) add 3,112 um², 8,730 um² in all. At 63% utilization
the plan's core was (13,440 + 8,730) / 0.63 = 35,190 um², or 265.3 um by
132.6 um.

The floorplan script sizes the outline from the netlist that it is given,
so the outline follows the RTL until it is fixed at RTL freeze. The latest
placement was sized from a netlist of 123,151 cells, before the inverted
words. The areas that the script counted are listed below.

=================================================  =============
Item                                               Area
=================================================  =============
standard cells of the netlist                      17,686 um²
allowance for the larger scan flops                2,162 um²
allowance for taps                                 223 um²
SRAMs                                              8,730 um²
total                                              28,802 um²
core at 63%                                        45,717 um²
=================================================  =============

In whole rows and sites the core is 304.02 um by 149.85 um (555 rows of
5,630 sites), and with a margin of 2.16 um on each side the die is
308.34 um by 154.17 um. The utilization at floorplan is 62.86%, counted
with the taps as placed, for the netlist at RTL freeze, 62.72% after
the change to the reset bypass, and 62.81% for the RTL of run R24. A column of three level SRAMs is 126 um tall,
which leaves 24 um of the core height.

**Port budgets.** The margin inside the block is the period less the
external delay and the setup uncertainty. It is listed below for each
interface.

===============================================================  ========  ========  ========
Interface                                                        Period    External  Inside
===============================================================  ========  ========  ========
level and descriptor streams                                     709 ps    320 ps    368 ps
snapshot port                                                    709 ps    355 ps    333 ps
result stream, and ``res_ready`` as load enable                  709 ps    285 ps    403 ps
AHB-Lite, with the address phase decoded into ``ahb_hreadyout``  2,500 ps  1,100 ps  1,325 ps
===============================================================  ========  ========  ========

**SRAM read.** The typical-only view of ``fakeram_256x64`` gives 218 ps from
clock to output, and 240 ps with the 10% derate. The level register beside
the macro then has about 709 - 240 - 21 = 448 ps for wire and setup. This
figure is an estimate.

**Load bus fanout.** Each of the 240 used bits of the load bus reaches the
tail word of each lane, one multiplexer input in each of four lanes. A bus
that wrote every word directly would reach 145 x 24 x 4 / 256 = 54 flops a
bit on average.

**Clock reach.** The farthest registers sit at the north-east of the lanes,
about 309 + 154 = 463 um from the clock pin along the routing directions.
The trunk and tree must cover that distance within 380 ps.

**Latency and throughput.** The latency is 9 cycles nominal and
9 + 3 = 12 at most (section 3.3). The throughput is 288 / 4 = 72 cycles
for each dense 16x16 candidate with committed starts (section 3.5), which
the testbench measures as 72.

-----------
8  Targets
-----------

The targets below are the limits of the specification, at the SS corner,
0.63 V and 100 C with OCV, and hold at the FF corner. Measured results,
other than the size and throughput of section 7, are recorded with the
runs.

+--------------------------------+-------------------------------+---------------------------+
| Target                         | Value                         | Checked by                |
+================================+===============================+===========================+
| core clock period              | 709 ps (1.41 GHz)             | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| fabric clock period            | 2.5 ns (400 MHz),             | sign-off timing           |
|                                | asynchronous                  |                           |
+--------------------------------+-------------------------------+---------------------------+
| setup uncertainty              | 21 ps core, 75 ps fabric      | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| hold uncertainty               | 10 ps                         | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| input delay, level and         | 320 ps                        | sign-off timing           |
| descriptor streams             |                               |                           |
+--------------------------------+-------------------------------+---------------------------+
| input delay, snapshot port     | 355 ps                        | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| output delay, results          | 285 ps                        | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| AHB-Lite delay, in and out     | 1.1 ns                        | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| port drive and load            | ``BUFx4_ASAP7_75t_R``, 4 fF   | sign-off timing           |
+--------------------------------+-------------------------------+---------------------------+
| scan shift                     | 200 MHz, 1.0 ns at the ports  | sign-off timing, scan     |
|                                |                               | shift simulation          |
+--------------------------------+-------------------------------+---------------------------+
| ``clk_core`` insertion delay   | at most 380 ps                | project script on the     |
|                                |                               | routed database           |
+--------------------------------+-------------------------------+---------------------------+
| ``clk_core`` skew              | at most 60 ps                 | project script on the     |
|                                |                               | routed database           |
+--------------------------------+-------------------------------+---------------------------+
| SLVT cells                     | at most 28% of cells          | project script            |
+--------------------------------+-------------------------------+---------------------------+
| latency, last coefficient read | at most 12 cycles, 9 with no  | RTL assertion, testbench  |
| to result                      | other result waiting          | run "latency"             |
+--------------------------------+-------------------------------+---------------------------+
| throughput, dense 16x16 with   | at most 72 cycles a candidate | testbench FIGURE          |
| committed starts               |                               |                           |
+--------------------------------+-------------------------------+---------------------------+
| routing layers                 | M1 to M7, M8 and M9 for power | sign-off layout,          |
|                                |                               | floorplan check           |
+--------------------------------+-------------------------------+---------------------------+
| static IR drop                 | 2% per rail, 1.5 mW per SRAM  | sign-off layout           |
+--------------------------------+-------------------------------+---------------------------+
| outline                        | 2:1, long east-west, 63%      | floorplan check in CI     |
|                                | starting utilization          |                           |
+--------------------------------+-------------------------------+---------------------------+
| pin sides, macro orientation,  | section 5, section 4.4        | floorplan check in CI     |
| scan chains                    |                               |                           |
+--------------------------------+-------------------------------+---------------------------+
| context and accumulator        | within 1 um of their sites    | displacement report       |
| columns                        |                               |                           |
+--------------------------------+-------------------------------+---------------------------+
| cell count                     | 116,418 synthesized and       | synthesis and placement   |
|                                | 131,627 placed (section 7)    | reports                   |
+--------------------------------+-------------------------------+---------------------------+

-----------------
9  Release 1.1
-----------------

Release 1.1 adds two performance counters to ``reg_bank`` and spare cells
for later functional ECOs. Its floorplan, SRAMs, pins, clocks, constraints
and targets are those of release 1.0. Its registers and their timing at
the ports are given in the Blackcap-RE Interface Specification, revision
1.1, section 7 and section 10.

9.1  Performance counters
~~~~~~~~~~~~~~~~~~~~~~~~~

PERF_RESULTS counts the results taken at the result port, and
PERF_LVL_STALL counts the ``clk_core`` cycles in which ``lvl_valid`` is
high and ``lvl_ready`` is low. Each event is registered in one flop beside
the existing registers of its port, and ``reg_bank`` counts the registered
pulse one cycle later. The registers that release 1.1 adds are listed
below. All of them are in ``clk_core`` and are cleared by the core reset.

===============  ====================  ====  ======================================================
Module           Register              Bits  Next state
===============  ====================  ====  ======================================================
``res_arb``      ``result_taken``      1     ``res_valid & res_ready``
``cb_writer``    ``lvl_stall``         1     ``lvl_valid & !lvl_ready``
``reg_bank``     ``perf_results``      32    ``perf_clear ? result_taken : perf_results + result_taken``
``reg_bank``     ``perf_lvl_stall``    32    ``perf_clear ? lvl_stall : perf_lvl_stall + lvl_stall``
``reg_bank``     ``read_*``            8     address selects of the request, loaded with it
total                                  74
===============  ====================  ====  ======================================================

``perf_clear`` is a write of any value to offset 0x010 or 0x014. One write
therefore clears both counters, and the pulse of that cycle is the first
one counted after the clear. The read multiplexer of ``reg_bank`` takes
the two counters, and both offsets join the mapped set. That changes the
error response of ``reg_bank`` (``resp_error``) as well.

The eight ``read_*`` registers hold the selects of the read multiplexer,
the mapped flag, the read-data qualifier and the two counter selects,
decoded from the bridge's request as ``access_addr`` is loaded. With the
compares of ``access_addr`` in front of it, the read path of the copied
cones was eleven gates deep and missed setup at SS by 84 ps on the routed
wires (run R27). Writes other than the clear keep the decode of
``access_addr``, so their registers are unchanged.

The event flops keep the counters off the port paths, which are the
tightest of the block. Release 1.0's worst setup path starts at
``snap_first`` and its worst hold path at ``snap_data[22]``, and in the
layout of run R19 the worst input path ran from ``lvl_valid`` into the
writer's beat register. ``res_ready`` is the load enable of the result
register, and ``lvl_valid`` enables the level input register, both within
their cycle. ``reg_bank`` lies in the snapshot channel, far from both
ports (section 5), so a counter fed from these nets directly would add
load and wire within that cycle. An event flop adds one gate and one flop
beside the port registers, and its pulse has a whole cycle to reach
``reg_bank``.

The RTL of release 1.1 thus has 74 registers more than that of release
1.0, all in ``clk_core``. They are scan flops on the ``clk_core`` chains,
as full scan requires (section 4.4). The patched copy synthesizes to
116,667 cells with 29,794 registers. The ECO layout holds 132,609 cells
without fill (run R28), 982 more than release 1.0, of which 672 are
spares.

9.2  ECO on the release 1.0 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, model, testbench, flow scripts and sign-off configuration of
release 1.0 stay as they are, so that make rebuilds release 1.0 and its
routed database from a clean checkout. The changes of release 1.1 are
kept in eco/ as patches: the RTL change in ``eco/rtl.patch``, and any
change of the model or the testbench beside it. Make applies them to a
copy of the sources in the build folder and synthesizes that copy with the
synthesis script and constraints of release 1.0.

The ECO does not lay out the new RTL afresh. It edits the routed database
of release 1.0. The netlist of the patched copy is compared with that of
release 1.0 register by register, and every cone whose next state differs
is copied into the database with its registers. Besides the counters and
the event flops, this takes in the read data and the error response of
``reg_bank``. The ECO's report lists the copied cones. New cells take the
sites of fill, and timing repair adds buffers in preference to moving or
resizing cells of release 1.0.

The ECO has a sign-off configuration of its own, with the locked limits of
release 1.0, its own goals and a frozen table whose start is the routed
database of release 1.0. The frozen check fails on any difference from
that database that its except list does not name. The ECO script writes
the list from the difference of the two databases: every new cell, and
every cell of release 1.0 that is removed, resized or moved, each with its
reason. The final netlist must be equivalent to the synthesis of the
patched copy.

9.3  Spare cells
~~~~~~~~~~~~~~~~

The spare cells are spread over the standard-cell area. Every spare is
named with the prefix ``spare_``, has its inputs tied and its outputs open,
and is not on the clock tree. Their number is set from the placed
utilization of the routed database of release 1.0, not from the 62.81% at
floorplan. That utilization is 60.92% (21,290 um2 of cells on 34,947 um2
of rows outside the SRAMs and their halos), which leaves 13,657 um2 free.
Release 1.1 holds 56 clusters on a grid of tiles of about 25 um, each of
two NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AO21x1, one OA21x2,
one AO22x1 (ASAP7 has no 2:1 multiplexer, so AO22 with a spare inverter
on the select stands in) and one SDFHx1, all RVT, with one TIELOx1 that
ties their inputs. That is 616 spares and 56 tie cells in 69.4 um2, 0.5%
of the free area, about 0.8 uW of leakage at SS. A change of a few gates
and a flop finds a cluster within 25 um of 99.6% of the cells east of the
level SRAMs, while clusters are kept out of the SRAM channels, so the
cells beside the level SRAMs have their nearest cluster up to 89 um
away.

The spares are on no chain by design. The project's scan checks and the
scan chain table therefore leave out every cell whose name starts with
``spare_``, and each reports how many cells it left out. Every other flop
must still be on a chain, so a flop taken off its chain fails the checks
as before.

-----------------
10  Release 1.2
-----------------

Release 1.2 changes the two performance counters of release 1.1 in metal
alone. Its base layers, cells, floorplan, pins, clocks, constraints and
targets are those of release 1.1. The register behaviour is given in the
Blackcap-RE Interface Specification, revision 1.2, section 10.

10.1  Counters
~~~~~~~~~~~~~~

A clearing write clears only the counter at its own offset, so firmware
can sample one counter while the other counts on. The stall pulse of
``cb_writer`` is registered once more in ``reg_bank``, beside the counter,
so that its 210 um wire from the west edge ends at a flop instead of at the
carry-in of the 32-bit increment. That carry path was the worst setup path
of release 1.1 (+8.0 ps at SS in run R32). PERF_LVL_STALL then takes each
event one cycle later than PERF_RESULTS. The register changes are listed
below.

===============  ====================  ====  =======================================================================
Module           Register              Bits  Next state
===============  ====================  ====  =======================================================================
``reg_bank``     ``lvl_stall_q``       1     ``lvl_stall``, no reset
``reg_bank``     ``perf_results``      32    ``clear_results ? result_taken : perf_results + result_taken``
``reg_bank``     ``perf_lvl_stall``    32    ``clear_lvl_stall ? lvl_stall_q : perf_lvl_stall + lvl_stall_q``
===============  ====================  ====  =======================================================================

``clear_results`` and ``clear_lvl_stall`` are ``access & access_write``
with the select of their own offset. ``lvl_stall_q`` has no reset because
the spare flop that holds it has no reset pin. A core reset lasts at least
two ``clk_core`` edges, and ``lvl_stall`` is low from the first of them, so
``lvl_stall_q`` is low from the second and the first event that can be
counted after a reset is unchanged. The register is written with the
pulse's true polarity. The spare flop has only a QN output, so it takes
``lvl_stall`` through a spare inverter and its QN gives the counter's gates
the complement that they took before.

10.2  Metal-only ECO on the release 1.1 database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sources, patches, scripts and sign-off configurations of releases 1.0
and 1.1 stay as they are, so that make rebuilds both databases. The RTL,
model and testbench changes of revision 1.2 are patches in ``eco/1.2``,
applied on top of those of release 1.1 to a copy of the sources. The copy
is synthesized only as the reference of the equivalence check.

The ECO is a script on the routed database of release 1.1. It adds,
removes, resizes and moves no cell. Every gate and flop that the change
needs is a spare of release 1.1, used where it stands, and only wires and
vias change. The script finds the nets of release 1.1 from the registers
(``access``, ``access_write``, the read selects, the counters and the
pulse flop) and stops if the gates around them are not the expected ones.
It times the places of the ``lvl_valid`` tap on extracted wires and takes
the best, assigns the spares of the whole change in one pass, rewires them
and routes the touched nets. The clear of release 1.1 becomes the clear of
PERF_RESULTS alone, by moving one input of its gate to the PERF_RESULTS
select. PERF_LVL_STALL gets a clear of its own from spares.

The new clear of bits 1 to 31 is ``!(access & access_write & select |
reset)``. It is built from one OA21 a group of up to seven counter gates,
as ``(!write_strobe | !select) & !reset``, with an inverter of the write
strobe and one of the reset beside each OA21. The spares are x1 and x2 RVT
cells, so a single gate for all 34 counter gates, or a chain of gates in
front of them, missed setup at SS by up to 270 ps on the routed wires.

The router routes the new nets on M2 to M4 and reroutes the touched nets
on the layers that they used. It also moves neighbours to make way, on
every signal layer, and holds no net that is marked dont_touch. The
layout therefore keeps M8, M9 and the vias above M7 exactly, and a real
metal revision would cut M1 to M7 and V1 to V6. The frozen table of the
ECO's sign-off configuration names the kept layers, and its except list
holds only the used spare flop, which joins the clock tree.

10.3  Used spares
~~~~~~~~~~~~~~~~~

The ECO uses 23 of the 616 spares of release 1.1, all where they stand,
and the 56 tie cells stay. The spare map of release 1.2 names the function
of each used spare, and the scan checks and the scan chain table tell used
spares from unused ones by that map. A used spare flop is an ordinary scan
flop on a chain and on the clock tree. The used spares are counted below.

==========  ====  ====================================================
Master      Used  Function
==========  ====  ====================================================
SDFHx1      1     ``lvl_stall_q``
INVx1       13    ``lvl_stall`` to the flop's D, write strobe and reset
                  beside each OA21, the true-polarity group
OA21x2      5     new clear of bits 1 to 31, a group each
BUFx2       3     QN of ``lvl_stall_q`` to bits 0 and 1 and the scan
                  path, the select's QN to the new gates, the delay of
                  the ``lvl_valid`` event
NOR2x1      1     new clear of bit 0
==========  ====  ====================================================

The spare flop joins the earliest ungated ``clk_core`` leaf among the
flops within 40 um, since it launches the carry into bits 1 to 31. It is
stitched into the chain in front of a flop of that leaf, through the
buffer that serves bits 0 and 1.

10.4  The lvl_valid tap
~~~~~~~~~~~~~~~~~~~~~~~

The event flop ``lvl_stall`` takes ``lvl_valid`` from a buffer on the
port's nets. In release 1.1 that buffer sat on the output of the port's
hold cell, whose weak drive it slowed. The nets from the pin to the first
gate are the candidates: the port net, the input buffer's output and the
hold cell's output. Each is routed and timed on extracted wires, and the
tap moves to the one where the port's setup is best. That is the input
buffer's output, ahead of the hold cell, so the event flop's own path
loses the hold cell, and a spare buffer in front of its gate restores its
hold.

----------------
11  References
----------------

* ITU-T H.266 | ISO/IEC 23090-3, Versatile Video Coding.
* AMBA 3 AHB-Lite Protocol Specification.
* Blackcap-RE Interface Specification.
* Blackcap-RE Design Review.
