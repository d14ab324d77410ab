..
   ----------------------------------------------------------------------
   design_review.rst   Faults found in the plan and their fixes
   ----------------------------------------------------------------------

=============================
Blackcap-RE Design Review
=============================

---------------
1  Release 1.0
---------------

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could
show with a failing case. A second review of the fixed plan found six more
cases (SR-1 to SR-6). The changed design, with its word shift chain, its
binding in the cycle after acceptance and its snapshots that take effect at
the handshake of the 15th beat, was reviewed again in the same way, and its
cases are RR-1 to RR-16. The move of the snapshot SRAMs to the north
corners of the lane area was reviewed in the same way, by trial layouts,
and its cases are FR-1 to FR-4. All fixes are part of the Blackcap-RE
Specification and the Blackcap-RE Interface Specification.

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
|        | set of A stays in the flops of  |          | candidate that names the     |                              |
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
|        | before the store read them, so  |          | second job.                  |                              |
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
|        | committed SRAM was busy in each |          | cycle on the committed SRAM. | offered throughout.          |
|        | cycle, and snapshot beats, last |          |                              |                              |
|        | in priority, were not taken.    |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| DR-7   | Eight candidates of one CU name | medium   | A descriptor is bound to the | ``snapshots``, completing    |
|        | the committed set, and a        |          | committed generation in the  | between two descriptors of   |
|        | snapshot completes while the    |          | cycle after its acceptance,  | one CU and in the cycle a    |
|        | first four run. The last four   |          | and a snapshot takes effect  | descriptor is accepted.      |
|        | start from another state,       |          | when its 15th beat is        |                              |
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
|        | a result offered as             |          | enable of the result         | result counted once, and     |
|        | ``res_ready`` rose was taken at |          | register (403 ps inside the  | ``ahb``, IDLE, BUSY and      |
|        | the edge but still seen as      |          | block). The AHB address      | back-to-back transfers       |
|        | pending, and was sent twice.    |          | phase is decoded from the    |                              |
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
|        | lane 1. Lane 0 then finishes C, |          | ``keep_end_set``.            | reader.                      |
|        | which also keeps its end set,   |          | ``desc_ready`` is held low   |                              |
|        | and overwrites the slot of A,   |          | while the slot that the next |                              |
|        | so B starts from the state of   |          | allocation takes still has a |                              |
|        | C.                              |          | reader or an unstored        |                              |
|        |                                 |          | producer.                    |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| SR-2   | B names the end set that its    | high     | No walk starts until the     | ``chains``, a lane that      |
|        | lane stored last and keeps the  |          | store has taken all 15       | keeps its flops while its    |
|        | flops. Its walk began while the |          | words.                       | own end set is stored.       |
|        | store of that end set was still |          |                              |                              |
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
| RR-1   | A descriptor with               | high     | The lookup uses the slot     | ``chains``, a descriptor     |
|        | ``keep_end_set`` names the old  |          | table as it was before the   | that reads the slot it       |
|        | tag of the slot that its own    |          | descriptor's own allocation. | replaces, followed by a      |
|        | allocation takes, or its own    |          | A reader of the old contents | reader of its new tag        |
|        | tag. A lookup that saw the      |          | of a slot is granted its     |                              |
|        | allocation would miss the old   |          | load without waiting for the |                              |
|        | contents or bind to the         |          | slot to be stored again.     |                              |
|        | descriptor's own end set, whose |          |                              |                              |
|        | load then waits for its own     |          |                              |                              |
|        | store, and the block hangs.     |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-2   | The 15th snapshot beat and a    | high     | The buffer that has just     | ``snapshots``, a snapshot    |
|        | ``start_src`` 1 descriptor are  |          | stopped being current counts | that completes in the cycle  |
|        | accepted in the same cycle. In  |          | as busy for one more cycle,  | a descriptor is accepted     |
|        | the next cycle the old buffer   |          | so the reader is counted     |                              |
|        | was no longer counted as        |          | before ``snap_ready`` can    |                              |
|        | current and had no reader yet,  |          | offer the buffer. A tag miss |                              |
|        | so ``snap_ready`` could admit a |          | that falls back to the       |                              |
|        | new snapshot into the buffer    |          | committed set is covered     |                              |
|        | that the descriptor was binding |          | alike.                       |                              |
|        | to.                             |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-3   | Synthesis of the changed design | high     | Not taken, because the       | synthesis cell count, and    |
|        | gives more cells than the       |          | 72-cycle throughput is a     | the whole sign-off runs R20  |
|        | sign-off machine takes in one   |          | locked goal and ``LANES =    | and R21, which ran on this   |
|        | level. ``LANES = 3`` was        |          | 3`` gives 96. The count was  | machine with eight jobs.     |
|        | proposed.                       |          | cut instead, from 124,429 to |                              |
|        |                                 |          | 117,422 cells. The size      |                              |
|        |                                 |          | check allows 168,000, and    |                              |
|        |                                 |          | the plan now takes the count |                              |
|        |                                 |          | of the frozen RTL.           |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-4   | A lane keeps its flops for the  | medium   | Each slot records the lane   | ``chains``, and the lane     |
|        | slot that it stored last,       |          | that stored it, and the      | unit bench                   |
|        | although the slot has since     |          | record is cleared when the   |                              |
|        | been allocated again and stored |          | slot is allocated again. A   |                              |
|        | by another lane. The candidate  |          | lane keeps its flops only    |                              |
|        | starts from an old set.         |          | when the record of the bound |                              |
|        |                                 |          | slot names it.               |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-5   | A lane is granted a load from a | medium   | A job is granted only when   | random chains of ``chains``. |
|        | slot that is not stored yet and |          | its load source is stored    | There is no directed case.   |
|        | holds the transfer buses while  |          | (end set) or written         |                              |
|        | it waits. The lane that is to   |          | (committed buffer).          |                              |
|        | store that slot cannot get the  |          |                              |                              |
|        | buses, and the block deadlocks. |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-6   | With fixed priority among lanes | medium   | Jobs are granted round       | snapshot manager unit bench, |
|        | that wait for a job, a lane     |          | robin, starting from the     | four lanes asking at once.   |
|        | with a high index can wait      |          | lane after the last one      | The order of grants is not   |
|        | without bound.                  |          | served.                      | checked.                     |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-7   | With two result entries in a    | medium   | Only the older result of     | ``latency``, with the RTL    |
|        | lane, the second result of a    |          | each lane takes part in the  | assertion                    |
|        | lane (for example a             |          | order. The second joins      |                              |
|        | ``no_start`` right after a      |          | after the first has moved    |                              |
|        | costed candidate) went ahead of |          | into the output register     |                              |
|        | a result of another lane, which |          | (Interface Specification,    |                              |
|        | could then exceed 12 cycles.    |          | section 5), so at most       |                              |
|        |                                 |          | ``LANES - 1`` results go     |                              |
|        |                                 |          | ahead of any result.         |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-8   | A first beat arrives before the | medium   | Defined as built. The        | writer unit bench, truncated |
|        | current packet is complete, and |          | current candidate is         | packets. The case with no    |
|        | no descriptor without levels is |          | completed with zeros and     | descriptor queued is not     |
|        | queued. The outcome was not     |          | flagged ``malformed``, and   | directed.                    |
|        | defined.                        |          | the new first beat waits for |                              |
|        |                                 |          | a descriptor, then starts    |                              |
|        |                                 |          | its packet or is discarded   |                              |
|        |                                 |          | on a tag mismatch.           |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-9   | Software rewrites INIT while    | low      | The update procedure is      | ``sources``, ``init_in_use`` |
|        | candidates bound to the init    |          | specified: clear             | while an init candidate      |
|        | set still load it, and a        |          | ``init_valid``, wait until   | waits                        |
|        | candidate starts from a mixture |          | ``init_in_use`` reads 0,     |                              |
|        | of old and new values.          |          | write INIT, set              |                              |
|        |                                 |          | ``init_valid``.              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-10  | An AHB transfer through the     | low      | The outcome depends on when  | ``resets``, a register read  |
|        | bridge is pending when a core   |          | the core answered, as the    | in the bridge at the core    |
|        | reset is asserted. The          |          | Interface Specification,     | reset, with either response  |
|        | specification said it ends with |          | section 8 gives.             | accepted                     |
|        | ERROR, but it can end with      |          |                              |                              |
|        | OKAY.                           |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-11  | A result shown in the cycle in  | low      | Listed as the one exception  | ``resets``, which takes the  |
|        | which the core reset is         |          | to that rule.                | result shown at the reset    |
|        | asserted may be taken at that   |          |                              | edge and checks that exactly |
|        | edge, against the rule that no  |          |                              | one is taken                 |
|        | candidate accepted before the   |          |                              |                              |
|        | reset returns a result.         |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-12  | The chain rows of the           | low      | The chain rows are stated as | no run measures chain        |
|        | throughput table leave out the  |          | lower bounds, with a bound   | throughput                   |
|        | cycles in which ``desc_ready``  |          | of 86 cycles a candidate for |                              |
|        | is held. A descriptor that      |          | interleaved chains that      |                              |
|        | re-allocates the slot it reads  |          | re-allocate the slot they    |                              |
|        | holds it until its load is      |          | read.                        |                              |
|        | done.                           |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-13  | The pin pitches, the scan chain | low      | Taken from the latest        | floorplan check in CI,       |
|        | length and the utilization were |          | placement (die 308.34 um x   | with the scan chains since   |
|        | figures of the plan or of an    |          | 154.17 um, 62.86% at         | run R15                      |
|        | earlier placement.              |          | floorplan) and from the      |                              |
|        |                                 |          | netlist (chains of about     |                              |
|        |                                 |          | 1,240 flops).                |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-14  | The outcome was not stated for  | low      | It is captured, and its data | no directed case             |
|        | an AHB transfer offered while   |          | phase waits with             |                              |
|        | ``rst_fab_n`` is low.           |          | ``ahb_hreadyout`` low until  |                              |
|        |                                 |          | the slave is out of reset.   |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-15  | The outcome was not stated for  | low      | As built, the descriptor     | no directed case             |
|        | a descriptor accepted in the    |          | returns ``no_start`` with    |                              |
|        | cycle in which the 15th beat of |          | generation 0.                |                              |
|        | the first snapshot after a core |          |                              |                              |
|        | reset is accepted.              |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| RR-16  | Repeated tags among candidates  | low      | Tags must be unique among    | ``latency``, with the RTL    |
|        | in flight, and the exact edges  |          | the candidates in the block, | assertion, for the count.    |
|        | of the latency count, were not  |          | since results are matched by | Repeated tags are not        |
|        | stated.                         |          | tag. The latency runs from   | checked.                     |
|        |                                 |          | the edge that issues the     |                              |
|        |                                 |          | SRAM read of the last        |                              |
|        |                                 |          | coefficient to the edge      |                              |
|        |                                 |          | after which ``res_data``     |                              |
|        |                                 |          | holds the result.            |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| FR-1   | With the committed channel of   | high     | The channel to the level     | the column stage of the flow |
|        | 20 um and a column pitch of     |          | SRAM cluster is 12 um and    | in CI.                       |
|        | 1.62 um, the context block of   |          | the pitch 1.512 um, which    |                              |
|        | lane 3 (80 columns and two      |          | fits with 0.3 um to spare.   |                              |
|        | accumulator columns) needs      |          | The specification derives    |                              |
|        | 129.6 um between the corner     |          | the fit, and the column      |                              |
|        | SRAMs, which leave 123.0 um,    |          | script stops with an error   |                              |
|        | and the column script stops.    |          | when a column does not fit.  |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| FR-2   | The end-set SRAM joined a       | high     | Each SRAM gets a leaf buffer | the clock report on the      |
|        | register leaf 73 um away by one |          | of its own beside its clock  | routed database (run R13).   |
|        | wire, so its clock came 82 ps   |          | pin, fed from one level      |                              |
|        | after the earliest register     |          | above the nearest register   |                              |
|        | (skew limit 60 ps), with a 151  |          | leaf.                        |                              |
|        | ps slew, and 15 of the 20 worst |          |                              |                              |
|        | hold paths ended at its inputs. |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| FR-3   | The snap_* pins stayed centred  | medium   | The snap_* pins start at the | sign-off timing of the ports |
|        | on the channel while the        |          | pin edge of the committed    | (run R17).                   |
|        | committed SRAM moved west, so   |          | SRAM, to which every         |                              |
|        | the port registers stood 48 um  |          | snapshot beat is written.    |                              |
|        | (median) from their pins and    |          |                              |                              |
|        | the slack of snap_valid into    |          |                              |                              |
|        | the queue enable fell to +1.2   |          |                              |                              |
|        | ps.                             |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| FR-4   | 2,004 overflowing tracks        | low      | None needed: the detailed    | run R13, detailed routing.   |
|        | remained after placement, most  |          | router finished with no      |                              |
|        | between the south edges of the  |          | violation.                   |                              |
|        | two SRAMs.                      |          |                              |                              |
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

