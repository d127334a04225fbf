Release 1.2
===========

Release 1.2 adds ``STATUS`` bit 8, ``nonfinite_input``, which a job sets when a taken load beat holds an infinity or a NaN (*Interface of the SVD engine*, section Status). It is made as a functional ECO on the routed and signed-off database of release 1.1, so the closure of release 1.1 is kept: pins, pin order and outline are unchanged, no cell of release 1.1 moves, and only the nets that the change touches are routed again. The layout is build r13. Its base variant is release 1.1's layout, the routed DEF of build r12 (SHA-256 d3ba1b52...), which ``rtl/`` and the flow as they stand rebuild, and its variant ``eco`` is the ECO on top (*Specification of the SVD engine*, section Release 1.2 change).

Release 1.1 stays buildable. In this checkout ``make final FLOW_VARIANT=base`` rebuilds its layout, and a checkout of commit 4586da2 rebuilds and signs it off with ``make signoff``.

The change
----------

The RTL and testbench change is ``eco/release-1.2.patch``. Synthesis of the patched RTL with the release's script gives 95,094 cells against release 1.1's 92,923. Synthesis restructures logic far from the change, so the changed registers were found by function, on 16,384 random vectors of both netlists (``flow/eco_cones.py``, log ``results/asap7/svd_engine/eco/eco_cones.log``)::

    eco cones: 18205 compare points, 4 differ, 4 registers (3 new), 56 gates to copy, 52 leaves
    eco cones: differs register u_core.u_load.nonfinite_input D
    eco cones: differs register u_link.status_word[16] D
    eco cones: differs register u_regs.cfg_rdata[8] D
    eco cones: differs register u_regs.status_held[16] D

The ECO (``flow/eco_function.tcl``, log ``logs/asap7/svd_engine/eco/5_5_function_eco.log``) copied the 56 gates, added the three flops and removed one gate:

* ``u_core.u_load.nonfinite_input`` stands beside ``u_core.u_load.beat_word_q[0]`` on leaf ``clknet_leaf_33_core_clk`` and joins scan chain 15 behind it.
* ``u_link.status_word[16]`` stands beside ``u_link.job_cols[4]`` on ``clknet_leaf_47_core_clk`` and joins chain 9.
* ``u_regs.status_held[16]`` stands beside ``u_regs.status_held[2]`` on ``clknet_leaf_9__017848_``, behind ``u_regs.u_gate``, and joins chain 11 ahead of its lockup latch.
* ``u_core.u_angle.g_acc[1].u_accumulator.u_adder.y[44]`` moves from chain 11 to chain 7 (20.5 um from its new predecessor), so that the chains stay at 1,019 and 1,020 flops.
* ``_116553_`` (``AO332x1_ASAP7_75t_R``), the old cone of ``cfg_rdata[8]``, drove nothing after the change and was removed.

========================================  =====================================================
Cells added (59)                          count and cell
========================================  =====================================================
Registers                                 3 ``SDFHx1_ASAP7_75t_L``
Inverters                                 20 ``INVx1_R``, 1 ``INVx1_L``, 1 ``INVxp67_L``, 1 ``INVx6_SL``
AND gates                                 8 ``AND2x2_R``, 2 ``AND2x2_L``, 3 ``AND3x1_R``, 4 ``AND4x1_R``, 1 ``AND5x1_R``
OR and NOR gates                          1 ``OR2x2_R``, 1 ``OR2x2_L``, 3 ``OR4x1_R``, 1 ``OR4x1_L``, 1 ``OR5x1_R``, 1 ``OR5x2_SL``, 1 ``NOR2x1_R``
AND-OR gates                              5 ``AO32x1_R``, 1 ``AO221x1_R``
========================================  =====================================================

