Integration notes
=================

``svd_engine`` is delivered as one flat hard macro with twelve ``fakeram_256x128`` SRAMs, and the chip places eight of them beside its matrix units. These notes give what the chip needs to place, route, power, clock, time and test each instance from the hand-off views alone. The ports and protocols are in *Interface of the SVD engine*, and the derivation of the outline, the budgets and the scan chains in *Specification of the SVD engine*.

Release 1.3 is a new layout of release 1.2's function, which added one read-only status bit, ``STATUS`` bit 8 (``nonfinite_input``), set by a job when a load beat holds an infinity or a NaN. The layout carries clusters of spare cells for metal-only changes (section Spare cells). The outline, the pins and their order, the keep-out, the macro places and the supply grid are those of release 1.2, and the abstract is the same file as release 1.2's, byte for byte, so a chip floorplan made for release 1.2 takes release 1.3 as it is. The timing views are new, and the chip must time the engine with them (section Hand-off views). Software that reads ``STATUS`` must ignore bit 8 or use it as *Interface of the SVD engine*, section Status, gives. Release 1.2 itself was an ECO on the routed database of release 1.1, and the run record *Release 1.2* describes it.

Release 1.4 is build r20, a metal-only change of build r19 (release 1.3, made from the layout inputs of commit 7d8fcd2), which leaves every cell and its place as they were. The figures of release 1.4's change (the register port's new bit, the scan chains, the spare cells and the hand-off views) come from build r20 and its whole sign-off run. The other measured figures come from build r19 and its whole sign-off run, and build r20's sign-off gave the same values for them (runs/release-1.4.rst compares every figure of the two builds). Each table says which of its reports the figures were read from. A figure that could not be read on build r19 is marked as from the build it was read on, build r13 (the build of release 1.2), build r12 (the build of release 1.1), build r11 or build fb (the build of release 1.0). Positions are in um from the block's south-west corner, with the block in R0. Figures that rest on the SRAM's typical-only Liberty view are marked as estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (abstract LEF)
     - 285.3 x 167.8 um
   * - Die area (sign-off)
     - 47,873 um2
   * - Keep-out (routed DEF and abstract LEF)
     - x 0 to 57.078, y 0 to 56.16, on every layer

The streams face the fabric. Their pins and ``core_clk`` are on the north edge, so the north edge is turned towards the matrix units. The register port, ``done``, ``cfg_clk`` and the scan pins are on the west edge above the keep-out, where the chip's register bus and test controller reach them. The east and south edges have no pins.

The pin positions below are read from the abstract (``views/svd_engine.lef``), as pin centres along the edge. Along each row the pins alternate between the two layers given.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - Load and unload streams
     - ``load_*``, ``unload_*``
     - north
     - M5, M7
     - x 24.156 to 261.136, in the six groups below
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - north
     - M5, M7
     - x 142.140 and 143.120
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - west
     - M4, M6
     - y 57.276 to 63.900
   * - Done
     - ``done``
     - west
     - M6
     - y 64.080
   * - Register port clock and reset
     - ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4, M6
     - y 64.332 and 64.528
   * - Register port inputs
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - west
     - M4, M6
     - y 64.716 to 72.636
   * - Register port outputs
     - ``cfg_ack``, ``cfg_rdata``
     - west
     - M4, M6
     - y 72.848 to 79.440
   * - Supplies
     - ``VDD``, ``VSS``
     - over the die
     - M9
     - the straps of the supply grid table

The stream pins stand over the six register channels of the memory row, where the first and last registers of each bit sit. Each group holds the same bits of ``load_data`` and ``unload_data``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Data bits
     - Handshake
     - Position (um)
   * - 0
     - 0 to 21
     -
     - x 24.156 to 33.936
   * - 1
     - 22 to 42
     -
     - x 69.612 to 79.376
   * - 2
     - 43 to 63
     - ``load_valid``, ``load_ready``, ``load_last``
     - x 115.020 to 124.812
   * - 3
     - 64 to 84
     - ``unload_valid``, ``unload_ready``, ``unload_last``
     - x 160.476 to 170.268
   * - 4
     - 85 to 105
     -
     - x 205.932 to 215.696
   * - 5
     - 106 to 127
     -
     - x 251.340 to 261.136

Routing over the block
----------------------

Signals inside the block use M1 to M7, and its supply grid uses M1 to M9. The abstract closes every layer over the whole outline except the keep-out (M1 to M9, Pad and the Vt layers), so the chip routes no signal and draws no supply shape of its own over the block. The keep-out is open on every layer for the chip's thermal and process monitor and its analog route to the top. No cell, row or shape of the block lies in it.

