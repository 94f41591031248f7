dir_top clock tree and routing
==============================

.. image:: dir_top_final.png

The picture shows route 1 after the final stage: the four banks and the tracker as hatched blocks and the
filled rows of the top around them.

Route 1 starts from the placement of run 5 with the partitions' routed views (the bank's route 4 and the
tracker's run 5, both from the flow's final stage before the ECO stage). The top's chains now step through
5.4 um columns, and ``scripts/check_floorplan.py dir_top`` passes every target
(``PASS dir_top: 0 targets missed``).

Clock tree
----------

The partitions' clock pins are held off the register tree (``flow/scripts/cts_top_prepare.tcl``), and after
the tree is built ``flow/scripts/cts_top.tcl`` gives each partition a branch of its own from the clock port.
The register tree is delayed at its root until no partition's registers arrive after the top's, and each
other branch is then delayed at its head. The partitions' inside latency comes from their clock reports of
the final stage (mean register arrival, 0.335 ns for the bank and 0.258 ns for the tracker at SS):

.. code-block:: text

   clock: 12 stages added ahead of the register tree
   clock: 8 delay stages added ahead of the branch to u_tracker
   clock: corner slow top registers 0.533 ns
   clock: corner slow u_bank0 pin 0.189 + inside 0.335 = 0.524 ns, -0.009 ns from the top registers
   clock: corner slow u_bank1 pin 0.198 + inside 0.335 = 0.533 ns, +0.000 ns from the top registers
   clock: corner slow u_tracker pin 0.268 + inside 0.258 = 0.526 ns, -0.007 ns from the top registers
   clock: corner fast top registers 0.304 ns
   clock: corner fast u_bank0 pin 0.120 + inside 0.197 = 0.317 ns, +0.014 ns from the top registers
   clock: corner fast u_tracker pin 0.156 + inside 0.148 = 0.304 ns, +0.000 ns from the top registers

So the registers of every level are within 11 ps of each other at SS and within 14 ps at FF.

Routing
-------

Global routing left no overflow, and detailed routing on 3 threads ended with no violation after seven
iterations (6,848, 798, 398, 14, 1, 1 and 0 markers) in 86 minutes. The buffers that the tree stage adds had
the same names as their output nets, which Yosys refuses when it reads the exported netlist. The 38 nets
were renamed in the final database (a ``_net`` suffix, also in ``6_final.v`` and ``6_final.spef``), and
``cts_top.tcl`` now names the nets so itself.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dir_top.toml -j 6 --record``, 43 minutes, of which drc took
most) ends with ``SIGNOFF FAIL dir_top (not signed off): 23 passed; failed: crossings, drc, slack,
electrical, constrained, levels``. It passes lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants,
clocks (port skew 20 ps at SS), ir (0.63% on VDD and 0.89% on VSS, fed from 13 VDD and 13 VSS bumps on a
50 um pitch) and power (15.7 mW for the top's own cells). The failures are:

.. code-block:: text

   fail unlisted/func: 91 crossings with no [[crossing]] entry: u_bank0.rsp_data[3] (asynchronous) to ...
   fail qualified/u_reg_crossing.held_*: u_reg_crossing.answer_*: matches no crossing ...
   fail endpoints/func: 58 endpoints are unconstrained: cxl_m2s_req_data[0] ... and 53 more
   fail hold/func/FF: -0.001423 ns (at least 0), u_merge.g_bank[0].u_queue.g_entry[3].value[16]$_DFF_P_/QN to ..._/SI; 14 of 5202 endpoints miss
   fail slew/func/SS: 7 pins over; worst place4953/Y 0.3709 ns (at most 0.32)
   fail rule/M6.W.2: 1120 of 'Max. vertical width of M6 : 640nm'
   fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
   fail rule/V6.S.1-2-3: 38116 of 'Min. spacing between V6 : 45nm'
   fail levels dir_bank: no run of its own has judged this GDS
   fail levels dir_tracker: build/signoff/dir_tracker/report.json says FAIL

The crossings and unconstrained endpoints come from partition outputs that are tie cells inside the
partitions, which their timing views show without an arc. The top's SDC now holds those pins at 0, and
``signoff/dir_top.toml`` lists them as static crossings and names the register crossing's answer words as
synthesis does (``response_*``). ``signoff run signoff/dir_top.toml --only constrained,crossings`` then
passes both (26 of 26 and 10 of 10 items). The hold and slew misses were left for the ECO stage. ``make eco-dir_top`` read the same misses on its own
(setup -31.5 ps at SS on five scan inputs into u_bank0, hold -2.1 ps at FF, 7 slew pins), buffered one input
port and stopped in its setup repair with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position``, so the top is signed off from its own final stage and the misses stay pending. The drc failures are in the top's grid: its M6 straps are wider than the 640 nm that M6 allows
vertically, and its M6 to M7 via arrays stand closer than V6 spacing allows. They need a change to
``flow/scripts/pdn_top.tcl`` (narrower M6 straps, a ``-cut_pitch`` on the M6 to M7 connection) and a new
run from the floorplan, which was not made. The levels check fails because the top was built on the
partitions' pre-ECO views and GDS, which no whole sign-off run of their own judged.

Flat timing
-----------

``make flat-timing`` reads the final netlists of all three levels with the sign-off runs' extracted SPEF
(one copy for each bank instance) in one sta session for each mode and corner. Its first run read the port
budgets before the clocks were propagated, so every input counted from an ideal edge (hold -456 ps); the
script now sets ``::clock_tree_built`` before the SDC when SPEF is read. The run after the fix:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - func
     - -73.8 ps (TNS -460.9 ps)
     - +2.5 ps
     - +314.4 ps
     - -3.5 ps (TNS -63.3 ps)
   * - mbist
     - -25.7 ps (TNS -164.0 ps)
     - +2.5 ps
     - +323.7 ps
     - -3.5 ps (TNS -63.3 ps)
   * - shift
     - +4,627.1 ps
     - +3.4 ps
     - +4,726.1 ps
     - -6.6 ps

The failing setup paths in func mode run from the top's ``scan_in`` ports into the SI pins of u_bank0's
late data registers (``scan_in[13]`` to ``u_bank0/read_data[404]``, -73.8 ps), through eight hold buffers at
the top and seven inside the bank. The functional modes give scan inputs half a core period, and each level
met that budget alone, but flat the two levels' hold buffers add up. In mbist mode the tracker's own setup
miss (``push_q`` to ``g_line[3]``, -25.7 ps) leads. The hold misses at FF are the tracker's scan shift paths
between queue words (``line_next[4][4]`` to ``g_queue[1].u_queue.g_storage[1].word[80]``, -3.5 ps flat
against -2.7 ps in the tracker's own run), so hold inside a block reads about 1 ps worse flat. In shift mode at FF the one miss is the credit input
``cxl_m2s_req_credit`` into the tracker's ``m2s_credit_q`` (-6.6 ps), with a hold budget of 0 from the top's
port. The bank
netlist in this session is the one after its ECO stage and the tracker's is from its run 5, so the flat
session is not exactly the layout that the top's run judged.
