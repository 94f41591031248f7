Verification
============

The self-checking testbench of ``dir_top`` (``tb/``) was written from :doc:`interface` and tests the partitions where they stand. Its models of the home agent, the host clusters, the CXL device and the ring master check every response against the coverage property, at most one M2S request outstanding for each line, the meta-state order, the credits and the reset rules. The RTL's own assertions are on in every run. ``designs/dir_top.json`` lists the runs, and the partition configurations run the same list with the bench's ``instance`` set to ``dut.u_bank0`` and ``dut.u_tracker``.

The bench also checks the following.

- A response with status 1 must carry exactly the snoop vector that the miss table gives for the old meta-state in the line's last DRS header (a MetaField other than Meta0-State, or MetaValue 01, counting as Any).
- At the end of a run, when every request is answered and the device is idle, ``STATUS`` must read ``0xd`` (ready, no clear, tracker empty, every bank idle), and ``S2M_DROPPED`` must read zero unless the run counted its own drops and cleared them.
- The ``+test=mbist`` run reads ``BIST_DONE`` right after the ring write that starts the first memory test. Because March C- makes ten operations at each address, no SRAM may be done before 320 cycles, and the read must return before that bound or the run fails.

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
     - R3 and R6 with the tracker full and M2S credits withheld
   * - ``+test=backpressure``
     - credit starvation and back-pressure on every interface
   * - ``+test=ecc``
     - single and double errors by injection, counters at rest without injection
   * - ``+test=reset``
     - each reset alone in mid-traffic with an access in the first ready cycle, cases C3 and C4, the reset-to-ready count
   * - ``+test=errors``
     - window and opcode errors, unexpected S2M headers, the ring rules of case C5
   * - ``+test=s2m_burst``
     - an NDR and a DRS header dropped in each of 24 cycles
   * - ``+test=evictions``
     - NDR and DRS headers repeated in the next cycle (dropped and counted), then P ways evicted under 24 and then 16 held MemRds, RdOwn and RdShared mixed, some with a parked RdOwn, released from the highest tracker entry down

``tests/dir_ring_chain_tb.sv`` puts two ring nodes in series (``make ring-chain``). The reference model's tests (``make model-test``) and the four-state reset simulation (``make check-reset-x``) also run in CI.

Coverage and mutants
--------------------

The figures below come from ``signoff run --only coverage`` and ``--only mutants`` at the default draw.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - dir_top
     - 99.70%
     - 98.77%
     - 26 of 30
     - 16 of 20
   * - dir_bank
     - 99.04%
     - 97.96%
     - 26 of 30
     - 17 of 20

Four coverage points are excluded in ``signoff/dir_top.toml``, each with the reason that no input reaches it. The bank's coverage figures were measured before the ``+test=evictions`` run was added, and its mutant figures after.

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
   * - 93, a replay splice compare inverted for entry 5
     - the splice is covered, but the stale link happened to equal the correct one
   * - 97, 100 and 105, the second eviction on one tracker entry's list
     - a second eviction on one entry looks unreachable, because the same bank's FILL_DONE retires the entry first; this is an argument and not a proof, so the lines are not excluded

The ``+test=evictions`` run
---------------------------

The tracker's eviction queues and the entries that hand themselves to them are reached only when a P way loses its way while its MemRd is outstanding. The run does this on many tracker entries at once. Each set of the run is first filled with eight S lines, which leaves way 7 the only way with its not-recently-used bit clear. A miss then installs P in way 0 of each set, with its MemRd held in the device. Hits on ways 1 to 6 make way 0 the next victim, and one more miss evicts it, so the eviction joins the queue of the P way's entry. When the MemRds are released, one at a time from the highest M2S tag down, every line must show its MemRd, then a MemInv with MetaValue Any (RdOwn) or Shared (RdShared), then the MemRd of the parked request's replay where there is one.

Requests are issued one bank at a time in rounds of four, and every round waits for its four MemRds. A bank keeps up to four tracker credits while it has nothing to do, and ``ha_req_ready`` stays low for every bank while one bank's input queue could fill. Without the rounds, requests for a bank with no credit would stop the whole run, because the held misses keep every other entry busy. For the same reason the run holds at most 24 misses. The first pass holds 24 misses, which take tracker entries 0 to 3, 6 to 14 and 16 to 26, and the second, after a core reset, holds 16, which take entries 0, 3, 5, 6, 8 to 11 and 13 to 20.

A miss on the line that the miss just before it evicted is made in the middle of the first pass, with twelve entries held.

Mutants of the tracker
----------------------

The tracker's draw (``signoff run signoff/dir_tracker.toml --only mutants``) before and after the new checks and the ``+test=evictions`` run:

.. list-table::
   :header-rows: 1

   * - bench
     - mutants, all modules
     - mutants, control logic
   * - before
     - 17 of 30
     - 11 of 20
   * - after
     - 24 of 30
     - 15 of 20

The bar for all modules (26 of 30) is not met. These mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - 1, entry 14 left out of the pass arbiter's round-robin mask
     - it only changes the order in which entries that wait together to hand over their eviction queues are served, that is the order of MemInvs for different lines, which the specification leaves free
   * - 6, a constant zero bit (26) of the payload SRAM's functional write data set to one
     - payload bits 45 to 22 are never read for a response, fill or replay, and the memory test writes every word before it reads one, so no output changes (an argument, not a proof)
   * - 13, entry 30 taken for a passing entry while it waits for the answer to its replay
     - a request parks on entry 30 only if a credit names entry 30, which is issued only when entries 0 to 29 each hold a miss and no bank keeps an idle credit; the bench has not reached this
   * - 14, 92, 102 and 109, the link, head and NDR handling of a second eviction on one entry's queue
     - an eviction joins the queue of the last pending entry of its line, and a line is S or E in its bank again only after a fill, whose FILL_DONE retires that entry before any later message of the bank, so a second eviction on one queue looks unreachable (an argument, not a proof)
   * - 23, drs_take of entry 20 removed from the priority between a DRS update and an eviction queue read of the entry's meta-state
     - an entry waits for its DRS and for its eviction queue read in two different states, so both updates never fall in one cycle and no output changes (an argument, not a proof)
   * - 28, bit 10 of the registered new-invalidate vector inverted
     - it matters only when a miss reaches the CAM compare in the cycle right after the message that evicted its line; a bank carries out the second request only after the first has written the set, so the two messages arrive back to back only when the tracker's input queue has delayed the first, which no run arranges
   * - 95, the reset of the tracker's memory test compare pipeline lost
     - the pipeline shifts in zeros while ``running`` is reset, and compares count only while a test runs, which a ring write cannot start within three cycles of a reset
   * - 103, the tracker's test chip enable held high
     - it adds SRAM reads only while ``test_select`` is high and no element runs, and no output uses them

Open points
-----------

- Mutants 13 and 28 of the tracker's draw are reachable but not reached, so the tracker's mutant bar for all modules is not met.
- The protocol model's finding M1 (see :doc:`design_review`) has no bench case, because the bench's home agent does not snoop for requests left without a response at a core reset.
- Control outputs are checked for unknown values only by the four-state Icarus run, since Verilator is two-state.
- The gate-level bench (``gatesim``) has run only at the bank level.
