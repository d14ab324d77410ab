..
   ----------------------------------------------------------------------
   interface.rst   Ports, layouts and registers of Blackcap-RE
   ----------------------------------------------------------------------

=======================================
Blackcap-RE Interface Specification
=======================================

:Revision: 1.2

---------
1  Ports
---------

Blackcap-RE takes descriptors and levels from mode decision on its west
edge, returns costs on its east edge, loads committed context sets from the
entropy coder on its north edge, and is configured over AHB-Lite on its
south edge. All outputs come from registers, and all data inputs are
registered next to their pins. Two inputs act within their cycle.
``res_ready`` is the load enable of the result register, so that a result
is taken once, and the AHB address phase is decoded from the pins into
``ahb_hreadyout``. The ready output of each stream is the AND of its
register with the release of the core reset.

The ports are listed below. The budget is the external delay that the
constraints apply at the port, relative to the rising edge of its clock.

=================  ===  =====  ============  =================  ===============
Port               Dir  Width  Clock         Edge               Budget
=================  ===  =====  ============  =================  ===============
``clk_core``       in   1                    south-west corner  709 ps period
``clk_fab``        in   1                    south              2.5 ns period
``rst_core_n``     in   1      async         south
``rst_fab_n``      in   1      async         south
``lvl_valid``      in   1      ``clk_core``  west               320 ps
``lvl_ready``      out  1      ``clk_core``  west               320 ps
``lvl_first``      in   1      ``clk_core``  west               320 ps
``lvl_tag``        in   16     ``clk_core``  west               320 ps
``lvl_data``       in   128    ``clk_core``  west               320 ps
``desc_valid``     in   1      ``clk_core``  west               320 ps
``desc_ready``     out  1      ``clk_core``  west               320 ps
``desc_data``      in   64     ``clk_core``  west               320 ps
``res_valid``      out  1      ``clk_core``  east               285 ps
``res_ready``      in   1      ``clk_core``  east               285 ps
``res_data``       out  64     ``clk_core``  east               285 ps
``snap_valid``     in   1      ``clk_core``  north              355 ps
``snap_ready``     out  1      ``clk_core``  north              355 ps
``snap_first``     in   1      ``clk_core``  north              355 ps
``snap_data``      in   256    ``clk_core``  north              355 ps
``ahb_hsel``       in   1      ``clk_fab``   south              1.1 ns
``ahb_haddr``      in   12     ``clk_fab``   south              1.1 ns
``ahb_htrans``     in   2      ``clk_fab``   south              1.1 ns
``ahb_hwrite``     in   1      ``clk_fab``   south              1.1 ns
``ahb_hsize``      in   3      ``clk_fab``   south              1.1 ns
``ahb_hburst``     in   3      ``clk_fab``   south              1.1 ns
``ahb_hprot``      in   4      ``clk_fab``   south              1.1 ns
``ahb_hmastlock``  in   1      ``clk_fab``   south              1.1 ns
``ahb_hready``     in   1      ``clk_fab``   south              1.1 ns
``ahb_hwdata``     in   32     ``clk_fab``   south              1.1 ns
``ahb_hrdata``     out  32     ``clk_fab``   south              1.1 ns
``ahb_hreadyout``  out  1      ``clk_fab``   south              1.1 ns
``ahb_hresp``      out  1      ``clk_fab``   south              1.1 ns
``test_mode``      in   1      static        south              1.0 ns in shift
``scan_en``        in   1      static        south              1.0 ns in shift
``scan_in``        in   25     both          south              1.0 ns in shift
``scan_out``       out  25     both          south              1.0 ns in shift
=================  ===  =====  ============  =================  ===============

Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the
constraints. Scan chains 0 to 23 are clocked by ``clk_core`` and chain 24
by ``clk_fab``. In the func mode ``test_mode`` and ``scan_en`` are held at
0, ``scan_in`` is ignored and ``scan_out`` carries no meaning. The
AHB-Lite inputs ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
accepted and have no effect. A transfer is marked by ``ahb_htrans[1]``
alone, so SEQ is taken as NONSEQ and BUSY is answered as IDLE.

----------------------
2  Stream handshakes
----------------------

The level, descriptor, result and snapshot streams use a valid and ready
handshake on ``clk_core``. The rules below hold for all four.

* A transfer takes place at a rising edge of ``clk_core`` at which valid
  and ready are both high.
* The block samples data and flags only at a transfer. A sender may raise,
  hold or drop valid, and change its data, in any cycle without a transfer.
* The ready outputs of the block are registered and do not depend on valid
  or data in the same cycle.
* ``res_valid``, once high, stays high with ``res_data`` unchanged until
  the result is taken, except at a core reset (section 8).
* ``res_ready`` may change in any cycle. A result is taken at the edge at
  which ``res_valid`` and ``res_ready`` are high, and is shown once.

The streams have the following limits on rate.

* The level stream sustains one beat every two cycles, because the block
  writes one 64-bit word a cycle into its level buffers.
