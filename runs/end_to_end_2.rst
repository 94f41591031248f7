Second end-to-end run
=====================

Two changes came before the run, both measured on the final top of ``312dca8`` (the first end-to-end run's
routed top with the ECO and Vt stages of ``312dca8``, ``runs/end_to_end.rst``) and the first run's
partitions.

Flat timing: the top's budgets as the top's own run resolves them
-----------------------------------------------------------------

Flat timing read ``constraints/dir_top/MODE.sdc`` on the flat netlist. Its port budgets count from the
register nearest the mean clock arrival, and on the flat netlist that mean runs over every register of both
levels (121,712 cells), not over the top's registers, from which the top's own sign-off run, its hand-off views
and the specification (section Port budgets) count. On the final top of ``312dca8`` at SS the flat read took a
tracker register at 513.2 ps as the reference, and the top's run took a top register at 527.2 ps
(``u_merge.g_bank[2].u_queue.g_entry[3].value[10]``). The flat check thus let ``scan_in`` change 14 ps
earlier than the top's constraints allow, and read hold -0.4 ps on ``scan_in[71]`` into u_bank2.

``make flat-timing`` now reads the top's constraints as the top's sign-off run wrote them for that mode and
corner (``build/signoff/dir_top/timing/MODE/CORNER/effective.sdc``, in ns), so the budgets count from the
same register at each corner as in the top's run. A reference pin that the flat netlist lacks stops the check.
Both were seen on bad inputs: the effective SDC read in ps made setup -1,113.7 ps (``FLAT TIMING FAIL``), and
an SDC with a reference pin renamed stopped with ``reference pin u_merge.no_such_register/CLK ... is not in
the flat netlist`` and ``FLAT TIMING FAIL``.

``make flat-timing`` on the final top of ``312dca8`` with the change:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - reference register (core_clk)
     - setup worst
     - hold worst
     - before the change
   * - func, SS
     - ``u_merge.g_bank[2].u_queue.g_entry[3].value[10]``
     - +26.1 ps
     - +13.6 ps
     - hold -0.4 ps
   * - mbist, SS
     - as above
     - +26.1 ps
     - +13.6 ps
     - hold -0.4 ps
   * - shift, SS
     - as above
     - +4,753.4 ps
     - +25.4 ps
     -
   * - func, FF
     - ``u_interleave.queue_credits[12]``
     - +372.4 ps
     - +1.5 ps
     - hold +2.9 ps
   * - mbist, FF
     - as above
     - +372.4 ps
     - +1.5 ps
     - hold +2.9 ps
   * - shift, FF
     - as above
     - +4,796.5 ps
     - +8.0 ps
     -

Every mode and corner passes; no pin is over the slew limit. At FF the top's reference is earlier than the
flat mean's, so hold there fell from +2.9 to +1.5 ps (``scan_in[23]`` into ``update_write[3]`` of u_bank1).

Where the levels differ at a partition pin
------------------------------------------

The top's own run reads that path at +18.7 ps at FF through u_bank1's view, 17.2 ps above flat timing. Both
sessions take the same reference (305.0 ps) and the same clock at u_bank1's pin (166.3 ps against about 166
ps). The difference lies on the data side:

- 14 ps at the top's port buffer ``input222`` (BUFx2, LVT): the view gives ``scan_in[9]`` a pin capacitance of
  20.05 fF, the partition's port wire included, as one load at the pin, and the buffer reads 29.4 ps into it.
  In the flat read the same capacitance sits behind the wire's resistance, and the buffer reads 16.8 ps.
- 3.3 ps in the view's hold arc: 144.2 ps at FF for a fall, against 147.5 ps from the flat path (207.9 ps of
  internal clock, 5.6 ps hold and 66.0 ps from the pin to the scan flop).

The top's Vt stage keeps 20 ps of hold at the partitions' input pins for this reason
(``VT_PARTITION_HOLD_MARGIN_dir_top``). Its search took the 200 worst hold paths of each path group to 20 ps
and then dropped those under the top's own 12 ps that did not end at a partition pin. An sta session with
both corners, like the stage's, on that top's final netlist and sign-off SPEF read 478 endpoints under 20 ps at FF, 13 of them partition pins, and
the search returned 4 of the 13, so ``input222`` kept its LVT flavor. The stage now searches the partitions'
1,082 input pins on their own.

