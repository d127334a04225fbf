backend-route: scan chains, clock tree and routing to the first clean route
===========================================================================

We took the placed netlist of closure-final through the new stages: the
scan stitch after global placement, the clock tree with repair at both
corners, global and detailed routing, filler cells, the final report and
the GDS. All trial builds went from the same synthesis in
``build/backend/<run>``.

The first tree (backend-b2) had every SRAM clock pin on the leaf net of
the nearest register buffer. The 25 fF pin slowed those leaves by up to
70 ps, and setup repair then sized a leaf buffer down to ``BUFx2``, which
put the load stream's registers 167 ps after the mean clock arrival::

    core_clk at slow: 16157 registers
      insertion delay     216.7 to  388.5 ps, mean  221.3 ps
      port registers        288, farthest 167.2 ps from the mean (u_core.u_load.beat_data_q[21]$_DFF_P_/CLK)

Each macro now gets a ``BUFx12f`` of its own beside its pin, driven from
the input of the nearest leaf buffer, and the tree's cells are set
``dont_touch`` before repair. The SRAM clocks then arrive within 10 ps of
the registers' mean at both corners.

The first routed run (backend-b3) left 31 spacing violations on M8,
between the 1.6 um supply straps over the memory row, which stood 0.9 um
apart where the technology LEF asks 1 um for metal over 1 um wide. The
straps there are now 1.5 um wide with 1 um between them. Global routing
left 1,276 tracks over the adjusted capacity, 1,147 of them on M6 over the
macros, all with free tracks. ``flow/grt_pre.tcl`` lowers the reserve on
M6, then on M2 and M4.

Two settings changed the timing most:

- The stitch ties ``scan_out`` to an AND with ``scan_en``. With a buffer
  there the ports' ``cfg_clk`` budget bound each ``core_clk`` chain end as
  a crossing (-134 ps at the tree).
- Setup into ``SI`` and out to ``scan_out`` is a false path in the layout,
  where ``scan_en`` is free, since shift is timed at 10 ns in its own
  mode. Hold into ``SI`` stays.

Leaf clusters of at most 20 um (backend-b7) brought the register paths
from -2.4 ps to +6.5 ps and overflow from 142 to 10 tracks.

=========================  ============  ============  ============
Routed, extracted          backend-b3    backend-b4    backend-b7
=========================  ============  ============  ============
Setup WNS at SS, core_clk  -60.6 ps      -2.4 ps       +6.5 ps
Hold WNS at FF             +8.5 ps       +8.1 ps       +9.4 ps
Router DRC violations      31            0             0
Global route overflow      1,276         142           10
Port registers off mean    42.1 ps       36.6 ps       42.3 ps
Cells                      107,866       107,380       106,390
SLVT share                 15.3%         15.7%         17.3%
=========================  ============  ============  ============

Two things stay open. Every run's overall setup WNS is set by the path
from ``scan_in`` to the first flop of a ``core_clk`` chain (-241 ps in
backend-b7), which the functional constraints time as a crossing: the
``cfg_clk`` input delay of 600 ps, counted from the mean clock arrival
(about 200 ps), already exceeds the 709 ps bound, whatever the layout.
The registers on port paths stay 36 to 42 ps from the mean at SS after
extraction, against 17 to 26 ps in the tree's own estimate. Neither was
judged by the sign-off command here.
