signoff-final: whole sign-off passes on the derived outline
===========================================================

The same layout inputs as signoff-full, with the one change that run called
for: the port clock ECO repairs setup with 15 ps in hand (commit d013e02),
since the metal fill after it had taken 8 ps. The build is ``make final
FLOW_THREADS=8 DESIGN_BUILD=build/main9`` at commit 9134905, from synthesis
to GDS on an empty build folder. A clean checkout of the same commit, built
by ``.ci/run``, gave a ``6_final_summary.txt`` identical to it. Commits
933c749 and cf40eeb after it change only the scan check's make rules and
the floorplan stamp, not the layout's inputs.

The whole run is ``signoff run signoff/svd_engine.toml --record`` with the
build at the default ``build/svd_engine`` (28 minutes, both modes, SS, TT
and FF), after ``signoff/pending`` was emptied: an earlier run on the same
build failed only on the two setup rows that no longer had a miss under
them.

The layout
----------

.. image:: signoff-final.png

Macros in the north row, lane 0 (blue) and lane 1 (cyan) in the south
east, the rotation unit (red) in the south, the accumulators and tree
(orange) under the macros, the keep-out (magenta) in the south west corner.

The flow's summary (``6_final_summary.txt``)::

    setup WNS at SS          1.7 ps
    setup TNS at SS          0.0 ps
    hold WNS at FF           5.4 ps
    hold WNS at SS           23.8 ps
    router DRC violations    0
    global route overflow    247
    unrouted nets            0
    open supply pins         0
    cells                    109318
    cell area                15749 um2
    utilization of rows      62.4 %
    SLVT share               15.5 % (16908 cells)

The overflow is counted against the adjusted capacity (the platform's 25%
reserve on M3, M5 and M7, 10% on M2 and M4, none on M6): the global router
reported 230 gcell edges over it by 247 tracks, and 0 edges short of free
tracks. Detailed routing was started from that state, not from zero
overflow, and ended with 0 violations; the congestion is highest near
(126.5, 133.4) um, under the memory row.

The port clock ECO's log (``5_4_eco.log``)::

    port clock ECO: registers on port paths up to 65.9 ps from the mean before, setup -8.0 ps, hold 9.5 ps
    port clock ECO: 35 trials, registers on port paths up to 26.7 ps from the mean after, setup 11.0 ps, hold 5.4 ps

The repair after the moves worked on 73 setup endpoints, not all of which
reached its 15 ps margin, and on 30 hold endpoints with 456 hold buffers,
and routed 903 nets again. The fill after it took setup from
11.0 to 1.7 ps in the flow's extraction, and to +0.5 ps in sign-off's.

Sign-off
--------

From the command's report::

    PASS  slack        42 of 42 items passed
        setup/func/SS pass 0.000511 ns (at least 0), load_data[95] to u_core.u_load.beat_data_q[95]$_DFF_P_/D
        setup/func/TT pass 0.094932 ns (at least 0), unload_ready to u_core.u_unload.output_data_q[2]$_DFFE_PP_/D
        hold/func/FF pass 0.004764 ns (at least 0), u_core.u_load.beat_data_q[107]$_DFF_P_/QN to u_core.u_store.data_q[1294]$_DFF_P_/SI
        setup/shift/SS pass 0.30973 ns (at least 0)
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/core_clk pass 0.025816 ns (at most 0.03545), u_core.u_unload.output_data_q[43]$_DFFE_PP_/CLK at 0.3414, mean 0.3672
        port_skew/func/FF/core_clk pass 0.023514 ns (at most 0.03545)
        slew/func/TT pass 31.474 ps (at most 60)
    PASS  ir           2 of 2 items passed
        drop/VDD pass 1.73 % (at most 3), 12.1 mV at clkbuf_6_6_0_core_clk (115.56, 108.27)
        drop/VSS pass 1.6966 % (at most 3), 11.9 mV at clkbuf_7_6__f_core_clk (115.56, 108)
    PASS  power        total 155.6 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
        note: the deck ran on 99 of the die's 493 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  coverage     lines 100 % (1597 of 1597), branches 100 % (607 of 607)
    PASS  mutants      all 93.333 % (28 of 30 caught), control 90 % (18 of 20 caught)
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS svd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, placement, size, design, grid,
structure, macros, bench, crossings, equiv, electrical, parasitics,
corners, rtl, routing, exceptions, constrained, sdc and goals. The run
wrote its figures to ``runs/signoff.csv``.

What the run leaves thin or unjudged:

* Setup at SS holds by 0.5 ps, on the same load stream input that missed
  by 0.7 ps in signoff-full. Any later change to the layout needs a whole
  run again.
* The deck ran on 99 of the die's 493 windows, drawn by the command. Four
  more draws on the same layout, ``signoff run signoff/svd_engine.toml
  --only drc --seed N -j 4`` for N from 2 to 5 (about 19 minutes each, run
  side by side), passed as well; how many windows the five draws left out
  was not counted.
* Paths through the SRAMs, their power and their part of the IR drop rest
  on the macro's typical views.

The project's own checks on the same layout:

============================  ========================================================
Check                         Result
============================  ========================================================
Floorplan (``check-floorplan``)  6 of 6 pass; 63.0% of the free area (15,957 of 25,323 um2)
Scan shift (``check-scan``)   16 chains pass at three cfg_clk phases; the broken chain fails
Stage slack                   +11.0 to +53.9 ps in every lane stage at SS (extracted)
Fanout                        21 loads at most
SLVT share                    15.47%
Lane latency                  11 in both lanes
Four-state reset run          no control output unknown after reset (5 outputs)
Equivalence (``eqcheck``)     6_final.v equivalent to the RTL, 44 s
============================  ========================================================

``make views`` wrote the hand-off views from this build in 35 s.

``make signoff`` on a fresh clone of commit c4caad3, with an empty build
folder and an empty HOME, rebuilt the block from synthesis to GDS with a
``6_final_summary.txt`` identical to the one above, ended the whole run in
SIGNOFF PASS (28 passed; lock was not applicable in that clone), passed
every own check, and took 35 minutes. ``.ci/run`` on a fresh clone of
commit 78a452c passed in 24 minutes.
