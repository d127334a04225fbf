Specification of the SVD engine
===============================

The engine computes the singular value decomposition of a matrix of up to 64 rows by 32 columns by one-sided Jacobi (Hestenes) rotations in IEEE binary64. It holds the matrix A and the accumulated right vectors V in on-chip SRAM, rotates pairs of columns until they are orthogonal, and returns the rotated columns, V and the singular values. It is one flat hard macro on ASAP7, closed at 709 ps (1.41 GHz) at the SS corner (0.63 V, 100 C), with twelve ``fakeram_256x128`` macros. The chip carries eight of these engines.

The ports, registers, streams and resets are given in the interface note (``interface.rst``). This document gives the function, the arithmetic, the micro-architecture, the floorplan and the clocking. Figures that come from a run name it. Figures that rest on the SRAM's typical-only Liberty view are estimates.

Function
--------

A job has the sizes ``m`` (rows, even, 2 to 64) and ``n`` (columns, even, 2 to 32), a tolerance ``tau`` and a sweep limit ``L``. A column of A is ``W = m/2`` words and a column of V is ``n/2`` words. A word holds two elements of one column, row ``2k`` in bits 63:0 (``x0``) and row ``2k+1`` in bits 127:64 (``x1``).

#. Load. The engine takes ``n * W`` beats, column by column. Each element is conditioned on the way in (subnormal to zero with its sign, every NaN to the canonical NaN). V is set to the identity. A taken beat with an element whose exponent field is all ones as received (an infinity or a NaN) sets ``nonfinite_input``. The results of such a job may hold infinities or NaNs.
#. ``tau2 = mulX(tau, tau)`` is formed once in the extended format.
#. Sweeps of ``n - 1`` steps run until a sweep rotates no pair or ``L`` sweeps have run. Each step treats ``n/2`` disjoint pairs of columns, in the tournament order below.
#. For each pair, a norm pass forms ``alpha``, ``beta`` and ``gamma``. The convergence test decides whether the pair is rotated. If it is, the rotation unit forms ``c`` and ``s`` and the lanes rotate the two columns of A and of V. A skipped pair is copied unchanged.
#. A final pass runs the norm pass over the pairs ``(2p, 2p+1)`` with every column at its home position, and the singular value of column ``j`` is ``sigma(j) = to64(sqrtX(X(norm(j))))``, with ``norm(2p)`` the pair's ``alpha`` and ``norm(2p+1)`` its ``beta``.
#. The unload stream returns A, V and the singular values.

``converged`` is set when the last sweep rotated nothing. The sweep count is the number of sweeps run.

Arithmetic
~~~~~~~~~~

Two formats share the IEEE encoding: sign, exponent of ``E`` bits with bias ``2^(E-1) - 1``, and 52 fraction bits.

* binary64 (``E`` = 11) is used in the lanes, the accumulators, the column store and at every port.
* The extended format (``E`` = 13, bias 4095) is used only inside the rotation unit, so that no intermediate result of the test or the angle overflows or underflows for any finite binary64 norm.

Every add, multiply, divide and square root rounds once, to nearest even, as if the exponent range were unbounded. A rounded magnitude below the smallest normal of the format then becomes zero with the result's sign, and a rounded magnitude at or above ``2^(bias+1)`` becomes infinity with the result's sign. A subnormal input is taken as zero with its sign. Every NaN result is the canonical quiet NaN (sign 0, exponent all ones, fraction MSB 1, ``0x7FF8000000000000`` in binary64). Invalid operations (opposite infinities added, zero times infinity, 0/0, inf/inf, square root below zero) give it. ``sqrt(-0) = -0``. An exact zero sum is +0, except ``(-0) + (-0) = -0``. Subtraction inverts the sign bit of the second operand and adds.

Conversion from binary64 to the extended format is exact, except that a subnormal converts to zero with its sign. Only the tolerance can be subnormal there, since the norms come from flushing adders. Conversion back keeps the 52 fraction bits and applies the binary64 range rules, so no rounding takes place.

Because every element stored in the column store is flushed and canonical, ``1.0 * x + (-0.0) = x`` holds bit for bit, and the lanes copy a skipped pair through the same pipeline with these constants. Both operands of the second multiplier are constants in a copy (``-0.0 * +0.0``), so the other column's element never enters it (with ``1.0 * x + 0 * y`` an element -0 would become +0, and an infinite ``y`` would give a NaN).

