# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top routed, route 1](runs/dir_top_final.png)

The strip above is the routed top (route 1 in `runs/runs.rst`): u_bank0, u_bank1, the hub with the top's own logic north of u_tracker, u_bank2 and u_bank3.

## Status

Every level has been taken through scan stitching, clock trees, routing and GDS, and each has had a whole `signoff run`. The design is not signed off: the items that each run left open stand in `signoff/pending` with their figures, and the run records in `runs/` give the reports.

The RTL is frozen at commit `7527798`, the last commit that changed `rtl/`. A later RTL change needs a reason from a report, a review or a failing test. At 53% starting utilization the frozen netlists give a die of 663.552 x 131.76 um (87,430 um2): bank cores of 125.766 x 118.8 um, a tracker core of 104.328 x 95.04 um and a hub as wide as the tracker, in one row with 8.64 um channels and 5.4 um margins.

Each figure below names the run that made it (runs are listed in `runs/runs.rst`, and their records are in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved | 1,000 | 1,000 | bench `+test=workload` |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL), 2,870 (final netlists, 18 of 18 pass) | bench `+test=mbist`, `make check-mbist` |
| setup at SS, routed, every mode | no negative slack | bank +0.002 ns, tracker -0.027 ns, top +0.077 ns | bank route 4 with ECO, tracker run 5, top route 1; whole sign-off runs |
| hold at FF, routed, every mode | no negative slack | bank +0.004 ns, tracker -0.003 ns, top -0.001 ns | as above |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.32%, tracker 0.66%, top 0.89% from 26 bumps | as above |
| DRC and LVS | clean | bank and tracker clean; top LVS clean, DRC fails in its own grid | as above |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, longest 239 flops, each shifted | `make check-scan` on the sign-off runs' final netlists |
| SLVT share | at most 28% of cells | 11.1% of 115,815 cells | `make check-vt-share` on the final netlists |
| cells at first synthesis, bank (WAYS = 8) | about 23,000 | 13,683 | `runs/dir_bank_synthesis.rst` |
| cells at first synthesis, tracker | about 19,000 | 35,002 | `runs/dir_tracker_placement.rst` |
| cells at first synthesis, top's own logic | about 11,000 | 7,270 | `runs/dir_top_placement.rst` |
| bench coverage, lines / branches | 90% / 90% | top 99.70% / 98.77%, bank 99.04% / 97.96%, tracker 99.32% / 97.81% | `make coverage`, sign-off runs |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 16 of 20, bank 26 of 30 / 17 of 20, tracker 24 of 30 / 15 of 20 | `make mutants`, sign-off runs |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 41% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

Open items, each in `signoff/pending` with its figure:

- dir_bank: the port skew of two late data registers (65 ps against 58.8 ps).
- dir_tracker: setup (-27 ps), hold (-2.7 ps), slew on 24 scan-enable pins, three unbuffered scan inputs, and mutants (24 of 30 against 85%). Its ECO stage stopped on pin access (DRT-1231) and is not in its sign-off run.
- dir_top: hold (-1.4 ps) and slew (7 pins), since its ECO stage stops in the setup repair (GRT-0703), DRC in its own power grid (M6 strap width and M6 to M7 via spacing, which need a run from the floorplan), and levels, since the top was built on the partitions' views from before their ECO stage.
- Flat timing across both levels (`make flat-timing`) fails setup by 74 ps on scan input paths into u_bank0 in the functional modes, where the hold buffers of both levels add up, and hold by up to 6.6 ps at FF (the tracker's scan paths, and the M2S credit input in shift mode). It is listed in `runs/dir_top_route.rst`.

Figures from the routed runs rest on the SRAMs' typical-only timing views and are estimates for every path that touches a macro. `make signoff` rebuilds every level from a clean checkout and runs every check, but it has not been run end to end in one go: the results above come from the stages run one at a time, as `runs/` records.

## Using it

The tools come with the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off tool, which every check in `signoff/` runs on. `make model` also needs Debian's `rumur`, and the reference model's tests need `pytest`.

| command | what it does |
|---|---|
| `make test` | the test command: the bench at every level, mutants, the reference model's tests, the ring chain bench, the four-state reset check, dir_bank through placement with its gates, and `signoff run --early` on every level |
| `make model` | both Murphi protocol models, outside CI |
| `make place` | every level through placement, partitions first |
| `make dir_bank-<stage>` | any flow stage of one level (also `dir_tracker-`, `dir_top-`) |
| `make eco-dir_bank` | the ECO stage on one routed level (also `eco-dir_tracker`, `eco-dir_top`), in the flow variant eco |
| `make checks` | the project's own checks on the final netlists: scan shift, MBIST, four-state reset, SLVT share and flat timing with extracted parasitics |
| `make signoff` | every level to GDS, the ECO stage of the bank, the partitions' views, a whole `signoff run` of each level and `make checks` |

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
