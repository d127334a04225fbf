signoff-full: whole sign-off of the routed block on the derived outline
=======================================================================

The block was rebuilt on the outline derived at RTL freeze (285.3 x
167.8 um), with the fixes that signoff-first called for: scan ports on
their chains' clocks, one kept buffer at every signal port, 20% slew and
capacitance margins, the flop ahead of the lockup latch kept off the
synchronizers, and the port clock ECO on the routed database. The build is
``make final DESIGN_BUILD=build/main6`` (8 threads) at commit 44325d6, and
the whole run is ``signoff run signoff/svd_engine.toml --record -D
layout=build/main6/results/asap7/svd_engine/base/6_final`` (26 minutes,
both modes, SS, TT and FF).

The layout
----------

.. image:: signoff-full.png

The picture is of the build main5 on the same outline, whose placement
differs from main6 only by the chain order near the lockup latch.

The flow's summary (``6_final_summary.txt``)::

    setup WNS at SS          -3.2 ps
    hold WNS at FF           5.4 ps
    router DRC violations    0
    global route overflow    247
    unrouted nets            0
    open supply pins         0
    cells                    109319
    cell area                15749 um2
    SLVT share               15.5 % (16914 cells)

The port clock ECO's log (``5_4_eco.log``)::

    port clock ECO: registers on port paths up to 65.9 ps from the mean before, setup -8.0 ps, hold 9.5 ps
    port clock ECO: clknet_leaf_122_core_clk clknet_leaf_121_core_clk clknet_leaf_120_core_clk kept on clknet_6_11_0_core_clk at -6.8 ps
    port clock ECO: timing repair, 863 nets routed again
    port clock ECO: 35 trials, registers on port paths up to 26.7 ps from the mean after, setup 5.1 ps, hold 5.4 ps

Three leaves of load stream registers in the easternmost channel hung from
one late net and moved together to the net above it. Moved one at a time,
each move had loaded that net and pushed its two siblings to 92 ps.

Sign-off
--------

::

    FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.000669 ns (at least 0), load_data[95] to u_core.u_load.beat_data_q[95]$_DFF_P_/D; 1 of 34283 endpoints miss
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/core_clk pass 0.025873 ns (at most 0.03545), u_core.u_unload.output_data_q[43]$_DFFE_PP_/CLK at 0.3413, mean 0.3672
        port_skew/func/FF/core_clk pass 0.023563 ns (at most 0.03545)
        slew/func/TT pass 31.502 ps (at most 60)
    PASS  ir           2 of 2 items passed
        drop/VDD pass 1.7297 % (at most 3), 12.1 mV at clkbuf_6_6_0_core_clk (115.56, 108.27)
        drop/VSS pass 1.6964 % (at most 3), 11.9 mV at clkbuf_7_6__f_core_clk (115.56, 108)
    PASS  power        total 155.6 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL svd_engine (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, design, grid, structure,
bench, macros, crossings, coverage, equiv, electrical, parasitics,
corners, mutants, rtl, gatesim (24 of 24), routing, exceptions,
constrained, sdc and goals. Hold is +4.8 ps at FF, setup in shift mode
+309.7 ps. The run wrote the main figures to ``runs/signoff.csv``.

The one setup miss is 0.7 ps on an input of the load stream. Its register
sat on a late leaf during clock tree and global route repair, so hold repair
lengthened the input path, and the ECO then moved the leaf earlier. The
ECO's own extraction had setup at +5.1 ps after its repair. The metal fill
that the flow adds after it took 8 ps, so the ECO now repairs setup with
15 ps in hand.

The project's own checks on the same layout, with ``DESIGN_BUILD=build/main6``:

============================  ========================================================
Check                         Result
============================  ========================================================
Floorplan (``check-floorplan``)  6 of 6 pass; 63.0% of the free area (15,957 of 25,323 um2)
Scan shift (``check-scan``)   16 chains pass at three cfg_clk phases
Stage slack                   +6.6 to +53.9 ps in every lane stage at SS (extracted)
Fanout                        21 loads at most
SLVT share                    15.47%
Lane latency                  11 in both lanes
Four-state reset run          no control output unknown after reset
Equivalence (``eqcheck``)     6_final.v equivalent to the RTL, 40 s
============================  ========================================================

``make views`` wrote the GDS, the abstract, Liberty at SS and FF (each in
its own session), the netlist, the SPEF, the three SDC files and the stage
slack and fanout reports into ``build/main6/views`` in 50 s.

The next build, main9, with that margin, passed the whole run
(signoff-final).
