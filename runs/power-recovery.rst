Power recovery for release 2.0
==============================

Release 2.0 is a new base layout on all layers, with release 1.1's function
in the RTL, and it aims at a full-load standard-cell power of at most
56.8 mW, 10% below release 1.1's 63.09 mW. The figure is the power check's
(``make check-power``): the routed netlist's workload run, its full-load
window (9516.9 to 18108.6 ns), the typical corner and the extracted typical
parasitics.

Where the power of release 1.1 goes
-----------------------------------

``make power-breakdown`` splits the same computation by class and by unit
(``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py``). The
timer's per-instance power is kept, so the classes add up to the check's
total, and the script fails if they do not. The breakdown below was read on
the release 1.1 ECO layout (final.def 9838e959..., built by commit 50c4394)
with the activity of that layout's own power check. The method, as the
report states it:

- Register clock pins: each register's internal power is read a second time
  in the same session, with every pin but the clock held at zero
  transitions, so that only the clock pin's energy remains. The pin-load
  share of the clock nets' switching power is added.
- Clock nets' switching power is split by the timer's wire and pin
  capacitance.
- Scan loads: the SI pin capacitance, plus 0.1906 fF/um (214.76 pF over
  1,126.7 mm of routed signal wire) times the distance from the SI pin to the
  nearest other pin of the net, as a share of that net's switching power.
  This is an estimate, not an extraction of the scan branch.
- Units: registers and gates by name. Combinational, repair and hold cells
  go to the unit of most of the registers, gates, macros and ports that
  their output reaches first.

::

  class                                                cells        mW    share
  Clock tree cells, wires and non-register inputs       2222    10.663   16.90%
  Clock gates (ICG internal and leakage)                1607     1.605    2.54%
  Register clock pins (count of pins)                  25246    12.864   20.39%
  Registers (data, output nets, leakage)               25246     9.243   14.65%
  Scan loads on register outputs (count of nets)       24018     0.804    1.27%
  Hold buffers                                          1536     0.340    0.54%
  Timing repair buffers                                 9235     6.842   10.84%
  Other combinational cells                            54833    20.730   32.86%
  Standard cells                                       94679    63.090  100.00%

  Clock network 25.131 mW (39.83%):
    tree cells internal and leakage 4.587 mW
    clock net switching, wire 2.673 mW
    clock net switching, tree inputs 0.783 mW
    clock net switching, gate inputs 2.413 mW
    clock net switching, macro clock pins 0.207 mW
    clock gates internal and leakage 1.605 mW
    register clock pins, internal 10.714 mW, pin load switching 2.150 mW

By unit (register column with the scan share, combinational with repair and
hold cells, clock with gates, tree and clock pins):

::

  unit                                cells   reg mW  comb mW clock mW  total mW   share
  slab slices (6)                     39931    2.015    6.686    6.990    15.691  24.87%
  lanes (12)                          21994    3.169   12.066    6.042    21.277  33.72%
  u_lanes (shared)                      903    0.751    0.405    1.438     2.594   4.11%
  u_correct                            5178    1.127    2.303    2.198     5.629   8.92%
  u_pair_product                       4205    0.847    2.366    1.468     4.681   7.42%
  u_phase_gen                          2515    0.580    1.188    0.945     2.713   4.30%
  u_pair_seq                           2256    0.265    0.809    1.208     2.282   3.62%
  u_ingress                            2134    0.471    0.590    0.984     2.046   3.24%
  u_egress                             1938    0.442    0.309    0.843     1.595   2.53%
  u_correct_feed                        968    0.145    0.506    0.411     1.063   1.68%
  u_decide                             4114    0.122    0.376    0.454     0.952   1.51%
  u_rotation_table                     2377    0.062    0.111    0.357     0.530   0.84%
  other units, top, shared clock tree   6166    0.048    0.197    1.793     2.038   3.23%

Other lines of the report that the levers below rest on:

- Leakage is 0.24 mW of the 63.09 mW at the typical corner. SLVT cells
  (13,283, all combinational) take 10.76 mW. Their internal energy per edge
  is 10 to 15% above LVT's in the kit's tables (BUFx4f), and RVT's 3% below.
