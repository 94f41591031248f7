CI flow and floorplan checks
============================

``make ci-flow`` builds dir_bank from a clean variant (``FLOW_VARIANT=ci``) through placement, then runs
``flow/scripts/ci_checks.tcl`` on the placed database and ``scripts/check_floorplan.py dir_bank --variant ci``.
From a clean variant on 4 threads it took 5 min 48 s and passed both.

``make ci`` adds ``ci-early``: it synthesizes the tracker and the top in the same variant and runs
``signoff run --early`` on the placed bank and on the two netlists. After ``make clean-ci`` the whole target took
9 min 17 s on 8 threads, and every level ended in ``SIGNOFF PARTIAL`` with lock, sdc, constrained and
exceptions passed (placement too for the bank, whose taps were judged).

The first version stopped at global placement. There ``check_power_grid`` failed on both nets with 10,000
unconnected instances each, because globally placed cells do not sit on the rails yet:

.. code-block:: text

   violation type: Unconnected shape
   	srcs: net:VDD
   	bbox = (11.5090, 82.0650) - (12.0490, 82.0830) on Layer M1
   [ERROR PSM-0069] Check connectivity failed on VDD.

The CI run therefore goes on through the resize and detailed placement steps, about 80 seconds more, and judges
the supply on legal rows.

Each gate was seen to fail once:

.. list-table::
   :header-rows: 1

   * - input
     - check
     - result
   * - bank run 2, before ``global_connect`` was added to the placement hooks
     - supply pins
     - FAIL, 1,726 supply pins on no net
   * - ``tests/cases/dir_bank_unmatched.sdc`` (one misspelled port) on the CI database
     - constraints
     - FAIL, ``[WARNING STA-0366] port 'req_vaild' not found.``
   * - the CI database at global placement
     - grid VDD and VSS
     - FAIL, PSM-0069
   * - the CI database with the western SRAM turned from MY to R0 (variant ``bad``, written by a scratch script)
     - ``check_floorplan.py``
     - FAIL, 3 targets missed
   * - ``tests/cases/dir_bank_unconstrained.sdc`` (the clock alone) on the CI database
     - endpoints
     - FAIL, ``Warning: There are 4076 unconstrained endpoints.``
   * - the ``bad`` variant above
     - macros
     - FAIL, ``g_sram\[0\].u_sram.u_macro is PLACED``, 2 illegal

.. code-block:: text

   FAIL keep-outs: 4064 cells within 2.0 um of 4 macros, first place1040 at g_sram\[0\].u_sram.u_macro
   FAIL facing pair: g_sram\[0\].u_sram.u_macro R0 and g_sram\[1\].u_sram.u_macro R0, pins west and west, column 10.7 um
   FAIL srams fixed: PLACED, FIRM, FIRM, FIRM
   FAIL dir_bank: 3 targets missed

CI dry runs of the closure work
-------------------------------

``.ci/run`` on a clean clone with an empty HOME, run beside other flow runs on the same machine:

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - wall time
   * - 266b195 (bench cases, ``prove-payload-bit`` in the test list)
     - 10 passed, 0 failed
     - 20 min 4 s
   * - fe94856 (Vt-swap stage, partition variants from ``signoff/partitions.toml``)
     - 10 passed, 0 failed
     - 22 min 52 s
   * - 102fc78 (``make signoff`` under ``make -j3``, thread counts by level), at the lowest priority beside the release run
     - 10 passed, 0 failed
     - 21 min 37 s
   * - 3ada3e9 (release run records, the top's global-route fixes)
     - 10 passed, 0 failed
     - 22 min 58 s
   * - 111a28a (the slew limit on every pin of the top, flat timing's slew check), beside the top's detailed routing
     - 10 passed, 0 failed
     - 15 min 31 s
   * - 53f4eb0 (the top's Vt stage, its variant in ``signoff/partitions.toml``), beside the top's sign-off run
     - 10 passed, 0 failed
     - 16 min 28 s
   * - a624037 (final top's records, pending with the tracker's mutants and the top's level only)
     - 10 passed, 0 failed
     - 16 min 39 s
