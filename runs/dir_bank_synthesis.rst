dir_bank first synthesis
========================

The bank was synthesized with ``make dir_bank-synth`` at ``WAYS`` = 8, the planned organization and the largest
value that four SRAMs hold. Synthesis maps for 1,176 ps at SS with the delay script of ABC, no adder map and
LVT, RVT and SLVT cells, and DFFHQx4 is excluded so that every flop has a scan twin.

.. code-block:: text

      3183  928.163   DFFHQNx1_ASAP7_75t_L
        21    5.511   ICGx1_ASAP7_75t_R
         4  5.5E+03   fakeram_256x128
     13480 7.57E+03 cells

The second synthesis, on the RTL as it stood when the placement runs were made, gave 13,680 cells with the
same 3,183 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - first synthesis
     - second synthesis
   * - cells
     - 23,000
     - 13,480
     - 13,680
   * - flops
     -
     - 3,183
     - 3,183
   * - cell area (Liberty)
     - 2,300 um2
     - 1,954 um2
     - 1,968 um2
   * - cell area after the scan swap (LEF)
     - 2,580 um2
     - 2,301 um2
     - 2,315 um2

Six and seven ways were synthesized as well, on the same RTL, in variants of their own
(``FLOW_VARIANT=ways6`` and ``ways7``, synthesis only):

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - SRAMs
     - cells
     - flops
     - cell area (Liberty)
   * - 6
     - 3
     - 11,218
     - 2,698
     - 1,615 um2
   * - 7
     - 4
     - 12,244
     - 3,009
     - 1,767 um2
   * - 8
     - 4
     - 13,680
     - 3,183
     - 1,968 um2

The bank is 41% below its cell estimate at the largest ``WAYS`` that the four SRAMs allow, so ``WAYS`` stays
at 8, and the figure is reported as it is. The cell area is 14% below the estimate because ASAP7 cells average
0.14 um2 here, not 0.1 um2, so the outline changes far less than the count.

At 240 flops a chain the bank needs 14 chains, and ``BANK_SCAN_CHAINS`` is 16. Sixteen chains of 199 flops
stay within the limit of 250.
