Protocol models
===============

The directory protocol of ``doc/interface.rst`` is checked by two Murphi models and by a reference model in Python. The Murphi models are checked exhaustively with rumur at the smallest size at which requests for one line and one set collide. The reference model carries out the same rules at full size, on directed scenarios and on random traffic, and is the executable specification of the responses and M2S requests.

Messages model
--------------

``model/murphi/messages.m`` describes the protocol as messages between the clusters and their home agent, one bank, the tracker, the response merge and the CXL device. Each transfer is one rule, and a message that the receiving state does not expect stops the check with an error. A bank operation, the handling of one tracker message and the device's handling of one request are each taken whole, so the model fixes the order of events but not their timing.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - clusters
     - 2
     - 32
   * - lines
     - 2, sharing the only way of one set
     - 8 ways in each of 256 sets of 4 banks
   * - banks
     - 1
     - 4
   * - tracker entries
     - 4
     - 32
   * - eviction queue slots
     - 2
     - 32
   * - tracker credits held by the bank
     - 1
     - 4
   * - fills and replays outstanding at the bank
     - 1
     - 4
   * - bank input queue
     - 1
     - 8
   * - tracker queue for the bank
     - 2
     - 8
   * - bank merge buffer
     - 2
     - 4
   * - tracker merge buffer
     - 1
     - 4
   * - response credits
     - 1
     - 16

A cluster sends RdShared from I, RdOwn from I or S and Evict from S or E, and drops its copy when it sends the Evict. It has at most one request outstanding for each line. The home agent applies the snoop vector of a response to the other clusters and then grants the requester. The device keeps the meta-state of both lines, takes a request when the tracker sends it and answers it in any later step. A core reset can happen in any state. The tracker issues M2S requests, sends fills and grants credits as soon as its rules allow, while the bank, the merge, the home agent and the device keep free timing.

Each credit names one entry and reserves a second entry and one eviction queue slot, so four entries are needed for the case of review item R2 (three misses to one set while the first is outstanding).

Pipeline model
--------------

``model/murphi/pipeline.m`` clocks the same bank and tracker edge by edge. One rule takes a ``core_clk`` edge. Before it, environment rules set the inputs of that edge: a host request, a device answer, a response credit from the home agent, the CAM check taken by another bank, and the merge serving the bank ahead of the tracker. Every table of ``doc/interface.rst`` is carried out as in the messages model.

.. list-table::
   :header-rows: 1

   * - edge
     - register stage in the model
   * - 0
     - ``ha_req`` in the hub port register
   * - 1
     - bank input queue
   * - 2
     - operation select into the SRAM address register, with fills and replays first, taking a tracker credit and a merge credit for a host request
   * - 3
     - SRAM read
   * - 4
     - read data register
   * - 5
     - SEC-DED
   * - 6
     - compare and update into the message and response output registers, with unused credits given back
   * - 7
     - tracker input register, and the hit response in the bank merge buffer
   * - 8
     - CAM check of the queue head, or of the input register when the queue is empty, and the SRAM write of the operation
   * - 9
     - M2S port register

The model has the stalls that the plan states and no others: an operation on the set waits until the write of the one before it is done, a host request waits for a tracker credit and a merge credit, fills and replays wait for a fill slot, and the M2S port waits for an M2S credit. The CAM check serves one message per edge. With one set, the set hazard spaces operations six edges apart.

The clusters, the lines and the tracker are those of the messages model, with at most two host requests outstanding in all. The device holds at most two requests, and the tracker queue for the bank holds two messages.

Running the models
------------------

``python3 model/check_models.py`` runs both models from a clean checkout and is the command of ``make model``. It generates each verifier with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16 -pthread``, runs it for at most 300 s, and writes the verifier and its log under ``build/model``. It fails when rumur or cc is missing, when a model does not compile, when the run passes the time limit or prints no state count, when a cover property is never reached, and on any error that the verifier reports. The messages model is checked for stuck states and the pipeline model for states whose every successor is the state itself.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 2 threads
   * - messages
     - 4,447,459
     - 17,192,287
     - 210 s
   * - pipeline
     - 4,941,538
     - 12,359,825
     - 161 s