* A descriptor accepted in cycle t is bound to its start set in cycle
  t + 1, always (section 6). ``desc_ready`` is a register, and it is low
  in the cycles listed below.

  - the cycle after each acceptance, so that the stream takes at most one
    descriptor every two cycles
  - while the queue holds four descriptors
  - while the slot that the next allocation takes (section 6.3) has a
    bound reader of its old set that has not loaded it, or an allocated
    candidate that has not stored it
  - while any slot has been re-allocated by a descriptor that has still to
    load its old contents

  These conditions hold back a descriptor that asks for no slot as well,
  so that every result depends on the order of acceptance alone. They
  clear once the candidates already accepted have loaded or stored, which
  needs no further descriptor but needs their level packets. A sender must
  therefore not hold back the packet of an accepted descriptor until
  ``desc_ready`` rises.
* ``snap_ready`` is low while no committed buffer is free (section 6.2).
  While a lane loads from the committed SRAM, the snapshot port takes at
  most one beat in two cycles.

Each accepted descriptor returns one result, unless a core reset comes
first.

--------------------------------
3  Descriptors and level packets
--------------------------------

A descriptor is one 64-bit word on ``desc_data``, laid out as the table
below shows (``re_pkg::desc_t``).

=======  ==================  ==========================================================
Bits     Field               Meaning
=======  ==================  ==========================================================
[15:0]   ``tag``             identifies the candidate and its result
[31:16]  ``start_tag``       candidate whose end set is the start set (``start_src`` 2)
[33:32]  ``start_src``       0 init, 1 committed, 2 end set of ``start_tag``, 3 none
[35:34]  ``log2_width_m2``   log2 of W, less 2 (W = 4, 8, 16, 32)
[37:36]  ``log2_height_m2``  log2 of H, less 2
[38]     ``split_vertical``  0 horizontal (strips W x H/N), 1 vertical (W/N x H)
[39]     ``dep_quant``       dependent quantization in use
[40]     ``sign_hiding``     sign hiding in use, ignored when ``dep_quant`` is 1
[41]     ``keep_end_set``    keep the end set of this candidate in a slot (section 6.3)
[63:42]  reserved            ignored
=======  ==================  ==========================================================

A level packet carries the W x H levels of one candidate in raster order,
row by row with W levels a row, as 16-bit two's complement values with
magnitudes up to 32,768. Each 128-bit beat holds eight levels, level j of
the beat at bits [16j + 15 : 16j], so a packet has W x H / 8 beats.
``lvl_first`` is 1 on beat 0 and 0 on all others, and ``lvl_tag`` on
beat 0 carries the tag of the candidate. ``lvl_tag`` is ignored on other
beats.

Packets are paired with descriptors in order. The level stream has one
input register, and ``lvl_ready`` is high while it is free. A first beat is
taken into that register and waits there, with ``lvl_ready`` low, until a
descriptor without levels is queued and a lane buffer is free. The packet
then belongs to the oldest such descriptor. A 4x4 descriptor also takes its
packet of two beats. The framing rules are listed below.

* A packet whose ``lvl_tag`` differs from the tag of that descriptor is
  consumed up to the next first beat and discarded, and
  ``lvl_framing_error`` is set. The descriptor waits for a packet with its
  tag.
* A beat without ``lvl_first`` that arrives while a first beat is expected
  is dropped, and ``lvl_framing_error`` is set.
* A first beat that arrives before the current packet is complete sets
  ``lvl_framing_error``. The current candidate is completed with its
  missing levels taken as zero and is flagged ``malformed``. The new first
  beat stays in the input register and is then treated as any first beat.
  It waits for a descriptor without levels if none is queued, starts its
  packet when its tag matches that descriptor, and is otherwise discarded
  with the rest of its packet.

The tag of a candidate must be unique among the candidates in the block,
from the acceptance of its descriptor until its result is taken, because
results leave out of order and are matched to descriptors by tag. The block
does not check this.

--------------
4  Snapshots
--------------

A snapshot is one committed context set from the entropy coder, sent as 15
beats on ``snap_data``. Beat w carries context word w in the layout of the
Blackcap-RE Specification, section 2.3, and ``snap_first`` marks beat 0.
The framing rules are listed below.

* A beat without ``snap_first`` that arrives while a first beat is expected
  is dropped. Every dropped beat sets ``snap_framing_error``, including
  the beats dropped after a core reset.
* A first beat that arrives before the current snapshot is complete sets
  ``snap_framing_error``. The incomplete snapshot is abandoned, does not
  become current and does not step the generation, and the new snapshot
  starts at that beat.

A snapshot takes effect when its 15th beat is accepted at the pins
(section 6.2).

------------
5  Results
------------

A result is one 64-bit word on ``res_data``, laid out as the table below
shows (``re_pkg::result_t``).

=======  ==============  =============================================================
Bits     Field           Meaning
=======  ==============  =============================================================
[15:0]   ``tag``         tag of the descriptor
[16]     ``no_start``    the start set was not valid
[17]     ``tag_miss``    the named end set was not found
[18]     ``uncodable``   all strips were zero
[19]     ``malformed``   4x4 descriptor, or packet cut short by an early first beat
[23:20]  ``generation``  committed generation current when the descriptor was accepted
[63:24]  ``cost``        40 bits, in units of 1/32768 bit
=======  ==============  =============================================================

