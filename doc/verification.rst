Verification
============

The self-checking testbench of ``dir_top`` (``tb/``) was written from :doc:`interface` and tests the partitions where they stand. Its models of the home agent, the host clusters, the CXL device and the ring master check every response against the coverage property, at most one M2S request outstanding for each line, the meta-state order, the credits and the reset rules. The RTL's own assertions are on in every run. ``designs/dir_top.json`` lists the runs, and the partition configurations run the same list with the bench's ``instance`` set to ``dut.u_bank0`` and ``dut.u_tracker``.

The bench also checks the following.

- A response with status 1 must carry exactly the snoop vector that the miss table gives for the old meta-state in the line's last DRS header (a MetaField other than Meta0-State, or MetaValue 01, counting as Any).
- At the end of a run, when every request is answered and the device is idle, ``STATUS`` must read ``0xd`` (ready, no clear, tracker empty, every bank idle), and ``S2M_DROPPED`` must read zero unless the run counted its own drops and cleared them.
- The ``+test=mbist`` run reads ``BIST_DONE`` right after the ring write that starts the first memory test. Because March C- makes ten operations at each address, no SRAM may be done before 320 cycles, and the read must return before that bound or the run fails.
- The home agent follows the reset requirement of :doc:`integration`. At a core reset it snoops every other cluster for each RdShared or RdOwn left without a response, with a downgrade or an invalidation, before it drops the request. The plusarg ``+home_drops`` gives the earlier model, which drops such requests without the snoops.
- A MemInv that reaches the device while a read of its line waits for its response is checked against the coverage property only once those responses, or the snoops at a reset, are in. The directory has already counted their snoop vectors when it chose the meta-state.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - sustained interleaved traffic, FIGURE host_req_per_kcycle, activity for power
   * - ``+test=latency``
     - misses with no contention on both cycle phases, FIGURE m2s_latency_cycles, the hit and miss tables
   * - ``+test=mbist``
     - the memory test over the ring with the status of all 18 SRAMs, FIGURE mbist_cycles, a start during traffic, resets during the test
   * - ``+test=collide``
     - R1, R2, R8, R9 and cases C1 and C2 on one set and one line, replay order
   * - ``+test=tracker_full``
     - R3 and R6 with the tracker full and M2S credits withheld, a request parked on entry 30 behind 30 held misses, a miss on line 0 with entries 0 to 11 held
   * - ``+test=backpressure``
     - credit starvation and back-pressure on every interface
   * - ``+test=ecc``
     - single and double errors by injection, counters at rest without injection
   * - ``+test=reset``
     - each reset alone in mid-traffic with an access in the first ready cycle, cases C3 and C4, the reset-to-ready count, item M1, line 0 filled on an entry from 16 to 23
   * - ``+test=errors``
     - window and opcode errors, unexpected S2M headers, the ring rules of case C5
   * - ``+test=s2m_burst``
     - an NDR and a DRS header dropped in each of 24 cycles
   * - ``+test=evictions``
     - NDR and DRS headers repeated in the next cycle (dropped and counted), then P ways evicted under 24 and then 16 held MemRds, RdOwn and RdShared mixed, some with a parked RdOwn, released from the highest tracker entry down

``tests/dir_ring_chain_tb.sv`` puts two ring nodes in series (``make ring-chain``).

``tests/dir_bank_ways_tb.sv`` runs ``dir_bank`` alone at ``WAYS`` = 6, 7 and 8 (``make bank-ways``), because the testbench of ``dir_top`` holds every bank at 8 ways. After the clear that follows reset it runs two memory tests and checks ``mbist_done`` and ``mbist_pass`` against :doc:`interface`. ``mbist_done`` must be low at the edge after the one that samples ``mbist_start``, and the result must hold for the 64 idle cycles that follow. With the project's SRAM model every bit of ``mbist_pass`` must read 1. With the stuck cell of ``tests/cases/fakeram_256x128_stuck_bit.sv`` in every SRAM, the bit of each SRAM must read 0 and a bit with no SRAM behind it (bit 3 at 6 ways) must still read 1. The run at 6 ways is repeated under Icarus, where any unknown value of ``mbist_done``, ``mbist_pass`` or ``clearing`` after reset fails it. As its bad input, the target applies ``tests/cases/bank_unused_pass_bit.sed`` to a copy of ``rtl/dir_bank.sv``, which leaves bit 3 of ``mbist_pass`` unassigned at 6 ways, and fails unless the bench fails on that copy under both simulators. Bit 3 then reads 0 under Verilator and unknown under Icarus. The bench sends no traffic, does not reset the bank or start a test while one runs, and does not read the directory after the clear. Because the stuck cell sits in every SRAM, it also cannot show the results of two SRAMs swapped.