Both models pass. The times were measured on a machine shared with other runs, and over four runs the messages model took between 205 s and 213 s.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no cluster holds a line in E while another cluster holds it
   * - coverage
     - every cluster that holds a line, or will hold it once a response already decided is delivered, is named by the line's S or E entry, or else by the device's meta-state, unless a decided response snoops it
   * - held lines have the meta-state Any
     - a line held in S or E has the meta-state Any, which is what makes freeing an uncorrectable entry without a MemInv safe
   * - one M2S request per line
     - no two tracker entries have an M2S request outstanding for one line
   * - write order
     - the device receives the MemRd and MemInv requests of a line in the order in which the bank decided them
   * - P hit finds its entry
     - a PHIT, and an evicted P way, name a tracker entry that still holds the line's read (R1)
   * - tracker entries
     - the reservations never exceed the free entries, and a victim never finds every entry held (R3)
   * - credits and queues
     - no credit count leaves its range, and no queue, buffer or register is written while full (R6, R9)
   * - stale read
     - in the pipeline model, an operation compares the entry that the SRAM holds at edge 6
   * - deadlock
     - once a flag has stopped the host for good, every state must lead to one with no request, entry or eviction outstanding, while the device keeps answering

Cover properties make sure that the models reach the cases of the design review: a fill that meets a newer P entry of its line (R2), a PHIT that reaches the tracker while its entry's fill is out (R1), a replay that misses and needs a MemInv entry (R3), a device response behind a directory response for its line (R8), an eviction notice that finds P, a core reset that drops an undelivered response, DRS and NDR headers at one edge, and a bank taking its last credit.

Reference model
---------------

``model/dir_model.py`` holds the directory, the home agent and its clusters, and the device as rules, each with a guard and an action. The rules fall into three groups, which are kept apart in the file.

.. list-table::
   :header-rows: 1

   * - group
     - rules
   * - protocol
     - bank operation (hit table, miss and victim, PHIT, eviction notice, fill), tracker message (MISS, PHIT, RELEASE, FILL_DONE, retirement and the eviction queue), M2S issue once nothing for the line is outstanding or queued ahead, DRS and NDR handling, the response from the old meta-state, the fill after the response has left, and the merge rule for tracker responses
   * - scheduling
     - interleave and window check, credit grant, operation select, replay send, merge of bank and error responses
   * - environment
     - home agent and clusters, credit return, device answers and M2S credit return

A scenario calls ``request`` for host requests, ``fire``, ``run`` and ``settle`` to carry out rules, ``take_s2m`` for raw S2M headers, ``core_reset`` and ``uncorrectable``. The responses (``Response.encode`` gives ``ha_rsp_data``) and the M2S requests (``M2sRequest.encode`` gives ``cxl_m2s_req_data``) are recorded in order. Every property above is checked after every rule, and ``settle`` fails with a deadlock when a request or a tracker entry is left once the home agent and the device have answered everything. ``model/ring_model.py`` models one register ring node slot by slot.

``python3 -m pytest tests/model`` runs 46 tests in about 3 s, and all pass. They cover the hit and miss tables, the encodings, the error responses, dropped S2M headers, the five cases below, review items R1, R2, R3 and R8, the core reset finding, the tracker queue depth, eight random runs of 3,000 steps with two-way collisions, resets and uncorrectable entries, and one run of 4,000 steps with 8 clusters. Each property check is seen to fail once on a planted bad rule.

