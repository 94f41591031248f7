dir_tracker clock tree and routing
==================================

.. image:: dir_tracker_final.png

The picture shows run 6 after the final stage, with filler cells over the whole core and the payload and
eviction queue SRAMs hatched in the middle rows. ``dir_tracker_global_route.png`` shows run 4 at global route.

Placement run 3 (27 chains) went through the clock tree and global route first. The tree stage closed in the
flow's own view with 1,311 hold buffers, and global routing left no overflow, setup at -0.001 ns and the
register spread at 81 ps (SS). The 68 clock gates stand within 17 um of their registers, so the tree has no
long gated trunk as in the bank. The payload SRAM hangs on the clock input of ``u_payload_gate``, and the
eviction queue SRAM, whose write data has no gate of its own, on the leaf of ``drs_take[9]``.

The RTL then changed (``s2m_dropped`` is two bits wide), so run 4 starts again from synthesis in the same
outline. Its placement left one endpoint failing, and the tree stage and global route kept it:

.. code-block:: text

   final |  3 |  41 |  0 |  0 |  0 |  +0.0% |  -32.943 |  -20804.3 |  -32.9 |  1 | bank0_token_entry[2]

                 305.397  305.397   clock network delay (propagated)
      2   23.124  303.744  164.693  470.091 ^ token_entry_q[0][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      2    2.443   86.772   28.568  498.658 v _34510_/Y (INVx1_ASAP7_75t_SL)
                                   -32.943   slack (VIOLATED)

The register is the last flop of chain 0, and its QN drove ``scan_out[0]`` directly. The tracker's scan pins
stand together at the south-west corner, 76 um from this flop, so the scan wire loaded the functional output
and the clock-to-output rose to 165 ps. Scan flops are outside the repair's cell list, and the repair did not
split the load. ``flow/scripts/scan_out_buffers.tcl`` now puts a buffer beside every chain end that drives a
``scan_out`` pin, before global routing, and global route was run again from the same tree. Setup then closed
in the flow (+6.5 ps after repair) with 136 hold buffers and no overflow.

Run 4 was routed before the slew margin and the second repair on global routes (``grt_repair.tcl``) joined
``flow/common.mk``, so a rebuild from the committed flow will differ from it after the tree stage.

Detailed routing of run 4 did not finish. On 4 threads the first iteration took 30 minutes and the second
was half done after 15 more, when the run was stopped so that the bank's sign-off could finish in the time
left. The markers fell as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18039.
   [INFO DRT-0199]   Number of violations = 3698.
       Completing 50% with 3306 violations.

The bank's first iteration, by comparison, ended with 5,240 markers on 17,500 cells. The tracker holds 36,800
cells at 56% in a core of 9,900 um2, and global routing used 39% of its M2 to M5 resources against 23% in the
bank. No GDS, views or sign-off run exist for run 4, and the views in the tracker's results folder are older
than its routed stages. The next run should start from the committed flow at the tree stage and be given
about 90 minutes of detailed routing on 8 threads, or a lower placement density to ease the first iterations.


Run 5
-----

Run 5 starts from the same placement as run 4 with the committed flow after the tree stage (chain-end
buffers, the repair on global routes and the 20% slew margin). Global routing is offered less of M2 and M3
than the platform's flat 0.25 (``flow/scripts/grt_tracker.tcl``: 0.45 on M2, 0.35 on M3, 0.20 on M4 and 0.15
on M5), set just before global routing so that placement is unchanged. The tree stage added 1,060 hold
buffers (+0.024 ns at FF on placement parasitics), and global routing then left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              171141        103169           60.28%      (run 4: 133641, 55.39%)
   M3              292601        153501           52.46%      (run 4: 166519, 47.44%)
   M4              271972        128967           47.42%      (run 4: 101304, 37.64%)
   M5              288749         61199           21.19%      (run 4:  36502, 14.11%)

Detailed routing on 8 threads ended with no violation after 10 iterations in 114 minutes, with 258,649 um of
wire and 437,372 vias. The markers fell as 15,617, 2,479, 2,047, 87, 29, 25, 13, 13 and 0. The first
iteration took 13 minutes, against 28 minutes on 4 threads in run 4. The last markers stood in one spot near
(40 to 56, 28 to 40) um, where clock-gate trunks, cells and the rails meet.

The tree stage of run 5 ran with a version of ``cts_prepare.tcl`` that also split clock gates of more than
160 registers. No tracker gate has more than 92, so it reported ``0 clock gates over 160 registers split``
and changed nothing, but the file differs from the committed one by that step.

