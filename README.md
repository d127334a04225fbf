# Umnak-SVD engine

`svd_engine` computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It is one flat hard macro on ASAP7 with twelve `fakeram_256x128` SRAMs, two rotation lanes, three accumulators and a rotation unit, closed for 709 ps (1.41 GHz) at the SS corner. A 128-bit load stream fills the matrix, a register port on its own 500 MHz clock starts a job, and a 128-bit unload stream returns the rotated columns, the right vectors and the singular values.

![routed layout of release 1.2, with the cells of its ECO in red](runs/release-1.2.png)

The block is **signed off** at release 1.2. Release 1.2 adds one read-only status bit, `STATUS.nonfinite_input` (bit 8), set by a load beat that holds an infinity or a NaN, and is an ECO of release 1.1: its RTL and testbench are release 1.1's with the patch `eco/release-1.2.patch`, and its layout is release 1.1's routed database with 59 cells added and one removed, no cell of release 1.1 moved or resized, the pins, their order and the outline unchanged, and sign-off's frozen check judged and passing ([runs/release-1.2.rst](runs/release-1.2.rst)). The figures below come from build `r13` and its whole sign-off run. `make signoff` on a clean checkout of commit 9d860b3 rebuilt both layouts bit for bit and passed sign-off and every own check, and `signoff run --release` passed on that build; later commits change records and documents, and 64e79b1 tidies the two ECO scripts, from which the ECO gave the same cone table and routed DEF byte for byte on build r13. Release 1.1 (build `r12`, [runs/release-1.1.rst](runs/release-1.1.rst)) recovered area and power from release 1.0 in the same outline and at the same function, frequency and pins, with a clock gate for each SRAM macro, the SRAM clocks set ahead of their registers, the scan chains ordered by clock leaf and the port clock ECO ([runs/recovery-1.1.rst](runs/recovery-1.1.rst)). The RTL of release 1.1 is as frozen at 5469e6d with the macro clock gates of cc196cc; the outline of 285.3 x 167.8 um is derived in the specification. `make final FLOW_VARIANT=base` in this checkout rebuilds release 1.1's layout, and a checkout of commit 4586da2 rebuilds and signs off release 1.1 with `make signoff`. Release 1.0 (build `fb`) is rebuilt from a checkout of commit bd19f0f ([runs/release-1.0.rst](runs/release-1.0.rst)).

| Target (specification) | Release 1.0 | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| core_clk 709 ps at SS, setup | +6.8 ps | +13.1 ps, in a lane multiplier's rounding stage (`u_lane1.u_mul0.round_q[56]`); +97.0 ps at TT, +137.7 ps at FF | +13.1 ps on the same path; +96.4 ps at TT, +137.3 ps at FF; the new load-unit path +45.5 ps | sign-off slack |
| Hold at FF | +9.3 ps | +16.7 ps, on a scan step in the rotation unit | +16.7 ps; the new paths +18.4 ps or more | sign-off slack |
| Shift mode at 10 ns, one shift clock on both clock pins | setup +309.8 ps | setup +418.9 ps, hold +16.7 ps | setup +418.8 ps, hold +16.7 ps | sign-off slack |
| Registers on port paths within 35.45 ps of the mean clock arrival | 25.8 ps at SS, 24.1 ps at FF | 31.3 ps at SS, 18.8 ps at FF (303 registers, the first flop of each scan chain included) | 31.3 ps at SS, 18.8 ps at FF | sign-off clocks |
| One 64 x 16 sweep within 18,500 cycles | 17,305 cycles | 17,305 cycles | 17,305 cycles | sign-off goals |
| Outline at most 47,874 um2 | 47,873 um2 | 47,873 um2 | 47,873 um2, unchanged | sign-off goals |
| Lane latency fixed, at most 12 | 11 | 11 in both lanes | 11 in both lanes | `make check-lane-latency`, RTL assertion |
| Arithmetic stage slack 0 to 105 ps | +5.2 to +58.3 ps | +8.5 to +67.1 ps at SS, extracted | +8.5 to +67.1 ps | stage slack report |
| Register fanout at most 24 | 21 | 23 | 23 | fanout report |
| SLVT at most 25% of cells | 15.6% | 15.0% | 15.0% | final summary, `make check-vt` |
| Utilization 62% of the free area | 62.8% | 61.7% (15,630 of 25,323 um2) | 61.7% (15,636 of 25,323 um2) | `make check-floorplan` |
| About 82,000 cells | 92,246 synthesized, 109,777 routed | 92,911 synthesized, 105,468 routed with taps, scan, tree and repair | 105,526 routed; the resynthesized RTL, the equivalence reference, has 95,082 | sign-off size, final summary |
| Static IR drop at most 3% per rail | 1.69% / 1.65% | 1.34% on VDD, 1.34% on VSS (estimate: typical SRAM view) | 1.35% on VDD, 1.34% on VSS (estimate) | sign-off ir |
| Router DRC, DRC and LVS | 0; pass | 0 router violations; DRC (on 99 of 493 windows) and LVS pass | 0 router violations; DRC (on 99 of 493 windows) and LVS pass | sign-off drc, lvs |
| Power on the workload at TT | 155.3 mW | 117.0 mW (estimate: typical SRAM view and 4 mW a macro) | 117.0 mW (estimate) | sign-off power |
| Hold cells (no target) | 7,916 (3,420 at SRAM inputs, 2,587 at scan inputs) | 3,400 (1 at SRAM inputs, 1,533 at scan inputs) | 3,400; the ECO added none | `make report-hold-cells` |
| Global route overflow (no overflow aimed at) | 253 / 171 tracks | 3 when global routing ends, 2 after its repair | release 1.1's; the ECO's incremental route ended with none | final summary |
| Frozen against release 1.1 (ports, pins, pin order, outline, placement, clock tree) | - | - | 59 cells added, 1 removed, 0 resized, 0 moved, 219 nets routed again | sign-off frozen |

