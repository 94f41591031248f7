Verification
============

The self-checking testbench of ``dir_top`` (``tb/``) was written from :doc:`interface` and tests the partitions where they stand. Its models of the home agent, the host clusters, the CXL device and the ring master check every response against the coverage property, at most one M2S request outstanding for each line, the meta-state order, the credits and the reset rules. The RTL's own assertions are on in every run. ``designs/dir_top.json`` lists the runs, and the partition configurations run the same list with the bench's ``instance`` set to ``dut.u_bank0`` and ``dut.u_tracker``.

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
   * - 93, a replay splice compare inverted for entry 5
     - the splice is covered, but the stale link happened to equal the correct one
   * - 96, 99 and 104, the second eviction on one tracker entry's list
     - a second eviction on one entry looks unreachable, because the same bank's FILL_DONE retires the entry first; this is an argument and not a proof, so the lines are not excluded

Open points
-----------

- The protocol model's finding M1 (see :doc:`design_review`) has no bench case, because the bench's home agent does not snoop for requests left without a response at a core reset.
- Control outputs are checked for unknown values only by the four-state Icarus run, since Verilator is two-state.
- The gate-level bench (``gatesim``) has run only at the bank level.
