Speed grade at 1.6 GHz
======================

Release 3.0 closes the block with clk_dsp at 625 ps (1.6 GHz) at the slow
corner, on release 2.0's outline, pins and spare groups, and the same layout
serves the specification's 709 ps clock. Every other clock, budget and
margin is unchanged. This record gives where the time went at 625 ps before
any change, the changes and what each was expected to gain, and each run.

Release 2.0 at 625 ps (grade-1)
-------------------------------

Run grade-1 took release 2.0's RTL and flow (commit 2f3f84d) with only the
clock changed: clk_dsp at 625 ps and the crossing and reset bounds at
625 ps. Synthesis, placement and the clock tree ran as in release 2.0, with
scan flops, clock gates, the 5% derates and the uncertainties in. The
figures below are the flow's own (slow corner, placement parasitics,
propagated clocks after the tree) and ``scripts/timing_census.tcl``, which
counts every clk_dsp endpoint under a slack bar by unit and by kind of path,
clock gating checks included.

- Synthesis: 83,561 cells, SLVT 0.9%. Its estimate misses 625 ps by 71 ps,
  on the phase generator's velocity sum (709 ps was missed by 39 ps).
- Placement: WNS -47.9 ps, 69 failing endpoints, all in the
  partial-product trees of the correction, the pair product and the lanes
  (chains of five or six FAx1 cells).
- After the tree and its repair: WNS -98.0 ps, 77 failing endpoints. The
  data path closed in the repair. What failed is control:

  ============================ ========= ========= ===========================================================
  Kind                         Endpoints Worst ps  Worst path
  ============================ ========= ========= ===========================================================
  port to register             60        -98.0     ``m_axis_tready`` to the egress output register's clock gate (6 pins)
  clock gate enable            9         -56.9     data path reset flop to ``u_egress_gate`` (14 pins)
  register to SRAM             4         -23.5     ``u_slab_ctrl.released[8]`` to an SRAM's ``we_in`` (15 pins)
  lane accumulate              4         -2.1      lane broadcast index to the lane's trig ROM (15 pins)
  ============================ ========= ========= ===========================================================

  Under +40 ps there were 723 endpoints: lanes 295, slab slices 154, port
  outputs 68, egress 61, rotation 60, pair product 34, correction 30,
  registers to SRAMs 23. Paths from the SRAMs kept more than 40 ps, and the
  east port's outputs kept +8.2 ps (register, port buffer, port).
- SLVT 13.0% of 95,503 cells after the tree. Hold repair after the tree
  added 2,135 buffers, nearly all on scan inputs.
- The run went on to global routing (WNS -107.1 ps, 99 failing) and
  detailed routing (-76.8 ps, 75 failing) and was stopped there.

Three causes stand behind the failures after the tree:

1. ``m_axis_tready`` reached the buffer count, the read pointer, the cell
   counter and, through synthesis's clock gate on the output register, a
   gate's enable. A gate's clock comes from the root of its branch, up to
   250 ps ahead of the flops, so that path had about 100 ps for twelve
   cells after the 355 ps budget.
2. The unit and slab gates sit at the root of branches of up to 2,400
   flops. Their enables are launched from flops at the leaves, 250 ps after
   the gate's own clock, and the reset and flush reach them through the
   reset tree of the whole data path.
3. The SRAMs are clocked 75 to 90 ps ahead of the flops at the slow corner
   (the offset is sized at the fast corner, 45 ps), which writes into them
   pay for.

Changes and their expected gains
--------------------------------

These were written while run grade-2, which carries all of them, was
running, before its results were read.

================================================================ =================================================
Change                                                           Expected gain
================================================================ =================================================
East port register with a skid entry (``dpc_egress_port``): the  the 60 ``m_axis_tready`` endpoints from -98 ps to
buffer pops by registered state alone; the cell counter counts   about +80 ps: the port now meets a buffer tree
one cycle after the last beat taken; the port register is kept   and a multiplexer ahead of some 80 flops
off synthesis's clock gating
Copies of the reset and flush flops for the gates' enables       the reset's 14-cell path to the gates becomes 3
                                                                 cells, about +60 ps on those nine ends
Copies of each clock gate near its flops (the tree builder's     the gates' clock 150 to 200 ps later, so every
gate cloning)                                                    gate enable path gains about as much
SRAM clock offset 45 to 25 ps at the fast corner                 +20 to +30 ps on writes into the SRAMs, the same
                                                                 taken from reads, which had 40 ps and more
