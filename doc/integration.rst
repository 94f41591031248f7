Chip integration
================

Johnstone-Dir is delivered as the hardened top ``dir_top``, with four instances of the bank partition ``dir_bank`` and one of the tracker partition ``dir_tracker`` inside it. It is a strip of 663.552 x 131.76 um that is placed between the home agent column to the north and the CXL controller of its x16 port to the south. The processor contains four instances, which share one register ring. The ports, encodings and registers are specified in :doc:`interface`, and the floorplan and budgets are derived in :doc:`specification`.

The design is not signed off: the tracker's mutant bar is open, and the top's level check with it. Each figure below names the run that made it, from the table of runs in ``runs/runs.rst``. The partitions' figures come from the end-to-end run (``runs/end_to_end.rst``), one ``make signoff`` of commit 63d2a02 from a fresh clone, whose sign-off runs gave SIGNOFF PASS for the bank and SIGNOFF OPEN for the tracker (its mutant bar). The top's figures come from that run's routed top after the top's ECO and Vt stages of commit 312dca8 (the final top), whose whole sign-off run gave SIGNOFF OPEN on the tracker's level alone. The second end-to-end run (``runs/end_to_end_2.rst``), one ``make signoff`` of commit 6b8a067 from a fresh clone in one go, gave the same verdicts and the same sign-off figures at every level, and the hand-off views, the generated tables and flat timing below come from it.

Outline and pins
----------------

Every pin of a level lies on the edge of its outline. The signal pins of the top are on M7 on the north and south edges and on M6 on the west and east edges, clear of the M8 and M9 grid. The supply pins of the top are its M9 straps. The partitions' signal pins are on M3 on their north and south edges and on M4 on their west and east edges, below their M5 supply straps. The counts below are those of the databases of the end-to-end run (partitions) and the final top, from which :doc:`pin_order` is generated.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - north edge
     - south edge
     - west edge
     - east edge
   * - ``dir_top``
     - 663.552 x 131.76
     - 152: ``ha_req_*``, ``ha_rsp_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode`` and the scan pins of chains 55 to 63, over the hub
     - 314: ``cxl_*`` under the tracker, and the scan pins of each partition's chains under that partition
     - 51: ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - 49: ``ring_out_*``
   * - ``dir_bank``
     - 127.926 x 120.96
     - 295: every functional pin, ``core_clk`` at the middle
     - 29: ``scan_en``, ``scan_in``, ``scan_out``
     -
     -
   * - ``dir_tracker``
     - 106.488 x 97.2
     - 84: responses, configuration, memory test, ``core_clk``, ``core_rst_n``
     - 203: ``cxl_*`` and the scan pins
     - 338: ``bank0_*`` and ``bank1_*``
     - 338: ``bank2_*`` and ``bank3_*``

The partitions are placed in one row, west to east ``u_bank0`` at x = 5.4 um, ``u_bank1`` at 141.984 um, ``u_tracker`` at 278.568 um, ``u_bank2`` at 393.696 um and ``u_bank3`` at 530.28 um, each unrotated. The banks stand 5.4 um and the tracker 5.424 um above the south edge, and the top's own logic is fenced in the hub north of the tracker. Every pin of every level, in order along each edge, with its layer and position, is listed in :doc:`pin_order`, which is generated from the final databases.

Clocks
------

``core_clk`` (850 MHz) enters at the north centre and ``ring_clk`` (200 MHz) at the west end. Their periods in each mode are given in :doc:`specification`, section Clocks, modes and corners. The two clocks are asynchronous, and no phase or frequency relation between them is assumed. ``ring_clk`` must be the clock of the processor's register ring, the same for all four instances. In scan shift both clocks are driven at 100 MHz from the tester.

The top's tree drives the top's registers and gives each partition's clock pin a branch of its own, which is delayed so that the partition's registers, counting the partition's own tree, arrive with the top's. The insertion delay that the integrator sees is the mean arrival at the top's port registers, counted from the ``core_clk`` pin. The Liberty views of ``dir_top`` are written with propagated clocks and no source latency, so they carry that insertion in their arcs.