Over the outline the block's own M8 and M9 straps stand in for the chip's mesh. The M9 straps are the block's supply pins. The chip's bumps land on them, and a chip M9 strap that is to meet them at the north or south edge must lie on one of their centre lines. The M8 straps are not pins and end short of the east and west edges, so the chip's M8 stops at the outline. The straps were read from the routed DEF (SPECIALNETS), and ``flow/pdn.tcl`` sets them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Width (um)
     - Centre lines (um)
     - Extent (um)
   * - M9, vertical
     - VDD
     - 1.6
     - x = 8.08 + 10k, k = 0 to 27
     - y 1.071 to 166.599, from y 57.16 for x up to 58.08
   * - M9, vertical
     - VSS
     - 1.6
     - x = 3.08 + 10k, k = 0 to 28
     - y 1.071 to 166.599, from y 57.16 for x up to 53.08
   * - M8, horizontal, logic band
     - VDD
     - 1.6
     - y = 8.08 + 10k, k = 0 to 7
     - x 2.896 to 284.24, from x 62.296 for y up to 48.08
   * - M8, horizontal, logic band
     - VSS
     - 1.6
     - y = 3.08 + 10k, k = 0 to 7
     - x 1.808 to 283.88, from x 61.208 for y up to 53.08
   * - M8, horizontal, memory row
     - VDD
     - 1.5
     - y = 85.56 + 5k, k = 0 to 15
     - x 2.896 to 284.202
   * - M8, horizontal, memory row
     - VSS
     - 1.5
     - y = 83.06 + 5k, k = 0 to 15
     - x 1.808 to 283.88

Note that the abstract closes the Pad layer too, so the bumps of the model below have to be placed over the block on purpose.

Supply and IR drop
------------------

The block has one supply pair (VDD, VSS). Its IR figures assume the bump model of ``signoff/power_sources.toml``, which ``flow/bump_sources.tcl`` writes from the floorplan's M9 straps. Each rail has square pads of 16 um on a 50 um grid, and each pad feeds the M9 straps of its own net under it, at points every 2 um along each strap. The VSS grid passes through the block's south-west corner, and the VDD grid is shifted from it by 25 um in x and in y. The model leaves out the VSS pads centred on the west and south edges, which such a grid also holds. Extra pads can only lower a static drop.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (um)
     - Pads that feed the block
     - Feed points
   * - VDD
     - x = 25 + 50i, y = 25 + 50j
     - 17
     - 306
   * - VSS
     - x = 50 + 50i, y = 50 + 50j
     - 15
     - 254

The VDD pad at (25, 25) stands over the keep-out and feeds nothing. The figures hold only where every instance sees its pads in this phase, so each engine's south-west corner lies on a point of the chip's VSS bump grid. Engines side by side therefore stand a multiple of 50 um apart, at least 300 um in x and 200 um in y. An engine placed in another phase needs a new IR run with its own pad positions.

The specification's limit is a static drop of 3% of the supply on each rail. It covers the block's own grid, from the M9 straps under the pads to the cells, with the pads held at the ideal supply. The static drop of build r19, from the sign-off report at the workload power of the section Power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (estimate)
     - Worst instance
   * - VDD
     - 1.29% (9.05 mV)
     - ``clkbuf_5_1__f_core_clk`` at (115.668, 151.47)
   * - VSS
     - 1.43% (9.99 mV)
     - ``clkbuf_leaf_72__017870_`` at (257.796, 5.4)

The chip's bumps, package and supply network are in series with the block's grid, so their drops add to the block's. The cells of an engine see the chip's drop at the pads plus the block's drop above. Of any drop budget that the chip sets for the engine's cells, what is left for everything up to the pads is that budget less the block's drop on the same rail, or less the 3% of the specification if the chip plans for a later layout. The chip's network carries the current of all eight engines. No dynamic drop was measured.

Clocks
------

``core_clk`` (709 ps) and ``cfg_clk`` (2 ns) are asynchronous in functional mode. Every crossing inside the block is synchronized, so the chip needs no phase relation between them.

The insertion delay from each clock pin to the block's registers is given below. The means and the spread of the registers on port paths are those of the sign-off report of build r19. The earliest and latest registers come from the layout's clock report of the same build (``6_final_clock.rpt``), whose means lie 2.2 to 3.2 ps below sign-off's, so sign-off's means for ``cfg_clk`` lie above the latest register of that report. The tree builder uses RVT buffers (``BUFx2`` to ``BUFx24``). The flow adds an SLVT ``BUFx12f`` in front of each SRAM clock gate and SLVT ``BUFx6f`` leaf buffers for registers on port paths. The clock gates are LVT, and the spare flops are on no clock tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Earliest to latest register
     - Port register farthest from the mean
     - Allowed (5% of the period)
   * - ``core_clk``
     - SS
     - 330.9 ps
     - 309.7 to 372.1 ps
     - 20.1 ps
     - 35.45 ps
   * - ``core_clk``
     - FF
     - 190.6 ps
     - 173.5 to 210.7 ps
     - 15.7 ps
     - 35.45 ps
   * - ``cfg_clk``
     - SS
     - 169.0 ps
     - 162.7 to 167.5 ps
     - 1.0 ps
     - 100 ps
   * - ``cfg_clk``
     - FF
     - 98.7 ps
     - 94.1 to 97.7 ps
     - 2.3 ps
     - 100 ps

