Verification notes
==================

The engine is verified at its ports by the top-level testbench, which compares every unload word bit for bit with the model's case files and checks the register port, the streams and both resets. Its twelve runs and the case files are described in the testbench note ("Top-level testbench") and the case list ("Test cases"). This note records how we answered the mutants that survived sign-off's mutation check, which survivors no port input can expose, where line and branch coverage stands, how the RTL assertions wait for the first reset, and what the reset runs from a random start and the reset sweeps of the status transfer check.

Mutation check
--------------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the testbenches must catch 26 and 14 of them. Before this work the bench caught 26 of 30 and 18 of 20, with six survivors. We add tests for every survivor that a port input can reach, and we never change the RTL to remove one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 20 40

   * - Mutant
     - Change
     - Outcome
     - Test or reason
   * - 2
     - ``u_core.u_lane1.u_add.lowest_a`` reads 49 where the lowest one of operand a is at bit 33
     - caught
     - ``sticky_tie4`` in ``+test=special``. The lane drops the sticky bit of a tie, and the rotation angle shows it.
   * - 4
     - Bit 8 of ``u_rotation.beta_keep`` held at 0 when the norms are taken
     - caught
     - ``tolerance_edge`` in ``+test=special``. The first pair is rotated instead of skipped.
   * - 26
     - ``u_quot.iterate`` compares ``phase >= 0`` instead of ``phase >= 1``
     - not observable
     - See below.
   * - 29
     - ``u_tree.second_now`` held at 0 for the beta accumulator
     - not reached
     - See below. The assertion ``beta_final_not_waiting`` checks the argument in every run.
   * - 91
     - ``u_root.accept`` ignores ``busy``
     - not observable
     - See below.
   * - 102
     - ``u_rotation.quot_seen`` never set
     - not reached
     - See below. The assertion ``quot_done_check`` checks the argument in every run.

Both caught mutants were shown by rebuilding the mutated design of the sign-off run with the new bench and repeating each mutant's command with ``+test=special``. Mutant 2 fails on 37 of the 67 words of ``sticky_tie4``, and mutant 4 fails on 5 words of ``tolerance_edge`` and on ``SWEEP_COUNT`` (2 against 1). The other four pass all twelve runs with the new bench, as the arguments below predict. A fresh mutation check with the new bench catches 28 of 30 over all modules and 18 of 20 in control logic, with 26, 29, 91 and 102 as the only survivors.

Ties in the lane adders
~~~~~~~~~~~~~~~~~~~~~~~

The adder takes its sticky bit from a compare of the lowest one of the smaller significand with the shift, so a wrong lowest-one position only matters when the bits shifted out decide a tie. Random data almost never does this. Each ``sticky_tie`` case is one 64 x 2 pair in which every ``gamma_k`` is such a tie near +-1, and the signs alternate over the slots so that every partial sum of the accumulator and the tree is exact. Each tie therefore reaches ``gamma`` and so ``c`` and ``s``, which V returns unchanged. With ``tau`` at +0 the pair is always rotated. Over the seven cases each lane sees the lowest one at every bit from 0 to 49 in both operand orders, which covers every position where a tie can hang on the sticky bit.

Tolerance at the edge of the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tolerance_edge`` has two columns that are orthogonal to a few units in the last place, with ``alpha`` and ``beta`` just below 2.0, so both fractions are all ones. ``tau`` is the smallest tolerance that skips the pair, and the generator checks that clearing any fraction bit of ``alpha`` or ``beta`` turns the skip into a rotation. The two zero columns skip every other pair, so the job converges in one sweep only if the test uses every bit of both norms.

Survivors that no port input exposes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SRAM clock gates of release 1.1 the draw of mutants changed, and the check (build/signoff/func11) caught 27 of 30 over all modules and 18 of 20 in control logic. The survivors are 20, 26 and 29, and 91 and 102 in control logic. Mutant 20 is new.

