Closure margin: load stream, hold, overflow and the barred cell sizes
=====================================================================

Build main9 passed the whole sign-off with setup +0.5 ps at SS on ``load_data[95]`` and hold +4.8 ps at FF. We aimed at 10 ps of each, so that a rebuild or a metal ECO does not undo the pass, and at a global route with no overflow. Seven runs followed. Build fb (commit 77f0d96 and its checks in 6898208) is the one kept.

Where the load stream's time went
---------------------------------

In main9 the path from ``load_data[95]`` to ``u_core.u_load.beat_data_q[95]`` had 1 ps of pin wire, 37 ps in the kept port buffer and 287 ps in five hold buffers (two ``HB3xp67`` from the clock tree step, three from the global route step and the ECO). At FF the same path held by 105 ps. The hold buffers had been sized while the register's leaf stood about 60 ps late. The port clock ECO then moved that leaf to the mean arrival, and the buffers stayed.

The ECO's own figure hid this. It read the constraints once, before its first extraction, so the reference register that ``at_mean_arrival`` picks for the port budgets came from unextracted clocks. On main9's routed database the same script read setup +11.0 ps where sign-off read +0.5 ps. Reading the constraints again after the extraction gave +1.7 ps, as the flow's final report did. The 9 ps had been put down to metal fill before, but the flow inserts no fill.

Changes kept
------------

- The ECO reads the constraints again after each extraction, so its repair works on the slack that sign-off reads.
- The ECO takes out the hold buffers between each stream input and its first registers before it moves any leaf (236 to 242 of them), and its final repair pads hold again against the clocks as they then stand.

Build fb has both. The place of the registers and the pin wires were not the cause, so they stay as they were.

Runs
----

All runs are at 8 threads. "Before" is the ECO's first reading, "after" the flow's extraction of the final layout.

=========  =================================================  =========  ========  ============  ==========  =======
Build      Change                                             Setup SS   Hold FF   Port regs     Overflow    Cells
=========  =================================================  =========  ========  ============  ==========  =======
main9      reference                                          +1.7       +5.4      25.8          253 / 247   109,318
main10a    do-not-use list in force, hold margin 15, ECO      +4.8       +11.8     41.1          16 / 118    114,163
           reads constraints again and strips stream hold
           buffers after its moves
main10b    M5 and M7 reserve 10%, second ECO pass, cells      -12.7      +6.2      32.8          13 / 36     114,200
           locked in the ECO's legalization, ECO hold
           margin 12
main10c    legalization free again, ECO hold margin 5         -13.6      +7.0      32.7          13 / 36     113,262
D1         main10c's route, setup may fall 10 ps in a trial   +6.6       +7.3      37.7          13 / 36     (ECO only)
E          main9's route, ECO of main10a                      +14.9      +9.5      66.5          253 / 247   (ECO only)
fb         main9's flow, ECO strips before its moves          +4.4       +9.7      26.8          253 / 171   109,777
=========  =================================================  =========  ========  ============  ==========  =======

The overflow column gives the tracks over the adjusted capacity when global routing ends and after the global route step's repair. D1 and E are the ECO alone on a copy, with the ECO's own figures. The port register figure is the farthest register on a port path from the mean arrival at SS (the specification's limit is 35.45 ps).

Sign-off on build fb read setup +6.8 ps at SS (``load_data[120]``) and hold +9.3 ps at FF (a scan input in the alpha accumulator). Both are below the 10 ps aim. Three well-founded attempts (main10a to main10c) and two ECO variants missed it, so fb is kept as the best passing layout.

Why the aim was missed
----------------------

- With the do-not-use list in force (main10a to D1), cell area grew 5% and SLVT went from 15.6 to 18%. The SRAM read paths into the lane operand registers lost setup (4.0 ps before the ECO), and the ECO could not bring every port leaf within the limit without taking setup below zero on them. A port leaf that moves earlier takes setup from the internal paths into its registers as well.
- Without the list (E, fb), the ECO reaches the port limit with a few ps of setup left. Hold at FF stays near the flow's margin of 10 ps, because the repair before routing aims at that margin.
- A hold margin of 15 in the flow, together with the list (main10a), gave +11.8 ps of hold, with 4,800 more cells than main9 and 65.7% of the rows filled, against 62.4%.

Overflow
--------

In main9 and fb, global routing ends 253 tracks over the adjusted capacity with no gcell edge short of free tracks, and the global route step's repair leaves 171 in fb. They sit on vertical edges in the channel of A set 0 half 0 under its stream pins (x 60 to 80 um, y 150 to 167 um). In that box of 16 x 22 um the routed layout holds 109 SRAM write-data registers, 203 AND gates of their input, 233 hold buffers on the SRAM write data and 26 stream port buffers. In main10 the same crowd, with 436 hold buffers, moved the overflow to the channel of A set 1 half 0. A reserve of 10% on M5 and M7, which hold no cell pin, took it from 16 to 13 tracks there, and from 118 to 36 after the repair. A reserve of 15% on M3 took a scratch global route to 6. We did not reach zero, so the figure stays in the pending list as ``flow_grt_overflow``. Detailed routing ends with 0 violations in every run.

Barred cell sizes
-----------------

The platform bars the ``*xp*`` and ``*x1p*`` sizes "to ease congestion". Our config appended the full adder to the list with an ``override``, and the stock flow's stage makes then received only that cell, so every repair in main9 used the small sizes (25,600 cells). With the list in force (main10a to main10c) the layout held none of them besides the ``FILLERxp5`` fillers, and cost the area and setup above. We kept them on purpose in fb and say so in the flow's settings. On build fb the router leaves 0 violations, and sign-off's DRC, LVS and electrical checks (slew, capacitance) pass with them.

Shift-mode lockup step
----------------------

With the shift constraints of commit 2413d00, the step of chain 11 from its ``cfg_clk`` flops through ``scan_lockup_11`` to its ``core_clk`` flops is timed at the 10 ns shift period. The whole sign-off run on build fb reports it in shift mode (``timing/shift/*/sta.tsv``, slack in ps):

=======================================================  ============  ======  ======
Path                                                     Check         SS      FF
=======================================================  ============  ======  ======
``u_regs.u_core_reset_sync.q`` to ``scan_lockup_11/D``   latch setup   4866.9  4917.9
``u_regs.u_core_reset_sync.q`` to ``scan_lockup_11/D``   hold          91.5    38.6
``scan_lockup_11/Q`` to ``u_link.status_word[12]/SI``    setup         5006.4  5021.7
``scan_lockup_11/Q`` to ``u_link.status_word[12]/SI``    hold          4848.0  4886.2
=======================================================  ============  ======  ======

The worst setup in shift mode stays on a functional crossing (``u_regs.job_tolerance[59]`` to ``u_link.job_tolerance[59]``, +309.8 ps at SS), which keeps its 709 ps bound in both modes.

Not checked
-----------

- D1 and E were not taken through the final report, and their figures are the ECO's own.
- The M3 reserve of 15% was tried only in a scratch global route without the step's repair.
