# Umnak-SVD engine

`svd_engine` computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It is one flat hard macro on ASAP7 with twelve `fakeram_256x128` SRAMs, two rotation lanes, three accumulators and a rotation unit, closed for 709 ps (1.41 GHz) at the SS corner. A 128-bit load stream fills the matrix, a register port on its own 500 MHz clock starts a job, and a 128-bit unload stream returns the rotated columns, the right vectors and the singular values.

![routed layout of release 1.0](runs/release-1.0.png)

The block is **signed off** at release 1.0. The figures below come from build `fb` of commit 6898208, whose layout inputs commit bd19f0f keeps unchanged, and from the whole sign-off run on it (run record [runs/closure-margin.rst](runs/closure-margin.rst), figures in `runs/signoff.csv`); [runs/release-1.0.rst](runs/release-1.0.rst) records `make signoff` and `signoff run --release` on a clean checkout. The RTL logic is frozen at commit 5469e6d (later commits change assertions only, with an unchanged netlist), and the outline of 285.3 x 167.8 um is derived from it in the specification.

| Target (specification) | Measured | Source |
|---|---|---|
| core_clk 709 ps at SS, setup | +6.8 ps, on `load_data[120]`; +90.6 ps at TT, +133.3 ps at FF | sign-off slack |
| Hold at FF | +9.3 ps, on a scan input in the alpha accumulator | sign-off slack |
| Shift mode at 10 ns, one shift clock on both clock pins | setup +309.8 ps (a functional crossing at its 709 ps bound), lockup step +4,866.9 ps setup and +38.6 ps hold | sign-off slack |
| Registers on port paths within 35.45 ps of the mean clock arrival | 25.8 ps at SS, 24.1 ps at FF | sign-off clocks |
| One 64 x 16 sweep within 18,500 cycles | 17,305 cycles (`FIGURE sweep_cycles`, final pass included) | sign-off goals |
| Outline at most 47,874 um2 | 47,873 um2 | sign-off goals |
| Lane latency fixed, at most 12 | 11 in both lanes | `make check-lane-latency`, RTL assertion |
| Arithmetic stage slack 0 to 105 ps | +5.2 to +58.3 ps at SS, extracted | stage slack report |
| Register fanout at most 24 | 21 | fanout report |
| SLVT at most 25% of cells | 15.6% | final summary, `make check-vt` |
| Utilization 62% of the free area | 62.8% (15,905 of 25,323 um2) | `make check-floorplan` |
| About 82,000 cells | 92,246 synthesized, 109,777 routed with taps, scan, tree and repair | sign-off size, final summary |
| Static IR drop at most 3% per rail | 1.69% on VDD, 1.65% on VSS (estimate: typical SRAM view) | sign-off ir |
| Router DRC, DRC and LVS | 0 router violations; DRC (on 99 of 493 windows) and LVS pass | sign-off drc, lvs |
| Power on the workload at TT | 155.3 mW (estimate: typical SRAM view and 4 mW a macro) | sign-off power |

Utilization is 0.8 points over the 62% that the outline was derived for. The derivation expected 25,389 um2 of free area and 15,741 um2 of cells; the rows of the frozen outline leave 25,323 um2 (0.2 points), and the routed cells grew by 164 um2 (0.6 points), most of it hold buffers that the port clock ECO's final repair adds against the moved clocks.

Open:

- Setup at SS holds by 6.8 ps and hold at FF by 9.3 ps, short of the 10 ps we aimed at. Seven runs, three of them well-founded attempts at the flow, missed it ([runs/closure-margin.rst](runs/closure-margin.rst)).
- Global routing ends 253 tracks over the adjusted capacity, and the global route step's repair leaves 171, in the register channel of A set 0 half 0 (`flow_grt_overflow` in `signoff/pending`). Detailed routing ends with 0 violations.
- The layout uses the small `*xp*` and `*x1p*` sizes that the platform bars to ease congestion, on purpose: with the bar in force the layout took 5% more area and missed setup or the port register limit.
- The sign-off DRC deck runs on 99 of the die's 493 windows a draw; the other windows of this layout were not drawn.
- Four mutants survive that no port-level test can reach; assertions in every run now check the schedule arguments behind two of them ([doc/verification.rst](doc/verification.rst)).
- Only the three reset tests start from random flop values. The other nine testbench runs start from zero, and the status-transfer sweep never placed a register port reset in the phase with request and acknowledge both low.
- The first-reset block of the RTL assertions stands in ten modules, and two reset sweeps of the testbench share their structure (`duplicates`).
- SRAM paths, power and IR drop rest on the macro's typical view only.
- Read in the layout program with one corner loaded, the constraints give output setup at SS of -5.1 ps on `unload_data[20]` where sign-off reads +39.9 ps; the hand-off SDC agrees with that session, so it is pessimistic on outputs by up to 45 ps. We did not find the cause ([doc/integration.rst](doc/integration.rst)).

## Using it

`make test` is the test command and what CI runs (`.ci/run`): the model's checks, the generated files against their generators, the unit testbenches, sign-off's function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and the port clock ECO, `signoff run --early` on the placed DEF, the gates on placed and routed slack, router violations, global route overflow, unrouted nets and open supply pins, the reset tests from a random start on three seeds, the floorplan check on the routed DEF, the scan shift simulation through all 16 chains, and the equivalence check of the routed netlist against the RTL. Each of these own checks is also run once on a bad input and must fail; for the reset tests that run (`make reset-random-fault`) takes eight minutes with its own build and stays outside CI. `make signoff` rebuilds the block to GDS, writes the hand-off views, runs the whole `signoff run` and then the project's own checks. `make views` writes the hand-off views into `build/svd_engine/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, a standalone SDC for each mode, the stage slack and fanout reports, and a table of Liberty arcs against sign-off slacks. `make check-views-sdc` and `make check-abstract` read the SDC and the abstract back. The abstract and both Liberty views of the release are committed in `views/`, and sign-off's rebuilt check compares them with the views just built.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the `signoff` command (the project's sign-off), Verilator, OpenROAD, Python 3 with numpy and the KLayout module, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, micro-architecture, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [tests/README.rst](tests/README.rst): the testbench runs and the case files
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, power, clock and time the block
- [doc/verification.rst](doc/verification.rst): mutants, coverage and known weaknesses of the tests
- [runs/](runs/): the run table, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something