The cost follows the Blackcap-RE Specification, section 2, for a candidate
with a valid start set. The special cases are listed below. Where
``no_start`` is set, it alone sets the cost and the end set, and a packet
cut short is flagged ``malformed`` as well.

+---------------------------+-------------------+---------------------------------------------+
| Case                      | Flags             | Cost and end set                            |
+===========================+===================+=============================================+
| start set not valid       | ``no_start``      | cost 0, no context is updated, and a slot   |
| (section 6.1)             |                   | that the candidate asked for is stored as   |
|                           |                   | not ok                                      |
+---------------------------+-------------------+---------------------------------------------+
| 4x4 descriptor            | ``no_start``,     | as for ``no_start``, and ``tag_miss`` is 0  |
|                           | ``malformed``     |                                             |
+---------------------------+-------------------+---------------------------------------------+
| packet cut short          | ``malformed``     | missing levels are zero, normal cost        |
+---------------------------+-------------------+---------------------------------------------+
| all strips zero, start    | ``uncodable``     | cost 2^40 - 1, no context is updated, and   |
| set valid                 |                   | the end set is the start set                |
+---------------------------+-------------------+---------------------------------------------+
| named end set not found,  | ``tag_miss``      | normal cost from the committed set          |
| committed set valid       |                   |                                             |
+---------------------------+-------------------+---------------------------------------------+
| named end set not found,  | ``tag_miss``,     | as for ``no_start``                         |
| committed set not valid   | ``no_start``      |                                             |
+---------------------------+-------------------+---------------------------------------------+

Results leave in order of completion, which can differ from the order of
acceptance because the lanes work on candidates of different sizes. Results
that complete in the same cycle leave in rotating lane order. The receiver
must match results to descriptors by tag.

Each lane holds up to two finished results. Only the older of the two takes
part in the order of completion. The second joins it as a result completed
in the cycle after the first has moved into the output register on
``res_data``, so it goes behind every result already waiting, and in
rotating lane order with the others completed in that cycle. A result that
has joined the order therefore waits behind at most ``LANES - 1`` others,
which keeps the latency within the limit given in the Blackcap-RE
Specification, section 3.3.

----------------
6  Start sets
----------------

A descriptor accepted at the pins in cycle t is bound to its start set in
cycle t + 1, in every case. The result of each candidate depends only on
the order in which descriptors and snapshots are accepted and on the
register writes that have completed, and not on the timing of the lanes.

6.1  Binding
~~~~~~~~~~~~

The binding for each start source is given below.

+----------------+----------------------------------------------------------------------------+
| ``start_src``  | Start set                                                                  |
+================+============================================================================+
| 0              | the init set, when ``CTRL.init_valid`` is 1 in the cycle of the bind, and  |
|                | otherwise none (``no_start``)                                              |
+----------------+----------------------------------------------------------------------------+
| 1              | the current committed buffer, when a snapshot has taken effect since the   |
|                | last core reset, and otherwise none (``no_start``)                         |
+----------------+----------------------------------------------------------------------------+
| 2              | the slot holding ``start_tag`` (the most recently allocated one if several |
|                | do), and otherwise the current committed buffer with ``tag_miss``, or none |
|                | with ``tag_miss`` and ``no_start``                                         |
+----------------+----------------------------------------------------------------------------+
| 3              | none (``no_start``)                                                        |
+----------------+----------------------------------------------------------------------------+

The slot lookup of ``start_src`` 2 uses the slot table as it stood before
the allocation of the descriptor itself, so a descriptor never starts from
its own end set. When it names its own tag, it finds an older slot that
holds that tag, or gets ``tag_miss``.

A candidate bound to a slot that is allocated but not yet stored waits until
it is stored. It holds no transfer bus while it waits, because a lane is
granted its start-set job only when the source of its load is ready (a
stored slot, or a committed buffer whose 15 words are written). A candidate
bound to a slot stored as not ok returns ``no_start``.

6.2  Committed generations
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps three committed buffers. A snapshot is written into a
buffer that is neither current nor bound to a candidate that has still to
load it. When its 15th beat is accepted at the pins in cycle s, that
buffer becomes current and the 4-bit generation count steps by one,
wrapping from 15 to 0. Descriptors accepted in cycle s + 1 or later are
bound to the new buffer and generation, and a descriptor accepted in cycle
s or earlier to the previous ones. A lane load from the new buffer waits
until the last beat is written into it. The generation is 0 after a core
reset and 1 after the first snapshot. A buffer is released by a candidate
when the load of that candidate completes.

The descriptor accepted in cycle s binds in cycle s + 1, the last cycle in
which the old buffer is current. That buffer is not offered to a snapshot
through ``snap_ready`` until the cycle after, so the reader of that
descriptor is counted before a new snapshot can claim it. This holds as
well for a ``start_src`` 2 descriptor that misses its tag and falls back to
the committed set.

After a core reset no committed buffer is valid. A descriptor accepted in
the cycle in which the first snapshot's 15th beat is accepted is therefore
bound to no committed set. It returns ``no_start`` with generation 0, and
with ``tag_miss`` if it named an end set that no slot holds.