.. list-table::
   :header-rows: 1

   * - Clock figure (sign-off, build r19)
     - Value
   * - Widest spread of the arrivals at all registers, any clock and corner
     - 62.4 ps
   * - Worst slew at a register clock pin, at TT (measured at TT only)
     - 33.6 ps, limit 60 ps

The twelve SRAM macros are not clocked with the registers. Each macro takes ``core_clk`` through a clock gate of its own, enabled by its chip enable register. The gate hangs on the register tree behind a buffer, which the flow moves up the tree, one parent net at a time, until the macro's inputs meet hold (*Specification of the SVD engine*, section Clock tree). The macros therefore run ahead of the registers. In the layout's clock report of build r19 their clock pins are reached 51.2 to 149.5 ps before the mean of the registers at SS and 24.3 to 83.6 ps before it at FF. These arrivals are not in the table above.

The port budgets count from the mean arrival at the block's registers. The chip's tree therefore treats each clock pin of an engine as a sink whose own insertion delay is the mean of the table, and balances that arrival against the chip's registers at the other end of each port path, at every corner the chip signs off. It must balance to the mean, not to the clock-tree-path arcs of the Liberty views. Their early arcs lie well ahead of the earliest register (for ``core_clk`` at SS, 148.6 ps at the smallest input slew in the views of build r19, against 309.7 ps in the clock report). The block's figures take every input, both clock pins included, as driven by a ``BUFx4_ASAP7_75t_L``, and a slower edge at a clock pin adds to the insertion delay.

Shift mode
~~~~~~~~~~

For scan shift the tester drives ``core_clk`` and ``cfg_clk`` from one shift clock of 10 ns, with their rising edges together at the block's pins (*Interface of the SVD engine*, section Shift clocking). The shift constraints (``constraints/svd_engine_shift.sdc``, and ``svd_engine_shift.sdc`` of the views) time the block in that way:

* Every path between the two clocks that ends at a scan input (``SI``) is timed for setup and hold at the 10 ns period. This includes the step of chain 11 from its ``cfg_clk`` flops through the lockup latch ``scan_lockup_11`` to its ``core_clk`` flops.
* Paths between the clocks that end at a ``D`` pin keep the functional crossing bound of 709 ps with no hold check, because ``scan_en`` selects ``SI`` at every scan flop while shifting.

The step of chain 11 in the sign-off timing of build r19 runs from its last ``cfg_clk`` flop (``u_regs.cfg_rdata[29]``) into the latch, which is open while ``cfg_clk`` is low, and from the latch to its first ``core_clk`` flop (``u_core.u_angle.g_acc[2].u_accumulator.slot_sum[235]``):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - Last ``cfg_clk`` flop to ``scan_lockup_11``
     - 4,881.1 ps
     - 4,927.4 ps
     - 70.1 ps
     - 29.5 ps
   * - ``scan_lockup_11`` to first ``core_clk`` flop
     - 5,009.5 ps
     - 5,006.9 ps
     - 4,842.5 ps
     - 4,898.3 ps

The chip's test clocking has to bring the two edges to the pins together, and how much skew between them the block tolerates was not measured.

Timing at the ports
-------------------

Each interface has the budget of the specification's limits. An input delay is the time from the clock edge, taken at the mean arrival at the block's registers, to the data at the pin. An output delay is what the chip keeps for itself from the pin to its register, up to the next edge at that same mean. Every minimum delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF.

Worst slack of each interface in functional mode, from the sign-off timing of build r19 at SS and FF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - Load stream inputs (``load_valid``, ``load_data``, ``load_last``)
     - core
     - 285 ps in
     - 18.6 ps
     - 195.7 ps
     - 50.9 ps
     - 29.3 ps
   * - ``load_ready``
     - core
     - 285 ps out
     - 147.6 ps
     - 274.2 ps
     - 191.7 ps
     - 95.4 ps
   * - ``unload_ready``
     - core
     - 355 ps in
     - 29.9 ps
     - 148.9 ps
     - 43.2 ps
     - 35.1 ps
   * - Unload outputs and ``done``
     - core
     - 355 ps out
     - 55.4 ps
     - 178.2 ps
     - 138.8 ps
     - 65.3 ps
   * - Register port inputs
     - cfg
     - 1.0 ns in
     - 467.6 ps
     - 722.2 ps
     - 62.3 ps
     - 31.3 ps
   * - Register port outputs
     - cfg
     - 1.0 ns out
     - 702.5 ps
     - 840.6 ps
     - 172.0 ps
     - 91.2 ps
   * - ``scan_in`` but ``scan_in[11]``
     - core
     - 30%, 212.7 ps in
     - 50.3 ps
     - 278.5 ps
     - 41.3 ps
     - 25.3 ps
   * - ``scan_in[11]``
     - cfg
     - 30%, 600 ps in
     - 1,194.6 ps
     - 1,285.2 ps
     - 64.0 ps
     - 29.5 ps

