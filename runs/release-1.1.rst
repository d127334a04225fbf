Release 1.1
===========

Release 1.1 of ``svd_engine`` is the layout of build r11, whose layout inputs are those of commit a10f94b. We checked out commit e3a9f4e afresh, with an empty build folder and an empty ``HOME``, and ran ``make signoff``, then ``signoff run signoff/svd_engine.toml --release`` on the same build. The commits between a10f94b and e3a9f4e, and those after it, change records, documents and the project's own pending list only. The rebuild's final summary equals build r11's line for line, and sign-off's rebuilt check found the committed views equal to the rebuilt ones.

Release 1.0 stays buildable from a checkout of commit bd19f0f (runs/release-1.0.rst). A checkout of release 1.1 builds release 1.1's layout only.

make signoff
------------

It took 55 minutes from the clone to the last own check. Sign-off passed, and every own check passed but the hand-off SDC read-back::

    SIGNOFF PASS svd_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       17 of 17 items passed
    own checks: all passed
    floorplan: 6 passed, 0 failed   (utilization 61.6%: 15592 um2 of cells in 25323 um2)
    scan shift: every chain passed
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    FAIL shift slow netlist: setup slack at output unload_valid is 6711.4 ps, sign-off 6709.4 ps (outside)
    make signoff failed: check-views-sdc

The own checks are stage slack (+9.0 to +67.1 ps), fanout (23 loads at most), SLVT (15.13%), lane latency (11), the four-state reset run, the floorplan, the scan shift, the abstract read-back and the hand-off SDC read-back. The record check compared this run's figures with those that the whole sign-off of build r8 wrote to ``runs/signoff.csv`` and found all 17 within its 2%.

The hand-off SDC read-back compares every port with the whole sign-off run. On 85 outputs in functional mode and 101 in shift mode the hand-off SDC reads setup at SS 2.0 to 2.7 ps above sign-off, where the check allows 2 ps. The SDC takes the late arrival of the register nearest the mean clock arrival as the port budgets' reference, and the layout program picks ``u_core.u_angle.g_acc[2].u_accumulator.slot_sum[97]`` where sign-off's timer picks ``u_core.u_lane1.tag_pipe[5][2]``. On release 1.0's layout the two timers agreed within 0.5 ps. The Liberty views are within their bounds. The item stays open as ``check_views_sdc`` in ``signoff/pending``.

=====================================  ===============  ===============  ==============
Figure                                 Release 1.0      Release 1.1      Limit
=====================================  ===============  ===============  ==============
Setup at SS, func                      +6.8 ps          +9.5 ps          0
Setup at TT and FF, func               +90.6, +133.3    +90.9, +133.6    0
Hold at FF, func                       +9.3 ps          +9.9 ps          0
Setup at SS, shift                     +309.8 ps        +419.2 ps        0
Port registers from the mean, SS, FF   25.8, 24.1 ps    31.8, 18.9 ps    35.45 ps
Clock slew                             30.4 ps          27.6 ps          60 ps
IR drop VDD / VSS                      1.69% / 1.65%    1.34% / 1.34%    3%
Power on the workload, TT              155.3 mW         116.9 mW         (estimate)
Energy of the workload run             2,059 nJ         1,551 nJ         (estimate)
Cells, routed                          109,777          104,823
Cell area with taps                    15,905 um2       15,592 um2
Utilization of the free area           62.8%            61.6%            62%
Hold cells                             7,916            2,756
SLVT share                             15.6%            15.1%            25%
Global route overflow, after repair    171 tracks       2 tracks         (none aimed at)
Die area                               47,873 um2       47,873 um2       47,874 um2
Sweep of 64 x 16                       17,305 cycles    17,305 cycles    18,500
=====================================  ===============  ===============  ==============

Release run
-----------

``signoff run signoff/svd_engine.toml --release`` on the same build:

It passed in 34 minutes. The release bars allow nothing open. The pending list of that checkout held only the project's own row ``flow_grt_overflow``, and the rows added after it (``path_classes_margin``, ``check_views_sdc``) are the project's own too, which sign-off does not judge.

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
- The equivalence check of the routed netlist against the RTL runs in CI (``.ci/run``), not in ``make signoff``. ``.ci/run`` on a clean clone of e3a9f4e with an empty ``HOME`` passed in 44 minutes, beside the release run. It rebuilt the same layout, proved its routed netlist equivalent to the RTL in 28 s and caught the planted fault.
- ``runs/signoff.csv`` holds the figures of the whole sign-off of build r8, which this run matched within 2%. The sign-off run of build r11 in the working tree, started with ``--record``, was stopped at 27 minutes to leave memory to this rebuild, so its figures were not recorded.
