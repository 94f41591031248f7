Chip integration
================

Johnstone-Dir is delivered as the hardened top ``dir_top``, with the bank and tracker partitions inside it. It is placed as a strip of 663.552 x 131.76 um, the outline that the flow uses at present (``flow/dir_top/config.mk``), between the home agent column to the north and the CXL controller of its x16 port to the south. The processor contains four instances, which share one register ring. The ports, encodings and registers are specified in :doc:`interface`, and the floorplan and budgets are derived in :doc:`specification`.

Port budgets
------------

A budget is the external delay that the constraints set on a port, counted from the mean clock arrival at the block's port registers, so the block's clock insertion delay is not charged to it. The minimum external delay is zero. Each port is registered at its first or last flop inside the block, with only buffers between that flop and the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock, modes
     - budget in and out
     - driver and load assumed
   * - ``ha_req_*``, ``ha_rsp_*``
     - north, over the hub
     - ``core_clk``, func and mbist
     - 470 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``cxl_m2s_req_*``, ``cxl_s2m_ndr_*``, ``cxl_s2m_drs_*``
     - south, under the tracker
     - ``core_clk``, func and mbist
     - 590 ps
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_in_*``
     - west end
     - ``ring_clk``, func and mbist
     - 2.5 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``ring_out_*``
     - east end
     - ``ring_clk``, func and mbist
     - 2.5 ns
     - BUFx4_ASAP7_75t_R, 20 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_en`` north over the hub, and each chain's pins at the nearest edge of its region
     - the chain's clock, func and mbist
     - half the period (588 ps, and 2.5 ns for chain 63)
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - as above
     - both clocks, shift
     - 5 ns
     - BUFx4_ASAP7_75t_R, 10 fF
   * - ``core_clk``, ``core_rst_n``
     - north centre
     -
     - none
     -
   * - ``ring_clk``, ``ring_rst_n``
     - west end
     -
     - none
     -

The home agent and the CXL controller must meet the rest of each cycle on their side, their wiring to the pins included. The resets are asynchronous inputs and have no budget. ``scan_en`` and ``test_mode`` are static in each mode.

The ring budgets give each side half of the 5 ns cycle, so a budget alone leaves no time for the chip's wire from one instance's ``ring_out`` to the next one's ``ring_in``. That wire is therefore timed at chip level with the delays that the Liberty views give. The block's own ring paths are about 300 um of repeated wire each. In the placed top, with ideal clocks, the worst ``ring_out_data`` path arrives 513 ps after its clock edge and leaves 1.95 ns of its budget (top run 5 in ``runs/runs.rst``).

To run without a gap at one response a cycle, the home agent must return each ``ha_rsp_credit`` within the round trip derived in :doc:`specification`, section Flow control and depths. The same holds for the CXL controller and ``cxl_m2s_req_credit``.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions are timed alone against budgets at their own pins, set in ``constraints/partition.tcl`` and in the ``ports.tcl`` of each partition's constraints. The budgets are counted from the mean clock arrival at the partition's port registers, with a minimum of zero, and the period is 1,176 ps in func and mbist and 10 ns in shift.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the partition
     - inside the partition (func)
   * - inputs between partitions (requests, messages, tokens, fills, credits, status and memory test)
     - 65% of the period, 764 ps
     - 412 ps
   * - outputs between partitions
     - 80% of the period, 941 ps
     - 235 ps
   * - ``core_rst_n``
     - 50% of the period, 588 ps
     - 588 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 50% of the period, 588 ps (5 ns in shift)
     - 588 ps
   * - the tracker's ``cxl_*`` ports
     - 640 ps
     - 536 ps

An output keeps 235 ps inside, about twice the clock-to-output time and port buffer of a register at SS. An input keeps 412 ps, because a queue or clock-gate enable behind it sees the gate's earlier clock. Between two partitions the top's wiring therefore has 1,176 - 35 - 235 - 412 = 494 ps for one crossing of the strip. The partition reset fans out to every register that has a reset instead of ending in a port register, so it keeps half the period inside. The tracker's CXL ports are wired straight through the top, whose budget is 590 ps at its pins. The top's port buffer and the wire across the strip margin add 50 ps, so the tracker has 640 ps outside.