6.3  End-set slots
~~~~~~~~~~~~~~~~~~

The block keeps four end-set slots, which belong to no lane. Slots are
allocated round robin, in order of acceptance, to descriptors with
``keep_end_set`` set. On acceptance the slot takes the tag of the
descriptor and becomes allocated and not stored. It is stored when the
candidate has finished, with the end set of the candidate. A candidate with
``no_start`` stores its slot as not ok, and an uncodable candidate stores
its start set.

A slot is in use while a candidate bound to it has still to load its
contents, or while it is allocated and not yet stored. ``desc_ready`` is
held low while the slot that the next allocation takes is in use, so a
slot is not overwritten before its readers have loaded it (section 2). It
is also held low while a descriptor that re-allocated the slot it reads
has not yet loaded the old contents, so that no later descriptor can bind
to the new tag of that slot before the old contents are gone. A descriptor
whose start set is the slot that its own ``keep_end_set`` takes starts
from the old contents of that slot (section 6.1). Its load of those
contents is granted without waiting for the slot to be stored again, since
the new end set is its own.

A chain of candidates is formed by setting ``keep_end_set`` on each
candidate and naming its tag in ``start_tag`` of the next. A candidate
that names a tag which asked for no slot, or whose slot has been reallocated,
gets ``tag_miss``.

--------------
7  Registers
--------------

The register bank is reached over AHB-Lite on ``clk_fab``. The map is given
below. Offsets are byte addresses on ``ahb_haddr``. ``ahb_hrdata`` holds
the read data in the last cycle of a read's data phase with an OKAY
response, and is zero in every other cycle outside the fabric reset,
including wait states, writes, IDLE and BUSY transfers and ERROR
responses.

+-------------+------------------+-----------+-------------+----------------------------------------+
| Offset      | Name             | Access    | Reset       | Fields                                 |
+=============+==================+===========+=============+========================================+
| 0x000       | ID               | RO        | 0x42435245  | block identifier                       |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x004       | CTRL             | RW        | 0           | [0] ``init_valid``                     |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x008       | STATUS           | RO, W1C   | 0           | [0] ``lvl_framing_error`` (W1C), [1]   |
|             |                  |           |             | ``snap_framing_error`` (W1C), [2]      |
|             |                  |           |             | ``init_in_use``, [3]                   |
|             |                  |           |             | ``committed_valid``, [7:4]             |
|             |                  |           |             | ``generation``                         |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x00C       | CORE_RST         | W1C       | 1           | [0] ``core_reset_seen``                |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x010       | PERF_RESULTS     | RO, WC    | 0           | [31:0] results taken at the result     |
|             |                  |           |             | port (revision 1.1)                    |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x014       | PERF_LVL_STALL   | RO, WC    | 0           | [31:0] cycles in which the level       |
|             |                  |           |             | stream stalls (revision 1.1)           |
+-------------+------------------+-----------+-------------+----------------------------------------+
| 0x100 + 4k, | INIT             | RW        | 0           | contexts 4k to 4k + 3, one a byte, 7   |
| k = 0 to 36 |                  |           |             | bits at [8j + 6 : 8j]                  |
+-------------+------------------+-----------+-------------+----------------------------------------+

The fields behave as follows.

* ``init_valid`` makes the init set valid for descriptors accepted after
  the write takes effect (section 6.1).
* ``init_in_use`` is 1 while an accepted candidate bound to the init set
  has not completed its load. A 4x4 descriptor is bound to no start set and
  never counts in ``init_in_use``.
* ``committed_valid`` is 1 once a snapshot has taken effect since the last
  core reset, and ``generation`` is the current generation count.
* ``core_reset_seen`` is set by each core reset and is 1 after a fabric
  reset. It is served in the fabric domain, so it can be read while the
  core is in reset.
* Bits that the table does not list read 0, including bit 7 of each INIT
  byte. INIT word 36 holds only context 144, in byte 0, and its other bytes
  read 0. Writes to all these bits, and to read-only fields, are ignored.
* PERF_RESULTS counts the results taken at the result port, one at each
  ``clk_core`` edge at which ``res_valid`` and ``res_ready`` are both
  high. PERF_LVL_STALL counts the ``clk_core`` cycles in which
  ``lvl_valid`` is high and ``lvl_ready`` is low. Both are 32-bit counters
  that wrap at 2^32.
* A write of any value to PERF_RESULTS or PERF_LVL_STALL (WC) clears that
  counter alone and changes nothing else, so the other counter counts on
  (revision 1.2; in revision 1.1 either write clears both). The cycles
  that a read returns and a write clears are given in section 10.

All registers other than CORE_RST are in ``clk_core`` and are reached
through the bridge. CTRL, STATUS, INIT, PERF_RESULTS and PERF_LVL_STALL
are cleared by a core reset and kept through a fabric reset.

The init set is changed in four steps, so that no candidate starts from a
mixture of old and new values:

1. Write 0 to ``CTRL.init_valid``.
2. Read STATUS until ``init_in_use`` is 0.
3. Write the INIT words.
4. Write 1 to ``CTRL.init_valid``.