.. list-table::
   :header-rows: 1

   * - level
     - mean register insertion at SS
     - skew at SS
     - run
   * - ``dir_top``, ``core_clk``, own registers
     - 0.565 ns
     - 0.036 ns
     - final top, sign-off
   * - ``dir_bank``, from its own pin
     - 0.332 ns
     - 0.088 ns
     - end-to-end run, sign-off
   * - ``dir_tracker``, from its own pin
     - 0.254 ns
     - 0.049 ns
     - end-to-end run, sign-off

In the flow's own balance of top route 1 the registers of every level arrive within 11 ps of each other at SS (0.524 to 0.533 ns) and within 14 ps at FF (0.304 to 0.317 ns), as ``runs/dir_top_route.rst`` records. Both clocks must run while their reset is asserted, because the registers other than the reset synchronizers reset synchronously, and the core reset reaches the partitions two edges after it is asserted.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously. Each passes a two-stage synchronizer in its own domain, and ``test_mode`` bypasses both synchronizers for scan.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Every core register is reset. Requests held in the block, credits, counters, the window base and the memory test result are lost. ``ha_req_ready``, ``ha_rsp_valid`` and ``cxl_m2s_req_valid`` are low from the first edge at which the synchronized reset is asserted, and S2M headers and credit pulses are ignored until it ends. The banks then clear all 256 sets, and ``ha_req_ready`` is first sampled high at the 263rd rising edge of ``core_clk`` after the release. Both credit counts restart at 16. A ring request that the node has already taken is carried out after the reset.
   * - ``ring_rst_n``
     - The ring node and the ring side of the register crossing are reset. Packets that arrive during the reset and in the first two ``ring_clk`` cycles after it are dropped, and ``ring_out_valid`` is low meanwhile. A register request in progress is abandoned, and its write is either done or not. Core traffic and register contents are not affected.

The exact behaviour is given in :doc:`interface`, section Reset. The bench checks each reset alone in mid-traffic and an access in the first cycle after it (``+test=reset``).

Requirements on the home agent and the CXL controller
-----------------------------------------------------

These requirements follow from the design review (:doc:`design_review`). The block cannot check them, so chip integration must meet them.

.. list-table::
   :header-rows: 1

   * - requirement
     - reason
     - item
   * - The home agent's response channel and the CXL controller's M2S and S2M channels are reset together with ``core_rst_n``.
     - A core reset loses every request in the block and restarts the credit counts, so the peers must drop their state of those requests and their credit counts with it.
     - R4, C3
   * - Neither peer sends initial credit pulses after a reset. The block holds 16 ``ha_rsp`` and 16 M2S credits and ignores a pulse that would take a count above 16.
     - The counts start full.
     - C3
   * - The home agent returns each ``ha_rsp_credit`` within the round trip derived in :doc:`specification`, section Flow control and depths, and the CXL controller does the same for ``cxl_m2s_req_credit``.
     - Otherwise the response and M2S ports cannot run at one transfer a cycle.
     - R7
   * - ``core_rst_n`` is held asserted until the CXL controller has received and discarded the device's response to every M2S request sent before the reset.
     - The tracker reuses its tags from zero after a reset, so a late response would complete a new request with the same tag.
     - C4
   * - After a core reset alone, the home agent snoops every cluster other than the requester for each RdShared or RdOwn left without a response, with a downgrade for a RdShared and an invalidation for a RdOwn, before it completes that request in any other way.
     - The directory may already have recorded, and written to the device, a state that only those snoops make true, for example an owner downgraded and then evicted to the device as Shared.
     - M1
   * - The home agent waits for ``ha_req_ready`` after every reset and during a memory test.
     - ``ha_req_ready`` rises only after the directory clear.
     - R4
   * - While a memory test drains the directory, the home agent goes on returning response credits and the device answers every outstanding request.
     - The sequencer switches the SRAMs to the test only when the banks are idle, the tracker is empty and no response waits.
     - R5

The bench's home agent makes these snoops, and ``+test=reset`` runs the failing case of item M1 (:doc:`verification`, section Item M1).

