# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top, merged GDS of the final top](runs/dir_top_final.png)

The strip above is the merged GDS of the top of the second end-to-end run (`runs/end_to_end_2.rst`, redrawn by `make picture-gds-dir_top` and equal byte for byte to the first run's final top), drawn by `flow/scripts/gds_picture.py`: u_bank0, u_bank1, the hub with the top's own logic (green) north of u_tracker, u_bank2 and u_bank3, with the partitions' cells in blue and the SRAMs in orange.

## Status

The design is not signed off: the tracker's mutant bar stays open after three attempts, and the top's level check with it. Release 1.0 is commit `6b8a067`, the design, constraints and flow of the figures below. They come from the second end-to-end run (`runs/end_to_end_2.rst`): one `make signoff` of `6b8a067` from a fresh clone with an empty build folder, which ran in one go in 4 h 07 min. It gave SIGNOFF PASS at the bank (and PASS with the release bars, `--release`), SIGNOFF OPEN at the tracker on its mutant bar and SIGNOFF OPEN at the top on its level check alone, and every project check passed on its final netlists: flat timing across both levels in every mode at SS and FF, scan shift through all 92 chains, the memory test of all 18 SRAMs, the four-state reset check, the SLVT share and the hand-off views. Its sign-off figures equal those of the first end-to-end run (`runs/end_to_end.rst`, commit `63d2a02`) and of that run's top after the ECO and Vt stages of `312dca8`.

| level | verdict | open | run |
|---|---|---|---|
| `dir_bank` | SIGNOFF PASS, and PASS with the release bars (`--release`) | nothing | second end-to-end run |
| `dir_tracker` | SIGNOFF OPEN | the mutant bar, 25 of 30 against 85%, after three attempts | second end-to-end run |
| `dir_top` | SIGNOFF OPEN | levels only: the tracker's own run is OPEN | second end-to-end run |

Each miss of a `signoff` check stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved | 1,000 | 1,000 | bench `+test=workload`, at every level |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL); 2,870 with 18 of 18 passing on the final scan-inserted netlists | bench `+test=mbist`; `make check-mbist` in the second end-to-end run, `doc/mbist_run.inc` |
| setup at SS, routed, every mode | no negative slack | bank +0.025 ns, tracker +0.009 ns, top +0.162 ns | sign-off runs of the second end-to-end run |
| hold at SS and FF, routed, every mode | no negative slack | bank +0.007 ns, tracker +0.005 ns, top +0.008 ns | as above |
| port skew at the port registers, `core_clk` | at most 0.0588 ns | bank 0.041 ns, tracker 0.029 ns, top 0.014 ns | as above |
| slew | at most 0.32 ns | bank and tracker met; top worst 0.291 ns (`u_merge.g_bank[1].u_queue.stage_data[25]`), with the limit on every pin, partition pins and ports included | as above |
| flat timing across both levels, extracted parasitics | no negative slack | passes in every mode at SS and FF: setup +26.1 ps at SS, hold +2.5 ps at FF at the least (`scan_in[71]` into u_bank2), no pin over the slew limit | `make flat-timing` in the second end-to-end run |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.24%, tracker 0.66%, top 1.25% (VDD) / 1.55% (VSS) | sign-off runs of the second end-to-end run |
| DRC and LVS | clean | clean at every level (no marker outside the rules that stock blocks break: 13 at the partitions, 17 at the top) | sign-off runs of the second end-to-end run |
| die area (outline at 53% starting utilization) | bank 15,474, tracker 10,351, top 87,430 um2 | as given, each `goals` passes | sign-off runs of the second end-to-end run |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, 183 to 239 flops, every chain shifts on the final netlists | `make check-scan` in the second end-to-end run; `doc/scan_chains.inc` |
| SLVT share | at most 28% of cells | 10.2% of 121,712 cells | `make check-vt-share` in the second end-to-end run |
| cells at first synthesis, bank (WAYS = 8) / tracker / top's own logic | about 23,000 / 19,000 / 11,000 | 13,677 / 34,829 / 7,281 | sign-off runs of the second end-to-end run (`synth_cells`) |
| bench coverage, lines / branches | 90% / 90% | top 99.71% / 98.78%, bank 99.04% / 97.96%, tracker 99.33% / 97.84% | sign-off runs of the second end-to-end run |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 16 of 20, bank 26 of 30 / 17 of 20, tracker 25 of 30 / 16 of 20 | sign-off runs of the second end-to-end run |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 41% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