Descriptors with ``start_src`` 0 that are bound between steps 1 and 4
return ``no_start``.

The AHB-Lite responses are listed below (AMBA 3 AHB-Lite Protocol
Specification, slave transfer responses).

* IDLE and BUSY transfers get an OKAY response without wait states.
* A transfer through the bridge holds ``ahb_hreadyout`` low until the
  bridge answers. ``reg_bank`` answers two ``clk_core`` cycles after the
  request reaches it, but the number of wait states is not fixed, because
  the request and the acknowledge each pass a two-flop synchronizer in the
  receiving domain. Back-to-back transfers are spaced further, since both
  signals return to low before the next request.
* A transfer with ``ahb_hsize`` other than 32 bits, to an unmapped or
  unaligned address, or through the bridge while the bridge still sees the
  core in reset (section 8), gets the two-cycle ERROR response. A write
  that gets ERROR changes nothing.
* The mapped offsets are those of the table above. In revision 1.1 they
  include 0x010 and 0x014, which answer 32-bit reads and writes with OKAY
  through the bridge, as the other registers of ``reg_bank`` do. Offset
  0x018 and every other offset outside the table still get ERROR. Release
  1.0 answers ERROR at 0x010 and 0x014 (section 10).

-----------
8  Resets
-----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in the domain that it resets. No port accepts a transfer while
the logic behind it is in reset. ``rst_fab_n`` must stay low for at least
two ``clk_fab`` periods (5 ns). The fabric half is then in reset for at
least three ``clk_fab`` edges, so an acknowledge of a transfer that the
reset abandons has been seen, or has fallen, before the first new
request.

A core reset alone clears the lanes, the queue, the start sets, the slots
and the register bank, as the Blackcap-RE Specification, section 4.2
states. Candidates accepted before it return no result, and a result not
yet taken is lost. The one exception is the result shown on ``res_data``
in the cycle in which ``rst_core_n`` is asserted, which the receiver may
take at the next edge. A fabric reset alone clears the AHB slave and the
fabric half of the bridge, and the core streams go on unaffected.

The behaviour of each port around a reset is given below. An edge is a
rising edge of the clock of the port, counted from the release of the reset
pin.

+-------------------+------------------------------------+------------------------------------+
| Ports             | During the reset                   | After the release                  |
+===================+====================================+====================================+
| ``desc_ready``,   | low from the assertion of          | ``desc_ready`` and ``lvl_ready``   |
| ``snap_ready``,   | ``rst_core_n``                     | rise at the second edge and        |
| ``lvl_ready``     |                                    | ``snap_ready`` at the third, so    |
| (core reset)      |                                    | the first transfer on the          |
|                   |                                    | descriptor and level streams can   |
|                   |                                    | take place at the third edge, and  |
|                   |                                    | on the snapshot stream at the      |
|                   |                                    | fourth. ``lvl_ready`` then follows |
|                   |                                    | section 3                          |
+-------------------+------------------------------------+------------------------------------+
| ``res_valid``,    | ``res_valid`` is low from the      | ``res_valid`` is low until a new   |
| ``res_ready``     | first edge after the assertion,    | candidate completes, and           |
| (core reset)      | and a result shown in that cycle   | ``res_ready`` has no effect until  |
|                   | may be taken at that edge          | then                               |
+-------------------+------------------------------------+------------------------------------+
| level stream      | no transfer                        | beats are dropped until a first    |
| (core reset)      |                                    | beat, and each dropped beat sets   |
|                   |                                    | ``lvl_framing_error``              |
+-------------------+------------------------------------+------------------------------------+
| snapshot stream   | no transfer                        | beats are dropped until a first    |
| (core reset)      |                                    | beat, and each dropped beat sets   |
|                   |                                    | ``snap_framing_error``. No         |
|                   |                                    | committed set is valid             |
+-------------------+------------------------------------+------------------------------------+
| descriptor stream | no transfer                        | a descriptor offered in the first  |
| (core reset)      |                                    | cycle is accepted when             |
|                   |                                    | ``desc_ready`` rises. It returns   |
|                   |                                    | ``no_start``, with ``tag_miss``    |
|                   |                                    | for ``start_src`` 2, unless CTRL   |
|                   |                                    | has been written since             |
+-------------------+------------------------------------+------------------------------------+
| AHB-Lite (core    | transfers through the bridge end   | a transfer through the bridge      |
| reset)            | with ERROR, and CORE_RST answers   | whose address phase is sampled     |
|                   | OKAY. A transfer pending at the    | before the tenth ``clk_fab`` edge  |
|                   | assertion ends with ERROR if the   | after ``rst_core_n`` rises may end |
|                   | core had not answered it before    | with ERROR, and from the tenth     |
|                   | the first ``clk_core`` edge of the | edge on it completes. CORE_RST     |
|                   | reset, and with OKAY if it         | reads 1, and INIT and CTRL read 0  |
|                   | answered at least one ``clk_fab``  |                                    |
|                   | period before that edge. The core  |                                    |
|                   | answers at the ``clk_core`` edge   |                                    |
|                   | that ends cycle R + 2 (section     |                                    |
|                   | 10.2). Between these bounds the    |                                    |
|                   | transfer can end either way,       |                                    |
|                   | because the answer may not have    |                                    |
|                   | crossed into the fabric domain.    |                                    |
|                   | Either way the reset clears what a |                                    |
|                   | write changed                      |                                    |
+-------------------+------------------------------------+------------------------------------+
| PERF_RESULTS,     | both counters are cleared, and no  | both count from 0. The first event |
| PERF_LVL_STALL    | event is counted                   | that can be counted is in the      |
| (core reset)      |                                    | cycle that ends at the third edge  |
|                   |                                    | (section 10.3)                     |
+-------------------+------------------------------------+------------------------------------+
| AHB-Lite (fabric  | the bus must hold ``ahb_hready``   | an address phase in the first      |
| reset)            | high until a transfer is offered.  | cycle is captured, its data phase  |
|                   | ``ahb_hreadyout`` is known from    | is held with ``ahb_hreadyout`` low |
|                   | the first ``clk_fab`` edge in      | until it completes, and CORE_RST   |
|                   | reset and is high while no         | reads 1                            |
|                   | transfer is offered, and           |                                    |
|                   | ``ahb_hresp`` is low. A transfer   |                                    |
|                   | offered during the reset is        |                                    |
|                   | captured, and its data phase holds |                                    |
|                   | ``ahb_hreadyout`` low until the    |                                    |
|                   | slave is out of reset. It is then  |                                    |
|                   | served as a transfer whose address |                                    |
|                   | phase is sampled at the second     |                                    |
|                   | ``clk_fab`` edge after             |                                    |
|                   | ``rst_fab_n`` rises, so the        |                                    |
|                   | core-reset rules above apply from  |                                    |
|                   | that edge                          |                                    |
+-------------------+------------------------------------+------------------------------------+
| core streams      | unaffected                         | unaffected                         |
| (fabric reset)    |                                    |                                    |
+-------------------+------------------------------------+------------------------------------+
| PERF_RESULTS,     | kept, and events are counted       | kept                               |
| PERF_LVL_STALL    | through the reset                  |                                    |
| (fabric reset)    |                                    |                                    |
+-------------------+------------------------------------+------------------------------------+

