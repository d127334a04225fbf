backend-final: routed svd_engine with scan chains and GDS
=========================================================

The final build of commit 6e7ee9c runs the whole flow with the settings of
backend-route and leaf clusters of 20 um: ``make final
DESIGN_BUILD=build/backend/b9`` (8 threads, from the synthesis of
closure-final). The summary that the CI slack gate reads::

    setup WNS at SS          -228.8 ps
    setup at SS, path delay  -228.8 ps
    setup at SS, core_clk    6.1 ps
    setup at SS, cfg_clk     584.8 ps
    hold WNS at FF           1.7 ps
    router DRC violations    0
    global route overflow    8
    cells                    106441
    SLVT share               17.4 % (18491 cells)

Register paths meet at both corners. The worst register path runs from
``u_core.u_load.loading_q`` to the channel write data, launched 84 ps
after the capturing clock by a late leaf of the tree. The overall WNS is
that of the 16 paths from ``scan_in`` into the first ``core_clk`` flop of
each chain, which the functional constraints bound as crossings: 600 ps of
``cfg_clk`` input delay, counted from the mean clock arrival, exceed the
709 ps bound before any wire. This needs a change of the constraints, not
of the layout. The 8 tracks of overflow lie over the adjusted capacity of
a gcell edge with free tracks left, and detailed routing closed with no
violation.

=================================  ===============  ===============
Figure                             Placed (closure)  Routed (b9)
=================================  ===============  ===============
Setup WNS at SS, register paths    +21.7 ps (ideal)  +6.1 ps
Hold WNS at FF                     -11.3 ps (ideal)  +1.7 ps
Cells                              107,803           106,441
Cell area                          15,160 um2        15,482 um2
Utilization of rows                57.4%             58.7%
SLVT share                         12.9%             17.4%
core_clk insertion at SS           ideal             303 to 362 ps
Registers on port paths off mean   ideal             48.0 ps (SS), 20.8 ps (FF)
=================================  ===============  ===============

Stage times at 8 threads: floorplan 12 s, placement with the stitch
55 s, clock tree and repair 32 s, global route and its repair 66 s,
detailed route 173 s, filler cells, report and GDS merge 25 s, 6.6
minutes in all from the netlist. The reports of ``make check-fanout`` (24
loads at most) and ``make check-vt`` (17.4%) pass on the final database
and DEF, and no wire, cell or pin lies in the keep-out. The floorplan
check itself stops on the routed DEF, at its walk over signal wires.

Open: the scan input constraints above; the registers on port paths,
48 ps from the mean arrival at SS after extraction against 26 ps in the
tree's estimate and the 5% of the period that sign-off allows; hold at FF
with 1.7 ps in hand, where the flow aimed for 10 ps. The sign-off command,
the scan shift simulation and the equivalence check were not run on this
build here.

.. image:: backend-final.png
