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