The tenth edge follows from the crossing of the core reset into the fabric
domain. The core is released two ``clk_core`` edges after ``rst_core_n``
rises, and the bridge then holds its core-reset indication for 16 more
``clk_core`` cycles. It does so because a core reset can be shorter than
one ``clk_fab`` period, and the fabric half must see every core reset to
end its pending transfer and to set ``core_reset_seen``. These 18 cycles
of 709 ps (12.8 ns) span at most six ``clk_fab`` edges, and the fabric
synchronizer takes up to three more. The fabric half therefore sees the
core out of reset after the ninth edge at the latest.

A transfer through the bridge that is in flight when a fabric reset is
asserted is abandoned. Whether a write that had already reached the core is
applied is free.

----------------------------
9  Requests that can meet
----------------------------

The outcome wherever requests can meet on one address or resource is
listed below. Where the order is free, no result depends on it.

+----------------------------+----------------------------------------------------------------+
| Requests                   | Outcome                                                        |
+============================+================================================================+
| snapshot beat and lane     | they take turns cycle by cycle while both wait, and which goes |
| load, committed SRAM       | first is free. The 15 words of a load take at most 30 cycles.  |
+----------------------------+----------------------------------------------------------------+
| 15th snapshot beat         | the descriptor is bound to the previous committed buffer and   |
| accepted in the cycle a    | generation, and descriptors accepted from the next cycle on    |
| descriptor is accepted     | get the new ones. After a core reset there is no previous      |
|                            | buffer (section 6.2)                                           |
+----------------------------+----------------------------------------------------------------+
| lane load from a committed | the load waits until the beat is written                       |
| buffer whose 15th beat is  |                                                                |
| accepted but not yet       |                                                                |
| written                    |                                                                |
+----------------------------+----------------------------------------------------------------+
| snapshot and a bound       | a snapshot writes neither the current buffer nor a bound one,  |
| committed buffer           | and ``snap_ready`` is low while no buffer is free. A buffer    |
|                            | that has just stopped being current is offered one cycle later |
|                            | (section 6.2)                                                  |
+----------------------------+----------------------------------------------------------------+
| store and load of one      | the store runs first as a job of 15 steps, and the load        |
| lane, both on the end-set  | follows as a second job of 15 steps                            |
| SRAM                       |                                                                |
+----------------------------+----------------------------------------------------------------+
| store and load of a lane   | one job of 15 steps, in which each step stores the head word   |
| on different SRAMs         | of the lane and loads the tail word                            |
+----------------------------+----------------------------------------------------------------+
| jobs of several lanes on   | one lane at a time. Lanes whose load source is ready are       |
| the transfer buses         | granted round robin, starting from the lane after the last one |
|                            | served                                                         |
+----------------------------+----------------------------------------------------------------+
| load from a slot that is   | the load waits until the slot is stored, and holds no bus      |
| allocated but not stored   | while it waits                                                 |
+----------------------------+----------------------------------------------------------------+
| allocation of a slot that  | ``desc_ready`` stays low until the slot is free                |
| is still in use            |                                                                |
+----------------------------+----------------------------------------------------------------+
| descriptor naming the slot | it starts from the old contents of the slot, and its load does |
| that its own               | not wait for the slot to be stored again                       |
| ``keep_end_set`` takes     |                                                                |
+----------------------------+----------------------------------------------------------------+
| descriptor naming its own  | the slot lookup does not see its own allocation, so it binds   |
| tag                        | to an older slot with that tag or gets ``tag_miss``            |
+----------------------------+----------------------------------------------------------------+
| several slots holding the  | the most recently allocated slot is used                       |
| named tag                  |                                                                |
+----------------------------+----------------------------------------------------------------+
| writer and sequencer on    | cannot meet, because they always use opposite buffers          |
| one lane buffer            |                                                                |
+----------------------------+----------------------------------------------------------------+
| lanes finishing in the     | results leave in rotating lane order, each at most 3 cycles    |
| same cycle, result port    | later with ``res_ready`` high. The second result of a lane     |
|                            | joins the order as section 5 states                            |
+----------------------------+----------------------------------------------------------------+
| INIT written while a       | the write takes effect at once, and the candidate takes each   |
| candidate loads the init   | word as its load reads it, so the set can mix old and new      |
| set                        | words. The procedure of section 7 avoids this                  |
+----------------------------+----------------------------------------------------------------+
| CTRL written near the      | the descriptor is bound with the value of ``init_valid`` in    |
| acceptance of a descriptor | the cycle after its acceptance                                 |
+----------------------------+----------------------------------------------------------------+
| STATUS or CORE_RST cleared | the bit stays set                                              |
| in the cycle a new event   |                                                                |
| sets the bit               |                                                                |
+----------------------------+----------------------------------------------------------------+
| write to PERF_RESULTS and  | the counter is cleared, and the event is counted after the     |
| a result taken in the      | clear. An event in the cycle before the request is cleared     |
| cycle of its request       | with the others (section 10.2)                                 |
+----------------------------+----------------------------------------------------------------+
| write to PERF_LVL_STALL    | the counter is cleared, and the events of the cycle of the     |
| and a stall in the cycle   | request and of the cycle before it are counted after the       |
| of its request or the      | clear. An event two cycles before the request is cleared with  |
| cycle before               | the others (section 10.2)                                      |
+----------------------------+----------------------------------------------------------------+
| write to one counter and   | the other counter counts the event as if there were no write   |
| an event of the other      |                                                                |
+----------------------------+----------------------------------------------------------------+
| read of PERF_RESULTS or    | a read of PERF_RESULTS returns the events up to the cycle      |
| PERF_LVL_STALL while       | before its request, and a read of PERF_LVL_STALL those up to   |
| events are counted         | two cycles before it. All 32 bits are taken in one cycle, so a |
|                            | read never mixes two counts (section 10.2)                     |
+----------------------------+----------------------------------------------------------------+
| first beat of a new packet | the current candidate is completed with zeros and flagged      |
| before the current one is  | ``malformed``, and the new first beat waits for a descriptor   |
| complete                   | and pairs as section 3 states                                  |
+----------------------------+----------------------------------------------------------------+
| level packet with a tag    | the packet is discarded, and the descriptor keeps waiting      |
| that does not match        |                                                                |
+----------------------------+----------------------------------------------------------------+
| two candidates with one    | not allowed (section 3). The block does not check it, and the  |
| tag in the block           | two results cannot be told apart                               |
+----------------------------+----------------------------------------------------------------+
| core reset in mid-traffic  | as section 8 states. No candidate accepted before it returns a |
|                            | result, except one shown on ``res_data`` in the cycle of the   |
|                            | assertion                                                      |
+----------------------------+----------------------------------------------------------------+
| fabric reset in            | as section 8 states, and the core streams are unaffected       |
| mid-traffic                |                                                                |
+----------------------------+----------------------------------------------------------------+

