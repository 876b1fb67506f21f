Decision ties and the routed timing gate
========================================

Release 4.1 mends two faults of release 4.0 in one new layout: the decision
gave a tie of the largest metric to the fold nearest zero, where the
requirements (Decision and correction) ask for the lower fold, and the
layout's timing summaries, which the routed gate of continuous integration
reads, left out the paths that ``set_max_delay`` bounds. This record gives
each fault, the test that showed it, the mend and the run of the new layout.

Ties to the lower fold
----------------------

The compare tree keeps its left input on a tie at every node. In releases
1.1 to 4.0 its leaves held the folds in the order 0, -1, +1, -2, ..., +5,
-6, so of equal metrics the fold nearest zero won, and a cell whose twelve
metrics are equal reported fold 0. The reference model, the vector
generator, the unit bench and the testbench ranked ties the same way, so no
run could see it. The requirement takes the numerically lowest of the tied
folds, and such a cell must report -6.

The mend puts the folds -6 to +5 on the leaves in order (``dpc_decide``),
and the model (``TIE_ORDER``), the vector generator, the unit bench's golden
and the testbench (``tie_rank``, as the locked testbench has it) rank ties
lowest first. The generator's expectations for the constructed ties cells
changed with the rule, and so did the four cells in which one fold leads
another by exactly one: each leader is now the higher fold of its pair (+1
over -1, 0 over -5, +5 over -6, +4 over +3), so that a tie would have gone
the other way. ``python3 model/gen_cases.py`` then rewrote
``tests/cases/folds/expected.hex`` and the ``ties`` vectors (input, metrics
and expected outputs); every other case came out unchanged, the locked
``workload`` vectors included.

The test that fails before the mend is the ``ties`` run with the new
vectors. On the release 4.0 RTL (commit 485bcd2, with the new model,
vectors and locked testbench) it failed at the first tie::

  [5228.166 ns] ties: MISMATCH output slab 1 (case slab 0) cell 0 beat 95:
                tuser fold expected -6 got 0, metric expected 0 got 0
  BENCH FAIL

With the mended RTL (commit 671cb39) the same run passes (``BENCH PASS``,
every cell of both slabs checked, then again after a data path reset and
after a drain with tied cells in flight), and so does the ``folds`` run.
``tests/test_model.py`` passes 11 of 11, after failing its vector check on
the old vectors; the unit benches pass with their planted failures failing;
and ``signoff run --only lock,design,bench,coverage,mutants`` passes: lock,
design, all 16 bench items, line and branch coverage 99.6% and 99.6%,
mutants 90.0% of all and 95.0% of control (the same three port-invisible
survivors and one control survivor as in release 4.0).

A second case of the rule: with slot times that are multiples of 16,384,
folds four apart share every rotation and tie exactly. Cell 4 of the
``ties`` vectors is such a tie of -3, +1 and +5 on the pairs with a
quarter-loop difference, and it now expects -3.

Why a new layout rather than an ECO. The order lives in the wiring from the
lanes to the holding register and in the fold constants of the leaves, so a
metal-only change would rewire the data inputs of the holding register's
384 flops and re-tie the constants behind them. The flow rebuilds a layout
from the committed files in about 20 minutes, so the change went in as a
new run of release 4.0's flow. No ECO script or patch was written for it.
Release 1.1's ECO, the last metal change of the decision, stays in
``eco/release-1.1`` as it was.

Every path group in the timing summaries
----------------------------------------

``report_timing_summary`` (flow settings) looped over the clocks and the
group "asynchronous", and the placed stage over the clocks alone. The timer
files every path that ``set_max_delay -ignore_clock_latency`` bounds under
the group "path delay": both directions between ``clk_dsp`` and ``clk_fab``
and the paths from ``rst_dsp_n``. A bound that failed would not reach the
summary, so the routed gate (``make route-check``) would pass it and the run
tables would leave it out; only a whole sign-off run would show it.

Each summary now gives, for every scene and for setup and hold, a line over
all paths (group ``all``, an end that several groups time counted once at
its worst) and then one line for each path group that the timer has
(``sta::path_group_names``). The placed stage does the same for setup. The
routed gate fails unless every scene has its ``all`` line for both checks,
and fails on any negative slack that ``signoff/pending`` does not list. The
hold census takes each scene's worst slack by slack, where it had taken the
first group's.