The RTL was frozen at commit `7527798`. One change followed, at `3aecdf6`, with a timing report as its reason: the tracker's `push_q` drove 81 loads into the enables of the line clock gates, which are clocked about 100 ps before the registers, and four kept register copies now share that load. At 53% starting utilization the frozen netlists give a die of 663.552 x 131.76 um (87,430 um2): bank cores of 125.766 x 118.8 um, a tracker core of 104.328 x 95.04 um and a hub as wide as the tracker, in one row with 8.64 um channels and 5.4 um margins.

Closed: the bank's port skew (gate copies in the SRAM channels), the bank's setup and hold (ECO stage and Vt swaps), the tracker's setup, hold, slew and port buffers (register copies of `push_q`, margins in the flow and a Vt-swap ECO), the top's grid (no DRC marker), the top's netlist names (tied-output buffers and nets apart, `f723e04`), the slew limit at every pin of the top, partition pins and ports included (`04feaa7`: in the release run, top wires delivered edges of up to 1.1 ns into the partitions, which no check saw), the top's setup and hold (its Vt stage), the top's slew on the extracted wires (its ECO stage, `312dca8`), one `make signoff` from a fresh clone run end to end in one go (`63d2a02`, and the release commit `6b8a067`), flat timing across both levels (the top's budgets read as its own run resolves them, `a0401b6`), scan shift and the memory test on the final netlists, one source for the flow variants (`signoff/partitions.toml`), the top built on exactly the databases that the partitions' own runs judged, the scan data budgets made to compose across the levels, bench cases for tracker mutants 13 and 28 and for model finding M1, and tracker mutant 6 proved equivalent (`make prove-payload-bit`).

Open, each in `signoff/pending`:

- dir_tracker: mutants, 25 of 30 against 85% (both end-to-end runs), after three attempts (`doc/verification.rst`). No simulated stimulus reached a survivor's difference, and 1, 14, 23 and 29 are argued unobservable.
- dir_top: levels, because the tracker is OPEN (second end-to-end run).

Also open, and not checks of `signoff`:

- The top's global-route stage did not repeat exactly between the top of `53f4eb0` and the end-to-end runs (setup +162 ps against +41 ps at SS), for a cause not found; the two end-to-end runs repeated each other.
- The top reads hold at a partition's input pin through the partition's view up to 17 ps better than flat timing at FF, because the view lumps the partition's port wire on the pin (`runs/end_to_end_2.rst`). The top's Vt stage keeps 20 ps there; two paths (`scan_in[71]`, `scan_in[23]`) sit behind port buffers that already have the slowest flavor, and hold buffers with that margin in the top's ECO stage were not tried.

The smallest margins are in hold: +2.5 ps at FF in flat timing, +5.5 ps at FF in the tracker's own sign-off and +8.0 ps at FF in the top's.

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
| `make vt-dir_bank` | Vt swaps on a level's ECO layout, in the flow variant vt, with no wire moved (also `vt-dir_tracker`, `vt-dir_top`) |
| `make checks` | the project's own checks on the final netlists: scan shift, MBIST, four-state reset, SLVT share and flat timing with extracted parasitics |
| `make signoff` | every level to GDS, each level's ECO and vt stages as `signoff/partitions.toml` names them, the partitions' views, a whole `signoff run` of each level, `make checks` and `make handoff` |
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
