# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top, merged GDS of the release run](runs/dir_top_final.png)

The strip above is the merged GDS of the release run's top (`runs/release.rst`), drawn by `flow/scripts/gds_picture.py`: u_bank0, u_bank1, the hub with the top's own logic (green) north of u_tracker, u_bank2 and u_bank3, with the partitions' cells in blue and the SRAMs in orange.

## Status

The design is not signed off. Release 1.0 is commit `102fc78`, rebuilt from a fresh clone with an empty build folder by one `make signoff` (the release run, `runs/release.rst`), which ran end to end and gave:

| level | verdict | open |
|---|---|---|
| `dir_bank` | SIGNOFF PASS, and PASS with the release bars (`--release`) | nothing |
| `dir_tracker` | SIGNOFF OPEN | the mutant bar, 25 of 30 against 85%, after three attempts |
| `dir_top` | SIGNOFF FAIL | the netlist names 11 tied-output buffers like other nets, which stops every check that reads it; 12 pins over the slew limit; the tracker's level is OPEN |

The top's two global-route fixes that followed (commit `f723e04`) were tried at global route only and have had no release run. Every figure below comes from the release run unless its row names another run. Each miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved | 1,000 | 1,000 | bench `+test=workload`, release run at every level |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL); the scan-inserted netlists of the release run were not simulated (the top's netlist does not compile); 2,870 with 18 of 18 passing on earlier netlists | bench `+test=mbist`; `doc/mbist_run.inc` from bank route 4 with ECO, tracker run 5 and top route 2 |
| setup at SS, routed, every mode | no negative slack | bank +0.025 ns, tracker +0.008 ns, top +0.183 ns | sign-off runs of the release run |
| hold at SS and FF, routed, every mode | no negative slack | bank +0.007 ns, tracker +0.007 ns, top +0.008 ns | as above |
| port skew at the port registers, `core_clk` | at most 0.0588 ns | bank 0.041 ns, tracker 0.028 ns, top 0.018 ns | as above |
| slew | at most 0.32 ns | bank and tracker met; top 12 pins up to 0.391 ns | as above |
| flat timing across both levels, extracted parasitics | no negative slack | setup -14.6 ps at SS in func and mbist (tracker to u_bank0 fill data); hold +4.6 ps at FF; shift passes | `make flat-timing` on the release run's netlists, 11 top nets without parasitics |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.24%, tracker 0.66%; top not run in the release run (0.89% in route 1) | sign-off runs |
| DRC and LVS | clean | clean at every level (no marker outside the 13 rules that stock blocks break) | sign-off runs |
| die area (outline at 53% starting utilization) | bank 15,474, tracker 10,351, top 87,430 um2 | as given, each `goals` passes | sign-off runs |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, 183 to 239 flops; bank and tracker chains shifted on the release netlists, the top's not compiled | `make check-scan`; `doc/scan_chains.inc` from route 1's netlists |
| SLVT share | at most 28% of cells | 10.5% of 118,919 cells | `make check-vt-share` on the release netlists |
| cells at first synthesis, bank (WAYS = 8) / tracker / top's own logic | about 23,000 / 19,000 / 11,000 | 13,677 / 34,829 / 7,270 | sign-off runs (`synth_cells`), `runs/dir_top_placement.rst` |
| bench coverage, lines / branches | 90% / 90% | top 99.71% / 98.78%, bank 99.04% / 97.96%, tracker 99.33% / 97.84% | sign-off runs |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 16 of 20, bank 26 of 30 / 17 of 20, tracker 25 of 30 / 16 of 20 | sign-off runs |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 41% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

The RTL was frozen at commit `7527798`. One change followed, at `3aecdf6`, with a timing report as its reason: the tracker's `push_q` drove 81 loads into the enables of the line clock gates, which are clocked about 100 ps before the registers, and four kept register copies now share that load. At 53% starting utilization the frozen netlists give a die of 663.552 x 131.76 um (87,430 um2): bank cores of 125.766 x 118.8 um, a tracker core of 104.328 x 95.04 um and a hub as wide as the tracker, in one row with 8.64 um channels and 5.4 um margins.

Closed: the bank's port skew (gate copies in the SRAM channels), the bank's setup and hold (ECO stage and Vt swaps), the tracker's setup, hold, slew and port buffers (register copies of `push_q`, margins in the flow and a Vt-swap ECO), the top's grid (no DRC marker in the release run), the top's hold (+7.6 ps at FF), one source for the partitions' flow variants (`signoff/partitions.toml`), the top built on exactly the databases that the partitions' own runs judged, the scan data budgets made to compose across the levels, bench cases for tracker mutants 13 and 28 and for model finding M1, and tracker mutant 6 proved equivalent (`make prove-payload-bit`).

Open, each in `signoff/pending`:

- dir_tracker: mutants, 25 of 30 against 85% (release run at `102fc78`), after three attempts (`doc/verification.rst`, the third drawn at `102fc78`). No simulated stimulus reached a survivor's difference, and 1, 14, 23 and 29 are argued unobservable.
- dir_top: the names of the tied-output buffers (release run at `102fc78`), fixed in `flow/scripts/grt_top.tcl` at `f723e04` and shown at global route only (trial in `runs/release.rst`). Until a top is routed with it, rtl, structure, crossings, equiv, gatesim, power, IR drop and parasitics are unjudged at the top, and the MBIST and scan simulations of the top's netlist do not compile.
- dir_top: slew, 12 pins up to 0.391 ns (release run at `102fc78`). The top's last global-route hook repairs slew 35% below the limit since `f723e04`, shown at global route only (trial in `runs/release.rst`).
- dir_top: levels, because the tracker is OPEN, and the record of its figures in `runs/signoff.csv`, which still holds route 1's (release run at `102fc78`).
- Flat timing (`make flat-timing` on the release run's netlists, `102fc78`): setup -14.6 ps at SS in func and mbist on five paths from the tracker into u_bank0, through a long top net whose slow edge reaches a hold buffer of the bank. Hold passes at SS and FF in every mode.
- The top's scan and MBIST simulations, hand-off Liberty views and read-back checks (release run at `102fc78`), held back by the tied-output names.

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
