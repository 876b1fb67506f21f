Area recovery
=============

Release 4.0 gives the processor's cost-reduced derivative a smaller
outline with the function, the ports and both clocks of release 3.0. This
record starts with where release 3.0's area goes, taken before the first
run of a new outline. Its figures come from ``make area-record`` on the
release 3.0 layout (the release run's ``final.odb`` of commit e6b0e5c,
final.def ddee9998...), with the global route log of the same run.

The routed layout of release 3.0 has a die of 360.396 x 225.450 um
(81,251.3 um2) and a core of 356.076 x 221.130 um (78,739.1 um2). The core
holds 819 row levels of 6,594 sites of 0.054 x 0.270 um. The rows are cut
at the macros into 2,727 rows, which cover 41,999.9 um2 (53.34% of the
core).

You make the record with ``make area-record`` (``scripts/area_record.tcl``, run in the router with
``AREA_DB`` set to a stage's database and ``AREA_OUT`` to the record to
write). The global route log and the netlist before sizing are taken from
beside the database unless ``AREA_GROUTE_LOG`` and ``AREA_REFERENCE`` name
them. The script finds the macros by their master and builds the regions
from the macro columns, so it runs unchanged on a later layout. It exits
non-zero when a section cannot be made, for example with no macros, an
incomplete congestion report or more than 10 unclassified cells.

Core
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the core
     - Area (um2)
     - Share
   * - Macros
     - 33,516.0
     - 42.57%
   * - Rows
     - 41,999.9
     - 53.34%
   * - Blocked gaps
     - 356.2
     - 0.45%
   * - Keep-outs and rows cut for being short
     - 2,867.0
     - 3.64%

Macros
~~~~~~

The twelve macros are fakeram7_256x256 of 33.250 x 84.000 um (2,793.0 um2
each), in six columns of two. The database holds no halos. The 2 um
keep-out is made by cutting the rows, which stop 2.052 um west of the R0
columns, 2.012 um east of the MY columns and of the last column, and
2.142 um below the columns. No
placement blockage is in the database, so the gaps below are blocked only
because they hold no rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Blocked gap
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Back-to-back pair C1 and C2
     - 0.122
     - 169.578
     - 20.7
   * - Back-to-back pair C3 and C4
     - 0.122
     - 169.578
     - 20.7
   * - Between the two macros of a column (six)
     - 33.250
     - 1.536
     - 51.1 each, 306.6 in all
   * - North of the columns
     - 199.500 in all
     - 0.042
     - 8.4
   * - West of the first column
     - 0
     - none
     - 0

Standard cells
~~~~~~~~~~~~~~

The classes are those of the power breakdown, split further where the
instance name or the master tells the cells apart. Clock gate enable
buffers, scan buffers, tie cells and port buffers are separate classes
here. The first three are in the power breakdown's combinational class
and the port buffers are in its repair class. The cell counts agree, class
for class and unit for unit, with the power breakdown kept with the
release 3.0 checks.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - Logic (netlist cells)
     - 56,045
     - 6,960.6
     - 38.54%
   * - Scan flops
     - 25,350
     - 9,279.1
     - 51.38%
   * - Reset synchronizer flops
     - 5
     - 1.9
     - 0.01%
   * - Clock gates, original
     - 455
     - 132.7
     - 0.73%
   * - Clock gates, copies
     - 1,477
     - 439.6
     - 2.43%
   * - Clock gate enable buffers
     - 132
     - 17.8
     - 0.10%
   * - Clock tree buffers and inverters
     - 503
     - 105.1
     - 0.58%
   * - Macro clock buffers
     - 28
     - 5.2
     - 0.03%
   * - Timing repair buffers
     - 9,064
     - 777.6
     - 4.31%
   * - Timing repair, remapped gates
     - 988
     - 138.5
     - 0.77%
   * - Hold buffers
     - 723
     - 57.6
     - 0.32%
   * - Port buffers
     - 274
     - 28.0
     - 0.15%
   * - Scan enable and scan out buffers
     - 691
     - 69.3
     - 0.38%
   * - Tie cells
     - 111
     - 4.9
     - 0.03%
   * - Spare cells and their ties
     - 440
     - 43.2
     - 0.24%
   * - **Standard cells**
     - **96,286**
     - **18,060.9**
     - **100%**
   * - Tap cells
     - 2,886
     - 84.2
     -
   * - End caps
     - 5,454
     - 159.0
     -
   * - Fill
     - 824,737
     - 23,695.8
     -

