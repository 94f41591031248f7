End-to-end run
==============

The end-to-end run is one ``make signoff`` on a fresh clone of commit 63d2a02 (the flow of release 1.0,
``53f4eb0``, with later commits that add records only) with an empty build folder. It started at 23:15:44 and
ended at 02:57:43, 3 h 42 min in all, under ``make -j3`` with each level's layout steps at its own thread count
(bank 4, tracker 7, top 8). It rebuilt every level from synthesis to GDS, ran each level's ECO and Vt stages as
``signoff/partitions.toml`` names them, wrote the partitions' views, built the top on them, made a whole
``signoff run`` of each level, ``make checks`` and ``make handoff``. It ran in one go, with no stage restarted,
and ended with exit status 2, because the top's sign-off run and flat timing failed on one pin (below). The
clone lies outside the project's parent folder, so ``lock`` reads N/A in its runs; ``signoff lock`` in the
project folder gives ``LOCK PASS``.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - stage
     - dir_bank
     - dir_tracker
   * - detailed route, markers by iteration
     - 5,494, 682, 444, 8, 0
     - 13,946, 2,181, 1,909, 108, 23, 26, 10, 10, 1, 1, 1, 0 (1 h 28 min on 7 threads)
   * - ECO stage
     - hold and setup repair, global route in full, detailed route
     - 15 cells to SLVT, no wire moved
   * - whole sign-off run
     - SIGNOFF PASS, 28 passed (ended 00:39)
     - SIGNOFF OPEN, 27 passed, open: mutants (ended 01:17)