---------------------
2  Release 1.1 ECO
---------------------

Release 1.1 adds two performance counters and spare cells as a functional
ECO on the routed database of release 1.0 (Blackcap-RE Specification,
section 9). Its plan was reviewed in the same way, against the
requirements, the RTL of the register bank and the rules of the sign-off
command for frozen layouts and ECOs. In this section the ECO is that of
release 1.1, not the hold ECO stage of the release 1.0 flow.

The findings are listed below in the same form as those of section 1.

+--------+---------------------------------+----------+------------------------------+------------------------------+
| ID     | Failing case                    | Severity | Fix                          | Covered by                   |
+========+=================================+==========+==============================+==============================+
| E-1    | Sweeping the old read path,     | high     | The ECO script writes the    | the frozen check of the      |
|        | taking out fill for new cells   |          | except list from the         | ECO's sign-off               |
|        | and resizing cells in timing    |          | difference of the two        | configuration, which passes, |
|        | repair all move or remove cells |          | databases: every new cell,   | and fails on a copy that     |
|        | of the release 1.0 database.    |          | and every removed, resized   | moves one unlisted cell of   |
|        | The placement item of the       |          | or moved cell of release     | release 1.0. Runs R32 and    |
|        | frozen check counts each of     |          | 1.0, with its reason. Timing | R33 (passes: 1,750 cells     |
|        | them, so an except list that    |          | repair adds buffers in       | added, 768 removed, none     |
|        | names only the new cells fails. |          | preference to moving cells   | resized or moved), and the   |
|        |                                 |          | of release 1.0.              | fault moved_start_cell,      |
|        |                                 |          |                              | caught in R29 and again in   |
|        |                                 |          |                              | R32.                         |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| E-2    | With rtl/ revised in place, the | high     | The RTL, testbench, model,   | ``make signoff`` from a      |
|        | flow lays out the new RTL from  |          | scripts and sign-off         | clean checkout, which still  |
|        | scratch, CI judges a fresh      |          | configuration of release 1.0 | rebuilds release 1.0         |
|        | layout rather than the ECO, and |          | stay as they are. The        | unchanged, and the ECO's     |
|        | the start database must be      |          | changes are patches in eco/  | make target, which rebuilds  |
|        | rebuilt from the history, which |          | that make applies to a copy. | release 1.1. Run R32: ``make |
|        | a shallow clone lacks.          |          | The ECO is a script on the   | eco-signoff`` of a clean     |
|        |                                 |          | routed database of the       | clone built release 1.0's    |
|        |                                 |          | unchanged flow, with a       | layout (final DEF equal to   |
|        |                                 |          | sign-off configuration of    | R25's byte for byte in R31), |
|        |                                 |          | its own that has the same    | the ECO on it and its views, |
|        |                                 |          | limits, a frozen table and   | and the whole sign-off run   |
|        |                                 |          | its own goals.               | passed. R35: release 1.0's   |
|        |                                 |          |                              | record check after the ECO's |
|        |                                 |          |                              | record.                      |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| E-3    | The new offsets change which    | high     | The netlist of release 1.0   | the testbench, which reads   |
|        | addresses are mapped, so the    |          | is compared with the         | both counters with OKAY      |
|        | error response of ``reg_bank``  |          | synthesis of the patched     | responses, and equivalence   |
|        | changes too. An ECO that copies |          | copy register by register,   | of the final netlist with    |
|        | only the cones of the counters  |          | and every cone whose next    | the synthesis of the patched |
|        | and of the read data leaves     |          | state differs is copied. The | copy. R32: bench 14 of 14    |
|        | 0x010 and 0x014 answering       |          | ECO's report lists them.     | items, the counters run      |
|        | ERROR, and equivalence fails at |          |                              | among them; sign-off's equiv |
|        | ``resp_error``.                 |          |                              | check proves 29,794          |
|        |                                 |          |                              | registers and 102 outputs    |
|        |                                 |          |                              | equal. The project's own     |
|        |                                 |          |                              | step gives no answer.        |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| E-4    | A spare scan flop with tied     | medium   | Spares carry the prefix      | the scan checks, which pass  |
|        | inputs is a scan flop on no     |          | ``spare_``. The scan checks  | with the spares in and fail  |
|        | chain, so the rule of the       |          | and the chain table leave    | on a flop that is not a      |
|        | floorplan check that every scan |          | them out by that prefix and  | spare taken off its chain.   |
|        | flop is on a chain fails, and   |          | report their count           | R32 (25 chains of 29,790     |
|        | so does the scan chain table.   |          | (Blackcap-RE Specification,  | flops, 56 spare flops left   |
|        |                                 |          | section 9.3).                | out), and copies of the      |
|        |                                 |          |                              | spare layout (run R27).      |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| E-5    | ``lvl_valid`` and ``res_ready`` | medium   | Each event is registered in  | the sign-off run of the ECO, |
|        | reach their registers within    |          | one flop beside the existing | with setup and hold at the   |
|        | the cycle, after 320 ps and 285 |          | registers of its port, and   | ports no worse than release  |
|        | ps of external delay, and the   |          | ``reg_bank`` counts the      | 1.0's (+24.2 ps, +6.5 ps).   |
|        | worst setup and hold paths of   |          | registered pulse one cycle   | Not met in R32: the worst    |
|        | release 1.0 (run R26) already   |          | later (Blackcap-RE           | input-port setup is +21.1 ps |
|        | start at input ports. A counter |          | Specification, section 9.1). | (``lvl_valid``, the ECO's    |
|        | gate on those nets beside       |          |                              | tap buffer on the port's     |
|        | ``reg_bank``, up to 150 um      |          |                              | hold cell) and hold +5.7 ps  |
|        | away, adds load and wire inside |          |                              | at ``snap_data[22]``; worst  |
|        | that cycle.                     |          |                              | setup +8.0 ps on the stall   |
|        |                                 |          |                              | counter. Open items of the   |
|        |                                 |          |                              | README.                      |
+--------+---------------------------------+----------+------------------------------+------------------------------+

The review also noted that the number of spare cells must be set from the
placed utilization of the routed database of release 1.0, not from the
62.81% at floorplan.

------------------------------
3  Release 1.2 metal-only ECO
------------------------------

Release 1.2 changes the two counters in metal alone, with the spare cells
of release 1.1 (Blackcap-RE Specification, section 10). Its plan was
reviewed in the same way, against the requirements, the revision 1.1
interface text, the RTL patch of release 1.1, the spare map and the rules
of the sign-off command for frozen layouts, equivalence and DRC windows.

The findings are listed below in the same form as those of section 1.

+--------+---------------------------------+----------+------------------------------+------------------------------+
| ID     | Failing case                    | Severity | Fix                          | Covered by                   |
+========+=================================+==========+==============================+==============================+
| M-1    | About 22,700 of the 29,790      | high     | A used spare flop joins only | the sign-off equiv check     |
|        | flops sit behind clock gates,   |          | an ungated ``clk_core``      | (clocks and registers) and   |
|        | and lane 3's context columns    |          | leaf, traced to the clock    | the gate-level bench run     |
|        | fill the channel around the     |          | pin through buffers alone,   | ``idle_stall`` of the        |
|        | register bank, so the nearest   |          | and is stitched into the     | gatesim check, which stalls  |
|        | leaf may be a context gate's    |          | chain of a flop on that leaf | the level stream while all   |
|        | output. The spare would catch a |          | (Blackcap-RE Specification,  | four lanes are idle, on the  |
|        | stall while that gate is open   |          | section 10.3).               | final netlist.               |
|        | and hold it while the gate is   |          |                              |                              |
|        | closed, and the counter would   |          |                              |                              |
|        | add 1 at every edge.            |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| M-2    | A stall in cycle R - 1 reaches  | medium   | The specification states the | the bench, with events in    |
|        | the counter in R + 1, the cycle |          | cycles of each counter for   | cycles R - 2 to R + 1 around |
|        | of the clear, so it is counted  |          | reads, clearing writes and   | writes to each offset and a  |
|        | after the clear, and a read in  |          | resets (Blackcap-RE          | core reset with events in    |
|        | R returns stall events up to    |          | Interface Specification,     | its last cycles, against the |
|        | R - 2 but result events up to   |          | section 10). The RTL writes  | model, and the registers     |
|        | R - 1. SDFHx1 has no reset pin  |          | ``lvl_stall_q`` without a    | item of the sign-off equiv   |
|        | and only QN, so a register with |          | reset and with the pulse's   | and rtl checks.              |
|        | a core reset differs from the   |          | true polarity.               |                              |
|        | spare and equivalence fails.    |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| M-3    | The nearest-spare script prints | medium   | One assignment pass for the  | the ECO's report, which      |
|        | one spare of each kind from the |          | whole change reads the used  | lists each used spare once   |
|        | DEF and the prefix and skips no |          | flags of the spare map,      | with the next two candidates |
|        | used spare. The two counters    |          | checks that the database     | of its kind, the spare map   |
|        | sit together, so both clear     |          | agrees, takes the nearest    | of release 1.2, the sign-off |
|        | gates get the same spare and    |          | free spare of each kind for  | equiv check and the frozen   |
|        | the second connection takes it  |          | each function and stops if a | check.                       |
|        | from the first.                 |          | spare would be given twice.  |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+
| M-4    | Each seed of the DRC check      | medium   | Four further seeds, two at a | ``scripts/drc_windows.py``   |
|        | draws about 100 of the 496      |          | time, and then the changed   | over the run folders, with   |
|        | windows, weighted to busy ones, |          | windows still undrawn are    | the counts of changed and    |
|        | and the new windows per seed    |          | counted and listed in the    | drawn windows in the run     |
|        | fell from 100 to 31 in R34, so  |          | README's open items.         | record.                      |
|        | a loop until every changed      |          |                              |                              |
|        | window is drawn has no bound.   |          |                              |                              |
+--------+---------------------------------+----------+------------------------------+------------------------------+

The review also noted that the margin targets of release 1.2 are set at
+22.0 ps of setup and +5.0 ps of hold rather than at release 1.1's own
figures, because the sign-off constraints pick their reference register
at the mean clock arrival, which moved by 0.7 to 1.0 ps in release 1.1.
The run record names the reference register before and after. The
``lvl_valid`` tap can only move along the port's nets, not leave them.
