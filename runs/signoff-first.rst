signoff-first: the first whole sign-off run
===========================================

The first whole ``signoff run signoff/svd_engine.toml`` ran on the routed
build ``main1`` of commit 1c98be5 with the scan port constraints of
a80f1f1 (each scan port on its chain's clock), on the 289 x 170 um trial
outline, both modes and all three corners. It took 29 minutes. The flow's
own summary of that build had setup at -35.6 ps on core_clk at SS, hold at
+6.6 ps at FF, 0 router violations and 311 tracks of overflow.

Verdict and failing items, from the command's report::

    FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 5 pins over; worst _135583_/A3 0.3565 ns (at most 0.32)
        fail port_buffers: 17 ports meet logic with no buffer or pad between: load_data[5], scan_out[0], ...
    FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.026985 ns (at least 0), u_core.u_angle.u_rotation.u_root.residual_sum[54]$_DFFE_PP_/QN to ...residual_sum[30]$_DFFE_PP_/D; 146 of 34283 endpoints miss
    FAIL  gatesim      22 of 24 items passed
        fail final/test=both_resets: ... core reset: load_ready 1 unload_valid 0 done 0 at core edge 8 of the reset
    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.046445 ns (at most 0.03545), u_core.u_load.beat_data_q[84]$_DFF_P_/CLK at 0.3692, mean 0.3227; 29 of 303 port registers over
        fail port_skew/func/TT/core_clk: 0.039619 ns (at most 0.03545), u_core.busy$_DFFE_PP_/CLK at 0.1966, mean 0.2362
        fail port_skew/func/FF/core_clk: 0.037507 ns (at most 0.03545), u_core.busy$_DFFE_PP_/CLK at 0.1507, mean 0.1882
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for svd_engine: run once with --record, and commit it
    SIGNOFF FAIL svd_engine (not signed off): 24 passed; failed: gatesim, slack, clocks, electrical, record

Every other check passed: lock, size, placement, design, grid,
structure (one listed latch, the scan lockup latch), bench (16 of 16),
macros, crossings, coverage, equiv, rtl, parasitics, corners, lvs,
mutants, routing, drc, power (155.7 mW), ir, constrained, sdc and goals
(17,305 cycles). Antenna has no rules on this kit, and levels, frozen,
rebuilt and faults had nothing to judge.

Causes and fixes
----------------

* gatesim. The testbench drove ``scan_en`` at random while it drove the
  other inputs at random, also during the reset of ``both_resets``. In
  the RTL the scan ports do nothing, but in the routed netlist a high
  ``scan_en`` shifts every scan flop, the sampling flops of the reset
  synchronizers too, so the outputs took random values during the reset.
  The interface holds ``scan_en`` low in functional mode, and the
  testbench now does so (81dd770), while ``scan_in`` still changes at
  random.
* port_buffers. Setup repair had taken out the buffer of ``load_data[5]``,
  and each ``scan_out`` came straight from the stitch's AND gate. The
  placement hook now gives every signal port one ``BUFx4f`` that repair
  may not remove (``flow/port_buffers.tcl``).
* slew. Five pins on two nets of an inverter and a buffer reached 357 ps
  against 320 ps after extraction. Slew and capacitance are now repaired
  with a 20% margin.
* slack. This build closed setup in the flow at -35.6 ps, with 5,215 hold
  buffers at global route where the earlier build b11 of the same netlist
  needed 1,548. The clock gate of lane 1 had come out of the tree builder
  105 ps later than the ungated leaves at FF. The tree is not changed for
  this run; the next build on the derived outline met setup in the flow.
* clocks. Whole leaves of port registers in the channels were 45 to 75 ps
  later after extraction than in the tree's estimate. A buffer of their
  own does not help, since their parent net itself is late. A scripted ECO
  on the routed database (``flow/eco_port_clock.tcl``) now tries other
  register tree nets for each such leaf buffer, with routing and
  extraction for each trial, and keeps the best. On the trial outline it
  took the farthest port register from 74.5 to 31.3 ps at SS in the
  project's own measure. ``u_core.busy``, early by 40 ps at TT and FF,
  shares its leaf with other registers, which the ECO does not move.
* record. The command keeps its main figures in ``runs/signoff.csv``,
  which the next whole run writes with ``--record``.

Layout trials on the derived outline
------------------------------------

The outline was derived at 285.3 x 167.8 um (specification, Floorplan).
Builds in their own build folders, 8 threads:

=================  =============  ===========  ==========  ========  ===========  ==========
Build              Outline (um)   Setup SS     Hold FF     Overflow  Utilization  Port regs
=================  =============  ===========  ==========  ========  ===========  ==========
main1 (above)      289 x 170      -35.6 ps     +6.6 ps     311       59.5%        48.6 ps
outline1           285.3 x 167.8  +2.6 ps      +6.3 ps     147       62.3%        69.7 ps
outline2           285.3 x 167.8  +1.4 ps      -0.9 ps     193       62.3%        75.0 ps
=================  =============  ===========  ==========  ========  ===========  ==========

Utilization is the floorplan check's share of the free area on the routed
DEF; port registers is the farthest core_clk register on a port path from
the mean arrival at SS in ``flow/report_clock.tcl``. outline2 tried a
balancing step in the clock tree hook that moved port leaf buffers by the
tree's estimate: it brought them within 17.9 ps there, then its further
rounds made things worse, and after routing the farthest was 75 ps. It was
dropped in favour of the ECO on extracted wires.