Tournament order
~~~~~~~~~~~~~~~~

Columns sit at positions 0 to ``n - 1``, and column ``j`` starts at position ``j``. The pairs of a step are the positions ``(2p, 2p+1)`` for ``p = 0 .. n/2 - 1``, in that order. In the norm pass and the rotation of a pair, column ``i`` is the one at position ``2p`` and column ``j`` the one at ``2p+1``. Where ``alpha = beta`` the results depend on which is which. Position 0 is fixed. The others lie on a circle that lists the positions from 1 to ``n - 1`` that are 1 or 2 modulo 4 in ascending order, followed by those that are 3 or 0 modulo 4 in descending order. For ``n`` = 16 the circle reads 1, 2, 5, 6, 9, 10, 13, 14, 15, 12, 11, 8, 7, 4, 3. After each step every column on the circle moves one place backward.

This order meets every pair of columns once in a sweep, returns every column home after ``n - 1`` steps, and moves the two columns of every pair to positions of opposite parity. The model checks all three for every even ``n`` from 4 to 32 (``model/test_tournament.py``). The last property sends the two writes of a cycle to two different macros.

Norm pass and summation order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For word ``k`` with ``a`` the word of column ``i`` and ``b`` that of column ``j``, all in binary64::

    alpha_k = add(mul(a.x0, a.x0), mul(a.x1, a.x1))
    beta_k  = add(mul(b.x0, b.x0), mul(b.x1, b.x1))
    gamma_k = add(mul(a.x0, b.x0), mul(a.x1, b.x1))

Each accumulator keeps six partial sums. Input ``k`` goes to slot ``k mod 6``. The first input of a slot is stored as it is, and later inputs are added to the slot. A slot that receives no input is +0.0. The result is ``((s0 + s1) + (s2 + s3)) + (s4 + s5)``. An infinite or NaN ``alpha``, ``beta`` or ``gamma`` sets ``norm_error``, in a step and in the final pass alike, and the computation goes on.

Convergence test
~~~~~~~~~~~~~~~~

With ``A``, ``B`` and ``G`` the extended-format copies of ``alpha``, ``beta`` and ``gamma``, the pair is skipped when ``mulX(G, G) <= mulX(tau2, mulX(A, B))``. The comparison follows IEEE (false when either side is NaN, and -0 equals +0). Because the extended format holds the squares and products of any finite binary64 norm, the test needs no scaling and never flushes.

Angle
~~~~~

Only when the pair is not skipped, in the extended format::

    D = addX(B, -A)          Gd = 2 * G
    R = sqrtX(addX(mulX(D, D), mulX(Gd, Gd)))
    U = addX(|D|, R)
    H = sqrtX(addX(mulX(U, U), mulX(Gd, Gd)))
    C = divX(U, H)           S = divX(Gd, H)

S changes sign when ``D < 0`` (so ``D = -0`` counts as positive) and S is not a NaN. ``c = to64(C)`` and ``s = to64(S)``.

Rotation
~~~~~~~~

For every row of A (``m`` rows) and then of V (``n`` rows), with ``x`` the element of column ``i`` and ``y`` that of column ``j``::

    x' = add(mul(c, x), mul(-s, y))
    y' = add(mul(s, x), mul(c, y))

Columns ``i`` and ``j`` take the new values, and the positions move after all pairs of the step.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``, ``u_cfg_reset``
     - ``reset_sync``
     - Two synchronizer flops and two sampling flops per domain
   * - ``u_regs``
     - ``svd_regs``
     - Register file, start request, status capture (``cfg_clk``)
   * - ``u_link``
     - ``svd_link``
     - Start synchronizer, settings capture, status sender (``core_clk``)
   * - ``u_core``
     - ``svd_core``
     - Sequencer, streams, column store, lanes, accumulators, rotation unit
   * - ``u_core.u_store``
     - ``svd_column_store``
     - Twelve ``sram_256x128`` wrappers with their channel registers
   * - ``u_core.u_lane0``, ``u_core.u_lane1``
     - ``svd_lane``
     - Two binary64 multipliers and one adder each
   * - ``u_core.u_angle``
     - ``svd_angle``
     - Three accumulators, the shared tree adder and the rotation unit

