Integration notes
=================

spey-dpc is delivered as one hard block with twelve SRAM macros inside. It
runs on two asynchronous clocks, routes its signals on M1 to M7, leaves you
one M7 track in three for your buses and takes its supplies from your M8
straps. The outline is fixed at 360.396 x 225.450 um, with the core
2.16 um inside each edge.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, after the layout, and checks them against each other
(``scripts/check_views.py``). ``MANIFEST.tsv`` there lists each file with
its size, checksum, the commit and the layout run it came from.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``spey_dpc.gds``
     - The merged layout, standard cells included. The SRAMs are abstract
       (fakeram) and stay empty cells, which you replace with the memory's
       own layout.
   * - ``spey_dpc.lef``
     - Outline, signal pins, the M7 supply straps as VDD and VSS pins.
       Obstructions cover M1 to M6 over the whole outline and M7 only
       between the reserved bundles.
   * - ``spey_dpc_slow.lib``, ``spey_dpc_fast.lib``
     - Timing models of the ``func`` mode at the slow (SS, 0.63 V, 100 C)
       and fast (FF, 0.77 V, 0 C) corners, each written in a session with
       its corner alone, from the extracted parasitics and the constraints
       without port driving cells, so that your drivers time the inputs.
       Paths inside the block are signed off at the block level.
   * - ``spey_dpc.v``, ``spey_dpc_pwr.v``
     - The final netlist with the scan chains stitched, and the same with
       supply pins for your LVS. Both still list the fill and tap cells.
   * - ``spey_dpc_slow.spef``, ``spey_dpc_fast.spef``
     - Parasitics of the routed block. ASAP7 ships one set of extraction
       rules, so both carry the same values.
   * - ``spey_dpc_func.sdc``, ``spey_dpc_shift.sdc``, ``spey_dpc_common.sdc``
     - The constraints of each mode as sign-off read them. Each mode's file
       sources the common one from its own folder, and the common one
       sources the sign-off command's helper (``/opt/signoff/sdc.tcl``)
       for the mean clock arrival that the port budgets count from.
   * - ``power_full.txt``, ``power_idle.txt``, ``power_partial.txt``
     - Full load (the sustained workload), idle (stream stopped,
       configuration held, clocks running) and partial load (input valid one
       beat in four), on the final netlist with extracted parasitics at the
       typical corner, as sign-off's power check uses. Each gives the total,
       its split into clock network, registers, combinational cells and
       macros, and the split by unit. Every figure is an estimate over
       abstract SRAM models.
   * - ``clock_insertion.txt``, ``spey_dpc_pins.rst``
     - The clock insertion delays and the pin table given below.

The views check holds the LEF, both Liberty files and both netlists to the
same ports, directions and widths, each LEF pin to the edge that the table
below gives, the LEF's M7 metal off the reserved bundles, and each Liberty
arc to the block's own timing of its port within 5 ps where the view would
be easier to meet and 10 ps where it is harder. ``make handoff-bad`` plants a
fault of each kind and shows that the check fails.

The ``func`` views carry the functional timing only. The ``shift`` mode is
given by its SDC and is signed off inside the block.

Timing through the macros rests on their typical-only timing view, which
sign-off derates by 10%.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - Edge
     - Ports
     - Where
   * - West
     - ``s_axis_*``
     - Lower part of the edge, facing the Doppler FFT engine.
   * - East
     - ``m_axis_*``
     - Middle half of the edge, toward the angle-FFT engine.
   * - South
     - ``clk_dsp``
     - Middle of the edge.
   * - South
     - ``rst_dsp_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - West half of the edge.
   * - South
     - ``ahb_*``, ``rst_fab_n``, ``clk_fab``
     - East half of the edge, ``clk_fab`` just west of the AHB pins.
   * - North
     - none
     -

West and east pins are on M4, south pins on M5, and no signal pin is on
M7. The table of every pin below is generated from the routed layout by
``scripts/pin_table.py``.