- Flops by drive: SDFHx1 22,879 (12.54 mW), SDFHx2 1,281 (3.63 mW), SDFHx3
  173 (0.67 mW), SDFHx4 909 (3.92 mW, 2.37 mW of it at the clock pin). The
  SDFHx4 flops have a median fanout of 2 and a median output load of
  4.2 fF. Their clock-pin energy per edge is about 1.5 times SDFHx1's.
- Scan: 23,929 functional output nets also drive a scan input. The scan
  wire is about 100 mm by the nearest-pin estimate, and 125 mm as the sum of
  the links' half-perimeters.
- Clock gates: at full load, 369 gates are open in over 95% of cycles, and
  their registers take 12.0 mW at the clock pin. Registers clocked every
  cycle whose output seldom changes take little of it: the 255 ungated
  ``clk_dsp`` registers 0.56 mW, ``u_pair_seq.pair_select`` (96 bits)
  0.17 mW, the 32-bit event counters of the ingress and egress 0.17 mW.
  Most of the clock-pin power is in lane and slice data registers that take
  a new value in most cycles (``metric``, ``term_carry``, ``term_sum``,
  ``addend``, the candidates), where no enable can hold the clock.

Levers and expected savings
---------------------------

Written before the first run's power was read. Each saving is from the
breakdown above, against release 1.1's 63.09 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Lever
     - Reason from the breakdown
     - Expected saving
   * - Synthesis prices power by the workload's port activity
     - SLVT cells cost 10.76 mW and their edges 10 to 15% more than LVT.
       Gates and sizes are then chosen by what moves.
     - 0.5 to 1.5 mW
   * - Power recovery at global route: smaller cells and slower thresholds
       where setup slack exceeds 20 ps
     - Repair buffers 6.84 mW, SDFHx2 to SDFHx4 flops 8.2 mW, SLVT cells
       10.76 mW, all sized for slack that the final layout no longer needs
       (setup +19 ps at sign-off).
     - 1.5 to 3 mW
   * - Placement density 0.70 in place of 0.60
     - Wire carries most of the switching power: 214.8 pF of signal wire
       against the cells' pin loads, and 2.67 mW of clock wire.
     - 0.5 to 1 mW
   * - Scan order with arrival windows of 10 ps in place of 5 ps
     - Scan loads cost 0.80 mW. Wider windows let each chain sweep its
       region fewer times.
     - 0.2 to 0.4 mW
   * - Clock tree: leaf clusters and buffer sizes (if the above fall short)
     - Tree cells 4.59 mW, of which the largest buffers (BUFx12f, BUFx16f,
       BUFx24) take most.
     - 0.5 to 1 mW

The first four together were expected to give 2.7 to 5.9 mW, so the clock
tree lever was held ready. An RTL change for the registers that hold while
their gate is open was not planned: the breakdown puts under 1 mW there.

Runs
----

Each run is a clean synthesis and layout at the stated commit of the
levers, its own power check on the routed block, and the flow's timing on
the extracted routes. Runs power-2 to power-7 ran with 7 router threads and
power-1 with 8, so that they could go two at a time. The release layout was
then built again with the committed 8 threads (Results).

.. list-table::
   :header-rows: 1
   :widths: 10 36 9 8 8 8 9 9 9

   * - Run
     - Levers
     - Power mW
     - Clock
     - Reg.
     - Comb.
     - Setup ps
     - Hold FF
     - Wire mm
   * - power-1
     - none: release 1.1's RTL on the 1.0.1 flow
     - 62.91
     - 13.16
     - 21.20
     - 28.55
     - +20.6
     - +5.4
     - 1,167
   * - power-2
     - synthesis priced by power, weight 1
     - 59.65
     - 13.57
     - 20.84
     - 25.23
     - +10.9
     - +4.7
     - 1,159
   * - power-3
     - density 0.70, scan windows 10 ps, power recovery at global route
     - 63.97
     - 13.06
     - 22.50
     - 28.40
     - +24.5
     - +4.7
     - 1,149
   * - power-4
     - power-2 and power-3
     - 58.59
     - 12.66
     - 20.75
     - 25.18
     - +23.2
     - +4.5
     - 1,110
   * - power-5
     - power-2, flops up to SDFHx2
     - 59.85
     - 13.29
     - 19.38
     - 27.19
     - +27.9
     - +5.5
     - 1,166
   * - power-6
     - power-4, weight 3, flops up to SDFHx2
     - 56.22
     - 9.03
     - 19.64
     - 27.54
     - +13.3
     - +7.6
     - 1,060
   * - power-7
     - power-6, spare groups, threshold recovery after the ECO
     - 53.75
     - 9.03
     - 19.62
     - 25.10
     - +10.0
     - +4.7
     - 1,059