The reference model's tests (``make model-test``) and the four-state reset simulation of the RTL (``make reset-x-rtl``) also run in CI. The same simulation runs on the final netlists in ``make checks`` (``make check-reset-x``), the top's netlist with the bank's in its four places and the tracker's. There ``scan_out`` is not checked, because in functional use each bit carries the last flop of its chain, a data register that may have no reset (:doc:`interface`, section Top ports).

Coverage and mutants
--------------------

The figures of ``dir_top`` below come from ``signoff run signoff/dir_top.toml --only coverage`` and ``--only mutants`` at the default draw, on the RTL of commit 3aecdf6 and the bench with the cases of sections Parked request on entry 30 and Item M1. The figures of ``dir_bank`` are older. Its coverage was measured before the ``+test=evictions`` run was added, and its mutants after.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - dir_top
     - 99.71%
     - 98.78%
     - 26 of 30
     - 16 of 20
   * - dir_bank
     - 99.04%
     - 97.96%
     - 26 of 30
     - 17 of 20

Four coverage points are excluded in ``signoff/dir_top.toml``, each with the reason that no input reaches it.

These mutants of the top's draw survive, and are listed here because no test has caught them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 7, the start of a bank's memory test controller inverted
     - it changes a bank's pass bits only while that bank's done bit is low, and the sequencer masks pass with done
   * - 12, the core side of the register crossing waits 2 cycles after reset instead of 15
     - the value returned is one that the specification allows, and only the crossing's margin changes, which an RTL simulation cannot show
   * - 16, a tracker queue slot captured in every cycle
     - it matters only when a bank's tracker queue is full, which the bench did not reach (a sustained all-miss stress peaked at 2 of 8)
   * - 22, one functional address bit of one SRAM inverted
     - reads and writes agree and the memory test uses the other mux input, so no output changes
   * - 93, a replay splice compare of one entry inverted
     - the splice is covered, but the stale link happened to equal the correct one
   * - 97, ``owner_tail`` compare stuck at 0 in ``slot_next``, 100, a term of the ``owner_valid`` chain stuck at 0, and 105, ``push_owner_q[20]`` stuck at 0 in ``owner_valid``
     - each changes only the second eviction on one tracker entry's list, which looks unreachable for the reason given for the tracker's mutants 14 and 29 below (an argument, not a proof, so the lines are not excluded)

The ``+test=evictions`` run
---------------------------

The tracker's eviction queues and the entries that hand themselves to them are reached only when a P way loses its way while its MemRd is outstanding. The run does this on many tracker entries at once. Each set of the run is first filled with eight S lines, which leaves way 7 the only way with its not-recently-used bit clear. A miss then installs P in way 0 of each set, with its MemRd held in the device. Hits on ways 1 to 6 make way 0 the next victim, and one more miss evicts it, so the eviction joins the queue of the P way's entry. When the MemRds are released, one at a time from the highest M2S tag down, every line must show its MemRd, then a MemInv with MetaValue Any (RdOwn) or Shared (RdShared), then the MemRd of the parked request's replay where there is one.

Requests are issued one bank at a time in rounds of four, and every round waits for its four MemRds. A bank keeps up to four tracker credits while it has nothing to do, and ``ha_req_ready`` stays low for every bank while one bank's input queue could fill. Without the rounds, requests for a bank with no credit would stop the whole run, because the held misses keep every other entry busy. For the same reason the run holds at most 24 misses. The first pass holds 24 misses, which take tracker entries 0 to 3, 6 to 14 and 16 to 26, and the second, after a core reset, holds 16, which take entries 0, 3, 5, 6, 8 to 11 and 13 to 20.

A miss on the line that the miss just before it evicted is made in the middle of the first pass, with twelve entries held. A probe of the tracker's allocation stage, in a simulation outside the bench, showed the two MISS messages checked six cycles apart, because the bank carries out the second only after the first has written the set.

Parked request on entry 30
--------------------------

A token names the lowest free entry, and each token held by a bank keeps two entries, so entry 30 is named only when entries 0 to 29 each hold a miss and no bank holds a token. The case in ``+test=tracker_full`` reaches this with probes. A RdShared that hits changes nothing and keeps the bank's token, so a bank that answers its probe holds a token for one more miss. Misses, held in the device, go only to such banks, and after the 30th the next token names entry 30. A RdShared for a held line is then sent to every bank. The bank that holds the token parks its request on entry 30, and the others wait for a token. When the lines are released, the parked request is replayed and hits, and every line must show one MemRd and no MemInv.