* Mutant 20 inverts the test enable of the clock gate wrapper (``SE`` becomes ``~scan_en``), in every gate. In functional mode every gate then stays open, and all twelve runs of the bench still pass, so no result at the ports depends on a gate closing and the gates change only power. For the SRAM gates this follows from the read select, which masks the macros' read data in every cycle but the one after a read. We did not check every other gated register for a load condition of its own. In shift mode the mutant would close the gates of idle units and stop their chains, which the scan shift simulation of the netlist (``make check-scan``) would show, but mutants are drawn on the RTL, where the chains do not exist yet.

* Mutant 26. ``iterate`` is used only in the recurrence registers, behind ``setup`` in the same ``if``. It differs from the original only when ``busy`` is high and ``phase`` is 0, and that is exactly when ``setup`` is high and takes priority. The mutant is equivalent, and sign-off's proof only ran out of time on the wide recurrence.
* Mutant 91. ``u_root`` is started in four places of the rotation unit's phase machine, and each is reached only after ``u_root`` has finished: after ``root_done`` in ``WAIT_ROOT``, with ``!root_busy`` in ``WAIT_HYP``, and from ``IDLE``, which is entered only once both units have delivered. A job start cannot meet a busy unit, because a start is refused until the last job has unloaded. With ``start`` never high while ``busy`` is high, ``accept`` is the same with or without ``~busy``. The assertion ``root_start_when_idle`` checks this in every run.
* Mutant 102. ``quot_seen`` keeps a done pulse that arrives while ``result_free`` is low. Both units start in the same cycle and have the same fixed latency, so their done pulses coincide. ``result_free`` is low only while the previous angle waits for the sequencer, which takes it within a few cycles of the end of the next norm pass, since it may take an angle in any norm or select cycle outside a rotation. The next angle needs that norm pass, the tree and about 60 cycles of the rotation unit, so it always finds the result registers free. Singular values are taken in the cycle after they are delivered. ``quot_seen`` therefore never rises in the original design, and the mutant changes nothing. The assertion ``quot_done_check`` in ``svd_rotation`` (property ``quot_done_meets_free_result``) states this: in every cycle with ``quot_done``, ``result_free`` and ``deliver`` are high, so the pulse is used at once and ``quot_seen`` stays low.
* Mutant 29. ``second_now`` matters only when the tree picks beta's final add later than the cycle in which beta's second-level sum is one stage from the adder output. At that cycle the pick order (first level, then final, then second level) leaves nothing ahead of beta's final add. Beta's last inputs are the last of every word pair in the norm schedule, so its first-level adds are picked before its second-level add, and no first-level add of alpha or gamma becomes ready that late. We did not prove this for every start time of the tree. The assertion ``beta_final_not_waiting`` in ``svd_tree`` states it: in every cycle with ``second_next[1]`` (beta's second-level sum one stage from the adder output), ``pick_final[1]`` is high, so beta's final add never waits behind a later pick and never reads that sum from ``partial[1][0]``.

Both assertions sit next to the logic they watch, in the style of the other RTL assertions, and synthesis drops them (the netlist is unchanged, see "Assertions and the first reset"). They ran in all twelve runs of the sign-off bench check (build/signoff/verif_bench, all twelve passed), and neither fired. They were seen to fire on two copies of the RTL under ``build/verif_fire/``, with one edit each, in simulator runs of the top-level bench (not committed):

* For 29, ``ready_final`` in ``svd_tree`` without its ``second_next`` term, so a final add waits one cycle for the second-level sum to reach ``partial``. ``+test=workload`` reported 128 failures of ``beta_final_not_waiting``, one for each beta final add, while all 648 unload words still matched: the change is harmless to the results, as mutant 29 is, and only the assertion shows it.
* For 102, the sequencer takes a singular value 100 cycles after it is delivered instead of in the next cycle. ``+test=workload`` reported 7 failures of ``quot_done_check``, one for each pair of the final pass after the first, and again all 648 words matched, since ``quot_seen`` keeps the pulse.

Interchanging the tree's priority of final and second-level adds, and letting the sequencer take angles only in ``SELECT`` cycles, did not make either assertion fire, and ``+test=workload`` kept its cycle count with each.

The assertions hold for the engine's schedule, not for every input of the units. The unit bench of ``svd_angle`` paces pairs and takes results in ways the engine's sequencer does not: pairs start as soon as ``pair_ready`` allows, without the rotations between them, and in one pacing results are taken after random delays of up to 150 cycles. There ``quot_done_check`` fired 69 times, in groups of pairs of one and seven words, each time with ``result_free`` low (an earlier angle or singular value not yet taken), and the bench switches that one assertion off with ``$assertoff``. ``beta_final_not_waiting`` did not fire there and stays on. So the unit bench shows that ``quot_seen`` is needed by the unit as such, and mutant 102 stays a survivor of the engine only.

To look for an input that reaches 29 and 102, we ran the mutated design of the sign-off run with case sets outside the committed ones: every even ``m`` from 2 to 64 with ``n`` of 2, 4, 6, 8, 10, 14 and 32, sweep limits up to 3, and tolerances of 1e-12, 0.05, 0.2 and 0.5, which give no skips, mixed skips and mostly skips. The core's timing depends only on ``m``, ``n`` and which pairs are skipped, so these cover the schedules the engine can take. None of 26, 29, 91 or 102 was caught.

Release 1.2 status bit
----------------------

Sign-off's draw of mutants did not land on the new logic of ``nonfinite_input`` (with the bench of release 1.2 it caught 27 of 30 over all modules and 18 of 20 in control logic, with 20, 26, 29, 91 and 102 the survivors as before). ``make status-mutants`` therefore plants 13 mutants of that logic, each one ``sed`` edit in a copy of the RTL, and runs the top-level bench runs that must catch it in the simulator. It runs in CI in about 22 s, and the copy without a mutant must pass its six runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - Set without ``beat_valid_q``
     - ``special``
   * - Judged on ``load_data`` at the port in place of the beat register
     - ``special``
   * - Low element only
     - ``special``
   * - Infinities only (fraction zero)
     - ``special``
   * - Not cleared by an accepted start
     - ``special``, ``registers``
   * - Not cleared by a core reset
     - ``core_reset``
   * - Cleared by an ignored start
     - ``illegal``
   * - Cleared by a start refused for an illegal setting
     - ``illegal``
   * - Not masked while a start is pending
     - ``registers``
   * - Shown without a valid status word
     - ``cfg_reset``, ``core_reset``
   * - Status word bit 16 tied to 0
     - ``special``
   * - ``STATUS`` bit 8 read from the start tag bit
     - ``special``
   * - ``STATUS`` bit 8 read from the ``load_error`` bit
     - ``illegal``

The script fails when an edit does not apply, when a run gives no verdict, and when a mutant survives: a trial with ``pending_unmasked`` run on ``sizes`` only failed as a survivor. The mutants run in the four-state simulator, while sign-off runs the bench in Verilator, and the two reset mutants are first caught by unknown values and then by the checks meant for them.

Sign-off's coverage of release 1.2 is 100% of lines and branches, and it reaches the set branch of ``nonfinite_input`` in seven runs. A toggle count of the three new flops over all twelve runs in the simulator (a probe top that is not committed) saw 14 to 17 rises and as many falls of each, from accepted starts and from core resets.

Weaknesses of these tests:

* The interface gives no delay from a taken beat to ``STATUS``, so the bench checks that bit 8 never reads 1 without a cause, its value in every read that shows ``done``, and its value at the end of each job.
* The RTL never lowers ``load_ready`` inside a load, so a gap in ``load_ready`` with an all-ones word in it is driven only before the first beat and after the last, together with gaps in ``load_valid``.
* The status transfer sweeps of the top-level bench use the case ``min``, where bit 8 stays 0. That a changing bit 8 crosses whole is checked in the crossing unit bench, whose core side is a model of the bench.
* That the identity written into V never sets the bit cannot be driven from the ports. It rests on every finite job ending with bit 8 at 0.

Release 1.4 (``write_ignored``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's bench is ``tb/`` with ``eco/release-1.4-tb.patch``, and sign-off runs it on the patched RTL. ``make write-ignored-mutants`` plants 27 mutants of ``write_ignored`` in copies of the patched RTL and runs the bench in the simulator, and all are caught (tests/README.rst lists the runs). On build r20 sign-off's own draw over the patched RTL caught 27 of 30 over all modules and 17 of 20 in control logic. The survivors are 20, 26, 29, 91 and 102 as before, and 97, new in this draw: ``u_regs.reset_delay[2]`` inverted in ``settings_rst_n``, which resets the settings as soon as the sampled register port reset falls instead of three cycles later, and then lets them go for the rest of a long reset.
A port-level test reaches 97. A start accepted at a ``cfg_clk`` edge is taken by the core, with the settings, at its third ``core_clk`` edge after it. When the sampled register port reset falls at that same edge, the request lasts one cfg cycle, and the core still takes it whole. The RTL holds the settings until the fourth edge after the reset falls, while the mutant resets them at the first, so the core takes the reset values when the next core edge lies more than 582 ps after the start edge, 127 of every 709 ps. The old sweep met that position once a run at whatever phase it fell on. ``+test=cfg_reset`` of release 1.4's bench now also runs case ``min``, every setting of which differs from its reset value, with the reset from one edge before to two edges after the start edge, each in eight phases of the start edge against ``core_clk``, and requires each start to run as a whole job with the written settings or not at all. With a copy of the patched RTL carrying the mutant, built with sign-off's simulator options and start values, the run fails in three seeds at leads of 615 to 685 ps (``load_ready high outside the load phase``), and the unmutated copy passes all twelve runs. The run grows from 38,309 to 60,430 core cycles. The test rests on the core clock of 709 ps: below 667 ps the mutant cannot be seen at the ports. A fresh sign-off mutation check with this bench is the clean run of release 1.4 (runs/release-1.4.rst).

Coverage
--------

Sign-off's coverage check runs all twelve runs in Verilator with line and branch coverage. Each figure counts every instance of a module as one.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - Before (bench of the mutation run)
     - 99.0 % (1597 of 1613)
     - 98.5 % (605 of 614)
   * - After (new cases and exclusions)
     - 100 % (1597 of 1597)
     - 100 % (607 of 607)

A fresh coverage and mutation check with the assertions and bench of this work (``--only coverage,mutants``, build/signoff/verif_mut, 6 minutes) gave lines 100 % (1627 of 1627) and branches 100 % (627 of 627). The counts grew by the actions of the ``FIRST RESET`` assertions, which Verilator counts and every run reaches. The same check caught 28 of 30 mutants over all modules and 18 of 20 in control logic, with 26, 29, 91 and 102 the survivors as before.

The new cases reach the points that were missing and reachable:

* ``norm_overflow`` takes a lane sum to overflow and a ``gamma`` word below the smallest normal, so ``fp_add`` returns infinity and a flushed zero. Its first column keeps an infinite norm, so ``fp_divsqrt`` returns the square root of infinity and ``narrow`` in ``svd_rotation`` returns binary64 infinity.
* ``tolerance_edge`` has zero columns that are never rotated, so ``fp_divsqrt`` returns the square root of +0.

Four points cannot be reached, and each has a coverage exclusion with its reason in the sign-off configuration:

* The ``default`` arms of the state cases in ``svd_sequencer`` and ``svd_regs``, since the state registers hold a listed code from reset on.
* The ``start_refused`` branch in ``svd_regs`` for a request that the core acknowledges as not taken. A request reaches the core only after a status word showed it idle, and only the register port starts jobs.
* The two-lanes-on-one-accumulator test in ``svd_angle``, which only feeds an assertion.

Assertions and the first reset
------------------------------

Each RTL assertion now waits for its clock domain's first reset and is quiet while the domain is in reset. All of them are in the core domain. Each module with assertions (``fp_divsqrt``, ``svd_accumulator``, ``svd_angle``, ``svd_column_store``, ``svd_core``, ``svd_rotation``, ``svd_sequencer``, ``svd_tree``, ``svd_unload``, ``svd_writeback``) has a block ``FIRST RESET``: an assertion that always holds, whose action counts the edges of its clock at which ``rst_n`` is low in a row and sets ``reset_seen`` at the eighth. Every ``disable iff`` reads ``rst_n !== 1'b1 || !reset_seen``, and the immediate residual check of ``fp_divsqrt`` runs only with ``reset_seen`` and ``rst_n`` high. Eight edges tell a reset from power-up values: the four flops of ``reset_sync`` can hold the sampled reset low for four edges at most when they start at 0 with the pin high, while the interface's shortest reset (40 ns) holds it low for more than fifty ``core_clk`` edges. Two unit benches held their first reset for only three or four edges, which would have left their assertions off; ``svd_angle_tb`` and ``fp_divsqrt_tb`` now hold it for ten cycles.

No synthesizable statement changed. Synthesis of the committed RTL and of the changed RTL (``make synth`` with ``FLOW_THREADS=4``, from copies of the two trees under ``build/verif_synth/``) gave netlists that are identical byte for byte (SHA-256 ``f42341c4...``), with identical register records and cell reports; only the run time and peak memory lines of ``synth_results.txt`` differ. Both runs ended with the synthesis self-check proved.

Resets from a random start
--------------------------

Before this work every RTL run of the bench started from zero flop values, since sign-off's bench check runs without Verilator's random start, and the assertions fired on random values before the first reset. ``make reset-random`` (part of ``make test``) builds the top-level bench with Verilator with ``--x-initial unique --x-assign unique`` and runs ``+test=core_reset``, ``+test=cfg_reset`` and ``+test=both_resets`` with ``+verilator+rand+reset+2`` on seeds 1, 2 and 3, so every flop, every SRAM word and every bench variable without a start value begins at random. The seed also goes to the bench as ``+seed``. The bench holds every reset for 40 ns, the interface's minimum: ``core_reset`` resets the core alone, ``cfg_reset`` the register port alone, both after a power-on reset of both, and ``both_resets`` starts with both pins high for 30 to 180 core cycles of random inputs from the random start, then resets both together, three times. The runs check what these tests always checked: ports quiet from the third edge of each reset, no job without an accepted start, the STATUS rules, register values after a register port reset, a request in the first ``cfg_clk`` cycle after a release and a load beat in the first ``core_clk`` cycle after one, and complete jobs after each reset, word for word; and now every RTL assertion from the first reset on.

All nine runs passed (0.1 to 0.7 s each). The build took 6.5 to 7.7 minutes on a shared machine. ``make reset-random-fault`` builds the same bench from a copy of the RTL whose assertions check from time 0 again (``|| !reset_seen`` removed) and passes only if a run fails. It did: all nine runs stopped at 0 or 1 ns, on seed 1 in ``svd_unload`` (unload buffer overflow), on seed 2 in ``svd_writeback`` (a lane result never issued) and on seed 3 in ``svd_angle`` (``one_input_per_accumulator``). That run also shows that the start values were random. ``make test`` leaves the fault target out, since its own build takes about eight minutes.

Resets in the status transfer
-----------------------------

Beside the sweeps of the start handshake, ``core_reset`` and ``cfg_reset`` now reset their domain in each cycle of the status word transfer. The bench cannot see the handshake, but a register port reset restarts it: the register port holds its acknowledge high in reset, and the core offers the next word once it sees the acknowledge fall. Each round therefore begins with a register port reset at a random point of a ``cfg_clk`` cycle, and the reset under test falls at a random point of ``cfg_clk`` cycle ``k`` after its release, for ``k`` from 0 to 27. These 56 ns hold the first two transfers after the release whole: the first begins five to eight cycles after the release, and a transfer takes about eight cycles. Each round of the core sweep first runs the case ``min`` to its end, and the register port sweep runs it once, so the core holds a finished job with ``done`` and ``converged`` set and a sweep count of 2, and a word that mixes it with the idle core's shows in one read. Throughout, STATUS and SWEEP_COUNT are read in turn, the first request in the first cycle after the reference release. The sweeps check:

* Status never mixes two states. Each STATUS read, without ``config_error`` and ``start_refused``, is the last job (``done`` and ``converged``), no word yet (``busy``), and in the core sweep the core in reset (``core_in_reset``) or the idle core, and the last job never comes back once the core was seen in or after its reset. SWEEP_COUNT reads 0 or 2.
* In the core sweep, STATUS shows ``core_in_reset`` during the reset, and afterwards ``core_in_reset`` and ``busy`` clear with ``done`` low. After the register port sweep's reset, STATUS reads ``busy`` until a fresh word shows the last job again within 20 ns of the internal release, SWEEP_COUNT reads 2 and ``done`` stays high at the port.
* No job starts unasked: the monitors fail on ``load_ready`` or ``done`` rising without an accepted start.
* Ports are quiet in reset (the monitors, as in every reset).
* A transfer in the first cycle after the release works: a register request raised then is acknowledged (with SIZE at its reset value after a register port reset), and a load beat offered in the first ``core_clk`` cycle after a core reset is not taken.

Both sweeps passed in the sign-off bench check (``--only lock,design,bench``, build/signoff/verif_bench) and in the random-start runs above. In that bench check the twelve runs took 17.5 s together against 13.7 s in the last full sign-off run, with two Verilator builds running beside it; ``core_reset`` went from 0.44 s to 0.65 s and ``cfg_reset`` from 0.20 s to 0.43 s. To see where the resets fell, a copy of the bench with a monitor of ``u_link.status_req`` and ``u_regs.status_ack`` (under ``build/verif_try/``, not committed; it reaches inside the design, which the sign-off bench must not) recorded the handshake state and its age at the ``cfg_clk`` edge before each sweep reset, in the simulator on bench seeds 1 to 3. Sampled at ``cfg_clk`` edges a transfer shows eight positions: request alone for three edges, both high for one, acknowledge alone for three, both low for one. The core sweep met all eight on seed 1 and seven on seeds 2 and 3. The register port sweep met seven, six and seven, and never the position with both low, which is shorter than a ``cfg_clk`` cycle and was seen at only 4 of about 400 sampled edges. Resets at that position are not shown to have been run for the register port.

Weaknesses
----------

* Mutants 29 and 102 rest on the schedule argument above and on the size sweep, not on a proof. The assertions ``beta_final_not_waiting`` and ``quot_done_check`` now check the argument in every run of the top-level bench, but only for the schedules those runs take. A change to the norm schedule, the pick order of the tree or the sequencer's angle take that the bench reaches makes the assertion fire; one it does not reach still goes unseen.
* The random start is run on three seeds for the three reset tests only. The other nine runs still start from zero values.
* The status-transfer sweeps place resets by cycle count from a register port reset, not by the handshake itself; see above for which handshake positions were met.
* The tie cases check the lane adders. The accumulator and tree adders see ties only as random data gives them, and their exact sums were chosen so that no tie arises there.
* The extra cases add about 0.3 s to ``+test=special``. The twelve runs took 14.3 s together in the bench check of this work, against 11.2 s before, on a shared machine.
* Until commit 81dd770 the testbench drove ``scan_en`` at random along with the other inputs, also through the resets of ``both_resets``. The RTL ignores the scan ports, so every RTL run passed, but the first gate-level run of the routed netlist in sign-off failed ``both_resets``: a high ``scan_en`` shifts the reset synchronizers' sampling flops, which are on the chains. The interface holds ``scan_en`` low in functional mode, and the testbench now keeps it low while ``scan_in`` still changes at random. Scan shift itself is tested by the scan shift simulation of the routed netlist, not by this testbench.
