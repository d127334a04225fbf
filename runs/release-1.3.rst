Release 1.3
===========

Release 1.3 is a new layout of release 1.2's function with spare cells placed by plan, so that a fault found after the base masks are made can be fixed in metal alone (*Specification of the SVD engine*, section Floorplan, subsection Spare cells). Ports, pins, pin order, outline, keep-out, macro places, limits and testbench are release 1.2's. The layout is build r19, made from the layout inputs of commit 7d8fcd2, and its whole sign-off run passed::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: all passed
    floorplan: 6 passed, 0 failed
    spare report: PASS
    scan shift: every chain passed
    PASS hand-off views: every port within its bounds of sign-off
    make signoff: all passed

.. image:: release-1.3.png

The picture marks each spare cell as a red square of 4 um, so every cluster shows as one mark: two in each register channel, two in each end strip, six over the logic band and five at the units of the register port, link, sequencer, load and unload, all of which the placer put in the middle of the band.

Source
------

Release 1.2's patch is folded into ``rtl/`` and ``tb/`` (commit 2708df6), which now hold exactly the patched files, and ``signoff lock`` passes. The functional-ECO variant and its scripts left the build. The 13 mutants of the status bit run on ``rtl/`` as ``make status-mutants`` (all caught, 22 s).

The layout without spares
-------------------------

The folded netlist was first laid out without spares, with the flow of release 1.2 (build r14n, the layout inputs of commit cc78fc3)::

    setup WNS at SS          6.2 ps
    hold WNS at FF           17.3 ps
    global route overflow    15
    router DRC violations    0
    cells                    109429
    cell area                15664 um2
    SLVT share               18.9 % (20670 cells)
         utilization 62.7%: 15872 um2 of cells in 25323 um2
    port clock ECO: 51 trials, registers on port paths up to 98.5 ps from the mean after, setup 6.2 ps, hold 17.3 ps

Without a single spare the layout took 62.7% of the free area, against 61.7% for release 1.1's netlist, and it missed the port register limit (35.45 ps) and the setup aim of +10 ps. So the room for spares under 62% was negative, as P2 of the design review feared.

The extra cells come from synthesis. ``scripts/module_cells.py`` gives each gate to the unit whose registers it feeds. Release 1.2's RTL synthesizes to 95,094 cells (30,314.5 um2) against release 1.1's 92,923 (30,180.9 um2), and the change itself is a few gates:

======================================  =======  =======  =======
Unit (gates)                            1.1      1.2      change
======================================  =======  =======  =======
``u_core.u_angle.u_rotation``           20,398   21,375   +977
``u_core.u_angle.g_acc[0..2]``          12,372   13,032   +660
``u_core.u_angle.u_tree``               4,388    4,633    +245
``u_core.u_lane0/1.u_add``              4,055    4,456    +401
``u_core.u_lane0/1.u_mul0/1``           25,378   25,347   -31
``u_core.u_load``                       146      164      +18
``u_link``                              165      174      +9
``u_regs``                              265      257      -8
======================================  =======  =======  =======

The datapath units that the change leaves alone take almost all of it. Synthesis draws the cells of the whole flat design anew for any change of the source, so the cause lies in the synthesis step, and we tried these fixes there, each on the same RTL:

=============================================  =========  ==========  =================
Synthesis of release 1.2's RTL                 cells      area um2    estimate at 709
=============================================  =========  ==========  =================
Release 1.2's script                           95,094     30,314.5    68 ps short
Nine units kept, built in place                96,501     30,435.0    77 ps short
Six control units kept, built in place         95,919     30,334.9    62 ps short
Another draw (seed 1)                          95,214     30,311.9    72 ps short
Four draws, best kept                          95,094     30,314.5    68 ps short
Operators built as release 1.1's (``-like``)   94,089     30,170.7    121 ps short
Same, at the highest effort                    94,089     30,170.7    121 ps short
=============================================  =========  ==========  =================

The estimate includes the synthesis margin of 60 ps, against which release 1.1's netlist read 0 ps to spare. The nine units are the load and unload units, sequencer, lanes, writeback, angle unit, column store, register port and link, and the six control units those without the lanes, angle unit and column store. Units kept apart and built in place still take the times of the whole design, and between release 1.1's RTL and release 1.2's they moved as well (the sequencer by 41 gates, the unload unit by 187 and the rotation unit by 438, with the control units kept), so per-unit synthesis does not keep an unchanged unit's cells, and it costs area. Building the operators as release 1.1's synthesis built them follows 164 of the 219 operators and gives less area than release 1.1's own netlist, though the unit counts still differ (rotation unit +608 gates, with the multipliers 392 fewer). Its estimate is 53 ps worse, but the layout came out ahead on setup. The release takes it (``tools/synth.tcl``, ``tools/synth_choices_release_1.1.txt``).

The clock tree
--------------