Trial of that stage on the ECO layout of the final top of ``312dca8``, in a scratch work folder with the
committed settings (``make vt-dir_top``'s command line): 13 cells slowed instead of 7, the partition pins at
+11.6 ps in the stage's read afterwards (the worst of them behind a port buffer that already has the slowest
flavor), setup at SS unchanged at +161.9 ps, hold elsewhere unchanged. Flat timing of that netlist with the
final top's SPEF at FF: func hold +1.5 to +2.5 ps (``scan_in[23]`` into u_bank1 +1.5 to +5.8 ps; worst now
``scan_in[71]`` into u_bank2, whose port buffer ``input266`` is already RVT), shift +8.0 ps. Vt swaps cannot
give the rest; hold buffers on those paths would need the ECO stage with the partition margin, which was not
tried.

The run
-------

One ``make signoff`` of commit ``6b8a067`` from a fresh clone with an empty build folder and an empty HOME,
started at 09:32 and ended at 13:39 (4 h 07 min, exit 0), in one go. Times of its stages: the bank's sign-off
run ended at 11:08, the tracker's at 11:44, the top's detailed route at 12:30, its ECO and Vt stages at 12:59,
the top's sign-off run at 13:23, then ``make checks`` and ``make handoff``. Closing lines:

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 654 s
   SIGNOFF OPEN dir_tracker (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF OPEN dir_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT TIMING PASS func slow / mbist slow / shift slow / func fast / mbist fast / shift fast
   SCAN SHIFT PASS dir_top: 92 chains, longest 239
   MBIST NETLIST PASS: 18 SRAMs passed in 2870 core cycles
   RESET X PASS: ha_req_ready, ha_rsp_valid, cxl_m2s_req_valid, ring_out_valid and scan_out known through and after reset
   VT SHARE PASS: SLVT 10.2% of 121712 cells over the block, limit 28.0%
   HANDOFF SOURCES PASS: every database is the one that its sign-off run judged
   HANDOFF GDS PASS: dir_top with 5 hardened blocks

The bank's release bars on that run's bank (``signoff run signoff/dir_bank.toml --release``, after the run):
``SIGNOFF PASS dir_bank: 28 passed``.

Figures of the sign-off runs (``report.json``), equal to those of the first end-to-end run's partitions and of
the final top of ``312dca8`` (the top's record check compares them with ``runs/signoff.csv`` and passed):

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
     - +25.4 ps
     - +7.3 ps (FF)
     - 40.7 ps
     - 2,768 um2
     - 0.24%
     - 86.7% / 85.0%
   * - dir_tracker
     - +8.8 ps
     - +5.5 ps (FF)
     - 29.0 ps
     - 5,734 um2
     - 0.66%
     - 83.3% / 80.0%
   * - dir_top
     - +161.9 ps
     - +8.0 ps (FF)
     - 14.2 ps
     - 2,145 um2
     - 1.55%
     - 86.7% / 80.0%

The top's Vt stage slowed 13 cells (``ECO: round 0, 13 cells to a slower flavor, hold 0.0080 ns, at partition
pins 11.6 ps``), as in the trial above, and its routed database before the stages repeats the first run's: the
top's netlist differs from the final top of ``312dca8`` only in those flavors, and the merged GDS picture
(``make picture-gds-dir_top``) came out byte for byte equal to ``runs/dir_top_final.png``. Flat timing of the
run, ``make flat-timing`` inside ``make checks``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst
     - hold worst
   * - func and mbist, SS
     - +26.1 ps
     - +13.6 ps
   * - shift, SS
     - +4,753.4 ps
     - +25.4 ps
   * - func and mbist, FF
     - +372.4 ps
     - +2.5 ps
   * - shift, FF
     - +4,796.5 ps
     - +8.0 ps

The tracker's mutant bar stays open at 25 of 30, and the top's level check with it. Nothing else is open in
``signoff`` or in the project's checks.
