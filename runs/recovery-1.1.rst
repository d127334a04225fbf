Recovery 1.1: SRAM input hold, scan steps, macro clock gates and port registers
==============================================================================

Release 1.0 (build fb) carried 7,916 hold cells, 3,420 of them in front of SRAM inputs and 2,587 in front of scan inputs, and its cells took 62.8% of the free area. This record follows the runs that took those cells out at their cause, gated the SRAM clocks, and brought the registers on port paths back within the limit, then the runs that gave setup and hold their margin back. Build r12 (layout inputs of commit 693727e) is the one kept. All runs are at 8 threads.

SRAM input hold
---------------

The macro's view asks 50 ps of hold at every input. In build fb each macro was clocked from a buffer on the input net of the register leaf nearest its clock pin. The six A set 1 and V set 1 macros all hung on one level-7 net driven from x = 168.5 um, so the macros east of it were clocked 17 to 59 ps after the registers that drive them, and hold repair put up to four delay cells on every write data pin (``make report-hold-cells`` on fb, FF, extracted):

================  ===================  ===========
Macros            Hold window at FF    Hold cells
================  ===================  ===========
V set 0           17 to 21 ps          170
A set 0           28 to 31 ps          695
A set 1 half 0    37 ps                590
A set 1 half 1    57 to 58 ps          1,039
V set 1           59 ps                926
================  ===================  ===========

The hold window is the macro's late clock less the mean clock of its registers. The A set 1 registers had their clock at 189 to 190 ps and the macros of half 1 at 247 to 249 ps. Even with no window, a clock-to-output of 35 to 41 ps, the wire after it and 11 to 18 ps of common-path credit fall short of the 50 ps of hold, 8 ps of uncertainty and 10 ps of margin by up to 16 ps.

The derivation is in the specification (Clock tree). The fix moves each macro's clock buffer up the tree after the tree is built, one parent net at a time, until the worst hold slack at the macro's inputs reaches 25 ps on the placement estimate, with setup at the macro's inputs kept over 100 ps.

- r2: the buffer stayed beside the macro, so the long wire hung on the upper tree net. The hold cells at SRAM inputs fell to 77, but the upper nets slowed their other leaves, and the registers on port paths ended 49.6 ps from the mean after the ECO (limit 35.45 ps).
- r3: the buffer moves beside the tree buffer that its new net drives, and drives the long wire itself. The port registers ended 28.0 ps from the mean. The V set 1 macros kept 268 hold cells: at the tree step their worst input hold read -10.7 and -25.7 ps on the placement estimate, and after routing +68 and +78 ps with those cells in place.
- r4: the port clock ECO takes out the hold cells in front of SRAM inputs along with the stale ones on the stream inputs, and its final repair pads hold again on the extracted wires.

SRAM clock gates
----------------

Sign-off's power table of fb gives the twelve macros 45.6 mW of clock-pin power, a fixed 1.345 pJ on each edge whatever the chip enable, and 36.95 mW of it in cycles with the chip enable low (``make report-gating``). Each macro now has a clock gate of its own, enabled by its chip enable register (commit cc196cc). The flow hangs the gate, not the macro, on the register tree, sizes it to ``ICGx4_ASAP7_75t_L`` and sets it beside the macro's clock pin, since the smallest gate of synthesis drove the 25 fF pin slowly. In r5, stopped in the ECO, the gates stayed where placement put them, the worst hold at the macro inputs started at -107 to -205 ps, and ten of the twelve buffers went up to the root net.

- r6: 0 hold cells at SRAM inputs. Global routing ended 12 tracks over and 8 after its repair, all in the channel of A set 1 half 0, and the channel of A set 0 half 0 that held release 1.0's overflow was clear. We did not isolate why that channel cleared with the new placement. The ECO left one subtree of six leaves 38.8 ps early: none of its four candidates came nearer.
- r7: the ECO tries four more candidates while a subtree stays over 30 ps. None came nearer (39.2 ps), and setup fell to +4.5 ps. Stopped before the final report.
- r8: the ECO moves single leaves that are still over 30 ps after their subtree's move, since the leaves of one subtree stood 16 ps apart and no net suited them all. The leaf went from -37.7 to +14.1 ps, and the port registers end 29.4 ps from the mean. M3 and M5 keep a 20% reserve in place of 25%, which took the global route from 8 tracks over to 1.

The first flop of each chain
----------------------------

The whole sign-off of r8 (build/signoff/r8-full) passed every check but one: setup +12.6 ps at SS, hold +13.7 ps at FF, 117.1 mW, and the clocks check failed on one register::

    fail port_skew/func/SS/core_clk: 0.04048 ns (at most 0.03545), u_core.u_unload.buffer_q[228]$_DFFE_PP_/CLK
    at 0.4462, mean 0.4057; 1 of 303 port registers over

