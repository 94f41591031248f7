# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top placed, run 5](runs/dir_top_place.png)

The strip above is the placed top (run 5 in `runs/runs.rst`): u_bank0, u_bank1, the hub with the top's own logic north of u_tracker, u_bank2 and u_bank3.

## Status

The RTL, testbench, protocol models, constraints and the flow through placement are complete for every level, and CI runs them. The bank partition has been routed to GDS and has had one whole `signoff run`. The tracker reached global route and stopped in detailed routing, and the top has been placed but not routed. The design is not signed off: `signoff/pending` lists every miss of the bank's sign-off run with its figure, and the tracker and the top have had no whole run yet. The RTL is not frozen.

The figures below were measured on commit `95ad8ec`, and each names the run that made it (runs are listed in `runs/runs.rst`).

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved | 1,000 | 1,000 | bench `+test=workload` |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL), 2,870 (placed netlists) | bench `+test=mbist`, `make check-mbist CHECK_STAGE=3_place` |
| core clock at SS, placed, func mode | 1.176 ns, WNS no worse than -0.059 ns | bank +0.015 ns, tracker 0.000 ns, top +0.358 ns | bank run 6, tracker run 3, top run 5 |
| setup and hold, routed, every mode and corner | no negative slack | bank: setup -0.035 ns at SS, hold -0.013 ns at FF; tracker and top not routed | bank run 6, route 2, whole sign-off run |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.31%; top not routed | bank run 6, route 2 |
| DRC and LVS | clean | bank clean; tracker and top not routed | bank run 6, route 2 |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, 183 to 239 flops | `make check-scan CHECK_STAGE=3_place` |
| SLVT share | at most 28% of cells | 11.6% placed | `make check-vt-share CHECK_STAGE=3_place` |
| cells at first synthesis, bank (WAYS = 8) | about 23,000 | 13,683 | `runs/dir_bank_synthesis.rst` |
| cells at first synthesis, tracker | about 19,000 | 35,002 | `runs/dir_tracker_placement.rst` |
| cells at first synthesis, top's own logic | about 11,000 | 7,270 | `runs/dir_top_placement.rst` |
| bench coverage, lines / branches | 90% / 90% | top 99.70% / 98.77%, bank 99.04% / 97.96% | `make coverage`, bank sign-off run |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 16 of 20, bank 26 of 30 / 17 of 20 | `make mutants`, bank sign-off run |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 41% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

Figures from the bank's routed run rest on the SRAMs' typical-only timing views and are estimates for every path that touches a macro. Flat timing across both levels (`make flat-timing`) has been run only on placed netlists without parasitics.

## Using it

The tools come with the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off tool, which every check in `signoff/` runs on. `make model` also needs Debian's `rumur`, and the reference model's tests need `pytest`.

| command | what it does |
|---|---|
| `make test` | the test command: the bench at every level, mutants, the reference model's tests, the ring chain bench, the four-state reset check, dir_bank through placement with its gates, and `signoff run --early` on every level |
| `make model` | both Murphi protocol models, outside CI |
| `make place` | every level through placement, partitions first |
| `make dir_bank-<stage>` | any flow stage of one level (also `dir_tracker-`, `dir_top-`) |
| `make checks` | the project's own checks on the final netlists |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dir_pkg.sv` holds every width and encoding |
| `sim/` | the project's simulation models of the two SRAM macros |
| `tb/`, `tests/` | the self-checking testbench of dir_top, the ring chain bench, gate-level benches, reference-model tests and test inputs |
| `model/` | the Python reference model and the two Murphi models |
| `constraints/` | SDC for the func, mbist and shift modes of every level |
| `flow/` | flow settings by level and the hooks for floorplan, grid, scan, clock tree and repair |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's locked limits |
| `doc/` | the specification, interfaces and registers, integration notes, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
