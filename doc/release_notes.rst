Release notes
=============

Release 4.1
-----------

Release 4.1 mends the decision's tie rule and the layout's timing
summaries, in a new layout on release 4.0's outline, pins, spare group
count and clocks. Results differ from release 4.0 only in cells whose
largest metric several folds share.

What changed
~~~~~~~~~~~~

- Decision: of folds that share the largest metric the lowest is
  reported, as the requirements ask (Interface, Egress stream). Releases
  1.1 to 4.0 reported the fold nearest zero, so a cell whose twelve metrics
  are equal reported 0 where it now reports -6. The model, the vector
  generator, the ``folds`` and ``ties`` vectors, the unit bench and the
  testbench follow the rule; the ``ties`` run fails on the release 4.0 RTL.
- Every timing summary of the layout gives, for each scene, the worst
  setup and hold slack over all paths and by every path group, the bounded
  clock crossings and ``rst_dsp_n`` paths included, and the routed gate of
  ``make ci`` fails on any of them. ``make route-check-bad`` re-times the
  routed layout with a crossing and the reset paths bounded to 5 ps and
  must fail on each.
- The Interface specification corrects four statements and gives eight
  rules that it left out (ingress slice, latency bound, STATUS and
  DSP_RESET, enable and drain bounds, framing, PAIR refusals, writes cut by
  ``rst_fab_n``, counter reads after it). The block's behaviour there is
  unchanged.
- Release 1.1's ECO files are kept in ``eco/release-1.1``, outside the
  build.

Figures of release 4.1
~~~~~~~~~~~~~~~~~~~~~~

From sign-off runs signoff-21 (709 ps) and signoff-22 (625 ps) and the own
checks on the layout of run tie-1 (final.def e1bac68f...), runs, Decision
ties and the routed timing gate.

- Setup +78.3 ps at 709 ps and +10.0 ps at 625 ps (slow corner, both
  modes), hold +4.3 ps (FF) and +7.5 ps (SS), port registers 12.1 ps from
  the mean (sign-off) and 12.1 ps (SS), 9.3 ps (FF) (own check).
- Die 71,876 um2 (goal 72,000), placed standard-cell area 18,078.0 um2,
  17.1 um2 above release 4.0's target of 18,060.9 um2 (not met), 99,123
  placed cells, 1,497 hold buffers.
- Standard cells at full load 56.31 mW at 709 ps and 63.80 mW at 625 ps
  (goals 59.0 and 66.9 mW), block estimates 128.3 and 145.5 mW, idle 5.4%
  and 5.3%, partial load 29.5% and 29.4%. Sign-off reads 175.7 and
  199.1 mW.
- SLVT 8.2% of cells, 97.9% of flops behind a clock gate, IR drop 0.92% at
  709 ps and 1.04% at 625 ps (worst rail), 0 router markers.

Open
~~~~

- Placed standard-cell area 17.1 um2 above release 4.0's target.
- The flow's timing of register-to-port paths is pessimistic against
  sign-off's on this layout as on release 4.0: 36.4 ps in the flow against
  81.9 ps in sign-off at 625 ps (signoff-22); 24 of 26 kinds of path agree
  within 2 ps.
