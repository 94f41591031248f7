dir_bank clock tree trials
==========================

Three clock-tree runs were made on bank run 5 (``make dir_bank-do-cts``) to try the clock hooks. The tree is
built with LVT buffers up to BUFx12 and clock wires estimated on M5. The SRAM clock pins leave the net before
the tree is built (``flow/scripts/cts_prepare.tcl``), and after it ``flow/scripts/cts_finish.tcl`` puts them
back, reads the SDC again with ``::clock_tree_built`` set and the clocks propagated, and repairs setup and
hold. None of the three closes. They are kept as a record, and no view was written from them.

Run 1 hung each SRAM on the leaf net of the nearest register that shared its clock. Hold repair found 1,705
failing endpoints, most of them SRAM inputs, and stopped at the buffer limit:

.. code-block:: text

       final |       0 |    3300 |            0 |    +3.0% | -64.747 | -22466.568 | g_sram[3].u_sram.u_macro/wd_in[40]
   [INFO RSZ-0032] Inserted 3300 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Run 2 freed the HB delay cells for the repair and raised the limit to 40% of the design. Hold repair then
finished with 1,709 buffers, but at -45 ps. The reason is the tree itself: the write-data registers sit
behind their clock gates at 163 ps (FF), while the register leaf that the SRAM joined arrived at 282 ps.

.. code-block:: text

                   162.983  162.983   clock network delay (propagated)
               ^ write_data[443]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                   281.643  281.643   clock network delay (propagated)
               ^ g_sram[3].u_sram.u_macro/clk (fakeram_256x128)
                            -126.430   slack (VIOLATED)

Run 3 puts each SRAM on the net at the clock input of the gate that clocks most of its write data
(``g_write[k].u_write_gate``). Hold buffers fell to 616.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - hold buffers
     - worst setup
     - worst hold
   * - 1
     - nearest register leaf
     - 3,300, stopped (RSZ-0060)
     - not reached
     - -0.065 ns when stopped
   * - 2
     - nearest register leaf, HB cells
     - 1,709
     - -0.090 ns after repair
     - -0.045 ns after repair
   * - 3
     - clock input of the write-data gate
     - 616
     - -0.095 ns at SS (TNS -1.640 ns)
     - -0.040 ns at SS (TNS -11.200 ns), -0.027 ns at FF

Two faults remain, and both come from the clock gates. The tree builder gives the 21 gates a short tree of
their own near the root (122 ps at SS), while the registers arrive at about 340 ps. ``req_valid`` and
``fill_valid`` drive the enables of the input-queue gates without a register, and the port budget counts from
the registers' mean arrival, so each enable loses some 220 ps (-95 ps at ``u_host_queue.g_entry[2].u_gate``).
The queue entries behind those gates arrive later than the mean, so the ``req_data`` inputs fail hold by
27 ps, and the repair stopped there (RSZ-0064). Balancing the gates into the register tree, or a register on
the valid inputs, would answer both. Neither was tried.