.. list-table::
   :header-rows: 1

   * - case
     - scenario
     - planted bad rule and the property that fails
   * - 1
     - X holds A clean, A leaves the directory with meta-state Shared, Y's RdShared misses, X's Evict finds P, the fill writes S with every bit, X reads A again, and Z's RdOwn snoops X
     - the eviction notice is parked and replayed after X's read, coverage
   * - 2
     - X shares A, Y's RdOwn hits with response credits withheld, a miss on B evicts A, Z's RdOwn of A misses and reads Any, and Y's response leaves first when the credits return
     - the tracker response ignores the bank responses ahead of it, ownership
   * - 3
     - 20 requests, a core reset alone with all 16 response credits granted, and 20 more requests with no initial credit pulse
     - credits restart at zero (deadlock), and 16 initial pulses are not ignored (credits)
   * - 4
     - a MemRd with tag T is outstanding at a core reset and the reset is held until the device has answered it, then a new miss gets tag T and its own answer
     - the old answer arrives after the reset, ownership
   * - 5
     - two ring nodes in series, a read for the first and a write for the second, and both responses reach the master
     - the second node takes every packet with hop count zero and loses the first node's response
   * - R1
     - a second request swept over 16 steps around the DRS return under six rule orders, with one MemRd and the sharer in a later snoop vector
     - the entry retires when the fill is sent, P hit finds its entry
   * - R2
     - three misses to one set while the first is outstanding, with the old fill leaving the newer P entry alone
     - the fill matches by address (coverage), and the MemRd goes without waiting (one M2S request per line, and write order)
   * - R3
     - a parked request, a P-way eviction under it and a replay that misses and evicts an S line, with every entry committed
     - the parked request gives its reserved unit back, tracker entries (found by random traffic)
   * - R8
     - four DRS headers with response credits withheld, then a hit on the last filled line, with the device response first
     - the fill is sent at the DRS, coverage

Case 5 fits the reference model as a ring node of its own, and ``tests/model/test_ring_model.py`` carries it out.

Findings
--------

.. list-table::
   :header-rows: 1

   * - finding
     - outcome
   * - A core reset alone can drop a response whose snoop the device has already seen. Cluster 1 reads A for ownership (E), cluster 0 reads A for sharing with the response credits withheld (a hit that downgrades cluster 1), and cluster 0 then misses on B in the set, so A is written with MemInv Shared. A core reset then drops cluster 0's response, and cluster 1 still holds A modified while the device holds Shared. A later RdShared of A misses and snoops nobody. The trace is ``model/murphi/traces/reset_drops_downgrade.txt``.
     - The specification is incomplete. The models take the rule that at a core reset alone the home agent snoops every other cluster for each request left without a response (a downgrade for RdShared, an invalidation for RdOwn) and grants nothing. ``doc/interface.rst`` must state this rule, or else the clusters must drop their copies of the window at a core reset. Tests ``test_core_reset_snoops_for_lost_responses`` and ``test_core_reset_without_snoops_breaks_coverage``.
   * - The tracker queue of a bank must hold the bank's credits and its fill slots, because FILL_DONE and the answers to replays travel on it with the messages that credits cover. A queue as deep as the credits alone overflowed in the messages model after 8 rules.
     - The plan is wrong where it says the queue is as deep as the bank's credits. The depth is ``BANK_TOKENS + BANK_FILL_SLOTS`` (8), and a fill slot is freed when the tracker takes its answer from the queue. Test ``test_tracker_queue_holds_credits_and_fill_slots``.
   * - Credits granted to idle banks are never given back, so with fewer than two entries per credit of every bank a busy bank waits for good. The reference model deadlocked in random runs with 6 entries and two credits for each of four banks.
     - The specification holds, because 32 entries are exactly two for each of the 16 credits. The number of tracker entries must not be reduced below that.
   * - An S or E victim never finds its line pending, in either model, because a line is held in S or E only after the fill of its last read, and the FILL_DONE of that fill reaches the tracker ahead of any later message of the bank.
     - The rule for that case in ``doc/interface.rst`` is never used. It does no harm.

Decisions
---------

The specification leaves these points open, and the models settle them as follows.