Repairs go on to close every end within reach, not only the     the lanes' 295 ends under +40 ps kept nearer
worst                                                            to the target; a few ps
================================================================ =================================================

The record of grade-2 follows.

Run grade-2
-----------

Placement after its repair read WNS -0.3 ps with one failing endpoint
(grade-1: -47.9 ps, 69). Going on to every end within reach closed the
partial-product trees, and bought it with SLVT. After the tree the flow read
WNS -63.4 ps and 119 failing endpoints, and at global route -16.2 ps and 78
(before that stage's repair -39.0 ps). The census at global route:

============================ ========= ========= ==========================================================
Kind                         Endpoints Worst ps  Worst path
============================ ========= ========= ==========================================================
port to register             76        -9.9      ``m_axis_tready`` to the east port register (8 pins)
control (ingress)            18        -8.6      run control to the slab input counter (16 pins)
control (slab control)       1         -9.1      ingress write address to the slab-written event (18 pins)
clock gate enable            3         -20.0     correction sequencer to the decision gate (8 pins)
============================ ========= ========= ==========================================================

What each change gave, against its expectation:

- East port register with a skid entry: the ready's paths went from -98 ps
  to -40.7 ps after the tree and -9.9 ps at global route, not the +80 ps
  expected. The ready still passed the port buffer, two inverters, the
  port-free gate, two buffers and a three-input multiplexer (225 ps from the
  port), and the port register took its clock 46 ps before the register
  that the budget counts from (the derates of a deep tree, early against
  late). Synthesis had seen a path with room to spare and built it for area.
- Copies of the reset and flush: the gate enables' 14-cell reset paths are
  gone. The gate enables that remain start in the correction sequencer.
- Copies of the clock gates: the mean clock arrival fell from 412 to 338 ps
  at the slow corner, and the enables' worst went from -56.9 to -20.0 ps.
- SRAM clock offset 25 ps: writes into the SRAMs kept more than 0 ps after
  the tree (worst -5.8 ps, from -23.5 ps), reads more than 0 ps too.
- Closing every end within reach: the partial-product trees met, but SLVT
  rose to 34.8% of cells after the tree and 36.3% at global route, over the
  specification's 25%.

A new failure appeared: the ingress write address reaches the slab-written
event through the write arbitration of all twelve SRAMs (18 to 19 pins,
-63.4 ps after the tree, -9.1 ps at global route).

The flow's timing against sign-off's
------------------------------------

On release 2.0's layout sign-off read setup +4.4 ps at the slow corner and
the flow's final stage +10.0 ps. The worst path is the same in both,
``m_axis_tready`` to ``u_egress.cells_out[9]``, and there the flow read
+14.8 ps and sign-off +4.4 ps. The parts of the difference:

======================================== ============ ============ ========
Part of the path                         Flow (ps)    Sign-off     Gap
======================================== ============ ============ ========
Register the budget counts from (late)   381.6        396.5        -14.9
Port pin and port buffer                 52.3         52.4         -0.1
Logic to the counter's input             191.5        189.5        +2.0
Capture clock (early)                    1038.6       1041.3       +2.7
Slack                                    +14.8        +4.4         -10.4
======================================== ============ ============ ========

The extraction, the derates and the libraries agree within 2 ps on the
path. The gap is in the register that the port budgets count from: the
constraints pick the register nearest the mean clock arrival when they are
read, and the flow read them when a stage opened, before the wires of that
stage were known (before the extraction at the ECO and the final stage, and
on the previous stage's wires elsewhere). The register picked that way
arrived 15 ps earlier on the extracted tree than the one that sign-off picks.
Read again after the extraction in the same session, the flow gives +3.5 ps
on that path, within 1 ps of sign-off. From grade-3 on, every stage sets its
wires, reads the constraints again and sets the wires once more, so the flow
judges the port budgets as sign-off does and its margins (10 ps at the ECO
and the threshold recovery) are the ones that sign-off then sees.

Run grade-3
-----------

Changes from grade-2, each from a cause found there:

- The port register's next value is written as a choice by
  ``m_axis_tready`` between two values formed from registers (the value if
  the port is free and the value if the sink stalls), and synthesis takes
  the ready 60 ps later than its budget, for the port buffer and the tree's
  derate spread that its estimate does not see. Expected: the ready's
  paths from -9.9 ps at global route to above +20 ps.
- Every stage reads the constraints again once its wires are set (the
  flow's timing against sign-off's, above). Expected: the flow's port
  paths read about 10 ps worse than before, as sign-off reads them.
- The gates' copy of the reset moved into a module of its own, and the two
  unused egress gate terms were taken out (design review G2 and G3). No
  timing effect expected.

Placement read WNS +14.0 ps. After the tree the flow read -37.6 ps with six
failing endpoints, all clock gate enables, and SLVT 20.0% of 96,943 cells.
At global route -45.7 ps with three failing endpoints (the census, at a bar
of +10 ps, counted 101 endpoints):

============================ ========= ========= ==========================================================
Kind                         Endpoints Worst ps  Worst path
============================ ========= ========= ==========================================================
clock gate enable            8         -44.6     correction sequencer's slice select to the decision gate (12 pins)
control (slab slices)        33        -5.9      operand index to candidate register (11 pins)
control (ingress)            19        -5.3      west port slice to the slab input counter (14 pins)
control (pair sequencer)     2         -3.3      slice candidate to the selected operand (5 pins)
lane accumulate              39        +2.8      lane broadcast index to the trig ROM (16 pins)
============================ ========= ========= ==========================================================

Every ``m_axis_tready`` path now met with more than 10 ps. The tree builder
did not copy the decision gate, whose loads are further gates, nor slab
slice 0's gate, so their clock still comes about 280 ps before the flops of
the correction sequencer, whose issue reaches them through twelve cells:
the selected row's valid flag, the credit test, the issue's fan-out and the
gate's hold logic.

Run grade-4
-----------

Grade-4's sources are those of commit 2931486 without the slab slice gate
enable of grade-5 (``2931486-`` in the run table). Change from grade-3: the
correction sequencer keeps the selected row's
valid flag and the credit test in registers of their own (``row_ready``,
``credits_left``), loaded from the next values of their sources, so the
issue is the AND of three flops and a two-input OR. A comparison bench
against release 2.0's sequencer (``tb/unit/correct_seq_tb.sv``) found no
difference in any output over 600,000 cycles of drains, flushes, resets and
credit stalls. Expected: about +80 ps on the gate enables, which missed by
up to 44.6 ps at global route.

Placement read +23.2 ps. After the tree three endpoints failed: slab
slice 0's and 1's gates (-45.1 and -32.9 ps) and the decision gate (-1.8 ps),
all from ``row_ready``. At global route WNS was -5.6 ps with two failing
endpoints, and hold at the fast corner +8.0 ps. The decision gate gained
what was expected. The slab gates did not: their enable crosses the core
from the correction sequencer to the west slices through four repeaters,
and ``row_ready`` is clocked 100 ps after the mean, while slab slice 0's
gate is clocked 240 ps after the clock port, so about 235 ps of the period
lies between launch and capture.

Grade-4 went on through the flow's route, ECO and final stages (their
scripts unchanged since the run began). Detailed routing ended with 0
markers and read setup +11.2 ps and fast-corner hold +3.8 ps on the
extracted routes, the ECO left no end under its margins (setup +11.2 ps,
hold +6.4 ps), and the final stage's threshold recovery took SLVT from about
20% to 6.8% of 96,343 cells and ended at setup +9.9 ps, hold +6.4 ps (fast
corner, both modes), port registers within 15.9 ps of the mean, 0 markers
and 0 antenna nets. Grade-4 met 625 ps in the flow's own timing.

Run grade-5
-----------

Changes from grade-4, each from a cause found in grade-4 or in the hold
buffer census of release 2.0 (below):

- A slab slice's gate opens on its selected valid row (``row_valid &
  drain_select``, two flops) instead of its beat select, a superset that
  every flop behind the gate allows, since each loads only with its own
  enable. Expected: the two slab gate enables from -45 ps to above +50 ps.