The tracker compares each miss with the victim of the message one stage ahead of it, for a miss on the line that the message just before it evicted. After a cycle with no message, that stage holds zeros, which name line 0 (bank 0, set 0, tag 0) as the victim. The same case therefore makes a miss on line 0 once entries 0 to 11 hold misses, and its MemRd must leave within 40 cycles. ``+test=reset`` fills line 0 on an entry from 16 to 23, which read the third copy of ``push_q``, and its FILL_DONE must free the entry with no MemInv. The entry is known only from the M2S tag, so the fill is repeated behind more held misses of bank 0 until one lands there (entries 0, 4 and 16 in the run).

Item M1
-------

``+test=reset`` ends with the failing case of item M1 of :doc:`design_review`. Cluster 1 owns a line in E in way 0 of a set in which hits leave way 6 the only way with its not-recently-used bit set. With every response credit used, cluster 0's RdShared hits, and its response, which downgrades cluster 1, waits in the block. Two misses of cluster 0 then evict way 6 and the line, which is written with MemInv Shared. After a core reset, a RdShared of the line by cluster 2 misses and snoops nobody, so cluster 1 must no longer hold the line modified. With the home agent's snoops the run passes. With ``+home_drops`` it fails at the reset, where the device holds the line as Shared while cluster 1 may hold it modified, and again at the later read.

Mutants of the tracker
----------------------

The tracker's draw (``signoff run signoff/dir_tracker.toml --only mutants``) with each version of the bench:

.. list-table::
   :header-rows: 1

   * - bench
     - mutants, all modules
     - mutants, control logic
   * - before the exact snoop and eviction list checks
     - 17 of 30
     - 11 of 20
   * - with the checks and the ``+test=evictions`` run
     - 24 of 30
     - 15 of 20
   * - with the entry 30, line 0 and item M1 cases, RTL of commit 3aecdf6
     - 25 of 30
     - 16 of 20
   * - the same RTL and bench, drawn again at commit 102fc78 (section Third attempt)
     - 25 of 30
     - 16 of 20

Commit 3aecdf6 added copies of ``push_q``, which renumbered part of the draw, so mutants are named below by what they change as well as by number. The mutant that inverts bit 10 of the registered new-invalidate vector (28 before, 27 now) is caught by the miss on line 0, and the new mutant 93 (the third copy of ``push_q`` inverted where ``evict_held`` reads it) by the fill of line 0 on entry 16. The bar for all modules (26 of 30) is not met. These mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 1, entry 14 left out of the pass arbiter's round-robin mask
     - it only changes the order in which entries that wait together to hand over their eviction queues are served, that is the order of MemInvs for different lines, which the specification leaves free. No run of section Third attempt had two entries waiting together
   * - 6, a constant zero bit (26) of the payload SRAM's functional write data set to one
     - shown equivalent by ``scripts/proofs/payload_bit.sh``, in two steps, each of which also rejects a bad input (a host tag bit, and bit 26 inverted on the test write path). Yosys finds that payload read bits 45 to 22 reach no tracker output but ``mbist_pass[0]``, so the memory test's sequence does not depend on them either. A PDR proof (sby with ``abc pdr``, 15 s) then shows that bit 26 of an SRAM with the mutant and of one without agree at every compare of one memory test controller, under all inputs from a start of zeros. The sign-off tool's own proof cuts the SRAM out, so the changed write bit counts as an output there: its log (``mutants/proofs/proof6.log``) reads not equivalent in frame 0, and its analysis of what a survivor changes (``spread6.log``) sees the difference go further in frame 3, so the draw counts the mutant as a survivor. The tool's proofs of survivors 1, 14, 23 and 29 stop undecided: the equivalence proof at its conflict limit (500, in under 0.3 s), the analysis at its CPU limit of 16 s. A trial draw with ``patience = 10`` in the tracker's configuration (commit 63d2a02, not committed) kept those limits and gave the same 25 of 30, and so did a second trial at commit f2c0aa9 with ``signoff`` 1.6d (``--only mutants``, 214 s): its command lines still read ``prlimit --cpu=20`` and ``--cpu=16``
   * - 14 and 29, a term of the ``owner_valid`` chain inverted and stuck at 1, 92, the head of an eviction list loaded by a later eviction too, and 103, the link of a later eviction inverted in ``slot_next``
     - each changes only the second eviction on one entry's queue. An eviction joins the queue of the last pending entry of its line, and a line is S or E in its bank again only after a fill, whose FILL_DONE retires that entry before any later message of the bank, so a second eviction on one queue looks unreachable (an argument, not a proof). None of the 3,190 pushes of section Third attempt found its queue holding an eviction
   * - 23, drs_take of entry 20 removed from the priority between a DRS update and an eviction queue read of the entry's meta-state
     - the mutated netlist keeps the DRS update of entry 20 and drops it only from the enable of the eviction queue update, which then wins when both fall in one cycle. An entry waits for its DRS and for its eviction queue read in two different states, so both updates never fall in one cycle and no output changes (an argument, not a proof). In section Third attempt entry 20 took 1,629 DRS headers, and no entry had both updates in one cycle
   * - 96, the reset of the tracker's memory test compare pipeline lost
     - the pipeline shifts in zeros while ``running`` is reset, and compares count only while a test runs, which a ring write cannot start within three cycles of a reset
   * - 104, the tracker's test chip enable held high
     - it adds SRAM reads only while ``test_select`` is high and no element runs, and no output uses them