- A replay is selected only while the bank holds a merge credit, because it can hit and answer. Until then it waits at the head of the ordered queue of fills and replays, and the fills behind it wait too.
- The tracker grants a credit only while the free entries are at least the reservations plus two and the free eviction queue slots at least the reservations plus one. A parked request keeps its reservation until its replay is answered.
- A MISS for a pending line waits on the line's last pending entry, so the entries of a line form one chain. A waiting entry goes once the entry ahead of it retires with no eviction queued on it.
- A queued eviction of a P way takes the meta-state of the read's result when that entry retires at FILL_DONE.
- The response merge takes a tracker response only after the bank responses that were waiting when it entered, and the order is free otherwise. The pipeline model tries both orders at every edge.
- In the pipeline model the tracker takes a DRS header into its entry at one edge and puts the response into the merge at the next. The response credit reaches the tracker one edge after the response enters the ``ha_rsp`` port register, and the fill is sent from a register and enters the bank's fill queue one edge later. Credits to the bank also pass one register. The write of an operation lands at edge 8, because every SRAM input comes from a register.
- The device updates a line's meta-state when it takes the request, and its answer carries the meta-state from before.

What the models leave out
-------------------------

Both Murphi models have one bank, one set of one way, two clusters and two lines, so NRU replacement, the choice among ways and the interleave of four banks are not checked there. The reference model covers them at full size without exhaustive search. M2S credits are left out of the messages model, where the device takes each request as it is sent. The messages model replaces the freeing of an uncorrectable entry by the property that held lines have the meta-state Any, because the rule for the free made the state count ten times larger. Window and opcode errors, the memory test, the register ring and ECC are only in the reference model.

The pipeline model allows two host requests outstanding in all and has no core reset, so the cases of R2, R3 and case 2, which need three, are only checked in the messages model. Its single set serializes the bank, so the read slots of two sets and the credit race of R6 are not exercised. The tracker latencies that the specification does not give are the ones listed above.

The deadlock check finds every state from which the protocol can no longer finish its work once the host stops. It is not a general liveness proof. rumur's liveness check proved about 10,000 states a second on the messages model and was dropped for that reason.

Planted faults
--------------

Each fault was planted in a copy of a model, run once, and removed.

.. list-table::
   :header-rows: 1

   * - model
     - planted fault
     - result
   * - messages
     - an eviction notice that finds P is parked and replayed
     - coverage fails after 24 rules, 874,879 states
   * - messages
     - a fill writes any P way of its line
     - held lines have the meta-state Any fails after 13 rules
   * - messages
     - an entry retires when its fill is sent
     - an evicted P way names no pending read, after 8 rules
   * - messages
     - a parked request gives its reserved unit back
     - tracker entries cover their reservations fails after 21 rules
   * - messages
     - the merge sends a tracker response ahead of older bank responses
     - coverage fails after 21 rules, 511,720 states
   * - messages
     - the fill is sent when the DRS header arrives
     - coverage fails after 10 rules
   * - messages
     - a MemRd is sent without waiting for the line's chain
     - writes reach the device out of order, after 9 rules
   * - messages
     - a core reset leaves the clusters' copies without snoops
     - coverage fails after 14 rules (the finding above)
   * - messages
     - response credits restart at zero after a core reset
     - credits within their counts fails after 1 rule
   * - messages
     - the tracker queue of the bank is as deep as its credits
     - the queue overflows after 8 rules
   * - pipeline
     - an operation is selected two edges after the one before it on the same set
     - an operation compares a stale entry, 19 edges after a miss on A, a miss on B in the same set at edge 10 and the DRS of A at edge 11
   * - pipeline
     - the fill is sent when the DRS header arrives
     - coverage fails at edge 54, after a hit response for cluster 1 leaves ahead of cluster 0's device response for the same line
   * - pipeline
     - an entry retires when its fill is sent
     - an evicted P way names no pending read, at edge 16
