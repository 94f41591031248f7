Design review
=============

The architecture was reviewed against the requirements by reading alone, and no flow or simulation was run for the review. Each finding was shown with a failing case, and its fix is part of :doc:`specification` and :doc:`interface`. A later change to the architecture is reviewed in the same way, and its findings are added here.

Each item names the runs that cover it. These are the runs of the self-checking testbench of ``dir_top`` (``+test=NAME``, listed in ``designs/dir_top.json``), the ring chain bench (``tests/dir_ring_chain_tb.sv``, ``make ring-chain``), the reference-model tests (``make model-test``), the Murphi models (``make model``), the floorplan check of the flow (``scripts/check_floorplan.py``), the four-state reset simulation (``scripts/check_reset_x.py``), the memory test of the scan-inserted netlists (``scripts/check_mbist_netlist.py``), and checks of ``signoff`` by name. The bench also runs the assertions of the RTL in every run. The bench, the reference-model tests, the ring chain bench and the four-state reset simulation of the RTL run in CI through ``make test``, and the same simulation runs on the final netlists in ``make checks``. The Murphi models run outside CI. Of the sign-off checks named here, ``sdc`` runs in CI on every level through ``signoff run --early``, and ``ir``, ``clocks`` and ``gatesim`` need the final layouts and netlists and run in each level's whole sign-off run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A request for line A reads P a few cycles before A's fill is written, but reaches the tracker after A's entry has retired. It then waits forever, or sends a second MemRd whose fill is dropped, so the new sharer is not recorded.
     - serious
     - The bank returns FILL_DONE on the path of its messages, and the entry retires only at FILL_DONE, so a P hit always finds its entry.
     - ``+test=collide`` (a second request swept over 15 cycles around the DRS return, with one MemRd and the sharer in a later snoop vector), ``make model`` (pipeline model), ``make model-test``
   * - R2
     - A's P way is evicted, another cluster misses on A and installs a new P way, and A's first fill, matched by address, overwrites it. A later RdOwn then fails to snoop the second cluster.
     - serious
     - A token names a tracker entry, the P way keeps that index, and a fill writes only the P way that holds its index.
     - ``+test=collide`` (three misses to one set while the first is outstanding), ``make model`` (messages model with four tracker entries), ``make model-test``
   * - R3
     - A parked request's replay misses, and its valid victim needs a MemInv entry while all 32 entries are held. Dropping the MemInv breaks coverage, and stalling the bank blocks the fills that would free entries.
     - serious
     - A parked request keeps its whole token (the entry and both reservations) until its replay has left the bank.
     - ``+test=tracker_full`` (the tracker full, the P way of a line with a parked request evicted, and the replay that then misses), ``make model`` (messages model, tracker entries and deadlock), ``make model-test``
   * - R4
     - After a core reset alone, P entries remain in the SRAMs and MemRds are outstanding. The first request hits an orphaned P way and waits forever, and a late DRS is matched to a new request. At power-up the SRAMs hold random words.
     - serious
     - Each bank clears all sets after every reset and memory test, before ``ha_req_ready`` rises. The CXL channels are reset with ``core_rst_n``. S2M headers during reset are ignored, and a header whose tag names no waiting entry is dropped and counted.
     - ``+test=reset`` (a P entry outstanding across the reset and an access to its line in the first ready cycle), ``+test=errors`` and ``+test=s2m_burst`` (headers whose tags name no waiting entry), ``scripts/check_reset_x.py``
   * - R5
     - A memory test started over the ring while MemRds are outstanding overwrites the payload SRAM, so the device responses are answered with host tag 0, and bank reads decode March patterns.
     - serious
     - The sequencer drains the directory before it switches the test muxes, and the banks clear their sets after the test.
     - ``+test=mbist`` (a memory test started during traffic and started again while it runs)
   * - R6
     - A bank holding one token selects two misses two cycles apart. Both see the token, because it is spent four cycles after select, and the second message leaves without one.
     - serious
     - Tokens and merge credits are taken at select.
     - the credit assertions of the bank, interleave and merge in every bench run, ``+test=tracker_full`` (misses in a row while the tracker fills, and M2S credit starvation), ``+test=backpressure``
   * - R7
     - With a ready signal on ``ha_rsp`` sampled into a port register, a response can only be presented every other cycle, so responses are limited to 500 per 1,000 cycles.
     - serious
     - ``ha_rsp`` is credited through ``ha_rsp_credit``.
     - ``+test=workload`` (``host_req_per_kcycle``), ``+test=backpressure`` (response credits withheld)
   * - R8
     - A device response for cluster 0 waits in the merge while a later hit for cluster 1, made possible by the fill, leaves first. The home agent then snoops cluster 0 before it has granted cluster 0 the line.
     - serious
     - The tracker sends a fill only after its response has been loaded into the ``ha_rsp`` port register.
     - ``+test=collide`` (a DRS burst with response credits withheld, then a hit on the last filled line), ``make model``, ``make model-test``
   * - R9
     - Four banks send messages at edges 7 and 9 into single input registers of a tracker that checks one message a cycle, and the later messages overwrite waiting ones.
     - serious
     - The tracker has a queue for each bank and checks one message a cycle. The depth is given under item M2 below.
     - ``+test=collide`` (all four banks missing together), with the assertion of the tracker queue that no message arrives unless it can be taken
   * - R10
     - Outlines sized on the cell area before the scan swap start at 58.9% (tracker) and 59.3% (top region) instead of 53%.
     - serious
     - Outlines are sized on the area after the scan swap, and utilization is measured at the floorplan on that netlist.
     - ``scripts/check_floorplan.py`` at every level
   * - R11
     - With the IR-drop limit split 1.5% and 1.5%, the top's feed alone can reach 0.9% to 1.8% while a partition's own drop is near 0.2%, so the top fails its share with the total well inside 3%.
     - minor
     - 1.0% inside a partition and 2.0% in the top, with the top fed at stated bump positions.
     - ``signoff`` check ``ir`` at both levels
   * - R12
     - The ring ports lie at the ends of the strip, 150 to 300 um from the only top rows in the hub, so they cannot be registered next to their pins.
     - minor
     - The ring ports are registered in the hub behind repeaters in the end margins and channels, within the 2.5 ns budget.
     - ``signoff`` checks ``sdc`` (port budgets) and ``clocks`` (port registers near the mean arrival of ``ring_clk``) on ``dir_top``
   * - R13
     - A request that reaches its bank one cycle after the bank's read slot waits for the next slot, which gives 11 stages and one spare.
     - minor
     - An idle bank starts a read in any cycle, and the two-cycle spacing applies only between operations.
     - ``+test=latency`` (single misses accepted on even and odd cycles, ``m2s_latency_cycles``)
   * - R14
     - The kit's SRAM models OR each write into the old word and start unknown, so a simulation can neither clear a sharer bit nor pass March C-.
     - minor
     - The wrappers' macros get the project's own simulation models, which the sign-off configurations name.
     - ``+test=mbist`` on the RTL, ``signoff`` check ``gatesim`` (the bench on the netlists), ``scripts/check_mbist_netlist.py`` on the scan-inserted netlists

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Cluster X's eviction notice finds its line in P and is replayed after the fill. X has read the line again in the meantime, so the replay clears X's sharer bit, and a later RdOwn does not snoop X.
     - serious
     - A notice that finds P is consumed without change and is not replayed.
     - ``+test=collide`` (case 1), ``make model`` (messages model), ``make model-test``
   * - C2
     - A device response overtakes an older hit response for the same line that waits in the merge, so two clusters are granted the line as owner.
     - serious
     - The merge sends a tracker response only after the responses of the same bank that were waiting when it arrived.
     - ``+test=collide`` (case 2, the hit held back by withheld response credits while a miss on the line returns Any), ``make model``, ``make model-test``
   * - C3
     - A core reset alone clears the response and M2S credit counts while the peers keep theirs, so the credits are lost and the block can no longer send.
     - serious
     - Both counters restart at their full counts (16), and the home agent's response channel and the CXL controller's M2S channel are reset with ``core_rst_n``, with no initial credit pulses.
     - ``+test=reset`` (case 3), ``make model-test``
   * - C4
     - A device response to a MemRd sent before a core reset arrives after it and completes a new request that reuses the tag.
     - serious
     - ``core_rst_n`` is held until the CXL controller has discarded every such response, a requirement of :doc:`integration`.
     - ``+test=reset`` (a MemRd outstanding at the reset, answered before the reset ends, and a new miss that reuses the tag), ``make model-test``
   * - C5
     - A ring response with hop count 0 reaches the next instance, which takes it as a request of its own.
     - serious
     - Command 2 is reserved for responses, which every node passes unchanged.
     - ``make ring-chain`` (two ring nodes in series, the second passing the first's responses), ``+test=errors`` (responses and command 3 passed by the node), ``make model-test``

Protocol model findings
-----------------------

The Murphi models and the reference model found the three further cases below, which :doc:`protocol_models` describes. The first two changed the design or its integration requirements, and the third bounds the tracker's size.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Cluster 1 owns A in E. Cluster 0's RdShared of A hits with the response credits withheld, so the entry becomes S with both clusters while the response that downgrades cluster 1 waits in the block. Cluster 0 then misses on B in the set, and A is written to the device with MemInv Shared. A core reset drops cluster 0's response, and cluster 1 still holds A modified while the device holds Shared. A later RdShared of A misses and snoops nobody.
     - serious
     - An integration requirement: after a core reset alone, the home agent snoops every other cluster for each request left without a response (a downgrade for RdShared, an invalidation for RdOwn) before it completes that request in any other way. :doc:`integration` states it.
     - ``+test=reset`` (the failing case, with the home agent's snoops after the core reset, which fails with ``+home_drops``), ``make model`` (messages model, the trace ``model/murphi/traces/reset_drops_downgrade.txt``), ``make model-test``
   * - M2
     - A bank's tracker queue as deep as its credits (4) takes the messages of four credits, but the FILL_DONE and replay answers of four outstanding fills and replays travel on the same queue. The queue overflows, in the messages model after 8 rules.
     - serious
     - The queue is ``BANK_TOKENS + BANK_FILL_SLOTS`` (8) deep, and a fill slot is freed when the tracker takes its answer from the queue.
     - ``make model-test`` (a queue that reaches 8 messages), ``make model``, the assertion of the tracker queue in every bench run
   * - M3
     - Credits granted to idle banks are never given back, so with fewer than two entries for each credit a busy bank waits for good. The reference model deadlocked in random runs with 6 entries and two credits for each of four banks.
     - minor
     - None is needed, because the 32 entries are two for each of the 16 credits. ``TRACKERS`` must not be reduced below that.
     - ``make model-test`` (random runs with exactly two entries for each credit), ``+test=tracker_full``
