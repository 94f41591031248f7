Bank memory test at 6, 7 and 8 ways
===================================

The testbench of ``dir_top`` builds every bank at ``WAYS`` = 8, where all four bits of ``mbist_pass`` have an SRAM
behind them. A bank with the all-ones default of ``mbist_pass`` removed (bit 3 then unassigned at 6 ways) passed
every test. ``make bank-ways`` (``scripts/bank_ways.sh``, ``tests/dir_bank_ways_tb.sv``) now runs the bank alone at
6, 7 and 8 ways. It runs under Verilator with and without a stuck SRAM cell and at 6 ways under Icarus. That fault
(``tests/cases/bank_unused_pass_bit.sed``) is its bad input. No RTL changed.

The run at commit 0c6e3b5 took 27 s. Nine builds ran side by side.

.. code-block:: text

   PASS ways6: second memory test: mbist_done after 2822 cycles, mbist_pass 1111
   PASS ways7: second memory test: mbist_done after 2822 cycles, mbist_pass 1111
   PASS ways8: second memory test: mbist_done after 2822 cycles, mbist_pass 1111
   PASS ways6_stuck: second memory test: mbist_done after 2822 cycles, mbist_pass 1000
   PASS ways7_stuck: second memory test: mbist_done after 2822 cycles, mbist_pass 0000
   PASS ways8_stuck: second memory test: mbist_done after 2822 cycles, mbist_pass 0000
   PASS ways6_icarus: second memory test: mbist_done after 2822 cycles, mbist_pass 1111
   PASS ways6_bad_unused_pass_bit: caught, BENCH FAIL at core cycle 3087: first memory test: mbist_pass 0111, expected 1111
   PASS ways6_bad_unused_pass_bit_icarus: caught, BENCH FAIL at core cycle 5: unknown output after reset: mbist_done 0, mbist_pass x000, clearing 1

On the bad input, bit 3 reads 0 under Verilator and unknown under Icarus. The target also failed in three other
cases, which were run once by hand and not kept:

- the bench's expected result set to zeros
- a sed that leaves the bank unchanged
- no ``verilator`` on the path

``make test NUM_CORES=8`` on the same commit passed all 11 targets in 19 min 0 s:

.. code-block:: text

   == mutants PASS in 327 s
   == ring-chain PASS in 15 s
   == bank-ways PASS in 30 s
   == reset-x-rtl PASS in 27 s
   == ci PASS in 490 s
   11 passed, 0 failed

The bench sends no traffic. It does not reset the bank during a test or start a test while one runs, and it does
not read the directory after the clear. Because the stuck cell sits in every SRAM, the bench cannot show the
results of two SRAMs swapped. No layout was built and no sign-off run was made, so the figures of release 1.1
(``end_to_end_3.rst``) stand.