Register ring
-------------

The four instances are placed on the processor's register ring in series, each instance's ``ring_out`` driving the next node's ``ring_in``, and no strap is needed. A packet carries a hop count [47:44], a command [43:42], a status [41:40], a register address [39:32] and data [31:0].

.. list-table::
   :header-rows: 1

   * - command
     - at a node
   * - 0 (read), 1 (write)
     - A hop count of zero addresses this node, which takes the packet off the ring and later answers it in a free slot. A non-zero hop count is lowered by one and the packet is passed on.
   * - 2 (response)
     - Passed unchanged, whatever its hop count, so a response returns to the master without being taken as a request by a later node.
   * - 3 (reserved)
     - Passed unchanged.

An instance is addressed by its position on the ring, counted from 0 at the first node after the ring master, and other nodes that follow the same rule count in the position too. The response of an instance has hop count zero, the request's register address and status 0 (done), 1 (busy) or 2 (no such register). A read response carries the register value and a write response the request's data. An instance answers one request at a time, and a request that arrives while one is in progress is answered at once with status 1. The master must therefore wait for the response of one request before it sends the next to the same instance.

The ring budgets give each side half of the 5 ns cycle, so a budget alone leaves no time for the chip's wire from one instance's ``ring_out`` to the next one's ``ring_in``. That wire is timed at chip level with the delays of the Liberty views. The block's own ring paths are about 300 um of repeated wire each, and in the placed top (top run 5) the worst ``ring_out_data`` path arrives 513 ps after its clock edge, which leaves 1.95 ns of its budget. No routed figure has been taken for this path.

Port budgets
------------

A budget is the external delay that the constraints set on a port, counted from the mean clock arrival at the block's port registers, so the block's clock insertion delay is not charged to it. The minimum external delay is zero. Each port is registered at its first or last flop inside the block, with only buffers between that flop and the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock, modes
     - budget in and out
     - driver and load assumed
   * - ``ha_req_*``, ``ha_rsp_*``
     - ``core_clk``, func and mbist
     - 470 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``cxl_m2s_req_*``, ``cxl_s2m_ndr_*``, ``cxl_s2m_drs_*``
     - ``core_clk``, func and mbist
     - 590 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_in_*``
     - ``ring_clk``, func and mbist
     - 2.5 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_out_*``
     - ``ring_clk``, func and mbist
     - 2.5 ns
     - BUFx4_ASAP7_75t_R, 20 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chain's clock, func and mbist
     - half the period (588 ps, and 2.5 ns for chain 63)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both clocks, shift
     - 5 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``
     -
     - none
     -

The home agent and the CXL controller must meet the rest of each cycle on their side, their wiring to the pins included. The resets are asynchronous inputs and have no budget, and ``scan_en`` and ``test_mode`` are static in each mode but shift.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions are timed alone against budgets at their own pins, set in ``constraints/partition.tcl`` and in the ``ports.tcl`` of each partition's constraints, and counted like the top's from the mean clock arrival at the partition's port registers. Every crossing between partitions runs from a port register through one cycle of the top's wiring into a port register. An output keeps 20% of the period inside (235 ps), about twice the clock-to-output time and port buffer of a register at SS, and an input keeps 35% (412 ps), because a queue or clock-gate enable behind it sees the gate's earlier clock. The top's wiring then has 1,176 - 35 - 235 - 412 = 494 ps for one crossing of the strip. The reset fans out to every register that has one, so it keeps half the period inside, as does ``scan_en``, which is held low in func and mbist. The top gives its own ``scan_in`` and ``scan_out`` ports half the period (588 ps) and keeps a quarter (294 ps) for its wire and buffers to the partition pin, so a partition's scan data pins take 588 + 294 = 882 ps outside and keep 294 ps inside, and the two levels add up to one period. The tracker's CXL pins are wired straight through the top, whose budget is 590 ps at its pins, and the top's port buffer and the wire across the strip margin add 50 ps. The same fractions apply to the 10 ns period of shift mode, except at the CXL pins, whose 640 ps is a fixed figure.