In functional mode ``scan_en`` is held at 0 and ``scan_out`` is low, so neither has a timed path. In shift mode every port has 30% of the 10 ns period (3 ns). The scan ports in shift mode, from the same run:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at FF
   * - ``scan_in`` but ``scan_in[11]``
     - core
     - 6,554.0 ps
     - 25.3 ps
   * - ``scan_in[11]``
     - cfg
     - 6,794.6 ps
     - 29.5 ps
   * - ``scan_out``
     - core
     - 6,513.1 ps
     - 69.6 ps

A hold slack is how far the chip's data may change ahead of the mean edge, for example through skew between the chip's launching register and the engine's mean arrival. These ports have little margin:

* The load stream inputs at SS. The worst path runs from ``load_data[24]`` to ``u_core.u_load.beat_nan_q[0]``, so the chip must meet the 285 ps input delay with less than 19 ps beyond it.
* ``unload_ready`` at SS.
* The register port inputs and the scan inputs for hold at FF. The worst path runs from ``cfg_wdata[18]`` to ``u_regs.job_tolerance[50]``, with 31.3 ps, and the worst scan path from ``scan_in[9]`` to the first flop of chain 9, with 25.3 ps.

The Liberty views model the ports as arcs from the clock pins. The table ``liberty_ports.rpt`` of the views compares, for a few ports of each interface, the slack that the views give with the hand-off SDC against the layout and against sign-off. On the stream inputs the views read up to 2.9 ps more setup slack than the layout (``unload_ready`` at SS), so the chip should not rely on the views at the ps level there and should keep to the budgets above. On the stream outputs and ``done`` the views read up to 4.1 ps less setup slack than the layout, and on the register port outputs the two agree within 0.1 ps. The views are written without derates, and the hand-off SDC carries them.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own domain. The paths from the reset pins are bounded inside the block like a crossing, so the chip needs no timing relation between a reset pin and either clock.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Length
     - ``core_rst_n`` and ``cfg_rst_n`` are each held low for at least 40 ns, with both clocks running
   * - Power-up
     - Both resets are low from power-up and stay low for at least 40 ns after both clocks run. They may then be released in either order
   * - Before the first reset
     - The outputs are undefined
   * - After release
     - ``STATUS`` reads ``busy`` 1 until the first status word arrives, and a start written before then is refused. The host waits for ``busy`` 0 before its first start

A reset of one domain alone never starts a job.

A register port reset can drop a start that the core has already taken. That job then runs and waits for its load, while ``STATUS`` reads ``busy`` 1 and ``done`` 0 and ``SIZE`` reads its reset value, so a host that waits for ``busy`` 0 after the reset can wait forever. When the first status word after such a reset shows ``busy`` 1 and ``done`` 0, the host either sends the load of the job it started, sized as it wrote before the reset, or resets the core.

The outcome of each reset is given in *Interface of the SVD engine*, section Resets.

Test
----

Every flop but the four release flops of the reset synchronizers and the unused spare flops (section Spare cells) is on one of 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The chip's test controller drives these pins of every engine:

.. list-table::
   :header-rows: 1

   * - Pins
     - Functional mode
     - Shift
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_in[15:0]``
     - Any fixed value (low)
     - The bits to shift in
   * - ``scan_out[15:0]``
     - Low
     - The bits shifted out
   * - ``core_clk``, ``cfg_clk``
     - Functional clocks
     - One 10 ns shift clock on both, rising edges together
   * - ``core_rst_n``, ``cfg_rst_n``
     - Functional resets
     - Held high (released)

Neither mode times a path from ``scan_en``, so it should change only while both clocks are stopped. ``scan_en`` at 1 opens every clock gate and selects ``SI`` at every scan flop. The reset pins stay released while shifting because the release flops are off the chains. After a shift, the engine is reset as at power-up before functional use, since the shifted state is arbitrary.

The chains are stitched by location after the first global placement. Once the tree is built, the flops of each chain are put in order by clock leaf (``flow/scan_order.tcl``), which keeps each chain's flops, its ends and the steps around its lockup latch. Release 1.4's metal change splices the spare flop that holds ``write_ignored`` into chain 11 after ``u_regs.config_error``, ahead of the lockup latch, and moves chain 11's last flop, ``u_core.u_store.select_copy_q[61]``, to the end of chain 8, behind ``u_core.u_store.select_copy_q[0]`` 2 um away. The chains of release 1.4 on build r20 (``scan_chains.txt``, traced from the ECO's netlist, and the shift-mode sign-off timing):

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - ``scan_out`` inverted
     - Note
   * - 0, 5, 6, 7, 8, 13
     - 1,020
     - no
     - chain 8 was 1,019 and inverted in release 1.3
   * - 11
     - 1,020
     - no
     - 154 ``cfg_clk`` flops first (153 in release 1.3), then the lockup latch ``scan_lockup_11``, then ``core_clk`` flops
   * - 1 to 4, 9, 10, 12, 14, 15
     - 1,019
     - yes
     -

