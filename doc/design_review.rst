Design review
=============

The architecture was reviewed against the requirements by reading alone, and no flow or simulation was run for the review. Each finding was shown with a failing case, and its fix is part of :doc:`specification` and :doc:`interface`. The covering tests are testbench runs (``+test=NAME``), the protocol models, and the flow's and sign-off's checks. A later change to the architecture is reviewed in the same way, and its findings are added here.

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
     - test=collide (a second request swept over the 15 cycles around the DRS return), pipeline model
   * - R2
     - A's P way is evicted, another cluster misses on A and installs a new P way, and A's first fill, matched by address, overwrites it. A later RdOwn then fails to snoop the second cluster.
     - serious
     - A token names a tracker entry, the P way keeps that index, and a fill writes only the P way that holds its index.
     - message model with three tracker entries, test=collide (three misses to one set while the first is outstanding)
   * - R3
     - A parked request's replay misses, and its valid victim needs a MemInv entry while all 32 entries are held. Dropping the MemInv breaks coverage, and stalling the bank blocks the fills that would free entries.
     - serious
     - A parked request keeps its whole token (the entry and both reservations) until its replay has left the bank.
     - test=collide (tracker full, a P-way eviction under a parked request, a replay that misses), pipeline model deadlock check
   * - R4
     - After a core reset alone, P entries remain in the SRAMs and MemRds are outstanding. The first request hits an orphaned P way and waits forever, and a late DRS is matched to a new request. At power-up the SRAMs hold random words.
     - serious
     - Each bank clears all sets after every reset and memory test, before ``ha_req_ready`` rises. The CXL channels are reset with ``core_rst_n``. S2M headers during reset are ignored, and a header whose tag names no waiting entry is dropped and counted.
     - test=reset_core (a P entry outstanding across the reset and an access to its line in the first ready cycle), test=s2m_errors (headers with unknown tags), four-state Icarus run after reset
   * - R5
     - A memory test started over the ring while MemRds are outstanding overwrites the payload SRAM, so the device responses are answered with host tag 0, and bank reads decode March patterns.
     - serious
     - The sequencer drains the directory before it switches the test muxes, and the banks clear their sets after the test.
     - test=bist_traffic
   * - R6
     - A bank holding one token selects two misses two cycles apart. Both see the token, because it is spent four cycles after select, and the second message leaves without one.
     - serious
     - Tokens and merge credits are taken at select.
     - credit assertions in the RTL, test=backpressure (three misses in a row with one token)
   * - R7
     - With a ready signal on ``ha_rsp`` sampled into a port register, a response can only be presented every other cycle, so responses are limited to 500 per 1,000 cycles.
     - serious
     - ``ha_rsp`` is credited through ``ha_rsp_credit``.
     - test=workload, ``host_req_per_kcycle`` at 1,000
   * - R8
     - A device response for cluster 0 waits in the merge while a later hit for cluster 1, made possible by the fill, leaves first. The home agent then snoops cluster 0 before it has granted cluster 0 the line.
     - serious
     - The tracker sends a fill only after its response has been loaded into the ``ha_rsp`` port register.
     - test=collide (a DRS burst with response credits withheld, then a hit on the last filled line)
   * - R9
     - Four banks send messages at edges 7 and 9 into single input registers of a tracker that checks one message a cycle, and the later messages overwrite waiting ones.
     - serious
     - The tracker has a queue for each bank as deep as that bank's credits, and checks one message a cycle.
     - test=collide (all four banks missing together, with an assertion that no message is lost)
   * - R10
     - Outlines sized on the cell area before the scan swap start at 58.9% (tracker) and 59.3% (top region) instead of 53%.
     - serious
     - Outlines are sized on the area after the scan swap, and utilization is measured at the floorplan on that netlist.
     - ``scripts/check_floorplan.py``, the placement figures of each level
   * - R11
     - With the IR-drop limit split 1.5% and 1.5%, the top's feed alone can reach 0.9% to 1.8% while a partition's own drop is near 0.2%, so the top fails its share with the total well inside 3%.
     - minor
     - 1.0% inside a partition and 2.0% in the top, with the top fed at stated bump positions.
     - sign-off ir at both levels
   * - R12
     - The ring ports lie at the ends of the strip, 150 to 300 um from the only top rows in the hub, so they cannot be registered next to their pins.
     - minor
     - The ring ports are registered in the hub behind repeaters in the end margins and channels, within the 2.5 ns budget.
     - sign-off timing (port budgets and port skew on ``ring_clk``)
   * - R13
     - A request that reaches its bank one cycle after the bank's read slot waits for the next slot, which gives 11 stages and one spare.
     - minor
     - An idle bank starts a read in any cycle, and the two-cycle spacing applies only between operations.
     - test=miss_latency (single misses arriving on even and odd cycles)
   * - R14
     - The kit's SRAM models OR each write into the old word and start unknown, so a simulation can neither clear a sharer bit nor pass March C-.
     - minor
     - The wrappers' macros get the project's own simulation models, which the sign-off configurations name.
     - test=mbist on the RTL and on the scan-inserted netlist, with every instance passing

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
     - test=collide, message model
   * - C2
     - A device response overtakes an older hit response for the same line that waits in the merge, so two clusters are granted the line as owner.
     - serious
     - The merge sends a tracker response only after the responses of the same bank that were waiting when it arrived.
     - test=backpressure (the hit held back by withheld response credits while a miss on the line returns Any)
   * - C3
     - A core reset alone clears the response and M2S credit counts while the peers keep theirs, so the credits are lost and the block can no longer send.
     - serious
     - Both counters restart at their full counts (16), and the home agent's response channel and the CXL controller's M2S channel are reset with ``core_rst_n``, with no initial credit pulses.
     - test=reset_core
   * - C4
     - A device response to a MemRd sent before a core reset arrives after it and completes a new request that reuses the tag.
     - serious
     - ``core_rst_n`` is held until the CXL controller has discarded every such response, a requirement of :doc:`integration`.
     - test=reset_core (a MemRd outstanding at the reset, answered before the reset ends, and a new miss on the same tag)
   * - C5
     - A ring response with hop count 0 reaches the next instance, which takes it as a request of its own.
     - serious
     - Command 2 is reserved for responses, which every node passes unchanged.
     - test=ring (two ring nodes in series, the second passing the first's responses)

The test names are those of the testbench and may change at integration.

Protocol models
---------------

The message model and the pipeline model, and what their checks found, are described in :doc:`protocol_models`.