.. list-table:: ``dir_bank``
   :header-rows: 1

   * - pins
     - direction
     - func
     - mbist
     - shift
   * - ``req_valid``, ``req_data``, ``rsp_credit``, ``token_valid``, ``token_entry``, ``fill_valid``, ``fill_data``, ``ecc_inject``, ``clear_start``, ``mbist_start``
     - in
     - 764 ps
     - 764 ps
     - 6,500 ps
   * - ``req_credit``, ``rsp_valid``, ``rsp_data``, ``msg_valid``, ``msg_data``, ``ecc_corrected``, ``ecc_uncorrectable``, ``idle``, ``clearing``, ``mbist_done``, ``mbist_pass``
     - out
     - 941 ps
     - 941 ps
     - 8,000 ps
   * - ``core_rst_n``, ``scan_en``
     - in
     - 588 ps
     - 588 ps
     - 5,000 ps
   * - ``scan_in``
     - in
     - 882 ps
     - 882 ps
     - 7,500 ps
   * - ``scan_out``
     - out
     - 882 ps
     - 882 ps
     - 7,500 ps
   * - ``core_clk``
     - in
     - clock
     - clock
     - clock

.. list-table:: ``dir_tracker``
   :header-rows: 1

   * - pins
     - direction
     - func
     - mbist
     - shift
   * - ``bankN_msg_valid``, ``bankN_msg_data`` (N = 0 to 3), ``rsp_credit``, ``window_base``, ``mbist_start``
     - in
     - 764 ps
     - 764 ps
     - 6,500 ps
   * - ``bankN_token_valid``, ``bankN_token_entry``, ``bankN_fill_valid``, ``bankN_fill_data``, ``rsp_valid``, ``rsp_data``, ``rsp_bank``, ``s2m_dropped``, ``idle``, ``mbist_done``, ``mbist_pass``
     - out
     - 941 ps
     - 941 ps
     - 8,000 ps
   * - ``cxl_s2m_ndr_valid``, ``cxl_s2m_ndr_data``, ``cxl_s2m_drs_valid``, ``cxl_s2m_drs_data``, ``cxl_m2s_req_credit``
     - in
     - 640 ps
     - 640 ps
     - 640 ps
   * - ``cxl_m2s_req_valid``, ``cxl_m2s_req_data``
     - out
     - 640 ps
     - 640 ps
     - 640 ps
   * - ``core_rst_n``, ``scan_en``
     - in
     - 588 ps
     - 588 ps
     - 5,000 ps
   * - ``scan_in``
     - in
     - 882 ps
     - 882 ps
     - 7,500 ps
   * - ``scan_out``
     - out
     - 882 ps
     - 882 ps
     - 7,500 ps
   * - ``core_clk``
     - in
     - clock
     - clock
     - clock

Each budget is the maximum external delay, and the minimum is zero throughout. The figures were read from the SDC that the hand-off writes for each mode (``make handoff``), and they match ``constraints/partition.tcl``, the partitions' ``ports.tcl`` and the ``[[timing.port]]`` tables of their sign-off configurations. In flat timing of top route 1 the functional setup of ``scan_in[13]`` into ``u_bank0`` missed by 73.8 ps under the earlier split of half a period at each level (``runs/dir_top_route.rst``), which is what the present split of the scan data budget corrects. In flat timing of the release run, built with the present split, no scan path failed, but five functional paths from the tracker's ``fill_data_q`` into u_bank0's fill queue missed setup by up to 14.6 ps at SS, because a 340 um top net delivered a 1.1 ns edge into the bank (``runs/release.rst``). With the slew limit on every pin of the top (below) and the top's Vt stage, flat timing of the top of 53f4eb0 on the release run's partitions passed in every mode at SS and FF, with setup +24.2 ps at SS and hold +1.2 ps at FF at the least (``runs/dir_top_slew.rst``). Flat timing of the final top on the end-to-end run's partitions missed hold by 0.4 ps in func at SS, at a scan input of u_bank2 from ``scan_in[71]`` (``runs/end_to_end.rst``), because the flat session resolved the top's budgets against the mean clock arrival over the registers of both levels, 14 ps earlier than the top's own run. Flat timing now reads the top's constraints as the top's sign-off run resolved them. In the second end-to-end run it passes in every mode and corner, with setup +26.1 ps at SS and hold +2.5 ps at FF at the least (func and mbist, ``scan_in[71]`` into u_bank2), and no pin over the slew limit (``runs/end_to_end_2.rst``). The top's own sign-off reads hold at a partition's input pin up to 17 ps better than flat timing at FF, because the partition's view puts its port wire on the pin as one lumped capacitance: an integrator who times the top through the partitions' views should keep that margin at their input pins.