No decap cells are placed, and no row area is left empty: fill covers
56.4% of the rows. Against the netlist of the floorplan stage (after scan
replacement), 19,837 cells have another master, threshold swaps included,
and together they grew by 166.8 um2. Logic cells grew by 137.8 um2 and scan
flops by 35.3 um2. Cells and macros take 65.50% of the core, where the
outline was sized for 63%.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells
     - Area (um2)
     - Share
   * - Slab slices (six)
     - 37,342
     - 8,368.2
     - 46.33%
   * - Lanes (twelve)
     - 23,922
     - 3,232.2
     - 17.90%
   * - u_regs
     - 3,595
     - 915.4
     - 5.07%
   * - u_correct
     - 5,515
     - 882.8
     - 4.89%
   * - u_pair_product
     - 4,498
     - 683.6
     - 3.78%
   * - u_decide
     - 3,759
     - 676.1
     - 3.74%
   * - Top level
     - 2,481
     - 527.5
     - 2.92%
   * - u_egress
     - 2,366
     - 520.9
     - 2.88%
   * - u_rotation_table
     - 2,308
     - 456.2
     - 2.53%
   * - u_phase_gen
     - 2,436
     - 392.8
     - 2.17%
   * - u_ingress
     - 2,090
     - 378.8
     - 2.10%
   * - 21 other units, spare cells and the shared clock tree
     - 5,974
     - 1,026.3
     - 5.68%

The clock gate copies carry top-level names, so the unit rule puts their
439.6 um2 under the top level.

Local density
~~~~~~~~~~~~~

Density is the placed standard-cell area (without taps and fill) over the
row area of the region. The channels run from the bottom of the columns to
the top of the core. The band lies under the columns, and the east region
takes the full core height east of the last column. The back-to-back gaps
hold no rows and no cells.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 12 12 12 12

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Taps (um2)
     - Density
     - With taps
     - Plan
   * - Channel A
     - 4,404.6
     - 1,823.5
     - 45.8
     - 41.4%
     - 42.4%
     - 60%
   * - Channel B
     - 4,404.6
     - 1,848.1
     - 45.8
     - 42.0%
     - 43.0%
     - 60%
   * - Channel C
     - 4,404.6
     - 2,108.9
     - 45.8
     - 47.9%
     - 48.9%
     - 60%
   * - Band
     - 14,488.8
     - 6,291.8
     - 36.7
     - 43.4%
     - 43.7%
     - 60%
   * - East region
     - 14,297.3
     - 5,988.6
     - 69.1
     - 41.9%
     - 42.4%
     - 60%

Global routing
~~~~~~~~~~~~~~

The figures come from the global route stage's resources analysis and
final congestion report. The M7 bundles are 118 routing obstructions over
the full height, 116.99 um of the 360.40 um die width (32.5%). That share
alone is larger than the 31.52% reduction reported for M7, so how the
router counts the bundles in its derating was not worked out here.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 14 14 12 14

   * - Layer
     - Original
     - Derated
     - Reduction
     - Demand
     - Usage
     - Overflow
   * - M2
     - 1,554,099
     - 1,107,667
     - 28.73%
     - 186,504
     - 16.84%
     - 19
   * - M3
     - 2,050,313
     - 1,508,388
     - 26.43%
     - 480,412
     - 31.85%
     - 27
   * - M4
     - 1,633,193
     - 1,197,064
     - 26.70%
     - 382,664
     - 31.97%
     - 29
   * - M5
     - 2,445,968
     - 1,799,826
     - 26.42%
     - 304,517
     - 16.92%
     - 5
   * - M6
     - 1,780,690
     - 1,201,257
     - 32.54%
     - 379,841
     - 31.62%
     - 92
   * - M7
     - 1,223,764
     - 838,038
     - 31.52%
     - 134,541
     - 16.05%
     - 9
   * - Total
     - 10,688,027
     - 7,652,240
     - 28.40%
     - 1,868,479
     - 24.42%
     - 181

