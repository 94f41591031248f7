dir_bank clock tree and routing
===============================

.. image:: dir_bank_final.png

The picture shows the routed bank of route 2 on M4 and M5, with the four SRAMs hatched along the south edge.

Placement run 6 (14 chains) was taken through the clock tree, global and detailed routing and the final
stage. The tree keeps the SRAM clock pins off the net while it is built and hangs each one on the clock input
of the gate that clocks its write data. The SDC is then read again with the tree built, so that port budgets
count from the mean register arrival, and setup and hold are repaired.

Clock tree
----------

With the input budget at 65% of the period, the tree stage closed in the flow's own view (placement
parasitics): setup +0.001 ns and hold 0.000 ns at SS, with 686 hold buffers. The input paths into clock-gate
enables, which missed by 95 ps in the earlier trials, now pass with a few picoseconds. The gate is still
140 ps ahead of the mean register arrival, and the ICG setup time is 72 ps at SS:

.. code-block:: text

   req_valid (input)   u_host_queue.g_entry[4].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)    2.81
                         340.419  340.419   clock network delay (propagated)
                         764.000 1104.419 ^ input external delay
                         199.812 1375.812   clock network delay (propagated)
                         -71.849 1268.964   library setup time

``scripts/report_clock.tcl`` (``make clock-dir_bank CLOCK_STAGE=...``) gives the latency of every register,
clock gate and SRAM clock pin, midway between early and late arrival as the port budgets count it:

.. code-block:: text

   clock core_clk corner slow registers 3187 min 0.290 mean 0.320 max 0.373 spread 0.083
   clock core_clk corner slow gates 21 min 0.131 mean 0.206 max 0.277 spread 0.145
   clock core_clk corner slow macros 4 min 0.234 mean 0.244 max 0.255 spread 0.021

Global route
------------

Global routing left no overflow, but setup fell to -0.047 ns (TNS -0.790 ns) in a fresh session on the global
routes, and the register spread grew from 83 to 135 ps at SS. The worst paths run from the decode registers
to the update registers, and the launch clock is 122 ps later than the capture clock:

.. code-block:: text

                           472.703  472.703   clock network delay (propagated)
                  19.790    0.000  472.703 ^ decode_op[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           350.978 1526.978   clock network delay (propagated)
                                   -46.747   slack (VIOLATED)

The branch below ``u_decode_gate`` starts with a trunk of 112 ps (``clkbuf_2_3_0_decode_clk``), because the
three large gates sit far from the registers that they clock:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - gate to centroid of its registers
     - register arrival at SS, global route
   * - ``u_data_gate``
     - 584
     - 54.4 um
     - 369 to 468 ps
   * - ``u_decode_gate``
     - 536
     - 47.6 um
     - 386 to 476 ps
   * - ``u_update_gate``
     - 585
     - 21.9 um
     - 379 to 405 ps
   * - the 18 other gates
     - 51 to 126 each
     - at most 4.5 um
     - 333 to 433 ps

For route 1 the gates were moved to the centroid of their registers before the tree was built
(``flow/scripts/cts_prepare.tcl``). The tree builder moved them again: ``u_decode_gate`` ended at
(63.7, 87.2) um, within 1 um of where it stood before, and the data gate moved only along x. Setup at global
route improved to -0.019 ns (TNS -0.444 ns), but the register spread grew to 171 ps, so the cause was not
removed. The move stays in the flow because the routed databases were built with it.

Detailed route and sign-off of route 1
--------------------------------------

Detailed routing took 36 minutes on 4 threads and ended with no violation after four iterations (5,240,
749, 506, 1 and 0 markers), with 148,745 um of wire and 184,022 vias. The sign-off run on it
(``signoff run signoff/dir_bank.toml -j 4``) passed lvs, drc, routing, placement, grid, ir (0.30% of VDD),
clocks, constrained, sdc, equiv and power (23.8 mW, of which 21.7 mW are the SRAMs as the configuration
states). It failed on:

.. code-block:: text

   fail setup/func/SS: -0.009417 ns (at least 0), decode_ways[425]$_SDFF_PP0_/QN to msg_data[12]$_DFF_P_/D; 2 of 6938 endpoints miss
   fail hold/func/FF: -0.024073 ns (at least 0), scan_in[0] to read_data[44]$_DFF_P_/SI; 12 of 6938 endpoints miss
   fail slew/func/SS: 11 pins over; worst _12565_/A1 0.3625 ns (at most 0.32), _13928_/A 0.3619 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[11], scan_out[12], scan_out[13], scan_out[9]
   fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": rsp_data[0], rsp_data[1], rsp_data[2], rsp_data[3]

The hold misses come from the port budgets. The SDC written after the tree stage names the register that was
nearest the mean arrival on placement parasitics (``read_data[253]``, in the late data branch), and on the
global routes the mean moved by 51 ps at SS. Read again on the same database, the input hold check from
``scan_in[0]`` went from +1.5 ps to -33.0 ps. The slew misses are routed slews 13% over the Liberty limit on
nets that met it at global route, and four chains ended on a flop that drove its ``scan_out`` pin directly.

Route 2 repeats global and detailed routing with three changes in ``flow/common.mk``: a buffer at each chain
end that drives a ``scan_out`` pin (``flow/scripts/scan_out_buffers.tcl``), the SDC read again on the global
routes before a last setup and hold repair (``flow/scripts/grt_repair.tcl``), and a slew margin of 20%.

Route 2
-------

The buffers went in at four chain ends (``scan: 4 chain ends buffered before their scan_out pins``). With
the slew margin the repair after global routing added 423 buffers where it had added 247, and the stock
setup repair stopped at -15.2 ps on a host-queue gate enable. The SDC read again on the global routes then
found 15 setup and 53 hold endpoints that the earlier reference had hidden, and repaired them (+0.3 ps setup,
22 hold buffers). Detailed routing ended with no violation after five iterations (5,425, 678, 466, 17 and 0
markers), with 145,531 um of wire and 182,795 vias, and ``check_antennas`` found nothing.

Sign-off of route 2 passes ``port_buffers`` and halves the hold misses, but setup is worse and the slew misses
remain:

.. code-block:: text

   fail setup/func/SS: -0.034696 ns (at least 0), decode_op[52]$_DFF_P_/QN to update_ways[335]$_DFF_P_/D; 31 of 6938 endpoints miss, by 0.4872 ns in all
   fail hold/func/FF: -0.01259 ns (at least 0), scan_in[4] to decode_ways[42]$_DFF_P_/SI; 10 of 6938 endpoints miss, by 0.06247 ns in all
   fail slew/func/SS: 7 pins over; worst _14998_/A1 0.4039 ns (at most 0.32), _14030_/A1 0.4038 ns (at most 0.32)

The setup misses are the same decode-to-update paths as at global route of route 1: the decode registers
are clocked at 398 ps at SS through the long trunk below ``u_decode_gate`` (``clkbuf_0_decode_clk`` to
``clkbuf_leaf_19_decode_clk``), while the update registers arrive near the mean of 335 ps. The tree stage
closes these paths on placement parasitics, and the trunk's wire is what global and detailed routing add. The
fix that follows is to build the decode and data branches from a gate that stands among its registers, either
by keeping the tree builder from moving the gates or by giving those two nets a tree of their own
(``clock_tree_synthesis -clk_nets``). The remaining slew misses are on a few nets where the router lengthened
the wire after the last repair, and a repair on extracted parasitics before the final stage would catch them.
Neither was tried.

Clock figures of route 2 after the final stage, from ``make clock-dir_bank CLOCK_STAGE=6_final``:

.. code-block:: text

   clock core_clk corner slow registers 3187 min 0.285 mean 0.335 max 0.404 spread 0.120
   clock core_clk corner fast registers 3187 min 0.159 mean 0.197 max 0.263 spread 0.104
   clock core_clk corner slow gates 21 min 0.127 mean 0.204 max 0.276 spread 0.148
   clock core_clk corner slow macros 4 min 0.229 mean 0.247 max 0.268 spread 0.039

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - slew over the limit
     - ports without a buffer
     - register skew at SS
   * - global route, first tree
     - -0.047 ns (flow)
     - 0.000 ns (flow)
     - not read
     - not read
     - 135 ps
   * - route 1, sign-off
     - -0.009 ns, 2 endpoints
     - -0.024 ns, 12 endpoints
     - 11 pins, 0.362 ns
     - 4
     - 124 ps
   * - route 2, sign-off
     - -0.035 ns, 31 endpoints
     - -0.013 ns, 10 endpoints
     - 7 pins, 0.404 ns
     - 0
     - 120 ps

The whole sign-off run of route 2 (``signoff run signoff/dir_bank.toml -j 4 --record``) ends with
``SIGNOFF FAIL dir_bank (not signed off): 24 passed; failed: slack, clocks, electrical``. It passes drc (no
marker outside the 13 rules that stock blocks break), lvs, routing, antenna (N/A, the kit has no rules), ir
(0.31% of VDD), power (23.8 mW), gatesim, rtl, mutants and coverage. Besides the slack and slew misses, two port
registers in the late data branch are 66 ps from the mean clock arrival, against 58.8 ps
(``port_skew``). Each miss stands in ``signoff/pending``, and its figures are in ``runs/signoff.csv``.

``scripts/report_clock.tcl`` was seen to stop on a missing input: ``make clock-dir_top CLOCK_STAGE=3_place``,
run before any partition had a report of its final stage, ended with
``[ERROR FLW-0140] clock report .../dir_bank/reports/asap7/dir_bank/base/clock_6_final.rpt is missing``. Its
figures across levels have not been produced, because the top was not built.

The views for the top (``dir_bank.lef`` and ``dir_bank_slow.lib``, ``_typ.lib`` and ``_fast.lib``) were
written from route 2, one corner a session, from ``constraints/dir_bank/view.sdc`` and the extracted SPEF.
They were not read back or compared with the flat netlist. The top was not built on them.

Route 3, gates split by region
------------------------------

Route 3 tried the first of those fixes at the tree stage. Each gate with more than 160 registers was copied
in ``cts_prepare.tcl`` until every copy clocked at most 160, the registers being halved at the median of the
longer side of their bounding box, so the three large gates became twelve. On placement parasitics the tree
stage looked better than route 2 (414 hold buffers against 686, setup +0.090 ns after repair, register spread
97 ps at SS). Global routing then showed the opposite:

.. code-block:: text

   setup repair   final | ... | -23.332 | ... | 40 | msg_data[90]
   hold repair        0 | ... | -253.636 | -63041.902 | read_data[252]$_DFF_P_/D    (1,603 endpoints)

The data copies' subtrees had their buffers over the SRAMs, and legalization put them beside the macros far
from their registers. ``clkbuf_4_12__f_data_clk_split3`` stood at (85.3, 35.0) um and its seven registers at
x = 20 to 41 um, so the leaf net was globally routed over 160 um of M2 and M3. The clock of
``read_data[252]`` went from 350 ps on placement parasitics to 575 ps on the global routes, with a leaf slew
of 238 ps. The split was taken out again, since the tree builder would need the macros' area kept free of
its buffers first. Route 4 rebuilt route 2 from the committed flow (same tree, the first detailed-routing
iteration again at 5,425 markers).

ECO stage on route 4
--------------------

``make eco-dir_bank`` (``flow/eco.mk``, ``flow/scripts/eco.tcl``, 6 threads) reads the routed database with
the flow's extracted SPEF, one corner a session, repairs slew, setup and hold on it and routes the changed
nets incrementally. Its own reads before and after:

.. code-block:: text

   before slow setup: wns -0.0347 ns, tns -0.4872 ns, 31 failing endpoints
   before fast hold: wns -0.0012 ns, tns -0.0047 ns, 5 failing endpoints
   before slew: 7 pins over the limit, 0 over the capacitance limit
   ECO: 210 cells added, 18 resized, 0 removed, 258 nets to reroute
   ECO: 0 router markers, 23.6 minutes
   eco_slow slow setup: wns 0.0019 ns, tns 0.0000 ns, 0 failing endpoints
   eco_fast fast hold: wns -0.0006 ns, tns -0.0010 ns, 2 failing endpoints
   eco_fast slew: 0 pins over the limit, 0 over the capacitance limit

The incremental route went from 1,494 markers to none in six iterations. The whole sign-off run on the ECO
database (``signoff run signoff/dir_bank.toml -j 5 --record``, 15 minutes) passes slack and slew in every
mode and corner:

.. code-block:: text

   pass setup/func/SS: 0.001907 ns (at least 0), decode_op[51]$_DFF_P_/QN to update_ways[327]$_DFF_P_/D
   pass hold/func/FF: 0.0043 ns (at least 0), u_fill_queue.g_entry[0].value[65]$_DFF_P_/QN to u_fill_queue.g_entry[3].value[65]$_DFF_P_/SI
   pass slew/func/SS: 0 pins over; worst _12693_/A 0.3129 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.065243 ns (at most 0.0588), read_data[404]$_DFF_P_/CLK at 0.4001, mean 0.3348

It ended ``SIGNOFF FAIL`` only because the pending rows of the setup, hold and slew misses were still listed,
and the tool asks for them to be removed once nothing fails under them. They were removed, so the port skew
of the two late data registers is the bank's only open item. The ECO's own fast-corner read (-0.6 ps on two
endpoints) was 4.9 ps more pessimistic than sign-off's +4.3 ps.

The whole run was repeated on the same ECO database once the pending rows were removed and the bench had
gained ``+test=evictions`` (``signoff run signoff/dir_bank.toml -j 8 --record``, 10 minutes). It ends
``SIGNOFF OPEN dir_bank (not signed off): 26 passed; open: clocks``, with bench 14 of 14, gatesim 22 of 22
and the port skew as the only open item.