Clocks
------

``core_clk`` (850 MHz) enters at the north centre and ``ring_clk`` (200 MHz) at the west end. Their periods in each mode are given in :doc:`specification`, section Clocks, modes and corners. The two clocks are asynchronous, and no phase or frequency relation between them is assumed. ``ring_clk`` must be the clock of the processor's register ring, the same for all four instances.

Both clocks must run while their reset is asserted, because the registers other than the reset synchronizers reset synchronously, and the core reset reaches the partitions two edges after it is asserted. In scan shift both clocks are driven at 100 MHz from the tester.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and released asynchronously. The effect of each reset alone is given in :doc:`interface`, section Reset. Chip integration must meet these requirements:

* The home agent's response channel and the CXL controller's M2S and S2M channels are reset together with ``core_rst_n``. A core reset loses every request that the block holds, so the peers must drop their state of those requests with it.
* ``core_rst_n`` is held asserted until the CXL controller has received and discarded the device's response to every M2S request sent before the reset. The tracker reuses its tags from zero after a reset, so a late response would otherwise complete a new request with the same tag.
* After a core reset the block holds 16 ``ha_rsp`` credits and 16 M2S credits. The home agent and the CXL controller send no initial credit pulses, and the block ignores a pulse that would take a count above 16.
* After a core reset alone, the home agent snoops every cluster other than the requester for each RdShared or RdOwn left without a response, with a downgrade for a RdShared and an invalidation for a RdOwn, before it completes that request in any other way. The directory may already have recorded, and written to the device, a state that only those snoops make true. The protocol models found the failing case (:doc:`design_review`, item M1): a hit that downgrades an owner loses its response at the reset after the line has been written to the device as Shared, so the owner keeps a modified copy that nothing covers.
* ``ha_req_ready`` rises only after the directory clear. It is first sampled high at the 263rd rising edge of ``core_clk`` after the release of ``core_rst_n``, which counts two synchronizer edges, the registered partition reset, 256 clear cycles, the clearing station, the BIST sequencer, the ready register and the sampling edge. The testbench run ``+test=reset`` checks this edge. The home agent must wait for it.
* ``ring_rst_n`` may be asserted alone. Ring packets that arrive during it are dropped, and a register request in progress is abandoned, so the ring master must send again any request whose response it has not received.

Register ring
-------------

The four instances are placed on the processor's register ring in series, each instance's ``ring_out`` driving the next node's ``ring_in``. No strap is needed. A request is addressed to an instance by its hop count, which equals the instance's position on the ring, counted from 0 at the first node after the ring master. Each instance lowers the hop count of a request that is not its own by one and takes the request whose hop count is zero.

.. list-table::
   :header-rows: 1

   * - position after the ring master
     - hop count of a request
   * - 0
     - 0
   * - 1
     - 1
   * - 2
     - 2
   * - 3
     - 3

If other nodes that follow the same rule sit between the instances, they count in the position too. Responses (command 2) and the reserved command 3 pass every instance unchanged, whatever their hop count, so a response returns to the master without being taken as a request by a later node. The master must wait for the response of one request before it sends the next to the same instance, or that request is answered with status 1 (busy).

Scan
----

``scan_in`` and ``scan_out`` are each ``SCAN_CHAINS`` (92) wide, one bit for each chain. The index order follows the abutment order of the strip from west to east, with the hub's tracker ahead of the top region, and the top's ``ring_clk`` chain after its ``core_clk`` chains. The counts are fixed in ``rtl/dir_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - index
     - region
     - chains
     - clock
     - pin edge
   * - 0 to 13
     - ``u_bank0``
     - 14 (``BANK_SCAN_CHAINS``)
     - ``core_clk``
     - south, under ``u_bank0``
   * - 14 to 27
     - ``u_bank1``
     - 14
     - ``core_clk``
     - south, under ``u_bank1``
   * - 28 to 54
     - ``u_tracker``
     - 27 (``TRACKER_SCAN_CHAINS``)
     - ``core_clk``
     - south, under the tracker
   * - 55 to 62
     - top region
     - 8 (``TOP_CORE_SCAN_CHAINS``)
     - ``core_clk``
     - north, over the hub
   * - 63
     - top region
     - 1 (``TOP_RING_SCAN_CHAINS``)
     - ``ring_clk``
     - north, over the hub
   * - 64 to 77
     - ``u_bank2``
     - 14
     - ``core_clk``
     - south, under ``u_bank2``
   * - 78 to 91
     - ``u_bank3``
     - 14
     - ``core_clk``
     - south, under ``u_bank3``