The layout without spares also showed why the port registers missed. The tree builder took the delay cell ``HB1xp67`` for 12 branch buffers and ``HB2xp67`` for 6. One of them, ``clkbuf_5_17__f_core_clk`` on the branch to the east end of the memory row, added 105 ps, and the five beat registers of the load unit behind it (``u_core.u_load.beat_data_q[127]`` and four more, on ``clknet_leaf_105_core_clk``) came 90 ps after the mean arrival at SS, where the builder's own estimate gave the tree a skew of 17 ps. The port clock ECO found nets that brought them within 30 ps, but each move cost 100 ps or more of setup, so it kept them where they were. The tree is now built of ``BUFx2`` to ``BUFx24`` alone (``CTS_ARGS`` in ``flow/config.mk``).

Area and the spares
-------------------

================================================  ========  ========  ========  ========
Build                                             r14n      r14       r18       r19
================================================  ========  ========  ========  ========
Operators built as                                1.2's     1.2's     1.1's     1.1's
Clock tree                                        any       buffers   buffers   buffers
Spare clusters (cells)                            none      34 (510)  34 (510)  27 (393)
Setup at SS, layout's own report                  +6.2 ps   +14.7 ps  +15.1 ps  +15.7 ps
Hold at FF, layout's own report                   +17.3 ps  +17.3 ps  +17.3 ps  +17.3 ps
Port registers from the mean, port clock ECO      98.5 ps   33.3 ps   16.8 ps   20.8 ps
Global route overflow                             15        3         2         1
Cell area with taps                               15,872    15,876    15,786    15,711
Utilization of the free area                      62.7%     62.7%     62.3%     62.0%
================================================  ========  ========  ========  ========

Build r18 ran at 7 threads and from a copy of the synthesis script, and its utilization is its summary's cell area with the 208 um2 of taps that every build has. The other utilizations are ``make check-floorplan``'s.

With every cluster of the plan (34 clusters, 56.5 um2) the layout of build r18 took 62.3% of the free area. The plan fixes what gives way when the room is short: the logic band's pitch widens to 60 um, and then the band's clusters go without ``XOR2x1`` and one ``BUFx2``. Both steps are taken (27 clusters, 393 cells, 43.4 um2), and the channel and strip clusters stay whole. Build r19 comes to 15,711 of 25,323 um2, 62.04%, which is 62.0% to the plan's precision and 11 um2 over 62.00%. Between builds of one netlist the area has moved by up to 47 um2 before (builds r8 to r12), so the give-way steps alone would not have decided it. We also tried to recover area on the placed and clocked database of build r18 with ``repair_timing -recover_power 100``: the layout program resized no cell, and the stock flow's own recovery step stops on ``report_power`` with two corners loaded (STA-0103).

The units' clusters stand at the median place of each unit's registers. The load unit's registers all sit in channel 2, where its cluster stood beside the channel's own pair in build r14 and the router ended one track over there. The script moves such a cluster to the band's edge below.

The spare report on build r19 (``make report-spares``)::

    connections: 792 spare inputs, 393 spare outputs, 54 tie nets, 0 faults
    region       cells   max um  cell                                          x        y  nearest cluster
    band         85709   59.481  _121279_                                254.178   44.685  band4
    channel 0     3425   25.996  rebuffer6390                             33.696  123.795  ch0_north
    channel 5     3846   25.952  output506                               260.874  166.455  ch5_north
    west           383   21.227  load_slew15159                            4.995  164.565  west_north
    east            15   22.631  u_core.u_store.data_q\[1491\]$_DFF_P_   280.773  166.455  east_north
    clusters 27, spare cells 393: inv0 27 inv1 27 buf0 27 buf1 21 nand0 27 nand1 27 nor0 27 nor1 27 aoi0 27 oai0 27 xor0 21 ao0 27 dff0 27 tiehi0 27 tielo0 27
    spare area 43.390 um2: 0.28% of standard-cell area 15710.752 um2 (fill and decap excluded), 0.17% of free area 25235.020 um2 (rows)
    spare report: PASS

Every logic cell is within 26.2 um of a cluster in the register channels, 22.6 um in the end strips and 59.5 um in the logic band. ``make report-spares-fault`` moved ``spare_band0_nand0/A`` onto a signal net in a copy, and the report failed on that pin alone. Sign-off's equivalence, structure and electrical checks passed with the spares in and flagged none of them. The tie cells drive up to 14 and 16 inputs, and the layout program warns that they hold too many pins (RSZ-9918) but leaves them, as they are dont_touch.

Before and after
----------------