The setup repair resized three of the new cells (an ``OR5x1_R`` up to ``OR5x2_SL``, and two to another Vt) and inserted none, and hold needed no cell. 59 nets are new, 68 nets of release 1.1 have other pins and one net went with the removed gate. The 68 hold the leaves of the copied cones (the exponent bits of the beat register, the register port's control flops, the buffered ``cfg_addr``, ``cfg_req`` and ``cfg_write`` inputs), the three clock leaves and scan enable nets of the new flops, the scan links that changed, and the data net of ``cfg_rdata[8]``. Sign-off counts 219 nets whose wires differ, the router having moved neighbours of the 128. The new cells displaced 81 fillers, and every other filler came back under its own name and place.

The picture marks the new cells in red: the register port's cluster above the keep-out, and the exponent test in the channels of the memory row beside the load stream's beat register.

.. image:: release-1.2.png

Sign-off of build r13
---------------------

The whole run (``signoff run signoff/svd_engine.toml --record``, 23 minutes) passed with ``frozen`` judged::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS svd_engine: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures are ``cells_added`` 59, ``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 219. ``equiv`` proved the routed netlist against the resynthesized RTL, and the project's own equivalence check proved it against the patched RTL in 29 s. The project's own checks on the same layout passed: stage slack +8.5 to +67.1 ps, fanout 23, SLVT 15.02%, lane latency 11, the four-state reset run, the floorplan (utilization 61.7%, 15,636 of 25,323 um2), the scan shift through all 16 chains, the abstract read-back and the hand-off SDC read-back (handoff -8.9 to +0.6 ps, views -12.1 to +5.3 ps of sign-off).

The new paths in sign-off's timing:

==========================================  ===============  ===============
Endpoint                                    Setup at SS      Hold at FF
==========================================  ===============  ===============
``u_core.u_load.nonfinite_input`` D         +45.5 ps         +23.4 ps
``u_link.status_word[16]`` D                +256.2 ps        +62.7 ps
``u_regs.status_held[16]`` D (crossing)     +596.0 ps        +44.7 ps
``u_regs.cfg_rdata[8]`` D                   +818.7 ps        (unchanged)
New scan links (SI)                         (shift)          +18.4 to +23.7 ps
==========================================  ===============  ===============

make signoff on a clean checkout
--------------------------------

We cloned commit 9d860b3 afresh, with an empty build folder and an empty ``HOME``, and ran ``make signoff``. It rebuilt release 1.1's layout from ``rtl/`` and the flow (routed DEF SHA-256 d3ba1b52..., bit for bit build r12's), synthesized the patched RTL, ran the ECO and wrote the views. The ECO's routed DEF (SHA-256 d17901d5...) is bit for bit build r13's, and sign-off's rebuilt check found the committed views equal to the rebuilt ones. It took 64 minutes, with ``.ci/run`` and a release run sharing the machine for most of them::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 30 passed; not applicable: lock, antenna, levels, faults
    own checks: all passed
    floorplan: 6 passed, 0 failed
    scan shift: every chain passed
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    PASS hand-off views: every port within its bounds of sign-off
    make signoff: all passed