Slew at partition inputs
------------------------

The partitions' Liberty views carry no slew limit on their input pins, so a level that reads them as views sees
no edge that its own wires deliver into a partition. The top's SDC sets the specification's 320 ps on the
design (``constraints/dir_top/ports.tcl``), which holds the limit at partition pins and at ports in the flow's
repairs and in the top's sign-off, and ``make flat-timing`` checks it at every pin with both levels read flat.
Before that line, wires of up to 340 um over the partitions delivered edges of up to 1.1 ns to the banks'
first cells in the release run (``runs/dir_top_slew.rst``). A chip that instantiates dir_top, or a partition
on its own, needs the same limit on its design.

Memory test
-----------

The memory test is started and read back over the ring, the instance addressed by its hop count, and each request waits for the response of the one before. The sequence below is the one that the simulation of the scan-inserted final netlists runs (``scripts/check_mbist_netlist.py``, also ``make check-mbist``): one write of 1 to ``BIST_CONTROL`` (0x08), reads of ``BIST_STATUS`` (0x09) until bits 2:0 read 4 (done), and one read each of ``BIST_DONE`` (0x0A), ``BIST_PASS`` (0x0B) and ``BIST_CYCLES`` (0x0C). Bit 4 of ``BIST_STATUS`` is then 1 if every SRAM passed, and ``BIST_DONE`` and ``BIST_PASS`` read 0x3FFFF. The run starts right after reset, so no test can be running, and it does not read ``BIST_STATUS`` ahead of the write. A master that may find a test already running reads it first and waits for 0 (idle) or 4 (done). The drain took less than one poll in the run, so status 1 (draining) was not seen.

.. include:: mbist_run.inc

Bit ``4 * b + k`` of ``BIST_DONE`` and ``BIST_PASS`` belongs to SRAM k of bank b, bit 16 to the tracker's payload SRAM and bit 17 to its eviction queue SRAM. The run gives the SRAMs the project's simulation models (``sim/``), which hold no faults, so it shows the sequence and its timing, not the detection of a fault. A run with a stuck bit in ``fakeram_256x128`` (``tests/cases/fakeram_256x128_stuck_bit.sv``) fails the check.

Scan
----

``scan_in`` and ``scan_out`` are each ``SCAN_CHAINS`` (92) wide, one bit for each chain. The index order follows the abutment order of the strip from west to east, with the hub's tracker ahead of the top region, and the top's ``ring_clk`` chain after its ``core_clk`` chains. The counts are fixed in ``rtl/dir_pkg.sv``. A chain holds at most 250 flops. ``test_mode`` is held high for the whole scan test and ``scan_en`` during shift, and ``test_mode`` also holds the core out of reset through the synchronizer bypass. Both are held low in functional use and in memory test.

.. include:: scan_chains.inc

Supply, bumps and IR drop
-------------------------

The block has one supply, VDD, and its ground, VSS. Its supply pins are the M9 straps, 1.6 um wide, which run across the strip with a VDD and a VSS strap in every 5.6 um. The top is fed at 13 VDD and 13 VSS bumps in one row along the middle of the strip, a bump of each net about every 50 um, each a 16 um pad. A bump feeds the M9 straps of its net under its pad at five points 3.2 um apart, from y = 59.48 to 72.28 um. These are the sources of the top's IR-drop analysis, from ``signoff/dir_top.toml``, section ``[power]``.

