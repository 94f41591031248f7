dir_top synthesis and placement
===============================

.. image:: dir_top_place.png

The picture shows run 3: the four banks and the tracker as hatched blocks, the top logic above the tracker
and port buffers and repeaters in the margins and channels.

The top was synthesized with dir_bank and dir_tracker as black boxes. Its own logic is 7,270 cells against an
estimate of 11,000, with 1,067 um2 of cells (Liberty) and 1,218 um2 after the scan swap (LEF). Of its 2,085
flops, 1,896 are scan flops on ``core_clk`` and 183 on ``ring_clk``. The two first stages of the crossing
synchronizers stay plain flops, and the four flops of the reset synchronizers have asynchronous resets and no
scan twin.

The first netlist did not load:

.. code-block:: text

   [ERROR STA-0171] .../1_2_yosys.v line 37805, syntax error
     dir_bank #(
       .COUNT_BITS(32'b00000000000000000000000000000100),

Slang passes every parameter of a black box, localparams too, into the netlist, and OpenROAD's reader takes
none. ``flow/scripts/synth_blackboxes.tcl`` removes them before the netlist is written. The partitions' Liberty
views are kept out of ``ADDITIONAL_LIBS`` for the same reason, since Yosys then checks those parameters
against the Liberty cells.

The strip is 663.552 x 131.76 um: the four banks in one orientation (R0), the tracker in the hub, 8.6 to 8.7 um
channels and 5.4 um margins. The top logic is fenced into the north of the hub, 106.434 x 21.6 um, sized for
53% of its area after the scan swap. The grid has M1 and M2 rails and M5 straps in the top's own rows, M8 and
M9 straps over the whole strip (M9 as the block's supply pins), and via stacks from M8 to the partitions' M5
strap pins. ``check_power_grid`` passes on both nets of the placed top. The rows stop one row short of the
north and south die edges, after the first floorplan lost the outer rails' vias (PDN-0195, 124 warnings).

Run 1 failed in detailed placement. The fence had the tracker's edges, which are off the site grid, and 101
cells straddled it by 18 to 36 nm:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (101).
   [ERROR DPL-0033] detailed placement checks failed.

The fence now snaps inward to the site and row grid. The check of run 1 also showed the hub at 19.1%, because
the scan swap rebuilt the flops outside the fence's group. The swap now puts each new flop into the group of
the flop it replaces.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
     - TNS at SS
     - WNS at SS, scan_en at 0
     - hold at FF
     - cells
     - hub
   * - 1
     - -0.128 ns
     - -0.384 ns
     - +0.245 ns
     - -0.004 ns
     - 8,233
     - 19.1% (flops unfenced)
   * - 2
     - -0.128 ns
     - -0.421 ns
     - +0.343 ns
     - -0.001 ns
     - 8,069
     - 53.0%
   * - 3, on bank run 5 and tracker run 2
     - -0.126 ns
     - -1.196 ns
     - +0.342 ns
     - -0.002 ns
     - 8,114
     - 53.0%

In run 2 the only failing paths end at the partitions' ``scan_en`` pins:

.. code-block:: text

   scan_en (input)                      u_bank0/scan_en (dir_bank)           -128.04
   scan_en (input)                      u_bank3/scan_en (dir_bank)           -116.68
   scan_en (input)                      u_bank1/scan_en (dir_bank)            -83.18
   scan_en (input)                      u_bank2/scan_en (dir_bank)            -68.11
   scan_en (input)                      u_tracker/scan_en (dir_tracker)       -25.00

Run 3, with the later partition views, fails on the same four bank pins (-126 to -32 ps), on scan enables of
the top's own flops (down to -16 ps) and on one scan input (-2 ps). The flow's SDC leaves ``scan_en`` free so that shift
paths get repaired, so this shift path is timed at the functional period: 588 ps outside the top, about 295 ps of buffer tree across the strip and a setup of 381 ps at
the bank view's pin. In sign-off the functional modes hold ``scan_en`` at 0 and shift runs at 10 ns. With
``scan_en`` at 0 the top has 0.343 ns of slack at SS.

``scripts/check_floorplan.py dir_top`` passes on every target but one: the seven core chains hold 270 or 271
flops, and 1,896 flops need 8 chains (``TOP_CORE_SCAN_CHAINS`` is 7). The ring chain holds 183 flops.

The CI checks on the placed top find 58 unconstrained endpoints: 26 bits of ``cxl_m2s_req_data`` that the
tracker ties to constants (LD-ID, TC, spare, the upper Tag bits, MetaField, SnpType and MemOpcode bits 3 to 1),
and 32 merge-queue flops of the top that take the status bits of the bank and tracker responses (bits 3 to 0
of ``stage_data`` and ``value``). The partitions drive those outputs from tie cells, and their Liberty views
have no arc to them. The tracker alone has no unconstrained endpoint.

The partition views are from placement with ideal clocks, so every figure at this level is an estimate. No
clock tree was built and nothing was routed, and flat timing across both levels was not run.