.. include:: pins.rst

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Ports
     - Clock
     - Outside delay
     - Notes
   * - ``s_axis_*``
     - ``clk_dsp``, 709 ps
     - 285 ps, in and out
     - ``s_axis_tready`` comes from a register.
   * - ``m_axis_*``
     - ``clk_dsp``, 709 ps
     - 355 ps, in and out
     - All outputs come from registers. ``m_axis_tready`` enters only the
       skid buffer.
   * - ``ahb_*``, ``rst_fab_n``
     - ``clk_fab``, 2.0 ns
     - 900 ps, in and out
     - ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` come from
       registers.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - clock of the chain, 5 ns in ``shift``
     - 900 ps, in and out
     - Constant in ``func``.
   * - ``rst_dsp_n``
     - asynchronous
     - 900 ps
     - Reaches only the reset synchronizers, bounded to 709 ps inside.

The budgets are counted from the mean clock arrival at the block's port
registers, which lie within 30 ps of it. Setup uncertainty is 21 ps on
``clk_dsp`` and 60 ps on ``clk_fab``, and hold uncertainty is 8 ps on both.
The two clocks are asynchronous to each other. Inside the block all paths
between them are bounded to 709 ps, so you need no exception between them for
this block.

Clock insertion
---------------

Measured on the routed block with extracted parasitics
(``scripts/clock_insertion.tcl``, layout route-5b, commit 6d51fdf). Each figure is the middle
of the early and late arrival of the rising edge at a clock pin, from the
clock port. Registers leave out the macros and the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - Corner
     - Clock
     - Registers, min / mean / max
     - SRAM clock pins, min / mean / max
     - Port registers from the mean
   * - slow
     - ``clk_dsp``
     - 346.1 / 372.6 / 394.5 ps
     - 271.1 / 294.4 / 316.0 ps
     - -15.8 to -1.5 ps
   * - slow
     - ``clk_fab``
     - 147.6 / 156.4 / 160.8 ps
     - none
     - -8.8 to +4.4 ps
   * - fast
     - ``clk_dsp``
     - 211.2 / 231.4 / 250.1 ps
     - 172.3 / 184.2 / 192.6 ps
     - -5.6 to +2.1 ps
   * - fast
     - ``clk_fab``
     - 92.7 / 97.1 / 100.9 ps
     - none
     - -4.3 to +3.8 ps

Balance your tree to the registers' mean. The SRAM clock pins are tapped
ahead of the registers on purpose, so that writes meet the macro's hold
(Design plan, Clock tree).

Reserved M7 bundles
-------------------

Count the M7 tracks from the outline's west edge at the 0.064 um pitch. The
block keeps the kit's M7 grid, so track k is centred on x = 0.016 + 0.064k um
from that edge. Tracks 48n to 48n + 15 (n = 0, 1, 2 and so on) are yours.
Their wires lie between x = 3.072n and x = 3.072n + 0.992 um from the west
edge, that is 3.072n to 3.072n + 1.024 um less half a track. A bundle that
the east edge cuts is yours as far as it lies inside the outline. The block
puts neither signals nor straps in the bundles.

The outline holds M7 tracks 0 to 5630, so there are 118 bundles, n = 0 to
117. Bundle n holds tracks 48n to 48n + 15, and the last one, cut by the east
edge, holds tracks 5616 to 5630 inside the outline. Over the block you may
route M7 on these tracks only, and M8 and above anywhere but on your own
supply straps. Route nothing on M1 to M6 over the block.

Place the block at an x that is a multiple of 0.064 um in a top that uses the
kit's M7 grid, so that the two grids coincide.

Supplies
--------

The supply pins are M7 straps in the 2.048 um spans between bundles, one
strap of 0.544 um in every other span. The strap after bundle n is centred
on track 48n + 32 (x = 3.072n + 2.064 um from the west edge), and VDD and VSS
alternate from strap to strap, so each net has a strap every 12.288 um. The
LEF abstract gives the position and net of each strap.

The block's IR analysis assumes your M8 straps run horizontally over it,
VDD and VSS alternating every 7.68 um, so that each net has a strap every
15.36 um. The run placed the first VDD strap 3.84 um and the first VSS strap
11.52 um above the south edge, and fed each supply only where those straps
cross the block's M7 straps of the same net (435 VDD and 406 VSS points,
``signoff/spey_dpc.sources.toml``, generated by ``scripts/ir_sources.py``).
Place your vias there. Between the first and the last feed of a strap, each
point of it lies within 7.68 um of a feed of its net. The strap ends lie
farther out. At this offset a VDD strap ends 3.84 um south of its first feed
and 6.57 um north of its last, and a VSS strap 11.52 um and 14.25 um. At
another offset an end can lie up to 15.36 um from a feed, and the drop
differs from the figures below.

The specification allows 2% of static drop on each supply, shared between
the levels. The block's own drop from those points is 0.63% on VDD and 0.86% on VSS at full load
(run signoff-4), which leaves you 1.37% on VDD and 1.14% on VSS from your bumps to the M8
straps.

Each SRAM is charged 6 mW in the IR analysis, 72 mW for the twelve. This is
an estimate for one access per cycle, and the design uses at most one in
eight.

Resets and scan
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Connection
   * - ``rst_dsp_n``
     - Data path reset, active low. You may assert it at any time. It is
       synchronized inside on both clocks, and the data path leaves reset
       two ``clk_dsp`` cycles after it rises.
   * - ``rst_fab_n``
     - The AHB HRESETn, active low. It must be synchronous to ``clk_fab``.
   * - ``scan_mode``, ``scan_en``
     - Tie low in functional use. Drive both high to shift.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Sixteen chains, chain k from ``scan_in[k]`` to ``scan_out[k]``.
       Chains 0 to 13 hold ``clk_dsp`` flops and chains 14 and 15
       ``clk_fab`` flops. Chains 0 to 13 hold 1,668 or 1,669 flops and
       chains 14 and 15 hold 943 each. Shift at 200 MHz (5 ns) on both
       clocks. Each chain inverts its data once per flop.

All flops but the reset synchronizers reset synchronously, so both clocks
must run while a reset is asserted.

After both resets, write the configuration (slot times, pair table, shift)
while CTRL.ENABLE is 0 and STATUS.IDLE is 1, then write CTRL.ENABLE = 1. The
data path starts within a few ``clk_dsp`` cycles and waits for a start of
range bin on ``s_axis_tuser``. To change the configuration, write
CTRL.ENABLE = 0 and wait for STATUS.IDLE. The Interface specification
(Enable and drain, Resets) gives the exact cycles.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_dsp``
     - ``clk_fab``
   * - ``func``
     - 0
     - 0
     - 709 ps
     - 2.0 ns
   * - ``shift``
     - 1
     - 1
     - 5 ns
     - 5 ns

Each SDC sets its two pins by case analysis. The port budgets are the same
in both modes. In ``shift`` all clock gates are open and both internal
resets are held inactive.
