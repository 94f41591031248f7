Layout of the credit, window and scan_en repairs
================================================

Four changes reached a laid-out design at ``3cdcd21``, so every level was laid out again and given a whole
sign-off run.

- The response merge and the tracker's M2S counter judged a credit pulse one edge late, against the count
  after the grant of that edge. A surplus pulse sampled one or two edges before the peer sampled a response or
  M2S request was counted, and 17 were then sent against 16 buffers. Each counter now keeps, beside its credit
  input register, whether the count that the peer saw at the sampling edge was full.
- The entries' tags hold no window bits, so after a write of ``WINDOW_BASE`` the old window's entries answered
  the new window's lines. A write that changes the base now clears the directory as after a memory test
  (``dir_regs``, ``dir_bist_seq``, and a new ``clear_start`` input of ``dir_bank``).
- Shift mode held ``scan_en`` at 1 by case analysis at every level, so no mode timed its tree. It now keeps its
  port budget in shift mode. At the top it also takes a minimum delay against ``ring_clk`` in shift mode, so
  the ring flops' scan enables keep a hold check.
- The top's static crossing entry named six buses; it now names the 46 tied pins, and
  ``u_tracker/rsp_data[0]``, which a tracker response drives to 1, has case analysis 1.

The testbench's new cases fail at ``9794f03`` and pass from ``3cdcd21`` on. In ``+test=backpressure`` the
surplus pulse is swept from four edges before the transfer to two after on both ports:

.. code-block:: text

   BENCH FAIL at core cycle 1812: credit pulse -2 edges from the response's valid: 16 further transfers with no credit returned, expected 15
   BENCH FAIL at core cycle 2046: credit pulse -1 edges from the response's valid: 16 further transfers with no credit returned, expected 15
   BENCH FAIL at core cycle 3772: credit pulse -2 edges from the MemRd's valid: 16 further transfers with no credit returned, expected 15

In ``+test=errors`` a RdOwn of a line of the new window that an entry of the old one matches:

.. code-block:: text

   BENCH FAIL at core cycle 1412: RdOwn of line 005180002535 by cluster 7 (host tag 0012): status 0 snoop 00000008, expected status 1 snoop ffffff7f
   BENCH FAIL at core cycle 1413: line 005180002535 in the new window: 0 MemRd, expected one

The run
-------

The layout was made in stages on one build folder, not by one ``make signoff``. ``make -j2 final-dir_top`` of
``3cdcd21`` built both partitions to their judged variants, their views and clock reports. Three things then
changed, each in a commit of its own:

- The bank's first sign-off run failed its slew check by 0.3 ps (``_12014_/B`` at 320.3 ps at SS, limit 320,
  driven by an OA222x2 of the R flavor). ``c9de658`` gives the bank's Vt stage the top's slew swaps
  (``VT_SLEW_NS_dir_bank = 0.300``): three drivers went to SLVT, that pin to 252.8 ps, and two pins stay at 302
  and 303 ps behind a BUFx5 that is already SLVT. The bank's Vt stage, views and clock report were made again
  before the top started.
- The top's first layout read -2.07 ns at ``u_bank0/scan_en`` in its tree stage and began to buffer the tree:
  the ring chain's maximum budget on ``scan_en`` against ``ring_clk`` met the crossing's maximum delay of one
  core period into ``core_clk``. ``de56c8e`` kept only a minimum delay, and the top started again.
- The top's second layout stopped in its global-route repair with ORD-2018 inside OpenSTA's reference-pin input
  delays. The repair hook reads the SDC again, and a second input delay with a reference pin on one port kept
  the first read's pin, which the repair then changed. ``6ee8a49`` moves the ``ring_clk`` minimum delay to
  ``constraints/dir_top/shift.sdc``, which sign-off reads once, and the top started again from synthesis.

