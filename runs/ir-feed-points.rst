IR drop at the top's M8 crossings
=================================

Sign-off's IR check now feeds each supply only where the top's M8 straps
cross the block's M7 straps of the same net, as the integration notes
state. ``scripts/ir_sources.py`` reads the M7 straps of VDD and VSS from the
routed DEF and writes the crossings to ``signoff/spey_dpc.sources.toml``,
which the sign-off configuration includes. ``make ir-sources`` regenerates
it, and ``make ir-sources-bad`` shows that the generator fails on a DEF
whose VSS straps are not on M7.

The M8 straps are taken every 15.36 um for each net, VDD and VSS 7.68 um
apart. The offset is the centre of the first VDD strap above the south
edge of the die. Four offsets a quarter pitch apart were run on the layout
of signoff-1, and 3.84 um gave the highest drop, so the generated file uses
it. The drop hardly moves with the offset, because it is set in the rails
and straps below M7, not by the distance to the nearest feed.

.. list-table::
   :header-rows: 1

   * - VDD offset
     - VDD drop
     - VSS drop
   * - 0 um
     - 0.906% (6.34 mV)
     - 0.798% (5.58 mV)
   * - 3.84 um
     - 0.913% (6.39 mV)
     - 0.797% (5.58 mV)
   * - 7.68 um
     - 0.907% (6.35 mV)
     - 0.780% (5.46 mV)
   * - 11.52 um
     - 0.905% (6.33 mV)
     - 0.785% (5.49 mV)

On that layout the check fed over all M7 pins had read 0.86% (6.0 mV).
The workload there starts its first output beat 169 cycles after the last
input beat, while the bench now expects 170, so those four runs took a
copy of the bench with 169.

The current layout, run ``ir1`` with the committed configuration
(``signoff run signoff/spey_dpc.toml --only ir``), gives:

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Drop
     - Worst point
   * - VDD
     - 435
     - 0.628% (4.40 mV)
     - ``clkbuf_leaf_0__4815_`` at (159.1, 125.6) um
   * - VSS
     - 406
     - 0.858% (6.00 mV)
     - ``clkbuf_leaf_12__4813_`` at (62.8, 128.0) um

Both are under the 2% limit at 181 mW. The worst points lie at the ends of
rows that abut a macro column.

Note that no offset keeps both nets within 7.68 um of a feed at the north
and south edges. At 3.84 um the VSS straps run 11.52 um south of their
first feed and 14.25 um north of their last one. The worst points above are
not at those ends.

``make ir-map`` draws the drop of the last whole sign-off run
(``scripts/ir_drop_map.py``, into ``doc/ir_drop.png``), with the feed
points and the worst point of each net marked.