The sizing parameter is ``LANES``. The architects accept 1 or 2. The first synthesis of the whole engine at ``LANES`` = 2 gave 93,704 cells (16,286 registers) against the planned 82,000, and one lane was planned at about 55,000, so 2 is the nearer value and is kept. The closure build of commit 5469e6d synthesizes to 92,258 cells and places 107,803 with taps and repair (``runs/closure-final.rst``). Only 2 is built, and ``svd_core`` refuses any other value at elaboration.

The lane latency was fixed at 11 at the first synthesis, with the multiplier at four stages and the adder at three. The angle latency of the rotation unit is 98 cycles from the last norm input to ``c`` and ``s``, and the divide and square-root units take 16 cycles.

Column store
~~~~~~~~~~~~

The twelve macros form two sets. A set holds four A macros (even and odd position, halves 0 and 1) and two V macros (even and odd). Each macro has its own address, enable and write-data registers in the channel beside it.

.. list-table::
   :header-rows: 1

   * - Data
     - Macro of position ``x`` (``q = x/2``)
     - Address of word ``k``
   * - A
     - ``u_a<set>_<e|o><q/8>``
     - ``(q mod 8) * 32 + k``
   * - V
     - ``u_v<set>_<e|o>``
     - ``q * 16 + k``

Each macro is clocked through a clock gate of its own, enabled by its chip enable register ``ce_q``. The pair clock launches ``ce_q`` on one edge and the gate's latch holds it for the next, the edge at which the macro samples it, so the macro sees exactly the edges at which its chip enable is high. Between accesses its read data holds the last word, and the read select, which is high only in the cycle after a read, masks it. The SRAM model charges 1.345 pJ on each clock edge whatever the chip enable, and on the workload of release 1.0 the macros were idle at 81% of their edges.

A step reads set X and writes set Y, and the sets swap after every step. Both columns of a pair are read in the same cycle from the even and the odd macro. The two rotated words of a cycle go to the positions of opposite parity that the tournament gives, so they go to two different macros. No macro is ever read and written, or written twice, in one cycle, and an assertion in ``svd_column_store`` checks this in every simulation.

Load writes A set 0 and the identity into V set 0. The load unit registers every beat from the port and keeps it when ``beat_valid_q`` shows that it was taken. ``nonfinite_input`` is set from that beat register, on the edge after a taken beat whose exponent field of either element is all ones, in the same cycle as ``load_error``, and is cleared with it by the start of a job. The identity for V never passes the beat register. The final pass writes the singular values into A set Y (``u_a<Y>_e0``, address ``p`` for pair ``p``), and the unload reads them from there after A and V.

Lanes
~~~~~

Each lane has operand registers after the column store's 6:1 read select, two binary64 multipliers and one adder. Its operand select takes the element, ``c``, ``s``, or the constants of the copy. Every multiplier has its own ``c`` and ``s`` registers, so no register drives more than one multiplier.

In the norm pass the two lanes form two of the three pair sums in a cycle, and a pair of words takes three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reads
     - Lane 0
     - Lane 1
   * - t
     - ``i[k]``, ``j[k]``
     - ``alpha_k``
     - ``gamma_k``
   * - t+1
     - ``i[k+1]``, ``j[k]``
     - ``beta_k``
     - ``alpha_(k+1)``
   * - t+2
     - ``i[k+1]``, ``j[k+1]``
     - ``gamma_(k+1)``
     - ``beta_(k+1)``

A norm pass takes ``ceil(3W/2)`` cycles, 48 at 64 rows. The two results of a cycle go to different accumulators, and each accumulator receives its inputs in order.

In the rotation pass lane 0 forms ``x'`` and lane 1 forms ``y'``, one row a cycle, A rows first and then V rows, so a pair takes ``m + n`` cycles. Each word is read twice, once for each of its rows.

Lane latency
~~~~~~~~~~~~

The lane latency runs from the edge at which a macro samples the read address of a word's first row to the edge at which the target macro samples the write of that word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Macro samples the read address of row ``2k``
   * - 1
     - Operand registers take row ``2k``
   * - 2 to 5
     - Multiplier, four stages
   * - 6 to 8
     - Adder, three stages, result of row ``2k``
   * - 9
     - Result of row ``2k+1``, row ``2k`` held one cycle
   * - 10
     - Write register in the channel takes the word
   * - 11
     - Macro samples the write