``make route-check-bad`` now plants real failing bounds: it re-times the
routed layout with its extracted parasitics (``scripts/route_bad_timing.tcl``)
with the ``clk_fab`` to ``clk_dsp`` crossing bounded to 5 ps in the func
mode and the ``rst_dsp_n`` paths bounded to 5 ps in the shift mode, writes
the summary as the final stage does, and requires the gate to fail on each.
On run tie-1's layout the gate failed with setup -604.4 ps at func_slow in
"path delay" and -211.3 ps at shift_slow in "asynchronous" (the reset paths
end at the synchronizer's asynchronous reset, a recovery check), 41 s for
the re-time. It also fails on a summary from which one scene's ``all`` hold
line was cut. Before this change the target appended a text line with a
negative clock slack to a copy of the summary.

Run tie-1
---------

Run tie-1 is the whole flow, synthesis to the final stage, on commit
1ccf453 with 8 threads (21:32 to 21:53 UTC, 20 min 26 s). Stage figures
are the flow's own at 625 ps and the slow corner, over all path groups.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - tie-1
     - fp-2 (release 4.0)
   * - Synthesis
     - 84,464 cells, 455 clock gates
     - 84,154 cells, 455 clock gates
   * - Placement
     - +10.6 ps
     - +16.2 ps (fp-1's placement)
   * - After the tree
     - -3.9 ps, 6 ends
     - -10.6 ps, 53 ends
   * - Global route
     - +2.0 ps; 274 tracks over the adjusted capacity, tightest 105%
     - -11.0 ps; 1,066 tracks, 108%
   * - Detailed route
     - +9.5 ps, hold -1.8 ps (1 end)
     - +5.3 ps
   * - ECO
     - +10.3 ps, hold +4.3 ps (FF)
     - under the 10 ps aim after two rounds
   * - Final (threshold recovery)
     - +10.0 ps, hold +4.3 ps (FF), +7.5 ps (SS)
     - +5.5 ps, hold +4.2 ps (FF)
   * - "path delay", final, SS
     - +15.6 ps (+94.9 ps before threshold recovery)
     - not reported by the flow

The bounded crossings kept +94.9 ps through routing and the ECO; the
threshold recovery, which gives back slack above 20 to 60 ps, took them to
+15.6 ps, above the layout's worst. The routed netlist proves equal to the
RTL (``make equiv-routed``, 46 s). The router's checker finds no marker and
no antenna fault.

``make area-record`` on tie-1: standard cells without taps and fill
18,078.0 um2 (release 4.0: 17,682.4 um2), 99,123 cells, 1,497 hold buffers
(1,115), 455 clock gates, 1,974 tree buffers and inverters (1,927),
10,333 repair buffers and 4,890 remapped gates. Synthesis gives 310 more
cells than release 4.0's; the rest of the growth is repair and hold
buffers, in a flow that did not change. The area is 17.1 um2 (0.09%) above
release 3.0's 18,060.9 um2, release 4.0's target for the placed cells, so
that target is not met in release 4.1. The die is unchanged.

Sign-off of release 4.1
-----------------------

All runs below used run tie-1's layout in one build folder; the flow files
are those of commit 1ccf453 throughout, and later commits up to 7df22d4
change the continuous integration target, documents and records only.

``make signoff SIGNOFF_FLAGS=--record`` on commit 09c22e1 (22:01 to 00:16
UTC) ran both sign-off runs with ``--record``, which wrote
``runs/signoff.csv``, then every own check, the hand-off, its planted faults
and the port slack section. The hand-off and the port slack section were
built while commit 7df22d4 was checked out with ``README.rst`` being
edited, so both name ``7df22d4+dirty``; no file that they read was
uncommitted.

- signoff-21 (709 ps, ``signoff/spey_dpc.toml``): SIGNOFF PASS, 28 checks
  passed, record not compared (written). Setup +78.3 ps (SS, ``ahb_haddr[3]``
  to ``u_regs.ahb_hrdata[6]``), hold +4.3 ps (FF), +7.5 ps (SS), port
  registers 12.1 ps, IR VDD 0.92% and VSS 0.50%, power 175.7 mW (goal
  177.7), standard cells 56.34 mW (goal 58.3), cell area 18,078.0 um2,
  99,123 placed cells, 84,464 synthesized.
- signoff-22 (625 ps, ``signoff/spey_dpc_1600.toml``): SIGNOFF PASS, 28
  checks passed. Setup +10.0 ps (SS, ``slab_slice[1].u_slice.first_index_local[0]``
  to ``first_candidate``), the same hold and skew, IR VDD 1.04% and VSS
  0.56%, power 199.1 mW (goal 201.6), standard cells 63.82 mW (goal 66.1).
- Own checks (``make -k checks``): SLVT 8.2% of 99,123 cells; 97.9% of
  25,355 flops gated; port registers within 12.1 ps (SS) and 9.3 ps (FF);
  standard cells 56.31 mW at 709 ps and 63.80 mW at 625 ps, idle 5.4% and
  5.3%, partial load 29.5% and 29.4%; four-state reset check on the RTL and
  on the netlist; scan shift through 16 chains; power breakdown matching
  the timer (56.31 mW).
- Hand-off: check_views PASS; ``make handoff-bad`` failed on every planted
  fault; ``make port-slack-table-bad`` failed on both; ``make
  port-slack-table`` wrote ``doc/port_slack.rst``.

Then ``signoff run --release`` with the recorded figures:

- signoff-23 (709 ps), started on commit 8bcf9d4::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spey_dpc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

- signoff-24 (625 ps), on commit 7df22d4::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spey_dpc_1600: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Release 4.1 is tagged v4.1 on commit 7df22d4.

``.ci/run`` on a clean checkout of commit 6707aed, alone on the machine,
with ``env -i`` and an empty ``HOME`` (00:44 to 01:11 UTC): exit 0 after
1,580 s. It rebuilt run tie-1's layout byte for byte (final.def
e1bac68f...). Target times: synthesis 70 s, placement 41 s, the layout to
the final stage 1,290 s, the early sign-off of the placed design 178 s
beside it, the sign-off bench with coverage and mutants 275 s and the unit
benches 257 s in the simulation chain, route-check 4 s, then
route-check-bad 103 s and the routed netlist's proof 156 s side by side.

Not run for release 4.1: a release run of ``make signoff`` on a clean
checkout (one was started on commit 09c22e1 and stopped in its clock tree
stage, because its sign-off would have compared release 4.0's recorded
figures), ``scripts/compare_slacks.py`` on the new layout, and the
four-state ``ties`` run (the ``ties`` run is in the sign-off bench,
two-state). All three were run after the release (below).

``make checks-bad`` on run tie-1's layout first stopped at the reset
check's planted fault: it named the flop ``u_egress.m_axis_tvalid``, which
release 3.0 moved into ``u_egress.u_port``, and the netlist cutter refused
the name, so that fault had not been planted since release 3.0 (the target
failed; it never passed). With the flop's present name every check failed
on its bad input (SLVT, gating, port skew, power, the four-state reset
check with ``m_axis_tvalid`` unknown after reset, scan shift, IR sources,
power breakdown), 01:26 to 01:34 UTC.

After the release: CI, the port timing comparison, the four-state ties run
--------------------------------------------------------------------------

The landing's CI run on commit acfb1f2 failed after 1,470 s, in its last
step, where the routed gate's planted faults (``route-check-bad``) and the
routed netlist's proof (``equiv-routed``) run side by side::

    [route-check-bad] mv: cannot stat 'build/synth/activity/inputs.sha256.new': No such file or directory
    [route-check-bad] make[2]: *** [tools/synth.mk:49: build/synth/activity/inputs.sha256] Error 1
    [route-check-bad] make[2]: *** Deleting file 'build/synth/activity/inputs.sha256'
    [equiv-routed] synthesis: workload activity of the RTL
    [equiv-routed] tb/models/asap7_icg.sv:0: error: cannot read this file

Both targets depend on the final database, so both makes walk the chain
down to the stamps that hold the sums of each stage's inputs, and every
stamp rule wrote its sums to one shared temporary name (``STAMP.new``).
One make removed or renamed the other's file: ``mv`` failed, make deleted
the stamp, and the other make found its stamp rewritten and started the
workload trace and synthesis again; CI then ended with that job still
running (the last error is from its checkout being removed under it). The
lone ``.ci/run`` on commit 6707aed had met the same race without failing:
in its checkout the synthesis stamp and netlist were rewritten at 01:08:51
to 01:09:47 UTC, during those two targets, which is why they took 103 s and
156 s there. The layout was not rerun, since the new netlist was equal.

The mend (commits 61a9125 and f7336e4): every stamp, of synthesis, of the
workload activity and of each layout stage, is summed into a file of the
make's own (``STAMP.new.PID``) and replaces the stamp only by renaming; and
CI waits for both side jobs before it fails. On the built tree of run tie-1,
two makes of the three stamps of that chain (activity, synthesis, final
stage) at once, 40 times: no failure, nothing rebuilt. The same pairs with
the old rules: three failed calls in the first pairs, stamps of the route,
ECO and final stages marked changed, and then a pair that started the
workload trace and two syntheses into one folder, which was stopped.

``.ci/run`` on a clean checkout of commit f7336e4, with ``env -i`` and an
empty ``HOME`` (02:31 to 02:55 UTC): exit 0 after 1,385 s (23.1 minutes).
It rebuilt run tie-1's layout byte for byte (final.def e1bac68f...).
Target times: synthesis 67 s, placement 38 s, the layout to the final stage
1,217 s, the synthesized netlist's proof 46 s and the early sign-off 200 s
beside it, the unit benches 259 s, the four-state bench 9 s and the
sign-off bench with coverage and mutants 288 s in the simulation chain,
route-check 4 s, then route-check-bad 37 s and the routed netlist's proof
42 s side by side. The only other work on the machine was the timing census
below (66 s at two threads).

The port timing comparison, repeated on release 4.1's layout: the setup
census (``scripts/timing_census.tcl``, bar 1,000 ps, on run tie-1's
final.odb with its slow SPEF and the 625 ps constraints) against
sign-off's timing facts of signoff-22 (func, SS), by
``scripts/compare_slacks.py``: 50,437 endpoints in 26 kinds, 24 within
2 ps (every internal kind within 1.2 ps; port to register 12.5 ps in the
flow against 11.2 ps). Two kinds differ, both on the flow's pessimistic
side and as on release 4.0: register to port, 36.4 ps against 81.9 ps
(-45.5 ps, at ``m_axis_tvalid``), for the reason given in the area
recovery record (Flow against sign-off), and ``u_lane_hold``, 198.7 ps
against 205.1 ps (-6.4 ps). The check therefore fails on those two kinds,
and the port difference stays open.

The four-state ``ties`` run: the four-state bench (``make
bench-four-state``) had no ``ties`` case. It has now (commit 3304944). On
the RTL, with the bench's internal checks: BENCH PASS. With release 4.0's
``dpc_decide`` in its place the same run fails at cell 0 (``tuser fold
expected -6 got 0``).

The release run on a clean checkout: ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit 3304944 with no ``build/``, 8 threads, 03:03 to
05:12 UTC (7,759 s), exit 0. It rebuilt run tie-1's layout byte for byte
(final.def e1bac68f..., final.odb 459ece70e2b7). Both sign-off runs gave
SIGNOFF PASS with the release bars against the recorded figures, record
21 of 21 each:

- signoff-25 (709 ps): 28 passed; setup +78.3 ps, hold +4.3 ps (FF) and
  +7.5 ps (SS), power 175.69 mW, standard cells 56.34 mW, IR drop 0.92%.
- signoff-26 (625 ps): 28 passed; setup +10.0 ps, the same hold, power
  199.05 mW, standard cells 63.82 mW, IR drop 1.04%.

In that clone the lock check was not applicable (it found no lock to
compare), so each run counts 28 checks where signoff-23 and 24 counted 29.
``signoff run --only lock`` of both configurations in the project's own
checkout, whose locked files equal commit 3304944's: PASS (3 of 3 and 2 of
2 items).