Timing of the final database on the flow's extracted SPEF (``make report-dir_tracker REPORT_STAGE=6_final``):

.. code-block:: text

   slow setup wns -0.027 ns, tns -0.086 ns
   slow hold wns 0.002 ns, tns 0.000 ns
   fast setup wns 0.105 ns, tns 0.000 ns
   fast hold wns -0.003 ns, tns -0.049 ns
   cells 80200, cell area 9550.2 um2, macro area 136.2 um2   (fillers included)

   push_q$_SDFF_PN0_/QN   g_line[3].u_gate.u_icg/ENA                               -27.30
   push_q$_SDFF_PN0_/QN   g_line[21].u_gate.u_icg/ENA                              -16.25
   g_queue[1].u_queue.count[0]$_SDFF_PN0_/QN   victim_match[23]$_DFF_P_/D          -14.43

The worst setup paths run from ``push_q`` through an 81-load buffer into the enables of the line gates, which
are clocked about 100 ps before the registers. The hold misses are scan shift paths between queue words.

Clock figures of the final stage (``make clock-dir_tracker CLOCK_STAGE=6_final``):

.. code-block:: text

   clock core_clk corner slow registers 6441 min 0.221 mean 0.258 max 0.292 spread 0.071
   clock core_clk corner fast registers 6441 min 0.124 mean 0.148 max 0.162 spread 0.038
   clock core_clk corner slow gates 68 min 0.125 mean 0.160 max 0.200 spread 0.075
   clock core_clk corner slow macros 2 min 0.202 mean 0.241 max 0.279 spread 0.076

The views for the top (``dir_tracker.lef`` and the slow, typical and fast Liberty files) were written from
this database, one corner a session.

Sign-off of run 5
-----------------

The whole sign-off run (``signoff run signoff/dir_tracker.toml -j 6 --record``, 18 minutes) ends with
``SIGNOFF FAIL dir_tracker (not signed off): 22 passed; failed: mutants, gatesim, structure, slack,
electrical``. It passes drc, lvs, routing, ir, power (12.9 mW), equiv, rtl, crossings, clocks, sdc, bench and
coverage. The failures are:

.. code-block:: text

   fail constant_output: 30 constant outputs not listed under [[allow]] ...: cxl_m2s_req_data[0] ... and 25 more
   fail unread_input: 22 unread inputs not listed under [[allow]] ...: cxl_s2m_drs_data[0] ... and 17 more
   fail slew/func/FF: 24 pins over; worst slot_next[6][1]$_DFFE_PP_/SE 0.3363 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[24], scan_in[25], scan_in[26]
   fail setup/func/SS: -0.027301 ns (at least 0), push_q$_SDFF_PN0_/QN to g_line[3].u_gate.u_icg/ENA; 12 of 12986 endpoints miss
   fail hold/func/FF: -0.002714 ns (at least 0), line_next[4][4]$_DFFE_PP_/QN to g_queue[1].u_queue.g_storage[1].word[80]$_DFF_P_/SI; 67 of 12986 endpoints miss
   fail gatesim: 0 of 20 items passed: dir_bank.sv:642: Assertion failed in dir_top_tb.dut.u_bank1
   fail mutants all: 56.667 % (at least 85), 17 of 30 caught
   fail mutants control: 55 % (at least 70), 11 of 20 caught

The constant outputs and unread inputs are the M2S and S2M header fields that the directory never drives or
reads (LD-ID, TC, spare, the upper Tag bits, SnpType, MetaField, MemOpcode bits 3 to 1, Poison and DevLoad)
and the status field of tracker responses. They were counted on the final database and are now listed under
``[[allow]]`` with their reasons.

The gate-level runs failed on a bank assertion at the first clock edge. From a random start the bench could
begin with ``core_rst_n`` already low, so the reset synchronizers, whose reset acts on a falling edge in
simulation, never cleared, and a bank left reset with random state. The bench now starts both resets high
and lowers them at 0.05 ns. ``signoff run signoff/dir_tracker.toml --only gatesim`` then passes 20 of 20,
and the bench at the top still passes its 14 items.

The slack, slew and port-buffer misses are left for an ECO on the routed database, and the mutant survivors
for new bench checks.

ECO stage
---------