The lane latency is 11 in every lane. It is fixed at the first synthesis and checked by an assertion in ``svd_core`` on every rotated word. The cap is 12, and the spare cycle is kept for a fifth multiplier stage or a channel read register if placed timing needs one.

Accumulators and tree
~~~~~~~~~~~~~~~~~~~~~

Each accumulator has one binary64 adder and six slots, and the loop is at most six cycles. Within a pair, inputs to one slot come at least nine cycles apart. The last value of each slot goes into a tree register instead of back into the slot, so the next pair can load the slots at once. One tree adder, shared by the three accumulators, forms the fixed tree of each.

Rotation unit
~~~~~~~~~~~~~

A pair's last slot values go to its tree registers, which the tree adder reads. At small ``m`` norm passes are short, and the tree adder, the rotation unit and the two divide and square-root units can fall behind. ``svd_angle`` therefore tells the sequencer when a norm pass may start (``pair_ready``), so that no tree register, no waiting ``alpha``, ``beta`` and ``gamma`` and no result is overwritten. While the angle of pair ``p`` is formed, the sums of pair ``p+1`` wait in the tree adder's result registers. At 64 rows nothing waits in a step, since a norm pass takes 48 cycles.

The rotation unit has one extended-format adder, one multiplier and two divide and square-root units. The test and the angle run side by side, and ``c`` and ``s`` are divided in parallel. In the final pass the two divide and square-root units form the two singular values of a pair together.

Sequencer and throughput
~~~~~~~~~~~~~~~~~~~~~~~~

A step runs ``norm(0)``, ``norm(1)``, ``rot(0)``, ``norm(2)``, ``rot(1)`` and so on to ``rot(n/2 - 1)``, then drains until the last write has reached the macros, and swaps the sets. The norm pass of the next pair overlaps the angle of the current one. A pass issues one read a cycle for the length given under Lanes (a norm pass 48 cycles at 64 rows, a rotation ``R = m + n``), and each pass starts in the cycle after the last read of the pass before it unless it waits:

* A rotation waits for its angle. At 64 rows the sequencer can take a pair's ``c`` and ``s`` 109 cycles after the cycle that issues the pair's last norm read, and it issues the rotation's first read in that same cycle. The 109 cycles include the rotation unit's angle latency of 98.
* The rotation unit holds one angle at a time, so the angle of the next pair can be taken no sooner than 78 cycles after the one before it.
* The drain leaves 12 idle cycles between a step's last rotation read and the next step's first norm read.

At 64 rows and ``n`` of 6 or more, only the first and the last rotation of a step wait. Counted from a step's first norm read to the next step's, a step takes

  (n/2) * (48 + R) + (108 - 48) + (108 - R) + 12

cycles: 588 at ``n`` = 8, 1,124 at ``n`` = 16 and 2,388 at ``n`` = 32. A 64 x 16 sweep of 15 steps takes 16,860 cycles. At ``n`` = 4 the second rotation waits for the rotation unit instead, and a step takes 314 cycles. These counts come from a trace of the sequencer in a simulation of the RTL at 64 rows with ``n`` = 4, 8, 16 and 32.

The requirement is one sweep of a 64 x 16 matrix within 18,500 cycles. The testbench's workload run prints ``FIGURE sweep_cycles N``: the ``core_clk`` cycles from the edge that takes the last load beat to the edge that raises ``done``, with the sweep limit at 1. It includes the final pass, so it overstates one sweep. It gives 17,305, of which 16,860 are the sweep and 445 the start of the first step and the final pass with its singular values.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 709 ps
     - Column store, lanes, accumulators, rotation unit, sequencer, streams, core side of the crossings
   * - ``cfg_clk``
     - 2 ns
     - Register port

The clocks are asynchronous. Every crossing is a synchronized level or data qualified by one:

* The start request is a four-phase handshake through two-flop synchronizers. The core captures the settings on the synchronized request, and the settings are stable from the request until the acknowledge.
* The 17-bit status word crosses as a whole behind its own four-phase handshake. The start acknowledge travels inside it.
* The core's reset state crosses as a level.

