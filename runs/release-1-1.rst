Release run of 1.1 (signoff-8, signoff-9)
==========================================

The release run of 1.1 ran on a clean clone of commit 50c4394, which the tag
v1.1 names, with ``build/`` a link to an empty folder and 8 threads::

  make signoff SIGNOFF_FLAGS=--release

``make signoff`` rebuilt the frozen layout from synthesis on, ran ``signoff
run signoff/spey_dpc.toml --release`` (signoff-8) and every own check
(``make -k checks``), and then the release 1.1 ECO: the patched copy, its
model checks, unit benches and testbench in two and four states, the ties
run on the frozen RTL (which must fail), the ECO's synthesis, netlist
difference, edits, routing and final stage, its proof against the patched
RTL, ``signoff run signoff/spey_dpc_eco.toml --release`` (signoff-9) and the
own checks on the ECO layout. It started at 08:09 UTC on 2026-12-23 and
ended at 10:01 (112 minutes), with exit status 0. ``runs/signoff.csv``, which both record checks compare,
was committed before the run and is unchanged.

Layout rebuilds
---------------

The frozen layout is rebuilt byte for byte as route-5b (release 1.0 and
1.0.1), and the ECO layout byte for byte as eco-1. The routers ended with
0 violations::

  b0d955e83bc9f62892b772c4f51998e08fca2b8baea9b55428474cc4d774a8f4  build/layout/final.def
  1e914903d3509661223eaa901dc620a457a52459150de4014edf3d7b6f975466  build/layout/final.gds
  9838e959a32d4dcae970477b24a898a0f9253dc824dc0245c24a10c39186314b  build/eco/layout/final.def
  8b78e3b658e3777167d34fc6ce6306003da055d1455a239bb3fa49e29bfad35b  build/eco/layout/final.gds

The equivalence check of ``make eco-equiv`` proved the ECO netlist equal to
the patched RTL (exit 0). The ECO steps printed::

  eco_diff: 405 registers changed, 405 pins rewired, 414 nets touched, 0 cells added, 18 cells left without loads
  eco: 405 pins moved, 414 nets touched
  eco: wires removed from 414 nets

Sign-off of the frozen design (signoff-8)
-----------------------------------------

::

  SIGNOFF PASS spey_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s

Setup +19.7 ps, hold +4.4 ps, power 181.4 mW: the figures of signoff-5.

Sign-off of the ECO (signoff-9)
-------------------------------

::

  SIGNOFF PASS spey_dpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  equiv        6 of 6 items passed, 308 s
  PASS  frozen       7 of 7 items passed, 416 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s

[frozen] found 0 changes in ports, pins, pin order, outline, clock tree,
placement and base layers. Its figures met their goals: cells added,
removed, moved and resized 0, nets rerouted 414 (goal at most 414). Setup
+19.0 ps, hold +4.7 ps (FF) and +12.0 ps (SS), port-register skew 16.5 ps,
IR drop VDD 0.63% and VSS 0.86%, power 181.7 mW, coverage 99.55% of lines
and 99.57% of branches, mutants 28 of 30 and 19 of 20: the figures of
signoff-7.

Own checks
----------

On the frozen layout::

  check_slvt: PASS, SLVT 14.0% of 94679 cells (limit 25%)
  check_gating: PASS, 98.4% of 25246 flops behind a clock gate (limit 90%)
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the slow corner
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the fast corner
  handoff_power: PASS, idle and partial-load standard-cell power within their limits (estimates)
  RESET CHECK PASS (RTL and netlist)
  scan_shift: PASS, a 16-chain pattern emerged intact

On the ECO layout, with the patched RTL and bench:

::

  check_slvt: PASS, SLVT 14.0% of 94679 cells (limit 25%)
  check_gating: PASS, 98.4% of 25246 flops behind a clock gate (limit 90%)
  check_port_skew: PASS (farthest -15.3 ps at the slow corner, -5.8 ps at the fast one)
  handoff_power: PASS, idle 4.8% and partial load 29.1% of full load (135.090 mW, estimates)
  RESET CHECK PASS (patched RTL, its synthesized netlist and the ECO's layout netlist)
  scan_shift: PASS, a 16-chain pattern emerged intact
  floorplan and scan targets met (on the ECO's final DEF)

The patched bench on the patched RTL passed all twelve runs in two and four
states, and the ties run failed on the frozen RTL at its first tie::

  ties: MISMATCH output slab 1 (case slab 0) cell 0 beat 95: tuser fold expected 0 got -6, metric expected 0 got 0
  eco-bench-frozen: the frozen RTL fails the ties run, as it must

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on another clean clone of 50c4394, run
beside the release run, passed in 1,821 s. It now also applies the patch to
a copy and runs the patched model checks, unit benches and testbench, and
the ties run on the frozen RTL, which fails as it must.

Hand-off and planted faults
---------------------------

In the same clone after the run: ``make handoff`` wrote 24 files
(check_views: PASS, manifest at commit 50c4394); ``make eco-handoff`` wrote
24 files from the ECO database (check_views: PASS, manifest naming "ECO
decision_ties (release 1.1)" and commit 50c4394); ``make eco-view-diff``
gave the differences of the integration notes (Release 1.1): LEF 0
differences, pin order aside, and the largest Liberty difference 5.66 ps at
slow and 2.91 ps at fast on the ``m_axis_tvalid`` clock-to-output arc.
``make -k checks-bad handoff-bad eco-diff-bad`` failed every check on its
bad input, as it must.
