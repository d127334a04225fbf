Recovery 1.1: SRAM input hold, scan steps, macro clock gates and port registers
==============================================================================

Release 1.0 (build fb) carried 7,916 hold cells, 3,420 of them in front of SRAM inputs and 2,587 in front of scan inputs, and its cells took 62.8% of the free area. This record follows the runs that took those cells out at their cause, gated the SRAM clocks, and brought the registers on port paths back within the limit. Build r8 (layout inputs of commit 5116ea4) is the one kept. All runs are at 8 threads.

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
=========  =================================================  =========  ========  ==========  ==========  =======  ==========

Build r11 is the one kept. ``make signoff`` on a clean checkout rebuilt it bit for bit and signed it off (runs/release-1.1.rst): setup +9.5 ps at SS, hold +9.9 ps at FF, registers on port paths 31.8 ps from the mean at SS, 116.9 mW. The flow's own extraction read setup at +1.5 ps, 8 ps below sign-off's, as in earlier builds.

Worst slack of each class of path
---------------------------------

From ``make report-path-classes``, in the layout program with one corner loaded on the flow's extraction, in ps. The stream outputs of release 1.0 read -5.1 ps there and +39.9 ps in sign-off (the cause is in the integration notes, section Hand-off views).

================  =============  =============  =============  =============
Class             Setup SS, fb   Setup SS, r11  Hold FF, fb    Hold FF, r11
================  =============  =============  =============  =============
Stream inputs     +8.6           -0.4           +27.2          +26.2
Stream outputs    -5.1           +10.5          +34.8          +49.0
Register port     +558.9         +515.1         +14.6          +15.5
SRAM reads        +5.2           +29.7          +199.5         +139.5
SRAM writes       +158.6         +115.2         +18.9          +41.0
Arithmetic        +9.4           +8.6           +9.7           +14.2
Other registers   +6.9           +28.1          +11.3          +14.0
================  =============  =============  =============  =============

The SRAM read paths gained 24 ps with the advanced macro clocks. The stream input ``unload_ready`` into ``u_unload.output_data_q`` reads -0.4 ps here and +9.5 ps in sign-off, and sets sign-off's worst setup.


Not run or unchecked
--------------------

- r1 (release 1.0's placement with the new clock tree step, to global route only) and r5 (stopped in the ECO) are not in the table.
- The hold-cell count of r4 was not read.
- The setup margin at SS fell from +14.1 ps in r4 to +7.1 ps in r8 and +1.5 ps in r11 (flow's extraction), and we did not trace which change cost it. The port clock ECO's moves are the likely cause, since its trials rose from 30 to 94.
- The 10 ps aimed at for setup at SS and hold at FF was missed by 0.5 and 0.1 ps in sign-off (``path_classes_margin`` in ``signoff/pending``).
