closure-final: shallower sticky bits, load classes and square-root flag
=======================================================================

With placement repairing setup, the arithmetic stages met with 15 to 35 ps.
Two RTL changes gave the repair less to do and the synthesis estimate more
room. Latencies are unchanged, and every result is bit for bit the same.

- fp_mul sets its sticky bit from the sum and carry rows directly: the low
  51 bits of their sum are zero exactly when each bit of sum XOR carry
  equals the OR of the pair below it. fp_add orders its operands on the raw
  words and sets its sticky bit by comparing the lowest one of the smaller
  significand with the shift. svd_load classes each element (flushed, NaN)
  at the port, so the write data leave the beat register through one gate
  (closure-q1, commit 7c56905).
- fp_divsqrt copies its square-root flag six times, one copy for each group
  of the 700 multiplexers it selects. Its buffer tree had put the first gate
  of the recurrence some 300 ps after the clock in the synthesis estimate,
  which missed by 102 ps, near the 15% at which synthesis relaxes the clock
  (closure-final, commit 5469e6d).

Synthesis now reports::

    the clock of 709 ps is missed by 59 ps, by an estimate of the layout
    the latest path runs from u_core.u_angle.u_rotation.u_root.carry_high[52] to ...residual_sum[34]

============================  ===========  ===========  =============
Placed at SS                  closure-p1   closure-q1   closure-final
============================  ===========  ===========  =============
WNS (ps)                      +15.5        +18.6        +21.7
TNS (ns)                      0.0          0.0          0.0
Hold at FF, ideal clocks (ps) -11.3        -6.1         -11.3
Cell area (um2)               15,209       15,323       15,160
Cells                         109,183      111,022      107,803
SLVT share (%)                12.9         13.6         12.9
============================  ===========  ===========  =============

Worst setup slack by lane stage in closure-final (ps), all within the
target of 0 to 105 ps:

======  =======  ====  ====  ====  ====  ====  ====  ====
Lane    operand  mul1  mul2  mul3  mul4  add1  add2  add3
======  =======  ====  ====  ====  ====  ====  ====  ====
0       29.2     30.7  29.5  38.3  84.8  32.4  32.6  56.5
1       34.2     25.3  24.5  29.3  47.5  25.6  36.8  63.6
======  =======  ====  ====  ====  ====  ====  ====  ====

The worst path ends at ``u_core.u_angle.u_rotation.u_quot.y[51]`` (+21.7
ps), followed by the tree adder's and the accumulators' ``align_q`` and
lane 1's ``u_mul0.high_q`` (+24 to +25 ps). The most loaded register output
drives 24 loads. The unit benches of fp_mul and fp_add (EXP 11 and 13,
3 to 5 stages), svd_lane, fp_divsqrt, svd_angle and svd_core (all 18 cases,
with load gaps, unload stalls, a reset and two jobs) pass. Timing was only
judged at placement with ideal clocks; clock tree, routing, hold and the
equivalence check of the repaired netlist were not run here.
