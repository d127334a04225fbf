# Umnak-SVD engine

`svd_engine` computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It is one flat hard macro on ASAP7 with twelve `fakeram_256x128` SRAMs, two rotation lanes, three accumulators and a rotation unit, closed for 709 ps (1.41 GHz) at the SS corner. A 128-bit load stream fills the matrix, a register port on its own 500 MHz clock starts a job, and a 128-bit unload stream returns the rotated columns, the right vectors and the singular values.

![routed layout of release 1.4, with the eleven spare cells in use in red](runs/release-1.4.png)

The block is **signed off** at release 1.4 on build `r20`. Release 1.4 adds the status bit `STATUS.write_ignored` (bit 9), which a write to `SIZE`, `TOL_LO`, `TOL_HI` or `SWEEP_LIMIT` sets when the register port drops it, in metal alone: eleven spare cells of release 1.3's register port and link clusters are joined to the existing nets on M2 to M7 by a scripted ECO on release 1.3's routed database (build `r19`), from a committed change list ([eco/release-1.4.changes](eco/release-1.4.changes)). Every cell, its place and the fill, the ports, pins, outline and the supply layers M8 and M9 are release 1.3's, and sign-off's frozen check finds 0 cells added, removed, resized or moved. The RTL and testbench change is a pair of patches in `eco/` that make applies to a copy, so `rtl/` and `tb/` still hold release 1.3, and make rebuilds release 1.3's routed DEF and checks its SHA-256 against build r19's before the change is applied ([runs/release-1.4.rst](runs/release-1.4.rst)). The figures below come from build r20 and its whole sign-off run. `make signoff` on a clean checkout of commit d02ee4b, with an empty `HOME`, rebuilt build r19's and build r20's routed DEFs byte for byte and passed sign-off and every own check, the spare report, the scan shift and the hand-off read-back included (57 minutes), and `signoff run --release` passed on that build (27 minutes). Commit 6d04818 then changed only the stage that the equivalence check reads in a clean checkout, which `make signoff` does not use: `make signoff` on a clean checkout of 6d04818 rebuilt the same two DEFs byte for byte and passed sign-off and every own check (58 minutes), and `.ci/run` on a clean clone of 6d04818 passed in 59 minutes, the equivalence check proving the ECO's netlist in 87 s and catching its fault. Later commits change documents and one comment in the functional constraints only.

