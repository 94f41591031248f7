dir_bank clock tree and routing
===============================

.. image:: dir_bank_final.png

The picture shows the routed bank of route 5 on M5, with the four SRAMs hatched along the south edge.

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

Route 5, gate copies by channel
-------------------------------

Route 5 rebuilt the bank from the floorplan with the repair margins of 15 ps for setup and 10 ps for hold and
with the scan data ports keeping a quarter of the period inside. The RTL was not changed. The flow ran
synthesis again because the SDC in the working tree was newer than its results, and it gave the same 13,677
cells. The tree stage was changed for the port skew of route 4.

Read again on the databases of route 4, the data registers arrived at 312 to 345 ps at SS on placement
parasitics and at 411 to 451 ps on the global routes, against a mean of 361 ps over all registers. Four port
registers were more than 58.8 ps from the mean, the worst ``read_data[408]`` at 89 ps. ``u_data_gate`` stood at
(42.1, 59.7) um in the channel between SRAMs 0 and 1, and half of its 584 registers are in the channel
between SRAMs 2 and 3. The SRAM views block M1 to M4 and M5 runs north and south, so a clock net that joins
the two channels is routed through the band above the SRAMs, while the estimate before global routing takes
the straight distance.

``flow/scripts/cts_prepare_bank.tcl`` (``PRE_CTS_TCL``) runs the shared preparation and then copies every
clock gate whose registers fall in more than one region with at least 32 registers each. The regions are
the channels between the SRAMs and the band above them. Each copy takes the enable and test enable of its
gate and the registers of its region:

.. list-table::
   :header-rows: 1

   * - gate
     - west channel
     - east channel
     - band above the SRAMs
   * - ``u_data_gate``
     - 256 (``u_icg``)
     - 256 (``u_icg_channel3``)
     - 72 (``u_icg_top``)
   * - ``u_decode_gate``
     - 232 (``u_icg``)
     - 232 (``u_icg_channel3``)
     - 72 (``u_icg_top``)
   * - ``u_update_gate``
     - 231 (``u_icg``)
     - 228 (``u_icg_channel3``)
     - 126 (``u_icg_top``)

A copy in a channel stands at the mouth of its channel, 2 um below the top edge of the SRAMs and above the
centroid of its registers, and is held FIRM, because the tree builder moves every gate to the centroid of its
registers. The first global route of route 5 was made with the copies at the centroids. The tree from the
clock pin to the gates then reached the foot of both channels (``clknet_1_0__leaf_core_clk`` joined buffers at x = 32 and
96 um below the SRAMs), and every gated branch lost about 95 ps on the global routes while the 150 ungated
registers did not. At SS the ungated registers arrived at 297 to 312 ps and the gated ones at 381 to 517 ps,
against a mean of 435 ps, and 256 port registers were more than 58.8 ps from it. The input paths into the
ungated token registers lost what the mean gained, and that run was stopped at global route:

.. code-block:: text

   setup repair   final | ... | -23.587 | ... | 13 | u_tokens.held[3]$_SDFFE_PN0P_/D
   hold repair    final | ... | -24.299 | -148.015 | read_data[12]$_DFF_P_/SI

Three more changes came from the tree stage of route 5:

- ``CTS_ARGS`` gives the stock flags and ``-macro_clustering_max_diameter 30``. With the default diameter of
  168 um the tree builder grouped ``u_host_queue.g_entry[3].u_gate`` with the west channel's write gates behind
  two delay buffers, and its registers arrived 53 ps after the mean at SS on placement parasitics.
- ``flow/scripts/cts_finish_bank.tcl`` (``POST_CTS_TCL``) runs the shared finish and then puts a BUFx4 in front
  of each SRAM clock pin and repairs again. The SRAMs join the tree at the clock input of their write gate after
  it is built. SRAMs 2 and 3 both went on ``clknet_leaf_6_core_clk``, whose BUFx8 then drove 70 fF in 80 ps,
  and the registers of ``g_write[3]`` arrived 69 ps after the mean on a global route without repair.
- The hold repair after the tree left ``scan_in[8]`` to ``read_data[144]/SI`` 26 ps short at SS without adding
  a buffer (RSZ-0064), so the preparation also puts a BUFx2 between each ``scan_in`` pin and its first flop.

No buffer of the nine gates' trees stands outside the bounding box of its own registers. Of the 733 clock
buffers and loads, 146 stand within 5 um of an SRAM pin edge (170 of 768 in route 4), because the read-data
registers line those edges.

Clock arrival at the registers was read in a scratch session with the SDC read again on the built tree, each
register midway between early and late arrival as ``scripts/report_clock.tcl`` counts it, and the port
registers found by tracing the netlist from the ports (1,457, as sign-off counts them):

.. list-table::
   :header-rows: 1

   * - stage
     - registers at SS
     - mean at SS
     - port register farthest from the mean, SS and FF
   * - route 4, tree (placement parasitics)
     - data branch 312 to 345 ps
     - not read
     - not read
   * - route 4, global route
     - 305 to 451 ps
     - 361 ps
     - 89 ps and 81 ps (``read_data[408]``, ``read_data[404]``), 4 over
   * - route 5, tree (placement parasitics)
     - 323 to 390 ps
     - 349 ps
     - 27 ps and 24 ps (``command_we[2]``)
   * - route 5, global route
     - 333 to 405 ps
     - 364 ps
     - 31 ps and 26 ps (``write_data[265]``)

