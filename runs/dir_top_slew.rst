dir_top slew at every pin
=========================

The release run's top (``runs/release.rst``) failed its slew check on 12 driver pins, up to 0.391 ns against
0.32 ns, and flat timing failed by 14.6 ps on a path whose slow edge reached a hold buffer inside u_bank0. This
record follows the top through three layouts, each built on the release run's partition databases (bank
variant vt, tracker variant eco), with the top's layout steps at 8 threads.

Attempt 2: commit f723e04, routed
---------------------------------

Commit ``f723e04`` names the tied-output buffers and nets apart and repairs slew once more, 35% below the
limit, on the global routes. Its global route was run from the release run's tree stage (see Trial of the
fixes in ``release.rst``) and then routed in detail (``make dir_top-finish``, 41 minutes for detailed routing:
7,372, 1,125, 624, 10 and 0 markers). The whole sign-off run (``signoff run signoff/dir_top.toml -j 6``, 41
minutes) ends:

.. code-block:: text

   SIGNOFF FAIL dir_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, electrical; open: levels, record

Every failure is a row of ``signoff/pending`` under which nothing fails any more (``nothing fails under the
pending row ...: remove the row``); the checks themselves pass. ``levels`` is open on the tracker's own run,
and ``record`` on the figures in ``runs/signoff.csv``. The figures:

.. list-table::
   :header-rows: 1

   * - item
     - release run
     - attempt 2
   * - setup, func at SS
     - +0.183 ns
     - +0.184 ns
   * - hold, func at FF
     - +0.008 ns
     - +0.005 ns
   * - slew at SS, worst pin
     - 0.391 ns, 12 pins over
     - 0.293 ns (``_08862_/Y``), none over
   * - port skew, core_clk at SS
     - 0.018 ns
     - 0.020 ns
   * - static IR drop, VDD / VSS
     - not run
     - 1.25% / 1.55% (limit 2%)
   * - power at TT (workload)
     - not run
     - 110.7 mW
   * - rtl, structure, crossings, equiv, gatesim, parasitics
     - stopped on the tied-output names
     - pass
   * - DRC, LVS
     - clean
     - clean

Flat timing of this top with the release run's partitions (``scripts/flat_timing.tcl``, func at SS) gives
setup -6.8 ps and hold +4.6 ps, against -14.6 ps in the release run.

What the top's slew check does not see
--------------------------------------

The failing flat path, read with slews (``report_checks -fields {slew cap}`` on the release run's netlists
and sign-off SPEFs):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   67.9   14.0   26.2  760.4 v place4924/Y (BUFx6f_ASAP7_75t_L)
                 1111.4  368.4 1128.8 v u_bank0/hold1846/A (HB4xp67_ASAP7_75t_R)
        1    2.3  108.5  469.9 1598.7 v u_bank0/hold1846/Y (HB4xp67_ASAP7_75t_R)

``place4924`` drives 340 um of wire from the tracker's corner to u_bank0's north edge, and the edge arrives
at the bank's first cell at 1.11 ns. The top's sign-off times the partitions by their Liberty views, whose
input pins carry no slew limit, and the SDC set none on the design, so no check and no repair looked at a
partition input pin or an output port. With ``set_max_transition 320 [current_design]`` added to the flat
session, 829 pins are over 0.32 ns at SS in the release run (121 in u_bank0, 144 in u_bank1, 59 in u_bank2,
189 in u_bank3, 294 in u_tracker, and 13 ring output ports), nearly all the first cell behind a partition
input, and 797 in attempt 2. On the global routes of the trial, the same limit found partition input pins at
up to 1.28 ns (``u_bank0/fill_data[11]``).

Attempt 3: the limit on every pin
---------------------------------

The fixes, each for a cause read above:

- ``constraints/dir_top/ports.tcl`` sets ``set_max_transition 320 [current_design]``, the specification's
  limit, so that the flow's repairs at every stage and the top's sign-off take it at partition pins and ports.
- ``flow/scripts/floorplan_top.tcl`` puts the ring outputs in the top 12.8 um of the east edge. Anywhere on
  the edge, the pin placer put them beside u_bank3, 138 um from the last place where a buffer could stand.
- ``flow/scripts/grt_top.tcl`` buffers tied partition outputs at most 60 um apart instead of once halfway.
- ``flow/scripts/grt_top_repair.tcl`` repairs slew 35% below the limit in three rounds, since each round's
  buffers and legalization change the global routes; then splits each load still over 208 ps from its driver
  by buffers at most 60 um apart (``flow/scripts/split_slow_loads.tcl``); then moves each driver still over
  208 ps up its own family (``flow/scripts/upsize_drivers.tcl``).

A first trial from synthesis with only the limit and one round of the repair (global route only) left 11 cell pins
and 12 ring output ports over 0.32 ns on the global routes: the ports up to 0.60 ns (``ring_out_data[30]``, 138 um across
u_bank3 from a BUFx16f in the channel) and flop inputs behind tied outputs buffered once halfway (0.354 ns),
with setup +36 ps and hold +9 ps. That led to the ring pins, the tied buffer spacing and the three rounds.
A trial of the upsizing step alone on f723e04's global route upsized 66 drivers and left none over 208 ps at
the drivers, but it does not look at the far ends of wires; it was not routed.

