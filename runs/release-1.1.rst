Release 1.1
===========

Release 1.1 of ``svd_engine`` is the layout of build r12, whose layout inputs are those of commit 693727e. We checked out commit adeef66 afresh, with an empty build folder and an empty ``HOME``, and ran ``make signoff``, then ``signoff run signoff/svd_engine.toml --release`` on the same build. The commits after 693727e change records, documents and the project's own pending list only. The rebuild's routed DEF is bit-identical to build r12's, its final summary equals r12's line for line, and sign-off's rebuilt check found the committed views equal to the rebuilt ones.

Build r11, signed off first for this release from a clean checkout of e3a9f4e, held setup by +9.5 ps and hold by +9.9 ps, and its hand-off SDC read-back failed on outputs up to 2.7 ps over its bound. Build r12 has r11's layout up to detailed routing, and its port clock ECO sizes the stream registers' leaf buffers and pads hold to 15 ps (runs/recovery-1.1.rst).

Release 1.0 stays buildable from a checkout of commit bd19f0f (runs/release-1.0.rst). A checkout of release 1.1 builds release 1.1's layout only.

make signoff
------------

It took 68 minutes from the clone to the last own check, while ``.ci/run`` shared the machine for 44 of them. Sign-off passed, and every own check passed::

    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    own checks: all passed
    floorplan: 6 passed, 0 failed   (utilization 61.7%: 15630 um2 of cells in 25323 um2)
    scan shift: every chain passed
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    PASS hand-off views: every port within its bounds of sign-off
    make signoff: all passed

The own checks are stage slack (+8.5 to +67.1 ps), fanout (23 loads at most), SLVT (15.03%), lane latency (11), the four-state reset run, the floorplan, the scan shift, the abstract read-back and the hand-off SDC read-back. The record check compared this run's figures with those that the whole sign-off of build r12 wrote to ``runs/signoff.csv`` and found all 17 within its 2%.

The hand-off SDC read-back compares every port with the whole sign-off run. The SDC now takes sign-off's own reference registers (``u_core.u_angle.g_acc[2].u_accumulator.slot_sum[104]`` for ``core_clk`` at SS), and every port reads within -8.9 and +0.6 ps of sign-off, the Liberty views within -12.1 and +5.3 ps.

=====================================  ===============  ===============  ==============
Figure                                 Release 1.0      Release 1.1      Limit
=====================================  ===============  ===============  ==============
Setup at SS, func                      +6.8 ps          +13.1 ps         0
Setup at TT and FF, func               +90.6, +133.3    +97.0, +137.7    0
Hold at FF, func                       +9.3 ps          +16.7 ps         0
Setup at SS, shift                     +309.8 ps        +418.9 ps        0
Port registers from the mean, SS, FF   25.8, 24.1 ps    31.3, 18.8 ps    35.45 ps
Clock slew                             30.4 ps          27.6 ps         60 ps
IR drop VDD / VSS                      1.69% / 1.65%    1.34% / 1.34%    3%
Power on the workload, TT              155.3 mW         117.0 mW         (estimate)
Energy of the workload run             2,059 nJ         1,551 nJ         (estimate)
Cells, routed                          109,777          105,468
Cell area with taps                    15,905 um2       15,630 um2
Utilization of the free area           62.8%            61.7%            62%
Hold cells                             7,916            3,400
SLVT share                             15.6%            15.0%            25%
Global route overflow, after repair    171 tracks       2 tracks         (none aimed at)
Die area                               47,873 um2       47,873 um2       47,874 um2
Sweep of 64 x 16                       17,305 cycles    17,305 cycles    18,500
=====================================  ===============  ===============  ==============

Release run
-----------

``signoff run signoff/svd_engine.toml --release`` on the same build (its own output folder):

It passed in 29 minutes. The release bars allow nothing open, and the pending list held only the project's own row ``flow_grt_overflow``, which sign-off does not judge.

::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not run or resting on estimates
-------------------------------

- SRAM timing, power and IR drop rest on the macro's typical view, and sign-off marks them as estimates. The power saving of the macro clock gates is mostly the model's energy at idle edges.
- The DRC deck ran on 99 of the die's 493 windows.
- The equivalence check of the routed netlist against the RTL runs in CI (``.ci/run``), not in ``make signoff``. ``.ci/run`` on a clean clone of a35a693 with an empty ``HOME`` passed in 44 minutes, beside this rebuild. It rebuilt the same layout, proved its routed netlist equivalent to the RTL in 31 s and caught the planted fault.
- Global routing still ends 2 tracks over its adjusted capacity after repair (``flow_grt_overflow`` in ``signoff/pending``).
