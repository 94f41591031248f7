dir_tracker clock tree and routing
==================================

.. image:: dir_tracker_global_route.png

The picture shows run 4 after global route, cells and M5 straps, with the payload and eviction queue SRAMs
hatched in the middle rows.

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