- No register tells release 4.1 from release 4.0 (E2). Open items of
  earlier releases stand (E4, the locked cell limit at twice the
  specification's, three port-invisible mutant survivors and one
  undecided property, the views check's 10 ps allowance).

Release 4.0
-----------

Release 4.0 gives the processor's cost-reduced derivative a smaller
outline, 339.120 x 211.950 um (71,876 um2) against release 3.0's
81,251 um2, with the same function, ports, pin order, edges and layers,
both clocks (709 ps and the 1.6 GHz grade's 625 ps) and forty spare
groups. Results are bit-exact and the throughput in cycles is unchanged.

What changed
~~~~~~~~~~~~

- Floorplan: channels of 28 um (30 um before), a band 38.1 um tall (51.6)
  and an east region 51.1 um wide (66.2), sized from release 3.0's region
  densities (plan, Core size). Only pin positions move (Integration notes,
  Release 4.0, with the table of moves).
- The tree builder copies no clock gate: on the new outline the copies
  bought 4.5 ps at 625 ps for 570 um2 and 5.4 mW. The routed netlist is
  therefore proved equal to the RTL again, and continuous integration runs
  that proof.
- The routed stages time the wires that sign-off extracts, with sign-off's
  extractor and settings, so flow and sign-off read the same setup slack on
  internal paths.
- The port skew step aims at 20 ps. The hand-off carries the three power
  reports at each clock, and ``make signoff`` builds the hand-off, its
  planted faults and the port slack section in the release checkout.
- A comment in the reset synchronizer is corrected (G9). No other RTL
  changed.

Figures of release 4.0
~~~~~~~~~~~~~~~~~~~~~~

From sign-off runs signoff-17 (709 ps) and signoff-18 (625 ps) and the own
checks on the layout of run fp-2 (final.def 3dc413b6...), which the release
run rebuilt (runs, Area recovery).

- Setup +60.1 ps at 709 ps and +5.5 ps at 625 ps (slow corner, both
  modes), hold +4.2 ps (FF) and +16.5 ps (SS), port registers 18.3 ps from
  the mean (sign-off) and 18.3 ps (SS), 12.6 ps (FF) (own check).
- Die 71,876 um2 (goal 72,000), placed standard-cell area 17,682.4 um2
  (release 3.0: 18,060.9), 95,384 placed cells, 1,115 hold buffers.
- Standard cells at full load 54.84 mW at 709 ps and 62.14 mW at 625 ps
  (goals 59.0 and 66.9 mW), block estimates 126.8 and 143.9 mW, idle 5.1%
  and 5.0%, partial load 29.4% and 29.3%. Sign-off reads 174.2 and
  197.4 mW.
- SLVT 7.7% of cells, 97.9% of flops behind a clock gate, IR drop 0.89% at
  709 ps and 1.00% at 625 ps (worst rail), 0 router markers.

Open
~~~~

- The flow times port paths more pessimistically than sign-off, by 41 to
  54 ps on outputs, which adds hold buffers at the ports.
- Setup at 625 ps is +5.5 ps, under the flow's 10 ps aim.
- Open items of earlier releases stand (E2 and E4, the locked cell limit at
  twice the specification's, three port-invisible mutant survivors and one
  undecided property, the views check's 10 ps allowance).

Release 3.0
-----------

Release 3.0 is a speed grade: the block is closed with ``clk_dsp`` at
625 ps (1.6 GHz), and the same layout serves the 1.41 GHz product at the
specification's 709 ps. Results are bit-exact and the throughput in cycles
is unchanged. The pins, pin order, pin layers, outline and the forty spare
groups are release 2.0's. Release 2.0 stays the lower-power choice for a
product that needs only 1.41 GHz: release 3.0's cells are sized for the
faster clock.

What changed
~~~~~~~~~~~~

- The east port register takes its next value by ``m_axis_tready`` from two
  values formed from registers, with a skid entry behind it. The beats at
  the port are release 2.0's in every cycle. CELLS_OUT now counts a cell in
  the ``clk_dsp`` cycle after the handshake of its last beat (Interface,
  Registers).
- The clock gates open on their own copies of the data path reset and the
  flush, and stay open one cycle longer after a reset. The correction
  sequencer keeps its issue terms in registers, and a slab slice's gate
  opens while its selected correction row is valid (plan, Power and clock
  gating; design review G1 to G10).
- Constraints: ``constraints/spey_dpc_1600_func.sdc`` and
  ``spey_dpc_1600_shift.sdc`` set the grade's period and read the
  specification's files. ``make signoff`` signs off the layout with
  ``signoff/spey_dpc.toml`` (709 ps) and ``signoff/spey_dpc_1600.toml``
  (625 ps), one after the other.
- The layout is built for 625 ps. Clock gates are copied near their flops,
  the SRAM clocks hang 25 ps ahead of the flops at the fast corner (45 ps
  before), repairs close every end within reach, the scan chains follow the
  clock tree, and every stage reads the constraints again once its wires
  are known, which removed the 10 ps by which the flow's setup figure
  exceeded sign-off's in release 2.0.
- The hand-off carries the Liberty, SDC and port slack of both clocks, and
  the integration notes' port slack tables are generated from the hand-off
  (``make port-slack-table``).

Figures of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

From sign-off runs signoff-12 (709 ps) and signoff-13 and 14 (625 ps) on
commit 4f4fe2f and the own checks on the same layout (final.def
ddee9998...); the release run is recorded in runs, Speed grade at 1.6 GHz.

- Setup +61.8 ps at 709 ps and +0.1 ps at 625 ps (slow corner, both modes),
  hold +4.3 ps (FF) and +10.5 ps (SS), port registers 27.1 ps from the mean
  (sign-off) and 25.3 ps (SS), 11.5 ps (FF) (own check).
- Standard cells at full load 58.73 mW at 709 ps and 66.51 mW at 625 ps
  (goals 59.0 and 66.9 mW), block estimates 130.7 and 148.2 mW, idle 5.7%
  and 5.6%, partial load 29.9% and 29.7%. Sign-off reads 177.4 and
  201.0 mW (goals 177.7 and 201.6 mW).
- SLVT 9.1% of cells, 97.9% of flops behind a clock gate, IR drop 0.94% at
  709 ps and 1.07% at 625 ps (worst rail).
- 84,154 synthesized and 96,286 placed cells, 723 hold buffers (2,289 in
  release 2.0), 0 router markers.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

- ``make equiv-routed`` ends without an answer on the routed netlist since
  clock gates are copied, and is left out of continuous integration.
  Sign-off's equiv and rtl checks pass.
- Setup at 625 ps is +0.1 ps at sign-off against the flow's +10.0 ps: the
  flow extracts for timing and reads less wire capacitance than sign-off.
- The hand-off's power reports are at 709 ps. The 625 ps figures are in
  the integration notes.
- The reset synchronizer's comment is stale (design review G9).

Release 2.0
-----------

Release 2.0 is a new base layout on all layers that spends less power, with
release 1.1's function in the RTL and the boundary of release 1.1. At full
load its standard cells take 53.62 mW by the project's power check, against
63.09 mW in release 1.1 (15.0% less), and the block estimate is
125.6 mW with the twelve SRAMs at 6 mW each. Nothing changes at the ports:
the decision keeps release 1.1's tie rule, and pins, pin order, pin layers
and outline are those of release 1.1.

What changed
~~~~~~~~~~~~

- The mainline RTL, model, vectors and testbench carry release 1.1's tie
  rule, which release 1.1 had as a patch beside the frozen 1.0.1 RTL. The
  patch, the ECO's sign-off configuration and its scripts are not in the
  mainline. Release 1.1 is rebuilt from commit 50c4394 (README, Status).
- Synthesis prices power by the ports of the workload run (plan, Power and
  clock gating). It puts many more registers behind each clock gate, 447
  gates against 1,607, and leaves the west port slice ungated.
- The layout places every pin from the committed pin table, places at a
  density of 0.70, orders the scan chains in windows of 10 ps, sizes flops
  up to SDFHx2 only, and after the routing ECO moves cells with spare setup
  slack to slower thresholds of the same footprint (plan, Power and clock
  gating).
- Every switching port has a kept BUFx4 port buffer and a kept port net,
  and the routing ECO sizes up the clock buffers ahead of port registers
  that come more than 22 ps after their clock's mean arrival.
- Forty spare groups of ten gates each, for later metal-only changes (plan,
  Spare cells; integration notes, Release 2.0).
- For the top: the abstract and the pin table are release 1.1's. Every
  cell, wire and clock buffer is new, so the timing views, SPEF and clock
  insertion differ (integration notes, Release 2.0), and the power budget
  falls from 135.1 to 125.6 mW.
- ``make power-breakdown`` splits the full-load power by class and by unit.
- Sign-off has two goals of the project's own for power (``signoff/spey_dpc.toml``).

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 30b8fe9, which the tag v2.0 names, with an empty
``build/``. It rebuilt the layout of run signoff-10 (commit a0994cd) byte
for byte (final.def 743716ae..., final.gds cad9a52e...), gave SIGNOFF PASS
with the release bars and both power goals met (signoff-11, 29 checks, the
same figures as signoff-10), and every own check passed (runs, Power
recovery for release 2.0). The figures below and in the README's table are
that layout's:

- Standard cells at full load 53.62 mW (63.09 mW in release 1.1), block
  estimate 125.6 mW, idle 5.0% and partial load 29.2% of full load.
  Sign-off's power check reads 172.3 mW (goal at most 175.5 mW).
- Setup +4.4 ps, hold +6.2 ps (FF), +16.1 ps (SS), port-register skew 19.3 ps (sign-off) and
  20.0 ps (SS), 15.2 ps (FF) (own check).
- SLVT 4.2% of cells, 97.9% of flops behind a clock gate, IR drop VDD 0.80%, VSS 0.98%.
- 95,867 placed cells, of them 440 in the spare groups.
- ``make handoff`` wrote its 24 files and passed its views check, and
  ``make handoff-bad`` failed that check on each planted fault (both run on
  the signoff-10 layout, which the release run rebuilt byte for byte).
  ``make view-diff`` against release 1.1's hand-off found no difference in
  the abstract and the pin table (integration notes, Release 2.0).

Still open
~~~~~~~~~~

- No register tells which tie rule or release a block holds, so the top
  must know which release it integrates. Adding one needs a bench change,
  and the bench was fixed for this release.
- The ``ties`` run cannot show whether the decision's own valid registers
  reset, since the reset empties its pipeline by itself.
- The items still open in release 1.0.1, below, stand for 2.0 too.

Release 1.1
-----------

Release 1.1 changes the decision rule. Where several folds share the largest
metric, the block now reports the fold nearest zero, and of two at the same
distance the negative one: 0, -1, +1, -2, +2, -3, +3, -4, +4, -5, +5, -6.
Release 1.0.1 reports the lowest fold, so a cell without signal (twelve
equal metrics) reads as fold -6, the largest negative velocity, where it now
reads as fold 0. Everything else at the ports, ``m_axis_tuser``'s layout
included, stays as specified.

The change is an ECO on the released routed database. The RTL, model and
bench changes are the patch ``eco/decision_ties.patch``, which ``make
eco-src`` applies to a copy of the project, and the frozen design's RTL and
scripts are those of release 1.0.1, so ``make`` still rebuilds its layout.
``make eco-layout`` moves 405 register data pins of the released layout to
nets that already carry their new functions and reroutes the 414 nets that
they touch, with every other wire held. No cell is added, moved, resized or
removed: the ECO is in the metal and via layers alone (runs, Release 1.1
ECO). ``make eco-handoff`` builds the hand-off from the ECO database into
``build/eco/handoff``, and its manifest names the ECO and the commit.

What changed
~~~~~~~~~~~~

- The decision rule on a tie (plan, Arithmetic and Fold decision;
  interface, Egress stream).
- The bench has a twelfth run, ``ties``: an all-zero cell, twelve-way
  ties, -k against +k for each k, ties of folds that are not neighbours,
  ties that include -6, every pair of folds, cells where a less preferred
  fold wins by exactly 1, and a data path reset and a drain with tied
  cells in flight. The release 1.0.1 RTL fails it at its first tie.
- The ``folds`` vectors are regenerated for the new rule. Seven of their
  cells have tied largest metrics, and their expected folds change.
- For the top: the abstract is unchanged (pin order in the LEF file aside),
  and the clock tree and every cell are in place. The timing views differ
  where rerouted wires now run beside port nets (Integration notes,
  Release 1.1).

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 50c4394, which the tag v1.1 names, with an empty
``build/`` (runs, Release run of 1.1). It rebuilt the frozen layout and the
ECO byte for byte, gave SIGNOFF PASS for the frozen design (signoff-8, 29
checks) and for the ECO (signoff-9, 30 checks, [frozen] and its goals
included), and every own check passed on both layouts. Every figure of the
README's table comes from that run. On the ECO: setup +19.0 ps, hold +4.7 ps
(FF), port-register skew 16.5 ps, IR drop VDD 0.63% and VSS 0.86%, full-load
power 135.1 mW (block estimate), no cell added, removed, moved or resized,
414 nets rerouted. The run's record was committed after the tag.

Still open
~~~~~~~~~~

- No register tells which tie rule a block uses, since INFO is unchanged.
  The top must know which release it integrates.
- The ``ties`` run cannot show whether the decision's own valid registers
  reset, since the reset empties its pipeline by itself.
- The items still open in release 1.0.1, below, stand for 1.1 too.

Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off of release 1.0. The layout is release
1.0's (route-5b): a clean ``make`` rebuilds its final DEF and GDS byte for
byte, and the routed database handed over is the same. The release run
signoff-5 (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
the commit tagged v1.0.1, with an empty ``build/``) rebuilt the layout and
gave the sign-off and the release verdict on that commit (SIGNOFF PASS, 29
checks passed), and every own check ran after it in the same command and
passed. The tag v1.0.1 names commit 07720db, on which the run was made. The
run's record (runs, Release run of 1.0.1) was committed after the tag.

What changed
~~~~~~~~~~~~

- The hand-off SDCs stand alone. There is one for each mode and corner
  (``spey_dpc_func_slow.sdc`` and three more), with every port delay a
  number taken from the routed tree's arrival at that corner, and no file
  sourced. Read alone in a fresh OpenSTA session from the hand-off folder,
  each gives the port slacks of the signed-off constraints within 0.001 ps.
  The port slack tables (``port_slack_*.txt``) are handed over with them.
- The ``shift`` mode has its own Liberty at the slow and fast corners, and
  the Liberty files are named by mode and corner
  (``spey_dpc_func_slow.lib`` and three more).
- ``spey_dpc.v`` is now the logical netlist, without fill and tap cells.
  ``spey_dpc_pwr.v`` keeps them, with supply pins, for LVS.
- The views check reads each SDC alone, refuses a file from outside the
  folder, compares the port slacks within 1 ps, holds the shift Liberty
  like the func one and fails on a physical-only cell in the logical
  netlist. ``make handoff-bad`` plants each fault.
- The idle and partial-load check and the power reports are one computation
  on the extracted parasitics (idle 4.9%, partial 29.1%). The block's
  full-load estimate is 134.8 mW, each SRAM at 6 mW. Sign-off's 181.4 mW
  also adds the SRAM view's Liberty power and counts each SRAM twice
  (Integration notes, Power).
- The bench checks the unit gates' hold times and the rotation table halves
  on the RTL's own signals in the four-state runs, and ``make survivors``
  repeats the demonstration for the three mutants that sign-off cannot
  catch. The ``rst_dsp`` run now resets the data path inside a rotation
  fill.
- The integration notes give the worst hold slack at each port group at
  the fast corner, the worst setup path from ``m_axis_tready``, the hand-off
  files by mode and corner, the power budget and the IR drop map.
- The planted port-skew fault now delays one register's clock pin instead
  of scaling a whole leaf wire.

Figures of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's table comes from signoff-5. Setup, hold,
port-register skew, die area, IR drop, coverage and mutants are sign-off's.
They equal release 1.0's, as the layout is the same.

Still open
~~~~~~~~~~

- The locked cell limit (168,000) is twice the specification's estimate of
  84,000 placed cells. It does not bind.
- Sign-off's mutation check counts three survivors that no port shows. The
  property that the correction issues only from a ready rotation table half
  is undecided (the bench checks it in simulation).
- The views check allows 10 ps where a Liberty arc is more pessimistic than
  the block's own timing. In signoff-5 the most pessimistic arc is the
  ``s_axis_tvalid`` setup arc at the slow corner, +6.32 ps in both modes.
- ASAP7 has one set of extraction rules, so the slow and fast SPEF carry the
  same parasitics, and the SRAM views are abstract and typical only.

Release 1.0
-----------

Release 1.0 hands over the routed ``spey_dpc`` block at 1.41 GHz
(``clk_dsp``, 709 ps) and 500 MHz (``clk_fab``), with twelve
fakeram7_256x256 macros, as the views that ``make handoff`` builds (GDS, LEF
abstract, ``func`` Liberty at the slow and fast corners, netlist with and
without supply pins, SPEF at the slow and fast corners, the SDC of each
mode, three power reports, clock insertion delays, pin table and manifest).
The integration notes say how to place, supply, clock and test it.

Release 1.0 is signed off: the release run signoff-4 (``signoff run signoff/spey_dpc.toml --release``, commit a447fb4) gives SIGNOFF PASS with 29 checks passed, every own check passes on the same layout, and signoff/pending is empty. The tag v1.0 names commit fc1cf5b, on which no run was made. It differs from a447fb4 in documents and run records, and also in ``flow/layout.mk`` and ``flow/picture_units.py`` (a new target that draws the placed units), which leave every layout stage as it was.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack, worst over modes and corners
     - +19.7 ps (func SS)
     - signoff-3, 46f7c39
   * - Hold slack
     - +4.4 ps (FF, both modes)
     - signoff-3, 46f7c39
   * - Port-register skew
     - 16.7 ps
     - layout checks on route-5b, 6d51fdf
   * - Power at full load (estimate)
     - 181.4 mW
     - signoff-3, 46f7c39
   * - Idle and partial-load standard-cell power (estimates)
     - 4.9% and 29.1% of full load
     - make handoff on route-5b, 6d51fdf
   * - Static IR drop at the M8 feed points
     - VDD 0.63%, VSS 0.86%
     - signoff-4 (ir passed), a447fb4
   * - Cells, synthesized and placed
     - 82,305 and 94,691 (1,547 hold buffers)
     - signoff-3 and route-5b
   * - Die area
     - 81,251 um2
     - signoff-3
   * - Coverage, lines and branches
     - 99.5%, 99.6%
     - signoff-4 (coverage passed)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - signoff-4
   * - Router markers
     - 0
     - route-5b

Changes since the first signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The west stream is registered at the port in a two-entry register slice,
  and a slab's first output beat now follows its last input beat by 170
  edges instead of 169 (Design review, R12).
- The outline is fixed at its freeze figures, and back-to-back macro
  columns stand 0.122 um apart, so the router reports no marker (C1, C2).
- The IR run is fed at the crossings of the top's M8 straps (C3).
- The port-register skew check reads extracted parasitics (C4).
- Scan chains are ordered by clock net after the tree, and hold repair pads
  only missed ends: 1,547 hold buffers against about 10,000 (C5).
- Two more mutants are caught, and three survivors are demonstrated to
  change no port (C6).

Known limitations and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs are abstract (fakeram7_256x256). Their timing view is typical
  only and is derated by 10%, they have no layout in the GDS, and each is
  charged 6 mW in the power and IR figures. Every power figure, and the idle
  and partial-load ratios, are estimates over these models at the typical
  corner.
- ASAP7 has one set of extraction rules, so the slow and fast SPEF carry the
  same parasitics.
- The final netlists still list the fill and tap cells (corrected in 1.0.1).
- The hand-off SDC sources the sign-off command's helper for the mean clock
  arrival at the port registers (corrected in 1.0.1).
- Three mutants survive (the rotation table's valid reset and two faults of
  the decision gate's hold counter). They change no port. The property
  checks and co-simulation that show it ran in a scratch build and are not
  part of the project, and one of the properties (the correction issues
  only from a ready rotation table half) was not proved, only bounded to 60
  steps and simulated.
- The locked cell limit (168,000) is twice the specification's estimate of
  84,000 placed cells. It does not bind.

Skipped, waived or unmet checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off finds nothing to judge in antenna (ASAP7 has no antenna rules), frozen (nothing is frozen), rebuilt (no committed view), levels (one level) and faults (none listed).
- No check is waived, and signoff/pending is empty.
- The mutant demonstration (three survivors) ran in a scratch build and cannot be repeated from the checkout.