Pins
~~~~

Every signal pin stands on a die edge. On each edge the closest pins, and
most neighbours, are 0.096 um (two tracks) apart.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 30 18 20

   * - Edge
     - Pins
     - Layer
     - First to last pin (um)
     - Span (um)
     - Edge (um)
   * - West
     - 68
     - M4
     - 45.228 to 51.660
     - 6.432
     - 225.450
   * - East
     - 103
     - M4
     - 87.276 to 160.236
     - 72.960
     - 225.450
   * - South
     - 124
     - M5
     - 14.508 to 345.900
     - 331.392
     - 360.396
   * - North
     - 0
     -
     -
     -
     - 360.396

Where area could be recovered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every region is below the plan's 60%. At 60%, the regions would need
7,139 um2 fewer rows than they have. Most of this is in the east region
and the band. The east region's cells would fit in 9,981 um2 of rows
instead of 14,297 um2, about 19.5 um less width over the full core height.
The band's cells would fit in 10,486 um2 instead of 14,489 um2, about
13.8 um less height under the columns. The channels are fuller, and
channel C (47.9%) has the least room. These figures come from area alone.
They do not show that a smaller outline would still route, with M6
already holding 92 of the 181 overflowing tracks, or that it would meet
timing. Neither was tried.

The record script was seen to fail on three bad inputs: a copy of the
database with the macros removed ("no block instances"), a global route log
cut inside its congestion report, and raw tables with 8,614 repair buffers
renamed to an unknown prefix ("8614 cells are unclassified").

Fixes of release 3.0's hand-off
-------------------------------

Routed netlist against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence proof of release 3.0's routed netlist ended without an
answer. Netlists written from the release 3.0 stage databases were proved
against the RTL with the project's job at 4 threads and a 900 s budget:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Netlist
     - Wall time
     - Verdict
   * - After placement (no copied gates)
     - 68 s
     - equivalent
   * - After the tree (1,477 copied clock gates)
     - 777 s
     - no answer, 130 registers of the RTL unrelated
   * - Routed, every copy folded back into its original gate
     - 60 s
     - equivalent
   * - Routed, as built
     - 782 s
     - no answer, 137 registers unrelated

So the copies of clock gates that the tree builder makes are the cause.
The synthesis stages that guide the proof end at one gate per enable, so the
copies' latches have no partner. With only the 8 copies of
``u_pair_gate.u_cell`` kept and the others folded back, the proof still
ends without an answer (801 points undecided). Giving each copy its
source's exact input nets or naming the resets did not help. The job's
``cloned_gates: allow`` did nothing, because it applies to paired
registers only, and release 3.0's comment on it was wrong. The copies are
correct: every one of the 25,355 flops sits behind the same gate before and
after the tree, and a copy's inputs differ from its source's only by repair
buffers, inverter pairs and other leaves of the same tree. On release
3.0's routed netlist a proof in two jobs passed in 72 s at 4 threads: the
RTL against the netlist with each copy folded into its source, then that
netlist against the routed one with registers paired and copies allowed
(a copy whose enable was moved to another gate was refused). It was not
taken into the project, because release 4.0 makes no copies. Release 4.0
fixes it where it arises: the tree builder copies no gate (below), and the
job's allowance for copied gates is taken out, so the claim is the stricter
one. The routed netlist of run fp-2 is proved equal to the RTL in 50 s at
8 threads, and ``make ci`` ends with ``make equiv-routed`` again.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The routed stages (route, ECO, threshold recovery and final) now extract
their wires with sign-off's extractor and settings: ``flow/extract.tcl`` runs
on the stage's DEF with the kit's rules, the first model, the platform's cut
resistances and couplings, and the stage reads the SPEF back for every
corner. On release 3.0's final DEF this SPEF equals sign-off's ``SS.spef``
line for line after the header. A stage whose DEF equals the last one
extracted keeps that SPEF, so the ECO and the final stage do not extract
the route stage's design again.

