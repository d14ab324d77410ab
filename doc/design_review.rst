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
flow check that covers each one.

+--------+-----------------------------------+----------+------------------------------+---------------------+
| ID     | Failing case                      | Severity | Fix                          | Covered by          |
+========+===================================+==========+==============================+=====================+
| DR-1   | Candidate A finishes in lane 0    | high     | A lane stores its end set as | chains, with no     |
|        | and no later candidate reaches    |          | soon as its last update is   | later traffic and   |
|        | lane 0. Candidate B names A and   |          | in the register file. A      | with ``res_ready``  |
|        | waits in lane 1, but the end set  |          | candidate that names the     | held low            |
|        | of A stays in the flops of lane   |          | last candidate of its own    |                     |
|        | 0, because it was stored only     |          | lane keeps its flops.        |                     |
|        | when that lane started its next   |          |                              |                     |
|        | candidate. The block deadlocks.   |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-2   | Lane 1 loads the end set of       | high     | Load and store share a job   | chains, checked     |
|        | another lane while a store of     |          | only on different SRAMs. On  | through a later     |
|        | lane 1 is pending, both on the    |          | the end-set SRAM the store   | candidate that      |
|        | end-set SRAM. The load went first |          | runs first, 30 cycles in     | names the stored    |
|        | and replaced the flops before the |          | all.                         | tag                 |
|        | store read them, so the slot got  |          |                              |                     |
|        | the wrong state under the right   |          |                              |                     |
|        | tag.                              |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-3   | A core reset falls after beat 10  | high     | ``lvl_first`` and            | resets, in          |
|        | of a 32-beat packet. The sender   |          | ``snap_first`` mark first    | mid-candidate and   |
|        | resumes with beat 11, which was   |          | beats. After a core reset    | in mid-snapshot     |
|        | taken as the start of the next    |          | beats are dropped until a    |                     |
|        | candidate, and all later packets  |          | first beat, and a misplaced  |                     |
|        | and snapshots stayed shifted.     |          | first flag sets a sticky     |                     |
|        |                                   |          | framing error.               |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-4   | The first descriptor after a core | medium   | All start sets are invalid   | starts and resets,  |
|        | reset names the init set, which   |          | after a core reset until     | a descriptor of     |
|        | the reset cleared to state 0,     |          | written, and such a          | each source in the  |
|        | outside the range 1 to 127.       |          | candidate returns            | first cycle after   |
|        | Committed and end-set starts find |          | ``no_start`` with cost 0.    | the core reset, and |
|        | nothing valid, and software is    |          | CORE_RST records the reset   | ahb, an access      |
|        | not told of the reset.            |          | in the fabric domain.        | after each reset    |
|        |                                   |          | ``ahb_hreadyout`` stays high |                     |
|        |                                   |          | during the fabric reset.     |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-5   | One SRAM read served four         | high     | Each position is read in the | latency, with the   |
|        | positions, so the last            |          | cycle in which it enters the | RTL assertion and   |
|        | coefficient entered the pipeline  |          | pipeline, and the position   | all lanes finishing |
|        | three cycles after its read, and  |          | sum goes straight into the   | in one cycle        |
|        | the back end had five stages.     |          | candidate accumulator. The   |                     |
|        | With lanes finishing together the |          | latency is 9 cycles, and 12  |                     |
|        | latency was 14 cycles.            |          | at most with four lanes.     |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-6   | Dense 4x8 candidates ask for 60   | medium   | Snapshot beats and lane      | snapshots, small    |
|        | load cycles in each 47, so the    |          | loads take turns cycle by    | candidates with     |
|        | committed SRAM was busy in each   |          | cycle on the committed SRAM. | snapshots offered   |
|        | cycle, and snapshot beats, last   |          |                              | throughout          |
|        | in priority, were not taken.      |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-7   | Eight candidates of one CU name   | medium   | A descriptor is bound to the | snapshots,          |
|        | the committed set, and a snapshot |          | committed generation at      | completing between  |
|        | completes while the first four    |          | acceptance. Three committed  | two descriptors of  |
|        | run. The last four start from     |          | buffers are kept, and a      | one CU and in the   |
|        | another state, depending on lane  |          | snapshot fills only an       | cycle a descriptor  |
|        | timing. Init rewrites during use  |          | unbound one. Init rewrites   | is accepted         |
|        | give a mixture.                   |          | are safe while               |                     |
|        |                                   |          | ``init_in_use`` is 0, and    |                     |
|        |                                   |          | the outcome otherwise is     |                     |
|        |                                   |          | specified.                   |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-8   | With ``res_ready`` registered, a  | high     | ``res_ready`` is the load    | backpressure, each  |
|        | result offered as ``res_ready``   |          | enable of the result         | result counted      |
|        | rose was taken at the edge but    |          | register (403 ps inside the  | once, and ahb,      |
|        | still seen as pending, and was    |          | block). The AHB address      | IDLE, BUSY and      |
|        | sent twice. ``ahb_hreadyout``     |          | phase is decoded from the    | back-to-back        |
|        | could not tell an IDLE transfer   |          | pins into ``ahb_hreadyout``  | transfers           |
|        | from a read in its first          |          | (1,325 ps).                  |                     |
|        | data-phase cycle.                 |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| DR-9   | ``fakeram7_64x256`` has 521       | medium   | All SRAMs are placed at R0   | floorplan check in  |
|        | signal pins on M4 at 0.048 um     |          | or MY. The snapshot pair     | CI, and a clean     |
|        | pitch along its 46.8 um edge.     |          | faces each other across a    | global route at the |
|        | Rotated to face south, that edge  |          | channel that holds           | snapshot SRAM pins  |
|        | runs with M4, and vias on         |          | ``snap_mgr``.                |                     |
|        | neighbouring pins stand 0.024 um  |          |                              |                     |
|        | apart against a 0.034 um cut      |          |                              |                     |
|        | spacing.                          |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-1   | With one slot per lane, A stores  | high     | Slots belong to no lane and  | chains              |
|        | its end set from lane 0 and B,    |          | are allocated in acceptance  |                     |
|        | which names A, waits in lane 1.   |          | order to descriptors with    |                     |
|        | Lane 0 then finishes C, which     |          | ``keep_end_set``.            |                     |
|        | also keeps its end set, and       |          | ``desc_ready`` stays low     |                     |
|        | overwrites the slot of A, so B    |          | while the next slot is still |                     |
|        | starts from the state of C.       |          | in use.                      |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-2   | B names the end set that its lane | high     | No walk starts until the     | chains, with flops  |
|        | stored last and keeps the flops.  |          | store has read all 15 words. | kept and a slot     |
|        | Its walk began while the store of |          |                              | asked for           |
|        | that end set was still reading    |          |                              |                     |
|        | them, so the slot got a mixture   |          |                              |                     |
|        | of two states.                    |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-3   | After a core reset the sender     | high     | ``lvl_tag`` beside           | resets              |
|        | resumes with the packet of a      |          | ``lvl_first`` names the      |                     |
|        | candidate whose descriptor the    |          | candidate of the packet. A   |                     |
|        | reset removed. It paired with the |          | packet whose tag does not    |                     |
|        | first new descriptor, and each    |          | match is discarded with a    |                     |
|        | later candidate was costed with   |          | framing error.               |                     |
|        | the levels of another.            |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-4   | All strips of a candidate are     | medium   | The result is flagged        | shapes, with        |
|        | zero. The flag of the last strip  |          | ``uncodable`` with cost 2^40 | all-zero candidates |
|        | is inferred to be 1, but there is |          | - 1, no context is updated,  |                     |
|        | no last position, so the residual |          | and the end set is the start |                     |
|        | cannot be coded and no cost or    |          | set.                         |                     |
|        | end set was defined.              |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-5   | A master starts a write in the    | medium   | The capture registers and    | ahb and resets, an  |
|        | first cycle after ``rst_fab_n``   |          | the data-phase valid have no | access in the first |
|        | rises, while the synchronized     |          | reset. The data phase waits  | cycle after the     |
|        | reset still holds the capture     |          | with ``ahb_hreadyout`` low   | fabric reset        |
|        | registers of the slave. The       |          | until the slave is out of    |                     |
|        | address phase is lost and the     |          | reset and the transfer       |                     |
|        | write vanishes.                   |          | completes.                   |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+
| SR-6   | LANES was to be set from the      | high     | ``LANES`` is fixed at 4, the | latency, and        |
|        | trial cell count, between 2 and   |          | only value that meets both.  | workload (``FIGURE  |
|        | 5. With 5 lanes the worst latency |          | The trial cell count is      | cycles_per_16x16``) |
|        | is 9 + 4 = 13 cycles, and with 3  |          | recorded and sizes the       |                     |
|        | a dense 16x16 takes 279 / 3 = 93  |          | outline.                     |                     |
|        | cycles against the goal of 72.    |          |                              |                     |
+--------+-----------------------------------+----------+------------------------------+---------------------+

The reviewers also recomputed the throughput of dense 16x16 candidates as
279 cycles a lane, or 69.75 cycles a candidate with four lanes and committed
starts, against the goal of 72. Chains that load the end set of another
lane take 15 cycles more each, so the goal is measured on committed starts.
