closure-s1: synthesis settings
==============================

The full netlist was placed from a synthesis whose estimate put the worst
path 98 ps past the 709 ps clock. The latest path it named ran from the
reset register ``u_core_reset.rst_n`` to the output ``unload_valid``. The
estimate added the clock tree's latency (168 ps) to that output path,
although placement times ideal clocks and the port budgets follow the mean
clock arrival once the tree exists. On the netlist before the recent RTL
changes the same path pushed the miss past 15%, and synthesis relaxed the
whole core clock (FLOW-042), so every stage was built for about 880 ps.

We changed the synthesis script as follows:

- the clock tree is left out of the estimate (``latency 0``),
- the core clock gets 60 ps more setup uncertainty while cells are chosen,
  and the reports read the real constraints back,
- buffer trees are built in synthesis (``hand_over 0``) and SLVT leakage is
  priced at 0.2,
- ``FAx1_ASAP7_75t_R`` is barred, since its x1 output is far slower on placed
  tree wires than the estimate has it.

Synthesis now reports::

    the clock of 709 ps is missed by 56 ps, by an estimate of the layout
    the latest path runs from u_core.u_lane0.u_mul0.y[57] to u_core.u_lane0.u_add.align_q[27]

============================  ===========  ===========
Placed at SS                  closure-r1   closure-s1
============================  ===========  ===========
Estimate miss (ps)            98           56
WNS (ps)                      -311.6       -366.3
TNS (ns)                      -228.1       -165.1
Cell area (um2)               15,771       15,959
SLVT share (%)                6.9          7.2
============================  ===========  ===========

The placed worst slack got worse although TNS improved. The cause lay in
the layout and is recorded in closure-p1: global placement swapped some
8,000 late LVT cells and 3,800 full adders to RVT. Both runs used the RTL of
the shared work tree, which held the register-port changes before they were
committed.