From release 1.0 to 1.1 the power falls by 38.3 mW, almost all of it in the SRAMs: the twelve macros take 10.6 mW of the model's energy in the workload against 47.8 mW, the clock network 10.0 mW against 10.4, and the hold cells 0.4 mW against 0.8 (`make report-power-groups`, on sign-off's instance table). The cells take 15,630 um2 against 15,905, of which the hold cells 207 um2 against 522.

Open:

- The ECO places and routes its edits with a command of the layout program's own ([tools/README.rst](tools/README.rst)), which takes every filler out and moves unfixed neighbours. The ECO holds every old cell fixed and puts back each filler that no new cell displaced (81 were). The frozen check leaves fillers out, so the fillers rest on the ECO's own account in its log.
- The ECO's timing procedure `extract` and its cell centre stand again in the port clock ECO, and its output-net helper has the shape of one in the scan stitch (`duplicates`). Both are layout inputs of release 1.1, left as built so that its database rebuilds bit for bit.
- The ECO's copied cones load the core's sampled reset and `cfg_ack`, so `load_ready`, `unload_valid` and `cfg_ack` lose up to 9.3 ps in the Liberty views and `load_ready` 6.5 ps of its setup at FF (still +244.4 ps). The largest change of any Liberty arc is 14.7 ps, on the hold arc of `cfg_addr[2]` (integration notes).
- Global routing ends 3 tracks over the adjusted capacity and its repair leaves 2, at the mouths of two register channels, each one wire over (`flow_grt_overflow` in `signoff/pending`). Detailed routing ends with 0 violations.
- The hand-off SDC is resolved in the open tool, since the layout program chose other reference registers for the port budgets than sign-off. Shift mode takes the functional mode's reference registers, because the open tool times no register behind a clock gate held open ([tools/README.rst](tools/README.rst), integration notes).
- The layout uses the small `*xp*` and `*x1p*` sizes that the platform bars to ease congestion, on purpose: with the bar in force release 1.0's layout took 5% more area and missed setup or the port register limit.
- The sign-off DRC deck runs on 99 of the die's 493 windows a draw; the other windows of this layout were not drawn.
- Five mutants survive that no port-level test can reach; mutant 20, new with the macro clock gates, keeps every clock gate open and changes only power ([doc/verification.rst](doc/verification.rst)).
- The macro clock gates remove the SRAM model's idle-edge energy, which is most of the 38 mW saved. A real SRAM's clock power at an idle edge is not known here, so the saving on silicon may be smaller.
- Clock-gating coverage on the workload leaves about 8 mW in registers clocked while they hold their value (rotation unit, unload buffer, tree, accumulators); gating them more is an RTL change not made here (`make report-gating`).
- Only the three reset tests start from random flop values. The other nine testbench runs start from zero, and the status-transfer sweep never placed a register port reset in the phase with request and acknowledge both low.
- The first-reset block of the RTL assertions stands in ten modules, and two reset sweeps of the testbench share their structure. The stage-slack and fanout checks keep report procedures of their own (`duplicates`). These are the frozen RTL and signed-off checks of the release, left as built.
- SRAM paths, power and IR drop rest on the macro's typical view only.

## Using it

`make test` is the test command and what CI runs (`.ci/run`): the model's checks, the generated files against their generators, the unit testbenches, the mutants of the release 1.2 status bit (`make eco-mutants`), sign-off's function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing, the port clock ECO and the functional ECO of release 1.2, `signoff run --early` on the placed DEF, the gates on placed and routed slack, router violations, global route overflow, unrouted nets and open supply pins, the reset tests from a random start on three seeds, the floorplan check on the routed DEF, the scan shift simulation through all 16 chains, and the equivalence check of the routed netlist against the RTL. Each of these own checks is also run once on a bad input and must fail; for the reset tests that run (`make reset-random-fault`) takes eight minutes with its own build and stays outside CI. `make signoff` rebuilds the block to GDS, writes the hand-off views, runs the whole `signoff run` and then the project's own checks. `make views` writes the hand-off views into `build/svd_engine/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, a standalone SDC for each mode, the stage slack and fanout reports, and a table of Liberty arcs against sign-off slacks. `make check-views-sdc` and `make check-abstract` read the SDC and the abstract back. The abstract and both Liberty views of the release are committed in `views/`, and sign-off's rebuilt check compares them with the views just built.

Every target builds release 1.2 (`FLOW_VARIANT=eco`, the default). Its RTL and testbench are the copy in `build/eco/src` that the patch `eco/release-1.2.patch` makes of `rtl/` and `tb/`, which stay release 1.1's, and its layout starts from release 1.1's routed database, which a make of its own (`FLOW_VARIANT=base`) rebuilds where its inputs changed. `make final FLOW_VARIANT=base` builds release 1.1's layout alone.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the `signoff` command (the project's sign-off), Verilator, OpenROAD, Python 3 with numpy and the KLayout module, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, micro-architecture, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [tests/README.rst](tests/README.rst): the testbench runs and the case files
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, power, clock and time the block
- [doc/verification.rst](doc/verification.rst): mutants, coverage and known weaknesses of the tests
- [runs/](runs/): the run table, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something