-------------------------
10  Revisions 1.1 and 1.2
-------------------------

Revision 1.1 of this document describes release 1.1 of the block, which
adds two read-only 32-bit counters to ``reg_bank``: PERF_RESULTS at 0x010
and PERF_LVL_STALL at 0x014 (section 7). Revision 1.2 describes release
1.2, in which a clearing write clears only the counter at its own offset
and PERF_LVL_STALL takes each event one cycle later than in release 1.1.
Ports, pins, clocks and SRAMs are the same in all releases, and so is
every other register and behaviour. Release 1.0 follows revision 1.0,
which lacks both registers. The responses of the releases to aligned
32-bit transfers outside the map of revision 1.0 are listed below.

================================  ============  ======================
Offset                            Release 1.0   Releases 1.1 and 1.2
================================  ============  ======================
0x010                             ERROR         PERF_RESULTS, OKAY
0x014                             ERROR         PERF_LVL_STALL, OKAY
0x018 to 0x0FC, 0x194 to 0xFFC    ERROR         ERROR
================================  ============  ======================

ID reads 0x42435245 in every release, so software tells release 1.0 from
the others by the response to a read of 0x010. Releases 1.1 and 1.2 can be
told apart by a write to 0x010, which clears PERF_LVL_STALL in release
1.1 only.