.. list-table::
   :header-rows: 1

   * - net
     - M9 straps fed by each bump (x, um)
   * - VDD
     - 16.0 and 21.6; 66.4 and 72.0; 116.8 and 122.4; 167.2 and 172.8; 217.6 and 223.2; 262.4 to 273.6; 312.8 to 324.0; 363.2 to 374.4; 413.6 to 424.8; 464.0 to 475.2; 514.4 to 525.6; 564.8 to 576.0; 615.2 to 626.4
   * - VSS
     - 41.2 and 46.8; 91.6 and 97.2; 142.0 and 147.6; 192.4 and 198.0; 237.2 to 248.4; 287.6 to 298.8; 338.0 to 349.2; 388.4 to 399.6; 438.8 to 450.0; 489.2 to 500.4; 539.6 to 550.8; 590.0 to 601.2; 640.4 and 646.0

A range names three straps 5.6 um apart. The static IR-drop limit of 3% for each rail is shared between the levels, because their drops add. A partition takes 1.0%, from its M5 straps to its cells, and the top 2.0%, from the bumps to the partitions' pins and the top's own cells. The analysis takes 3 mW for each ``fakeram_256x128`` and 0.5 mW for each ``fakeram_32x46``.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD drop
     - VSS drop
     - worst at
     - run
   * - ``dir_top``
     - 2.0%
     - 1.25%
     - 1.55%
     - ``u_bank3`` (VDD), ``u_bank0`` (VSS)
     - final top, sign-off
   * - ``dir_bank``
     - 1.0%
     - 0.19%
     - 0.24%
     - a clock buffer at (96.9, 58.9) um
     - end-to-end run, sign-off
   * - ``dir_tracker``
     - 1.0%
     - 0.66%
     - 0.66%
     - the payload SRAM
     - end-to-end run, sign-off

The worst cell of the block therefore sees at most 1.55% + 0.66% = 2.21% on a rail, against the 3% limit. The two levels are analysed apart, so that sum is an upper bound rather than a measured figure.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/`` from the databases that the level's sign-off configuration names (``[files]`` odb and gds of ``signoff/NAME.toml``, with its ``[vars]``). It first compares each database with the inputs of the last whole sign-off run of its level (``build/signoff/NAME/report.json``) and stops if the run did not judge exactly that file. ``HANDOFF_ALLOW_UNJUDGED=1`` writes the views anyway and marks the databases in ``build/handoff/MANIFEST``, which lists every source file with its SHA-256 and its run's verdict. The views of the top are those that chip integration uses. Those of the partitions are the views that the top was built on.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/NAME/``
     - made from
   * - GDS
     - ``NAME.gds``
     - the level's final GDS. The top's holds the partitions' own GDS, merged by the flow.
   * - LEF abstract
     - ``NAME.lef``
     - the final database (``write_abstract_lef -bloat_occupied_layers``), with pins, supply pins and blockages of every occupied layer
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the final database and its extracted SPEF, each corner in an OpenROAD session of its own with that corner's libraries. The constraints are the functional SDC as the flow reads it, with ``scan_en`` free and without ``set_driving_cell``, propagated clocks and no source latency. The top is timed through the partitions' own views of the same corner.
   * - netlist
     - ``NAME.v``, ``NAME.pg.v``
     - the final database, scan-inserted, the partitions as instances at the top. ``NAME.v`` leaves out the cells without signal pins (fill, taps, decaps), and ``NAME.pg.v`` keeps them with their supply pins.
   * - SPEF
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the flow's extraction of the final database, which for the bank and the tracker equals the sign-off run's own extraction but for its header. The kit has one set of extraction rules, so the three files hold the same parasitics.
   * - SDC
     - ``NAME_func.sdc``, ``NAME_mbist.sdc``, ``NAME_shift.sdc``
     - ``constraints/NAME/MODE.sdc`` read in OpenROAD on the final database and its SPEF, as sign-off reads it, and written back (``write_sdc``). Budgets are resolved against the mean clock arrival (``-reference_pin``), and times are in ps and loads in fF.