Each release rebuilds and signs off from its final commit with `make signoff`: release 1.3 from 2dea996 (a new layout of release 1.2's function with 27 clusters of spare cells, [runs/release-1.3.rst](runs/release-1.3.rst)), release 1.2 from 20e352d (an ECO on release 1.1's routed database, [runs/release-1.2.rst](runs/release-1.2.rst)), release 1.1 from 4586da2 ([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 from bd19f0f ([runs/release-1.0.rst](runs/release-1.0.rst)). `make signoff FLOW_VARIANT=base` builds and signs off release 1.3 alone from the current commit. The figures of earlier releases are in their records.

| Target (specification) | Release 1.3 (build r19) | Release 1.4 (build r20) | Source |
|---|---|---|---|
| core_clk 709 ps at SS, setup | +18.6 ps; +109.0 ps at TT, +148.9 ps at FF | +19.9 ps; +108.5 ps at TT, +148.2 ps at FF | sign-off slack |
| Hold at FF | +16.9 ps, on a scan step in a lane multiplier | +16.9 ps, the same step | sign-off slack |
| Shift mode at 10 ns, one shift clock on both clock pins | setup +424.1 ps, hold +16.9 ps | setup +424.1 ps, hold +16.9 ps; the changed `SI` links +18.7 ps and more at FF (flow's extraction) | sign-off slack, ECO path report |
| Registers on port paths within 35.45 ps of the mean clock arrival | 20.1 ps at SS, 15.7 ps at FF (302 registers) | 20.1 ps at SS, 15.7 ps at FF; the new flop 1.3 ps from `cfg_clk`'s mean | sign-off clocks |
| One 64 x 16 sweep within 18,500 cycles | 17,305 cycles | 17,305 cycles | sign-off goals |
| Outline at most 47,874 um2 | 47,873 um2 | 47,873 um2, unchanged | sign-off goals |
| Lane latency fixed, at most 12 | 11 in both lanes | 11 in both lanes | `make check-lane-latency`, RTL assertion |
| Arithmetic stage slack 0 to 105 ps | +25.5 to +65.5 ps at SS, extracted | +25.5 to +65.5 ps | stage slack report |
| Register fanout at most 24 | 23 | 23 | fanout report |
| SLVT at most 25% of cells | 19.7% | 19.7% | final summary, `make check-vt` |
| Utilization 62% of the free area, spares counted | 62.0% (15,711 of 25,323 um2, 62.04%) | 62.0%, unchanged | `make check-floorplan` |
| About 82,000 cells | 107,215 routed with taps, scan, tree, repair and spares; 94,077 synthesized | 107,215 routed, the same cells; the resynthesized patched RTL, which only equivalence reads, has 95,850 | sign-off size, final summary |
| Frozen against release 1.3 (metal-only) | - | 0 cells added, removed, resized, moved; ports, pins, pin order, outline, base layers and V7 to M9 unchanged; 35 nets routed again | sign-off frozen |
| Spare cells | 27 clusters, 393 cells, 43.4 um2; every logic cell within 26.2 um of a cluster in the channels, 22.6 um in the end strips and 59.5 um in the logic band | 11 in use (8 of the register port's cluster, 3 of the link cluster), 382 left; 174.8 um of wire added on M2 to M7 | `make report-spares`, ECO wire report |
| Static IR drop at most 3% per rail | 1.29% on VDD, 1.43% on VSS (estimate: typical SRAM view) | 1.29% on VDD, 1.43% on VSS (estimate) | sign-off ir |
| Router DRC, DRC and LVS | 0 router violations; DRC (on 99 of 493 windows) and LVS pass | 0 router violations after the ECO's routing; DRC and LVS pass | sign-off drc, lvs |
| Power on the workload at TT | 117.3 mW (estimate: typical SRAM view and 4 mW a macro) | 117.3 mW (estimate) | sign-off power |
| Hold cells (no target) | 2,748 (1,659 at scan inputs, 2 at SRAM inputs) | 2,748; the change needed no hold fix | `make report-hold-cells` |
| Global route overflow (no overflow aimed at) | 1 track, when global routing ends and after its repair | not read for the ECO's incremental global route; the variant's final summary repeats release 1.3's figure | final summary |

Open:

- Five mutants survive that no port-level test can reach; mutant 20, new with the macro clock gates, keeps every clock gate open and changes only power ([doc/verification.rst](doc/verification.rst)). Sign-off's draw over release 1.4's RTL also drew mutant 97 (the settings' delayed reset), which the bench then missed; `+test=cfg_reset` now sweeps the reset over the core's sampling of a start, and caught it in the simulator.
- Utilization is 62.04%, which is 62.0% to the one decimal of the target and 11 um2 over 62.00% (release 1.3's layout, unchanged by the ECO).
- The spare cells' distance in the logic band is up to 59.5 um because of the band's pitch of 60 um. The channel and strip clusters, which serve the stream and port registers, are whole.
- Global routing ends 1 track over the adjusted capacity, in the register channel of V set 0 near the north edge (`flow_grt_overflow` in `signoff/pending`). Detailed routing ends with 0 violations.
- The nets of the change list were found by a study of release 1.3's netlist that is not committed; the equivalence checks prove the result.
- The hand-off SDC is resolved in the open tool, since the layout program chose other reference registers for the port budgets than sign-off. Shift mode takes the functional mode's reference registers, because the open tool times no register behind a clock gate held open ([tools/README.rst](tools/README.rst)).
- The layout uses the small `*xp*` and `*x1p*` sizes that the platform bars to ease congestion, on purpose: with the bar in force release 1.0's layout took 5% more area and missed setup or the port register limit.
- The sign-off DRC deck runs on 99 of the die's 493 windows a draw; the other windows of this layout were not drawn.
- The macro clock gates remove the SRAM model's idle-edge energy. A real SRAM's clock power at an idle edge is not known here, so the saving on silicon may be smaller.
- Clock-gating coverage on the workload leaves about 8 mW in registers clocked while they hold their value (rotation unit, unload buffer, tree, accumulators); gating them more is an RTL change not made here (`make report-gating`).
- Only the three reset tests start from random flop values. The other nine testbench runs start from zero, and the status-transfer sweep never placed a register port reset in the phase with request and acknowledge both low. The delay of `STATUS` bit 8 after the beat that sets it is checked only against `done`.
- The first-reset block of the RTL assertions stands in ten modules, and two reset sweeps of the testbench share their structure. The stage-slack and fanout checks keep report procedures of their own (`duplicates`).
- SRAM paths, power and IR drop rest on the macro's typical view only.

## Using it

`make test` is the test command and what CI runs (`.ci/run`): the model's checks, the generated files against their generators, the unit testbenches, the mutants of the status bits `nonfinite_input` and `write_ignored` (`make status-mutants`, `make write-ignored-mutants`), sign-off's function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and the port clock ECO, release 1.3's routed DEF against build r19's SHA-256 and the metal-only ECO of release 1.4, `signoff run --early` on the placed DEF, the gates on placed and routed slack, router violations, global route overflow, unrouted nets and open supply pins, the reset tests from a random start on three seeds, the floorplan check on the routed DEF, the spare cell report (`make report-spares`), the scan shift simulation through all 16 chains, and the equivalence check of the routed netlist against the RTL. Each of these own checks is also run once on a bad input and must fail; for the reset tests that run (`make reset-random-fault`) takes eight minutes with its own build and stays outside CI. `make signoff` rebuilds the block to GDS, writes the hand-off views, runs the whole `signoff run` and then the project's own checks. `make views` writes the hand-off views into `build/svd_engine/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, a standalone SDC for each mode, the stage slack and fanout reports, and a table of Liberty arcs against sign-off slacks. `make check-views-sdc` and `make check-abstract` read the SDC and the abstract back. The abstract and both Liberty views of the release are committed in `views/`, and sign-off's rebuilt check compares them with the views just built.

Every target builds release 1.4 by default: release 1.3 from `rtl/` and `tb/`, then the ECO, with the RTL and bench of the patched copy in `build/eco/src`. `FLOW_VARIANT=base` builds, checks and signs off release 1.3 alone (`signoff/svd_engine_base.toml`). `make synth-choices` writes the file of release 1.1's operators that synthesis follows, from release 1.1's RTL at its commit.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the `signoff` command (the project's sign-off), Verilator, OpenROAD, Python 3 with numpy and the KLayout module, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, micro-architecture, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [tests/README.rst](tests/README.rst): the testbench runs and the case files
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, power, clock and time the block
- [doc/verification.rst](doc/verification.rst): mutants, coverage and known weaknesses of the tests
- [runs/](runs/): the run table, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something
