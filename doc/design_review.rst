Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added the cases S1 to S4, and a review of the changed plan, with the extended format, the tagged start handshake and the sampled resets, added C1 to C6. Each fault below was shown with a failing case, and the plan was changed before the RTL was written. No requirement was eased. The changes of release 1.1 (a clock gate for each macro, the macro clocks set ahead of their registers, and the scan order by clock leaf) were worked through in the same way and added M1 to M3. The plan of release 1.2 (the status bit ``nonfinite_input``, made as a functional ECO on the routed database of release 1.1) was reviewed against the interface note, the load, link and register port RTL and the sign-off command's notes on ECOs and the frozen check, and added E1 to E5. The plan of release 1.3 (spare cells for metal-only changes, in a new layout of release 1.2's function) was read against the floorplan, scan and clock tree sections of the specification, the flow scripts and the release 1.2 record, and added P1 and P2. The plan of release 1.4 (the status bit ``write_ignored``, made in metal alone with release 1.3's spare cells) was read against the register port RTL, the interface note, the spare, scan and clock sections of the integration notes, the spare script, the release 1.2 and 1.3 records, the sign-off configuration, the equivalence checker's inputs and the sign-off command's notes on the frozen and equivalence checks, and added W1 to W3.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both lanes finish a word on the same edge. At 64 x 16 every V word of a pair goes to the one V macro pair of set Y, and A words collide when both targets fall in one half, so one shared write register or one single-port macro would be written twice.
     - serious
     - Own address, enable and write-data registers per macro. A tournament circle that moves the two columns of every pair to positions of opposite parity.
     - ``model/test_tournament.py`` for every even n from 4 to 32. The no-double-access assertion in ``svd_column_store`` on every bench run.
   * - R2
     - The next pair reloads the six slots while the last sums and the final tree still need them. At a step start, alpha word 30 leaves the loop at cycle 50 while pair 1 loads slot 0 at cycle 48.
     - serious
     - The last value of each slot goes to a tree register. One shared tree adder forms the three trees.
     - Bench runs with back-to-back norm passes (first pairs of every step, final pass) compared bit for bit with the model.
   * - R3
     - Status and settings race the start crossing. A status read one or two cycles after a start write shows busy 0 and done 1, and a size write lands while the core samples the settings.
     - serious
     - A start write sets a pending state that reads as busy, clears done and refuses configuration writes. The status word crosses as a whole behind a handshake.
     - Bench run ``test=registers``: status read and configuration write in every cycle after a start write.
   * - R4
     - A reset of one domain alone starts a job nobody asked for. After a finished job the start toggle stays at 1, and a core reset makes the core see it again.
     - serious
     - Four-phase start handshake. Synchronizers and edge registers reset to idle, the register side withdraws a pending start when it sees the core in reset, and each reset's minimum length covers the other domain's synchronizer.
     - Bench runs ``test=core_reset`` and ``test=cfg_reset``: each reset alone in each phase and each cycle of the start handshake, at the minimum length.
   * - R5
     - A port completes a transfer on the reset edge, and flops behind a closed clock gate never reset. A channel's gate closed at reset leaves ``unload_valid`` unknown.
     - serious
     - The ports are masked by the domain's reset. Every clock gate is open while its domain is in reset. See also S3.
     - Bench: reset asserted in traffic on each port. Four-state reset simulation: no control output unknown after reset.
   * - R6
     - The angle and the test overflow or flush for moderate norms. For ``A = 1e80 [[1, 1], [0, 1]]`` gamma squared is infinite, the pair is skipped and wrong singular values are reported as converged.
     - serious
     - The test and the angle are computed in the extended format (13-bit exponent), which holds every product of finite binary64 norms. A status bit reports an infinite or NaN norm. See also S4.
     - Cases ``range_big``, ``range_small``, ``range_norm`` bit for bit against the model.
   * - R7
     - The first stage map gave a lane latency of 12, and 13 for a word read once.
     - serious
     - Read data is registered once, in the lane's operand registers. The latency is defined from the read of a word's first row to the write of that word and is 11.
     - Lane-latency assertion in ``svd_core`` on every rotated word. Per-stage slack report at placement.
   * - R8
     - Static IR drop exceeds 3% with one feed point per bump at a 50 um pitch, since the memory row alone draws about 2 W/mm2.
     - serious
     - Bumps modelled as 16 um pads on a 50 um grid per rail, feeding the M9 straps under each pad. Denser M5 to M9 straps over the memory row.
     - Sign-off ``power`` and ``ir`` on the first placed and every later layout.
   * - R9
     - Channel rows of 8 to 12 um get no taps from the flow, and sign-off wants every cell within 30 um of a tap.
     - serious
     - A floorplan script places taps at both ends of every channel row.
     - ``signoff run --early`` on the placed layout, and the floorplan check in CI.
   * - S1
     - After a restart the status can show the previous job's done. If an old status word is in flight when the core takes the start, a read after pending clears returns busy 0 and done 1, and configuration writes are accepted while the core runs.
     - serious
     - The start acknowledge travels inside the status word, and the start stays pending until a word showing the acknowledge and then one showing it withdrawn have arrived.
     - Bench run ``test=registers``: status read in every ``cfg_clk`` cycle after a second start, at several clock phases.
   * - S2
     - A register port reset changes the settings while the core samples them. The request falls and the settings reset on the same edge, inside the 709 ps crossing window.
     - serious
     - The request falls first, and the settings return to reset values three ``cfg_clk`` cycles later. The core's status send register is held alike in a core reset.
     - Bench run ``test=cfg_reset`` in each cycle of the start handshake. Unit bench of the crossings.
   * - S3
     - The asynchronously asserted reset reaches ``load_ready``, ``unload_valid`` and ``cfg_ack`` directly, so they change inside the neighbour's input window.
     - serious
     - Each reset is sampled once more in its own domain, and the port masks, synchronous resets and clock gate enables use the sampled reset.
     - Bench runs ``test=core_reset`` and ``test=cfg_reset``: outputs change only after a clock edge.
   * - S4
     - The common power-of-two scaling of the plan flushes beta and gamma squared for columns ``(2^300, 0)`` and ``(2^-250, 2^-250)``, so a pair 45 degrees apart is skipped and the second singular value is 41% wrong. A model written from the same plan agrees with the hardware.
     - serious
     - No scaling. The test and the angle use the extended format, in which these values are normal.
     - Case ``range_mixed`` bit for bit against the model, and the model's own check of its singular values against a double-precision SVD.
   * - C1
     - After a register port reset the status reads zero, so a start written in the first cycle is accepted while the core still runs the previous job, and a stale acknowledge in the status word completes it.
     - serious
     - A status-valid flag cleared by either reset, busy read as 1 until a fresh word arrives, and a one-bit start tag echoed with the acknowledge. A request that reaches a busy core is acknowledged as not taken.
     - Crossing unit bench (fails on the earlier RTL, passes now). Bench run ``test=cfg_reset``: a start in the first cycle after the reset.
   * - C2
     - At small ``m`` back-to-back norm passes overrun the tree registers, the shared tree adder and the two divide and square-root units (m = 8, n = 32, final pass).
     - serious
     - ``svd_angle`` raises ``pair_ready`` only when nothing it holds can be overwritten, and an assertion checks that no tree register is overwritten before it is read.
     - Unit bench of ``svd_angle`` at every pass length from 1 to 32 words. Bench runs at every even m in the random and size cases.
   * - C3
     - A settings reset delayed by three cycles also releases three cycles late, so a write in the first cycle after the release is lost.
     - minor
     - The delayed reset asserts late and releases with the sampled reset.
     - Bench run ``test=cfg_reset``: a write in the first cycle after the release is read back.
   * - C4
     - In a core reset the status send register may change 2 ns after the request falls, while the register side can still capture it for 4.75 ns.
     - minor
     - The send register holds for 8 core cycles after the request falls.
     - Crossing unit bench with core resets in every cycle of the status handshake.
   * - C5
     - The single sampling flop after the reset synchronizer samples an asynchronous fall and can go metastable into the whole domain's reset.
     - minor
     - Two sampling flops after the synchronizer pair.
     - Crossings check of the sign-off command (reset scheme). Four-state reset check.
   * - C6
     - A copy built as ``1.0 * x + 0.0 * y`` changes -0 to +0 and gives a NaN for an infinite ``y``.
     - minor
     - Both operands of the second multiplier are constants in a copy.
     - Case ``special`` (signed zeros, infinity) bit for bit.
   * - M1
     - A macro gated by its own chip enable sees no edge between accesses, so its read data holds the last word instead of turning unknown as the model makes it on an idle edge. A read select one cycle late would then pass a stale word with no unknown to show it.
     - minor
     - None in the RTL. The read select is ``read_hit`` registered twice and is high only in the cycle after the macro's read edge.
     - Every bench run compares every unload word with the model. A copy whose gate opened one edge early failed the workload run on all 648 words.
   * - M2
     - A macro clocked ahead of its channel registers loses that lead from the setup of its write paths. A macro moved up to level 2 of the tree reads its clock some 180 ps before the registers at SS.
     - minor
     - The flow undoes any step that takes setup at the macro's inputs under 100 ps.
     - Sign-off slack. The worst setup into a macro input of the release build (path classes report).
   * - M3
     - Functional timing holds ``scan_en`` at 0 but still times ``scan_in`` into the first flop's ``SI``, so the first flop of each chain is a register on a port path and must stay within 5% of the period of the mean clock arrival. In build r8 one such flop sat 40.5 ps late.
     - serious
     - The first flops get leaf buffers of their own at the tree step, and the port clock ECO moves them with the other registers on port paths.
     - Sign-off clocks (``port_skew``).

   * - E1
     - The flag cannot reach the register port. The load unit sits inside ``svd_core``, which has no port for it, and ``svd_engine`` fixes the status word at 16 bits, so every job reads bit 8 as 0 or an undriven net.
     - serious
     - A core output ``nonfinite_input``, wired to ``svd_link``, and a status word of 17 bits.
     - Bench runs that read ``STATUS`` bit 8 set (``special``, ``illegal``, ``registers``). Equivalence of the routed netlist with the resynthesized RTL (sign-off ``equiv``, and the project's own equivalence check in CI).
   * - E2
     - ``cfg_rdata[8]`` already carries bit 8 of ``TOL_LO`` and ``TOL_HI``, so its read cone changes and cells of release 1.1 are replaced. Repair may resize drivers that gain loads, and the frozen placement item then fails on a removed or resized cell.
     - serious
     - The ``[frozen]`` table lists each removed cell and each added flop of release 1.1 by name under ``except``, with its reason. The repair may change new cells only.
     - Sign-off ``frozen``, judged and passing. The ECO's own account of added, removed, resized and moved cells in its log.
   * - E3
     - "Nearest clock leaf" lets a new flop hang on a gated leaf of another unit, where it misses beats, and rerouting moves neighbours and clock trunks. The job flag on a gated SRAM pair leaf is one case.
     - serious
     - Each new flop takes the clock net of a register of its own unit on the same source clock net. The port register spread, leaf fanout, clock slew and register fanout are checked over the whole block after the ECO.
     - Equivalence (clock source and edge of every register). Sign-off ``clocks`` and ``electrical`` and the clock and fanout reports on the ECO layout.
   * - E4
     - "A scan chain near them" can put the ``cfg_clk`` flop behind chain 11's lockup latch or on a core chain, and an odd number of added QN-only flops inverts a chain. Shift hold then fails, or the flush reads inverted data.
     - serious
     - The ``cfg_clk`` flop joins chain 11 ahead of the lockup latch, the ``core_clk`` flops join core chains, and one flop moves out of chain 11 to keep the chains within one flop. The chain file is written again with each chain's inversion.
     - Scan shift simulation of all 16 chains on the ECO layout (``make check-scan``). Sign-off shift timing.
   * - E5
     - A flag registered from the element without its valid judges the word on the port before the first beat, and misses the last element when ``load_ready`` falls on the final accept. An all-ones idle word sets the bit, or an infinity in the last element is missed.
     - serious
     - The flag is set from the beat register while ``beat_valid_q`` is high, where ``load_error`` is set.
     - Bench runs with an all-ones word on ``load_data`` before the first beat, an infinity in the last element, and a gap in ``load_ready`` with an all-ones word in it. The mutant runs of the status bit (``make status-mutants``).
   * - P1
     - One cluster in each register channel and none in the end strips cannot keep every logic cell within 40 um of a cluster. Channel rows run 86 um from the band's top to the north edge, so a cluster at mid-height is 42.8 um from the top row, where the first and last stream registers sit under the north pins. The channels stand 45.44 um apart, so a 40 um band grid mostly misses them. The end strips hold logic up to the north edge and lie at least 24 um sideways from channel 0. A distance measured from every standard cell also counts the channel taps.
     - serious
     - Two clusters in each channel at a quarter and three quarters of its height, two in each end strip spread over two or more rows, about 40 clusters in all. The report measures from logic cells only (taps, fill and spares left out).
     - ``make report-spares`` on the routed DEF, with the largest distance from a logic cell to its nearest cluster in each region, and its fault run (``make report-spares-fault``).
   * - P2
     - The area budget rested on release 1.2's ECO layout, not on the layout that release 1.3 builds. 61.7% is release 1.1's placement of 92,911 cells plus the ECO's 59, while the resynthesized netlist of release 1.2 has 95,082 (+2,171, about 320 um2 at the mean cell size), which alone may take utilization near 63%. 40 clusters take 66 um2 against 64 um2 of room even on release 1.2's layout, and builds r8 to r12 of one RTL spread by 47 um2. The recovery that the plan named (scan input hold cells, the 15 ps hold padding) is what holds hold at +10 ps.
     - serious
     - The folded netlist is laid out without spares first, its utilization recorded and the extra cells traced by unit. The spares are sized from the measured room. The order in which the plan gives way is fixed: the band's pitch up to 60 um, then band clusters without ``XOR2x1`` and one ``BUFx2``. Channel and strip clusters stay whole.
     - The layout without spares in runs/release-1.3.rst, with the synthesis cell counts by unit (``scripts/module_cells.py``), and ``make check-floorplan`` utilization on the release layout.
   * - W1
     - The plan changed ``rtl/`` and ``tb/`` in place. The flow synthesizes ``rtl/``, so make would lay out the new RTL anew instead of rebuilding release 1.3's layout, the spare script would move the register port's cluster to the new median, the ``rtl`` check on the 1.3 base would fail, and the locked testbench would fail ``signoff lock``.
     - serious
     - ``rtl/``, ``tb/`` and the flow stay release 1.3's. The change is a pair of patches in ``eco/`` that make applies to a copy under ``build/eco/src``, and the testbench lock stays at release 1.3's.
     - The base check of the ECO variant (the routed DEF's SHA-256 equal to build r19's before the change), ``signoff lock``, and the bench, mutants, ``rtl`` and ``equiv`` on the patched copy.
   * - W2
     - "The scan chain nearest the cluster" can splice a ``cfg_clk`` flop between ``core_clk`` flops. The register port cluster stands mid-band among ``core_clk`` flops of many chains, and the step from a ``cfg_clk`` flop into the next ``core_clk`` flop misses shift hold by 60 to 100 ps (case E4). Chain 11 would also reach 1,021 flops against 1,019.
     - serious
     - The flop joins chain 11's ``cfg_clk`` segment, after ``config_error`` and ahead of ``scan_lockup_11``. Chain 11's last ``core_clk`` flop moves to the end of chain 8, one of the 1,019-flop chains, whose last flop stands 2 um from it, so every chain holds 1,019 or 1,020 flops. Shift hold at FF is checked on every changed ``SI`` link.
     - Sign-off shift timing, the ECO's path report (``6_final_eco_paths.rpt``), ``make check-scan`` through all 16 chains with ``cfg_clk`` offset, and the chain file written from the ECO's netlist.
   * - W3
     - The project's equivalence check pairs registers through hints from the synthesis stages. The spare flop appears in no stage, and renaming the cell in the layout would read as a cell removed and added in ``[frozen]``. Storing the complement adds an inverted correspondence on top.
     - serious
     - The flop's D is the register's next state, read through a spare inverter on ``QN``. The change list names the RTL register that the flop holds. The equivalence check takes release 1.3's synthesis stages as hints, with the change written into them and the flop paired with its register in their register table (``tools/eqcheck_hints.py``).
     - The project's equivalence check of the final netlist against the patched RTL, and its fault run with the spare flop's D inverted.

The review also worked through and found sound the rotation formulas and their signs, the norm schedule (48 cycles at 64 rows, the two results of a cycle to different accumulators, at least nine cycles between inputs to one slot), one read per macro per cycle for a pair, the outline arithmetic, the pin counts on both edges, the macro read, stream and register port budgets, the crossing bound of 709 ps, and the sweep budget.
