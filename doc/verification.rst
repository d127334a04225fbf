Verification notes
==================

The engine is verified at its ports by the top-level testbench, which compares every unload word bit for bit with the model's case files and checks the register port, the streams and both resets. Its twelve runs and the case files are described in the testbench note ("Top-level testbench") and the case list ("Test cases"). This note records how we answered the mutants that survived sign-off's mutation check, which survivors no port input can expose, and where line and branch coverage stands.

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
     - See below.
   * - 91
     - ``u_root.accept`` ignores ``busy``
     - not observable
     - See below.
   * - 102
     - ``u_rotation.quot_seen`` never set
     - not reached
     - See below.

Both caught mutants were shown by rebuilding the mutated design of the sign-off run with the new bench and repeating each mutant's command with ``+test=special``. Mutant 2 fails on 37 of the 67 words of ``sticky_tie4``, and mutant 4 fails on 5 words of ``tolerance_edge`` and on ``SWEEP_COUNT`` (2 against 1). The other four pass all twelve runs with the new bench, as the arguments below predict. A fresh mutation check with the new bench catches 28 of 30 over all modules and 18 of 20 in control logic, with 26, 29, 91 and 102 as the only survivors.

Ties in the lane adders
~~~~~~~~~~~~~~~~~~~~~~~

The adder takes its sticky bit from a compare of the lowest one of the smaller significand with the shift, so a wrong lowest-one position only matters when the bits shifted out decide a tie. Random data almost never does this. Each ``sticky_tie`` case is one 64 x 2 pair in which every ``gamma_k`` is such a tie near +-1, and the signs alternate over the slots so that every partial sum of the accumulator and the tree is exact. Each tie therefore reaches ``gamma`` and so ``c`` and ``s``, which V returns unchanged. With ``tau`` at +0 the pair is always rotated. Over the seven cases each lane sees the lowest one at every bit from 0 to 49 in both operand orders, which covers every position where a tie can hang on the sticky bit.

Tolerance at the edge of the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tolerance_edge`` has two columns that are orthogonal to a few units in the last place, with ``alpha`` and ``beta`` just below 2.0, so both fractions are all ones. ``tau`` is the smallest tolerance that skips the pair, and the generator checks that clearing any fraction bit of ``alpha`` or ``beta`` turns the skip into a rotation. The two zero columns skip every other pair, so the job converges in one sweep only if the test uses every bit of both norms.

Survivors that no port input exposes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutant 26. ``iterate`` is used only in the recurrence registers, behind ``setup`` in the same ``if``. It differs from the original only when ``busy`` is high and ``phase`` is 0, and that is exactly when ``setup`` is high and takes priority. The mutant is equivalent, and sign-off's proof only ran out of time on the wide recurrence.
* Mutant 91. ``u_root`` is started in four places of the rotation unit's phase machine, and each is reached only after ``u_root`` has finished: after ``root_done`` in ``WAIT_ROOT``, with ``!root_busy`` in ``WAIT_HYP``, and from ``IDLE``, which is entered only once both units have delivered. A job start cannot meet a busy unit, because a start is refused until the last job has unloaded. With ``start`` never high while ``busy`` is high, ``accept`` is the same with or without ``~busy``. The assertion ``root_start_when_idle`` checks this in every run.
* Mutant 102. ``quot_seen`` keeps a done pulse that arrives while ``result_free`` is low. Both units start in the same cycle and have the same fixed latency, so their done pulses coincide. ``result_free`` is low only while the previous angle waits for the sequencer, which takes it within a few cycles of the end of the next norm pass, since it may take an angle in any norm or select cycle outside a rotation. The next angle needs that norm pass, the tree and about 60 cycles of the rotation unit, so it always finds the result registers free. Singular values are taken in the cycle after they are delivered. ``quot_seen`` therefore never rises in the original design, and the mutant changes nothing.
* Mutant 29. ``second_now`` matters only when the tree picks beta's final add later than the cycle in which beta's second-level sum is one stage from the adder output. At that cycle the pick order (first level, then final, then second level) leaves nothing ahead of beta's final add. Beta's last inputs are the last of every word pair in the norm schedule, so its first-level adds are picked before its second-level add, and no first-level add of alpha or gamma becomes ready that late. We did not prove this for every start time of the tree.

To look for an input that reaches 29 and 102, we ran the mutated design of the sign-off run with case sets outside the committed ones: every even ``m`` from 2 to 64 with ``n`` of 2, 4, 6, 8, 10, 14 and 32, sweep limits up to 3, and tolerances of 1e-12, 0.05, 0.2 and 0.5, which give no skips, mixed skips and mostly skips. The core's timing depends only on ``m``, ``n`` and which pairs are skipped, so these cover the schedules the engine can take. None of 26, 29, 91 or 102 was caught.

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

The new cases reach the points that were missing and reachable:

* ``norm_overflow`` takes a lane sum to overflow and a ``gamma`` word below the smallest normal, so ``fp_add`` returns infinity and a flushed zero. Its first column keeps an infinite norm, so ``fp_divsqrt`` returns the square root of infinity and ``narrow`` in ``svd_rotation`` returns binary64 infinity.
* ``tolerance_edge`` has zero columns that are never rotated, so ``fp_divsqrt`` returns the square root of +0.

Four points cannot be reached, and each has a coverage exclusion with its reason in the sign-off configuration:

* The ``default`` arms of the state cases in ``svd_sequencer`` and ``svd_regs``, since the state registers hold a listed code from reset on.
* The ``start_refused`` branch in ``svd_regs`` for a request that the core acknowledges as not taken. A request reaches the core only after a status word showed it idle, and only the register port starts jobs.
* The two-lanes-on-one-accumulator test in ``svd_angle``, which only feeds an assertion.

Weaknesses
----------

* Mutants 29 and 102 rest on the schedule argument above and on the size sweep, not on a proof. A change to the norm schedule, the pick order of the tree or the sequencer's angle take can make them reachable, and the sweep should then be repeated.
* The tie cases check the lane adders. The accumulator and tree adders see ties only as random data gives them, and their exact sums were chosen so that no tie arises there.
* The extra cases add about 0.3 s to ``+test=special``. The twelve runs took 14.3 s together in the bench check of this work, against 11.2 s before, on a shared machine.
* Until commit 81dd770 the testbench drove ``scan_en`` at random along with the other inputs, also through the resets of ``both_resets``. The RTL ignores the scan ports, so every RTL run passed, but the first gate-level run of the routed netlist in sign-off failed ``both_resets``: a high ``scan_en`` shifts the reset synchronizers' sampling flops, which are on the chains. The interface holds ``scan_en`` low in functional mode, and the testbench now keeps it low while ``scan_in`` still changes at random. Scan shift itself is tested by the scan shift simulation of the routed netlist, not by this testbench.