- The scan chains are ordered along the clock tree, and hold repair after
  the tree pads only missed ends, as it already did at global route and in
  the ECO. Expected: hold buffers after the tree from about 1,500 to about
  700, without a setup cost.

After the tree the flow read WNS -1.9 ps with nine failing endpoints and
hold +8.1 ps at the fast corner, with 560 hold buffers (grade-4: 1,652).
Global route read +2.0 ps with none failing. The run went on through the
flow's route, ECO and final stages: detailed routing gave 0 markers, setup
+7.2 ps and hold +1.3 ps, the ECO's one round left no end under its margins,
and the final stage gave setup +10.0 ps, hold +4.7 ps at the fast corner in
both modes, port registers within 25.3 ps (slow) and 11.5 ps (fast) of the
mean, 0 markers and 0 antenna nets, 1,066 mm of wire. The threshold
recovery changed 34,417 cells and put 8,400 back. Grade-5 is release 3.0's
layout (final.def ddee9998...).

Hold buffers
------------

Release 2.0 has 2,289 hold buffers. ``scripts/hold_census.tcl`` follows
each chain of hold buffers to its endpoint and counts them by the stage that
inserted them, the kind of path, the unit, the clock relation of launch and
capture, and the scenes that would miss hold without them (the endpoint's
slack less the chain's delay, checked against removing the buffers in the
session: within 1 ps at the fast corner). On release 2.0's final layout,
with its extracted parasitics:

