Integration notes
=================

``svd_engine`` is delivered as one flat hard macro. These notes give what the chip needs to place, power, clock and time it. The port list and the protocols are in the interface note.

Outline and pins
----------------

* The outline is 285.3 x 167.8 um (47,873 um2), fixed at RTL freeze from the routed cell area (``flow/config.mk``, derived in the specification).
* The south-west corner, one fifth of the width by one third of the height, is left open on every layer for the chip's thermal and process monitor and its analog route to the top. The abstract shows no obstruction there.
* The load and unload streams, ``core_clk`` and ``core_rst_n`` have their pins on the north edge. The register port, ``done``, ``cfg_clk``, ``cfg_rst_n`` and the scan pins are on the west edge above the keep-out.
* Signals use M1 to M7. M8 and M9 belong to the chip's power grid and cross the block freely.

Power
-----

* The block has one supply pair (VDD, VSS). Its own grid ends in M7 to M9 straps, which the chip's bumps feed directly: 16 um pads on a 50 um grid for each rail, each feeding the M9 straps under it.
* Each SRAM macro draws 4 mW. The static drop limit is 3% of the supply on each rail, measured with that bump model.

Clocks and resets
-----------------

* ``core_clk`` is 709 ps and ``cfg_clk`` 2 ns. They are asynchronous to each other, and every crossing inside the block is synchronized, so the chip needs no timing relation between them.
* Each reset is asynchronous at the pin and must be held low for at least 40 ns with both clocks running. A reset of one domain alone never starts a job.
* In test, ``scan_en`` high opens every clock gate and shifts 16 chains from ``scan_in[k]`` to ``scan_out[k]``, with both clocks at 10 ns.

Timing at the boundary
----------------------

The port budgets are those of the specification's limits. Port delays count from the mean clock arrival at the block's registers, so the chip's tree must deliver ``core_clk`` and ``cfg_clk`` to the pins with the insertion delay that the block's timing views give. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with 10 fF.

Hand-off views
--------------

The block is handed over with its GDS, an abstract LEF, Liberty at SS and FF, the netlist, the SPEF and the SDC of each mode, together with the per-stage slack report and the fanout report. ``make views`` writes them from the routed database into ``views/`` of the design build. Each Liberty view is written in a session of its own with only its corner loaded, from constraints without the input driving cell, so that the chip's own drivers are not counted twice. The abstract closes every layer in use over the die except the keep-out. The views come from the signed-off layout named in the README; the worst setup slack at SS is 0.5 ps, on the path from ``load_data[95]``, so the chip has to keep to the input budgets of the specification's limits with no margin beyond them.
