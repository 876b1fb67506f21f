Release run of 1.0.1 (signoff-5)
================================

Run signoff-5 is the release run of release 1.0.1. It ran on a clean clone
of commit 07720db, which the tag v1.0.1 names, with ``build/`` a link to an
empty folder and 8 threads::

  make signoff SIGNOFF_FLAGS=--release; make handoff

``make signoff`` rebuilt the layout from synthesis on, ran ``signoff run
signoff/spey_dpc.toml --release`` and then every own check (``make -k
checks``). The whole command took 69 minutes (02:59 to 04:08 UTC, 2026-12-23)
and ``make handoff`` 15 more. ``runs/signoff.csv``, which the record check
compares, was committed before the run and is unchanged.

Layout rebuild
--------------

The rebuilt final DEF and GDS are byte for byte those of route-5b
(release 1.0)::

  b0d955e83bc9f62892b772c4f51998e08fca2b8baea9b55428474cc4d774a8f4  final.def
  1e914903d3509661223eaa901dc620a457a52459150de4014edf3d7b6f975466  final.gds

The detailed router and the ECO stage's router ended with 0 violations
(``build/layout/logs/route.log``, ``eco.log`` and ``final.log``).

Sign-off
--------

The check lines of the run, without their notes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  design       14 of 14 items passed, 49 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 125 s
  PASS  crossings    6 of 6 items passed, 210 s
  PASS  coverage     3 of 3 items passed, 258 s
  PASS  equiv        6 of 6 items passed, 277 s
  PASS  mutants      2 of 2 items passed, 495 s
  PASS  lvs          7 of 7 items passed, 651 s
  PASS  gatesim      22 of 22 items passed, 944 s
  PASS  grid         7 of 7 items passed, 962 s
  PASS  placement    4 of 4 items passed, 982 s
  PASS  macros       7 of 7 items passed, 1225 s
  PASS  electrical   13 of 13 items passed, 1322 s
  PASS  parasitics   3 of 3 items passed, 1331 s
  PASS  slack        42 of 42 items passed, 1336 s
  PASS  corners      11 of 11 items passed, 1336 s
  PASS  drc          3 of 3 items passed, 1436 s
  PASS  power        4 of 4 items passed, 1486 s
  PASS  rtl          7 of 7 items passed, 1614 s
  PASS  exceptions   3 of 3 items passed, 2043 s
  PASS  constrained  19 of 19 items passed, 2044 s
  PASS  clocks       16 of 16 items passed, 2044 s
  PASS  sdc          23 of 23 items passed, 2044 s
  PASS  ir           2 of 2 items passed, 2068 s
  PASS  routing      6 of 6 items passed, 2646 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS spey_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_lanes=12 bench_cycles_per_cell=96 bench_power_from_ns=9516.9
    bench_power_to_ns=18109 synth_cells=82305 die_area_um2=81251
    core_area_um2=78739 cell_area_um2=17663 wire_length_um=1.2008e+06
    power_mw=181.41 period_ns=0.709 setup_slack_ns=0.019663
    hold_slack_ns=0.004421 timed_endpoints=1.1061e+05 exceptions=12
    excepted_endpoints=1344 max_delays_ns=0.709 cell_cycles_times_lanes=1152

Further figures of the same run's report: hold +12.0 ps at SS and +4.4 ps at
FF in both modes, port-register skew 16.7 ps, clock slew 42.7 ps, IR drop
VDD 0.63% (4.4 mV) and VSS 0.86% (6.0 mV) at the 435 VDD and 406 VSS feed
points, coverage 99.55% of lines (1,338 of 1,344) and 99.57% of branches
(698 of 701), mutants 28 of 30 and 19 of 20 in control logic. The mutation
check names the survivors 16, 25 and 103, as run mut3 did (runs, Mutant
survivors). The size check notes 82,227 cells of the 168,000 planned.

Own checks
----------

``make -k checks`` in the same command, all passed::

  check_slvt: PASS, SLVT 14.0% of 94679 cells (limit 25%)
  check_gating: PASS, 98.4% of 25246 flops behind a clock gate (limit 90%)
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the slow corner
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the fast corner
  handoff_power: PASS, idle and partial-load standard-cell power within their limits (estimates)
  RESET CHECK PASS   (RTL)
  RESET CHECK PASS   (netlist)
  scan_shift: PASS, a 16-chain pattern emerged intact

Port-register skew on the extracted parasitics: clk_dsp 15.8 ps at the slow
corner and 5.6 ps at the fast one, clk_fab 8.8 ps and 4.3 ps. Power at the
typical corner on the extracted parasitics::

  run                     window ns annotated  cells mW  SRAMs mW estimate mW  ratio  limit
  full load        9516.9-  18108.6    100.0%    62.758    72.000     134.758 100.0%
  idle             9658.5-  11785.5    100.0%     3.051    72.000      75.051   4.9%    15%
  partial load    18108.6-  35533.0    100.0%    18.275    72.000      90.275  29.1%    40%

Hand-off
--------

``make handoff`` wrote 24 files at commit 07720db with the layout
``final.odb 5c5f2ce4dc4d`` into ``build/handoff``. Its views check ended
``check_views: PASS``. Each hand-off SDC, read alone in a fresh session
from the hand-off folder, gave the port slacks of the signed-off
constraints within 0.001 ps in func and shift at the slow and fast corners
(295 ports and clocks each).

Planted faults and the survivors' runs
--------------------------------------

Right after, on the same clone and build: ``make -k handoff-bad`` (all seven
planted faults failed the views check: pin-edge, bundle, direction,
timing, physical, sdc-source and sdc-delay, the last at -1.321 ps alone
against +18.679 ps signed off at ``m_axis_tready``), ``make -k checks-bad``
(every own check failed on its bad input) and ``make -k survivors`` (the
internal checks pass on the RTL in two and four states; mutant 16 fails
``rst_dsp`` and mutants 25 and 103 fail ten of the eleven runs; no port
differs for the three in the co-simulation, while the planted short hold
gives 255,719 differing cycles; the six property tasks end as expected,
the two planted ones failing as they must: a decision gate hold of 5 cycles
instead of 9, and the table writes of mutant 16).

Not part of this run: the property that the correction issues only from a
ready rotation table half stays undecided (runs, Mutant survivors).