Every scan flop inverts the shifted bit, so a chain of odd length returns its input inverted. ``scan_out[k]`` is gated with ``scan_en`` and stays low in functional mode. The simulator's shift run of the routed netlist of build r20, without delays, passed all 16 chains with ``cfg_clk`` 0, 3 and 7 ns behind ``core_clk``. The shift-mode timing covers the first of these phases only, with the edges together.

Spare cells
-----------

The layout holds 27 clusters of spare cells for metal-only changes (*Specification of the SVD engine*, section Floorplan, subsection Spare cells). Every spare is an LVT cell, placed on free sites near its cluster's centre and fixed. A whole cluster has 15 cells:

* two ``INVx2``, two ``BUFx2``, two ``NAND2x1`` and two ``NOR2x1``
* one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1`` and the scan flop ``SDFHx1``
* a ``TIEHIx1`` and a ``TIELOx1`` of its own

In this release the six lattice clusters of the logic band have no ``XOR2x1`` and one ``BUFx2`` only, so that the layout stays within 62.0% of the free area. The clusters stand in these places:

* two in each of the six register channels and two in each end strip of the memory row, at about a quarter and three quarters of their height
* six on a lattice of 60 um pitch over the logic band
* one at each of the register port, link, sequencer, load and unload units, at the median place of the unit's registers, moved to the band's edge where that place falls in a channel

The spare report of build r19 (``make report-spares``):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Largest distance from a logic cell to its nearest cluster
   * - Logic band
     - 11
     - 59.5 um
   * - Register channels
     - 12
     - 26.1 um
   * - End strips
     - 4
     - 22.6 um

The 393 spare cells take 43.4 um2, 0.28% of the standard-cell area. The cluster table below is generated from the routed DEF of build r20 (release 1.4) by ``make report-spares``. Its kinds count the cells of a cluster, tie cells included, and name those that are missing, and its last column names the spares that release 1.4 uses.

.. include:: spare_clusters.rst

Each spare is named ``spare_<cluster>_<kind><n>`` (for example ``spare_band0_nand1``). Every spare input sits on its own cluster's tie net, ``spare_<cluster>_high`` from the ``TIEHIx1`` for the NAND2, AOI22, XOR2 and AO22 inputs and ``spare_<cluster>_low`` from the ``TIELOx1`` for all others, and every spare output is open. The flop has ``CLK``, ``D``, ``SE`` and ``SI`` tied low, so it is on no clock tree and in no scan chain. On build r19 the report found every one of the 792 spare inputs on its own tie net and all 393 outputs open.

A metal-only change uses a spare as follows:

* Its input is cut from the tie net. In the routed DEF of build r19 each of the 54 tie nets has 2.2 to 5.4 um of wire on M2 and M3, six of the tie-low nets add a piece of M4 shorter than 0.5 um, and the nets reach the cell pins on M1 through ``VIA12`` only. A cut on M2 or M3 next to the pin frees an input.
* The new connections are routed on M2 to M7, within the block's signal layers, and reach the cell pins on M1 through ``VIA12``. M8 and M9 carry the block's supply straps, which stand in for the chip's mesh, and stay untouched, as do the transistor and poly layers.
* A spare flop that is put to use takes its ``CLK`` from a nearby leaf net of its clock, behind the same clock gate as the registers it works with. In build r19 the leaves of ``core_clk`` are ``clknet_leaf_<n>_core_clk``, ``clknet_leaf_<n>_core_clk_port_clock`` at the port registers, and behind each clock gate ``clknet_leaf_<n>_`` followed by the gated net (``clknet_leaf_3__017871_`` behind ``u_core.u_lane0_gate.u_icg``). The ``cfg_clk`` registers hang on ``clknet_leaf_0__017851_`` to ``clknet_leaf_10__017851_`` behind ``u_regs.u_gate.u_icg`` and on ``clknet_leaf_0_cfg_clk`` to ``clknet_leaf_3_cfg_clk``. The flop's ``SE`` is taken from a net of ``scan_en``'s buffer tree that already drives ``SE`` pins, because the tree also holds inverters.
* The flop is spliced into a scan chain between two neighbouring flops, and the chain file ``scan_chains.txt`` and the scan shift simulation (``make check-scan``) are updated to match. ``SDFHx1`` has only ``QN``, so an odd number of added flops inverts the chain.

``make report-spares`` takes the change list of the metal change (``SPARE_CHANGES``, ``eco/release-1.4.changes`` by default). It checks every pin that the list names on its new net, the other pins of a used spare and every other spare as before, and lists the stock left. After any such change the block needs a new extraction, new hand-off views and a whole sign-off run.

