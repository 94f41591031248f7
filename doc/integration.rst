Chip integration
================

Johnstone-Dir is delivered as the hardened top ``dir_top``, with the bank and tracker partitions inside it. It is placed as a strip of about 615 x 125 um (estimate) between the home agent column to the north and the CXL controller of its x16 port to the south. The processor contains four instances, which share one register ring. The ports, encodings and registers are specified in :doc:`interface`, and the floorplan and budgets are derived in :doc:`specification`.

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
   * - ``scan_in``, ``scan_out``
     - nearest edge of each chain's region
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

The ring budgets give each side half of the 5 ns cycle, so a budget alone leaves no time for the chip's wire from one instance's ``ring_out`` to the next one's ``ring_in``. That wire is therefore timed at chip level with the delays that the Liberty views give. The block's own ring paths are about 300 um of repeated wire each and are expected to use a small part of their 2.5 ns (estimate).

To run without a gap at one response a cycle, the home agent must return each ``ha_rsp_credit`` within the round trip derived in :doc:`specification`, section Flow control and depths. The same holds for the CXL controller and ``cxl_m2s_req_credit``.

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
* ``ha_req_ready`` rises only after the directory clear, about 260 core cycles after the release of ``core_rst_n`` (an estimate made of two synchronizer edges, the registered reset and 256 clear cycles). The home agent must wait for it.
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

``scan_in`` and ``scan_out`` are each ``SCAN_CHAINS`` (86) wide, one bit for each chain. The index order follows the abutment order of the strip from west to east.

.. list-table::
   :header-rows: 1

   * - index
     - region
     - clock
     - pin edge
   * - 0 to 15
     - ``u_bank0``
     - ``core_clk``
     - south, under ``u_bank0``
   * - 16 to 31
     - ``u_bank1``
     - ``core_clk``
     - south, under ``u_bank1``
   * - 32 to 45
     - ``u_tracker``
     - ``core_clk``
     - south, under the tracker
   * - 46 to 52
     - top region
     - ``core_clk``
     - north, over the hub
   * - 53
     - top region
     - ``ring_clk``
     - north, over the hub
   * - 54 to 69
     - ``u_bank2``
     - ``core_clk``
     - south, under ``u_bank2``
   * - 70 to 85
     - ``u_bank3``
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

Bit ``4 * b + k`` of ``BIST_DONE`` and ``BIST_PASS`` belongs to SRAM k of bank b, bit 16 to the tracker's payload SRAM and bit 17 to its eviction queue SRAM. ``BIST_CYCLES`` is expected to read about 2,830 (estimate) against the specification's limit of 30,000, about 3.3 us at 850 MHz. While the directory drains in step 3, the home agent must go on returning response credits and the device must answer outstanding requests. The count has not been measured yet. It will come from the testbench run test=mbist, which will be named here.

Supply and bumps
----------------

The block has one supply, VDD, and its ground, VSS. The top is fed at bumps on its M9 straps, one VDD and VSS pair every 50 um along the strip, which gives about twelve pairs on a 615 um strip (estimate). The exact positions follow the power grid scripts of the flow and are handed off with the layout. The static IR-drop limit of 3% for each rail assumes this feed and is shared between the levels as :doc:`specification` derives.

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
