dir_top clock tree and routing
==============================

.. image:: dir_top_final.png

The picture is drawn from the merged GDS of route 2 (``flow/scripts/gds_picture.py``, see Layout picture): the
partitions' cells in blue, the top's own cells in green, the outlines of the SRAMs in orange and the outlines
of the partitions in black.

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
passes both (26 of 26 and 10 of 10 items). The hold and slew misses were left for the ECO stage, which
stopped in its setup repair (see ECO stage), so the top is signed off from its own final stage and the misses
stay pending.

The drc failures are in the top's grid and its clock pin (see Power grid). The levels check fails because the
top was built on the partitions' pre-ECO views and GDS, which no whole sign-off run of their own judged.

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

Route 2
-------

Route 2 ran ``make dir_top-finish`` on the bank's ECO views and the tracker's base views with an interim
grid: M8 straps of 0.6 um, 0.5 um apart, and a cut pitch of 78 nm on the M5 to M8 stacks. It reached ``6_final`` and no sign-off run was made on it. A read of its final
database in one session a corner (the ECO stage's timing read, on a copy of the database) gives setup +6.1 ps
at SS, hold -4.4 ps at FF on 15 endpoints and 14 slew pins over the limit at SS, the worst of them the flops
that take the partitions' tied response bits:

.. code-block:: text

   base_slow slow setup: wns 0.0061 ns, tns 0.0000 ns, 0 failing endpoints
   base_fast fast hold: wns -0.0044 ns, tns -0.0194 ns, 15 failing endpoints
   u_merge.g_bank[0].u_queue.stage_data[1]$_DFF_P_/D  320.000  558.961 -238.961 (VIOLATED)

The top's SDC holds those partition pins at 0, so the resizer leaves their nets alone, and the net from
``u_bank0/rsp_data[2]`` runs 268 um to its flop in the hub without a buffer. ``flow/scripts/grt_top.tcl`` now
puts a buffer halfway on each net from a partition pin held at a constant that spans more than 50 um, ahead of
global routing (14 nets on the trial run below).

Power grid
----------

The grid of route 1 broke three rules of the kit's deck. The via stacks from the M8 straps down to the M5
straps have M6 and M7 pads as tall as the M8 strap is wide, so the 0.8 um straps gave M6 pads taller than
the 640 nm that M6 allows across its direction (M6.W.2). pdngen's default arrays put the V6 and V7 cuts 34 nm
apart, where the deck wants 45 nm (V6.S.1-2-3). The M7.W.3 markers at (331.79, 131.44) and (331.79, 131.76)
are the two ends of the ``core_clk`` pin, which was 64 nm wide, an even multiple of the 32 nm M7 width that
the deck refuses. Route 2's interim grid also kept the M8 pairs 0.5 um apart, closer than the 1.0 um that the
deck asks between long M8 edges (M8.S.8, a rule that stock blocks break, so sign-off does not judge it). Its
rows, rails and M8 straps ran to the west and east die edges, where pdngen made them supply pins: 486 M1,
486 M2 and 44 M8 pin shapes on VDD (488, 488 and 44 on VSS) besides the 118 M9 straps of each net.

The grid for the final run:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - rules met
   * - M1, M2
     - rails on every row, ending 0.54 um inside the west and east die edges
     - no rail reaches the die edge
   * - M5
     - 0.12 um straps in pairs, 5.4 um pitch, stopping 0.5 um short of the partitions
     - M5.W.2, M5.W.3 (120 nm is an odd multiple of 24 nm)
   * - V5 to V7
     - stacks from M5 to M8 with an 80 nm cut pitch: 7 rows of V5 and V6, 8 of V7, in 0.534 um M6 pads
     - V5.S, V6.S, V7.S (48 nm between cuts), M6.W.2, M6.W.3
   * - M8
     - 0.6 um straps, VDD and VSS 1.0 um apart, pairs at 3.952 um, from x = 0.78 to 660.8 um
     - M8.S.7, M8.S.8, M8.W.5
   * - M9
     - 1.6 um straps, 1.2 um apart at 5.6 um, the block's only supply pins (118 a net)
     - M9.S.8
   * - V8
     - 114 nm cut pitch
     - V8.S.1-2
   * - ``core_clk``
     - M7 pin 32 nm wide
     - M7.W.3

The partition middles lie halfway between a VDD and a VSS strap, so that each net's middle point reaches its
strap over 0.5 um of M5 (see the comments in ``flow/scripts/pdn_top.tcl``). At a pitch of 5.928 um no pair
fell in the south margin, and pdngen patched in pairs of its own there, two of which ended 0.51 um apart
(M8.S.8). A third of the distance between the banks' and the tracker's middles, 3.952 um, puts a pair there.
The core area now ends ten sites short of the west and east die edges (``CORE_AREA`` in
``flow/dir_top/config.mk``), and the M9 offset keeps the straps where the bumps of ``signoff/dir_top.toml``
stand.

The drop was estimated with OpenROAD's ``analyze_power_grid`` on route 1's placed database with each grid
built again on it, in sessions of their own that are not part of the flow. They feed both nets at the 170 bump
points of ``signoff/dir_top.toml``, take 0.7 V and 0.401 ohm a square on M8 and M9, and put each partition's
power in at its pins. With route 1's grid and only the power that route 1's sign-off counted (the tracker's
12.9 mW and the top's cells), they gave 4.33 and 6.03 mV against sign-off's 4.39 and 6.24 mV. Route 1's
sign-off counted no power for the banks, because no run of the bank had judged that GDS. With each bank at its
own run's 23.7 mW:

.. list-table::
   :header-rows: 1

   * - grid, partitions at their own runs' power
     - drop, VDD
     - drop, VSS
   * - route 1: M8 0.8 um, 0.5 um apart
     - 0.76%
     - 1.38%
   * - route 2: M8 0.6 um, 0.5 um apart
     - 1.04%
     - 1.72%
   * - M8 0.6 um, 1.0 um apart, middles centred, pairs at 5.928 um
     - 1.44%
     - 1.66%
   * - final: the same with pairs at 3.952 um
     - 1.21%
     - 1.42%

The same session on the global-route database of the trial run below, which has the final grid on its own
floorplan, gives 1.21% and 1.42% again. The worst points are the banks' middles. The top's share of the 3%
limit is 2.0%, so the estimate leaves 0.58% of it. The M8 width is bound by the M6 pads of the stacks, and straps closer than 1.0 um break M8.S.8,
so most of the drop that remains is the 0.5 um of M5 on each side of a middle.

The new grid was built from route 2's synthesis to a floorplan on route 2's partition views in the flow
variant ``grid`` (``make dir_top-do-floorplan FLOW_VARIANT=grid``), streamed with the flow's
``def2stream.py`` and the partitions' GDS, and checked with the kit's deck ``asap7.lydrc`` (run with ``threads(3)`` in place of 8). The
deck on the whole merged GDS had not finished its front-end rules inside the partitions after 30 minutes, so it
ran on a copy that keeps every shape of the top cell and its via cells, and the partitions' own M4 and M5: the
layers that the grid meets. The rail via arrays (V1, 1.28 million cuts of pdngen's followpins) were left out
too, after 20 minutes in their enclosure rules.

The deck found nothing in the top cell and nothing on M6 to M9 or V5 to V8:

.. code-block:: text

   1 V2.M3.AUX.2 in cell VIA_VIA23_1_3_36_36
   6 V4.M5.AUX.2 in cell VIA_VIA45_1_2_58_58
   7 V5.M6.AUX.2 in cell VIA_VIA56_7_1_80_80
   8 V7.M8.AUX.2 in cell VIA_via7_8_120_600_8_1_80_80
   15112 markers on M4 and M5 inside the partition cells

The four via rules (a cut as wide as the wire across it) sit in pdngen's via cells and are broken by stock
blocks too, and sign-off does not judge them. The M4 and M5 markers lie inside the partitions, where the copy
has lost their vias; route 2's floorplan gives the same 15,112. The same check on route 2's floorplan found no
M6.W.2 and no V6.S.1-2-3 either, but 26 M8.S.8 markers. The ``core_clk`` pin could not be checked at this stage:
the deck reads M7 drawing shapes, and the floorplan has only the pin's shape, which the router covers with
metal of the pin's width later. Sign-off reads only the routed GDS (``[files]`` in ``signoff/dir_top.toml``,
with no variable for the stage), and ``--early`` runs no drc, so neither could take the floorplan.

ECO stage
---------

On a copy of route 1's final database (``ECO_WORK_HOME``), ``make eco-dir_top`` stops as it did before:

.. code-block:: text

   [INFO RSZ-0039] Resized 32 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 57 nets.
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The message names no net. The setup repair's moves before the stop were nine swaps of BUFx2 hold buffers
from RVT to SLVT on the scan inputs into ``u_bank0``. Sessions of their own on the same copy showed:

.. list-table::
   :header-rows: 1

   * - session
     - result
   * - parasitics of every net from the global routes as the session loads them
     - no error
   * - each of the nine swaps alone, its nets routed again (``global_route -end_incremental``)
     - no error
   * - the port buffer and ``repair_design``, then every net routed again
     - no error
   * - the port buffer (on ``test_mode``, placed across the north die edge) legalized before the repairs
     - GRT-0703 in the setup repair
   * - ``repair_design`` left out (seven buffers then go halfway to the slow pins)
     - GRT-0703 in the setup repair
   * - the incremental session closed and opened again just before the setup repair
     - GRT-0703 in the setup repair

So the message comes from the resizer's own update of the incremental routes inside ``repair_timing``, and
no single net or earlier edit could be isolated. The cause is not known, and no top-specific fix was found.

On a copy of route 2's final database the stage stops earlier, in the loop that puts a buffer halfway to a
pin still over the slew limit:

.. code-block:: text

   Error: eco.tcl, 224 invalid command name "NULL"

``report_check_types`` prints instance names without escapes
(``u_merge.g_bank[0].u_queue.stage_data[1]$_DFF_P_/D``), and ``$block findITerm`` finds no such pin. With the pin looked up through the timer instead
(``set load [sta::sta_to_db_pin [get_pins $name]]`` in ``flow/scripts/eco.tcl``), the same copy ran on without
GRT-0703: seven buffers halfway, five Vt swaps in the setup repair (+6.1 to +27.7 ps at SS), 266 hold buffers
(-5.9 to +5.0 ps at FF in the stage's two-corner session) and no slew pin left. Its incremental detailed route
was stopped after 40% of the first pass, which had 882 markers, to free the threads for the grid.

The base flow with the new margins (15 ps setup, 10 ps hold) closes setup, hold and slew at global route on
the current views. Runs in the variant ``grid`` from the new floorplans (``make dir_top-grt FLOW_VARIANT=grid``
at 2 and 3 threads, then ``make report-dir_top REPORT_STAGE=5_1_grt FLOW_VARIANT=grid`` and
``report_check_types -max_slew -max_capacitance -violators`` on global-route parasitics) gave:

.. list-table::
   :header-rows: 1

   * - global route
     - setup at SS
     - hold at SS
     - hold at FF
     - slew pins over 320 ps
   * - M8 pairs at 5.928 um, no buffers on tied outputs
     - +16 ps
     - +24 ps
     - +10 ps
     - 4 (up to 566 ps)
   * - M8 pairs at 5.928 um, tied outputs buffered
     - +35 ps
     - +23 ps
     - +10 ps
     - 1 (``place4902/A``, 326 ps)
   * - the final grid, tied outputs buffered
     - +75 ps
     - +19 ps
     - +10 ps
     - 0

Global routing of the last run converged with no overflow after ten extra iterations (M6 12.8%, M7 5.6%), and
no pin broke the capacitance limit. Route 1's sign-off missed hold by 1.4 ps with
margins of 0.01 and 0.02 ps, and with the 10 ps margin the next run is expected to meet hold from its own final
stage without an ECO.
If an ECO is still needed, ``flow/scripts/eco.tcl`` needs the lookup above, and GRT-0703 remains a risk at the
top.

Route 3
-------

Route 3 rebuilt the top from synthesis with ``make dir_top-finish NUM_CORES=4`` in a fresh clone, whose
``build/`` held only links to the partitions' work folders, so every top script came from the repository.
Synthesis ran at commit 266b195 and the later stages at 2b6b38a, which differs from it only in the bank's
files. The clone's ECO files were later replaced by those of the bank's ECO stage, which the top does not
read. It was built on the partitions' ``base`` stages (bank route 5 and tracker run 6, before their ECO and Vt
stages) with the grid, the buffers on tied partition outputs and the margins described above. Read at
global route (``make report-dir_top REPORT_STAGE=5_1_grt``):

.. code-block:: text

   slow setup wns 0.155 ns, tns 0.000 ns
   slow hold wns 0.025 ns, tns 0.000 ns
   fast setup wns 0.367 ns, tns 0.000 ns
   fast hold wns 0.010 ns, tns 0.000 ns
   cells 9970, cell area 1535.9 um2, macro area 72246.3 um2, utilization 84.9%

Global routing left no overflow (11.93% of the resources used). Detailed routing on 4 threads ended with no
violation after five iterations in 77 minutes, and the flow wrote the merged GDS:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7397.
   [INFO DRT-0199]   Number of violations = 1146.
   [INFO DRT-0199]   Number of violations = 646.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.

So the top rebuilds from the repository alone. No sign-off run was made on route 3, so its routed timing,
DRC in the new grid and IR drop are not yet known. The top has not yet been built on the partitions' final stages (bank ``vt``, tracker
``eco``), which ``signoff/partitions.toml`` names.

Layout picture
--------------

``flow/scripts/gds_picture.py`` draws the top from its merged GDS with KLayout. Fill, decap and tap cells are
left out, the top's own cells are drawn over the partitions' in a colour of their own, and the SRAMs, which
have no layout in the kit, are drawn from the sizes in their LEFs. The picture above came from route 3's
``6_final.gds`` (1,200 x 238 pixels, 17 KB), with the same command as for route 2's:

.. code-block:: text

   klayout -zz -rd gds=build/dir_top/results/asap7/dir_top/base/6_final.gds -rd out=runs/dir_top_final.png \
     -rd width=1200 -rd lefs="$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef" \
     -rd blocks="dir_bank dir_tracker" -r flow/scripts/gds_picture.py

The README's picture now comes the same way from the release run's merged GDS (``make picture-gds-dir_top TOP_GDS=...``, 1,200 x 238 pixels, 16 KB).

Release run
-----------

The top of the release run, the first built on the partitions' final databases and judged by a whole
sign-off run, is recorded in ``runs/release.rst``. A build of the same kind, started earlier on a clone of
commit 46e8474, reached global routing with no overflow, no setup violation and hold at +9.4 ps, and was
stopped in detailed routing when the machine was restarted. Its logs were lost with the machine.
