Johnstone-Dir specification
===========================

Johnstone-Dir is the coherence directory between the home agent of a server processor and the CXL controller of one x16 port. For each line of the expander's host-managed memory (HDM-H) that it holds, it records which of the 32 host core clusters may cache the line. Lines that it does not hold are covered by their meta-state in the device. The processor contains four instances, one for each CXL x16 port.

Host requests are answered from the directory on a hit. On a miss the line's meta-state is read from the device with an M2S MemRd before the home agent is answered, and a line that loses its way is written back to the device as a MemInv. The block sustains one host request per cycle on interleaved traffic at 850 MHz. It is built hierarchically in ASAP7 with memory BIST and scan, and holds 18 SRAMs. The plan estimates about 122,000 placed cells, and the first placements of the three levels hold about 98,000 (section Sizes and margins).

What is seen at the ports and registers, with the encodings, order and reset rules, is specified in :doc:`interface`. This document describes how the block is built to meet it. Widths, encodings and depths are defined in ``rtl/dir_pkg.sv``. The M2S and S2M messages and their meta-state encodings follow the Compute Express Link Specification, Revision 2.0, in its description of the CXL.mem M2S Request, S2M No Data Response and S2M Data Response messages.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - cells at synthesis (measured)
     - memories
   * - bank partition
     - ``dir_bank``
     - ``u_bank0`` to ``u_bank3``
     - 23,000 each
     - 13,683 each (``dir_bank_synthesis.rst``)
     - four ``fakeram_256x128``
   * - tracker partition
     - ``dir_tracker``
     - ``u_tracker``
     - 19,000
     - 35,002 (``dir_tracker_placement.rst``, run 2)
     - two ``fakeram_32x46`` (payload and eviction queue)
   * - top
     - ``dir_top``
     - one
     - 11,000 of its own
     - 7,270 of its own (``dir_top_placement.rst``)
     - none

The measured counts come from the run records in ``runs/`` named in the table. The bank partition is hardened once and placed four times in the same orientation. The tracker partition is hardened once. The top contains the interleave unit, the response merge, the ring node, the register crossing, the configuration registers, the BIST sequencer and the pipeline stations, and it integrates the five partitions. Each level has a sign-off configuration ``signoff/NAME.toml`` that includes the specification's limits in ``signoff/NAME.limits.toml``.

The way count is the parameter ``WAYS`` of ``dir_bank`` (8), and it moves the size more than any other choice. Six to eight ways fit the four SRAMs of a bank. More than eight would need a fifth SRAM in each bank, which the count of 18 SRAMs excludes. A bank that comes out far from its estimate at ``WAYS`` = 8 changes the planned size rather than the way count.