The bank repeated the release run exactly: the same router markers in each iteration and the same sign-off
figures. The tracker repeated run 6 (``runs/dir_tracker_route.rst``), not the release run: the same first
router iteration (13,946 markers), the same 15 swaps of its ECO stage and the same sign-off figures, setup
+8.8 ps at SS and hold +5.5 ps at FF. The release run's tracker (13,827 markers, 20 swaps, +7.6 ps and +7.5
ps) is the one that differs, for a reason not found.

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=13677 die_area_um2=15474 core_area_um2=14941 cell_area_um2=2768.5 wire_length_um=1.4414e+05 power_mw=23.739 period_ns=1.176 setup_slack_ns=0.025418 hold_slack_ns=0.007287 timed_endpoints=21356 exceptions=5 excepted_endpoints=0

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN dir_tracker (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=34829 die_area_um2=10351 core_area_um2=9915.3 cell_area_um2=5734.3 wire_length_um=2.6548e+05 power_mw=12.922 period_ns=1.176 setup_slack_ns=0.008805 hold_slack_ns=0.005486 timed_endpoints=40462 exceptions=5 excepted_endpoints=0

Nothing is pending at the bank, so its release bars were run on the run's databases
(``signoff run signoff/dir_bank.toml --release -j 4 --out .../bank_release``, 00:45 to 01:01):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 734 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

The top was built on the run's partition databases (bank ``vt``, tracker ``eco``) from 01:07. Its
global-route stage repaired slew in three rounds (450, 375 and 113 violations at 35% below the limit) with
hold repair after each, and detailed routing on 8 threads ended with no marker after seven iterations (9,414,
1,567, 930, 29, 1, 1, 0) in 31 minutes. The Vt stage found no setup miss and slowed 7 cells for hold. The
whole sign-off run (02:10 to 02:36) ends:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 72 s
           fail slew/func/SS: 1 pins over; worst u_bank2/fill_data[59] 0.3376 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst u_bank2/fill_data[59] 0.3376 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_bank2/fill_data[59] 0.3376 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 73 s
   PASS  drc          3 of 3 items passed, 1538 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail dir_tracker: build/signoff/dir_tracker/report.json says OPEN
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.16199, recorded as 0.041084 (within 0.0235)
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=7281 die_area_um2=87430 core_area_um2=86930 cell_area_um2=2135.4 wire_length_um=4.305e+05 power_mw=111.01 period_ns=1.176 setup_slack_ns=0.16199 hold_slack_ns=0.008074 timed_endpoints=16373 exceptions=15 excepted_endpoints=480 max_delays_ns=16.176
   SIGNOFF FAIL dir_top (not signed off): 26 passed; failed: electrical, record; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The record failure is the top's setup figure, 121 ps better than the final top's in ``runs/signoff.csv``; it
says that this top is not the final top, and is not a miss. The slew miss is one net, ``net5954``, from
``place5955`` (BUFx3, L flavor, beside the tracker's pin ``bank2_fill_data[59]``) to u_bank2's pin
``fill_data[59]``, 33 x 109 um apart. Detailed routing took it 177 um, 126 um of it on M7 over u_bank2. The
global-route estimate and the extracted wire disagree:

.. list-table::
   :header-rows: 1

   * - read
     - wire capacitance
     - slew at ``u_bank2/fill_data[59]``, SS
   * - global route (``5_1_grt.odb``, the flow's layer RC)
     - 27.4 fF
     - 0.202 ns
   * - routed, extracted (sign-off's SPEF)
     - 41.6 fF
     - 0.338 ns

The global-route repair aims 35% below the limit (0.208 ns) and saw 0.202 ns, so it left the net alone. The
extracted capacitance is 52% above the estimate, which takes M7 at 0.147 fF/um, and the edge 67% slower.
The release run's worst nets had grown 24 to 39% from global to detailed routing (``runs/release.rst``), and
the margin was chosen from those. The final top at ``53f4eb0`` had no such net, because its global routes
came out differently: the top's global-route stage does not repeat exactly at 8 threads
(``runs/dir_top_slew.rst``), and this top is built on the tracker of run 6, not on the release run's.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - ``SCAN SHIFT PASS`` dir_bank 14 chains (longest 228), dir_tracker 27 (239), dir_top 92 (239)
   * - MBIST on the scan-inserted netlists
     - ``MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles``
   * - four-state reset
     - ``RESET X PASS``
   * - SLVT share
     - ``VT SHARE PASS: SLVT 10.2% of 121681 cells over the block, limit 28.0%``
   * - flat timing, SS
     - ``FLAT TIMING FAIL`` in func, mbist and shift, each on one pin: ``u_bank2/hold1819/A`` 338.7 ps, behind
       ``fill_data[59]``. Setup at least +26.1 ps (func, mbist), hold at least +4.6 ps (func)
   * - flat timing, FF
     - ``FLAT TIMING PASS`` in func, mbist and shift: hold at least +2.8 ps (func), no pin over the slew limit

``make handoff`` then wrote every view and read it back: ``HANDOFF SOURCES PASS``, ``HANDOFF TOP PASS`` at SS,
TT and FF, ``HANDOFF GDS PASS: dir_top with 5 hardened blocks`` and ``HANDOFF TIMING PASS`` at every level and
mode. The generated tables in ``doc/`` that it rewrote (pin orders, scan chains, memory test) were not
committed from this run, since its top is not the final one.

Against the final top
---------------------

The partitions' figures are those of the release run (bank) and of run 6 (tracker). The top's differ from the
final top's at ``53f4eb0`` (``runs/dir_top_slew.rst``), which the README gives:

.. list-table::
   :header-rows: 1

   * - figure
     - final top, ``53f4eb0``
     - end-to-end run
   * - setup at SS / hold at FF
     - +41.1 ps / +8.6 ps
     - +162.0 ps / +8.1 ps
   * - worst slew, SS
     - 0.310 ns
     - 0.338 ns (one pin over)
   * - port skew, ``core_clk``
     - 14 ps
     - 14.0 ps
   * - static IR drop, VDD / VSS
     - 1.25% / 1.55%
     - 1.25% / 1.55%
   * - power
     - 111.1 mW
     - 111.0 mW
   * - top cell area
     - 2,144 um2
     - 2,135 um2
   * - flat timing, least setup at SS / hold at FF
     - +24.2 ps / +1.2 ps
     - +26.1 ps / +2.8 ps
   * - SLVT share
     - 10.3% of 121,851 cells
     - 10.2% of 121,681 cells

The top's ECO stage on the run's top
------------------------------------

Commit 312dca8 runs the top's ECO stage (``flow/scripts/eco.tcl``) ahead of its Vt stage, as the partitions
already did. The stage reads the routed database with the flow's extracted SPEF, one corner a session, so its
slew repair sees each net as routed. On route 1 of the top the same stage had stopped with GRT-0703 in its
setup repair; here it found no setup or hold miss to repair, and the incremental router went through. The Vt
stage also gives its SLVT twin to each driver of an edge over 0.300 ns at SS (``ECO_VT_SLEW_NS``), and leaves
those drivers out of its hold swaps. Tried on the run's routed top without the ECO stage, that swap alone took
``u_bank2/fill_data[59]`` from 337.6 ps to 320.3 ps only, still over the limit, so the ECO stage carries the fix.

Both stages of 312dca8 were run on a copy of the run's build folder, with the partitions' databases and
sign-off reports linked from the run and nothing of them rebuilt, followed by the top's whole sign-off run
(``signoff run signoff/dir_top.toml -j 8 --record``), ``make checks`` and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO stage, 8 threads, 29 min
     - ``test_mode`` buffered at its pin (it reached an inverter bare); ``repair_design`` at the flow's 20% slew
       margin found 33 violations and inserted 30 buffers; no setup or hold repair; 31 nets and 325 nets with a
       pin cut by a gcell line rerouted; detailed route 3,440, 314, 252, 1, 0 markers in 25 min
   * - ECO stage's own read
     - setup +161.9 ps at SS, hold +8.0 ps at FF, no pin over the slew limit at either corner
   * - Vt stage
     - one driver to SLVT for slew (``place6651``, 304.9 to 291.3 ps), 7 cells slowed for hold
   * - whole sign-off run of the top
     - ``SIGNOFF OPEN``, 27 passed, open: levels

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        54 of 54 items passed, 81 s
   PASS  drc          3 of 3 items passed, 1672 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail dir_tracker: build/signoff/dir_tracker/report.json says OPEN
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_host_req_per_kcycle=1000 bench_m2s_latency_cycles=10 bench_mbist_cycles=2911 synth_cells=7281 die_area_um2=87430 core_area_um2=86930 cell_area_um2=2145 wire_length_um=4.3062e+05 power_mw=111.01 period_ns=1.176 setup_slack_ns=0.16187 hold_slack_ns=0.008039 timed_endpoints=16373 exceptions=15 excepted_endpoints=480 max_delays_ns=16.176
   SIGNOFF OPEN dir_top (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst slew is now 0.291 ns at SS (``u_merge.g_bank[1].u_queue.stage_data[25]``), the port skew 14.2 ps on
``core_clk``, the IR drop 1.25% (VDD) and 1.55% (VSS), power 111.0 mW and the top's cell area 2,145 um2.
The run wrote the top's figures to ``runs/signoff.csv``. The tracker's rows there are still the release run's,
which its sign-off run in the end-to-end run met within the record check's tolerance. The mean insertion at
the top's registers is 0.565 ns at SS, against 0.691 ns on the final top of ``53f4eb0``, although the tree
stage of both estimated 0.52 ns; the cause of that difference was not looked into.

``make checks`` on this top and the run's partitions:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - ``SCAN SHIFT PASS`` dir_bank 14 chains (longest 228), dir_tracker 27 (239), dir_top 92 (239)
   * - MBIST on the scan-inserted netlists
     - ``MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles``
   * - four-state reset
     - ``RESET X PASS``
   * - SLVT share
     - ``VT SHARE PASS: SLVT 10.2% of 121712 cells over the block, limit 28.0%``
   * - flat timing, SS
     - ``FLAT TIMING FAIL func slow``: setup +26.1 ps, hold -0.4 ps (one endpoint), no pin over the slew limit;
       ``PASS`` in mbist (hold +4.6 ps) and shift (hold +25.4 ps)
   * - flat timing, FF
     - ``FLAT TIMING PASS`` in func, mbist and shift: hold at least +2.9 ps (func), no pin over the slew limit

The slew miss is gone. The hold miss is new, on the path that was the worst in func at SS before the ECO
stage, at +4.6 ps:

.. code-block:: text

   Startpoint: scan_in[71] (input port clocked by core_clk)
   Endpoint: u_bank2/read_data[132]$_DFF_P_
     4.4  513.2 ^ u_tracker/g_queue[3].u_queue.g_storage[5].word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  513.2 v input external delay
     1.2  514.4 v scan_in[71] (in)
    41.6  556.0 v input266/Y (BUFx2_ASAP7_75t_R)
    48.5  604.5 v u_bank2/scan_in_7__buffer/Y (BUFx2_ASAP7_75t_R)
     0.6  587.4 ^ u_bank2/read_data[132]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -0.4   slack (VIOLATED)

The data delays are those of the run's top. The input budget counts from the register that the SDC's
reference (the register nearest the mean clock arrival, from the sign-off tool's SDC helper) picks in the flat
session: before the ECO stage that was ``u_merge.error_entries[1][16]`` at 517.5 ps, and after it a tracker
register at 513.2 ps, 4.3 ps earlier. u_bank2's clock came 0.6 ps later. The top's own sign-off reads the path
through u_bank2's view, and gives no hold slack below +8.0 ps at any corner. Nothing was run after this
finding: a fix would give the top's scan input paths into the partitions more hold in its Vt or ECO stage.

``make handoff`` then wrote every view from these databases and read it back: ``HANDOFF SOURCES PASS``, ``HANDOFF TOP PASS`` at SS, TT and FF, ``HANDOFF GDS PASS: dir_top with 5 hardened blocks`` and ``HANDOFF TIMING PASS`` at every level and mode (top func: setup 161.9 ps, hold 23.7 ps at SS). The generated tables of ``doc/`` (pin orders, scan chains, memory test as run) come from this hand-off; against those of the top of 53f4eb0 only the databases' checksums changed.

The picture at the head of the README (``runs/dir_top_final.png``) is drawn from this top's GDS
(``make picture-gds-dir_top``).