- by stage: 2,019 after the tree, 269 at global route, 1 in the ECO;
- by path: register to data input 1,054 (725 of them on the lane metrics
  into the decision's holding register), register to scan input 946, port
  to data input 262 (261 on the west port slice), port to scan input 27;
- by clock relation: every register-launched buffer sits on a path between
  flops under different clock gates, none between flops of one leaf net;
  1,165 on paths whose clocks share only the root buffer's net;
- by mode and corner: the func and shift modes give the same slack, and the
  fast corner decides every buffer. Without them 982 would miss nothing at
  0 ps (they keep the 8 ps margin), 738 would miss at the fast corner alone,
  247 at typical and fast, 322 in all scenes (mostly port paths).

Two causes could be fixed where they arise. Hold repair after the tree
padded ends that already met the margin (557 of its 2,019 buffers could go
with every end keeping 8 ps), because the option that limits it to missed
ends reached only global route and the ECO. And the scan chains, ordered by
clock net and arrival, linked flops under different gates 2,077 times,
where ordering along the tree needs about 800; those links carried 946
buffers. With both fixed, a scratch run of release 2.0's tree stage took
1,132 buffers instead of 2,019.

Release 3.0 (grade-5) has 723 hold buffers: 560 after the tree, 159 at
global route, 2 in the ECO by the logs. By path: register to data input 575
(356 into the decision, most of them the lane metrics again), register to
scan input 101, port to data input 25, port to scan input 22. 675 sit on
paths between flops under different gates. The fast corner decides them
all: 559 would miss nothing at 0 ps and keep the margin, 113 miss at the
fast corner alone, 20 at typical and fast, 31 in every scene. The lane to
decision transfer remains the largest class: the lanes and the decision
sit under different unit gates, whose branches part near the root.
Clocking the decision's holding register earlier was tried in a scratch
session on release 2.0 and moved the misses downstream (375 ends cleared,
348 broken), so it is left as it is.

Sign-off of release 3.0's layout
--------------------------------

Goals, written in the two configurations before these runs: at 709 ps
(``signoff/spey_dpc.toml``) 58.3 mW of standard cells and 177.7 mW in all,
from the 59.0 mW target less the 1.2% by which sign-off reads standard cells
below the project's power check (52.96 against 53.62 mW in release 2.0),
plus 119.36 mW for the twelve SRAMs (12 x 6.0 mW and their views' own
47.36 mW); at 625 ps (``signoff/spey_dpc_1600.toml``) a period of at most
0.625 ns, 66.1 mW and 201.6 mW, from 66.9 mW and 12 x 6.81 mW plus the views'
47.36 mW x 709/625.

signoff-12 (709 ps, commit 4f4fe2f with the layout of grade-5 in its build,
``--record``): SIGNOFF PASS, 28 checks. Setup +61.8 ps, hold +4.3 ps (FF)
and +10.5 ps (SS), port registers 27.1 ps from the mean, IR drop VDD 0.84%
and VSS 0.94%, power 177.4 mW (standard cells 58.04 mW), coverage 99.6% of
lines and branches, mutants 27 of 30 and 19 of 20, 0 router markers.

signoff-13 (625 ps, ``--record``): every check but power, IR and goals
passed, with setup +0.1 ps at the slow corner and the same hold, port skew
and coverage. Power failed because the workload ran at the bench's own
709 ps: the configuration must pass the grade's period to the bench. The
workload moved from the shared settings into each configuration, with
``+period_ns=0.625`` in the grade's, and signoff-14 ran power, IR and goals
again (``--only``, ``--record``): power 201.0 mW (standard cells 65.73 mW),
IR drop VDD 0.96% and VSS 1.07%; the goals that need figures of the other
checks could not be judged in a partial run.

The project's own checks on the same layout all passed: SLVT 9.1% of 96,286
cells, 97.9% of 25,355 flops gated, port registers within 25.3 ps (SS) and
11.5 ps (FF) of the mean, standard cells at full load 58.73 mW at 709 ps and
66.51 mW at 625 ps (goals 59.0 and 66.9 mW), idle 5.7% and 5.6%, partial
load 29.9% and 29.7%, the four-state reset check on RTL and netlist, scan
shift through all sixteen chains. ``make handoff`` wrote the views of both
clocks with check_views PASS, and every planted fault of ``make
handoff-bad`` failed.

Sign-off reads +0.1 ps at 625 ps where the flow's final stage reads
+10.0 ps, on an internal path (``u_correct_feed.beat_slice[0]`` to
``second_sample[23]``, where the flow reads +11.5 ps). Here the port budgets
are not involved. The launch clock agrees within 2 ps and the data path
differs by 10 ps, mostly in wire capacitance (18.5 fF against 17.3 fF on
one net, with a 6 ps slower NAND2 behind it): the flow extracts for timing
(``extract_parasitics -for_timing``), and sign-off extracts in full. Release
3.0 keeps +0.1 ps. The flow's extraction should match sign-off's in the
next layout, so that its 10 ps margin reaches sign-off on internal paths too.

The routed netlist's own equivalence check (``make equiv-routed``) ended
without an answer on this layout in continuous integration and in five
settings of the checker (registers free, free with copied gates allowed,
paired, settled, and free with both resets named, whose hour of search ran
out), where release 2.0's passed. The copied clock gates
are the likely cause, as the paired run names them, but it is not shown.
The check stays a listed miss and is left out of continuous integration.
Sign-off's equiv (routed against synthesized netlist, register by register
with clocks) and rtl checks passed.