Every crossing path has ``set_max_delay -ignore_clock_latency`` of 709 ps and ``set_false_path -hold``. There are no clock groups and no false paths between the clocks.

Each domain has a synchronous reset from its own ``reset_sync``: two flops with asynchronous assertion and synchronous release, then two sampling flops, so that the assertion is synchronized too and every flop, port mask and clock gate enable in the domain sees a reset that changes on its own edge. The two release flops of each ``reset_sync`` are the only flops off the scan chains (see Scan). Every clock gate is open while its domain is in reset and while ``scan_en`` is high. The minimum length of each reset is in the interface note.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1, and every port has 30% of the period.

Clock tree
~~~~~~~~~~

The tree of each clock is built at SS with its skew bounded to 40 ps and leaf clusters of at most 20 um. The registers on port paths get leaf buffers of their own, so that they stay near the mean arrival that the port budgets count from. After routing, the port clock ECO drives each such leaf buffer from the tree net that brings its registers nearest the mean on the extracted wires. Where no net brings an early unit within 15 ps, its buffers are made one to three sizes weaker in place, which clocks the registers later without moving a cell. The ECO's final repair pads hold to 15 ps on its own extraction, because sign-off read port paths up to 4 ps lower on build r11.

The SRAM clocks are placed ahead of the registers on purpose. The macro's view asks 50 ps of hold and 50 ps of setup at every input, at every corner. Its inputs come straight from the channel registers, whose clock-to-output at FF is 35 to 41 ps, with 6 to 24 ps of wire after it. Hold at a macro input at FF needs

  t_macro + 50 + 8 + 10 <= t_register + t_cq + t_wire + CRPR

with 8 ps of hold uncertainty and the flow's 10 ps of margin. With the macro clocked at the same time as its registers and 11 to 18 ps of common path credit, the left side can exceed the right by up to 16 ps (68 against 35 + 6 + 11). Release 1.0 hung each macro on the register leaf nearest its clock pin, which clocked the macros 17 to 59 ps after the registers that drive them, and hold repair then put 3,420 delay cells in front of the macro inputs, 3,227 of them on write data.

The flow therefore places each macro's clock gate behind a ``BUFx12f`` of its own, first hung on the input of the nearest leaf buffer, and then moves that buffer up the tree, one parent net at a time, until the worst hold slack at the macro's inputs reaches 25 ps on the placement estimate (the flow's margin of 10 ps and 15 ps for the estimate's error on the long clock wire). A step that takes setup at the macro's inputs under 100 ps is undone. The setup budget at a macro input is 709 - 21 - 50 ps less the register's clock-to-output at SS (about 80 ps) and the wire, about 540 ps, so the write paths can spare an advance of several hundred ps. The buffer moves beside the tree buffer that its new net drives, so the long wire to the macro hangs on the buffer's output and not on the upper tree net, whose other leaves it would slow. The read paths gain the same advance: the macro's 218 ps clock-to-output (240 ps derated) starts earlier, against the lane operand registers' unchanged clock.

Hold buffers that repair placed in front of macro inputs on the placement estimate are taken out again by the port clock ECO on the extracted wires, and its final repair pads hold again where extraction still asks for it.

Timing budgets
--------------

* Period 709 ps less 21 ps of setup uncertainty (8 ps for hold) and a 5% derate on cells and nets. The macros have a typical Liberty view only, so their instances get a 10% derate, and every figure that rests on them is an estimate.
* Load stream inputs have 285 ps of input delay, so about 400 ps remain from the north pin to the first register in a channel. Unload outputs and ``done`` have 355 ps of output delay, so about 330 ps remain from the last register. The register port has 1.0 ns in and out on ``cfg_clk``.
* Macro read: 218 ps clock to output (240 ps derated), a buffer at the pin, up to about 230 um of wire and the 6:1 select, about 500 ps in all.
* No register in the lanes, accumulators or rotation unit drives more than 24 loads after placement. Operand, ``c``, ``s`` and op registers are duplicated per multiplier in the RTL and kept through synthesis.
* SLVT cells are at most 25% of the cells. LVT is the base for the logic, the flops and the clock gates. The clock tree builder uses RVT buffers (``BUFx2`` to ``BUFx24``), and the flow adds an SLVT ``BUFx12f`` in front of each SRAM clock gate and SLVT ``BUFx6f`` leaf buffers for registers on port paths (Clock tree).
* Every arithmetic stage in a lane ends with worst setup slack between 0 and 105 ps.