``signoff run signoff/svd_engine.toml --release`` on the same build, in a folder of its own, passed in 22 minutes, with nothing open (the pending list holds only the project's own row ``flow_grt_overflow``)::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` has nothing to judge in a clone outside the project's folder. Commit 64e79b1, after this run, removes code that nothing used from the two ECO scripts. The ECO ran again from it on build r13 and gave the same cone table, scan chain file and routed DEF byte for byte, and the scan shift and equivalence checks passed; ``make signoff`` was not run again from a clean checkout of it. The record check compared the run's figures with those of the whole sign-off of build r13 in ``runs/signoff.csv`` and found all 17 within its 2%. An earlier clean checkout, of ed163ac, whose layout inputs give the same DEF, passed ``make signoff`` in 61 minutes as well, and ``signoff run --release`` on that build passed in 27 minutes.

``.ci/run`` on a clean clone of 9536b67 with an empty ``HOME`` passed in 48 minutes: it rebuilt the same layouts, caught the 13 mutants of ``make eco-mutants``, proved the ECO's routed netlist equivalent to the patched RTL in 32 s and caught the planted fault. Its first run, on ed163ac, failed at the end, because the equivalence check chose its netlist before the flow had run and asked for a placed netlist that the ECO variant never writes; a0c78f6 gives the ECO variant its final netlist.

Before and after
----------------

=====================================  ===============  ===============  ==============
Figure                                 Release 1.1      Release 1.2      Limit
=====================================  ===============  ===============  ==============
Setup at SS, func                      +13.1 ps         +13.1 ps         +10 ps aimed
Setup at TT and FF, func               +97.0, +137.7    +96.4, +137.3    0
Hold at FF, func                       +16.7 ps         +16.7 ps         +10 ps aimed
Setup at SS, shift                     +418.9 ps        +418.8 ps        0
Port registers from the mean, SS, FF   31.3, 18.8 ps    31.3, 18.8 ps    35.45 ps
Clock slew                             27.6 ps          27.6 ps          60 ps
Register fanout                        23               23               24
Stage slack                            +8.5..+67.1 ps   +8.5..+67.1 ps   0 to 105 ps
IR drop VDD / VSS                      1.34% / 1.34%    1.35% / 1.34%    3%
Power on the workload, TT              116.97 mW        116.98 mW        (estimate)
Cells, routed                          105,468          105,526
Cells, synthesized                     92,911           95,082 (reference only)
Cell area with taps                    15,630 um2       15,636 um2
Utilization of the free area           61.7%            61.7%            62%
Hold cells                             3,400            3,400
SLVT share                             15.0%            15.0%            25%
Global route overflow, after repair    2 tracks         2 tracks         (none aimed at)
Router violations                      0                0                0
Sweep of 64 x 16                       17,305 cycles    17,305 cycles    18,500
Lane latency                           11               11               11
=====================================  ===============  ===============  ==============

At the ports the ECO costs up to 6.5 ps on ``load_ready`` (+244.4 ps of setup at FF against +250.9) and 7.1 ps on the register port's outputs (+714.7 ps at SS against +721.8), because the copied cones read the core's sampled reset, which masks ``load_ready`` and ``unload_valid``, and ``cfg_ack``, so those nets gained loads. The Liberty views carry the same changes (*Integration notes*, section Hand-off views).

The synthesized count of release 1.2 is that of the resynthesized netlist, which serves only as the reference for equivalence. The routed layout is release 1.1's with 59 cells more and one fewer. The global route overflow is release 1.1's: the ECO routes its nets incrementally, and that session ended with no overflow. The ECO cost no figure that matters: the setup of the new load-unit path is +45.5 ps. The 0.6 ps that setup lost at TT and the 0.4 ps at FF are on release 1.1's worst path there, from ``unload_ready`` into ``u_core.u_unload.output_data_q[124]``. The net behind the port's input buffer reads 5.76 fF in place of 5.46 fF, since the router moved its wire among the 219 nets it routed again, and the port budget counts from another register nearest the mean clock arrival (``u_core.u_lane0.u_mul1.split_rows[1][9]`` in place of ``u_core.u_lane0.u_mul0.split_rows[1][55]``, 0.1 ps later at TT), because the three new flops moved the mean by 0.03 ps.

Tests
-----

The testbench change is part of the patch. Expected values of existing runs and case files that the bit changed:

* ``tests/cases/special.hdr`` line 4, ``...0204`` to ``...020c``: the case holds an infinity.
* ``tb/svd_engine_tb.sv`` (line numbers of release 1.1): 504, ``status[31:8]`` must be 0, now ``status[31:9]``; 697, ``finish_job`` also compares bit 8; 810, 879, 884, 903 to 906, 914, 915, 1038 and 1533, the register port and reset checks and the status masks take bit 8 (``8'h9f`` to ``9'h19f``, ``0xe3`` to ``0x1e3``); 1272, the second-job loop of ``registers`` runs 12 times in place of 8.
* ``tb/unit/svd_core_tb.sv`` line 212, the status comparison takes the bit, and ``special`` expects ``0x020c``.
* ``tb/unit/svd_crossing_tb.sv`` lines 125, 313 and 344, the word is 17 bits; 432, 435, 639, 678, 680, 714, 790, 814, 818, 826, 946, 959, 981, 1000, 1007, 1011 and 1063, the checks and constants take bit 8.

The new checks, the cases and the 13 mutants of ``make eco-mutants`` are in *Verification notes*, section Release 1.2 status bit. Sign-off's bench, coverage (100% of lines and branches) and mutation check (27 of 30 and 18 of 20) passed in the whole run, and ``make unit``, ``make model-test``, ``make cases-check`` and ``make reset-random`` passed on the patched copy.

Not run or resting on estimates
-------------------------------

- SRAM timing, power and IR drop rest on the macro's typical view, as in release 1.1.
- The DRC deck ran on 99 of the die's 493 windows.
- The Liberty views differ from release 1.1's in table values only, and were compared entry by entry (*Integration notes*, section Hand-off views). The largest change is 14.7 ps, on the falling hold arc of ``cfg_addr[2]`` in the slow view, whose buffered net gained the address decode of the new ``cfg_rdata[8]`` cone.
- The toggle count of the new flops comes from a probe that is not committed.

Cells and nets of the ECO
-------------------------

As the ECO's log lists them (names as in the database, with the brackets of bus registers escaped).

Cells added (59)::

    u_core.u_load.nonfinite_input$_DFFE_PP_ SDFHx1_ASAP7_75t_L, u_link.status_word\[16\]$_DFFE_PP_
    SDFHx1_ASAP7_75t_L, u_regs.status_held\[16\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L, eco__112189_
    INVx1_ASAP7_75t_L, eco__112523_ OR2x2_ASAP7_75t_L, eco__108157_ INVx6_ASAP7_75t_SL, eco__128030_
    AND2x2_ASAP7_75t_L, eco__128032_ INVx1_ASAP7_75t_R, eco__142289_ OR2x2_ASAP7_75t_R, eco__128305_
    OR4x1_ASAP7_75t_L, eco__128304_ OR4x1_ASAP7_75t_R, eco__128306_ OR5x2_ASAP7_75t_SL, eco__129302_
    OR4x1_ASAP7_75t_R, eco__129301_ OR4x1_ASAP7_75t_R, eco__129303_ OR5x1_ASAP7_75t_R, eco__156468_
    AO32x1_ASAP7_75t_R, eco__156469_ INVxp67_ASAP7_75t_L, eco__128029_ AND2x2_ASAP7_75t_L, eco__113296_
    INVx1_ASAP7_75t_R, eco__156470_ AO32x1_ASAP7_75t_R, eco__127255_ AND2x2_ASAP7_75t_R, eco__112957_
    INVx1_ASAP7_75t_R, eco__112956_ INVx1_ASAP7_75t_R, eco__112955_ INVx1_ASAP7_75t_R, eco__140591_
    AND4x1_ASAP7_75t_R, eco__154999_ AND2x2_ASAP7_75t_R, eco__155000_ INVx1_ASAP7_75t_R, eco__112546_
    INVx1_ASAP7_75t_R, eco__155681_ AO32x1_ASAP7_75t_R, eco__110942_ INVx1_ASAP7_75t_R, eco__110945_
    INVx1_ASAP7_75t_R, eco__127282_ NOR2x1_ASAP7_75t_R, eco__127286_ AND4x1_ASAP7_75t_R, eco__111273_
    INVx1_ASAP7_75t_R, eco__111456_ AND3x1_ASAP7_75t_R, eco__110946_ INVx1_ASAP7_75t_R, eco__111457_
    AND2x2_ASAP7_75t_R, eco__127292_ AND2x2_ASAP7_75t_R, eco__111653_ INVx1_ASAP7_75t_R, eco__110963_
    INVx1_ASAP7_75t_R, eco__112184_ INVx1_ASAP7_75t_R, eco__112525_ AND3x1_ASAP7_75t_R, eco__112526_
    AND2x2_ASAP7_75t_R, eco__110943_ INVx1_ASAP7_75t_R, eco__127283_ AND4x1_ASAP7_75t_R, eco__127293_
    AND2x2_ASAP7_75t_R, eco__127318_ AO32x1_ASAP7_75t_R, eco__110944_ INVx1_ASAP7_75t_R, eco__127288_
    AND5x1_ASAP7_75t_R, eco__127289_ AND2x2_ASAP7_75t_R, eco__111699_ INVx1_ASAP7_75t_R, eco__127287_
    AND4x1_ASAP7_75t_R, eco__127294_ AND2x2_ASAP7_75t_R, eco__111667_ INVx1_ASAP7_75t_R, eco__127319_
    AO221x1_ASAP7_75t_R, eco__112187_ INVx1_ASAP7_75t_R, eco__112522_ AND3x1_ASAP7_75t_R, eco__127352_
    INVx1_ASAP7_75t_R, eco__127369_ AO32x1_ASAP7_75t_R

Cells removed (1)::

    _116553_ AO332x1_ASAP7_75t_R

Nets added (59)::

    eco__026920_, eco__027262_, eco__022756_, eco__043141_, eco__043143_, eco__057777_, eco__043419_,
    eco__043418_, eco__043420_, eco__044435_, eco__044434_, eco__044436_, eco__072904_, eco__072905_,
    eco__043140_, eco_u_core.u_load.nonfinite_input__DFFE_PP__QN, eco__027996_, eco__072906_,
    eco__042363_, eco__027668_, eco__027667_, eco__027666_, eco__056043_, eco__071342_, eco__071343_,
    eco_u_link.status_word__16____DFFE_PP__QN, eco__027284_, eco__072079_, eco__025670_, eco__025673_,
    eco__042390_, eco__042394_, eco__025999_, eco__026184_, eco__025674_, eco__026185_, eco__042400_,
    eco__026384_, eco_u_regs.status_held__16____DFFE_PP__QN, eco__025690_, eco__026915_, eco__027264_,
    eco__027265_, eco__025671_, eco__042391_, eco__042401_, eco__042426_, eco__025672_, eco__042396_,
    eco__042397_, eco__026430_, eco__042395_, eco__042402_, eco__026398_, eco__042427_, eco__026918_,
    eco__027261_, eco__042460_, eco__042477_

Nets of release 1.1 with other pins (68)::

    _000043_, _000064_, _000078_, _000110_, _002710_, _002819_, _002820_, _002821_, _002822_, _002823_,
    _002824_, _002825_, _002826_, _002827_, _002828_, _002829_, _002883_, _002884_, _002885_, _002886_,
    _002887_, _002888_, _002889_, _002890_, _002891_, _002892_, _002893_, _004469_, _011296_, _011297_,
    _011298_, _013709_, _013900_, _013902_, _014252_, _014253_, _016151_, _016152_, _016153_, _016154_,
    _016157_, _016158_, _016159_, _016160_, _016161_, _016162_, _016163_, _016202_, _032458_, _032472_,
    _032488_, _033350_, _033354_, _033356_, net961, net962, net963, net964, net965, net966, net1000,
    net5705, net11265, net13128, net14836, clknet_leaf_33_core_clk, clknet_leaf_47_core_clk,
    clknet_leaf_9__017848_

Nets removed (1)::

    _033375_
