Release 1.4
===========

Release 1.4 adds ``STATUS`` bit 9 ``write_ignored`` in metal alone, on release 1.3's routed database (build r19), with eleven of its spare cells (*Specification of the SVD engine*, section Releases; *Interface of the SVD engine*, section Settings writes). Cells, their places, fill, ports, pins, outline and the supply layers M8 and M9 stay release 1.3's. The layout is build r20. ``make signoff`` on a clean checkout of commit d02ee4b, with an empty ``HOME``, rebuilt release 1.3's routed DEF (SHA-256 559b7261...) and the ECO's (4cb44349...) byte for byte as build r20 had them, and passed sign-off and every own check in 57 minutes::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svd_engine: 30 passed; not applicable: lock, antenna, levels, faults
    own checks: all passed
    floorplan: 6 passed, 0 failed
    spare report: PASS
    scan shift: every chain passed
    PASS abstract: every layer open over the keep-out and closed elsewhere, every pin on its edge and layer
    PASS hand-off views: every port within its bounds of sign-off
    make signoff: all passed

Its frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 35. ``lock`` has nothing to judge in a clone outside the project's folder; ``signoff lock`` passes in the project. ``signoff run --release`` on the same build passed in 27 minutes with nothing open. ``.ci/run`` on a clean clone of d02ee4b failed at its last step: the equivalence check chose its netlist when make read its files, before the flow had run, and asked for a placed netlist that the ECO variant never writes. Commit 6d04818 gives the variant its final netlist, as release 1.2 did; ``make signoff`` does not read that setting. On a clean checkout of 6d04818, ``make signoff`` rebuilt the same two DEFs byte for byte and passed sign-off and every own check (58 minutes), and ``.ci/run`` on a clean clone with an empty ``HOME`` passed in 59 minutes, the equivalence check proving the ECO's netlist in 87 s and catching its fault.

.. image:: release-1.4.png

The picture marks the eleven spares in use as red squares of 4 um: the register port's cluster at (115.6, 70.0) um and the link cluster at (120.8, 65.7) um, at the west end of the register port's registers.

Source
------

``rtl/``, ``tb/`` and the flow stay release 1.3's, so ``make FLOW_VARIANT=base`` still builds and signs off release 1.3 alone (``signoff/svd_engine_base.toml``). The change is ``eco/release-1.4-rtl.patch`` and ``eco/release-1.4-tb.patch``, which make applies to a copy in ``build/eco/src``; ``signoff lock`` passes throughout. The RTL patch adds ``settings_address``, ``settings_dropped`` and the flag ``write_ignored`` to ``svd_regs`` and widens the status view to ten bits. The bench patch models the bit and checks it in every ``STATUS`` read, and runs the new cases inside ``+test=registers``, since sign-off takes at most twelve runs. ``make write-ignored-mutants`` plants 27 mutants of the bit in the patched copy, and all are caught (33 s).

Base
----

The ECO variant first has release 1.3's flow rebuild its layout and checks the routed DEF's SHA-256 against build r19's (``eco/release-1.3-def.sha256``, 559b7261...). Build r20 rebuilt it from the layout inputs of commit 5a81415 three times, at 8, 4 and 8 threads, and each time the check passed (``6_final.def: OK``).

Change list
-----------

``eco/release-1.4.changes`` names every pin that the change moves, its net before and after, and the RTL register that the spare flop holds. The nets were found in release 1.3's routed netlist by simulating the register port's logic cone on random states of its registers and ports and matching each net against the RTL's signals (a study in this session, not committed): the decodes of addresses 2 to 5, ``transfer``, ``settings_write``, ``start_accept`` (its complement), the register port's ``rst_n``, the ``STATUS`` read decode and the next state of ``cfg_rdata[9]``. The equivalence checks below prove the result.

The logic it builds, with ``wt`` a write transfer and ``SW`` ``settings_write``::

    eco_write_transfer_n     = NAND2(transfer, cfg_write)                       spare_regs_nand0
    eco_write_held           = NOR2(eco_write_transfer_n, SW)   = wt & busy     spare_regs_nor0
    eco_address_2_3_n        = NOR2(address 2, address 3)                        spare_regs_nor1
    eco_address_4_5_n        = NOR2(address 4, address 5)                        spare_link_nor0
    eco_settings_address     = NAND2(eco_address_2_3_n, eco_address_4_5_n)       spare_regs_nand1
    eco_write_ignored_keep_n = AOI22(eco_write_held, eco_settings_address,
                                     write_ignored, 1)                           spare_regs_aoi0
    eco_write_ignored_clear  = NAND2(rst_n, ~start_accept)                       spare_link_nand0
    eco_write_ignored_next   = NOR2(clear, keep_n)                               spare_link_nor1
    eco_write_ignored_n      = QN of the flop on cfg_clk                         spare_regs_dff0
    eco_write_ignored        = INV(eco_write_ignored_n)                          spare_regs_inv0
    eco_cfg_rdata_9_next     = AO22(STATUS read, write_ignored, old next state, 1)  spare_regs_ao0