Release 1.4 uses eleven spares for ``STATUS.write_ignored``, eight of the register port's cluster and three of the link cluster, 9.4 um away (Manhattan between the cluster centres). No other cluster was needed.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs from
   * - ``spare_regs_dff0``
     - the flop of ``write_ignored``, holding its next state; ``CLK`` on ``clknet_leaf_3_cfg_clk`` (the leaf of ``config_error`` and ``start_refused``), ``SE`` on ``net9686`` of ``scan_en``'s tree, ``SI`` from ``config_error``
     - ``spare_link_nor1``
   * - ``spare_regs_inv0``
     - ``write_ignored`` from the flop's ``QN``
     - ``spare_regs_dff0``
   * - ``spare_regs_nand0``, ``spare_regs_nor0``
     - a write transfer that ``settings_write`` does not take (a start pending or the job running)
     - ``transfer`` (``_044912_``), ``cfg_write`` behind its input buffer (``net292``), ``settings_write`` (``_044955_``)
   * - ``spare_regs_nor1``, ``spare_link_nor0``, ``spare_regs_nand1``
     - the address is one of ``SIZE``, ``TOL_LO``, ``TOL_HI``, ``SWEEP_LIMIT``
     - the decodes of addresses 2 to 5 (``_029410_``, ``_029411_``, ``_029412_``, ``_029409_``)
   * - ``spare_regs_aoi0``
     - neither a dropped settings write nor the flag set
     - the two above, ``write_ignored``
   * - ``spare_link_nand0``, ``spare_link_nor1``
     - the next state: cleared in a register port reset and by an accepted start
     - ``rst_n`` of the register port (``_027346_``), the complement of ``start_accept`` (``_077716_``)
   * - ``spare_regs_ao0``
     - ``cfg_rdata[9]``'s next state, with ``write_ignored`` in a read of ``STATUS``
     - the ``STATUS`` read decode (``_044919_``), ``write_ignored``, the old next state (``_060206_``)

Every input that the change does not use stays on its tie net, including ``B2`` of the AOI22 and the AO22 on the tie-high net, where it reads as 1. The change joins 41 pins, adds 11 nets and routes 35 nets again, the 32 that it touches and three neighbours that the router moved. It adds 174.8 um of wire on M2 to M7 (M2 6.4, M3 13.1, M4 62.6, M5 33.7, M6 58.8, M7 0.2 um, most of it on ``clknet_leaf_3_cfg_clk``, which is routed anew) and no wire or via on M8 and M9. The stock left is 382 spares: every cluster but these two is whole, the register port's cluster keeps an ``INVx2``, two ``BUFx2``, the ``OAI22x1`` and the ``XOR2x1``, and the link cluster keeps everything but one ``NAND2x1`` and both ``NOR2x1``.

Power
-----

The table gives the power of the workload run (``test=workload``, functional mode, TT, 13,260.9 ns) in the sign-off of build r19, with sign-off's table of instances grouped as ``make report-power-groups`` groups it. The activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Total (estimate)
     - 117.3 mW
   * - Clock network
     - 8.3 mW
   * - Registers
     - 24.0 mW
   * - Combinational cells
     - 25.8 mW
   * - Hold cells
     - 0.30 mW
   * - Port buffers
     - 0.21 mW
   * - SRAM macros (estimate)
     - 58.6 mW
   * - Leakage at TT, within the total
     - 1.78 mW
   * - Leakage at SS and FF
     - not measured
   * - Energy of the run
     - 1,555 nJ

The SRAM has a typical Liberty view only. Its view gives the twelve macros 10.6 mW in the run, and sign-off adds the specification's 4 mW to each macro on top of that, so the macro part, the total and the IR drop are estimates.

The total is 38.0 mW below the 155.3 mW of release 1.0. Nearly all of the difference is at the SRAM clock pins. The macros' own view gave 47.8 mW in release 1.0, when every macro took every clock edge, and each macro now takes its clock through a gate enabled by its chip enable register.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed database into ``views/`` of the design build (``build/svd_engine/views``).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``svd_engine.gds``
     - Layout
   * - ``svd_engine.lef``
     - Abstract, with the pins, the M9 supply pins and the obstructions described above
   * - ``svd_engine_slow.lib``, ``svd_engine_fast.lib``
     - Timing views at SS and FF, of functional mode only
   * - ``svd_engine.v``
     - Netlist of the routed layout
   * - ``svd_engine.spef``
     - Parasitics extracted from the routed layout
   * - ``svd_engine_func.sdc``, ``svd_engine_shift.sdc``
     - Constraints of each mode, standalone, with every value resolved
   * - ``stage_slack.rpt``
     - Worst setup slack of each lane stage at SS
   * - ``fanout.rpt``
     - Loads on the output of each register in the lanes and the angle unit
   * - ``liberty_ports.rpt``
     - Liberty arcs of a few ports of each interface against the layout's and sign-off's slacks

Each Liberty view is written in a session of its own with only its corner loaded, from constraints without the input driving cell, so that the chip's own drivers are not counted twice.

