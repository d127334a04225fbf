integ-place: the full engine placed on the designed floorplan
=============================================================

This is the integration build of commit 427443c with the make defaults (``make place``,
four threads), the first in which the whole engine, with the register port,
the crossings and both streams, was placed with the closure settings of
closure-final. It decided that the placed design is ready for the clock tree.

.. image:: integ-place.png

The picture shows the twelve macros along the north edge in six facing pairs,
the channel registers (green) between them, the accumulators and tree
(orange) and the rotation unit (red) west of the lanes (blue and cyan), and the
keep-out (magenta) empty at the south-west corner. Cells without a register
name are grey.

=================================  ==============
Figure                             integ-place
=================================  ==============
Setup WNS at SS (ps)               +21.7
Setup TNS at SS (ns)               0.0
Hold at FF, ideal clocks (ps)      -11.3
Placed cells                       107,803
Cell area (um2)                    15,160
SLVT share (%)                     12.9
Utilization of the free area (%)   57.3
=================================  ==============

Report lines::

    signoff --early: PASS lock, placement, constrained (19 of 19), exceptions (3 of 3), sdc (23 of 23)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ... boxes, compared at their pins alone: 12
    FAIL utilization near 62% of the free area
         57.3% of the free area (15161 of 26468 um2), target 62% within 2 points

The floorplan check fails on utilization alone. The closure changes took
700 um2 of cells out after the outline was widened to 289 x 170 um, and the
clock tree, hold repair and routing have not added theirs yet. The outline is
fixed at RTL freeze from the routed cell area, so the check stays failing
until then and is listed in ``signoff/pending``. Hold was not repaired (no
clock tree yet), and nothing after placement was run in this build.
