# Umnak-SVD engine

`svd_engine` computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It is one flat hard macro on ASAP7 with twelve `fakeram_256x128` SRAMs, two rotation lanes, three accumulators and a rotation unit, closed for 709 ps (1.41 GHz) at the SS corner. A 128-bit load stream fills the matrix, a register port on its own 500 MHz clock starts a job, and a 128-bit unload stream returns the rotated columns, the right vectors and the singular values.

![placed layout](runs/integ-place.png)

The block is **not signed off**. The figures below come from commit 427443c (run `integ-place`, placement) and the testbench runs of the same RTL. Clock tree, routing, GDS and a whole sign-off run have not been done yet.

| Target (specification) | Measured | Source |
|---|---|---|
| core_clk 709 ps at SS, setup | +21.7 ps WNS after placement, ideal clocks | runs/integ-place.rst |
| Hold at FF | +9.4 ps after routing | runs/backend-final.rst |
| Setup after routing, flow's own extraction | +7.0 ps on core_clk register paths; -249.7 ps overall, on scan_in paths (open) | runs/backend-final.rst |
| Router DRC | 0 violations | runs/backend-final.rst |
| One 64 x 16 sweep within 18,500 cycles | 17,305 cycles (`FIGURE sweep_cycles`, final pass included) | `+test=workload` |
| Lane latency fixed, at most 12 | 11 in both lanes | `make check-lane-latency`, RTL assertion |
| Arithmetic stage slack 0 to 105 ps | +24.5 to +84.8 ps after placement | runs/closure-final.rst |
| Register fanout at most 24 | 24 after placement | runs/closure-final.rst |
| SLVT at most 25% of cells | 12.9% | runs/integ-place.rst |
| Utilization 62% of the free area | 57.3% at placement (open) | runs/integ-place.rst |
| About 82,000 cells | 92,258 synthesized, 107,803 placed with taps and repair | runs/closure-final.rst |
| Static IR drop at most 3% per rail | 1.97% on VDD, 1.51% on VSS, on the first routed layout of commit 4630d30 (estimate: typical SRAM view) | runs/ir-first.rst |
| Sign-off (`signoff run`) | lock, design, bench (12 runs) and mutants pass; `--early` passes on the placed DEF | `make function`, `make early` |

Open:

- `make final` stitches 16 scan chains, builds the clock tree, routes, fills and writes the GDS. The routed block meets setup and hold on register paths, but the scan_in paths miss setup in func mode, because a 600 ps cfg_clk input delay meets the 709 ps crossing bound (`signoff/pending`: flow_setup_slack). CI still stops at placement.
- No whole `signoff run` has been made, so slack with extracted parasitics, the clock, electrical, crossing, structure, gate-level, DRC and LVS checks have not been judged.
- The outline is not frozen: utilization is 57.3% at placement against 62% (`signoff/pending`).
- Four mutants survive that no port-level test can reach ([doc/verification.rst](doc/verification.rst)).
- The RTL assertions fire when the design starts from random flop values before its first reset, so the reset runs start from zero flop values.

## Using it

`make test` is the test command and what CI runs (`.ci/run`): the model's checks, the generated files against their generators, the unit testbenches, sign-off's function checks (lock, design, bench, mutants), synthesis and placement at full size, `signoff run --early` on the placed DEF, the floorplan check, the slack gate and the equivalence check of the placed netlist against the RTL. `make signoff` runs the whole sign-off.

The project needs the ASAP7 platform of OpenROAD-flow-scripts, the `signoff` command, Verilator, OpenROAD, Python 3 with numpy and the KLayout module, and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, arithmetic, micro-architecture, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [tests/README.rst](tests/README.rst): the testbench runs and the case files
- [runs/](runs/): the run table and a record of each run that decided something
