Release run
===========

The release run is one ``make signoff`` on a fresh clone of commit 102fc78 with an empty build folder, started
at 11:22 and run under ``make -j3`` with each level's layout steps at its own thread count (bank 4, tracker 7,
top 8). It rebuilt every level from synthesis to GDS, ran each partition's ECO and Vt stages as
``signoff/partitions.toml`` names them, wrote the partitions' views, built the top on them and made a whole
``signoff run`` of each level. The clone lies outside the project's parent folder, so ``lock`` reads N/A in
its runs. ``signoff lock`` in the project folder gives ``LOCK PASS`` (0 of 3 locked files missing or changed).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - stage
     - dir_bank
     - dir_tracker
   * - detailed route, markers by iteration
     - 5,494, 682, 444, 8, 0 (44 min on 4 threads)
     - 13,827, 2,201, 1,741, 143, 42, 22, 19, 2, 1, 1, 1, 1, 1, 0 (2 h 39 min on 7 threads)
   * - ECO stage
     - hold and setup repair, global route in full, detailed route 3,447, 426, 339, 5, 4, 4, 0
     - 20 cells to SLVT, no wire moved (setup -4.6 ps to +8.0 ps in the stage's own read)
   * - Vt stage
     - as in route 5
     - none
   * - clock report at SS, registers (min, mean, max)
     - 0.289, 0.332, 0.378 ns
     - 0.233, 0.254, 0.282 ns
   * - whole sign-off run
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 27 passed, open: mutants

The bank repeated route 5 with its ECO and Vt stages: the same router markers in each iteration and the same
figures in sign-off (setup +25.418 ps at SS, hold +7.287 ps at FF, port skew 40.7 ps, IR drop 0.236%, 23.739
mW). The tracker did not repeat run 6 exactly. Its first router iteration left 13,827 markers against 13,946
in run 6, whose detailed route had been restarted from the global routes after the kernel stopped it, and its
ECO stage swapped 20 cells against 15. Its sign-off figures are setup +7.6 ps at SS and hold +7.5 ps at FF,
against +8.8 ps and +5.5 ps in run 6.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=13677 die_area_um2=15474 core_area_um2=14941 cell_area_um2=2768.5 wire_length_um=1.4414e+05 power_mw=23.739 period_ns=1.176 setup_slack_ns=0.025418 hold_slack_ns=0.007287 timed_endpoints=21356 exceptions=5 excepted_endpoints=0

   OPEN  mutants      1 of 2 items passed, 836 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN dir_tracker (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=34829 die_area_um2=10351 core_area_um2=9915.3 cell_area_um2=5734.3 wire_length_um=2.6549e+05 power_mw=12.921 period_ns=1.176 setup_slack_ns=0.007575 hold_slack_ns=0.007459 timed_endpoints=40462 exceptions=5 excepted_endpoints=0

Nothing is pending at the bank, so its release bars were run on the same databases
(``signoff run signoff/dir_bank.toml --release -j 4 --out build/signoff_release/dir_bank``, 16 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 978 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The tracker's release bars were not run, because its mutant row is pending.

Top
---

The top was built on the partitions' final databases (bank ``vt``, tracker ``eco``). Global routing left no
overflow, and its last repair found no setup violation and inserted 53 hold buffers (hold +10.0 ps at the
margin). Detailed routing on 8 threads ended with no marker after five iterations (7,447, 1,185, 655, 32 and
0) in 43 minutes. The whole sign-off run ends:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 275 s
           fail SS: 11 of 11285 loaded nets have no or partial parasitics (unrouted or open?): tied6719, tied6720, tied6721, tied6722, tied6723 and 6 more
   ERROR gatesim      11 of 12 items passed, 346 s
           error final/build: yosys exited with 1: .../dir_top/layout/final.v:33936: ERROR: Failed to detect width for identifier \tied6719!
   OPEN  electrical   16 of 19 items passed, 371 s
           fail slew/func/SS: 12 pins over; worst place4870/Y 0.3909 ns (at most 0.32), place4971/Y 0.3843 ns (at most 0.32)
   FAIL  slack        54 of 55 items passed, 372 s
           fail pending/hold/*/FF: nothing fails under the pending row dir_top:slack:hold/*/FF: remove the row
   FAIL  drc          3 of 6 items passed, 2140 s
           fail pending/rule/M6.W.2: nothing fails under the pending row dir_top:drc:rule/M6.W.2: remove the row
   FAIL  levels       1 of 3 items passed, 0 s
           fail dir_tracker: build/signoff/dir_tracker/report.json says OPEN
   SIGNOFF FAIL dir_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics, slack, levels, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Route 1's hold, grid DRC and levels misses are gone. Setup is +183 ps at SS and hold +7.6 ps at FF in every
mode, the port skew is 17.7 ps on ``core_clk`` and 4.8 ps on ``ring_clk``, routing and the deck are clean (no
marker outside the 13 rules that stock blocks break), the bank's level passes, the die is 87,430 um2, and
bench, coverage (99.71% of lines, 98.78% of branches) and mutants pass. The drc, slack and levels failures are
pending rows of route 1 under which nothing fails any more, and they were taken out of ``signoff/pending``.

The failures of rtl, structure, crossings, equiv, gatesim, power, ir and parasitics have one cause. The step
before global routing (``flow/scripts/grt_top.tcl``) buffers the 15 tied partition outputs with
``insert_buffer -buffer_name tied -net_name tied``, and the resizer numbers buffers and nets from one counter.
The nets became ``tied6715`` to ``tied6729`` and the buffers ``tied6719`` to ``tied6733``, so 11 buffers carry
the names of other buffers' nets. Yosys and Icarus reject the second declaration, and the SPEF reader takes the
nets' nodes (``tied6719:89``) for pins of the buffer of that name. Route 3 had the same step but no sign-off
run. The buffers and nets now take the prefixes ``tied_buffer`` and ``tied_net``.

The 12 slew misses are the outputs of long nets over the partitions, 130 to 525 um, driven by BUFx2 and INVx6
(``req_data`` to two or four banks, ``fill_data`` from the tracker into u_bank0 and u_bank3, ``core_rst_n``
into u_bank3). The global-route repair had met them with 20% margin, and detailed routing added 24 to 39%:

.. list-table::
   :header-rows: 1

   * - pin
     - net length (bounding box)
     - global route, SS
     - routed, SS
   * - ``place4870/Y`` (BUFx2)
     - 220 um
     - 0.281 ns
     - 0.391 ns
   * - ``place4915/Y`` (BUFx2)
     - 136 x 122 um
     - 0.284 ns
     - 0.380 ns
   * - ``_08884_/Y`` (INVx6)
     - 525 um
     - 0.290 ns
     - 0.360 ns

The global-route figures come from a copy of the release run's top, routed globally again from its tree stage
with the renamed tied buffers and a report added (``report_slews``). The last global-route hook
(``flow/scripts/grt_top_repair.tcl``) now repairs slew once more 35% below the limit, with setup and hold
after it.

Project checks
--------------

``make checks`` stopped at the scan shift of the top, which Icarus could not compile for the same names. The
partitions' chains shifted (``SCAN SHIFT PASS dir_bank: 14 chains, longest 228``, ``dir_tracker: 27 chains,
longest 239``). The other checks were then run on the same netlists with ``make -k``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - bank and tracker pass, top not compiled
   * - MBIST on the scan-inserted netlists
     - not compiled (``MBIST NETLIST FAIL``)
   * - four-state reset
     - ``RESET X PASS``
   * - SLVT share
     - ``VT SHARE PASS: SLVT 10.5% of 118919 cells over the block, limit 28.0%``
   * - flat timing
     - ``FLAT TIMING FAIL`` in func and mbist at SS (setup -14.6 ps, 5 endpoints, -56.9 ps in all; hold +6.9 ps), ``PASS`` in shift at SS and in every mode at FF (hold at least +4.6 ps)

The top's SPEF leaves 11 nets without parasitics in flat timing (the tied-output nets above, read as pins of
the buffers of the same names), so those nets were timed without wire load. None of them is on a failing path.
The failing paths all run from ``u_tracker/fill_data_q[3]`` into u_bank0's fill queue:

.. code-block:: text

   28.1  760.4 v place4924/Y (BUFx6f_ASAP7_75t_L)
  838.3 1598.7 v u_bank0/hold1846/Y (HB4xp67_ASAP7_75t_R)
   47.7 1646.4 v u_bank0/input83/Y (BUFx2_ASAP7_75t_L)
         -14.6   slack (VIOLATED)

The top's wire from ``place4924`` to ``u_bank0/fill_data[65]`` is one of the long nets over the partitions, and
the slow edge that it delivers reaches a hold buffer of the bank, whose delay grows with its input slew. The
bank's own run times that pin with the budget's ideal input edge. The slew repair above shortens these edges,
and the path is to be read again on the next top.

Trial of the fixes
------------------

On a copy of the release run's top, global routing was run again from its tree stage with both fixes (names
apart and the slew repair 35% below the limit, 8 threads). The stage finished with no overflow. The repair
found 287 slew violations at its margin, resized 142 cells and inserted 159 buffers on 177 nets, and the hold
repair after it added 7 buffers. The written netlist names no net and buffer alike. The pins of the table
above read, at SS on the global routes:

.. list-table::
   :header-rows: 1

   * - pin
     - release run, global route
     - with the slew repair, global route
   * - ``place4870/Y``
     - 0.281 ns
     - 0.239 ns
   * - ``place4915/Y``
     - 0.284 ns
     - 0.193 ns
   * - ``place4734/Y``
     - 0.279 ns
     - 0.255 ns
   * - ``_08884_/Y``
     - 0.290 ns
     - 0.224 ns

Two pins stay above the repair's own target of 0.208 ns, and with the 24 to 39% that detailed routing added in
the release run, ``place4870/Y`` and ``place4734/Y`` may still end above 0.32 ns. The trial was not routed in
detail and has no sign-off run, so every row of the top in ``signoff/pending`` stays until the next top run.

Duration
--------

The release run started at 11:22 and its ``make signoff`` ended at 16:29 with exit status 1, 5 h 07 min in
all. The bank's layout with its ECO, Vt and view stages took 1 h 56 min and its sign-off run 16 min, the
tracker's layout 3 h 18 min and its sign-off run 14 min, the top's layout 1 h 05 min and its sign-off run 35
min, and the checks and hand-off views up to their stop 9 min.