At global route there was no overflow (175,996 um), and the flow's last repair ended at +15.0 ps of setup and
+10.0 ps of hold, both at their margins.

Route 5a
~~~~~~~~

Detailed routing took 33 minutes on 4 threads and ended with no marker (5,492, 706, 448, 12 and 0), with
144,465 um of wire and 181,137 vias, and ``check_antennas`` found nothing. The whole sign-off run
(``signoff run signoff/dir_bank.toml -j 4 --record``, 17 minutes) ended
``SIGNOFF FAIL dir_bank (not signed off): 25 passed; failed: structure, slack, clocks``. The port skew passes
in every mode and corner, and only the pending row of route 4 is left under ``clocks``:

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.040018 ns (at most 0.0588), read_data[414]$_DFF_P_/CLK at 0.2912, mean 0.3312; 0 of 1457 port registers over
   pass port_skew/func/FF/core_clk 0.030383 ns (at most 0.0588), read_data[414]$_DFF_P_/CLK at 0.1568, mean 0.1872; 0 of 1457 port registers over
   pass hold/func/FF 0.005268 ns (at least 0), write_data[129]$_SDFF_PP0_/QN to g_sram[1].u_sram.u_macro/wd_in[1]
   fail setup/func/SS: -0.047625 ns (at least 0), decode_op[44]$_DFF_P_/QN to update_ways[332]$_DFF_P_/D; 87 of 6944 endpoints miss, by 1.114 ns in all
   fail undriven: 14 undriven nets and pins not listed under [[allow]] what = "undriven": hold2186.A, hold2199.A, hold2280.A, scan_in_10__buffer.A, scan_in_11__buffer.A and 9 more

The structure misses were the scan input buffers. The first version moved each ``scan_in`` pin to a new net
and drove the old net, which carries the port's name, from the buffer, so the written netlist read the buffer
as a second driver of the port. The script now keeps the port on its net and moves the loads. The tree and
global routes did not change with that (the same 175,996 um, +15.0 ps and +10.0 ps after repair), and route 5
was routed again from the tree stage.

Route 5b
~~~~~~~~

Detailed routing took 39 minutes on 4 threads and ended with no marker (5,494, 682, 444, 8 and 0), with
144,416 um of wire and 180,192 vias, and ``check_antennas`` found nothing. The views for the top were written
from it (``make abstract-dir_bank VIEW_VARIANT=base``), one corner a session, and were not read back. The
clock report (``make clock-dir_bank CLOCK_STAGE=6_final CLOCK_VARIANT=base``) reads the extracted SPEF:

.. code-block:: text

   clock core_clk corner slow registers 3187 min 0.289 mean 0.332 max 0.377 spread 0.088
   clock core_clk corner fast registers 3187 min 0.157 mean 0.187 max 0.217 spread 0.060
   clock core_clk corner slow gates 27 min 0.103 mean 0.225 max 0.283 spread 0.180
   clock core_clk corner slow macros 4 min 0.293 mean 0.314 max 0.324 spread 0.031

The SRAMs are clocked 67 ps later than in route 2 (0.314 ns against 0.247 ns at SS), behind their own buffers.

The whole sign-off run (``signoff run signoff/dir_bank.toml -j 4 --record``, 15 minutes, ``variant = "base"``)
ends ``SIGNOFF FAIL dir_bank (not signed off): 26 passed; failed: slack, clocks``. The port skew passes in
every mode and corner, and ``clocks`` fails only because the pending row of route 4 had nothing left under it,
so that row was taken out. Setup misses at SS on six decode-to-update paths, which now stand in
``signoff/pending``:

.. code-block:: text

   pass port_skew/func/SS/core_clk 0.039331 ns (at most 0.0588), read_data[414]$_DFF_P_/CLK at 0.2922, mean 0.3316; 0 of 1457 port registers over
   pass port_skew/func/FF/core_clk 0.030074 ns (at most 0.0588), read_data[414]$_DFF_P_/CLK at 0.1573, mean 0.1873; 0 of 1457 port registers over
   pass hold/func/FF 0.006828 ns (at least 0), write_data[129]$_SDFF_PP0_/QN to g_sram[1].u_sram.u_macro/wd_in[1]
   pass slew/func/SS 0 pins over; worst _12560_/A1 0.3072 ns (at most 0.32)
   pass port_buffers 0 ports meet logic with no buffer or pad between
   fail setup/func/SS: -0.022852 ns (at least 0), decode_op[43]$_DFF_P_/QN to update_ways[426]$_DFF_P_/D; 6 of 6944 endpoints miss, by 0.07372 ns in all