=====================================  ==================  ==================  ==============
Figure (sign-off unless named)         Release 1.2 (r13)   Release 1.3 (r19)   Limit
=====================================  ==================  ==================  ==============
Setup at SS, func                      +13.1 ps            +18.6 ps            +10 ps aimed
Setup at TT and FF, func               +96.4, +137.3 ps    +109.0, +148.9 ps   0
Hold at FF, func                       +16.7 ps            +16.9 ps            +10 ps aimed
Setup at SS, shift                     +418.8 ps           +424.1 ps           0
Port registers from the mean, SS, FF   31.3, 18.8 ps       20.1, 15.7 ps       35.45 ps
Clock slew                             27.6 ps             33.6 ps             60 ps
Register fanout (own report)           23                  23                  24
Stage slack (own report)               +8.5..+67.1 ps      +25.5..+65.5 ps     0 to 105 ps
IR drop VDD / VSS                      1.35% / 1.34%       1.29% / 1.43%       3%
Power on the workload, TT              116.98 mW           117.26 mW           (estimate)
Cells, routed                          105,526             107,215
Cells, synthesized                     95,082              94,077
Cell area with taps                    15,636 um2          15,711 um2
Utilization of the free area           61.7%               62.0% (62.04%)      62.0%
Hold cells                             3,400               2,748 (165.1 um2)
SLVT share                             15.0%               19.7%               25%
Global route overflow, after repair    2 tracks            1 track             no worse; 0 aimed
Router violations                      0                   0                   0
Sweep of 64 x 16                       17,305 cycles       17,305 cycles       18,500
Lane latency                           11                  11                  11
=====================================  ==================  ==================  ==============

The worst setup path at SS is now the load port into the beat register's NaN test (``load_data[24]`` to ``u_core.u_load.beat_nan_q[0]``, +18.6 ps), where release 1.2's was a lane multiplier's rounding stage. Hold at FF is a scan step in a lane multiplier. The rebuild costs these figures:

* Clock slew rises from 27.6 to 33.6 ps (``u_core.u_angle.u_rotation.u_adder.sum_q[76]``), because the tree of plain buffers uses fewer and larger cells (567 tree buffers against 930).
* The SLVT share rises from 15.0 to 19.7%, because repair swapped more cells to SLVT to close the netlist whose operators follow release 1.1's times.
* IR drop on VSS rises to 1.43% and power by 0.28 mW, with 1,689 more cells.
* The Liberty views change for every port, since the core clock's mean arrival at SS falls from 405.9 to 330.9 ps and the register port, which the placer put in the middle of the band, gets a longer ``cfg_clk`` tree (169.0 against 115.8 ps at SS). Clock-to-output arcs of the ``core_clk`` ports fall by up to 155 ps at SS, and setup arcs rise by up to 214 ps (*Integration notes*, section Hand-off views).

The global route overflow fell from 2 to 1, with 0 aimed at. The one track lies near the north edge of channel 0 (``flow_grt_overflow`` in ``signoff/pending``).

Abstract
--------

The abstract ``views/svd_engine.lef`` of build r19 is byte for byte release 1.2's, which was byte for byte release 1.1's. Its pin and outline statements (``SIZE``, ``ORIGIN``, ``CLASS``, ``SYMMETRY``, ``FOREIGN`` and every ``PIN`` block, 3,050 lines) compared equal line for line::

    $ cmp release-1.2/svd_engine.lef views/svd_engine.lef && echo identical
    identical

make signoff on a clean checkout
--------------------------------

We cloned commit 5a81415 afresh, with an empty build folder and an empty ``HOME``, and ran ``make signoff``. It synthesized the RTL, laid it out to GDS and wrote the views in 51 minutes, with ``.ci/run`` sharing the machine for most of them. The routed DEF (SHA-256 559b7261...) is byte for byte build r19's, and sign-off's rebuilt check found the committed views equal to the rebuilt ones::

    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    own checks: all passed
    floorplan: 6 passed, 0 failed
    spare report: PASS
    scan shift: every chain passed
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    PASS hand-off views: every port within its bounds of sign-off
    make signoff: all passed

``signoff run signoff/svd_engine.toml --release`` on the same build, in a folder of its own, passed in 23 minutes with nothing open (the pending list holds only the project's own row ``flow_grt_overflow``)::

    PASS  rebuilt      3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` has nothing to judge in a clone outside the project's folder, and ``signoff lock`` in the project passes (146 locked files, ``tb/`` and ``tests/cases/`` among them). The record check compared the run's figures with ``runs/signoff.csv``, which a second whole sign-off run of build r19 with ``--record`` wrote (29 passed), and found all 17 within its 2%. A first clean checkout, of f15e027, passed the same way in 49 minutes, and ``signoff run --release`` passed on its build in 26 minutes. Commits a010233 and 5a81415 then tidied the spare script and the generator of the choices file without changing what they write (the spare cells and nets byte for byte at pitches of 60 and 40 um, the choices file byte for byte), so the clean run was repeated on 5a81415. Later commits change documents only.

``.ci/run`` on a clean clone of 5a81415 with an empty ``HOME`` passed in 42 minutes, and on fa0dc7f in 35.5 minutes. Both flows gave build r19's routed DEF, the 13 status mutants were caught, the spare report passed and its fault run was caught, and the equivalence check proved the routed netlist, spares in, equal to the RTL in 27 and 28 s.

Not run
-------

* Sign-off's DRC deck ran on 99 of the die's 493 windows, as before.
* Power and IR drop rest on the SRAM's typical view (estimates).
* The band's lattice of 60 um was not compared with one of 40 um on the same netlist; build r18 with every cluster at 40 um reached 39.6 um in the band on build r15's placement.
* No spare was put to use in a trial metal change.
* ``make report-spares`` has no list of spares in use, so it will fail on the first spare that a metal change takes; that change must give the report such a list.