The flop's ``CLK`` is ``clknet_leaf_3_cfg_clk``, the leaf of ``config_error`` and ``start_refused``, and its ``SE`` ``net9686``, a net of ``scan_en``'s tree that drives ``config_error``'s ``SE``. It joins scan chain 11 after ``config_error`` (2 um away) and ahead of ``reset_delay[1]``, both ``cfg_clk`` flops before ``scan_lockup_11``. Chain 11's last flop, ``u_core.u_store.select_copy_q[61]``, moves to the end of chain 8 behind ``select_copy_q[0]``, whose ``scan_out`` gate stands 2 um from it. Every chain then holds 1,019 or 1,020 flops: chain 8 grew to 1,020 and is no longer inverted, chain 11 keeps 1,020 with 154 ``cfg_clk`` flops ahead of the latch. The register port's cluster held all but two of the gates; the NOR2 of addresses 4 and 5 and the two gates of the clear came from the link cluster, 9.4 um away, the nearest cluster of the band.

ECO stage
---------

``flow/eco_metal.tcl`` reads release 1.3's ``6_final.odb``, checks every pin on its net before, lifts ``dont_touch`` for the edit alone, makes the 11 new nets and moves the 41 pins, destroys the wires of the 32 touched nets and routes them again with incremental global routing and detailed routing on M2 to M7. The router ended with 0 violations after one repair pass (5 violations on M2 and M3 in the first), in 2 s. The result takes the place of the flow's ``6_1_fill.odb``, and the flow's final report and GDS merge follow. ``scripts/eco_wire.py`` compares the routed DEF with release 1.3's (``6_final_wire.rpt``)::

    nets routed again: 35 (new 11, removed 0)
    layer   before um   after um   added um
    M2          58.18      64.59       6.42
    M3          55.85      68.96      13.11
    M4          82.73     145.32      62.59
    M5           1.89      35.54      33.66
    M6          37.73      96.53      58.80
    M7           0.00       0.19       0.19
    total      236.37     411.14     174.77

The 35 nets are the 32 touched ones and three neighbours (``_000966_``, ``_077495_``, ``net17580``) that the router moved. Most of the added wire is ``clknet_leaf_3_cfg_clk``, which loses its wire and is routed anew to its 13 flops and the spare. No wire or via changed on M8 or M9, which sign-off's ``frozen`` check confirms.

Slack through every net of the change on the flow's extraction (``6_final_eco_paths.rpt``), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Functional, setup SS
     - Functional, hold FF
     - Shift, setup SS
     - Shift, hold FF
   * - into the flop's D (``eco_write_ignored_next``)
     - +479.4
     - +49.7
     - +6479.4
     - +49.7
   * - into ``cfg_rdata[9]`` (``eco_cfg_rdata_9_next``)
     - +492.6
     - +35.6
     - +6492.6
     - +35.6
   * - ``config_error`` to the flop's ``SI`` (``_016157_``)
     - untimed
     - untimed
     - +9614.5
     - +22.8
   * - the flop to ``reset_delay[1]``'s ``SI`` and the inverter (``eco_write_ignored_n``)
     - +1806.1
     - +19.0
     - +9806.1
     - +19.0
   * - chain 8's last flop to the moved flop's ``SI`` (``_000942_``)
     - +108.1
     - +18.7
     - +9399.1
     - +18.7
   * - the moved flop to ``scan_out_gate_8`` (``_001003_``)
     - +111.7
     - +103.6
     - +6666.3
     - +101.3
   * - chain 11's new last flop to ``scan_out_gate_11`` (``_010246_``)
     - +146.2
     - +45.1
     - +6657.7
     - +45.1

In functional mode the ``SI`` steps are untimed or meet only the functional loads of the same nets. No path needed a spare buffer or a detour for hold.

Equivalence
-----------

