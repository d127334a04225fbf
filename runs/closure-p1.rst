closure-p1: scan enable and setup repair in placement
=====================================================

The layout reads the functional constraints with ``scan_en`` free, so that
hold is repaired on the shift paths. For setup this timed the scan enable,
at 30% of the period on the port, through its tree to all 16,280 scan
flops. The first setup repair we tried after placement showed it::

    Found 18649 endpoints with setup violations.
    0 | ... | -284.148 | -3329582.5 | 18649 | u_core.u_lane1.u_mul1.split_rows[0][39]/SE
    The target was taken to be out of reach ...

Every repair in placement therefore took the design for out of reach and
traded speed for area. Global placement swapped late cells to RVT, full
adders among them, and no step swapped them back.

We added three layout settings:

- ``flow/floorplan_pre.tcl`` sets a setup exception from ``scan_en``, which
  the floorplan writes into the constraints of every later step, and keeps
  repaired nets at 24 loads,
- ``flow/place_repair.tcl`` runs ``repair_timing -setup`` on the legal
  placement and legalizes again, with the flow's barred cells, which the
  detailed placement step does not read on its own,
- ``FAx1_ASAP7_75t_R`` joins the layout's barred cells.

Two trials fixed the order of these settings. With the exception but no
repair after placement the design came to -119.4 ps (closure-s3), the SRAM
read paths into the lane operands being the worst. The old synthesis
settings with the same layout settings gave -102.0 ps but 10.7 ns of TNS
(closure-t1), against 1.8 ns with the new ones, so we kept the synthesis
settings of closure-s1.

============================  ===========  ===========
Placed at SS                  closure-s1   closure-p1
============================  ===========  ===========
WNS (ps)                      -366.3       +15.5
TNS (ns)                      -165.1       0.0
Hold at FF, ideal clocks (ps) -16.4        -11.3
Cell area (um2)               15,959       15,209
SLVT share (%)                7.2          12.9
============================  ===========  ===========

Every lane stage ends between 15 and 78 ps, no register of the lanes or
the angle unit drives more than 23 loads, and SLVT is 13.8% of the logic
cells by ``scripts/vt_share.py``. The repair rebuilt about 1,100 cones of
logic and swapped pins, which the equivalence check must prove. The flow's
stamps do not hash the two new scripts, so a change to them alone does not
rerun the floorplan or placement. Placement still adds cells that the
layout's list bars (``*xp*`` sizes, some 21,000 in this run and 8,700 in
closure-r1), starting with the port buffers of global placement; we did not
find why, and the flow owner should look at it.