Floorplan
---------

The outline is a rectangle of about 1.7 to 1, fixed at RTL freeze so that the cells take 62% of the area left free by the macros, their halos and the keep-out.

Outline
~~~~~~~

The RTL was frozen at commit 5469e6d. The outline comes from the routed layout of that RTL on the trial outline of 289 x 170 um, whose standard cells and taps (scan, clock tree and repair included, filler left out) covered 15,741 um2. At 62% they need 25,389 um2 of free area.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
     - Area (um2)
   * - Core
     - Die less 1.08 um on each side, 283.14 x 165.64 um
     - 46,899
   * - Keep-out
     - A fifth of the die wide and a third tall at the south-west corner, inside the core
     - 3,070
   * - Memory row
     - 12 macros of 16.72 x 84 um, halos of 1 um on the channel sides and 2 um on the south side, pairs abutting, 12 um register channels
     - 18,506
   * - Free area
     - Core less keep-out and memory row
     - 25,323

The memory row does not depend on the height, and on its width only through the two rows at its ends, so the free area grows with the die's area at a fixed aspect. At 1.7 to 1 it reaches the 25,389 um2 needed at 285.3 x 167.8 um (47,873 um2). The width leaves the register channels at their full 12 um, and 4.3 um of rows beyond the halos at each end of the row. The utilization measured on each routed layout is in the run records.

* A keep-out at the south-west corner, one fifth of the width by one third of the height, holds the chip's thermal and process monitor. It takes no cell, row, signal or power shape on any layer.
* The twelve macros stand upright along the north edge (R0 and MY only, since their pins lie on M4 on one vertical edge), as six facing pairs with a register channel between the two macros of a pair. From west to east: V set 0, A set 0 half 0, A set 0 half 1, A set 1 half 0, A set 1 half 1, V set 1. A script places a tap at both ends of every channel row, since those rows are shorter than the flow's tap spacing.
* No fence holds a unit in place, so the placer decides where the logic goes. In release 1.1 the lanes sat at the centre of the logic band, the accumulators and the rotation unit west of them, and the sequencer, register port and synchronizers above the keep-out near the west pins. In release 1.3 (build r19) the lanes sit in the east half of the band, the rotation unit in its middle and south, the accumulators west of it above the keep-out, and the sequencer, register port and synchronizers in the middle of the band below the memory row.
* Both streams have their pins on the north edge over the channels. The register port, ``done`` and the scan pins are on the west edge above the keep-out.
* Signals route on M1 to M7. M8 and M9 carry the chip's power. The grid has M1 and M2 rails, M5 and M6 straps, and M7 to M9 straps, denser over the memory row.
* For static IR the chip's bumps are 16 um pads on a 50 um grid for each rail, each feeding the M9 straps under its pad. Each macro draws 4 mW. The drop must stay within 3% of the supply on each rail.

Spare cells
~~~~~~~~~~~

The chip carries eight engines, so a fault found after the base masks are made must be fixable in metal alone. From release 1.3 the layout holds clusters of spare cells for that. A cluster has 15 LVT cells, 6.16 um of row and 1.66 um2:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied to
   * - inverter
     - ``INVx2``
     - 2
     - tie-low
   * - buffer
     - ``BUFx2``
     - 2
     - tie-low
   * - NAND2
     - ``NAND2x1``
     - 2
     - tie-high
   * - NOR2
     - ``NOR2x1``
     - 2
     - tie-low
   * - AOI22
     - ``AOI22x1``
     - 1
     - tie-high
   * - OAI22
     - ``OAI22x1``
     - 1
     - tie-low
   * - XOR2
     - ``XOR2x1``
     - 1
     - tie-high
   * - AO22 (a 2:1 select with an inverter)
     - ``AO22x1``
     - 1
     - tie-high
   * - scan flop
     - ``SDFHx1``
     - 1
     - tie-low (``CLK``, ``D``, ``SE``, ``SI``)
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 

