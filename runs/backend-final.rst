backend-final: routed svd_engine with scan chains and GDS
=========================================================

The final build of commit e213ecf runs the whole flow with the settings of
backend-route, leaf clusters of 20 um and leaf buffers of their own for
the core_clk registers on port paths: ``make final
DESIGN_BUILD=build/backend/b11`` (8 threads, from the synthesis of
closure-final). The summary that the CI slack gate reads::

    setup WNS at SS          -249.7 ps
    setup at SS, path delay  -249.7 ps
    setup at SS, core_clk    7.0 ps
    setup at SS, cfg_clk     576.3 ps
    hold WNS at FF           9.4 ps
    router DRC violations    0
    global route overflow    32
    cells                    107052
    SLVT share               17.4 % (18644 cells)

Register paths meet at both corners, the worst inside an accumulator's
adder. The overall WNS is that of the 16 paths from ``scan_in`` into the
first ``core_clk`` flop of each chain, which the functional constraints
bound as crossings: 600 ps of ``cfg_clk`` input delay, counted from the
mean clock arrival, exceed the 709 ps bound before any wire. This needs a
change of the constraints, not of the layout. The 32 tracks of overflow
lie over the adjusted capacity of gcell edges that have free tracks left,
and detailed routing closed with no violation.

In b9, the same build without the port registers' leaf buffers, 8 of the
303 registers on port paths stood more than 5% of the period from the mean
arrival in the sign-off command's clocks check::

    fail port_skew/func/SS/core_clk: 0.046368 ns (at most 0.03545), u_core.u_unload.credit_q[2]$_DFF_P_/CLK at 0.3619, mean 0.3156; 8 of 303 port registers over

They sat at the far ends of leaves in the channels, 20 to 50 ps later
after extraction than in the tree's estimate. With leaf buffers of their
own the farthest is 33.3 ps from the mean in ``flow/report_clock.tcl``,
which read 48.0 ps where sign-off read 46.4 ps on b9.

==================================  ================  ===========  ===========
Figure                              Placed (closure)  Routed b9    Routed b11
==================================  ================  ===========  ===========
Setup WNS at SS, register paths     +21.7 ps (ideal)  +6.1 ps      +7.0 ps
Hold WNS at FF                      -11.3 ps (ideal)  +1.7 ps      +9.4 ps
Port registers off mean, SS         ideal             48.0 ps      33.3 ps
Port registers off mean, FF         ideal             20.8 ps      23.2 ps
core_clk insertion at SS            ideal             303-362 ps   282-364 ps
Global route overflow (tracks)      -                 8            32
Cells                               107,803           106,441      107,052
Cell area                           15,160 um2        15,482 um2   15,531 um2
Utilization of rows                 57.4%             58.7%        58.9%
SLVT share                          12.9%             17.4%        17.4%
==================================  ================  ===========  ===========

Stage times at 8 threads: floorplan 12 s, placement with the stitch 52 s,
clock tree and repair 35 s, global route and its repair 42 s, detailed
route 148 s, filler cells, report and GDS merge 30 s, 5.9 minutes in all
from the netlist. ``make final`` in a fresh clone of commit c567688,
synthesis included, took 7.0 minutes and gave the same summary as b9.

On the final database and DEF, ``make check-fanout`` (24 loads at most)
and ``make check-vt`` (17.4%) pass, and no wire, cell or pin lies in the
keep-out. The floorplan check itself stops on the routed DEF, at its walk
over signal wires. The equivalence check proves the final netlist equal to
the RTL with ``scan_en`` held low (``make eqcheck``, 37 s). The scan shift
simulation passes all 16 chains, 13 of 1,019 flops and 3 of 1,020, with
``cfg_clk`` in phase with ``core_clk`` and 3 and 7 ns behind it
(``make check-scan``).

The sign-off command's slack check on b9 (``--only slack,clocks``) agrees
on the timing: in ``func`` only the 15 ``scan_in`` paths fail setup
(-228 ps at SS), and one of them misses hold at FF by 0.5 fs. In
``shift`` the same crossing bound meets the input and output delays of
3 ns on every scan port (-2.75 ns). Sign-off was not run on b11.

Open: the scan port constraints above, and the registers on port paths,
which pass by 2 ps at SS in the project's own report.

.. image:: backend-final.png