``make eco-dir_tracker`` was run twice on run 5. With hold repair it added 1,274 cells (hold buffers for 67
endpoints that missed by 2.7 ps at most, with the per-corner margins of 3,333 endpoints), and without it 24
cells and 29 resized cells for the three scan inputs, the slew and the setup misses. Its own reads after the
repair were clean apart from hold (setup +0.025 ns at SS, no slew miss). Both incremental routes stopped on
pins without an access point, each time on a scan pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin ndr_retire\[19\]$_SDFF_PN0_/SE does not have access point
   ECO: DRT-1231 on 1 nets, their wires destroyed, routing again
   [ERROR DRT-1231] Pin g_queue\[1\].u_queue.g_storage\[2\].word\[60\]$_DFF_P_/SI does not have access point

The ECO destroys the wires of the named nets and routes once more, and the second attempt met another such
pin after two iterations (25 minutes on 8 threads). The tracker's sign-off therefore reads the flow's own
final stage (``variant = "base"``), its views come from there, and its misses stay in ``signoff/pending``.


Run 6
-----

Run 6 starts again from synthesis in the same outline. In the RTL, ``evict_held`` now reads four copies of
``push_q``, each serving eight entries, because in run 5 ``push_q`` drove 81 loads through one buffer into the
line gates' enables. ``push_q`` and its copies are kept registers. Without the keep on ``push_q`` itself,
synthesis merged it into one of the copies. In the synthesized netlist each copy reaches 16 loads. The flow
now repairs setup to 15 ps and hold to 10 ps above zero, and the scan data ports are given 0.75 of the period
outside the partition.

Two steps of the tracker's global-route stage changed as well. The repairs of that stage aim 30% below the
slew limit (``flow/scripts/grt_tracker.tcl``), because the scan-enable pins that failed in run 5 came out of
detailed routing about 24% over their global-route slew. After the repair on global routes, every input port
that still meets logic directly gets a buffer at its pin (``flow/scripts/grt_finish_tracker.tcl``). A first
version put that buffer ahead of global routing and kept it from the repairs, and hold repair then stopped on
it (``RSZ-3009`` at ``scan_in[18]``). With the step after the repair, hold buffers already stood at every
scan input, and the step found no bare port.

The tree stage added 2,682 hold buffers and left hold misses of up to 33 ps on paths from the scan inputs
(RSZ-0064). The repair on global routes added 158 more, and global routing left no overflow
(``make report-dir_tracker REPORT_STAGE=...``):

.. code-block:: text

   4_1_cts  slow setup wns 0.015 ns, tns 0.000 ns
   4_1_cts  slow hold wns -0.033 ns, tns -0.256 ns
   4_1_cts  fast hold wns -0.021 ns, tns -0.134 ns
   5_1_grt  slow setup wns 0.004 ns, tns 0.000 ns
   5_1_grt  slow hold wns 0.016 ns, tns 0.000 ns
   5_1_grt  fast hold wns 0.010 ns, tns 0.000 ns
   5_1_grt  cells 39831, cell area 5734.3 um2, macro area 136.2 um2, utilization 59.2%

   Layer         Resource        Demand        Usage (%)
   M2              171009        110534           64.64%
   M3              292601        169315           57.87%
   M4              271972        125640           46.20%
   M5              288749         57801           20.02%

On global routes the worst line-gate enable had 25 ps of slack, and its path no longer started at ``push_q``.
The worst setup paths were the bank fill outputs at +3.6 ps.

Detailed routing on 7 threads was first stopped by the kernel after 42 minutes, out of memory while an ECO
experiment on a copy of run 5 and other levels' routes ran on the same machine. It was started again from the
same global routes and ended with no violation after 12 iterations in 120 minutes, with 265,476 um of wire and
449,186 vias. The markers fell as
13,946, 2,181, 1,909, 108, 23, 26, 10, 10, 1, 1, 1 and 0.

Timing of the final database on the flow's extracted SPEF (``make report-dir_tracker REPORT_STAGE=6_final``):

.. code-block:: text

   slow setup wns -0.011 ns, tns -0.019 ns
   slow hold wns 0.017 ns, tns 0.000 ns
   fast setup wns 0.069 ns, tns 0.000 ns
   fast hold wns 0.005 ns, tns 0.000 ns

   entry_state[18][2]$_SDFFCE_PN0P_/QN   g_line[4].u_gate.u_icg/ENA   -10.88
   entry_state[18][2]$_SDFFCE_PN0P_/QN   g_line[3].u_gate.u_icg/ENA    -8.03

     10   16.006  202.769  147.981  430.131 ^ entry_state[18][2]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      3   10.960  151.232  120.597  550.729 v _35113_/Y (NAND2x1_ASAP7_75t_R)
      ...
      9   11.870  126.402   56.216  973.181 ^ _35724_/Y (NOR2x1_ASAP7_75t_SL)
      6   13.976  223.750  124.571 1129.349 ^ _36761_/Y (AND3x1_ASAP7_75t_R)
      1    5.069   83.843  101.474 1230.823 ^ _37142_/Y (AO21x1_ASAP7_75t_R)
                           158.768 1334.768   clock network delay (propagated)

