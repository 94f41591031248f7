# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top, merged GDS of route 3](runs/dir_top_final.png)

The strip above is the merged GDS of the top's route 3 (`runs/dir_top_route.rst`), drawn by `flow/scripts/gds_picture.py`: u_bank0, u_bank1, the hub with the top's own logic (green) north of u_tracker, u_bank2 and u_bank3, with the partitions' cells in blue and the SRAMs in orange. Route 3 was built on the partitions' stages before their ECO and vt stages.

## Status

The design is not signed off. `dir_bank` gives SIGNOFF PASS on its final stage. `dir_tracker` gives SIGNOFF OPEN, with only its mutant bar open (25 of 30 against 85%). No top has yet been built on the partitions' final stages, so `dir_top` has no sign-off run of its final form, and `make signoff` has not been run end to end. The open items stand in `signoff/pending` with their figures. The partitions' figures below come from commit `fe94856`, the top's routed figures from route 1 at commit `61da8ae` (on older partition views), route 3's from commits `266b195` (synthesis) and `2b6b38a`, and every row names its run (`runs/runs.rst`, with a record of each run in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved | 1,000 | 1,000 | bench `+test=workload` |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL), 2,870 on scan-inserted netlists with 18 of 18 passing | bench `+test=mbist`; `make handoff-tables` on bank route 4 with ECO, tracker run 5 and top route 2 (`doc/mbist_run.inc`) |
| setup at SS, routed, every mode | no negative slack | bank +0.025 ns, tracker +0.009 ns, top +0.077 ns | bank route 5 with its ECO and vt stages, tracker run 6 with its ECO stage, top route 1; whole sign-off runs |
| hold at SS and FF, routed, every mode | no negative slack | bank +0.007 ns, tracker +0.005 ns, top -0.001 ns | as above |
| port skew at the partitions' port registers | within the limit | bank 0.041 ns, tracker 0.029 ns | sign-off runs above |
| flat timing across both levels, extracted parasitics | no negative slack | setup -73.8 ps (func, scan input into u_bank0), hold -6.6 ps (shift, FF) | `make flat-timing` on bank route 4 with ECO, tracker run 5, top route 1; not run again since |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.24%, tracker 0.66%, top 0.89% from 26 bumps (bank power not counted in that run) | whole sign-off runs above |
| DRC and LVS | clean | bank and tracker clean; top LVS clean, DRC failed in route 1's grid, which has since been redrawn (no routed top checked) | whole sign-off runs above, `runs/dir_top_route.rst` |
| die area (outline at 53% starting utilization) | bank 15,474, tracker 10,351, top 87,430 um2 | as given; the bank's and the tracker's `goals` pass, the top's is not yet judged | sign-off runs above |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, 183 to 239 flops, each shifted | `make check-scan` on route 1's netlists; `doc/scan_chains.inc` |
| SLVT share | at most 28% of cells | 11.1% of 115,815 cells | `make check-vt-share` on route 1's netlists |
| cells at first synthesis, bank (WAYS = 8) / tracker / top's own logic | about 23,000 / 19,000 / 11,000 | 13,683 / 35,002 / 7,270 | `runs/dir_bank_synthesis.rst`, `runs/dir_tracker_placement.rst`, `runs/dir_top_placement.rst` |
| bench coverage, lines / branches | 90% / 90% | top 99.71% / 98.78%, bank 99.04% / 97.96%, tracker 99.32% / 97.81% | `make coverage`, sign-off runs |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 16 of 20, bank 26 of 30 / 17 of 20, tracker 25 of 30 / 16 of 20 | `make mutants`, sign-off runs |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 41% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

The RTL was frozen at commit `7527798`. One change followed, at `3aecdf6`, with a timing report as its reason: the tracker's `push_q` drove 81 loads into the enables of the line clock gates, which are clocked about 100 ps before the registers, and four kept register copies now share that load. At 53% starting utilization the frozen netlists give a die of 663.552 x 131.76 um (87,430 um2): bank cores of 125.766 x 118.8 um, a tracker core of 104.328 x 95.04 um and a hub as wide as the tracker, in one row with 8.64 um channels and 5.4 um margins.

Closed since the first full pass: the bank's port skew (gate copies in the SRAM channels), the bank's setup and hold (ECO stage and Vt swaps), the tracker's hold, slew and port buffers (margins in the flow), the tracker's setup (register copies of `push_q` and a Vt-swap ECO), the top's grid redrawn to the deck's rules (no marker on M6 to M9 or V5 to V8 in the kit's deck run on its floorplan), one source for the partitions' flow variants (`signoff/partitions.toml`), the scan data budgets made to compose across the levels, bench cases for tracker mutants 13 and 28 and for model finding M1, and tracker mutant 6 proved equivalent (`make prove-payload-bit`).

Open, each in `signoff/pending` with its figure:

- dir_tracker: mutants, 25 of 30 against 85%; the survivors are argued unobservable in `doc/verification.rst`.
- dir_top: no run on the partitions' final stages; the hold (-1.4 ps at FF), slew (7 pins up to 0.371 ns), grid DRC and levels rows are route 1's (commit `61da8ae`). Route 3, rebuilt from a fresh clone on the partitions' earlier stages, met setup (+155 ps) and hold (+10 ps at FF) at global route with no overflow and routed clean to GDS, but has no sign-off run. The rows of route 1 (hold, slew, the grid's DRC and levels) stay until a routed top is judged.
- Flat timing across both levels, which needs that top: setup -73.8 ps and hold -6.6 ps from route 1's run, the last one made.
- The ECO stage's incremental global route stops in setup repair with GRT-0703 at every level; the bank's ECO routes globally in full after the repair instead, and the tracker's ECO swaps Vt flavors only.

Figures from the routed runs rest on the SRAMs' typical-only timing views and are estimates for every path that touches a macro.

## Using it

The tools come with the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off tool, which every check in `signoff/` runs on. `make model` also needs Debian's `rumur`, and the reference model's tests need `pytest`.

| command | what it does |
|---|---|
| `make test` | the test command: the bench at every level, mutants, the reference model's tests, the ring chain bench, the four-state reset check, dir_bank through placement with its gates, and `signoff run --early` on every level |
| `make model` | both Murphi protocol models, outside CI |
| `make place` | every level through placement, partitions first |
| `make dir_bank-<stage>` | any flow stage of one level (also `dir_tracker-`, `dir_top-`) |
| `make eco-dir_bank` | the ECO stage on one routed level (also `eco-dir_tracker`, `eco-dir_top`), in the flow variant eco |
| `make vt-dir_bank` | Vt swaps on a level's ECO layout, in the flow variant vt, with no wire moved |
| `make checks` | the project's own checks on the final netlists: scan shift, MBIST, four-state reset, SLVT share and flat timing with extracted parasitics |
| `make signoff` | every level to GDS, each partition's ECO and vt stages as `signoff/partitions.toml` names them, the partitions' views, a whole `signoff run` of each level, `make checks` and `make handoff` |
| `make handoff` | the hand-off views of every level from the databases that the sign-off runs judged, each read back, and the generated tables of `doc/` |
| `make prove-payload-bit` | the equivalence proof of tracker mutant 6, with a bad input for each step (in CI) |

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
