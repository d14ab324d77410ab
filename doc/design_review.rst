..
   ----------------------------------------------------------------------
   design_review.rst   Faults found in the plan and their fixes
   ----------------------------------------------------------------------

=============================
Blackcap-RE Design Review
=============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could
show with a failing case. A second review of the fixed plan found six more
cases (SR-1 to SR-6). All fixes are part of the Blackcap-RE Specification
and the Blackcap-RE Interface Specification.

The findings are listed below. The last column names the testbench run or
flow check that covers each one, and says where that check does not pass
yet.

+--------+---------------------------------+----------+------------------------------+------------------------------+
| ID     | Failing case                    | Severity | Fix                          | Covered by                   |
+========+=================================+==========+==============================+==============================+
| DR-1   | Candidate A finishes in lane 0  | high     | A lane stores its end set as | ``chains``, another lane and |
|        | and no later candidate reaches  |          | soon as the result of its    | the same lane with no later  |
|        | lane 0. Candidate B names A and |          | candidate enters the result  | traffic, and with            |
|        | waits in lane 1, but the end    |          | register of the lane. A      | ``res_ready`` held low.      |
|        | set of A stays in the flops of  |          | candidate that names the     | Fails at present.            |
|        | lane 0, because it was stored   |          | last candidate of its own    |                              |
|        | only when that lane started its |          | lane keeps its flops.        |                              |
|        | next candidate. The block       |          |                              |                              |
|        | deadlocks.                      |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-2   | Lane 1 loads the end set of     | high     | Load and store share a job   | ``chains``, a lane that      |
|        | another lane while a store of   |          | only on different SRAMs. On  | stores while it loads the    |
|        | lane 1 is pending, both on the  |          | the end-set SRAM the store   | end set of another lane,     |
|        | end-set SRAM. The load went     |          | runs as a job of its own,    | checked through later        |
|        | first and replaced the flops    |          | and the load follows as a    | readers of the stored tag.   |
|        | before the store read them, so  |          | second job.                  | Fails at present.            |
|        | the slot got the wrong state    |          |                              |                              |
|        | under the right tag.            |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-3   | A core reset falls after beat   | high     | ``lvl_first`` and            | ``resets``, in mid-candidate |
|        | 10 of a 32-beat packet. The     |          | ``snap_first`` mark first    | and in mid-snapshot          |
|        | sender resumes with beat 11,    |          | beats. After a core reset    |                              |
|        | which was taken as the start of |          | beats are dropped until a    |                              |
|        | the next candidate, and all     |          | first beat, and each dropped |                              |
|        | later packets and snapshots     |          | or misplaced beat sets a     |                              |
|        | stayed shifted.                 |          | sticky framing error.        |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-4   | The first descriptor after a    | medium   | All start sets are invalid   | ``sources`` and ``resets``,  |
|        | core reset names the init set,  |          | after a core reset until     | a descriptor of each source  |
|        | which the reset cleared to      |          | written, and such a          | waiting when the reset ends, |
|        | state 0, outside the range 1 to |          | candidate returns            | and ``ahb``, accesses after  |
|        | 127. Committed and end-set      |          | ``no_start`` with cost 0.    | each reset                   |
|        | starts find nothing valid, and  |          | CORE_RST records the reset   |                              |
|        | software is not told of the     |          | in the fabric domain.        |                              |
|        | reset.                          |          | ``ahb_hreadyout`` is known   |                              |
|        |                                 |          | from the first ``clk_fab``   |                              |
|        |                                 |          | edge of the fabric reset,    |                              |
|        |                                 |          | with ``ahb_hready`` held     |                              |
|        |                                 |          | high by the bus.             |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-5   | One SRAM read served four       | high     | Each position is read in the | ``latency``, with the RTL    |
|        | positions, so the last          |          | cycle in which it enters the | assertion and all lanes      |
|        | coefficient entered the         |          | pipeline, and the position   | finishing in one cycle       |
|        | pipeline three cycles after its |          | sum goes straight into the   |                              |
|        | read, and the back end had five |          | candidate accumulator. The   |                              |
|        | stages. With lanes finishing    |          | latency is 9 cycles, and 12  |                              |
|        | together the latency was 14     |          | at most with four lanes.     |                              |
|        | cycles.                         |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-6   | Dense 4x8 candidates ask for 60 | medium   | Snapshot beats and lane      | ``snapshots``, small         |
|        | load cycles in each 47, so the  |          | loads take turns cycle by    | candidates with snapshots    |
|        | committed SRAM was busy in each |          | cycle on the committed SRAM. | offered throughout. Fails at |
|        | cycle, and snapshot beats, last |          |                              | present.                     |
|        | in priority, were not taken.    |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-7   | Eight candidates of one CU name | medium   | A descriptor is bound to the | ``snapshots``, completing    |
|        | the committed set, and a        |          | committed generation in the  | between two descriptors of   |
|        | snapshot completes while the    |          | cycle after its acceptance,  | one CU and in the cycle a    |
|        | first four run. The last four   |          | and a snapshot takes effect  | descriptor is accepted.      |
|        | start from another state,       |          | when its 15th beat is        | Fails at present.            |
|        | depending on lane timing. Init  |          | accepted. Three committed    |                              |
|        | rewrites during use give a      |          | buffers are kept, and a      |                              |
|        | mixture.                        |          | snapshot fills only an       |                              |
|        |                                 |          | unbound one. Init rewrites   |                              |
|        |                                 |          | are safe while               |                              |
|        |                                 |          | ``init_in_use`` is 0, and    |                              |
|        |                                 |          | the outcome otherwise is     |                              |
|        |                                 |          | specified.                   |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-8   | With ``res_ready`` registered,  | high     | ``res_ready`` is the load    | ``backpressure``, each       |
|        | a result offered as             |          | enable of the result         | result counted once, which   |
|        | ``res_ready`` rose was taken at |          | register (403 ps inside the  | fails at present, and        |
|        | the edge but still seen as      |          | block). The AHB address      | ``ahb``, IDLE, BUSY and      |
|        | pending, and was sent twice.    |          | phase is decoded from the    | back-to-back transfers       |
|        | ``ahb_hreadyout`` could not     |          | pins into ``ahb_hreadyout``  |                              |
|        | tell an IDLE transfer from a    |          | (1,325 ps).                  |                              |
|        | read in its first data-phase    |          |                              |                              |
|        | cycle.                          |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-9   | ``fakeram7_64x256`` has 521     | medium   | All SRAMs are placed at R0   | the floorplan check in CI,   |
|        | signal pins on M4 at 0.048 um   |          | or MY. The snapshot pair     | scripts/check_floorplan.tcl  |
|        | pitch along its 46.8 um edge.   |          | faces each other across a    | (every SRAM fixed at R0 or   |
|        | Rotated to face south, that     |          | channel that holds           | MY), and a clean global      |
|        | edge runs with M4, and vias on  |          | ``snap_mgr``.                | route at the snapshot SRAM   |
|        | neighbouring pins stand 0.024   |          |                              | pins, which has not been run |
|        | um apart against a 0.034 um cut |          |                              | yet                          |
|        | spacing.                        |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-1   | With one slot per lane, A       | high     | Slots belong to no lane and  | ``chains``, four keepers     |
|        | stores its end set from lane 0  |          | are allocated in acceptance  | fill the slots and the next  |
|        | and B, which names A, waits in  |          | order to descriptors with    | allocation waits for a       |
|        | lane 1. Lane 0 then finishes C, |          | ``keep_end_set``.            | reader. Fails at present.    |
|        | which also keeps its end set,   |          | ``desc_ready`` is held low   |                              |
|        | and overwrites the slot of A,   |          | while the slot that the next |                              |
|        | so B starts from the state of   |          | allocation takes still has a |                              |
|        | C.                              |          | reader or an unstored        |                              |
|        |                                 |          | producer.                    |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-2   | B names the end set that its    | high     | No walk starts until the     | ``chains``, a lane that      |
|        | lane stored last and keeps the  |          | store has taken all 15       | keeps its flops while its    |
|        | flops. Its walk began while the |          | words.                       | own end set is stored. Fails |
|        | store of that end set was still |          |                              | at present.                  |
|        | reading them, so the slot got a |          |                              |                              |
|        | mixture of two states.          |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-3   | After a core reset the sender   | high     | ``lvl_tag`` beside           | ``resets``                   |
|        | resumes with the packet of a    |          | ``lvl_first`` names the      |                              |
|        | candidate whose descriptor the  |          | candidate of the packet. A   |                              |
|        | reset removed. It paired with   |          | packet whose tag does not    |                              |
|        | the first new descriptor, and   |          | match is discarded with a    |                              |
|        | each later candidate was costed |          | framing error.               |                              |
|        | with the levels of another.     |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-4   | All strips of a candidate are   | medium   | The result is flagged        | ``shapes``, with all-zero    |
|        | zero. The flag of the last      |          | ``uncodable`` with cost 2^40 | candidates                   |
|        | strip is inferred to be 1, but  |          | - 1, no context is updated,  |                              |
|        | there is no last position, so   |          | and the end set is the start |                              |
|        | the residual cannot be coded    |          | set.                         |                              |
|        | and no cost or end set was      |          |                              |                              |
|        | defined.                        |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-5   | A master starts a write in the  | medium   | The capture registers and    | ``ahb`` and ``resets``, an   |
|        | first cycle after ``rst_fab_n`` |          | the data-phase valid have no | access in the first cycle    |
|        | rises, while the synchronized   |          | reset. The data phase waits  | after the fabric reset       |
|        | reset still holds the capture   |          | with ``ahb_hreadyout`` low   |                              |
|        | registers of the slave. The     |          | until the slave is out of    |                              |
|        | address phase is lost and the   |          | reset and the transfer       |                              |
|        | write vanishes.                 |          | completes.                   |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-6   | LANES was to be set from the    | high     | ``LANES`` is fixed at 4, the | ``latency``, and             |
|        | trial cell count, between 2 and |          | only value that meets both.  | ``workload`` (``FIGURE       |
|        | 5. With 5 lanes the worst       |          | The cell count of the first  | cycles_per_16x16``)          |
|        | latency is 9 + 4 = 13 cycles,   |          | synthesis at 4 lanes is      |                              |
|        | and with 3 a dense 16x16 takes  |          | recorded and sizes the       |                              |
|        | 279 / 3 = 93 cycles against the |          | outline.                     |                              |
|        | goal of 72.                     |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+

The reviewers also recomputed the throughput of dense 16x16 candidates as
279 cycles a lane, or 69.75 cycles a candidate with four lanes and committed
starts, against the goal of 72. Chains that load the end set of another
lane take longer, so the goal is measured on committed starts.

In the design as built a start-set job takes 21 cycles from the request to
the acknowledge, and a lane takes 288 cycles for each dense 16x16
candidate, which is 72 cycles a candidate with four lanes (Blackcap-RE
Specification, section 3.5). The testbench run ``workload`` measures 72,
so the goal is met with no margin.