On release 3.0's layout, with that SPEF and the 625 ps constraints read
again after it, the setup census (``scripts/timing_census.tcl``) was
compared by ``scripts/compare_slacks.py`` with sign-off's own timing facts
of signoff-16 (func, SS), kind by kind:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 12

   * - Kind (clk_dsp, func, SS)
     - Ends
     - Flow (ps)
     - Sign-off (ps)
     - Difference
   * - SRAM writes, lanes, pair product, correction, compare, rotation,
       gate enables, control of 12 units (17 kinds)
     - 20,367
     - 0.1 to 186.1
     - 0.1 to 140.8
     - within 1.0 ps
   * - control (``u_lane_hold``), one end
     - 1
     - 186.1
     - 192.4
     - -6.3
   * - port to register
     - 174
     - 7.9
     - 10.0
     - -2.1
   * - register to port
     - 103
     - 34.4
     - 75.4
     - -41.0

Every kind of internal path agrees within 1 ps, the worst
(``u_correct_feed.second_sample[23]``) at +0.1 ps on both sides, where
release 3.0's flow had read +10.0 ps. The ports do not agree, and the
flow is the pessimistic side. The port budgets count from a reference
register, and the router times that register's clock early for one check
and late for the other (322.1 ps against 382.0 ps at SS on the same pin),
while sign-off's timer gives it one arrival (380.1 ps) for both. The
check therefore fails on three kinds, and the port difference stays open.
The same pessimism shows at hold: in run fp-1, 181 hold buffers stand
between ports and data inputs and 86 on paths to output ports, which
sign-off may not need. The one ``u_lane_hold`` end keeps over 180 ps.

The same comparison on release 4.0's layout (run fp-2, sign-off run
signoff-18 at 625 ps) puts 17 of its 19 kinds within 2 ps: every internal
kind but one within 0.6 ps (worst path +5.5 ps on both sides, a lane
accumulate), and ports to registers at 5.5 ps against 7.5 ps. The
registers-to-ports kind reads 38.1 ps in the flow and 91.9 ps in sign-off,
for the reason above, and the two ``u_lane_hold`` ends, whose worst path
starts at ``u_pair_product.out_valid``, read 157.9 ps against 166.9 ps.
Both differences lie on the flow's pessimistic side and far from the
worst path, and both stay open.

Continuous integration time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's ``make ci`` ran every target in one chain (29 min 50 s on
e6b0e5c), without the routed proof. Release 4.0's runs the simulations in a
chain of their own beside synthesis and the layout, runs the synthesized
netlist's proof and the early sign-off of the placed design beside the
routing stages, and ends with the routed proof. The table gives the time
of each target in ``.ci/run`` with an empty HOME on a clean checkout of
the release commit 0c2a009. That run went beside the release run's sign-off
at 709 ps and 625 ps on the same machine, so every figure is longer than
it would be alone, the layout stages most.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Time
     - Chain
   * - model-check, unit, bench-four-state, function
     - 3, 307, 13, 454 s
     - simulations, 777 s in all
   * - synth, layout, layout-check, layout-check-bad
     - 118, 79, 9, 10 s
     - layout
   * - equiv-built, early-placed
     - 53, 370 s
     - beside layout-final
   * - layout-final (tree to final stage)
     - 1,901 s
     - layout
   * - route-check, route-check-bad, equiv-routed
     - 6, 4, 78 s
     - layout
   * - ``.ci/run`` in all
     - 2,207 s (36.8 min), exit 0
     -

The layout chain sets the time, and in it the routing stages (the tree
stage, with its repair after the tree, is the longest). The cuts that this
release made are the parallel chains (the simulations, 777 s, and the early
sign-off, 370 s, off the critical path), one extraction fewer in the ECO
and final stages, and the proof of the synthesized netlist beside routing.
An earlier trial of the serial chain beside the sign-off of run fp-1 took
3,379 s. Under 25 minutes is not shown: no run of ``.ci/run`` on this
commit went alone.

Hand-off from the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's hand-off and its port slack section came from the record
checkout of commit 4f4fe2f with uncommitted sign-off settings ("4f4fe2f+dirty"
in ``doc/port_slack.rst``), whose layout equals the release run's byte for
byte (final.def ddee9998...); the 3.0 layout was not rebuilt for this
release, so that section stays as it was named, at tag v3.0. From release
4.0 ``make signoff`` builds the hand-off, runs its planted faults and the
port slack table's, and writes the port slack section last, all in the
release checkout, so the section names the release commit. The hand-off
carries ``power_1600_full.txt``, ``power_1600_idle.txt`` and
``power_1600_partial.txt`` beside the three reports at 709 ps, and its
manifest gives each report's mode and clock.