Third attempt
~~~~~~~~~~~~~

The draw was run again at commit 102fc78 (``signoff run signoff/dir_tracker.toml --only mutants``), on the RTL and bench of the previous attempt, and caught 25 of 30 mutants over all modules and 16 of 20 in control logic, with the same survivors. Each survivor was then simulated against the unmutated tracker, in a simulation kept outside the repository. The bench was built on the draw's mutated netlist, each run was repeated with no mutant and with each survivor selected (1, 6, 14, 23 and 29, and the control survivors 92, 96, 103 and 104), and every output of ``dir_tracker`` was compared in every cycle, whether its valid was high or not. The comparison was seen to report a difference with mutant 0 selected, which the draw catches. A build of the RTL with counters on internal signals showed which conditions each stimulus reached.

.. list-table::
   :header-rows: 1

   * - stimulus
     - runs
     - core cycles
   * - the eleven runs of ``designs/dir_tracker.json``
     - 11
     - 67,654
   * - the eleven tests with seeds 1 to 10
     - 110
     - 677,251
   * - random traffic on one, two or four sets a bank with 10 to 14 tags and device latencies up to 300 cycles, alone and with a double-bit injection armed every 30 to 90 cycles, a core reset every 1,200 or 1,800 cycles, random credit returns and request gaps, and device stalls of 200 or 300 cycles (ten mixes, seeds 1 to 20)
     - 200
     - 1,186,154

No output differed in any cycle for any survivor, and every run passed with and without each mutant, so no difference that :doc:`interface` forbids was found and no check or run was added. The counters give these figures (bench tests with seeds, then random traffic):

.. list-table::
   :header-rows: 1

   * - condition
     - bench tests
     - random traffic
     - survivors
   * - pushes onto an eviction queue
     - 433
     - 2,757
     - 14, 29
   * - of these, pushes onto a queue that already held an eviction
     - 0
     - 0
     - 14, 29
   * - of these, first pushes whose entry's old tail slot was then held by another queue, where mutant 29 rewrites that slot's link
     - 297
     - 681
     - 29
   * - cycles with two or more entries requesting the pass arbiter
     - 0
     - 0
     - 1
   * - NDR Cmp headers that retired an entry with a queued eviction
     - 0
     - 0
     - 1
   * - DRS headers taken by entry 20
     - 960
     - 669
     - 23
   * - cycles in which an entry's DRS update and eviction queue read coincide
     - 0
     - 0
     - 23
   * - decodes of a P way with a double-bit error
     - 0
     - 479
     -

A slot link that mutant 29 rewrites is used only when its queue holds a second eviction, so those 978 pushes changed no output. An entry enters the pass state from a FILL_DONE, at most one in a cycle, and is granted in the next cycle, because ``push_q`` is low after a cycle whose message was not a MISS. A second entry can wait with it only after an NDR Cmp that retires an entry with a queued eviction. That needs either a second eviction on one queue or an S or E victim whose line is pending, and the argument for mutants 14 and 29 rules out both. The bar for all modules stays unmet at 25 of 30.

A first version of the random traffic ended with the bench's own wait, and one of its runs (the mix with every option, seed 16) failed on the unmutated RTL. Its last MemRd, whose P way had been evicted, had its DRS 30 cycles before the MemInv of the evicted line left. The bench had already found every request answered and the device idle for eight cycles, so ``STATUS`` read 0x9 and one device answer was left at the end. The RTL behaved as specified, and the bench's end-of-run wait is too short for such a MemInv. The random traffic was then ended with 200 more cycles and a second wait, and the figures above come from that version. No run of the bench ends with such a MemInv.

Open points
-----------

- The tracker's mutant bar for all modules is not met (25 of 30).
- The end-of-run check waits eight cycles after the last response and device answer, which a MemInv from an eviction queue can outlast (section Third attempt).
- No run checks a miss in the cycle right after the MISS that evicted its line, with a MemInv entry allocated, nor a FILL_DONE in the cycle right after the MISS that queued the eviction of its P way. Both pairs act on one set, so a bank sends them at least six cycles apart, and only a delay in the tracker's input queue can bring them together. Mutants 27 and 93 of the tracker's draw change these paths and are caught through line 0 instead.
- Control outputs are checked for unknown values only by the four-state Icarus runs, since Verilator is two-state, and those runs hold every input idle after reset.
- The gate-level bench (``gatesim``) has run only at the bank level.
