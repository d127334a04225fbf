Release 1.0
===========

Release 1.0 of ``svd_engine`` is the layout of build fb. We checked it out afresh at commit bd19f0f, with an empty build folder and an empty ``HOME``, and ran ``make signoff``, then ``signoff run signoff/svd_engine.toml --release`` on the same build. The rebuild took the RTL through synthesis, the flow, the port clock ECO and the views, and its final summary equals build fb's line for line. The commits after bd19f0f add records and documents only.

Rebuilding
----------

Release 1.0 is rebuilt from a fresh clone checked out at commit bd19f0f, with ``build/`` empty::

    git clone <repository> svd-1.0 && cd svd-1.0
    git checkout bd19f0f
    make signoff

The commits up to 431abaf change records, documents and the equivalence check's reference only, so a checkout of 431abaf builds the same layout. Release 1.1 changes the RTL and the flow, and its checkouts do not.

make signoff
------------

Every part passed, in 47 minutes from the clone to the last own check.

::

    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    floorplan: 6 passed, 0 failed   (utilization 62.8%: 15905 um2 of cells in 25323 um2)
    scan shift: every chain passed  (cfg_clk 0, 3000 and 7000 ps behind core_clk)
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    PASS hand-off SDC: worst slack within 1 ps of the source constraints in every mode
    make signoff: all passed

The lock is not applicable in a fresh checkout, which has no locked copy beside it; in the working tree the lock check passes on the same files. The own checks are stage slack (+5.2 to +58.3 ps), fanout (21 loads at most), SLVT (15.62%), lane latency (11), the four-state reset run, the floorplan, the scan shift in three phases, the abstract read-back and the hand-off SDC read-back.

=====================================  ================  ==============
Figure                                 Release build     Limit
=====================================  ================  ==============
Setup at SS, func                      +6.8 ps           0
Hold at FF, func                       +9.3 ps           0
Setup at SS, shift                     +309.8 ps         0
Port registers from the mean, SS       25.8 ps           35.45 ps
Clock slew                             30.4 ps           60 ps
IR drop VDD / VSS                      1.69% / 1.65%     3%
Power on the workload, TT              155.3 mW          (estimate)
Cells, routed                          109,777
Die area                               47,873 um2        47,874 um2
Sweep of 64 x 16                       17,305 cycles     18,500
=====================================  ================  ==============

Release run
-----------

``signoff run signoff/svd_engine.toml --release`` on the same build passed in 28 minutes. The release bars allow nothing open; the pending list holds only the project's own row ``flow_grt_overflow``, which sign-off does not judge.

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not run or resting on estimates
-------------------------------

- SRAM timing, power and IR drop rest on the macro's typical view, and sign-off marks them as estimates.
- The DRC deck ran on 99 of the die's 493 windows.
- The project's equivalence check of the routed netlist runs in CI, not in ``make signoff``. On bd19f0f it stopped before the proof, since the reference writer refused the first-reset counters in the RTL assertions' actions. With assertions left out of the reference (commit 0bc5f6c), the routed netlist of the release build was proved equivalent to the RTL in 37 s, and the planted fault was caught. Sign-off's own equivalence and RTL checks passed in both runs above.
- The 10 ps aim for setup and hold, and a global route without overflow, were missed (runs/closure-margin.rst).
