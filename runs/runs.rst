Runs
====

Placed runs are read at ``3_place`` with placement parasitics and ideal clocks, before any hold repair. Runs
that reached the clock tree or global route are read on the built tree in a session of their own
(``make report-NAME REPORT_STAGE=...``), on placement or global-route parasitics. Routed runs are read by the
sign-off command on extracted parasitics, in all three modes. Setup is read at SS and hold at FF.
Area is the standard-cell area without taps and fill, and utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS at SS
     - TNS at SS
     - hold at FF
     - overflow
     - DRC
     - cell area
     - utilization
     - record
   * - dir_bank
     - 1
     - placed
     - -0.071 ns
     - -2.318 ns
     - -0.011 ns
     - not routed
     - not run
     - 2,324 um2
     - 53.2%
     - ``dir_bank_placement.rst``
   * - dir_bank
     - 2 (grid over the SRAMs)
     - placed
     - -0.071 ns
     - -2.318 ns
     - -0.011 ns
     - not routed
     - not run
     - 2,324 um2
     - 53.2%
     - ``dir_bank_grid.rst``
   * - dir_bank
     - 3 (setup repair)
     - placed
     - -0.065 ns
     - -0.294 ns
     - -0.011 ns
     - not routed
     - not run
     - 2,325 um2
     - 53.2%
     - ``dir_bank_placement.rst``
   * - dir_bank
     - 4 (later RTL)
     - placed
     - -0.028 ns
     - -0.064 ns
     - -0.011 ns
     - not routed
     - not run
     - 2,341 um2
     - 53.3%
     - ``dir_bank_placement.rst``
   * - dir_bank
     - 5 (edge registers in the RTL)
     - placed
     - -0.011 ns
     - -0.011 ns
     - -0.010 ns
     - not routed
     - not run
     - 2,336 um2
     - 53.2%
     - ``dir_bank_placement.rst``
   * - dir_bank
     - clock-tree trial 3, on run 5
     - clock tree
     - -0.095 ns
     - -1.640 ns
     - -0.027 ns (-0.040 ns at SS)
     - not routed
     - not run
     - 2,529 um2
     - 54.5%
     - ``dir_bank_clock_tree.rst``
   * - dir_bank
     - CI
     - placed
     - not read
     - not read
     - not read
     - not routed
     - not run
     - not read
     - 53.1% at the floorplan
     - ``ci_checks.rst``
   * - dir_tracker
     - 1
     - placed
     - -0.003 ns
     - -0.005 ns
     - -0.010 ns
     - not routed
     - not run
     - 5,359 um2
     - 55.4%
     - ``dir_tracker_placement.rst``
   * - dir_tracker
     - 2 (later RTL)
     - placed
     - +0.001 ns
     - 0.000 ns
     - -0.010 ns
     - not routed
     - not run
     - 5,078 um2
     - 52.6%
     - ``dir_tracker_placement.rst``
   * - dir_top
     - 1
     - placed
     - -0.128 ns (+0.245 ns with scan_en at 0)
     - -0.384 ns
     - -0.004 ns
     - not routed
     - not run
     - 1,329 um2
     - hub not fenced
     - ``dir_top_placement.rst``
   * - dir_top
     - 2 (fence sized and snapped)
     - placed
     - -0.128 ns (+0.343 ns with scan_en at 0)
     - -0.421 ns
     - -0.001 ns
     - not routed
     - not run
     - 1,316 um2
     - hub 53.0% at the floorplan
     - ``dir_top_placement.rst``
   * - dir_top
     - 3 (bank run 5, tracker run 2)
     - placed
     - -0.126 ns (+0.342 ns with scan_en at 0)
     - -1.196 ns
     - -0.002 ns
     - not routed
     - not run
     - 1,316 um2
     - hub 53.0% at the floorplan
     - ``dir_top_placement.rst``
   * - dir_bank
     - 6 (14 chains, from synthesis)
     - placed
     - +0.015 ns
     - 0.000 ns
     - -0.010 ns
     - not routed
     - not run
     - 2,331 um2
     - 53.2%
     - ``check_floorplan.py`` passes; this table
   * - dir_tracker
     - 3 (27 chains, from synthesis)
     - placed
     - 0.000 ns
     - 0.000 ns
     - -0.009 ns
     - not routed
     - not run
     - 5,093 um2
     - 52.7%
     - ``check_floorplan.py`` passes; this table
   * - dir_top
     - 5 (8 + 1 chains, bank run 6, tracker run 3)
     - placed
     - -0.119 ns (+0.358 ns with scan_en at 0)
     - -0.348 ns
     - -0.002 ns
     - not routed
     - not run
     - 1,315 um2
     - hub 53.0% at the floorplan
     - ``check_floorplan.py`` misses one target: a core chain steps back more than 10 um
   * - dir_bank
     - 6, tree
     - clock tree
     - +0.001 ns
     - 0.000 ns
     - 0.000 ns
     - not routed
     - not run
     - 2,527 um2
     - 54.5%
     - ``dir_bank_route.rst``
   * - dir_bank
     - 6, global route
     - global route
     - -0.047 ns
     - -0.790 ns
     - 0.000 ns
     - 0
     - not run
     - 2,658 um2
     - 55.4%
     - ``dir_bank_route.rst``
   * - dir_bank
     - 6, route 1 (gates moved before the tree)
     - GDS, sign-off
     - -0.009 ns
     - -0.019 ns
     - -0.024 ns
     - 0
     - 0 (11,202 markers of stock rules)
     - 2,734 um2
     - 56.3%
     - ``dir_bank_route.rst``
   * - dir_tracker
     - 3, tree and global route
     - global route
     - -0.001 ns
     - -0.001 ns
     - 0.000 ns
     - 0
     - not run
     - 5,481 um2
     - 56.7%
     - ``dir_tracker_route.rst``
   * - dir_tracker
     - 4 (two-bit ``s2m_dropped``, from synthesis)
     - global route
     - -0.033 ns
     - -0.033 ns
     - -0.001 ns
     - 0
     - not run
     - 5,420 um2
     - 56.0%
     - ``dir_tracker_route.rst``
   * - dir_bank
     - 6, route 2 (scan_out buffers, second repair on global routes)
     - GDS, sign-off
     - -0.035 ns
     - -0.487 ns
     - -0.013 ns
     - 0
     - 0 (11,036 markers of stock rules)
     - 2,730 um2
     - 56.2%
     - ``dir_bank_route.rst``
   * - dir_tracker
     - 4, detailed route
     - stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - 3,306 router markers when stopped
     - 5,420 um2
     - 56.0%
     - ``dir_tracker_route.rst``
   * - dir_bank
     - 6, route 3 (large clock gates split by region)
     - global route, stopped
     - -0.023 ns (flow)
     - -0.592 ns (flow)
     - -0.254 ns (flow, SS)
     - 0
     - not run
     - not read
     - not read
     - ``dir_bank_route.rst``
   * - dir_bank
     - 6, route 4 (route 2 rebuilt) and ECO
     - GDS, ECO, sign-off
     - +0.002 ns
     - 0.000 ns
     - +0.004 ns
     - 0
     - 0 (11,045 markers of stock rules)
     - 2,753 um2
     - 56.4%
     - ``dir_bank_route.rst``
   * - dir_tracker
     - 5 (global routes moved up from M2 and M3)
     - GDS, sign-off
     - -0.027 ns
     - -0.086 ns
     - -0.003 ns
     - 0
     - 0 (13,758 markers of stock rules)
     - 5,435 um2
     - 56.7%
     - ``dir_tracker_route.rst``
   * - dir_top
     - route 1 (on the partitions' routed views before their ECO stage)
     - GDS, sign-off
     - +0.077 ns
     - 0.000 ns
     - -0.001 ns
     - 0
     - 39,238 markers in 3 rules of the top's grid (86,312 markers of stock rules)
     - 1,451 um2 (top cells)
     - 84.8% (partitions included)
     - ``dir_top_route.rst``
   * - dir_bank
     - route 5a (gate copies in the SRAM channels, margins of 15 ps setup and 10 ps hold)
     - GDS, sign-off
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - ``dir_bank_route.rst`` (failed structure: the port's scan net driven by the new buffer)
   * - dir_bank
     - route 5 (5a with the scan input buffer fixed, SRAM clock pins buffered)
     - GDS, sign-off
     - -0.023 ns
     - -0.074 ns
     - +0.007 ns
     - 0
     - 0
     - 2,766 um2
     - 56.1%
     - ``dir_bank_route.rst``
   * - dir_bank
     - route 5 with the ECO stage (global route in full after the repair)
     - GDS, sign-off
     - +0.025 ns
     - 0.000 ns
     - +0.007 ns (-0.005 ns at SS)
     - 0
     - 0
     - not read
     - not read
     - ``dir_bank_route.rst``
   * - dir_bank
     - route 5 with the ECO and vt stages (10 cells to a slower flavor)
     - GDS, SIGNOFF PASS
     - +0.025 ns
     - 0.000 ns
     - +0.007 ns
     - 0
     - 0
     - 2,768 um2
     - 56.1%
     - ``dir_bank_route.rst``
   * - dir_tracker
     - 6 (push_q copies, margins, 30% slew margin at global route)
     - GDS, sign-off
     - -0.011 ns
     - -0.019 ns
     - +0.005 ns
     - 0
     - 0
     - 5,734 um2
     - 59.7%
     - ``dir_tracker_route.rst``
   * - dir_tracker
     - 6 with the first version of the Vt-swap ECO (96 cells to SLVT)
     - GDS, sign-off, stopped before its end
     - passed
     - passed
     - passed
     - 0
     - not read
     - not read
     - not read
     - ``dir_tracker_route.rst``
   * - dir_top
     - route 2 (interim grid, never signed off)
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_route.rst``
   * - dir_top
     - route 3 (final grid and margins, on the partitions' base stages, from a fresh clone; timing read at global route)
     - GDS (0 router markers after 5 iterations), no sign-off run
     - +0.155 ns
     - 0.000 ns
     - +0.010 ns
     - 0
     - not run
     - 1,536 um2 (top cells)
     - 84.9% (partitions included)
     - ``dir_top_route.rst``
   * - dir_tracker
     - 6 with the Vt-swap ECO (15 cells to SLVT)
     - GDS, SIGNOFF OPEN (mutants)
     - +0.009 ns
     - 0.000 ns
     - +0.005 ns
     - 0
     - 0
     - 5,734 um2
     - 59.2%
     - ``dir_tracker_route.rst``
   * - dir_bank
     - CI dry runs at 266b195 and fe94856 (``.ci/run`` on a clean clone)
     - placed
     - not read
     - not read
     - not read
     - not routed
     - not run
     - not read
     - not read
     - ``ci_checks.rst`` (10 passed, 0 failed each)
   * - dir_bank
     - release run (route 5 repeated from a fresh clone, with its ECO and vt stages)
     - GDS, SIGNOFF PASS, release bars pass
     - +0.025 ns
     - 0.000 ns
     - +0.007 ns
     - 0
     - 0
     - 2,768 um2
     - 56.5%
     - ``release.rst``
   * - dir_tracker
     - release run (run 6 again from a fresh clone, with the Vt-swap ECO, 20 cells to SLVT)
     - GDS, SIGNOFF OPEN (mutants)
     - +0.008 ns
     - 0.000 ns
     - +0.007 ns
     - 0
     - 0
     - 5,734 um2
     - 59.7%
     - ``release.rst``
   * - dir_top
     - release run (on the partitions' release databases)
     - GDS, SIGNOFF FAIL (tied-buffer names, slew, levels)
     - +0.183 ns
     - 0.000 ns
     - +0.008 ns
     - 0
     - 0
     - 1,534 um2 (top cells)
     - 85.1% (partitions included)
     - ``release.rst``
   * - dir_top
     - trial of f723e04 on a copy of the release run's top (tied-output names apart, slew repair 35% below the limit), from the tree stage
     - global route only
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``release.rst`` (Trial of the fixes)
   * - dir_top
     - trial at global route of f723e04 with the driver upsizing step only, from the release run's tree stage
     - global route only
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (What the top's slew check does not see); 66 drivers upsized, superseded
   * - dir_top
     - trial from synthesis with the slew limit on every pin and one round of the slew repair
     - global route only
     - +0.036 ns
     - 0.000 ns
     - +0.009 ns
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (Attempt 3); 11 cell pins and 12 ring output ports over 0.32 ns, the ports up to 0.60 ns
   * - dir_top
     - 04feaa7 with the split step, first try from the tree stage
     - failed in global route (``EST-0104``)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (The final build)
   * - dir_top
     - f723e04 routed from the trial's global route (attempt 2 of the slew fix), partitions of the release run
     - routed, whole sign-off run
     - +0.184 ns
     - 0.000 ns
     - +0.005 ns
     - 0
     - 0
     - 1,578 um2 (top cells)
     - 85.1% (partitions included)
     - ``dir_top_slew.rst`` (Attempt 2)
   * - dir_top
     - 04feaa7 before its split step, from synthesis (the slew limit on every pin, attempt 3)
     - routed, no sign-off run
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (Attempt 3); flat, flow SPEF: 8 pins over 0.32 ns, setup -13.6 ps
   * - dir_top
     - 04feaa7 from the tree stage of the build above, with the split step
     - routed; sign-off run stopped after its timing checks
     - -0.002 ns (``scan_in[8]`` into u_bank0)
     - -0.003 ns
     - not read
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (The final build)
   * - dir_top
     - Vt stage on the build above (16 cells slowed), 6be0ae6
     - routed; sign-off run stopped in drc, its timing checks passed
     - +0.041 ns
     - 0.000 ns
     - +0.009 ns
     - 0
     - not run
     - not read
     - not read
     - ``dir_top_slew.rst`` (The top's Vt stage); flat hold -0.5 ps at FF
   * - dir_top
     - final top: Vt stage with 20 ps of hold into the partitions (26 cells slowed), 53f4eb0
     - routed, whole sign-off run, ``SIGNOFF OPEN`` (levels)
     - +0.041 ns
     - 0.000 ns
     - +0.009 ns
     - 0
     - 0
     - 2,144 um2 (top cells)
     - 85.8% (partitions included)
     - ``dir_top_slew.rst``; flat timing passes in every mode at SS and FF
   * - dir_tracker
     - mutants, third attempt (every output compared against the unmutated tracker over 1.9 million cycles), draw at 102fc78
     - RTL only, 25 of 30
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``doc/verification.rst`` (Third attempt)
   * - dir_tracker
     - mutants, trial draw with ``patience = 10`` (not committed), 63d2a02
     - RTL only, 25 of 30; the proofs kept their CPU limits of 16 and 20 s
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``doc/verification.rst`` (Mutants of the tracker)
   * - dir_bank
     - end-to-end run of 63d2a02 (route 5 with its ECO and vt stages, from a fresh clone)
     - GDS, SIGNOFF PASS, release bars pass; identical to the release run
     - +0.025 ns
     - 0.000 ns
     - +0.007 ns
     - 0
     - 0
     - 2,768 um2
     - 56.5%
     - ``end_to_end.rst``
   * - dir_tracker
     - end-to-end run of 63d2a02 (run 6 again, 15 cells to SLVT)
     - GDS, SIGNOFF OPEN (mutants); identical to run 6
     - +0.009 ns
     - 0.000 ns
     - +0.005 ns
     - 0
     - 0
     - 5,734 um2
     - 59.7%
     - ``end_to_end.rst``
   * - dir_top
     - end-to-end run of 63d2a02, on that run's partitions, with its Vt stage (7 cells slowed)
     - GDS, SIGNOFF FAIL (one pin over the slew limit, 0.338 ns; record; levels open)
     - +0.162 ns
     - 0.000 ns
     - +0.008 ns
     - 0
     - 0
     - 2,135 um2 (top cells)
     - 85.8% (partitions included)
     - ``end_to_end.rst``; flat timing fails at SS on the same pin only
   * - dir_top
     - trial: Vt stage with the slew swap on the end-to-end run's routed top, no ECO stage
     - routed, the stage's own read only: ``u_bank2/fill_data[59]`` 337.6 to 320.3 ps, still over
     - +0.162 ns
     - 0.000 ns
     - +0.008 ns
     - 0
     - not run
     - not read
     - not read
     - ``end_to_end.rst`` (The top's ECO stage on the run's top)
   * - dir_top
     - final top: ECO stage (33 slew misses, 30 buffers) and Vt stage of 312dca8 on the end-to-end run's routed top
     - routed, whole sign-off run, ``SIGNOFF OPEN`` (levels)
     - +0.162 ns
     - 0.000 ns
     - +0.008 ns
     - 0
     - 0
     - 2,145 um2 (top cells)
     - 85.8% (partitions included)
     - ``end_to_end.rst``; flat timing misses hold by 0.4 ps in func at SS on one scan input path, passes elsewhere
   * - both levels
     - flat timing of the final top of 312dca8 with a0401b6 (the top's budgets as its own run resolved them)
     - ``make flat-timing``, passes in every mode and corner
     - +26.1 ps (func and mbist)
     - not read
     - +1.5 ps (func and mbist), +13.6 ps at SS (was -0.4 ps)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``end_to_end_2.rst`` (Flat timing)
   * - dir_top
     - trial: Vt stage of 6b8a067 (partition input pins searched to 20 ps) on the ECO layout of the final top of 312dca8, scratch folder
     - the stage's own read and flat timing only: 13 cells slowed, partition pins +11.6 ps, flat hold at FF +1.5 to +2.5 ps
     - +0.162 ns
     - 0.000 ns
     - +0.008 ns (the stage's read)
     - not routed again
     - not run
     - not read
     - not read
     - ``end_to_end_2.rst`` (Where the levels differ at a partition pin)
   * - dir_tracker
     - mutants, second trial draw with ``patience = 10`` (not committed), f2c0aa9, ``signoff`` 1.6d
     - RTL only, 25 of 30, the same survivors; the proofs kept their limits (conflict limit 500, CPU 16 and 20 s)
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - ``doc/verification.rst`` (Mutants of the tracker)
   * - all levels
     - second end-to-end run: ``make signoff`` of 6b8a067 from a fresh clone, in one go (4 h 07 min)
     - GDS at every level; bank SIGNOFF PASS (release bars pass), tracker OPEN (mutants), top OPEN (levels); every project check passes
     - bank +0.025, tracker +0.009, top +0.162 ns
     - 0.000 ns
     - bank +0.007, tracker +0.005, top +0.008 ns
     - 0
     - 0
     - 2,768 / 5,734 / 2,145 um2
     - as the first end-to-end run
     - ``end_to_end_2.rst``; flat timing passes, hold +2.5 ps at FF at the least
   * - all levels
     - layout of 52db07b (RTL of 3cdcd21), in stages on one build folder, each level run whole twice, the top three times
     - GDS at every level; bank SIGNOFF PASS (release bars pass), tracker OPEN (mutants), top OPEN (levels); every project check passes
     - bank +0.024, tracker +0.005, top +0.113 ns
     - 0.000 ns
     - bank +0.005, tracker +0.008, top +0.009 ns
     - 0
     - 0
     - 2,710 / 5,702 / 2,136 um2
     - as the first end-to-end run
     - ``repair_layout.rst``; flat timing hold +5.9 ps at FF (-2.1 ps before the top's partition-pin buffers), scan_en timed in shift mode
   * - all levels
     - release 1.1: ``make signoff`` of cd831a8 from a fresh clone, in one go (3 h 56 min), the top's sign-off run made again with its figures recorded (648204d)
     - GDS at every level; bank SIGNOFF PASS (release bars pass), tracker OPEN (mutants), top OPEN (levels) after a first run that failed record; every project check passes
     - bank +0.024, tracker +0.005, top +0.066 ns
     - 0.000 ns
     - bank +0.005, tracker +0.008, top +0.006 ns
     - 0
     - 0
     - 2,711 / 5,702 / 2,132 um2
     - as the first end-to-end run
     - ``end_to_end_3.rst``; flat timing hold +5.7 ps at FF, setup +27.5 ps at SS
   * - dir_bank
     - memory test at 6, 7 and 8 ways (``make bank-ways``) and ``make test`` at 0c6e3b5
     - RTL simulation, and placed in the CI variant
     - not read
     - not read
     - not read
     - not routed
     - not run
     - not read
     - not read
     - ``bank_ways.rst`` (7 bank runs pass and the bad input fails under both simulators, make test 11 passed, 0 failed)
