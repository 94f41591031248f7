dir_bank power grid over the SRAMs
==================================

The first bank grid had a macro grid of its own for the four SRAMs, with M5 straps across their M4 supply bars,
beside the core grid of M1 and M2 rails and M5 straps. ``check_power_grid`` on the floorplan reported every
rail of the bank as unconnected on both nets:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 87.201um) - (126.846um, 87.219um), layer: M1.
   [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 87.741um) - (126.846um, 87.759um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The via stacks from M2 to M5 were present in equal numbers on both nets, so the geometry was not missing. The
same grid without the macro grid gave far fewer warnings. The macro grid was then reduced to the M4 to M5 vias
alone, so that the core straps run on over the SRAMs and make those vias. On the floorplan only the tie cells
still waiting at the core's corner for placement were reported, and both nets passed ``check_power_grid`` on
the placed bank.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD warnings on the floorplan
     - VSS on the floorplan
     - SRAM vias on VDD
   * - core straps and separate SRAM straps
     - 2,003, every rail
     - failed, no shape listed
     - 1,308
   * - core straps only
     - 462, not inspected further
     - failed, 466 warnings
     - none
   * - core straps over the SRAMs, SRAM grid of vias only
     - 21, unplaced tie cells
     - 21, unplaced tie cells
     - 1,417

The trials were made on the floorplan database in a scratch session. The grid was not checked for IR drop, and
the M5 straps were not checked against the kit's design rules.