The spares are LVT, the base Vt of the logic, so they never count against the SLVT share, and no ``xp`` size is used. Each cluster's tie-high cell holds 14 inputs and its tie-low cell 16 (12 and 15 in a band cluster without ``XOR2x1`` and one ``BUFx2``), within the fanout limit. No spare input is on a rail or a signal net, and every spare output is open. The spare flop's clock, ``SE`` and ``SI`` are tied, so it is on no clock tree and in no scan chain. A flop that is put to use joins a clock leaf and a chain in metal. The cells are named ``spare_<cluster>_<kind><n>``, and the tie nets ``spare_<cluster>_high`` and ``spare_<cluster>_low``.

The clusters are placed from the free area that the script finds in the block (rows, macro halos, keep-out, fixed cells), with no coordinate typed in:

* Each register channel and each end strip of the memory row is about 86 um tall and narrow, so it gets two clusters, at a quarter and three quarters of its height. A cluster in an end strip, whose rows hold 4 um between their taps, spreads over several rows. These clusters serve the stream and port registers and are always whole.
* The logic band gets a lattice of clusters that keeps every logic cell within the lattice's pitch (Manhattan) of a cluster centre, 40 um by plan. Diamonds of the pitch as radius, in rows one pitch apart and shifted by one pitch from row to row, cover the plane with half the centres of a square grid. Band points that the channel and strip clusters already cover need no band cluster.
* The sequencer, the register port, the load and unload units and the link, which took the release 1.2 change, get one more cluster each, at the median place of the unit's registers. A centre that falls in a channel moves to the band's edge below it, since the channel holds its own two clusters.

The spares are inserted after the first global placement and the scan stitch, placed on free sites nearest their cluster's centre and fixed, so that the detailed placer legalizes the logic round them. The gates and the tie nets are dont_touch. The flop is not, because a dont_touch flop stops the clock tree builder, and its tied clock pin keeps the tree away from it anyway. Repair, the clock tree, hold repair and the port clock ECO never use, move, resize or remove a spare. Fill follows.

Utilization stays at most 62.0% of the free area with the spares counted, because the mission's figure governs. The budget comes from the layout of the same netlist without spares. Where the room is short, the band's pitch widens first, up to 60 um, and then the band's clusters drop their ``XOR2x1`` and one ``BUFx2``. The channel and strip clusters stay whole. Release 1.2's netlist took 62.7% without a spare, so release 1.3 takes both steps (``SPARE_BAND_PITCH`` of 60 um and ``SPARE_BAND_REDUCED`` in ``flow/flow.mk``): 27 clusters, 393 cells and 43.4 um2, at 62.0% on build r19. ``make report-spares`` reads the routed DEF and lists each cluster's place and kinds, fails on a spare input off its cluster's tie net or a spare output that is connected, and gives the largest distance from a logic cell (taps, fill and spares left out) to its nearest cluster in each region, with the spares' count, area and share.

Scan
----

Every flop of the netlist but four is a scan flop on one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``. The layout swaps each ``DFFHQN`` for the ``SDFH`` of the same drive and Vt after the floorplan, with ``SE`` on ``scan_en``, and stitches ``SI`` by location after the first global placement. The chains are cut from regions of the placement and run in bands through each region, so a chain's wire stays short.

A scan step has no logic between its two flops, so its hold check is paid for by the clock skew between them, which is small inside one leaf of the tree and up to the tree's skew between two leaves. Once the tree is built, each chain keeps its flops, its first and last flop and the flops on both sides of its lockup latch, and the flops between are put in order leaf by leaf, the leaves of one parent buffer together, each entered at its flop nearest the last one. A step then crosses from one leaf to another only where the chain leaves a leaf.

