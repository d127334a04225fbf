# Umnak-SVD engine

`svd_engine` computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It is one flat hard macro on ASAP7 with twelve `fakeram_256x128` SRAMs, two rotation lanes, three accumulators and a rotation unit, closed for 709 ps (1.41 GHz) at the SS corner. A 128-bit load stream fills the matrix, a register port on its own 500 MHz clock starts a job, and a 128-bit unload stream returns the rotated columns, the right vectors and the singular values.

![routed layout](runs/signoff-final.png)

The block is **signed off**: the whole `signoff run` ends in SIGNOFF PASS, in both modes and at SS, TT and FF, with `signoff/pending` empty. The figures below come from commit 9134905 (build `main9`, run record [runs/signoff-final.rst](runs/signoff-final.rst)) and that whole run, unless the source says otherwise; the later commits change only make rules, not the layout's inputs. The RTL is frozen at commit 5469e6d, and the outline of 285.3 x 167.8 um is derived from it in the specification.

| Target (specification) | Measured | Source |
|---|---|---|
| core_clk 709 ps at SS, setup | +0.5 ps, on `load_data[95]`; +94.9 ps at TT | sign-off slack |
| Hold at FF | +4.8 ps | sign-off slack |
| Registers on port paths within 35.45 ps of the mean clock arrival | 25.8 ps at SS, 23.5 ps at FF | sign-off clocks |
| One 64 x 16 sweep within 18,500 cycles | 17,305 cycles (`FIGURE sweep_cycles`, final pass included) | sign-off goals |
| Lane latency fixed, at most 12 | 11 in both lanes | `make check-lane-latency`, RTL assertion |
| Arithmetic stage slack 0 to 105 ps | +11.0 to +53.9 ps at SS, extracted | stage slack report |
| Register fanout at most 24 | 21 | fanout report |
| SLVT at most 25% of cells | 15.5% | `make check-vt` |
| Utilization 62% of the free area | 63.0% (15,957 of 25,323 um2) | `make check-floorplan` |
| About 82,000 cells | 92,246 synthesized, 109,318 routed with taps, scan, tree and repair | sign-off size, final summary |
| Static IR drop at most 3% per rail | 1.73% on VDD, 1.70% on VSS (estimate: typical SRAM view) | sign-off ir |
| Router DRC, DRC and LVS | 0 router violations; DRC (on 99 of 493 windows a draw, in five draws) and LVS pass | sign-off drc, lvs |

Open:

- Setup at SS holds by 0.5 ps only, on one input of the load stream; any change to the layout needs a whole sign-off run again.
- The sign-off DRC deck runs on 99 of the die's 493 windows a draw. The whole run's draw and four more (`signoff run --only drc --seed 2` to `5`) passed; how many windows the five draws left out was not counted.
- Four mutants survive that no port-level test can reach ([doc/verification.rst](doc/verification.rst)).
- The RTL assertions fire when the design starts from random flop values before its first reset, so the reset runs start from zero flop values.
- The layout program adds cells of the barred `*xp*` sizes ([tools/README.rst](tools/README.rst)).

## Using it

`make test` is the test command and what CI runs (`.ci/run`): the model's checks, the generated files against their generators, the unit testbenches, sign-off's function checks (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and the port clock ECO, `signoff run --early` on the placed DEF, the gates on placed and routed slack, router violations, unrouted nets and open supply pins, the floorplan check on the routed DEF, the scan shift simulation through all 16 chains, and the equivalence check of the routed netlist against the RTL. Each of these own checks is also run once on a bad input and must fail. `make signoff` rebuilds the block to GDS, runs the whole `signoff run` and then the project's own checks. `make views` writes the hand-off views (GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC, stage slack and fanout reports) into `build/svd_engine/views`.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the `signoff` command (the project's sign-off), Verilator, OpenROAD, Python 3 with numpy and the KLayout module, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, micro-architecture, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [tests/README.rst](tests/README.rst): the testbench runs and the case files
- [doc/integration.rst](doc/integration.rst): what the chip needs to place, power, clock and time the block
- [doc/verification.rst](doc/verification.rst): mutants, coverage and known weaknesses of the tests
- [runs/](runs/): the run table, the sign-off figures (`runs/signoff.csv`) and a record of each run that decided something