The views of release 1.3 are written from the new layout, and the arcs of every interface move against release 1.2's. The placement and the clock tree are new. The mean arrival of ``core_clk`` at the registers fell (sign-off at SS 330.9 against 405.9 ps in release 1.2, at TT 241.1 against 293.8 ps, at FF 190.6 against 229.9 ps), and that of ``cfg_clk`` rose (169.0 against 115.8 ps at SS), because the placer put the register port in the middle of the logic band, where no fence holds it near the west pins. The clock-to-output arcs of the ``core_clk`` ports therefore fall (all but four table entries in the fast view), the setup arcs of nearly every ``core_clk`` input rise, and the clock-to-output arcs of the register port rise. The change of each arc, new view less release 1.2's, in ps, with the constraint tables compared entry by entry and the clock-to-output and clock-tree-path arcs at their first entry (smallest slew and load):

.. list-table::
   :header-rows: 1

   * - Interface
     - Arc
     - Slow view
     - Fast view
   * - Register port outputs
     - clock to output
     - +87.7 to +156.1
     - +51.7 to +88.0
   * - Register port inputs
     - setup
     - -158.1 to +159.9
     - -76.6 to +60.3
   * -
     - hold
     - -124.3 to +162.3
     - -46.1 to +77.0
   * - ``load_ready``
     - clock to output
     - -130.6 to -114.8
     - -66.2 to -58.5
   * - Load stream inputs
     - setup
     - -35.2 to +213.6
     - -26.7 to +118.3
   * -
     - hold
     - -208.1 to +30.0
     - -88.7 to +8.2
   * - Unload outputs
     - clock to output
     - -154.7 to -3.7
     - -78.5 to +2.7
   * - ``unload_ready``
     - setup
     - +57.8 to +79.0
     - +23.8 to +33.6
   * -
     - hold
     - -87.7 to -64.9
     - -52.5 to -39.3
   * - ``done``
     - clock to output
     - -99.1 to -91.9
     - -37.8 to -31.9
   * - ``scan_in``
     - setup
     - -112.0 to +235.2
     - -50.4 to +101.8
   * -
     - hold
     - -219.7 to +126.2
     - -98.7 to +57.5
   * - ``core_rst_n``
     - setup
     - +41.9 to +67.6
     - +22.2 to +38.0
   * - ``cfg_rst_n``
     - setup
     - -21.3 to -7.5
     - -14.7 to -4.5
   * - ``core_clk``
     - clock tree path
     - -90.8 to -79.2
     - -48.1 to -44.9
   * - ``cfg_clk``
     - clock tree path
     - +69.5 to +76.6
     - +40.0 to +44.9

The smallest load of a clock-to-output table is the pin's own capacitance, which changed as well (register port outputs 7.1 to 9.1 fF in release 1.2, 20.5 to 27.7 fF now), and the capacitance of ``cfg_clk`` fell from 16.5 to 2.7 fF in the slow view. The minimum period of ``cfg_clk`` is now 586.3 ps in the slow view (610.0 ps in release 1.2) and 296.2 ps in the fast one (308.3 ps), and that of ``core_clk`` 676.8 ps (696.1 ps) and 532.0 ps (524.4 ps). Every port still meets its budget in the sign-off of build r19 (section Timing at the ports), and the hand-off views agree with it (below). The chip must time each engine with the views of release 1.3, not release 1.2's.

The hand-off SPEF is extracted from the routed DEF by the open tool in the way sign-off extracts it, and on build r19 it equals sign-off's own SPEF apart from its date line. Every view is timed on it. The source constraints set port delays against the register nearest the mean clock arrival. The hand-off SDC takes that register's late arrival at SS for maximum delays and its early arrival at FF for minimum ones, added to input delays and taken off output delays, as sign-off's timer counts a reference pin. Its header names the reference registers. On build r19 they are sign-off's own at both corners and in both modes (``u_core.u_angle.g_acc[0].u_accumulator.slot_sum[144]`` for ``core_clk`` at SS, 358.0 ps late). The layout program counts output delays from the early arrival instead, less the credit of the shared clock root, and so read the outputs of the source constraints up to 47 ps more pessimistically than sign-off on build r11 (``unload_data[108]``: +28.4 against +57.8 ps, and +59.7 ps with the hand-off SDC).

The SDC is resolved in the open tool, on the routed DEF, because the reference register is chosen by the sign-off command's port-budget procedure, which needs the timer's inner commands. The layout program lacks them, and there the procedure chose another register, 2.1 ps later at SS on build r11, so the SDC read 85 outputs up to 2.7 ps above sign-off. In shift mode the open tool passes no clock edge through the clock gates that case analysis holds open, and on build r12 would count only 1,601 of the 16,157 registers. The shift SDC therefore takes the functional mode's reference registers and arrivals at each corner. The tree is the same in both modes, and sign-off chose the same registers in both.

``make check-views-sdc`` compares every port's setup at SS and hold at FF with the whole sign-off run. The hand-off SDC, on the layout and on the netlist with SPEF, may read at most 2 ps above sign-off and 15 ps below it. The Liberty views may read 9 ps above and 15 ps below. The views' lumped clock pin is reached late by the SDC's ``BUFx4_ASAP7_75t_L`` (7.0 ps on build fb), which makes their input setup and output hold optimistic. On build r19 the views read input setup up to 3.0 ps optimistic (``scan_in[8]``), output hold up to 2.5 ps (``unload_data[28]``) and the hold of the register port inputs up to 6.7 ps (``cfg_wdata[30]``), and the chip should keep 9 ps beyond the views there. The layout program's slowest-condition arcs read up to 10.9 ps pessimistic (``cfg_wdata[11]``). In functional mode the source constraints and the hand-off SDC are also timed side by side in the open tool, and every input must agree within 1 ps.