Port-register skew
~~~~~~~~~~~~~~~~~~

Release 3.0's 27.1 ps at sign-off (SS) was set by the west port registers
(``u_ingress.u_port.port_data[*]``), which are ungated and sit at the far
west end of the band, against a clk_dsp mean of 351.9 ps. The flow's own
extraction had read them 2 ps earlier (+25.3 ps), and its port skew step
left 17 of them over its 22 ps aim once their leaf buffers could grow no
further. Neither gate copies nor the SRAM clock offset set it: the egress
registers stood at -18 ps and the SRAMs hang on their own branches.
Release 4.0's step aims at 20 ps on sign-off's wires. In run fp-1 the
west registers came out of detailed routing at +25.9 ps, and one leaf
buffer sized up took all 33 registers under 20 ps (final -18.7 ps to
+17.9 ps). In run fp-2, without copies, the port registers stood within
18.3 ps after routing and the step changed nothing.

Copied clock gates in the new floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run fp-1 kept release 3.0's copies and run fp-2 built the tree without
them, from the same placed database. Both are on the 625 ps constraints,
the slack at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - fp-1, copies
     - fp-2, no copies
   * - Clock gates (copies)
     - 2,129 (1,674)
     - 455 (0)
   * - Clock tree buffers
     - 697
     - 1,901
   * - clk_dsp insertion at SS, after routing
     - 330.3 ps
     - 433.8 ps
   * - Setup after the tree
     - -4.4 ps, 1 end
     - -10.6 ps, 53 ends
   * - Setup at global route
     - +0.5 ps
     - -11.0 ps, 66 ends
   * - Setup after routing
     - +13.6 ps
     - +5.3 ps
   * - Setup final (hold FF)
     - +10.0 ps (+5.6 ps)
     - +5.5 ps (+4.2 ps)
   * - Standard-cell area
     - 18,251.9 um2
     - 17,682.4 um2

The copies bought 4.5 ps of setup at 625 ps and cost 569.5 um2 of cell
area and 5.4 mW at 709 ps (``make power-breakdown`` on each layout:
standard cells 60.27 mW with copies, clock network 24.19 mW; 54.84 mW and
19.67 mW without), and with them both the cell area and the power stay
above their targets (18,060.9 um2, 59.0 mW). Without them the layout still
meets 625 ps and proves equal to the RTL, so release 4.0 copies no gate.
Its setup at 625 ps is +5.5 ps, under the ECO's 10 ps aim: two ECO rounds
left 51 ends under the aim and the second gained nothing.

Release 4.0 layout
------------------

Run fp-2 is release 4.0's layout. Sign-off passed at both clocks
(signoff-17 at 709 ps and signoff-18 at 625 ps, recorded in
``runs/signoff.csv``), and so did every own check. A clean continuous
integration build of commit 40c1c0b rebuilt it byte for byte (final.def
3dc413b6...), with 8 threads where run fp-2 had 6. The first scan shift
check on it failed with 23,314 broken links, because a stage rerun in the
build folder had left the scan stage's chain list in place of the tree's;
with the layout's own list (the one the clean build wrote) it passed.

Release 3.0 against release 4.0
-------------------------------

