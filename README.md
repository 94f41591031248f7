# Johnstone-Dir

Johnstone-Dir is the coherence directory between the home agent and the CXL controller of one x16 port of a server processor. It records which of 32 host core clusters may hold each line of the expander's host-managed (HDM-H) memory, answers the home agent with the clusters to snoop, and reads and writes the device's meta-state with CXL.mem M2S requests. Four directory banks, each a hardened partition with four SRAMs, a tracker partition with two SRAMs and a small top are built in ASAP7 for 850 MHz, with memory BIST over a 200 MHz register ring and full scan.

![dir_top, merged GDS of the final top](runs/dir_top_final.png)

The strip above is the merged GDS of the top from the release run of `cd831a8` (`runs/end_to_end_3.rst`, drawn by `make picture-gds-dir_top` with `flow/scripts/gds_picture.py`): u_bank0, u_bank1, the hub with the top's own logic (green) north of u_tracker, u_bank2 and u_bank3, with the partitions' cells in blue and the SRAMs in orange.

## Status

The design is not signed off: the tracker's mutant bar stays open after three attempts, and the top's level check with it. The figures below are those of release 1.1, one `make signoff` of `cd831a8` from a fresh clone in one go (`runs/end_to_end_3.rst`): the RTL of `3cdcd21`, which judges surplus credit pulses at the edge that samples them and clears the directory when `WINDOW_BASE` changes, shift mode timing `scan_en` at every level, and a top ECO stage that buffers paths into the partitions' input pins to 20 ps of hold. Every project check passed on the final netlists (`make checks`) and in `make handoff`. The top's first sign-off run failed only `record`, because its setup margin moved from the staged layout of `52db07b` (`runs/repair_layout.rst`), and was made again with the run's figures recorded. Release 1.0 (`6b8a067`, `runs/end_to_end_2.rst`) predates these repairs. Commits after `cd831a8` change only tests, run records and documents, so these figures stand for them.

| level | verdict | open | run |
|---|---|---|---|
| `dir_bank` | SIGNOFF PASS, and PASS with the release bars (`--release`) | nothing | release 1.1 |
| `dir_tracker` | SIGNOFF OPEN | the mutant bar, 25 of 30 against 85%, after three attempts | release 1.1 |
| `dir_top` | SIGNOFF OPEN | levels only: the tracker's own run is OPEN | release 1.1 |