The two failing paths run from an entry's state through the 32-entry reduction of ``victim_pending`` into
``invalidate_slot`` and the enables of two line gates. The gates are clocked 123 ps before the launching
register (159 against 282 ps), and the path lost 36 ps between global and detailed routing. Splitting
``push_q`` removed its 81-load buffer from these paths, but the reduction itself still meets gates that are
clocked that early. An enable computed one cycle ahead, or a later clock for the line gates, was not tried.

Clock figures of the final stage (``make clock-dir_tracker CLOCK_STAGE=6_final``):

.. code-block:: text

   clock core_clk corner slow registers 6445 min 0.233 mean 0.254 max 0.282 spread 0.049
   clock core_clk corner fast registers 6445 min 0.130 mean 0.146 max 0.175 spread 0.045
   clock core_clk corner slow gates 68 min 0.135 mean 0.154 max 0.192 spread 0.058
   clock core_clk corner slow macros 2 min 0.203 mean 0.242 max 0.281 spread 0.078

The views for the top were written from this database (``make abstract-dir_tracker``), one corner a session.

Sign-off of run 6
-----------------

The whole sign-off run (``signoff run signoff/dir_tracker.toml -j 7 --record``, 15 minutes) ends with
``SIGNOFF FAIL dir_tracker (not signed off): 25 passed; failed: slack, electrical; open: mutants``. Hold,
slew and the port buffers now pass, and their rows in ``signoff/pending`` were removed. The only misses are
the two setup paths above, in the func and mbist modes, now listed in ``signoff/pending`` with the figures of
run 6. A run of ``--only lock,slack,electrical`` on the updated list then reads electrical as passed and slack
as open:

.. code-block:: text

   fail setup/func/SS: -0.010877 ns (at least 0), entry_state[18][2]$_SDFFCE_PN0P_/QN to g_line[4].u_gate.u_icg/ENA; 2 of 12994 endpoints miss, by 0.0189 ns in all
   fail setup/mbist/SS: -0.010877 ns (at least 0), entry_state[18][2]$_SDFFCE_PN0P_/QN to g_line[4].u_gate.u_icg/ENA; 2 of 13063 endpoints miss, by 0.0189 ns in all

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 5
     - run 6
   * - setup at SS
     - -0.027 ns, 12 endpoints
     - -0.011 ns, 2 endpoints
   * - TNS at SS
     - -0.086 ns
     - -0.019 ns
   * - hold at FF
     - -0.0027 ns, 67 endpoints
     - +0.0055 ns
   * - slew at FF
     - 24 pins over, up to 0.336 ns
     - none over
   * - bare input ports
     - 3
     - 0
   * - cell area
     - 5,435 um2
     - 5,734 um2
   * - wire
     - 258,649 um, 437,372 vias
     - 265,476 um, 449,186 vias
   * - detailed routing
     - 10 iterations, 114 minutes on 8 threads
     - 12 iterations, 120 minutes on 7 threads
   * - checks passed
     - 22
     - 25

ECO stage on run 6
------------------

``make eco-dir_tracker NUM_CORES=7`` read run 6 with setup at -10.9 ps on two endpoints, hold at +17.6 ps
(SS) and +5.5 ps (FF), no slew miss and no bare input port. Its setup repair stopped at the first move with a
segmentation fault in the global router's database callback (``grt::GlobalRouter::addDirtyNet``, reached from
``dbInst::swapMaster`` in a Vt swap), although the global router had not been started in that session. The
same step with the incremental global router stopped with
``RSZ-0074 Failed to build tree from global routes for pin 'fill_data_q\[3\]\[25\]$_DFF_P_/QN'``.

Vt swaps on run 6
-----------------

Both misses lie on paths whose logic is mostly LVT and RVT, so the tracker's ECO stage now swaps the logic
cells of every setup path under 25 ps at SS to their SLVT twins in place (``ECO_SCRIPT_dir_tracker =
eco_vt.tcl`` in ``flow/eco.mk``). Every ASAP7 flavor of a cell has the same footprint and pins, so no wire
moves and the stage ends with the flow's final report and GDS. Registers, clock gates and the clock tree keep
their cells.