Sign-off lists one path per endpoint, so an input is compared through the endpoint of its own worst path. Where sign-off's path into that endpoint starts at the input, the slacks are compared directly. Otherwise the input may read no more than 15 ps below sign-off's slack at that endpoint, and no more than the tolerance above any path sign-off lists from it. The resets are judged in the SDC only, since a view's arc cannot carry a bound that ignores clock latency. ``make check-views-sdc-fault`` lowers one output delay by 5 ps and one hold arc of the fast view by 20 ps, and passes only if the check fails on exactly those two ports.

On build r19 ``make check-views-sdc`` passes against its whole sign-off run:

.. list-table::
   :header-rows: 1

   * - View
     - Setup at SS, less sign-off
     - Hold at FF, less sign-off
   * - Hand-off SDC, layout and netlist, functional mode
     - -5.8 to +0.2 ps
     - -10.9 to +0.2 ps
   * - Hand-off SDC, layout and netlist, shift mode
     - -5.8 to +0.9 ps
     - -10.8 to +0.2 ps
   * - Liberty views
     - -4.5 to +3.0 ps
     - -11.0 to +6.7 ps
   * - Source constraints against the hand-off SDC, open tool
     - 0.0 ps
     - 0.0 ps

The fault run was read on build r13, where it caught both planted ports, and a run without sign-off's reports failed, as it should.

The abstract is read back by its own check:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Build r19
   * - ``make check-abstract``
     - Every layer of the abstract is open over the keep-out of the routed DEF and closed elsewhere, and every pin stands on its edge and layers. ``make check-abstract-fault`` closes the keep-out on M2 and passes only if the check then fails
     - pass (fault caught on build r11)

Release 1.4's views come from build r20. Its abstract is byte for byte release 1.3's. Both Liberty views keep their ports and arcs and change in their numbers, table indices included: the new loads and the nets that the ECO routed again change the extraction around the register port, and the view's timing of ``cfg_req`` moved most, its setup arc at SS from 239.1 to 247.9 ps (``views/liberty_ports.rpt`` of builds r19 and r20). The arcs of the stream ports in that report moved by up to 1.4 ps.

The abstract and both Liberty views of build r20 are committed under ``views/`` (``make views-commit``). Sign-off's rebuilt check compares them with the views just built, so a layout that changes them fails until they are committed again. In the whole sign-off run of build r19 the check passed on all three views.

Risks of the specification
--------------------------

Three parts of the timing at 709 ps were known risks of the specification. Each ended as below in build r19.

.. list-table::
   :header-rows: 1

   * - Risk
     - Outcome
     - Figure
   * - 53-bit multiplier trees at 709 ps, and the SLVT share they need
     - Closed with four multiplier stages. The SLVT share stays within the limit of 25% (``make check-vt``)
     - 19.7% of the cells (21,094 of 107,215)
   * - Stage map at a fixed lane latency
     - The lane latency is 11 in both lanes, under the cap of 12, and the spare cycle was not needed. Every arithmetic stage ends within the target of 0 to 105 ps at SS (``stage_slack.rpt``, extracted). The operand stage starts at the SRAM read, so its slack is an estimate
     - +25.5 to +65.5 ps
   * - Fanout of cosine, sine, SRAM read data and lane enables
     - The RTL duplicates the drivers (below). The layout program cloned no gate (its repair tables show 0 clones throughout), and no register in the lanes or the angle unit drives more than the limit of 24 loads (``fanout.rpt``)
     - 23 loads at most

The drivers are duplicated in the RTL, and synthesis keeps the copies:

* ``svd_lane`` registers cosine and sine once for each multiplier (``cosine_copy0``, ``sine_copy0``, ``cosine_copy1``, ``sine_copy1``), and each multiplier input has its own operand register (``operand_p0``, ``operand_q0``, ``operand_p1``, ``operand_q1``).
* ``svd_column_store`` registers the one-hot read select a second time as eight copies (``select_copy_q``), each driving 16 bits of the 6:1 select, so that the slow macro output meets only an AND-OR.
* ``svd_core`` gives each lane its own clock gate, whose enable is formed from that lane's issue, angle load and busy signals, and ``svd_sequencer`` keeps one register set of lane inputs for each lane.
* The accumulators and the tree adder copy their slot and operand selects once for each slice (``entry_slot_copy``, ``select_a_copy``, ``select_b_copy``).

The project's equivalence check proves the routed netlist equivalent to the RTL with ``scan_en`` held at 0 in every CI run, so it covers functional mode only. Sign-off's own checks of build r19, also in functional mode, proved its routed netlist equal to the synthesized netlist and to the RTL in every register and output.
