Mutant survivors
================

Sign-off's mutation check (run mut1, the RTL of commit b841e20) left five
survivors. Two were caught by the ``ahb`` run after that, and three change
only internal state. Those three are now caught by internal checks in the
project's own RTL runs of the testbench, and sign-off still lists them as
survivors, because its runs cannot see internal signals. The design was not
changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Mutant (run)
     - Change
     - Specified in
     - Verdict
   * - 25 (mut1), ``dpc_sync``
     - Second stage of the acknowledge synchronizer loses its reset
     - Interface (Resets): counter reads in the first six ``clk_fab``
       cycles after ``rst_fab_n`` rises return 0, for any reset length
     - Caught by ``ahb`` in sign-off
   * - 27 (mut1), ``dpc_reset_sync``
     - First stage of the register-side copy of the data path reset
       stuck at 1
     - Interface (Resets): the port sees the data path reset through the
       second ``clk_fab`` edge after ``rst_dsp_n`` rises
     - Caught by ``ahb`` in sign-off
   * - 16 (mut3), ``dpc_rotation_table``
     - ``rom_valid`` loses its reset
     - Plan (Decision, correction and egress): both halves count as empty
       after a data path reset, and the table is written only by fills
     - Survives sign-off, caught by the internal checks (``rst_dsp``)
   * - 25 (mut3), ``dpc_gate_hold``
     - ``count[0]`` of the decision gate hold stuck at 1
     - Plan (Power and clock gating): the decision gate is held open for
       9 cycles after the last work
     - Survives sign-off, caught by the internal checks (10 runs)
   * - 103 (mut3), ``dpc_gate_hold``
     - Bit 2 of ``count - 1`` inverted in the decision gate hold
     - Plan (Power and clock gating)
     - Survives sign-off, caught by the internal checks (10 runs)

Run mut3 and the release run signoff-4 number the three survivors alike,
and mut2 numbered them 15, 24 and 102. Mutants 25 and 103 keep the decision
gate open longer, always or for 13 cycles after the last work instead of 9. Mutant 16
lets the table write one entry at the second clock edge of a data path
reset, when the reset stopped a fill with a phase in flight. That entry
belongs to no fill, and the next fill of its half overwrites it before the
half is read.

Why sign-off keeps them
-----------------------

Sign-off simulates each mutant as a flattened netlist, in which only the
ports keep their names, and its design check fails a bench that reaches
inside the design (item ``bench/inside``, seen with a hierarchical reference
and with a ``bind``). No port differs for any of the three mutants (see
``make survivor-cosim`` below), so no bench that sign-off accepts can catch them. The
internal checks are therefore compiled only where ``INTERNAL_CHECKS`` is
defined, which no sign-off run and no netlist run does.

Internal checks
---------------

With ``INTERNAL_CHECKS`` defined, the testbench reads the RTL's own signals
between ``clk_dsp`` edges and checks the following rules of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signals
     - Rule
   * - Gate enables of ``u_pair_gate``, ``u_lane_gate`` and
       ``u_decision_gate``, with each unit's work and ``clear``
     - The gate is open in every cycle with work or with the data path
       reset or the end of a drain. It stays open for exactly 12, 7 and
       9 cycles after the last cycle with work, and is closed after that.
   * - ``half_ready`` and ``half_used`` of ``u_decision_queue``
     - Both halves are empty in the cycle after a data path reset or a
       drain.
   * - ``rom_valid``, ``write_slot`` and ``half`` of ``u_rotation_table``,
       and ``rotation_start``
     - The table is written only by a fill that a rotation start began, one
       entry per slot in slot order into the half that the start named. A
       fill that the reset stops may still write at the reset's first edge.
   * - ``half_ready`` and ``issue_valid``, ``issue_half``
     - A half is ready, and the correction issues a beat from it, only when
       all twelve entries have been written since the half was emptied.

The ``rst_dsp`` run now resets the data path 74 cycles later than before,
inside a rotation fill with a phase in flight, and with the internal checks
it fails if no reset falls there. Without that timing, mutant 16 was not
caught by any run.

Runs
----

Each make target is in ``tb/formal/survivors.mk`` and runs outside CI. The
two-state runs are built as sign-off builds them, and the co-simulation
starts every flop and memory at all ones.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Result
   * - bench3 (sign-off, design, bench and coverage)
     - Pass: 11 bench runs, 99.55% of lines and 99.57% of branches, figures
       unchanged (96 cycles per cell, power window 9516.9 to 18109 ns)
   * - bench4 (sign-off, design and bench)
     - Pass, on the final testbench, with the same figures
   * - mut3 (sign-off, mutants)
     - 28 of 30 caught (2 proved equivalent), 19 of 20 in control logic
       (1 proved equivalent), survivors 16, 25 and 103
   * - ``make bench-four-state``
     - 11 runs pass, without the internal checks
   * - ``make internal-checks``
     - 11 two-state runs pass on the RTL
   * - ``make internal-checks-four-state``
     - 11 four-state runs pass on the RTL
   * - ``make internal-checks-bad``
     - Mutant 16 fails ``rst_dsp`` ("rotation table entry 0 of half 1
       written outside a fill"). Mutants 25 and 103 fail every run but
       ``ahb`` ("decision gate enable 1 10 cycles after the last work,
       expected closed after 9").
   * - ``make survivor-cosim``
     - No port difference in any cycle of the 11 runs for each of the three
       mutants. The planted decision gate hold of 5 gives 255,719 differing
       cycles in 10 of the 11 runs (all but ``ahb``).
   * - ``make survivor-proofs``
     - All six property tasks end as expected (below)

The same three failures were first seen in two-state runs of the mutated
RTL, built by hand, before the make target ran them in four states.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - mut2
     - signoff-4
     - mut3
   * - Sign-off mutants, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - Sign-off mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - Survivors caught by the internal checks
     - none
     - none
     - 3 of 3

Property checks
---------------

The property checks (SBY with ``abc pdr``) run the units on the free clock
with all other inputs free, after one data path reset. The first property
below is what allows the free clock for the gated units. The run control is
assumed to flush only with the data path stopped and no fill running, and
the correction to release only a ready half.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Property
     - Design
     - Result
   * - Whenever the decision gate is closed, its twenty valid and control
       flops are 0
     - RTL, hold 9
     - Proved
   * - The same
     - Hold 5 (planted)
     - Fails at step 8, as expected
   * - A ready half has all twelve entries written since it was emptied
     - RTL and mutant 16
     - Proved for both
   * - The table is written only inside a fill, into the fill's half
     - RTL
     - Proved
   * - The same
     - Mutant 16
     - Fails at step 1, as expected

The first property shows that mutants 25 and 103 only add clock edges that
load nothing. The last two show that mutant 16 writes outside a fill, while
a ready half still holds only entries from its own fill.

Left open
---------

That the correction issues only from a ready half is not proved. It was not
run again here, and the earlier attempt stopped undecided (``abc pdr`` at its
900 s limit, k-induction undecided to depth 40). The internal checks test it
in simulation only. That every data flop behind the decision gate loads only
with a valid bit is read from the RTL and not checked.

The plan gives each hold time, but it does not say what hold follows a data
path reset, so the internal checks do not judge the hold until the first
work after a reset. The plan now also states that a data path reset stops a
fill at once, with no entry written after the reset's first edge until the
next rotation start (Plan, Decision, correction and egress), which is the
rule that catches mutant 16.