10.1  Events
~~~~~~~~~~~~

Each counter counts one condition at the ports of ``clk_core``. An event
is in cycle E when its condition holds in cycle E, as sampled at the
``clk_core`` edge that ends cycle E. The events are listed below.

================  ============================================================
Counter           Event in cycle E
================  ============================================================
PERF_RESULTS      ``res_valid`` and ``res_ready`` both high (a result taken)
PERF_LVL_STALL    ``lvl_valid`` high and ``lvl_ready`` low
================  ============================================================

Each event is first registered in a flop beside the registers of its port
(``result_taken`` in ``res_arb``, ``lvl_stall`` in ``cb_writer``), so its
pulse is high in cycle E + 1. In release 1.2 the stall pulse is registered
once more in ``reg_bank`` (``lvl_stall_q``), where it is high in cycle
E + 2. ``reg_bank`` adds each pulse to its counter at the edge that ends
the cycle in which the pulse is high, as follows.

::

    perf_results   <= (clear_results   ? 0 : perf_results)   + result_taken
    perf_lvl_stall <= (clear_lvl_stall ? 0 : perf_lvl_stall) + lvl_stall_q

The delay from an event to its count is given below. The event in cycle E
is added at the edge that ends cycle D, and the cycles of reads and clears
in section 10.2 follow from D.

================  ============  ============
Counter           Release 1.1   Release 1.2
================  ============  ============
PERF_RESULTS      D = E + 1     D = E + 1
PERF_LVL_STALL    D = E + 1     D = E + 2
================  ============  ============

A clear and a pulse in the same cycle leave the counter at 1. A wrap
takes 2^32 events, about 3 s of traffic at 1.41 GHz, which no testbench
run reaches.

10.2  Reads and clearing writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer through the bridge reaches ``reg_bank`` as a request that is
high for one ``clk_core`` cycle (``req_valid`` in ``blackcap_re``), called
cycle R below. ``reg_bank`` registers the request, decodes it in cycle
R + 1 and answers in cycle R + 2 (section 7). A clearing write holds its
clear (``clear_results`` or ``clear_lvl_stall``) high in cycle R + 1, and
a read takes all 32 bits of the counter in cycle R + 1. The counts of
release 1.2 follow from that and from the delays of section 10.1, and are
listed below.

=================================  ==================  ==================
Access with its request in R       PERF_RESULTS        PERF_LVL_STALL
=================================  ==================  ==================
read of the counter returns        events E <= R - 1   events E <= R - 2
write to the counter removes       events E <= R - 1   events E <= R - 2
first event counted after that     E = R               E = R - 1
write to the other counter         no effect           no effect
=================================  ==================  ==================

Each count is taken since the last clear of that counter or the last core
reset. After a clear with its request in R, a read of PERF_RESULTS with
its request in a later cycle R' returns the events in cycles R to R' - 1,
and a read of PERF_LVL_STALL the events in cycles R - 1 to R' - 2.

In release 1.1 both counters follow the PERF_RESULTS column, and a write
to either offset clears both counters in cycle R + 1.

Note that the number of cycles from the AHB address phase to cycle R is
not fixed, because the request passes a two-flop synchronizer (section 7).
With both clocks free-running and no fabric edge within a few picoseconds
of a ``clk_core`` edge, the bridge raises its request at the ``clk_fab``
edge after the one that samples the address phase, and cycle R begins at
the third ``clk_core`` edge after that. Otherwise a read returns at least
the events up to two cycles before the address phase and at most the
events before the response, and a clearing write removes events within the
same bounds.

10.3  Resets
~~~~~~~~~~~~

A core reset clears both counters and the event flops ``result_taken``
and ``lvl_stall``. The core is in reset in each cycle that ends at a
``clk_core`` edge from the first one after ``rst_core_n`` falls to the
second one after it rises, both included, so a core reset lasts at least
two edges. ``lvl_stall_q`` of release 1.2 has no reset of its own. It
takes ``lvl_stall``, which is low from the first edge of the reset, so it
is low from the second edge on, and no event from before the reset
reaches the counter.

An event in cycle E is counted only if the core is out of reset in every
cycle from E to D (section 10.1), that is in cycles E and E + 1 for
PERF_RESULTS, and in cycles E to E + 2 for PERF_LVL_STALL in release 1.2.
For both counters the first event that can be counted after a core reset
is therefore in the cycle that ends at the third edge after ``rst_core_n``
rises. In test mode the reset synchronizer is bypassed, so a core reset
can last a single edge, which does not flush ``lvl_stall_q``. A stall in
the cycle before such a reset is then counted after it. The result that may be taken at the first edge after the assertion
(section 8) is not counted. Note that ``lvl_ready`` can still be low in
the cycles after the release, and a sender that holds ``lvl_valid`` high
then adds to PERF_LVL_STALL.

A fabric reset keeps both counters, as it keeps CTRL, STATUS and INIT, and
events are counted through it. A clearing write that a fabric reset
abandons may or may not have cleared its counter (section 8).