What the runs showed:

- Synthesis priced by power (power-2) took 3.3 mW off the combinational
  cells. It chose 0.5% SLVT cells against 4.4%, for 2.6% more cell area.
  With a weight of 3 (power-6) it put many registers behind one gate and
  let the tree builder buffer behind it: 462 clock gates against 1,618.
  Every gate's clock pin loads 2.27 fF, four flops' worth, on a net that
  toggles every cycle, so the clock network fell by 4.5 mW and the wire by
  9%, with 98.4% of the flops still gated.
- The router's power recovery (``repair_timing -recover_power``) resized no
  cell. A trial on power-2's routed ECO database, with and without the
  router's power pricing of the workload's ports, reported 0 cells resized
  and left the area unchanged. What it did in power-3 was to rebuild logic
  cones (2,537 in its log). It stays in the flow, where it cost nothing,
  but the saving of power-4 over power-2 (1.06 mW) comes from the shorter
  wires (-4%) of the denser placement. Scan windows of 10 ps changed little,
  because the chains already spanned three or four windows.
- power-3 alone was 1.06 mW above power-1: its timing repair sized 2,042
  flops up to SDFHx4 against 1,373, so the flop bar followed. On its own
  (power-5) the bar moved 1.5 mW from the registers into 2.0 mW of repair
  logic, and it was kept only because power-6 and power-7, which carry it,
  met the target.
- Threshold recovery (``flow/vt_recovery.tcl``) was written because the
  router's recovery did nothing. On the extracted routes after the ECO, it
  takes the cells on no path under a slack step to the slower flavour of
  the same footprint (the flavours differ only in their implant layers, so
  no wire moves), times the design again and puts back the changed cells
  of every path that fell under 10 ps. In power-7 it changed 34,768 cells
  (SLVT to LVT above 40 and 20 ps, LVT to RVT above 60 ps) and put back
  7,042, for 2.47 mW. The setup slack fell to the 10 ps margin, as meant.
- The spare groups add 440 cells (400 spares and 40 tie cells), with
  leakage only, since every input is tied.

Not run: the levers one at a time on the final synthesis. The table above
shows each one's share only where two runs differ by it alone (power-1 to
power-2, power-2 to power-4, power-2 to power-5). power-6 to power-7 adds
both the spares and the threshold recovery, and the spares draw leakage
only.

After power-7, sign-off of the same layout (before its slews were mended)
found 22 output pins over the 320 ps slew limit at the slow corner, all
buffers that the threshold recovery had slowed. The recovery now keeps
buffers and inverters in their flavour and puts back any changed cell that
drives, or feeds the driver of, a slew above the repair's margin (288 ps).
The next layout, with the pins taken from the committed pin table, had 13
port registers of the west port slice 31.3 ps after the mean clock arrival
at the slow corner, over the 30 ps limit: synthesis had put them behind a
gate shared with many others. Synthesis now leaves that slice ungated (it
loads in every cycle of a stream), and the next layout had them at +21 ps.

Results
-------