Sign-off's ``equiv`` compared the routed netlist with the resynthesized patched RTL (95,850 cells) and ``rtl`` with the patched RTL, and both passed. The project's own check (``make eqcheck``) proves the routed netlist against the patched RTL. With the resynthesized RTL's own stages as hints, or release 1.3's stages as they are, the checker gave no answer within 600 and 900 s. Release 1.3's stages with the change written into their three middle netlists, and ``spare_regs_dff0`` paired with ``u_regs.write_ignored`` in their register table (``tools/eqcheck_hints.py``, from ``eco/release-1.4-hints.v``), proved it in 80 s. The fault run, with an inverter in front of the spare flop's D, found the difference at ``cfg_rdata[9]``.

Before and after
----------------

Sign-off of build r19 (release 1.3) and of build r20 (release 1.4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r19)
     - Release 1.4 (r20)
   * - Setup at SS, functional (TT, FF)
     - +18.6 ps (+109.0, +148.9)
     - +19.9 ps (+108.5, +148.2)
   * - Hold at FF
     - +16.9 ps
     - +16.9 ps
   * - Shift mode, setup at SS and hold at FF
     - +424.1 ps, +16.9 ps
     - +424.1 ps, +16.9 ps
   * - Registers on port paths, functional, SS and FF
     - 20.1 ps, 15.7 ps
     - 20.1 ps, 15.7 ps; ``cfg_clk`` 1.3 ps, at the new flop
   * - Registers on port paths, shift mode at SS (limit 500 ps)
     - -
     - 25.6 ps, at ``select_copy_q[61]``, now chain 8's last flop
   * - Clock slew
     - 33.6 ps
     - 33.6 ps
   * - Stage slack, fanout, SLVT
     - +25.5 to +65.5 ps, 23, 19.7%
     - the same
   * - Lane latency, sweep cycles
     - 11, 17,305
     - 11, 17,305
   * - IR drop VDD, VSS (estimate)
     - 1.29%, 1.43%
     - 1.29%, 1.43%
   * - Power at TT (estimate)
     - 117.26 mW
     - 117.26 mW
   * - Router violations, global route overflow
     - 0, 1
     - 0, not read (the final summary repeats release 1.3's 1)
   * - Cells routed, cell area, utilization
     - 107,215, 15,503 um2, 62.04%
     - the same
   * - Frozen: added, removed, resized, moved; nets routed again
     - -
     - 0, 0, 0, 0; 35
   * - Timed endpoints
     - 68,956
     - 68,960
   * - Spares
     - 393 unused
     - 11 in use, 382 unused
   * - Abstract LEF
     - -
     - byte for byte release 1.3's

The new flop is a register on a port path of ``cfg_clk`` (``cfg_rdata[9]`` is read through it), 0.9 ps from the mean arrival in the flow's clock report. The abstract LEF is byte for byte release 1.3's. The Liberty views change in their timing numbers only, by a few tenths of a picosecond and femtofarad at most ports, since the new loads change the extraction around the register port (section Hand-off views of the integration notes).

Spare report
------------

``make report-spares`` now reads the change list. On build r20 it found every listed pin on its new net, every other pin of the used spares and all other spares on their tie nets or open, and 382 spares left; its fault run caught a spare NAND2 input moved to a signal net and ``spare_regs_dff0``'s ``CLK`` moved to another net::

    spares in use 11 (inv0 1, nand0 2, nand1 1, nor0 2, nor1 2, aoi0 1, ao0 1, dff0 1), counted in the spare cells and area above, 382 left
    spare report: PASS
    spare report fault: caught
    spare report fault on the change list: caught

Not run
-------

- No layout of the patched RTL was made. Release 1.4 exists only as the ECO on release 1.3's database.
- The slack table above comes from the flow's extraction. Sign-off's own figures for the whole block are in the table before it, not split by net.
- The nets of the change were found by a study that is not committed. The change list, the equivalence checks and the bench on the routed netlist in sign-off's gate-level simulation stand for it.
- The first whole sign-off run of build r20 read only the functional mode from the ``[[mode]]`` tables of the included common file, and failed ``constrained`` and ``record`` (34,472 timed endpoints against the recorded 68,956). The tables now stand in each configuration (12b59ab), and the clean run timed both modes.
- Sign-off's mutation check on build r20 left mutant 97 alive; the clean run's check, with the extended ``+test=cfg_reset``, caught it (27 of 30 over all modules, 18 of 20 in control logic, with 20, 26, 29, 91 and 102 left as before).
- The patched bench makes a larger Verilator model (one generated file of 23.8 MB): ``make reset-random`` compiled it for 36 minutes in the CI run of d02ee4b, which keeps CI well above its aim of 30 minutes. The build's optimization was not changed.
