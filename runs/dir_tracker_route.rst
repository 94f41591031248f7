dir_tracker clock tree and routing
==================================

.. image:: dir_tracker_final.png

The picture shows run 5 after the final stage, with filler cells over the whole core and the payload and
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