Each miss of a `signoff` check stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| host requests per 1,000 cycles, interleaved, passing both checks | 1,000 | 1,000 | bench `+test=workload`, at every level |
| miss to M2S request, register stages | at most 12 | 10 | bench `+test=latency` |
| memory test of 18 SRAMs, core cycles | at most 30,000 | 2,911 (RTL); 2,870 with 18 of 18 passing on the final scan-inserted netlists | bench `+test=mbist`; `make check-mbist`, `doc/mbist_run.inc` |
| setup at SS, routed, every mode | no negative slack | bank +0.024 ns, tracker +0.005 ns, top +0.066 ns | sign-off runs of release 1.1 (`cd831a8`, `runs/end_to_end_3.rst`) |
| hold at SS and FF, routed, every mode | no negative slack | bank +0.005 ns, tracker +0.008 ns, top +0.006 ns | as above |
| `scan_en` tree in shift mode, setup at SS / hold at FF | no negative slack | bank +4,461 / +18.9 ps, tracker +4,429 / +14.1 ps (layout of `52db07b`, `runs/repair_layout.rst`), top flat +3,560 / +35.9 ps (release 1.1) | `make flat-timing` |
| port skew at the port registers, `core_clk` | at most 0.0588 ns | bank 0.044 ns, tracker 0.039 ns, top 0.020 ns | sign-off runs of release 1.1 |
| slew | at most 0.32 ns | met at every level, with the limit on every pin of the top, partition pins and ports included | as above |
| flat timing across both levels, extracted parasitics | no negative slack | passes in every mode at SS and FF: setup +27.5 ps at SS, hold +5.7 ps at FF at the least (between two of the top's merge queue registers), no pin over the slew limit | `make flat-timing` in release 1.1 |
| static IR drop, partition / top | 1.0% / 2.0% | bank 0.26%, tracker 0.66%, top 1.55% | sign-off runs of release 1.1 |
| DRC and LVS | clean | clean at every level | as above |
| die area (outline at 53% starting utilization) | bank 15,474, tracker 10,351, top 87,430 um2 | as given, each `goals` passes | as above |
| starting utilization | 53% | bank 53.1%, tracker 52.6%, top hub 53.0% | `scripts/check_floorplan.py` on the placement runs |
| scan chains | at most 250 flops | 92 chains, longest 239 flops, every chain shifts on the final netlists | `make check-scan`; `doc/scan_chains.inc` |
| SLVT share | at most 28% of cells | 11.5% of 119,569 cells (release 1.1) | `make check-vt-share` |
| cells at first synthesis, bank (WAYS = 8) / tracker / top's own logic | about 23,000 / 19,000 / 11,000 | 13,385 / 35,019 / 7,311 | sign-off runs of release 1.1 (`synth_cells`) |
| bench coverage, lines / branches | 90% / 90% | top 99.71% / 98.79%, bank 99.05% / 98.00%, tracker 99.34% / 97.84% | as above |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 15 of 20, bank 26 of 30 / 17 of 20, tracker 25 of 30 / 16 of 20 | as above |

WAYS is 8, the largest way count that four SRAMs hold. The bank stays about 42% under its cell estimate at that setting, and its size is reported as measured rather than padded. The tracker is about twice its estimate, mostly in its four eight-deep message queues.

The RTL was frozen at commit `7527798`. Two changes followed, each with a reason: at `3aecdf6` a timing report (the tracker's `push_q` drove 81 loads into the enables of the line clock gates, and four kept register copies now share that load), and at `3cdcd21` two specified rules that the design broke (surplus credit pulses were counted when a transfer left one or two edges later, and a change of `WINDOW_BASE` left the old window's entries to answer the new window's lines; `dir_bank` gained a `clear_start` input for the clear). At 53% starting utilization the netlists give a die of 663.552 x 131.76 um (87,430 um2): bank cores of 125.766 x 118.8 um, a tracker core of 104.328 x 95.04 um and a hub as wide as the tracker, in one row with 8.64 um channels and 5.4 um margins.

Closed: the bank's port skew (gate copies in the SRAM channels), the bank's setup, hold and slew (ECO stage and Vt swaps), the tracker's setup, hold, slew and port buffers (register copies of `push_q`, margins in the flow and a Vt-swap ECO), the top's grid (no DRC marker), the top's netlist names (tied-output buffers and nets apart, `f723e04`), the slew limit at every pin of the top, partition pins and ports included (`04feaa7`), the top's setup and hold (its Vt stage), the top's slew on the extracted wires (its ECO stage, `312dca8`), one `make signoff` from a fresh clone run end to end in one go (`63d2a02`, release 1.0 and release 1.1), the surplus credit pulse and the window base change (`3cdcd21`, each with a bench case that fails before it), the `scan_en` tree timed in shift mode at every level, the tied pins of the top's static crossing entry named alone, the four-state reset check on the final netlists, flat timing across both levels at FF (hold buffers at the partitions' input pins, `52db07b`), one source for the flow variants (`signoff/partitions.toml`), the top built on exactly the databases that the partitions' own runs judged, the scan data budgets made to compose across the levels, bench cases for tracker mutants 13 and 28 and for model finding M1, tracker mutant 6 proved equivalent (`make prove-payload-bit`), and the bank's memory test result at 6, 7 and 8 ways, the bit with no SRAM behind it included (`make bank-ways`, `runs/bank_ways.rst`).

Open, each in `signoff/pending`:

- dir_tracker: mutants, 25 of 30 against 85% in the tracker's whole run of release 1.1 (`runs/end_to_end_3.rst`), after three attempts (`doc/verification.rst`). No simulated stimulus reached a survivor's difference, and 1, 14, 23 and 29 are argued unobservable.
- dir_top: levels, because the tracker is OPEN (the top's second whole run of release 1.1).

Also open, and not checks of `signoff`:

- The top reads hold at a partition's input pin through the partition's view up to 17 ps better than flat timing, because the view lumps the partition's port wire on the pin. The top's ECO and Vt stages keep 20 ps there (`52db07b`); without the ECO stage's buffers flat timing missed hold by 2.1 ps at FF into the tracker's S2M tag registers (`runs/repair_layout.rst`).
- A request sampled at the edge after a write that changes `WINDOW_BASE` can still be selected by its bank before the clear starts (read from the RTL, not simulated), so the rule that the base is changed only while the directory is idle stays.
- Global routing does not always repeat exactly at a fixed thread count. The top's did not between the top of `53f4eb0` and the end-to-end runs (`runs/end_to_end_2.rst`). In release 1.1 the bank's global-route database differed from the staged layout of `52db07b` although its log and its clock-tree database were the same, and the top's setup margin moved from +112.8 to +66.2 ps with it (`runs/end_to_end_3.rst`). The cause was not found.
- Top control mutant 97 survives: it keeps `ha_req_ready` high one cycle longer after a change of `WINDOW_BASE`, which no in-rule traffic sees (`runs/repair_layout.rst`).

The smallest margins are in hold, in release 1.1 (`runs/end_to_end_3.rst`): +5.4 ps at FF in the bank's own sign-off, +5.7 ps at FF in the top's and in flat timing, and +7.6 ps in the tracker's.

Figures from the routed runs rest on the SRAMs' typical-only timing views and are estimates for every path that touches a macro.

## Using it

The tools come with the machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and `signoff`, the project's sign-off tool, which every check in `signoff/` runs on. `make model` also needs Debian's `rumur`, and the reference model's tests need `pytest`.

| command | what it does |
|---|---|
| `make test` | the test command: the bench at every level, mutants, the reference model's tests, the ring chain bench, the bank's memory test at 6, 7 and 8 ways, the four-state reset check on the RTL, dir_bank through placement with its gates, and `signoff run --early` on every level |
| `make model` | both Murphi protocol models, outside CI |
| `make place` | every level through placement, partitions first |
| `make dir_bank-<stage>` | any flow stage of one level (also `dir_tracker-`, `dir_top-`) |
| `make eco-dir_bank` | the ECO stage on one routed level (also `eco-dir_tracker`, `eco-dir_top`), in the flow variant eco |
| `make vt-dir_bank` | Vt swaps on a level's ECO layout, in the flow variant vt, with no wire moved (also `vt-dir_tracker`, `vt-dir_top`) |
| `make checks` | the project's own checks on the final netlists: scan shift, MBIST, the four-state reset check (the top's netlist with both partitions' inside it), SLVT share and flat timing with extracted parasitics |
| `make signoff` | every level to GDS, each level's ECO and vt stages as `signoff/partitions.toml` names them, the partitions' views, a whole `signoff run` of each level, `make checks` and `make handoff` |
| `make handoff` | the hand-off views of every level from the databases that the sign-off runs judged, each read back, and the generated tables of `doc/` |
| `make prove-payload-bit` | the equivalence proof of tracker mutant 6, with a bad input for each step (in CI) |

CI runs `.ci/run`, which installs what the tests use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dir_pkg.sv` holds every width and encoding |
| `sim/` | the project's simulation models of the two SRAM macros |
| `tb/`, `tests/` | the self-checking testbench of dir_top, the ring chain bench, the bank bench at 6 to 8 ways, gate-level benches, reference-model tests and test inputs |
| `model/` | the Python reference model and the two Murphi models |
| `constraints/` | SDC for the func, mbist and shift modes of every level |
| `flow/` | flow settings by level and the hooks for floorplan, grid, scan, clock tree and repair |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's locked limits |
| `doc/` | the specification, interfaces and registers, integration notes, design review and protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