Every own check passed in the same run: SLVT 8.2% of 99,123 cells, 97.9% of
25,355 flops gated, port registers within 12.1 ps of the mean at the slow
corner and 9.3 ps at the fast, standard cells 56.31 mW at 709 ps (idle
5.4%, partial load 29.5%) and 63.80 mW at 625 ps (5.3%, 29.4%), block
estimates 128.3 and 145.5 mW, the four-state reset
check on the RTL and the netlist, the scan shift through 16 chains, the
power breakdown. ``make handoff`` passed its views check, ``make
handoff-bad`` failed on each of its 10 planted faults, and
``make port-slack-table-bad`` on both; ``make port-slack-table`` wrote
``doc/port_slack.rst``, which now names commit 3304944 (the table itself is
unchanged from the one of 7df22d4+dirty: same layout, same rows).

``.ci/run`` on a clean checkout of commit cf0407a (documents only after
3304944), with ``env -i`` and an empty ``HOME``, 05:03 to 05:26 UTC, the
first nine minutes beside the end of the release run (its hand-off): exit
0 after 1,359 s. It rebuilt the same layout (final.def e1bac68f...), and
its four-state bench ran the ``ties`` case (pass). Target times: the layout
to the final stage 1,185 s, route-check-bad 46 s, the routed netlist's
proof 53 s.

``.ci/run`` on a clean checkout of commit 7df22d4 (tag v4.1), with the
old stamp rules, ``env -i`` and an empty ``HOME``, 05:30 to 05:52 UTC,
alone: exit 0 after 1,291 s, the same layout (final.def e1bac68f...). The
race showed there too: both routed checks printed "synthesis: inputs
changed" and synthesis ran again (05:50:42 to 05:51:22 UTC), and the run
passed because the netlist came out equal and neither make's stamp rename
failed. CI on that commit can therefore fail in the same way as the
landing's run did; from commit f7336e4 on it cannot.