* The chains differ in length by one flop at most (1,019 or 1,020 of 16,307 scan flops in release 1.1, 16,310 from release 1.2; the spare flops are on no chain).
* ``SDFH`` has only ``QN``, so every flop inverts the shifted bit, and a chain of odd length returns its input inverted.
* The ``cfg_clk`` flops (152 in release 1.1, 153 from release 1.2) open chain 11, since the constraints time ``scan_in[11]`` on ``cfg_clk`` and every other scan port on ``core_clk``. Chains are otherwise numbered from south to north, the order of their pins.
* The ``cfg_clk`` flops open their chain, and ``core_clk`` flops near them fill it behind a lockup latch (``DLLx1_ASAP7_75t_L``). The latch takes the clock of the last ``cfg_clk`` flop and is open while that clock is low, so it holds the bit that the rising ``cfg_clk`` edge launched through the high phase, and the first ``core_clk`` flop can take it up to half a ``cfg_clk`` period late. This is the only crossing on a chain.
* No chain ends on the first stage of a ``sync_2ff`` (``u_link.u_start_sync``, ``u_link.u_status_ack_sync``, ``u_regs.u_status_req_sync``, ``u_regs.u_core_reset_sync``) or on a sampling flop of a ``reset_sync``, so no port is driven by a flop that can go metastable.
* ``scan_out[k]`` is the AND of the chain's last ``QN`` with ``scan_en``, so it stays low in functional mode as in the RTL, where the port is tied low.
* ``scan_en`` drives the ``SE`` pins and the 16 output gates through a buffer tree.

Only these flops are left off the chains:

.. list-table::
   :header-rows: 1

   * - Flops
     - Reason
   * - ``u_core_reset.release_stage[1:0]``, ``u_cfg_reset.release_stage[1:0]``
     - Asynchronous reset (``DFFASRHQNx1``). The library has no scan flop with an asynchronous reset, and a mux in front of them would put test logic in the reset path. The reset pins must stay released while shifting.

The stitch writes ``scan_chains.txt`` beside the layout results (``results/asap7/svd_engine/base`` in the design build), one line a chain: ``chain K length N inverted P lockup L``, with ``P`` 1 where ``scan_out[K]`` is the complement of the bit shifted in and ``L`` 1 on the chain with the lockup latch. Lines starting with ``#`` are comments.

Releases
--------

Release 1.1 is the layout of the RTL frozen at commit 5469e6d. Release 1.2 added ``STATUS.nonfinite_input`` as a functional ECO on release 1.1's routed database, with the RTL and testbench change as a patch. Release 1.3 folds that patch into ``rtl/`` and ``tb/`` and lays the design out anew with spare cells. The RTL change of release 1.2 is small:

* ``svd_load`` sets ``nonfinite_input`` from the beat register while ``beat_valid_q`` is high, beside ``load_error``.
* ``svd_core`` passes it out, ``svd_link`` sends it as bit 16 of the status word, and ``svd_regs`` holds it in ``status_held[16]`` and shows it as ``STATUS`` bit 8 under ``word_shown``.
* ``svd_engine`` widens the status word to 17 bits.

Release 1.4 adds ``STATUS.write_ignored`` (bit 9) in metal alone, on release 1.3's routed database. The cells, their places and the fill stay release 1.3's, and so do ports, pins, outline and the supply layers M8 and M9. The RTL and testbench change is a pair of patches in ``eco/``, applied to a copy, so that ``rtl/`` and ``tb/`` still build release 1.3:

* ``svd_regs`` sets ``write_ignored`` on ``cfg_clk`` when a write to ``SIZE``, ``TOL_LO``, ``TOL_HI`` or ``SWEEP_LIMIT`` is dropped (a start pending or the job running), clears it on an accepted start and in a register port reset, and shows it as ``STATUS`` bit 9.
* The layout takes eleven spare cells of the register port and link clusters for it (a flop, an inverter and nine gates) and joins them to the existing nets on M2 to M7 by a scripted ECO stage (``flow/eco_metal.tcl``) from a committed change list (``eco/release-1.4.changes``). The flop joins scan chain 11 after ``config_error``, and chain 11's last flop moves to the end of chain 8.

Synthesis does not keep the structure of unchanged logic from one netlist to the next. The synthesized netlist of release 1.2's RTL has 95,094 cells against release 1.1's 92,923, and the difference lies in the datapath units that the change does not touch (``scripts/module_cells.py``; runs/release-1.3.rst has the table).

Sign-off
--------

The RTL is frozen at commit 5469e6d. A later RTL change needs a reason from a report, a review or a failing test, which its commit gives.

The block is one flat level, ``svd_engine``, so the sign-off command's own timing is its flat timing and no hierarchical timing check is written. The command runs from ``make signoff``, followed by the project's own checks of what it does not measure.