The layout judged below is therefore that of ``52db07b``: the RTL and partition constraints of ``3cdcd21``,
the bank's Vt stage of ``c9de658``, the top's constraints of ``6ee8a49`` and the top's ECO stage of
``52db07b`` (section Hold at the partition pins). Each level's first whole run failed only its record check,
whose figures had moved with the layout (the top's also its crossing check, below), and each level was run
again after ``runs/signoff.csv`` took the new figures.

The top's crossing check found eight crossings with no entry, from ``u_ring_node.held_address``. The ring
node and the register crossing each hold the request address, loaded from the same word on the same take, and
synthesis merged the two registers and kept the node's name this time. The qualified entry now names it.

Closing lines of the last whole run of each level:

.. code-block:: text

   SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   OPEN  mutants      1 of 2 items passed, 686 s
   SIGNOFF OPEN dir_tracker (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF OPEN dir_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Figures of those runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold, least
     - port skew
     - cell area
     - IR drop
     - mutants, all / control
   * - dir_bank
     - +23.5 ps
     - +5.3 ps (FF)
     - 44.5 ps
     - 2,710 um2
     - 0.26%
     - 86.7% / 85.0%
   * - dir_tracker
     - +4.8 ps
     - +7.6 ps (FF)
     - 39.4 ps
     - 5,702 um2
     - 0.66%
     - 83.3% / 80.0%
   * - dir_top
     - +112.8 ps
     - +9.0 ps (FF)
     - 26.2 ps
     - 2,136 um2
     - 1.55%
     - 86.7% / 75.0%

The tracker's mutants are the same 30 as before, with the same five survivors. The top's draw has one new
survivor among its control mutants, 97: ``!window_clear`` held at 1 in ``requests_enabled``, which keeps
``ha_req_ready`` high one cycle longer after a write that changes ``WINDOW_BASE``. The write is made only while
the directory is idle, the bank's clear starts before any request accepted in that cycle can be selected, and
the testbench cannot place a ring write at a known core edge through the crossing, so no run sees the
difference.

The scan_en tree
----------------

Worst paths from ``scan_en`` in shift mode. The partitions are read alone with their own runs' effective SDC
and parasitics, and the top flat, with both partitions' netlists inside it (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - dir_bank
     - +4,461.1 ps (``u_data_gate.u_icg_channel3/SE``)
     - +18.9 ps (``u_host_queue.read_index[2]``)
   * - dir_tracker
     - +4,428.8 ps (``u_m2s_gate.u_icg/SE``)
     - +14.1 ps (``ndr_tag_q[8]``)
   * - dir_top, flat
     - +3,711.9 ps (``u_ring_node.in_data[4]``, a ``ring_clk`` flop)
     - +16.7 ps (``u_merge.g_bank[2].u_queue.stage_data[16]``)

The project's checks
--------------------

``make checks`` on the final netlists of the first top (``6ee8a49``) and of the partitions:

.. code-block:: text

   SCAN SHIFT PASS dir_top: 92 chains, longest 239
   MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles
   RESET X PASS: ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid and ring_out_valid known through and after reset on the netlists
   VT SHARE PASS: SLVT 11.7% of 119414 cells over the block, limit 28.0%
   FLAT TIMING PASS func slow / mbist slow / shift slow
   FLAT TIMING FAIL func fast / mbist fast / shift fast

Flat timing at FF missed hold by 2.1 ps (total -22.1 ps) on four endpoints, the S2M tag registers
``ndr_tag_q[7]``, ``ndr_tag_q[11]``, ``drs_tag_q[4]`` and ``drs_tag_q[9]`` of u_tracker, from the
``cxl_s2m_ndr_data`` and ``cxl_s2m_drs_data`` ports, which the top wires straight through to the tracker. The
worst ran through the top's port buffer ``input58`` (BUFx2, already the slowest flavor) and read +10.1 ps
through the tracker's view in the top's Vt stage, which keeps 20 ps at partition pins but could slow nothing
more. The view lumps the partition's port wire on its pin and reads hold there better than flat timing.

Hold at the partition pins
--------------------------

``52db07b`` gives the top's ECO stage the same 20 ps at partition input pins
(``ECO_PARTITION_HOLD_MARGIN_dir_top``): after its own hold repair it repairs every partition input pin under
that margin with hold buffers, and the stage's route takes them with the rest.

.. code-block:: text

   ECO: 71 partition input pins repaired to 20.0 ps of hold
   ECO: 88 cells added, 0 resized, 0 removed, 88 nets to reroute
   ECO: round 0, 2 cells to a slower flavor, hold 0.0090 ns, at partition pins 20.4 ps

The stage ran first on a copy of the top's routed database; flat timing of that result with the flow's own
SPEF read hold +5.9 ps at FF, and its ECO and Vt layouts then took the place of the first ones. The top's
whole run on them gave ``SIGNOFF OPEN dir_top (not signed off): 29 passed; open: levels``, with its record
check passing against the figures above, and ``make checks`` and ``make handoff`` passed on it:

.. code-block:: text

   SCAN SHIFT PASS dir_top: 92 chains, longest 239
   MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles
   RESET X PASS: ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid and ring_out_valid known through and after reset on the netlists
   VT SHARE PASS: SLVT 11.7% of 119485 cells over the block, limit 28.0%
   FLAT TIMING PASS func slow / mbist slow / shift slow / func fast / mbist fast / shift fast

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst
     - hold worst
     - before the partition margin
   * - func and mbist, SS
     - +25.8 ps
     - +18.5 ps
     - +17.9 ps
   * - shift, SS
     - +3,711.9 ps
     - +18.5 ps
     - +17.9 ps
   * - func and mbist, FF
     - +363.6 ps
     - +5.9 ps
     - -2.1 ps
   * - shift, FF
     - +4,251.1 ps
     - +5.9 ps
     - -2.1 ps

The worst flat hold at FF now lies inside u_bank1 (``read_data[351]`` to ``decode_ways[224]``), the bank's own
path. The four-state reset check runs on the netlists, where ``scan_out`` is not checked, since each bit is the
last flop of its chain and 74 of the 92 chains end on a register with no reset.