With the limit in the SDC, the placement stage found 755 slew violations and inserted 2,224 buffers (313 and
1,966 in the release run). On the global routes of the first build with these fixes, before the split was
added, the three rounds found 372, 104 and 56 violations, and 12 pins stayed over 0.32 ns: ring output ports
up to 0.529 ns (``ring_out_data[16]``, 136 um across u_bank3 from a BUFx16f in the channel) and four loads at
the far end of 117 to 135 um wires along the north margin. The split step, tried on that database, buffered 36
loads with 70 buffers and left no pin over 0.32 ns and 4 over 0.208 ns, with setup +16.0 ps and hold +10.0 ps
on the global routes.

That first build was routed in detail as it stood (no split step), and read flat with the flow's own SPEF of the
top and the release run's sign-off SPEFs of the partitions (``scripts/flat_timing.tcl``, func at SS): 8 pins
over 0.32 ns, against 829 in the release run, the worst ``ring_out_data[28]`` at 0.371 ns, all of them loads
that the split step now buffers. This database had no sign-off run.

The final build
---------------

The top was built again from its tree stage with the split step (commit ``04feaa7`` with the estimate taken
back to placement ahead of the split, which otherwise stopped the stage with ``EST-0104 inconsistent
parasitics state``). The three rounds found 355, 86 and 51 violations, where the same database and scripts had
given 372, 104 and 56 in the two builds before: the global-route stage did not repeat exactly at 8 threads.
The split step buffered 30 loads with 62 buffers, no driver needed upsizing, the hold and setup repair after
the split found nothing, and no pin was over 0.32 ns on the global routes.

Flat timing and the partition clocks
------------------------------------

In flat timing of the first build, setup missed by 13.6 ps at SS in func mode from ``scan_in[3]`` into
u_bank0's scan input, a path that had 226 ps to spare in the release run:

.. code-block:: text

   588.0 1305.8 v input external delay
  29.6 1336.6 v hold9928/Y (BUFx2_ASAP7_75t_R)
   ...                                         (eight hold buffers of the top, 238 ps in all)
 104.4 1717.4 v u_bank0/hold3278/Y (HB4xp67_ASAP7_75t_R)
        -13.6   slack (VIOLATED)