A chain holds at most 250 flops. ``test_mode`` is held high for the whole scan test, and ``scan_en`` during shift. ``test_mode`` also holds the core out of reset through the synchronizer bypass, and it is held low in functional use and in memory test. The ASAP7 scan flop has only an inverted output, so the data inverts at every flop along a chain. The length of each chain comes with the final netlist, and the patterns must account for both.

Memory test sequence
--------------------

The memory test is started and read back over the ring. The instance is addressed by its hop count, and each step waits for the response of the one before.

.. list-table::
   :header-rows: 1

   * - step
     - ring request
     - expected response data
   * - 1
     - read ``BIST_STATUS`` (0x09)
     - bits 2:0 are 0 (idle) or 4 (done), so no test is running
   * - 2
     - write ``BIST_CONTROL`` (0x08) with 1
     - the value written
   * - 3
     - read ``BIST_STATUS`` (0x09), repeated
     - bits 2:0 go through 1 (draining), 2 (running) and 3 (clearing) to 4 (done), and bit 4 is then 1 if every SRAM passed
   * - 4
     - read ``BIST_DONE`` (0x0A)
     - 0x3FFFF, every SRAM finished
   * - 5
     - read ``BIST_PASS`` (0x0B)
     - 0x3FFFF, every SRAM passed
   * - 6
     - read ``BIST_CYCLES`` (0x0C)
     - the core cycles of the run after draining

Bit ``4 * b + k`` of ``BIST_DONE`` and ``BIST_PASS`` belongs to SRAM k of bank b, bit 16 to the tracker's payload SRAM and bit 17 to its eviction queue SRAM. While the directory drains in step 3, the home agent must go on returning response credits and the device must answer outstanding requests.

The whole sequence, from the ring write of step 2 to the rise of ``ha_req_ready``, takes about 2,900 core cycles (3.4 us at 850 MHz) against the specification's limit of 30,000. The measured figures are given in :doc:`specification`, section Pipeline and latency.

Supply and bumps
----------------

The block has one supply, VDD, and its ground, VSS. The block's supply pins are its M9 straps, which run across the strip at a pitch of 21.6 um for each VDD and VSS pair. The top is to be fed at bumps on these straps, one VDD and VSS pair every 50 um along the strip, which gives about thirteen pairs on the 663.552 um strip (estimate). The bump positions are not yet part of the flow's power grid scripts, and they will be handed off with the layout. The static IR-drop limit of 3% for each rail assumes this feed and is shared between the levels as :doc:`specification` derives.

Hand-off views
--------------

The Makefile builds the views of each level under ``build/``. The views of the top are those that chip integration uses. Those of the partitions are used to build the top.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - made from
   * - GDS
     - ``dir_top``, ``dir_bank``, ``dir_tracker``
     - the final routed database of each level
   * - LEF abstract
     - ``dir_top``, ``dir_bank``, ``dir_tracker``
     - the final database of each level
   * - Liberty
     - ``dir_top``, ``dir_bank``, ``dir_tracker``
     - one view a corner (SS 0.63 V 100 C, FF 0.77 V 0 C), each written in a session of its own from constraints without ``set_driving_cell``
   * - netlist
     - ``dir_top``, ``dir_bank``, ``dir_tracker``
     - the final Verilog netlist, with scan stitched and the partitions as instances at the top
   * - SPEF
     - ``dir_top``, ``dir_bank``, ``dir_tracker``
     - parasitics extracted from the final layout, maximum RC for SS and minimum RC for FF
   * - SDC
     - each level
     - ``constraints/NAME/`` with ``func.sdc``, ``mbist.sdc`` and ``shift.sdc``

The partitions' port budgets are in their own constraints, and the pin order of each level is in its LEF. The memory test sequence is the one given above. Until a sign-off run passes at every level, the views come from the best routed database, and the README states that the design is not signed off.