The bank was synthesized at six, seven and eight ways on the same RTL (``dir_bank_synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - SRAMs
     - cells
   * - 6
     - 3
     - 11,218
   * - 7
     - 4
     - 12,244
   * - 8
     - 4
     - 13,683

``WAYS`` stays at 8, the largest count that four SRAMs hold. At 8 ways the bank is 41% under its estimate of 23,000 cells. The count is reported as it is, and the bank is neither padded toward the estimate nor cut to fewer ways. Its area differs far less than its cell count, because an ASAP7 cell of this design averages about 0.14 um2 against the 0.1 um2 of the estimate (section Sizes and margins).

Clocks, modes and corners
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - mbist
     - shift
     - levels
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 1.176 ns
     - 10 ns (100 MHz)
     - every level
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 5.0 ns
     - 10 ns
     - top only

The two clocks are asynchronous. Each level defines the three modes, because the limits bind clocks by mode.

.. list-table::
   :header-rows: 1

   * - mode
     - use
     - held by case analysis
   * - func
     - normal operation
     - SRAM test select 0, ``scan_en`` 0, ``test_mode`` 0
   * - mbist
     - memory test at speed
     - SRAM test select 1, ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - scan shift
     - ``test_mode`` 1 (``scan_en`` is timed from its port)

The SRAM test select is the ``test_select`` output of the partition's ``dir_mbist_ctrl``.

.. list-table::
   :header-rows: 1

   * - timing condition
     - value
   * - setup uncertainty
     - 35 ps, all modes
   * - hold uncertainty
     - 8 ps, all modes
   * - on-chip variation
     - 5% derate, early and late, on cells and nets
   * - SRAM macros
     - 10% derate, because their Liberty view is typical only
   * - setup corner
     - SS, 0.63 V, 100 C, maximum RC
   * - hold corners
     - SS with maximum RC, and FF (0.77 V, 0 C) with minimum RC

Crossings between ``ring_clk`` and ``core_clk`` occur only in the register crossing of the top. It is a four-phase request and acknowledge handshake through a ``dir_sync`` two-flop synchronizer in each direction. The request (command, address, write data) and the response (status, data) are held stable in registers while the handshake runs, so every data bit that crosses is qualified by a synchronized signal. The crossing paths are bounded by a maximum delay in the constraints, not by clock groups.

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the top's ports. Each passes a ``dir_reset_sync`` in its own domain, which asserts at once and releases after two edges, and which ``test_mode`` bypasses in scan test. The four flops of the two synchronizers are the only registers with an asynchronous reset, because no ASAP7 scan flop has one. They are kept out of the scan chains. Every other register that needs a reset has a synchronous one. The top registers the synchronized core reset once for its own logic and once for each partition, so every core register leaves reset at the same edge.

Directory organization
----------------------

The line address splits into bank, set, tag and window as :doc:`interface` gives. Each port therefore tracks a window of 2^31 lines (128 GiB). The directory itself holds 4 banks of 256 sets of 8 ways, 8,192 lines in all, and every other line of the window is covered by its device meta-state.

A directory entry has 56 bits and is protected by a Hsiao SEC-DED code of 7 check bits. The codeword is ``{check[6:0], entry[55:0]}``, 63 bits. The all-zero word is a valid codeword of state I, so an SRAM cleared to zero holds only free ways with valid check bits.

.. list-table::
   :header-rows: 1

   * - field
     - entry bits
     - contents
   * - tag
     - 55:35
     - line address bits 30:10
   * - state
     - 34:33
     - I, S, E or P
   * - sharers
     - 32:1
     - one bit for each cluster, or the requester and tracker entry of a P way
   * - nru
     - 0
     - not recently used

Two codewords share one 128-bit SRAM word, way 2k in bits 62:0 and way 2k+1 in bits 125:63, with bits 127:126 written as zero. SRAM k of a bank therefore holds ways 2k and 2k+1 of all 256 sets, and a set is read from the four SRAMs at once.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - I
     - the way is free
   * - S
     - the listed clusters may hold clean copies
   * - E
     - one listed cluster may hold the line modified
   * - P
     - a miss for the line is outstanding in the tracker

Every line that the directory holds was read from the device with MetaValue Any. The device meta-state of a held line therefore covers all clusters, which is what allows an uncorrectable entry to be freed without a MemInv.

Operation
---------

Interleave
~~~~~~~~~~

The home agent's request is captured in the ``ha_req`` port register in the hub (edge 0). The interleave unit checks the window and the opcode and steers the request by line address bits 1:0 into the input queue of its bank, which it reaches at edge 1 after one cycle of repeated wire. The unit keeps a credit count for each bank's input queue and for the merge's error buffer. ``ha_req_ready`` comes from a register and is computed from these counts and the reset, clear and memory test states alone, so no combinational path runs from an input port to an output port. A request that fails the window or opcode check is answered through the merge's error buffer without a bank access.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

A bank carries out one read-modify-write every two cycles. An operation is selected and its set checked against the operations in flight (edge 2), the four SRAMs sample the set address (edge 3), the read data is captured with no logic before the first register (edge 4), each way is corrected (edge 5), and the compare, hit, victim choice and new entries are registered (edge 6). The changed ways are encoded at edge 7 and written at edge 8, and only the SRAMs whose words changed are written.

Reads and writes therefore alternate. An idle bank starts a read in any cycle, and the only spacing rule is that a read may not take a cycle that an earlier operation's write uses. An operation on a set that has an operation in flight waits until that write is done, so a second operation on one set samples its address at the earliest one cycle after the first operation's write (six cycles after the first read), or five cycles after the first read when the first operation writes nothing. Fills and replays from the tracker arrive in one ordered queue and take priority over host requests.

Hits
~~~~

A RdShared or RdOwn that finds its line in S or E is answered at once from the bank's edge 6 registers, and the response carries the snoop vector. The entry update and snoop vector of each case are given in :doc:`interface`, section Hits. An eviction notice clears the requester's bit and frees the way when no bit remains. A notice that finds its line not held, or in P, is answered at once and changes nothing. It is not replayed, because a replay could clear the bit of a cluster that has read the line again in the meantime, and a bit left set only costs an extra snoop later.

Misses
~~~~~~

A bank starts a host request only while it holds a tracker credit (token) and a merge credit, and takes both when it selects the operation. A token names one free tracker entry and reserves one more entry and one eviction queue slot. An operation that sends nothing to the tracker keeps its token for a later operation, and one that sends no response gives its merge credit back.

A RdShared or RdOwn that misses installs its line in state P in the chosen way. The P way holds the requester and the entry index that the token named. The victim is the first free way, else the first way whose NRU bit is set, and a P way can be chosen. The bank sends one MISS message to the tracker at edge 6 with the entry index and the victim, and does not wait for an answer from the tracker CAM.

Tracker
~~~~~~~

The tracker holds 32 entries. The address CAM is built from flops and holds the 31-bit line (tag, set and bank) of each entry that sends or will send an M2S request, from its allocation until it retires. The payload (host tag, requesting cluster and opcode) is kept in the 32x46 payload SRAM. Evictions that wait on a pending entry are kept in the 32x46 eviction queue SRAM as a linked list for each entry, in order.

Each bank's messages enter a queue of their own in the tracker (edge 7). One message each cycle is checked against the CAM, round robin between the banks (edge 8), and an M2S request is in the output port register one cycle later (edge 9), when an M2S credit is taken. The M2S tag is the entry index.

.. list-table::
   :header-rows: 1

   * - CAM check
     - action
   * - missed line not pending
     - the named entry sends MemRd (MetaField Meta0-State, MetaValue Any)
   * - missed line pending
     - the named entry waits and sends its MemRd once nothing for the line is outstanding or queued ahead of it
   * - victim in S or E, line not pending
     - the reserved entry sends MemInv with Shared (from S) or Any (from E)
   * - victim in S or E, line pending
     - the eviction joins the queue of the line's last pending entry
   * - victim in P
     - the eviction joins the queue of that P way's entry
   * - PHIT
     - the entry holds the request and waits on the pending entry, keeping its reservations

Reservations that a message does not use are released.

Fills
~~~~~

When the DRS MemData header of a MemRd returns, the tracker reads the entry's payload and sends the response to the merge with status 1 and the snoop vector that the old meta-state gives. Once that response has been loaded into the ``ha_rsp`` port register, the tracker sends the bank a fill with the final state and the entry index. The fill writes only the P way of its line that holds its index. If that way was evicted, the fill changes nothing. The bank then returns FILL_DONE on the same ordered path as its other messages, so a PHIT that read P before the fill's write reaches the tracker ahead of the FILL_DONE and finds its entry. At FILL_DONE the entry retires, replays the requests that wait on it, and passes itself to the first eviction queued on it. The NDR Cmp of a MemInv retires its entry in the same way.

A RdShared whose old meta-state was not Invalid ends in state S with all sharer bits set, because the directory cannot know which clusters hold the line.

Replays
~~~~~~~

A request that found its line in P waits in the tracker entry that its token named and keeps the whole token (the entry and both reservations) until its replay has left the bank. The replay goes to the bank in the fill queue and carries its entry, so it needs no new token. It is carried out as if it had just arrived, and the bank answers it with RELEASE (it hit, and the entry is freed), MISS or PHIT. A replay that misses can always take its victim's MemInv entry, because the reservations were kept.

Evictions
~~~~~~~~~

A line in S or E that loses its way is written to the device by a MemInv on the reserved entry, unless a request for the line is pending, in which case the eviction waits in that entry's queue. A line in P that loses its way is written once its MemRd has returned, with Shared if the fill would have written S and Any if it would have written E. The meta-state writes for a line therefore reach the device in the order in which the directory made them, and at most one M2S request is outstanding for a line.

Response order
~~~~~~~~~~~~~~

The merge holds a buffer for each source (four banks, the tracker and the interleave errors) and serves them round robin, with one exception. A tracker response carries the line's bank (``rsp_bank``) and may leave only after every response of that bank that was waiting in the merge when it arrived. A device response therefore never overtakes an older hit on the same line, and a hit that the fill makes possible always follows the device response.

Protocol properties
~~~~~~~~~~~~~~~~~~~

The design keeps four properties:

* At most one M2S request is outstanding for a line.
* Meta-state writes for a line reach the device in order.
* For every line, the directory entry, or the device meta-state of a line not held, covers every cluster that may hold it.
* No request waits forever while the device answers.

They are checked by the protocol models (:doc:`protocol_models`) and by the testbench.

Special cases
-------------

Errors
~~~~~~

A request outside the window gets status 8 and one with an unknown opcode status 9, with no bank access. A single-bit error in a way is corrected at edge 5, and the corrected way is written back. A way with an uncorrectable error is treated as free and written as state I without a MemInv. The ``ECC_INJECT`` register arms a one-bit or two-bit error in a later write of a chosen bank, so that both paths can be tested. An S2M header whose tag names no entry waiting for that kind of header is dropped. Each of these events is counted in a saturating register.

Reset
~~~~~

A core reset loses the outstanding requests, tracker entries and credits. After the reset each bank writes state I with valid check bits to all 256 sets, in its four SRAMs at once, and ``ha_req_ready`` rises only after this clear. The response and M2S credit counts restart at their full values (16 and 16), and S2M headers that arrive during reset are ignored. Because the tracker reuses its tags from zero, a late device response to a request sent before the reset must never reach it, and the peers' channels must restart with the block. A request whose response is lost at the reset may already have changed the entry and the device's meta-state. The protocol models found such a case, in which a hit that downgrades an owner loses its response after its line has been written to the device as Shared (:doc:`design_review`, item M1). The home agent therefore snoops every other cluster for each read left without a response. :doc:`integration` states these requirements.

A ring reset alone resets the ring node and the ring side of the register crossing. The handshake is built so that a reset of either side leaves it consistent. Core traffic and register contents are not affected. The effect of each reset alone is given in :doc:`interface`, section Reset.

Drain
~~~~~

A write to ``BIST_CONTROL`` does not switch the test muxes at once. The sequencer first holds ``ha_req_ready`` low and waits until the banks are idle, the tracker holds no entry and no response waits in the merge. Only then are the five controllers started. This drain protects outstanding MemRds, whose payload would otherwise be overwritten, and keeps March patterns out of the bank pipelines. The home agent must go on returning response credits, and the device must answer outstanding requests, while the drain runs.

Test run
~~~~~~~~

After the drain, each partition's ``dir_mbist_ctrl`` runs March C- on all its SRAMs at once at 850 MHz. The banks then clear their sets, the sequencer gathers a done bit and a pass bit for each of the 18 SRAMs, and ``ha_req_ready`` rises again. Every register but those of the memory test keeps its value. The test itself is described under Memory test and scan.

Flow control and depths
-----------------------

Each queue between the partitions is covered by credits, so no transfer is lost and no back-pressure signal has to cross the strip within a cycle. The S2M NDR and DRS ports have no back-pressure, and the tracker takes one header of each kind in the same cycle. The depths below are set in ``rtl/dir_pkg.sv``. Each derivation counts the registers of the planned pipeline (see Pipeline and latency), in which every partition output comes from a register and every crossing of the strip takes one cycle.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - what it bounds
   * - ``BANK_QUEUE_DEPTH``
     - 8
     - host requests in a bank's input queue
   * - ``BANK_TOKENS``
     - 4
     - tracker credits held or in flight for one bank
   * - ``BANK_FILL_SLOTS``
     - 4
     - fills and replays outstanding at one bank
   * - ``MERGE_BANK_DEPTH``
     - 4
     - responses of one bank in the merge
   * - ``MERGE_TRACKER_DEPTH``
     - 4
     - tracker responses in the merge
   * - ``MERGE_ERROR_DEPTH``
     - 2
     - error responses of the interleave unit in the merge
   * - ``HA_RSP_CREDITS``
     - 16
     - responses sent and not yet credited by the home agent
   * - ``M2S_CREDITS``
     - 16
     - M2S requests sent and not yet credited by the CXL controller
   * - ``TRACKERS``
     - 32
     - tracker entries

Bank input queue. A slot returns to the interleave unit's count four cycles after its request entered the queue at the earliest, because the bank selects the request, registers ``req_credit``, the pulse crosses the strip, and the count takes it, one cycle each. A bank selects at most one host request every two cycles, so two slots are in this loop. Because ``ha_req_ready`` is a register and the bank of the next request is not known, two more slots must be kept in hand for the request in the port register and the one accepted at the edge where ready falls. Four slots therefore keep one bank busy. The other four absorb runs of requests to one bank and the cycles that fills and replays take, so that ready stays high at one request a cycle on interleaved traffic, where each bank is offered one request every four cycles.

Tracker credits. Four tokens for each of four banks, each token covering two entries, make 32, the size of the tracker. An empty tracker can therefore give each bank its full count. A token spent on a miss is replaced about eight cycles after its operation was selected. The MISS message leaves at edge 6, the entry is allocated at edge 8, and a new token is then registered and crosses back to the bank. At one operation every two cycles, four tokens let a bank miss at its full rate while entries are free. An operation that sends nothing to the tracker keeps its token, so hits need none beyond the one held. The count of entries must not fall below two for each credit, because credits held by an idle bank are not given back. With fewer entries a busy bank can wait for good, as the reference model showed with 6 entries and two credits for each of four banks (:doc:`design_review`, item M3).

Tracker message queues. A token yields at most one message (MISS or PHIT), and each fill or replay yields exactly one (FILL_DONE, or the replay's RELEASE, MISS or PHIT). The tracker's queue for each bank is therefore ``BANK_TOKENS`` + ``BANK_FILL_SLOTS`` = 8 deep, which cannot overflow, so the message path needs no back-pressure. A queue only as deep as the tokens overflowed in the messages model (:doc:`design_review`, item M2).

Fill slots. A fill or replay crosses from the tracker in one cycle and is selected ahead of host requests. Its answer leaves the bank at edge 6 of that operation, and the slot is freed when the tracker takes the answer from its queue, about eight cycles after the fill was sent. Four slots therefore keep a bank filling at its full rate. The fill rate of the block is in any case bounded by the ``ha_rsp`` port, because a fill is sent only after its response has been loaded.

Merge buffers. A bank takes its merge credit at select (edge 2). The response enters the merge at edge 7 and leaves at edge 8 at the earliest, and the credit returns across the strip to be used at a select about eight cycles after the first, so four entries keep a bank answering at its full rate. A tracker response takes about four cycles from the tracker's output register through the merge to the port register and back as ``rsp_credit``, and the device answers at most one MemRd a cycle, so four entries suffice. The interleave unit sits beside the merge in the hub. Because ``ha_req_ready`` is a register, the unit keeps two error slots in hand, as it does for each bank's queue, and the buffer has two, so ``ha_req_ready`` is low at the second edge after each edge that samples a request that fails a check. Such requests pass at most two in every four cycles. The figure of one request a cycle holds for requests that pass both checks, which never reach this buffer (:doc:`interface`, section Latency).

Response credits. The ``ha_rsp`` port sends at most one response a cycle. With 16 credits, a credit must be back in the block within 16 cycles of the response that used it for the port to run without a gap. The block's own share of this loop is two cycles (the ``ha_rsp_credit`` input register and the load of the port register, an estimate from the planned registers), which leaves the home agent 14 cycles, 16.5 ns, from the edge that launches a response to the edge that samples its credit. The same count applies to the 16 M2S credits of the CXL controller, which the tracker spends at most one a cycle.

Tracker entries. The 32 entries are the specification's figure. They bound the MemRds and MemInvs in flight. The tokens share them out, and the reservation of each token keeps an entry for the MemInv that its request may cause.

Pipeline and latency
--------------------

The miss path is counted in ``core_clk`` edges from edge 0, at which the ``ha_req`` port register captures the request.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register stage
   * - 0
     - top
     - ``ha_req`` port register
   * - 1
     - bank
     - bank input queue, after one cycle of repeated wire from the hub
   * - 2
     - bank
     - operation select and set check into the SRAM address register
   * - 3
     - bank
     - SRAM samples the address
   * - 4
     - bank
     - SRAM read data in the first register, with no logic before it
   * - 5
     - bank
     - SEC-DED syndrome and correction
   * - 6
     - bank
     - compare, hit, victim and new entries into the output port register
   * - 7
     - tracker
     - tracker input port register, after one cycle of repeated wire
   * - 8
     - tracker
     - CAM check and entry allocation
   * - 9
     - tracker
     - M2S request in the output port register, credit taken

The M2S request is in its port register ten register stages after the request reached the port, against the specification's limit of 12. The two spare stages can take a station if a crossing proves too long. Because an idle bank starts a read in any cycle, the count does not depend on the cycle in which the request arrives.

A hit response leaves the bank at edge 6, passes the merge at edge 7 and is in the ``ha_rsp`` port register at edge 8.

.. list-table::
   :header-rows: 1

   * - figure (testbench)
     - specification's limit
     - by design
     - measured on the RTL
   * - ``host_req_per_kcycle``
     - at least 1,000
     - 1,000
     - 1,000 (``+test=workload``)
   * - ``m2s_latency_cycles``
     - at most 12
     - 10
     - 10 on even and odd cycles (``+test=latency``)
   * - ``mbist_cycles``
     - at most 30,000
     - 2,825 in ``BIST_CYCLES``, and the drain and the ring transfer
     - 2,911 (``+test=mbist``)

``mbist_cycles`` counts from the ring write that starts the test to the rise of ``ha_req_ready``, so it adds the drain and the ring transfer to ``BIST_CYCLES``. The measured figures come from the testbench on the RTL.

Timing risks
------------

.. list-table::
   :header-rows: 1

   * - risk
     - answer
   * - SRAM read data through SEC-DED decode and an eight-way compare into the update decision
     - The read data ends in a register with no logic before it, and decode and compare each get a stage of their own (edges 5 and 6). The macro's clock-to-output of 218 ps is 240 ps with the 10% derate, which leaves about 900 ps of the cycle for the wire to the first register.
   * - the victim's round trip to the tracker CAM across the strip
     - The bank does not wait for the CAM. Its messages go one way, and only tokens travel back, so the round trip is outside the bank's loop.
   * - host request to M2S request within 12 cycles, counting ports, the SRAM read and the crossings
     - Ten register stages, with two spare.
   * - test muxes on SRAM address, write data and enables
     - Every SRAM input comes from a register through exactly one 2:1 mux in the wrapper. Nothing sits between the read data and its first register, and the memory test compares the data in that register.
   * - hold on SRAM inputs
     - The macro views require 50 ps of hold on each input at both corners. Room for hold buffers is left in the way-logic columns beside the macro pin edges.
   * - crossings of the strip
     - Each partition output comes from a register and each input ends in one, so a crossing gets a full cycle. The longest, from ``u_bank0`` to the tracker, is up to about 400 um (estimate), on M6 and M7 with repeaters in the channels.
   * - clock arrival across the levels
     - The top's tree is balanced against each partition's measured insertion delay, and flat timing across both levels confirms it.
   * - ring ports at the ends of the strip
     - The ring ports are registered in the hub behind repeaters in the end margins and channels, within the 2.5 ns budget.

Placed timing
~~~~~~~~~~~~~

Each level has been placed and timed with placement parasitics and ideal clocks. No clock tree had been built for these runs and nothing was routed, so the figures are estimates of the final timing. The top was timed on the partitions' views from placement. Hold is repaired after the clock tree, so the hold figures are those before repair.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup WNS at SS, func
     - hold WNS at FF
   * - ``dir_bank``
     - ``runs.rst``, bank run 6
     - +0.015 ns
     - -0.010 ns
   * - ``dir_tracker``
     - ``runs.rst``, tracker run 3
     - 0.000 ns
     - -0.009 ns
   * - ``dir_top``
     - ``runs.rst``, top run 5
     - +0.358 ns
     - -0.002 ns

The setup figures are read in func mode, with ``scan_en`` held at 0. In shift mode ``scan_en`` is not held. It keeps its port budget, half the shift period from the mean clock arrival, so its tree from the port to every scan flop and clock-gate test enable is timed for setup and hold at every level and in flat timing, at the top across the strip to the partitions' ``scan_en`` pins and against ``ring_clk`` as well as ``core_clk``. The flow's own SDC also leaves ``scan_en`` free, so that the tree gets hold repair, and at the top gives its setup eight core periods, since it only switches at the shift rate.

Memory test and scan
--------------------

Memory test
~~~~~~~~~~~

Each SRAM sits in a wrapper (``dir_sram_256x128`` or ``dir_sram_32x46``) that holds the macro and one 2:1 mux on its address, write data, write enable and chip enable. Each partition has one ``dir_mbist_ctrl``, which runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with solid backgrounds on all its SRAMs at once, one operation a cycle. It compares the data held in the partition's first functional read-data register two cycles after each read, so that register also loads in test. The controller's outputs are registers.

March C- makes ten operations at each address. A bank's SRAMs have 256 addresses and take 2,560 cycles, and the tracker's have 32 and take 320. The five controllers start together, so the test takes 2,560 cycles, and the banks' clear of 256 cycles follows. With nine cycles for the last compares and the sequencer's handshakes, ``BIST_CYCLES`` reads 2,825 at ``WAYS`` = 8 in every run, against the specification's 30,000.

The kit's behavioural models of the macros OR each write into the old word and start unknown, so they can neither clear a sharer bit nor pass March C-. All simulations therefore use the project's models in ``sim/``, which the sign-off configurations name.

Scan
~~~~

Flops are swapped from DFFHQN to SDFH in the floorplan stage, and clock gates take ``scan_en`` on their test enable. The chains are stitched after global placement, west to east by location. A chain stays inside one partition or the top region, holds at most 250 flops, and does not mix ``core_clk`` and ``ring_clk`` flops, so the top's ring flops form a chain of their own. The four flops of the reset synchronizers and the first stage of each synchronizer in the register crossing stay plain flops, so that no chain ends on or passes through a crossing. The ASAP7 SDFH has only a QN output, so the data inverts at every flop of a chain.

The chain count of each region is its flop count at the first synthesis divided by 240, rounded up, and is fixed in ``rtl/dir_pkg.sv`` so that the ports in the RTL and the LEF agree. The ten flops below the limit of 250 let a region grow by 4% after the count was fixed.

.. list-table::
   :header-rows: 1

   * - region
     - flops (estimate)
     - flops (measured)
     - chains
     - flops a chain
     - ``scan_in`` and ``scan_out`` index
   * - ``u_bank0``
     - 3,830
     - 3,187
     - 14 (``BANK_SCAN_CHAINS``)
     - 227 or 228
     - 0 to 13
   * - ``u_bank1``
     - 3,830
     - 3,187
     - 14
     - 227 or 228
     - 14 to 27
   * - ``u_tracker``
     - 3,170
     - 6,444
     - 27 (``TRACKER_SCAN_CHAINS``)
     - 238 or 239
     - 28 to 54
   * - top, ``core_clk``
     - 1,630
     - 1,896
     - 8 (``TOP_CORE_SCAN_CHAINS``)
     - 237
     - 55 to 62
   * - top, ``ring_clk``
     - 200
     - 183
     - 1 (``TOP_RING_SCAN_CHAINS``)
     - 183
     - 63
   * - ``u_bank2``
     - 3,830
     - 3,187
     - 14
     - 227 or 228
     - 64 to 77
   * - ``u_bank3``
     - 3,830
     - 3,187
     - 14
     - 227 or 228
     - 78 to 91

The measured flop counts are those of ``dir_bank_placement.rst``, ``dir_tracker_placement.rst`` (run 2) and ``dir_top_placement.rst``. The top's other six flops are the four of the reset synchronizers and the two first stages of the crossing synchronizers. The index order is the abutment order of the strip (``u_bank0``, ``u_bank1``, the hub, ``u_bank2``, ``u_bank3``), with the hub's tracker first and the top region second, and the top's ``ring_clk`` chain after its ``core_clk`` chains. The top has 92 chains in all (``SCAN_CHAINS``).

The counts first set from the estimates (16 chains a bank, 14 for the tracker and 7 for the top's core flops) were replaced by these. At the measured flop counts the tracker's 14 chains held 461 flops and the top's 7 held 271, over the limit, and ``scripts/check_floorplan.py`` reported both (``dir_tracker_placement.rst``, ``dir_top_placement.rst``).

Floorplan
---------

The block is a strip 663.552 um long and 131.76 um tall in the flow's outline, five times as long as it is tall, which lies between the home agent column to the north and the CXL controller to the south. One row of partitions runs west to east: ``u_bank0``, ``u_bank1``, the hub, ``u_bank2``, ``u_bank3``. The hub column holds the top region in its northern part, directly under the home agent ports, and ``u_tracker`` in its southern part, directly over the CXL ports. The top region contains the interleave unit, the merge, the ring node, the configuration registers, the BIST sequencer and the stations.

Channels between partitions hold repeaters only and are at most 12 um wide. A margin of at most 12 um at each end of the strip and along the north and south edges holds port buffers and repeaters only. Buses between partitions run on M6 and M7 over the partitions, with their repeaters in the channel between ``u_bank0`` and ``u_bank1`` and in the one between ``u_bank2`` and ``u_bank3``. The ring's wires cross the strip the same way.

.. list-table::
   :header-rows: 1

   * - region
     - north edge
     - south edge
     - west edge
     - east edge
   * - top
     - home agent ports over the hub, ``core_clk`` and ``core_rst_n`` at the centre, scan ports of the top region with ``scan_en`` and ``test_mode``
     - CXL ports under the tracker, scan ports of each partition under it
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - ``ring_out_*``
   * - bank
     - all signal pins, clock pin at the middle
     - scan pins
     -
     -
   * - tracker
     - response, register and BIST pins, clock and reset
     - CXL and scan pins
     - ``u_bank0`` and ``u_bank1`` pins
     - ``u_bank2`` and ``u_bank3`` pins

A bank has 293 signal pins on its 127.9 um north edge, one every 0.44 um or about twelve M3 tracks. The tracker's west and east edges each carry 338 pins of two banks on 97.2 um, one every 0.29 um or six M4 tracks, which makes them the densest pin edges of the design. Partition pins stay below the M5 supply straps, on M3 on the north and south edges and on M4 on the east and west edges.

Inside a bank the four ``fakeram_256x128`` stand on the south edge in two facing pairs. The macro has all its signal pins on one long edge on M4, and one member of each pair is mirrored, so the pins of a pair face a column of way logic (SEC-DED, compare and encode) that serves both. The macros take 67 um of the bank's 125.8 um core width and 84 um of its 118.8 um core height. The two columns of way logic, 27.4 um wide between the pins of each pair, and the halos share the rest of the width, and control and port logic take the rows above the SRAMs (``dir_bank_placement.rst``). The bank's scan pins lie on the south edge under the columns. In the tracker the two ``fakeram_32x46`` face each other across the middle third of the core, where the CAM is placed, with their pins 34.8 um apart (``dir_tracker_placement.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply grid
     - supply pins or feed
   * - partition
     - M2 to M5
     - M1 rails, M5 straps, which also cross the SRAMs' M4 supply pins
     - M5 straps
   * - top
     - M2 to M7
     - M8 and M9, with via stacks down to the partitions' M5 straps and to the top region's rails
     - bumps on the M9 straps

The static IR-drop limit of 3% for each rail is shared, 1.0% inside a partition and 2.0% in the top, because the drops of the two levels add and the top's long M8 and M9 feed carries the current of the whole block. A partition's own drop is expected near 0.2% and the top's feed between 0.9% and 1.8% (estimates). The analysis takes 3 mW for each ``fakeram_256x128`` and 0.5 mW for each ``fakeram_32x46``, 49 mW for the 18 macros. The top is fed at bumps on its M9 straps, as :doc:`integration` states.

``core_clk`` enters at the north centre. The top's tree drives the top's registers and the clock pins of the five partitions, and its insertion to each partition pin is balanced against that partition's measured insertion delay. Inside each partition the SRAM clock pins hang on the register tree, not on a tree of their own. ``ring_clk`` enters at the west end and reaches the ring flops in the hub. The threshold voltages are used in the order LVT (flops and clock buffers), RVT and SLVT, with SLVT at most 28% of the cells.

Sizes and margins
-----------------

The cell areas are estimated at 0.1 um2 a cell, with a sixth of the cells being flops that grow at the scan swap from DFFHQNx1 (1.08 x 0.27 um, 0.29 um2) to SDFHx1 (1.35 x 0.27 um, 0.36 um2). The swap adds 0.073 um2 a flop. The macro areas are taken from the kit LEFs, in which ``fakeram_256x128`` is 16.72 x 84.0 um (1,404 um2) and ``fakeram_32x46`` is 6.08 x 11.2 um (68 um2). Utilization is the area of standard cells after the scan swap and of macros, over the core area, at the floorplan. The starting utilization is 53%.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - cell area before and after the swap (um2)
     - macros (um2)
     - core at 53% (um2)
     - outline (um)
     - utilization
   * - bank
     - 23,000
     - 2,300 and 2,580
     - 5,620
     - 15,470
     - 128 x 121
     - 52.9%
   * - tracker
     - 19,000
     - 1,900 and 2,130
     - 140
     - 4,280
     - 58 x 74
     - 52.8%
   * - top region
     - 11,000
     - 1,100 and 1,230
     -
     - 2,330
     - 58 x 41
     - 51.9%

All figures in this table are estimates. Sized on the area before the swap, the tracker and the top region would start near 59%. In the plan the row of partitions is 4 x 128 + 58 = 570 um long, and four channels and two end margins share the remaining 45 um of a 615 um strip. The hub stacks the top region (41 um) over the tracker (74 um) with a 6 um channel between them, as tall as a bank (121 um), and 2 um margins on the north and south edges give 125 um. The planned die is about 77,000 um2, of which the outlines take 68,600 um2.

The first syntheses replaced the cell estimates, and the outlines that the flow uses (``flow/NAME/config.mk``) were sized again from the measured area after the swap. The outline is fixed at RTL freeze. The placed counts and areas include the buffers and repeaters that placement adds, and the top's include its port buffers. Four banks, the tracker and the top hold 98,006 placed cells.

.. list-table::
   :header-rows: 1

   * - region
     - cells placed
     - cell area placed (um2)
     - macros (um2)
     - core (um)
     - utilization at the floorplan
     - utilization placed
     - run
   * - bank
     - 13,823
     - 2,331
     - 5,618
     - 125.766 x 118.8
     - 53.1%
     - 53.2%
     - ``runs.rst``, bank run 6
   * - tracker
     - 34,605
     - 5,093
     - 136
     - 104.328 x 95.04
     - 52.6%
     - 52.7%
     - ``runs.rst``, tracker run 3
   * - top's own logic
     - 8,109
     - 1,315
     -
     - 106.434 x 21.6 (fence in the hub)
     - 53.0%
     - 51.6% in the fence, read from the placed database, with 128 um2 of port buffers and repeaters outside it
     - ``runs.rst``, top run 5

The bank has 41% fewer cells than estimated, but they average about 0.17 um2 after the swap, so its core is only 3% smaller than planned. The tracker has 35,002 cells, 1.8 times its estimate, and its core of 9,915 um2 is 2.3 times the planned 4,280 um2. At the planned 58 um width it would be taller than the hub, so the tracker now sets the hub's width instead. Its core is 104.328 um wide and 95.04 um tall, and the top region is fenced above it against the north margin, 106.434 x 21.6 um, sized for 53% of its area after the swap. The top's own logic has 7,270 cells, 34% fewer than estimated, in 1,218 um2 after the swap, about the planned area.

With their own margins of 1.08 um, a bank's outline is 127.926 x 120.96 um and the tracker's 106.488 x 97.2 um (``flow/dir_bank/config.mk``, ``flow/dir_tracker/config.mk``). The row of partitions is 4 x 127.926 + 106.488 = 618.2 um long. Four channels of 8.64 um and two end margins of 5.4 um, each within the 12 um allowed, make the strip 663.552 um long. The hub is as tall as a bank, with the tracker at its south edge and the top region against its north edge, and margins of 5.4 um on the north and south edges make the strip 131.76 um tall. The die is 87,430 um2, against the 77,000 um2 estimated.

Port budgets
~~~~~~~~~~~~

A budget is the external delay of a port, counted from the mean clock arrival at the port registers, with a minimum of zero. Each top port is registered at its first or last flop with only buffers between that flop and the pin, so the block's share of a cycle serves a short buffered route.

.. list-table::
   :header-rows: 1

   * - ports
     - external budget
     - share of the cycle
     - left to the block, after 35 ps uncertainty
   * - home agent (``ha_*``)
     - 470 ps
     - 40%
     - 671 ps, from pins over the hub to registers in the top region below them
   * - CXL (``cxl_*``)
     - 590 ps
     - 50%
     - 551 ps, from pins under the tracker to its registers above them
   * - ring (``ring_in_*``, ``ring_out_*``)
     - 2.5 ns of 5 ns
     - 50%
     - 2,465 ps, for about 300 um of repeated wire between a strip end and the hub
   * - scan (``scan_in*``, ``scan_out*``), shift mode
     - 5 ns of 10 ns
     - 50%
     - 4,965 ps

The block's share must also cover the 5% derate and the register's setup or clock-to-output time. The ring budget leaves the most room, which is what allows its ports to be registered in the hub rather than at the strip's ends. The budgets of the partitions' own ports, which leave 494 ps of the top's wiring for one crossing of the strip, are given in :doc:`integration`, section Partition budgets.

In func and mbist ``scan_en`` is held low, so no scan flop takes its scan input and ``scan_out`` carries a functional register's value that nobody reads. The scan data ports are still timed in those modes at the core period, with no exception, so that a chain's first and last stages meet the same single-cycle checks in every mode. The top gives its ``scan_in`` and ``scan_out`` ports half the period outside (588 ps). A chain of a partition passes through the top between the port and the partition pin, so the top keeps a quarter of the period (294 ps) for that wire and its buffers, and the partition's ``scan_in`` and ``scan_out`` pins take three quarters outside (882 ps), which leaves the partition 294 ps for its port buffer and the route to the chain's first or last flop. A partition pin's budget is then the top's budget plus the top's own share, and the two levels add up to one period in flat timing. The minimum external delay stays zero at both levels, so each level meets hold on its own side of the pin. ``scan_en`` keeps half the period at both levels, and is timed only in shift mode, where it is not held.

Flat timing reads the top's budgets as the top's own sign-off run resolved them at that corner, from the mean clock arrival at the top's registers. Read from ``constraints/dir_top`` on the flat netlist, the mean would run over the registers of both levels, which on the final top of ``312dca8`` put the reference 14 ps earlier at SS than the top's own run and its hand-off views (``runs/end_to_end_2.rst``).

Repair margins
~~~~~~~~~~~~~~

The flow repairs setup to 15 ps and hold to 10 ps above zero at every level. Detailed routing and extraction took up to 15 ps of setup slack from the global routes of the first routed runs (bank routes 2 and 4, tracker run 5 in ``runs/runs.rst``), and up to 5 ps of hold. Hold inside a partition also reads 4 to 6 ps worse in flat timing than in the partition's own run, and the hold margin covers both. At a partition's input pin the top reads hold through the partition's view up to 17 ps better than flat timing at FF, because the view puts the partition's port wire on the pin as one lumped capacitance, which slows the top's driver (``runs/end_to_end_2.rst``). The top's Vt stage therefore keeps 20 ps of hold at the partitions' input pins. The margins are given to the resizer in its time unit, which is ps in ASAP7.