The budget counts from the register nearest the mean clock arrival, here a register of u_bank1 at 718 ps, and
u_bank0's registers were clocked 44 ps before the top's on the routed database, while the global-route
estimate, on which the branches were balanced and hold was repaired, had them 8 ps early at SS and 50 ps late
at FF, and hold at u_bank0's inputs was repaired against that estimate. The flow's SPEF read on the routed
database (``clock_top.tcl``'s report of the partition clocks):

.. code-block:: text

   routed: corner slow top registers 0.690 ns
   routed: corner slow u_bank0 pin 0.314 + inside 0.332 = 0.646 ns, -0.044 ns from the top registers
   routed: corner slow u_bank1 pin 0.363 + inside 0.332 = 0.695 ns, +0.005 ns from the top registers
   routed: corner fast top registers 0.397 ns
   routed: corner fast u_bank0 pin 0.222 + inside 0.188 = 0.410 ns, +0.013 ns from the top registers

u_bank0's branch is the longest (six BUFx12f repeaters from the clock pin at the middle of the north edge),
and its routed delay came out 52 ps below its global-route estimate at SS (28 ps in the release run). The
balance is set on that estimate, so the error lands between u_bank0 and the rest of the design.

Its whole sign-off run was stopped once its timing checks had read it, since setup missed at SS in func and
mbist:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 110 s
         fail setup/func/SS: -0.002477 ns (at least 0), scan_in[8] to u_bank0/scan_in[8]; 3 of 5202 endpoints
         miss, by 0.002555 ns in all

These are the scan paths into u_bank0 that carry the hold buffers described above. Every other check that had
run passed, the electrical check with the limit on every pin among them. ``make checks`` on this database
passed scan shift on all 92 chains, MBIST, the four-state reset and the SLVT share, and flat timing read
setup -6.0 ps and hold -0.6 ps at SS in func (``scan_in[39]`` into a scan input of u_tracker) with no pin over
the slew limit.

The top's Vt stage
------------------

The top has no ECO stage of its own (its incremental repair stopped with GRT-0703 earlier), so the Vt-swap
stage of the partitions (``flow/scripts/eco_vt.tcl``, ``make vt-dir_top``) now also runs on the top, from the
flow's routed database, with no wire moved: logic cells of paths under 25 ps of setup slack at SS take their
SLVT twins, then cells of paths under 12 ps of hold slack take a slower flavor where setup allows. Its own read
on the flow's SPEF:

.. code-block:: text

   ECO before: slow max wns -0.0030 ns
   ECO before: fast min wns 0.0085 ns
   ECO: round 0, 132 cells to SLVT, setup at SS 0.0405 ns
   ECO: round 0, 16 cells to a slower flavor, hold 0.0086 ns
   ECO after hold: slow max wns 0.0405 ns
   ECO after hold: fast min wns 0.0086 ns

``signoff/partitions.toml`` names the variant (``top_variant = "vt"``), which the flow's ``final-dir_top``,
the top's sign-off configuration and the hand-off read.

That layout passed every timing check of its sign-off run (the run was stopped during drc), and in
``make checks`` flat timing passed at SS in every mode (func setup +24.2 ps, hold +2.9 ps) but missed hold by
0.5 ps at FF in func, on one path:

.. code-block:: text

   0.0  373.6 v input external delay
  10.6  385.0 v input53/Y (BUFx2_ASAP7_75t_L)
  42.0  427.0 v u_tracker/hold5849/Y (HB4xp67_ASAP7_75t_R)
  16.6  443.7 v u_tracker/input457/Y (BUFx2_ASAP7_75t_L)
         -0.5   slack (VIOLATED)

The top's own sign-off read +13.7 ps at that tracker pin (``u_tracker/cxl_s2m_ndr_data[11]``), 14 ps more than
flat timing, which is the part of the tracker that its view does not show. The stage now keeps 20 ps of hold on
paths that end on a partition's pin (``VT_PARTITION_HOLD_MARGIN_dir_top`` in ``flow/eco.mk``), and slowed 26
cells instead of 16, with the same setup (+40.5 ps at SS in its own read).

Flat timing and the checks of the final top
-------------------------------------------

``make checks`` on the final top (Vt stage with the partition margin) and the release run's partitions, with
the sign-off runs' netlists and SPEFs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - ``SCAN SHIFT PASS`` for dir_bank (14 chains, longest 228), dir_tracker (27, 239) and dir_top (92, 239)
   * - MBIST on the scan-inserted netlists
     - ``MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles``
   * - four-state reset
     - ``RESET X PASS``
   * - SLVT share
     - ``VT SHARE PASS: SLVT 10.3% of 121851 cells over the block, limit 28.0%``
   * - flat timing, func
     - PASS at SS (setup +24.2 ps, hold +2.9 ps) and FF (setup +315.9 ps, hold +1.2 ps), no pin over the slew limit
   * - flat timing, mbist
     - PASS at SS (setup +24.2 ps, hold +6.0 ps) and FF (hold +3.6 ps), no pin over the slew limit
   * - flat timing, shift
     - PASS at SS (hold +21.3 ps) and FF (hold +4.6 ps), no pin over the slew limit

Flat timing thus closes across both levels in every mode at SS and FF. Its hold figures at FF are the
smallest margins of the design (1.2 ps in func).

The final top's sign-off run
----------------------------

``signoff run signoff/dir_top.toml -j 8 --record`` on the final top (24 minutes, drc 27 of them) ends:

.. code-block:: text

   SIGNOFF OPEN dir_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

The one open check is ``levels``, on the tracker's own run (its mutant bar). Its figures, also in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - item
     - final top
   * - setup, every mode at SS
     - +0.041 ns
   * - hold, every mode at FF
     - +0.009 ns (+0.025 ns at SS)
   * - slew at SS, with the limit on every pin
     - worst 0.310 ns (``wire7615/A``), none over 0.32 ns
   * - port skew, core_clk at SS
     - 0.014 ns, mean register arrival 0.691 ns
   * - static IR drop, VDD / VSS
     - 1.25% / 1.55% (limit 2%)
   * - power at TT (workload, partitions included)
     - 111.1 mW
   * - cells placed at the top, cell area
     - 12,896, 2,144 um2 (1,578 um2 in attempt 2)
   * - DRC, LVS, routing
     - clean (the deck ran on 188 of the die's 938 windows; 75,798 markers lie in the 17 rules that stock
       blocks break too)
   * - coverage, mutants
     - 99.71% of lines, 98.78% of branches; 26 of 30 mutants, 16 of 20 control mutants

The slew limit on every pin cost 566 um2 of buffers at the top (2,144 against 1,578 um2) and moved the top's
mean register arrival from 0.552 to 0.691 ns at SS.

Hand-off
--------

``make handoff`` on the final top and the release run's partitions wrote every view of the three levels and
read each back: ``HANDOFF TOP PASS`` at SS, TT and FF (the top's LEF and Liberty placed in a wrapper and
timed), ``HANDOFF GDS PASS: dir_top with 5 hardened blocks``, and ``HANDOFF TIMING PASS`` for every level in
func, mbist and shift (the top: setup +41.1 ps and hold +25.1 ps at SS in func, from its hand-off views). It
regenerated ``doc/pin_order.rst``, ``doc/scan_chains.inc`` (92 chains, 21,273 scan flops) and
``doc/mbist_run.inc`` (18 of 18 SRAMs in 2,870 core cycles) from the same netlists.