``buffer_q[228]`` is the first flop of a scan chain. Functional timing holds ``scan_en`` at 0 but still times ``scan_in`` into the first flop's ``SI``, so sign-off counts the 16 first flops among the registers on port paths (303 against our 288). The flow, the ECO and the clock report had left the scan ports out.

- r9: the tree step gives every first flop on ``core_clk`` a leaf buffer of its own, and the ECO and the clock report count them. Most first flops sit behind clock gates, where the own buffer ran up to 42 ps ahead of the gate's other leaves and the ECO, which moves only plain tree nets, could not take them back (37.8 ps at SS in the clock report).
- r10: each chain is opened by the flop on a plain leaf nearest its ``scan_in`` buffer (10 of 16 chains changed). The gated first flops of the other six stayed 40 to 42 ps early, and the ECO thrashed to setup -3.3 ps.
- r11: only first flops on the plain tree get a buffer of their own and count in the ECO, as ``buffer_q[228]`` does. The gated first flops stay on their leaves, where r8's sign-off found them within the limit.

Margin at the stream registers
------------------------------

The sign-off of r11 held setup by +9.5 ps, on ``unload_ready`` into ``u_unload.output_data_q[23]``, and hold by +9.9 ps, on ``scan_in[15]`` into the first flop of its chain. Both are port paths.

The unload and load stream registers sit on two leaves that the ECO kept 29.1 ps early (``clknet_leaf_120_core_clk`` and ``clknet_leaf_119_core_clk_port_clock``, driven from ``clknet_leaf_6_core_clk``). Their nearest candidate nets read -30.4 and +54.9 ps, so no net suited them. The early capture clock costs the stream inputs their setup, while the outputs that the same registers launch had +57.8 ps in sign-off. The ECO now tries such a unit's buffers one, two and three sizes weaker in place, which clocks its registers later without moving a cell, and keeps the best size under the same rules as a net, with at most 50 ps of clock slew at SS on its registers.

For hold, the ECO's last reading of r11 put every end at +14.0 ps or more, and sign-off read +9.9 ps at ``scan_in[15]``. The port budgets count from the register nearest the mean arrival, and the layout program and sign-off take different ones (see the hand-off SDC below). The ECO now pads hold to 15 ps in place of 12.

- r12a: the flow scripts' shared procedures only (commit d9c7fa3), from the clock tree step. The routed DEF is bit-identical to r11's.
- r12: the size trials and the 15 ps hold margin (commit 693727e). The stream unit went from -29.1 to -16.1 ps on ``BUFx3_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_SL``, and two single leaves went to -20.2 and -24.7 ps. The whole sign-off run (build/signoff/r12-full) passed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... cell_area_um2=15423 ... power_mw=116.97 period_ns=0.709 setup_slack_ns=0.013097 hold_slack_ns=0.016691
    SIGNOFF PASS svd_engine: 29 passed

  ``unload_ready`` into ``output_data_q[23]`` went from +9.5 to +14.8 ps and the stream outputs from +57.8 to +55.9 ps. The worst setup is now a lane multiplier's rounding stage (+13.1 ps), and the worst hold a scan step in the rotation unit (+16.7 ps). ``scan_in[15]`` reads +22.4 ps. The registers on port paths end 31.3 ps from the mean at SS. The hold cells rose from 2,756 to 3,400 (1,533 on ``SI`` pins), 37 um2 more, 0.05 mW more.

Hand-off SDC read-back
----------------------

On r11 the hand-off SDC read 85 functional and 101 shift-mode outputs up to 2.7 ps above sign-off, over the read-back's 2 ps bound. The SDC was resolved in the layout program, which lacks the timer's inner commands that the sign-off command's port-budget procedure needs. There the procedure falls back to a simpler search and chose ``u_core.u_angle.g_acc[2].u_accumulator.slot_sum[97]`` at SS, whose late arrival is 2.1 ps later than that of sign-off's ``u_core.u_lane1.tag_pipe[5][2]``.

The hand-off SDC is now resolved in the open tool on the routed DEF, where the procedure chooses sign-off's registers at both corners in functional mode. In shift mode the open tool passes no clock edge through the clock gates that case analysis holds open, so it counted 1,601 of the 16,157 registers and chose ``u_sequencer.norm_next_q[1]``, 21 ps late. Sign-off chose the same register in both modes at each corner, and the tree is the same in both, so shift mode takes the functional mode's reference registers and arrivals. The source constraints are now compared with the hand-off SDC in the open tool too (the resolved tables).

On r11's layout (r12a, against r11's sign-off run) ``make check-views-sdc`` then passed. Every port of the hand-off SDC reads within -8.9 and +0.6 ps of sign-off, the views within -12.0 and +5.2 ps, and the source and resolved tables are equal. ``make check-views-sdc-fault`` caught its two planted ports.

Scan steps
----------