Release 3.0 is its release run (signoff-15 and 16, own checks of that run,
area record above). Release 4.0 is run fp-2 with signoff-17 and 18, its own
checks and ``make area-record``. Worst paths are sign-off's at 625 ps and
the slow corner, by the census's kinds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * -
     - 3.0
     - 4.0
   * - Die, core (um2)
     - 81,251, 78,739
     - 71,876, 69,515
   * - Cells and macros over the core: floorplan, routed
     - 63.4%, 65.5%
     - 71.8%, 73.7%
   * - Density: channels A, B, C, band, east region
     - 41.4, 42.0, 47.9, 43.4, 41.9%
     - 49.6, 49.4, 62.0, 57.4, 50.9%
   * - Standard-cell area (um2)
     - 18,060.9
     - 17,682.4
   * - Logic, flops (um2)
     - 6,960.6, 9,281.0
     - 6,956.9, 9,279.1
   * - Clock gates with copies, clock tree with SRAM taps (um2)
     - 572.3, 110.3
     - 136.9, 306.8
   * - Repair buffers and remapped gates, hold buffers (um2)
     - 916.1, 57.6
     - 768.8, 88.4
   * - Cells placed, flops
     - 96,286, 25,355
     - 95,384, 25,355
   * - Hold buffers, clock gates (copies), tree buffers
     - 723, 1,932 (1,477), 531
     - 1,115, 455 (0), 1,927
   * - clk_dsp insertion, SS and FF (sign-off)
     - 351.9 ps, 222.9 ps
     - 433.7 ps, 267.5 ps
   * - Wire length
     - 1,066,136 um
     - 1,082,241 um
   * - Global route: tracks over the adjusted capacity, tightest spot
     - 181, 103% (channel C)
     - 1,066, 108% (channel A)
   * - Setup at 709 ps and at 625 ps (SS)
     - +61.8 ps, +0.1 ps
     - +60.1 ps, +5.5 ps
   * - Hold FF, SS
     - +4.3 ps, +10.5 ps
     - +4.2 ps, +16.5 ps
   * - Port-register skew (sign-off, SS)
     - 27.1 ps
     - 18.3 ps
   * - Worst at 625 ps: lanes, pair product, correction, compare
     - 13.4, 13.6, 15.9, 21.1 ps
     - 5.5, 6.6, 5.6, 6.2 ps
   * - Worst at 625 ps: SRAM writes, gate enables, slab control
     - 11.6, 32.5, 12.7 ps
     - 9.8, 10.0, 6.1 ps
   * - Worst at 625 ps: ports in, ports out
     - 10.0, 75.4 ps
     - 7.5, 91.9 ps
   * - SLVT share
     - 9.1%
     - 7.7%
   * - Standard cells at 709 ps: clock, registers, combinational
     - 12.55, 19.48, 26.70 mW (58.73)
     - 9.39, 19.42, 26.04 mW (54.84)
   * - Standard cells at 625 ps: clock, registers, combinational
     - 14.16, 22.08, 30.27 mW (66.51)
     - 10.62, 22.00, 29.52 mW (62.14)
   * - Clock network by the breakdown at 709 ps
     - 22.84 mW
     - 19.67 mW
   * - Idle, partial load at 709 ps and 625 ps
     - 5.7%, 29.9%; 5.6%, 29.7%
     - 5.1%, 29.4%; 5.0%, 29.3%
   * - Static IR, worst rail, 709 ps and 625 ps
     - 0.94%, 1.07%
     - 0.89%, 1.00%

The shorter wires saved little by themselves: the total wire grew by 1.5%
because the tree without copies has 1,396 more buffers, and combinational
power moved by 0.7 mW at 709 ps. Almost all of the 3.9 mW saved at 709 ps
(4.4 mW at 625 ps) is the clock network, which lost the 1,477 gate copies
and their enables, and a deeper tree of buffers costs less than the copies
did. The target on cell area was met with 378.5 um2 to spare, the die goal
with 124 um2.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
0c2a009 (tag v4.0) with an empty ``build/`` and 8 threads, from 07:22 UTC.
It rebuilt run fp-2's layout byte for byte (final.def 3dc413b6...).
signoff-19 (709 ps) and signoff-20 (625 ps) gave SIGNOFF PASS with the
release bars, 29 checks each, goals met and record 21 of 21, with the
figures of signoff-17 and 18. Every own check passed in the same command
(SLVT 7.7%, gating 97.9%, port skew at SS and FF, power at 709 and 625 ps
with idle and partial load, four-state reset on RTL and netlist, scan shift
through 16 chains, power breakdown). In the same checkout ``make
handoff`` passed its views check with both clocks' views and the six power
reports, ``make handoff-bad`` failed on each of its 10 planted faults,
``make port-slack-table-bad`` failed on both of its faults, and ``make
port-slack-table`` wrote ``doc/port_slack.rst``, committed from that
checkout. The command ended with exit 0 after 10,363 s (172.7 min). The
hand-off LEF equals the one that ``doc/pin_moves.rst`` was made from.