A first version of the swap changed 96 cells and read setup at SS from -10.9 ps to +10.4 ps, and +6.9 ps
after the flow extracted the result again, with hold at FF at +5.3 ps. Its whole sign-off run passed slack in
every mode and corner; only the pending row of the setup miss, which nothing failed any more, and the mutants
were left. That version walked every pin of a path, and a path lists its pins from the endpoint back to the
launching clock, so clock tree delay buffers could be swapped too. The script now starts each path after the
last register output or port, and the tracker's ECO stage was run again with it.

The committed script changed 15 cells in one round (``make eco-dir_tracker NUM_CORES=3``) and again read
setup at SS at +10.4 ps, hold at FF at +5.5 ps:

.. code-block:: text

   ECO: round 0, 15 cells to SLVT, setup at SS 0.0104 ns
   ECO after: slow max wns 0.0104 ns
   ECO after: fast min wns 0.0055 ns

Its views, clock report and whole sign-off run (``make abstract-dir_tracker``, ``make clock-dir_tracker
CLOCK_STAGE=6_final CLOCK_VARIANT=eco``, ``signoff run signoff/dir_tracker.toml -j 5 --record``, with
``tracker_variant = "eco"`` in ``signoff/partitions.toml``) leave only the mutants open:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 588 s
   OPEN  mutants      1 of 2 items passed, 1220 s
   SIGNOFF OPEN dir_tracker (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - verdict
   * - run 5
     - -0.027 ns
     - -0.003 ns
     - FAIL
   * - run 6
     - -0.011 ns
     - +0.005 ns
     - FAIL (slack)
   * - run 6 with the Vt-swap ECO
     - +0.009 ns
     - +0.005 ns
     - OPEN (mutants)

The run also gives 39,831 placed cells in 5,734 um2, 12.9 mW, 0.66% of IR drop, 254 ps of mean clock latency
with 49 ps of register spread, and 29 ps of port skew at SS.

The incremental global router had stopped the setup repair on a copy of the run 5 database too, with
GRT-0703, once the scan ports carried their new budgets. Without it (``ECO_GLOBAL_ROUTE = full`` in
``flow/eco.mk``, a full global route after the repair) the same repair went through on that copy and met
setup at +25 ps. Hold was not repaired in that experiment and read -20 ps at SS afterwards, so the tracker's
ECO now repairs hold as the other levels' do.

Pin access in the ECO route
---------------------------

The ECO routes of run 5 stopped on three pins without an access point (DRT-1231). All three are scan flop
pins whose M2 bar reaches a few nm across a gcell line, and none of the three was touched by the ECO:

.. list-table::
   :header-rows: 1

   * - pin
     - M2 bar (x, nm)
     - gcell line
     - across
     - stopped in iteration
   * - ``ndr_retire[19]$_SDFF_PN0_/SE``
     - 35,905 to 36,923
     - 35,910
     - 5 nm
     - 0
   * - ``g_queue[1].u_queue.g_storage[2].word[60]$_DFF_P_/SI``
     - 8,999 to 9,122
     - 9,120
     - 2 nm
     - 2
   * - ``g_queue[1].u_queue.g_storage[5].word[35]$_DFF_P_/SE``
     - 5,125 to 6,143
     - 5,130
     - 5 nm
     - 2

The gcells are 570 nm wide, and the three lines fit the edges of routing boxes of seven gcells, unshifted in
iteration 0 and shifted by five gcells in iteration 2. No M3 track (9 nm plus a multiple of 36 nm) falls
in any of the slivers, and the pins' own access points lie on the far side of the line (``SE`` at 1,215 nm
into the cell). The box on the near side therefore holds the pin but no access point of it. In the database
each of the three pins has its preferred access point, and in a probe of the ECO's placement (port and slew
buffers only) none of the cells beside them was new or resized.
A repeat of the ECO on the copy with a full global route and a fresh ``pin_access`` found an access point on
every standard-cell pin and still stopped on ``ndr_retire[19]$_SDFF_PN0_/SE`` at 30% of iteration 0. The
pins named so far were on nets that already had wires and were ripped up near new markers, and a net whose
wires the ECO destroyed routed past the same pin in the next attempt.

``flow/scripts/eco.tcl`` therefore destroys, before routing, the wires of every net that has a pin shape on
the lowest routing layer cut by a gcell line with no track of the layer above between the line and the end of
the shape. On the run 5 database these are 982 nets, among them the three above. This step has not yet been
through a complete ECO route, since neither ECO run on run 6 reached routing.