The release layout (run signoff-10, commit a0994cd, from a clean checkout
with an empty ``build/``) against release 1.1's ECO layout. Power is the
power check's and the breakdown's, the rest sign-off's unless marked. The
scan wire is the breakdown's estimate, the clock wire capacitance the sum of
the extracted wire capacitance of every net that a clock tree cell or gate
drives.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.1 (signoff-9, ECO layout)
     - 2.0 (signoff-10)
   * - Clock tree cells and wires, mW
     - 10.66
     - 6.30
   * - Clock gates, mW
     - 1.60
     - 0.57
   * - Register clock pins, mW
     - 12.86
     - 12.18
   * - Registers, mW
     - 9.24
     - 8.37
   * - Scan loads, mW
     - 0.80
     - 0.76
   * - Hold buffers, mW
     - 0.34
     - 0.53
   * - Timing repair buffers, mW
     - 6.84
     - 5.86
   * - Other combinational, mW
     - 20.73
     - 19.06
   * - Spare cells (leakage), mW
     - 0.00
     - 0.00
   * - Standard cells, mW
     - 63.09
     - 53.62
   * - Slab slices (6), mW
     - 15.69
     - 10.90
   * - Lanes (12), mW
     - 21.28
     - 18.49
   * - Lane array, shared, mW
     - 2.59
     - 2.16
   * - Correction, mW
     - 5.63
     - 5.34
   * - Pair product, mW
     - 4.68
     - 4.43
   * - Phase generator, mW
     - 2.71
     - 2.63
   * - Pair sequencer, mW
     - 2.28
     - 2.27
   * - Ingress, mW
     - 2.05
     - 2.09
   * - Egress, mW
     - 1.59
     - 1.70
   * - Correction feed, mW
     - 1.06
     - 0.82
   * - Decision, mW
     - 0.95
     - 0.53
   * - Rotation table, mW
     - 0.53
     - 0.44
   * - Other units, top, shared tree, spares, mW
     - 2.04
     - 1.81
   * - Setup, SS (sign-off)
     - +19.0 ps
     - +4.4 ps
   * - Hold, FF (sign-off)
     - +4.7 ps
     - +6.2 ps
   * - Hold buffers
     - 1,536
     - 2,289
   * - Scan wire, nearest-pin estimate (half-perimeter)
     - 100.3 mm (125.0 mm)
     - 65.9 mm (88.4 mm)
   * - Clock tree cells, clock gates
     - 2,222, 1,607
     - 1,891, 447
   * - Clock wire capacitance
     - 14.74 pF
     - 9.80 pF
   * - SLVT share of cells
     - 14.0%
     - 4.2%
   * - Placed cells
     - 94,679
     - 95,867
   * - Wire length (sign-off)
     - 1,215,540 um
     - 1,067,367 um
   * - Static IR drop, worst rail (sign-off)
     - 0.86%
     - 0.98%

The full-load standard-cell power is 53.62 mW, 15.0% below release 1.1 and
3.2 mW under the 56.8 mW target. The clock network gave most of it (25.13
to 19.05 mW), then the combinational and repair cells (27.57 to 24.92 mW).
Sign-off read 52.96 mW of standard cells and 172.3 mW in all, within its
goals of 56.1 and 175.5 mW. The setup slack at sign-off is +4.4 ps, against
the flow's +10.0 ps on its own extraction, so the threshold recovery's
10 ps margin leaves little in hand. The hold buffers rose from 1,536 to
2,289, because slower cells and the denser placement moved the shift paths'
arrivals, and they cost 0.53 mW. The IR drop rose to 0.98% (VSS) from the
denser placement, within the 2% limit. The 40 spare groups (440 cells) draw
0.33 uW of leakage at the typical corner.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
30b8fe9 (tag v2.0) with an empty ``build/`` and 8 router threads, from
20:31 UTC. It rebuilt the signoff-10 layout byte for byte (final.def
743716ae..., final.gds cad9a52e...), and its sign-off (signoff-11) ended::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS spey_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-10's, all but the simulation time. The run took 82 minutes and ended with exit status 0.
Every own check passed on the release layout::

  check_slvt: PASS, SLVT 4.2% of 95867 cells (limit 25%)
  check_gating: PASS, 97.9% of 25246 flops behind a clock gate (limit 90%)
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the slow corner
  check_port_skew: PASS, every port register within 30 ps of its clock's mean arrival at the fast corner
  handoff_power: PASS, idle and partial-load standard-cell power within their limits (estimates)
  RESET CHECK PASS
  scan_shift: PASS, a 16-chain pattern emerged intact

and the power check read the same 53.621 mW at full load.

``make handoff`` (24 files, views check passed) and ``make handoff-bad``
(every planted fault failed the check) ran on the signoff-10 layout in its
own checkout, since the release run rebuilt it byte for byte. ``make
view-diff VIEW_BASE=DIR``, against release 1.1's hand-off from commit
50c4394, gave::

  compare_views: abstract spey_dpc.lef: 297 pins, 0 differences (pin order aside)
  compare_views: spey_dpc_func_slow.lib: 1694 tables, 1687 differ by more than 0.5 ps, largest 562.63 ps at m_axis_tuser[31] from clk_dsp (rising_edge, rise_transition); pin loads differ by at most 19.6058 fF
  view-diff: the pin table, its source line aside, equals doc/pins.rst and that of DIR

The Liberty differences come from the new port buffers and the new layout
(integration notes, Release 2.0).