Every view of a level comes from that level's database. ``make handoff`` wrote every view of the three levels, read them back and generated the tables of ``doc/`` from the databases below, on which the last whole sign-off run of each level was made, in the second end-to-end run (``runs/end_to_end_2.rst``), and passed there. In the end-to-end run itself it had passed as well, on that run's top before its ECO stage; in the release run it had stopped at the top's Liberty view, because of the tied-output names that were fixed afterwards. The databases were:

.. list-table::
   :header-rows: 1

   * - level
     - database (``[files]`` of ``signoff/NAME.toml``)
     - run
     - last whole sign-off run
   * - ``dir_bank``
     - ``build/dir_bank/results/asap7/dir_bank/vt/6_final.odb`` and ``.gds`` (``bank_variant`` vt)
     - second end-to-end run (6b8a067)
     - SIGNOFF PASS on this database, and PASS with the release bars
   * - ``dir_tracker``
     - ``build/dir_tracker/results/asap7/dir_tracker/eco/6_final.odb`` and ``.gds`` (``tracker_variant`` eco)
     - second end-to-end run (6b8a067)
     - SIGNOFF OPEN on this database, its mutant bar pending
   * - ``dir_top``
     - ``build/dir_top/results/asap7/dir_top/vt/6_final.odb`` and ``.gds`` (``top_variant`` vt)
     - second end-to-end run (6b8a067), on the partitions' databases above
     - SIGNOFF OPEN on this database, on the tracker's level alone (``runs/end_to_end_2.rst``)

The partitions' Liberty views and LEF that ``make handoff`` writes from the same databases are identical to those that the top was built on (``make abstracts``), apart from the library name, which carries the corner. The pin order, the scan chains and the memory test as run are generated into ``doc/`` by the same target (``make handoff-tables``).

Each view is read back once by ``make handoff``, with logs in ``build/checks/handoff/``:

* The top's LEF and each corner's Liberty view are read in a fresh OpenROAD session (``scripts/check_handoff_top.tcl``), which compares their pins, places ``dir_top`` as a fixed macro in a wrapper design with one register on each side, legalizes the registers and times the path from the wrapper into ``ha_req_valid`` and from ``ha_rsp_valid`` out.
* The merged GDS is read in KLayout (``scripts/check_handoff_gds.py``), which checks that its top cell is ``dir_top``, that its outline is the database's die, that the four banks and the tracker are placed where the database places them, and that every cell of each partition holds the same shapes and placements as the partition's own GDS.
* Each level's netlist, its SS parasitics and each mode's SDC are read in sta alone (``scripts/check_handoff_timing.tcl``), the top with the partitions' SS views. A warning while the SDC is read, a driver without parasitics other than the clock tree's load cells, whose outputs drive no wire, or an unconstrained endpoint in func fails it. In mbist a clock gate's test enable can be held at 1, and sta passes no clock through such a gate, so the registers behind it are left untimed there and only counted (1,120 endpoints in the bank's mbist read of the layout of ``6ee8a49``, none in shift, where ``scan_en`` is timed).

The partitions' LEF views are not read back here, because the top's flow reads them, and their Liberty views are read only in the top's sessions. The netlists with supply pins and the TT and FF copies of the SPEF are not read back. Each check was seen to fail on a bad input: a truncated LEF, Liberty, GDS, SPEF, netlist and database, a SPEF that holds only part of the nets, a LEF without one of the Liberty cell's pins, an SDC that names a port the netlist lacks, a GDS outline that differs from the die, a bank GDS from another run, a database that no sign-off run had judged, and for the memory test table an SRAM model with a stuck bit.

The merged GDS repeats the shapes of the cells that the top and both partitions share (standard cells and vias) on top of themselves, because the flow merges each partition's copy of such a cell into the top's cell of the same name. In the top database after route 1 that made 37,847 repeated shapes under ``dir_bank`` and 38,850 under ``dir_tracker``. The geometry is unchanged. The kit's ``fakeram`` macros have no layout, so their cells are empty in every GDS.

.. toctree::
   :maxdepth: 1

   pin_order