It passes drc (no marker outside the 13 rules that stock blocks break, 11,112 markers in those, on 36 of the
169 windows), lvs, equiv, rtl, routing, ir (at most 0.24% drop), power (23.7 mW), bench 14 of 14, gatesim 22
of 22, mutants and coverage. The worst setup slack went from +15.0 ps in the flow's last read on the global
routes to -22.9 ps routed. In route 5a the path from ``decode_op[44]`` to ``update_ways[332]`` read +18.7 ps on
the global routes and -47.6 ps routed, 58 ps of it in the data path. In a
scratch session on the global routes of route 5, a setup repair with a 60 ps margin reached +48.3 ps with 400
resized cells and 27 buffers (6 um2) and left hold at -15 ps until hold is repaired again. It was not taken
into the flow.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - port skew at SS
     - register spread at SS
     - slew over the limit
   * - route 4 with the ECO stage, sign-off
     - +0.002 ns
     - +0.004 ns
     - 0.065 ns, 2 registers over
     - 0.119 ns
     - 0 pins
   * - route 5a, sign-off
     - -0.048 ns, 87 endpoints
     - +0.005 ns
     - 0.040 ns
     - not read
     - 0 pins
   * - route 5b, sign-off
     - -0.023 ns, 6 endpoints
     - +0.007 ns
     - 0.039 ns
     - 0.088 ns
     - 0 pins

The views of route 5b were not compared with the flat netlist, and the top was not built on them.

ECO stage and Vt swaps on route 5
---------------------------------

``make eco-dir_bank`` on route 5b stopped in its setup repair with the same GRT-0703 that had stopped the
tracker's and the top's ECO stages:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 216 GRT-0703

With the global router left off during the repair and run in full afterwards (``ECO_GLOBAL_ROUTE_dir_bank =
full`` in ``flow/eco.mk``) the repair went through. It added 14 cells, resized 29 and removed 5, and 103
nets changed. The router also took up the wires of 524 nets that have a pin cut by a gcell line with no M3
track beside it (see the tracker's record, section Pin access in the ECO route), and detailed routing ended
clean. The stage's own reads of the result, one corner a session:

.. code-block:: text

   eco_slow slow setup with scan_en at 0: wns 0.0254 ns, 0 failing endpoints
   eco_fast fast hold: wns 0.0068 ns, tns 0.0000 ns, 0 failing endpoints

The whole sign-off run on the ECO layout (``signoff run signoff/dir_bank.toml -j 4 --record``) passed every
check but slack. Setup now passed, and hold at SS missed on two scan input paths:

.. code-block:: text

   fail hold/func/SS: -0.004806 ns (at least 0), scan_in[7] to read_data[132]$_DFF_P_/SI; 2 of 6944 endpoints miss

Each path is the port, its BUFx2 in SLVT and the first flop of the chain, which lies in the late data branch
(0.336 ns of clock latency against the reference register's 0.309 ns). The ECO's own read had put SS hold at
+1.2 ps. A session that reads the ECO layout with the flow's extracted SPEF of that layout gives -5.3 ps,
as sign-off does.

``make vt-dir_bank`` (``flow/scripts/eco_vt.tcl`` with ``ECO_VT_HOLD = 1``, flow variant ``vt``) then swaps
the logic cells of every path under 12 ps of hold slack to the next slower flavor, in place, and keeps the
flavor of any cell that carries a setup path with less than 40 ps of slack. No wire moves, so the stage ends
with the flow's final report and GDS. Ten cells changed in two rounds:

.. code-block:: text

   ECO: round 0, 8 cells to a slower flavor, hold -0.0004 ns
   ECO: round 1, 2 cells to a slower flavor, hold 0.0073 ns
   ECO after hold: slow max wns 0.0245 ns
   ECO after hold: slow min wns 0.0083 ns
   ECO after hold: fast min wns 0.0073 ns

A first version of the swap also took cells of the launching clock's tree, since a path lists its pins from
the endpoint back. Its check of setup after the swaps stopped it (setup at SS -15.6 ps). The script now starts
each path after the last register output or port, and judges each cell by the setup slack through it.

The whole sign-off run on the ``vt`` layout (``make abstract-dir_bank``, ``make clock-dir_bank
CLOCK_STAGE=6_final CLOCK_VARIANT=vt``, then ``signoff run signoff/dir_bank.toml -j 4 --record``, with
``bank_variant = "vt"`` in ``signoff/partitions.toml``) passes every check:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 323 s
   PASS  clocks       15 of 15 items passed, 518 s
   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at SS
     - hold at FF
     - port skew
     - verdict
   * - route 5b
     - -0.023 ns
     - not failing
     - +0.007 ns
     - 0.039 ns
     - FAIL (slack)
   * - route 5b with the ECO stage
     - +0.025 ns
     - -0.005 ns, 2 endpoints
     - +0.007 ns
     - not read
     - FAIL (slack)
   * - route 5b with the ECO stage and the vt stage
     - +0.025 ns
     - +0.009 ns
     - +0.007 ns
     - 0.041 ns
     - PASS

The passing run also gives 17,281 placed cells in 2,768 um2, 23.7 mW, 0.24% of IR drop and 332 ps of mean
clock latency with 88 ps of register spread at SS.

