dir_bank placement
==================

.. image:: dir_bank_place.png

The picture shows run 5: cells and M5 straps, with the four SRAMs hatched.

The bank outline is 125.766 x 118.8 um of core, sized for 53% from the cell area after the scan swap. The four
SRAMs stand on the south edge in two facing pairs, and the way logic fills the 27.4 um column between the pins
of each pair. Control and port logic take the rows above.

Runs 1 and 2 used the stock place stage, which repairs only slew and capacitance. At SS the worst paths all
start at ``mbist_start``:

.. code-block:: text

   mbist_start (input)   clear_set[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  -71.20
   mbist_start (input)   clear_set[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  -67.28
                          941.000  941.000 v input external delay
        2    1.426   12.713   28.814  981.147 v input94/Y (BUFx2_ASAP7_75t_L)
        2    1.540   23.165   31.004 1012.151 v _20609_/Y (OR3x1_ASAP7_75t_SL)
        ...
                                   -71.200   slack (VIOLATED)

The partition keeps 20% of the period behind an input port, and this input passes a chain of nine cells into
the directory-clear counter. It is used before any register, although every partition input but the reset
and scan inputs should end in a register, so the path belongs to the RTL's memory-test start and not to
placement. Run 3 added a setup repair after the slew repair (``POST_RESIZE_TCL``), which cut the total
negative slack by a factor of eight and left this path.

The first CI checks on run 2 also found 1,726 supply pins on no net: the port buffers, tie cells and repair
buffers added after the grid was built. Every placement hook now ends with ``global_connect``.

Run 4 is the same flow on the RTL as it stood later, with the signal pins placed after global placement on M3.
Run 5 takes the RTL in which ``mbist_start``, ``ecc_inject`` and ``rsp_credit`` are registered at the partition
edge.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at SS
     - TNS at SS
     - failing endpoints
     - cells
   * - 1, 2
     - stock place stage
     - -0.071 ns
     - -2.318 ns
     - 76
     - 13,669
   * - 3
     - setup repair after slew repair
     - -0.065 ns
     - -0.294 ns
     - 7
     - 13,675
   * - 4
     - later RTL, pins on M3
     - -0.028 ns
     - -0.064 ns
     - 5
     - 13,877
   * - 5
     - ``mbist_start`` registered in the RTL
     - -0.011 ns
     - -0.011 ns
     - 1
     - 13,867

Runs 4 and 5 meet the target of -0.059 ns. The five failing endpoints of run 4 are still the ``mbist_start``
paths (-28 ps). In run 5 one endpoint fails, ``token_valid`` into the token count (``u_tokens.held[3]``,
-11 ps), an input that also feeds logic before its first register. ``scripts/check_floorplan.py dir_bank``
passes on run 5: 53.1% at the floorplan, no cell within 2 um of an SRAM, pins on their edges, 16 chains of 199
or 200 flops (3,187 in all) west to east, layers M2 to M5.

Timing was read with placement parasitics and ideal clocks. Hold was not repaired, since it waits for the clock
tree (-11 ps at FF on the SRAM write data). No clock tree, routing, DRC or IR-drop analysis was run.