The chains are stitched by location on the first global placement. Once the tree is built, each chain is put in order leaf by leaf (``flow/scan_order.tcl``), keeping its flops, its ends and the steps around its lockup latch. Steps that join two clock leaves fell from 5,279 to 1,022 of 16,307 in r8 (4,857 to 954 with release 1.0's netlist in r2). The hold cells in front of scan inputs fell from 2,587 to 386 in r2, with the ECO's hold margin of 5 ps, and to 918 in r8, where the ECO pads hold to 12 ps.

Runs
----

"Setup" and "hold" are the flow's extraction of the final layout. "Port regs" is the ECO's reading at SS after its moves. "Overflow" is the global route's figure when global routing ends and after its repair.

=========  =================================================  =========  ========  ==========  ==========  =======  ==========
Build      Change                                             Setup SS   Hold FF   Port regs   Overflow    Cells    HB cells
=========  =================================================  =========  ========  ==========  ==========  =======  ==========
fb         release 1.0                                        +4.4       +9.7      26.8        253 / 171   109,777  7,916
r2         SRAM clock buffers moved up the tree, scan order   +15.0      +9.0      49.6        279 / 222   104,115  2,018
           by leaf, ECO cleanups
r3         buffer beside the tree buffer it drives through,   +11.1      +14.1     28.0        47 / 137    105,465  3,464
           ECO hold margin 12
r4         ECO strips hold cells at SRAM inputs               +14.1      +14.1     28.0        47 / 137    105,152  not read
r6         SRAM clock gates, sized and placed by the pin      +12.2      +14.0     38.8        12 / 8      105,317  3,070
r7         ECO tries eight candidates                         +4.5       (ECO)     39.2        12 / 8      (ECO)    not read
r8         M3 and M5 reserve 20%, ECO moves single leaves     +7.1       +14.1     29.4        13 / 1      105,176  3,067
r9         every first flop on core_clk a port register       +7.8       +11.3     42.0        2 / 3       105,301  not read
r10        chains opened by a flop on a plain leaf            -3.3       +8.8      42.1        1 / 2       105,431  not read
r11        first flops counted on the plain tree only         +1.5       +14.0     31.0        3 / 2       104,823  2,756
r12a       shared procedures of the flow scripts              +1.5       +14.0     31.0        3 / 2       104,823  2,756
r12        ECO tries weaker leaf buffers, hold margin 15      +7.8       +17.4     30.4        3 / 2       105,468  3,400
=========  =================================================  =========  ========  ==========  ==========  =======  ==========

Build r12 is the one kept, with r11's signed-off layout up to detailed routing. Its whole sign-off run passed with setup +13.1 ps at SS, hold +16.7 ps at FF, registers on port paths 31.3 ps from the mean at SS and 116.97 mW (build r11: +9.5 ps, +9.9 ps, 31.8 ps, 116.9 mW). The flow's own extraction read setup 5 to 8 ps below sign-off's, as in earlier builds.

Worst slack of each class of path
---------------------------------

From ``make report-path-classes``, in the layout program with one corner loaded on the flow's extraction, in ps. The stream outputs of release 1.0 read -5.1 ps there and +39.9 ps in sign-off (the cause is in the integration notes, section Hand-off views).

================  ============  ============  ============  ===========  ===========  ===========
Class             Setup SS, fb  Setup SS, r11 Setup SS, r12 Hold FF, fb  Hold FF, r11 Hold FF, r12
================  ============  ============  ============  ===========  ===========  ===========
Stream inputs     +8.6          -0.4          +4.7          +27.2        +26.2        +26.1
Stream outputs    -5.1          +10.5         +7.9          +34.8        +49.0        +54.7
Register port     +558.9        +515.1        +515.1        +14.6        +15.5        +18.8
SRAM reads        +5.2          +29.7         +29.4         +199.5       +139.5       +139.5
SRAM writes       +158.6        +115.2        +115.3        +18.9        +41.0        +41.0
Arithmetic        +9.4          +8.6          +7.9          +9.7         +14.2        +17.4
Other registers   +6.9          +28.1         +27.7         +11.3        +14.0        +17.5
================  ============  ============  ============  ===========  ===========  ===========

The SRAM read paths gained 24 ps with the advanced macro clocks. The stream input ``unload_ready`` into ``u_unload.output_data_q`` reads -0.4 ps here and +9.5 ps in sign-off in r11, and +4.7 and +14.8 ps in r12.


Not run or unchecked
--------------------

- r1 (release 1.0's placement with the new clock tree step, to global route only) and r5 (stopped in the ECO) are not in the table.
- The hold-cell count of r4 was not read.
- The setup margin at SS fell from +14.1 ps in r4 to +7.1 ps in r8 and +1.5 ps in r11 (flow's extraction), and we did not trace which change cost it. The port clock ECO's moves are the likely cause, since its trials rose from 30 to 94.
- The size trials tried weaker buffers only. A unit that stays late (``clknet_leaf_121_core_clk`` at +35.2 ps in r12) would need a stronger one, which may not fit in place, and was not tried.
- The 15 ps hold margin was not tuned: we did not run 13 or 14 ps, which would have taken fewer hold cells.
