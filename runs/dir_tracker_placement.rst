dir_tracker synthesis and placement
===================================

.. image:: dir_tracker_place.png

The picture shows run 2, with the two SRAMs hatched in the middle rows.

The first synthesis of the tracker gave 36,173 cells with 6,519 flops, against an estimate of 19,000 cells.
The RTL as placed gave 36,178 cells with 6,151 flops and 4,674 um2 of cells (Liberty), 5,125 um2 after the scan
swap (LEF). At 53% with the two SRAMs this needs 9,927 um2 of core instead of the planned 4,280 um2.

.. code-block:: text

      6151 1.79E+03   DFFHQNx1_ASAP7_75t_L
        68   17.846   ICGx1_ASAP7_75t_R
         2   123.62   fakeram_32x46
     36178  4797.37 cells

The planned 58 x 74 um would fill the hub's height on its own at the larger area, so the outline keeps the
hub's height budget and grows in width: 104.328 x 95.04 um of core, which leaves 22.7 um above it for the top
logic. The two SRAMs face each other across the middle third of the core, where the CAM is placed, with their
pins 34.8 um apart.

Global placement left 1,940 failing endpoints at SS, the worst in the entry state registers of the CAM. The
setup repair after the slew repair cleared them in 127 seconds:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -128.522 |   -16679.5 |  -122563.3 |   1940
       final |       4 |     603 |       46 |     23 |    66 |    +0.2% |    0.026 |   -14080.0 |        0.0 |      0

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - TNS at SS
     - failing endpoints
   * - global placement
     - -0.129 ns
     - -122.6 ns
     - 1,940
   * - placed, after repair and legalization
     - -0.003 ns
     - -0.005 ns
     - 6

The worst placed path of run 1 runs from the count of bank 1's message queue to the CAM's free-slot list
(``g_queue[1].u_queue.count[1]`` to ``slot_next[4][4]``), inside the CAM check and entry allocation of edge 8.
Utilization is 53.1% at the floorplan and 55.4% placed, and SLVT is 13.8% of the cells.

Run 2 takes the later RTL, 35,002 cells with 6,444 flops, in the same outline (52.6% at the floorplan). It
closes at SS with 1 ps to spare, the worst paths now being the fill outputs to the banks
(``fill_data_q[3][47]`` to ``bank0_fill_data[47]``, +0.9 ps). SLVT is 8.8% of the cells.

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - WNS at SS
     - TNS at SS
     - hold at FF
     - utilization placed
   * - 1
     - 38,107
     - -0.003 ns
     - -0.005 ns
     - -0.010 ns
     - 55.4%
   * - 2
     - 34,537
     - +0.001 ns
     - 0.000 ns
     - -0.010 ns
     - 52.6%

``scripts/check_floorplan.py dir_tracker`` fails on one target:

.. code-block:: text

   FAIL chain length: longest 461 flops (target at most 250)
   PASS core chains: 14 chains on core_clk for 6444 flops, TRACKER_SCAN_CHAINS = 14, flops / 240 rounded up = 27

``TRACKER_SCAN_CHAINS`` in ``rtl/dir_pkg.sv`` is 14, and the 6,444 flops of run 2 need at least 26 chains of
250, 27 at 240. The flow stitches 14 chains of 460 or 461 flops and warns (FLW-0123), so that placement can go
on. The
chains were not simulated. Hold was not repaired, no clock tree was built and nothing was routed.