Release 2.0 against release 3.0
-------------------------------

Release 2.0 is its release layout (signoff-10), release 3.0 the layout of
grade-5 (signoff-12 to 14). Power is the power check's and the breakdown's
(``make power-breakdown``, and at 625 ps the same with the 625 ps runs), the
worst paths the census of the final layout with its extracted slow
parasitics and the constraints read again after them, the rest sign-off's
unless marked. Release 2.0 was not signed off at 625 ps: its flow read
-76.8 ps after detailed routing (grade-1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 at 709 ps
     - 3.0 at 709 ps
     - 3.0 at 625 ps
   * - Setup, SS (sign-off)
     - +4.4 ps
     - +61.8 ps
     - +0.1 ps
   * - Hold, FF and SS (sign-off)
     - +6.2 ps, +16.1 ps
     - +4.3 ps, +10.5 ps
     - +4.3 ps, +10.5 ps
   * - Worst port to register (census)
     - +3.8 ps, ``m_axis_tready`` to the cell counter
     - not run
     - +11.4 ps, ``m_axis_tready`` to the port register
   * - Worst clock gate enable (census)
     - +19.9 ps, decision gate
     - not run
     - +32.2 ps, egress gate
   * - Worst SRAM input (census)
     - +15.2 ps
     - not run
     - +10.9 ps
   * - Worst lane accumulate, correction, pair product, rotation (census)
     - +10.0, +10.0, +10.5, +10.2 ps
     - not run
     - +10.0, +10.0, +10.8, +10.3 ps
   * - Worst control path (census)
     - +10.1 ps, slab slice operand select
     - not run
     - +10.5 ps, slab slice operand select
   * - Endpoints under +60 ps (census)
     - 1,625
     - not run
     - 2,403
   * - SLVT share of cells
     - 4.2%
     - 9.1%
     - 9.1%
   * - Placed cells, flops
     - 95,867, 25,246
     - 96,286, 25,355
     - one layout
   * - Hold buffers
     - 2,289
     - 723
     - one layout
   * - Clock tree cells, clock gates in the netlist
     - 1,891, 447
     - 531, 1,932 (455 from synthesis, the rest copies)
     - one layout
   * - ``clk_dsp`` insertion, mean at SS and FF
     - 364.4 ps, 225.1 ps
     - 350.9 ps, 221.3 ps
     - one layout
   * - Wire length (sign-off)
     - 1,067,367 um
     - 1,066,136 um
     - one layout
   * - Clock tree cells and wires, mW
     - 6.30
     - 8.51
     - 9.59
   * - Clock gates, mW
     - 0.57
     - 1.94
     - 2.19
   * - Register clock pins, mW
     - 12.18
     - 12.40
     - 14.05
   * - Registers, mW
     - 8.37
     - 8.45
     - 9.58
   * - Scan loads, mW
     - 0.76
     - 0.74
     - 0.84
   * - Hold buffers, mW
     - 0.53
     - 0.16
     - 0.18
   * - Timing repair buffers, mW
     - 5.86
     - 7.57
     - 8.57
   * - Other combinational, mW
     - 19.06
     - 18.97
     - 21.51
   * - Standard cells at full load, mW
     - 53.62
     - 58.73
     - 66.51
   * - Slab slices, lanes, correction, pair product, mW
     - 10.90, 18.49, 5.34, 4.43
     - 12.99, 19.31, 4.96, 4.24
     - 14.73, 21.90, 5.62, 4.80
   * - Idle, partial load
     - 5.0%, 29.2%
     - 5.7%, 29.9%
     - 5.6%, 29.7%
   * - Static IR drop, worst rail (sign-off)
     - 0.98%
     - 0.94%
     - 1.07%

The grade costs 5.1 mW of standard cells at 709 ps against release 2.0
(+9.5%), within the 59.0 mW goal: 3.5 mW more in the clock network, where
the gate copies drive their own branches, and 1.7 mW more in repair buffers,
with SLVT on 9.1% of cells against 4.2%. Setup at 625 ps has no margin at
sign-off (+0.1 ps, the flow's extraction, above), and 2,403 endpoints lie
within 60 ps, against 1,625 at 709 ps in release 2.0. The census at 709 ps
of the 3.0 layout was not run: every ``clk_dsp`` path there has 84 ps more
than at 625 ps, and sign-off's worst at 709 ps, +61.8 ps, is a ``clk_fab``
path (``ahb_haddr[2]`` to the read data register), which the grade does not
change.

The boundary against release 2.0
---------------------------------

``scripts/compare_views.py`` on the LEF abstract of release 2.0's layout
(its views rebuilt from the 2.0 layout at commit 2f3f84d) and of release
3.0's: 297 pins, 0 differences, the pin order in the file aside. The
hand-off's pin table equals ``doc/pins.rst``, which has not changed since
v2.0. The func slow Liberty differs in 1,650 of 1,694 tables by more than
0.5 ps (largest 230.1 ps, ``ahb_hrdata[10]`` from ``clk_fab``), and input
pin loads by up to 16.0 fF, since every cell and wire is new.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
e6b0e5c (tag v3.0) with an empty ``build/``, 8 threads, from 01:55 to
03:54 UTC (119 min), exit 0. It rebuilt grade-5's layout byte for byte (final.def
ddee9998..., final.gds d3d5186f...). Sign-off at 709 ps (signoff-15) and at
625 ps (signoff-16) each gave SIGNOFF PASS with the release bars, 29
checks, goals met and record 21 of 21, with the figures of signoff-12 to
14: setup +61.8 ps and +0.1 ps, hold +4.3 ps, power 177.4 and 201.0 mW
(standard cells 58.04 and 65.73 mW), IR drop 0.94% and 1.07%. Every own check passed in the
same command: SLVT 9.1%, 97.9% of flops gated, port registers at both
corners, standard cells at full load 58.73 mW at 709 ps and 66.51 mW at
625 ps with idle and partial load within their limits, the four-state reset
check on RTL and netlist, scan shift through all sixteen chains, and the
power breakdown. The hand-off and its planted faults ran on the record
checkout, whose layout is the same byte for byte (Sign-off of release 3.0's
layout, above).
Continuous integration (``.ci/run``) passed on e6b0e5c before the tag, in
29 min 50 s.
