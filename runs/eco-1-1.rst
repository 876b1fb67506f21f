Release 1.1 ECO: decision ties (eco-1, signoff-6, signoff-7)
============================================================

Release 1.1 changes the decision rule: of the folds that share the largest
metric, the one nearest zero wins, the negative one first (0, -1, +1, -2,
+2, ..., -5, +5, -6). Release 1.0.1 gives a tie to the lowest fold, so a cell
without signal reports fold -6. The change is made as an ECO on the released
routed database (route-5b, ``build/layout/final.odb``), by ``make
eco-layout`` (``flow/eco.mk``) with 8 threads, and signed off with its own
configuration ``signoff/spey_dpc_eco.toml``.

The RTL orders the leaves of the compare tree by preference (plan, Fold
decision). Every node keeps its left input unless the right one is strictly
greater, so the leftmost of the largest metrics wins. The holding register
of leaf e takes the metric of fold ``leaf_fold(e)``, and each leaf's
constant fold is ``leaf_fold(e)``. The compare logic and its pipeline are
unchanged.

Netlist difference
------------------

``scripts/eco_diff.py`` synthesizes nothing. It reads the released final DEF
and the netlist that synthesis made of the patched RTL in the patched copy
(``make eco-synth``), and simulates both over 512 random patterns of
register states and inputs, with ``scan_en`` and ``scan_mode`` at 0. Of the
30,182 register next states, clock-gate enables, macro inputs and output
ports that the two netlists share, 405 differ:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - New data input, found on a net of the released layout
   * - ``u_decide.held_metric[e][b]``
     - 384
     - the inverter after ``u_lanes.lane_slot[leaf_fold(e)+6].u_lane.metric[b]``,
       which fed ``held_metric[leaf_fold(e)+6][b]`` before
   * - ``u_decide.compare_stage[0].winner_fold[p][b]``
     - 21 of 24
     - the QN net of ``compared_lower_wins[p]`` or an existing inverter of
       it; 18 of these bits had a tie cell before

Every new function already exists on a net of the released layout, in the
polarity needed, so no cell is added. For each changed register the script
moves one pin: the register's D pin (195 registers), or the input of the
hold-buffer chain that feeds that register alone (210 holding bits), so that
the hold buffers stay in the path. 405 pins move between 414 nets. The 18 tie
cells that fed constant fold bits are left in place without a load. The
script applies the edits to its own netlist and simulates again over fresh
patterns: every compared function then equals the patched netlist's.
``make eco-diff-bad`` swaps the new nets of two edits, and that comparison
fails (``eco_diff: FAIL, 2 registers or ports still differ after the
edits``).

Placement and routing
---------------------

No cell is added, moved, resized or removed, so the placement, the fill and
the clock tree are the released ones. ``flow/eco_edit.tcl`` finds each
instance and net of ``build/eco/diff/edits.txt`` by name, checks that the
pin is still on the old net, moves it and takes the wires off the 414
touched nets (``edited.odb``). ``flow/eco_route.tcl`` routes them in a
scratch session in which every other net's wires are turned into special
wires, which the router keeps as they are, since it otherwise reroutes
neighbours and clock trunks as well. ``scripts/eco_splice.py`` puts the new
wires of the touched nets into the edited design, and fails if a net that is
not touched comes back routed or a touched net has other pins. The frozen
flow's final stage then checks the routes, writes the netlist and extracts.

::

  eco: 405 pins moved, 414 nets touched
  eco: 100644 nets held as special wires (2541505 shapes), 414 nets to route
  final antennas: 0 nets

The global router routed 396 nets with 17,024 um of wire and 4,526 vias.
The detailed router's first pass left 34 markers and its sixth none.

The 18 tie nets have one pin and need no wire. The edits, the route, the
splice and the final stage took under three minutes. This layout, eco-1,
was built before commit 7c7f61c from the edit, route, merge and final
scripts of that commit, and later runs of ``make eco-layout`` left it as it
was, since their inputs' content was the same. The touched nets now
run from the lanes' metric registers to the holding registers of other
lanes, up to about 100 um further (picture below). Their wires add 14,780 um
to the design's 1,200,760 um.

.. image:: eco-1-1.png
   :width: 480
   :alt: the ECO layout with the rerouted nets in red over the faded cells

``make eco-picture``, by ``flow/picture_units.py`` from the ECO's final DEF:
the rerouted nets in red over the cells by unit, faded (lanes orange,
decision yellow).

Frozen figures against their goals
----------------------------------

The goals were written into ``signoff/spey_dpc_eco.toml`` from the netlist
difference, before the ECO sign-off ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - signoff-7
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - nets_rerouted
     - at most 414
     - 414

[frozen] keeps ports, pins, pin order, outline, clock tree, placement and
base layers, and all seven items passed: the change is in the metal and via
layers alone.

Timing and power before and after
---------------------------------

Before is the release run signoff-5 of 1.0.1 (same layout as route-5b);
after is signoff-7 and the own checks on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (signoff-5)
     - 1.1 ECO (signoff-7)
   * - Setup, worst, SS
     - +19.7 ps
     - +19.0 ps
   * - Hold, worst, FF
     - +4.4 ps
     - +4.7 ps
   * - Hold, worst, SS
     - +12.0 ps
     - +12.0 ps
   * - Rewired paths, setup at SS and hold at FF (flow timing)
     - +383.1 ps, +12.7 ps
     - +294.8 ps, +14.7 ps
   * - Full-load power, block estimate
     - 134.758 mW (62.758 mW cells)
     - 135.090 mW (63.090 mW cells)
   * - Idle and partial load, of full load
     - 4.9%, 29.1%
     - 4.8%, 29.1%
   * - Wire length
     - 1,200,760 um
     - 1,215,540 um

The rewired paths' figures come from a timing session on each final
database with its extracted parasitics, to the 408 data pins of the holding
and first-stage fold registers.

Metal-only and spare cells
--------------------------

This change was made in metal alone, without spare cells, because every
function it needs already existed in the released layout: each lane's
metric exists after an inverter that feeds one holding register, and each
first-stage compare result exists in both polarities. The leaf order was
chosen for that reason. Giving the tie to the preferred fold in the compare
nodes instead would have needed new logic: a strict comparison at five of
the eleven nodes (the carry-in term of each comparator's lowest bit, one
gate each) and a fold preference at two nodes (about eight gates each on the
4-bit folds), about 21 gates next to ``u_decide``.

The 1.0 layout has no spare cells. A later base revision should carry spare
groups for such changes: about 40 groups of ten cells (two inverters, two
NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and a 2-input multiplexer),
about 400 cells or 0.5% of the design, one group in each 45 um square of the
logic area, placed after global placement with their inputs tied and kept
from optimization. Spare flops stay out of them, since a kept flop stops the
clock tree builder. The 18 unloaded tie cells of this ECO can serve later
edits as constants.

Sign-off
--------

signoff-7 is ``signoff run signoff/spey_dpc_eco.toml --record`` on commit
e0f5a99 (patch with the extended ties run). The equivalence check of the
project (``make eco-equiv``) proves the ECO netlist equal to the patched
RTL (exit 0).

The first ECO sign-off run, signoff-6, ran on the same layout from the
working tree before the ECO's files were first committed (7c7f61c). It failed three checks, each for a
cause outside the design: ``power`` and ``ir`` because the configuration
named the workload run ``test=workload`` while the ECO bench's runs carry
the case folder as a second plusarg (now given as plusargs), and one
gate-level run of ``gatesim`` because a concurrent ``make eco-src`` emptied
the case folder of the copy while the run read it (the copy is now updated
only where content changes).
