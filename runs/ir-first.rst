ir-first: first static IR figure
================================

Sign-off's power and drop checks need extracted wiring, so they do not run on
a placed layout ("extraction found no routed net" on ``3_place.def``). The
first figure therefore comes from the first routed layout of the full engine:
commit 4630d30, placed by the project's flow and taken through the flow's
stock clock tree and detailed route at four threads, before the closure
changes and before scan stitching. The bumps are modelled as the
specification says, 16 um pads on a 50 um grid for each rail feeding the M9
straps under each pad (``signoff/power_sources.toml``), and each SRAM macro
draws 4 mW.

Command::

    signoff run signoff/svd_engine.toml --only power,ir -j 4 \
        -D layout=build/checks/layout/results/asap7/svd_engine/base/5_route --out build/signoff/ir2

Report lines::

    PASS  power   4 of 4 items passed, 633 s
    PASS  ir      2 of 2 items passed, 843 s
            note: static, with ideal supplies: VDD at the 318 points of power.sources; VSS at the 254 points of power.sources
    VDD  Worstcase IR drop: 1.38e-02 V  Percentage drop: 1.97 %
    VSS  Worstcase voltage: 1.06e-02 V

==========================  ===========
Figure                      ir-first
==========================  ===========
Power at TT (mW)            156.0
of which the macros (mW)    96.0
VDD drop (% of 0.7 V)       1.97
VSS rise (% of 0.7 V)       1.51
Limit (%)                   3
==========================  ===========

The figures rest on the SRAM's typical-only view and on the 4 mW that the
specification gives each macro, so they are estimates. The layout predates the
closure changes and the scan chains, which change the cell count by a few
percent but not the grid. The drop must be measured again on the final layout.
