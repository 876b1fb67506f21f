Interface
=========

spey-dpc takes the Doppler FFT output of one range bin at a time on an
AXI4-Stream port, decides for each Doppler cell which of twelve velocity folds
explains the phase across the twelve transmit slots, and sends the cell out
again with the phase of that fold removed. An AHB-Lite slave on its own clock
holds the configuration, the control and the counters. This page gives what is
seen at the ports and in the registers, which is enough to verify the block
from outside. The arithmetic is defined by the reference model in ``model/``
and summarized in the specification (plan, Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_dsp``
     - in
     - 1
     -
     - Data path clock, 1.41 GHz (709 ps), or 1.6 GHz (625 ps) in the
       1.6 GHz speed grade. Both run the same layout.
   * - ``clk_fab``
     - in
     - 1
     -
     - Register port clock, 500 MHz, asynchronous to ``clk_dsp``.
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - Data path reset, active low. Asserted asynchronously, released
       through a two-stage synchronizer on ``clk_dsp``.
   * - ``rst_fab_n``
     - in
     - 1
     - clk_fab
     - Register port reset (HRESETn), active low, synchronous.
   * - ``s_axis_tdata``
     - in
     - 64
     - clk_dsp
     - Two samples. Channel 2m in [31:0], channel 2m+1 in [63:32].
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_dsp
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_dsp
     - High on beat 95 of every cell.
   * - ``s_axis_tuser``
     - in
     - 1
     - clk_dsp
     - Start of range bin. High on beat 0 of cell 0 of every slab.
   * - ``s_axis_tready``
     - out
     - 1
     - clk_dsp
     - Beat accepted when high with ``s_axis_tvalid``. Driven by a register.
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_dsp
     - Two corrected samples, packed as on the input.
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_dsp
     - Beat valid. Driven by a register.
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_dsp
     - High on beat 95 of every cell.
   * - ``m_axis_tuser``
     - out
     - 36
     - clk_dsp
     - Decision and framing, see Egress stream.
   * - ``m_axis_tready``
     - in
     - 1
     - clk_dsp
     - Beat taken when high with ``m_axis_tvalid``. Reaches only the egress
       buffer.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hsize[2:0]``, ``ahb_hwrite``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     -
     - clk_fab
     - AHB-Lite slave inputs. HBURST, HPROT and HMASTLOCK are not ports,
       because the slave does not use them.
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk_fab
     - AHB-Lite slave outputs, each driven by a register.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Holds the internal resets inactive and opens every clock
       gate. Tie low in functional use.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Tie low in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - Scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains
       are stitched in the layout. In the RTL ``scan_out`` is tied low.

Sample format
-------------

A sample is 32 bits, with I in [15:0] and Q in [31:16], both two's
complement. A cell is one Doppler bin d (0 to 63) of one range bin, that is
all 192 virtual channels, sent as 96 beats in channel order. Channel c
belongs to transmit slot c div 16. A slab is the 64 cells of one range bin in
Doppler order, 6,144 beats.

Ingress stream
--------------

The block locks onto the stream only at a beat with ``s_axis_tuser`` high.
After an enable takes effect, after ``rst_dsp_n`` and after a framing error,
every beat is accepted and discarded until the next beat with
``s_axis_tuser`` high, which is taken as beat 0 of cell 0 of a new slab.

Once locked, the block expects ``s_axis_tlast`` on beat 95 of every cell and
``s_axis_tuser`` on beat 0 of cell 0 only. A framing error is counted once
in FRAMING_ERRORS, and the slab being received is dropped, in these cases:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Outcome
   * - ``s_axis_tuser`` high on any beat other than beat 0 of cell 0
     - The slab being received is dropped. The beat itself is accepted as
       beat 0 of cell 0 of a new slab, and the block stays locked.
   * - ``s_axis_tlast`` high on a beat other than 95, or low on beat 95
     - The slab is dropped, and the block discards beats until the next
       ``s_axis_tuser``.
   * - ``s_axis_tuser`` low on the beat after the last beat of a slab
     - The completed slab is kept. The beat is discarded, and the block
       discards beats until the next ``s_axis_tuser``.

A beat counts at most one framing error. A beat with ``s_axis_tuser`` and
``s_axis_tlast`` both high is beat 0 with a wrong ``s_axis_tlast``.

A dropped slab never reaches the output. Only complete slabs are processed,
so a reset or a disable in mid-slab costs the rest of that slab and nothing
later.

``s_axis_tready`` is low while the data path is in reset, while no enable is
in effect, during a drain, and while the slab buffer has no room for the next
row. With the output stream free to flow, the block accepts one beat every
cycle. Every ingress input goes straight into a register at the port, and
``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle. A
beat reaches the framing checks and the counters one cycle after its
handshake, or later while the slab buffer has no room for its row. A drain or
a data path reset discards a beat still waiting, unchecked.

Egress stream
-------------

The block sends every cell of every complete slab, in the order received,
as 96 beats with ``m_axis_tlast`` on beat 95. Once ``m_axis_tvalid`` is high
it stays high, with the beat unchanged, until the beat is taken (the only
exception is ``rst_dsp_n``). ``m_axis_tuser`` carries:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - ``m_axis_tuser``
   * - beat 95 of each cell
     - [3:0] the winning fold f* as a two's complement number from -6 to
       +5, [35:4] its metric M(f*) as a 32-bit two's complement number.
   * - beat 0 of cell 0 of each slab
     - [0] is 1, every other bit is 0. This marks the start of a range bin.
   * - any other beat
     - 0.

f* is the fold with the largest metric. When several folds share the
largest metric, the lowest of them is reported, so a cell whose twelve
metrics are equal reports -6.

The layout of ``m_axis_tuser`` is the same in every release.

A receiver restarts its beat and cell counts at a beat with
``m_axis_tuser[0]`` high that is not a last beat, and drops any cell that it
had not completed. The output after a disable or a data path reset always
starts with such a beat.

Throughput and latency
----------------------

With ``LANES`` = L hypothesis lanes the block takes one cell every
96 x 12 / L cycles of ``clk_dsp``, so the planned L = 12 keeps up with an
input beat every cycle. The order of cells is kept. At L = 12 the first beat of a slab
leaves the block no later than 600 cycles after the slab was complete
at the input, while the output stream is not stalled. With fewer lanes the
ingress can run up to a whole slab ahead of the read side, so the bound does
not apply there. The bound is for testbench watchdogs, and it is not a figure
of merit. At L = 12, when no earlier slab is still in the block,
``m_axis_tvalid`` rises with the first beat of a slab on the 170th ``clk_dsp``
edge after the edge that takes the slab's last beat. One of these edges is
the port register of the ingress stream.

Registers
---------

All registers are 32-bit words. Bits not listed read as 0 and ignore writes.
"config" marks a configuration register, which accepts a write only while
CTRL.ENABLE is 0 and STATUS.IDLE is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE. 1 starts the data path, 0 stops it with a drain.
   * - 0x004
     - STATUS
     - RO, W1C
     - 0
     - [0] IDLE: the data path runs no enable and has finished its drain.
       [1] RUNNING: an enable is in effect in the data path.
       [8] DSP_RESET: sticky, set while the data path reset is seen, cleared
       by writing 1. ``rst_fab_n`` takes priority over the set.
       IDLE and RUNNING follow the data path within four ``clk_fab``
       cycles, and read 0 in the first cycles after ``rst_fab_n``. While
       the data path is in reset, IDLE reads 1 and RUNNING 0. A read returns
       DSP_RESET as the ``clk_fab`` edge that ends its address phase leaves
       it.
   * - 0x008
     - SHIFT
     - RW, config
     - 0
     - [4:0] right shift applied to the pair products, 0 to 31.
   * - 0x00C
     - INFO
     - RO
     - 0x000C600C
     - [7:0] LANES, [15:8] pairs per cell (96), [23:16] slots (12).
   * - 0x010
     - CELLS_OUT
     - RO
     - 0
     - Cells sent, counted in the ``clk_dsp`` cycle after the handshake of
       each last beat.
   * - 0x014
     - SLABS_IN
     - RO
     - 0
     - Complete slabs received.
   * - 0x018
     - FRAMING_ERRORS
     - RO
     - 0
     - Framing errors seen at the ingress.
   * - 0x040 + 4s
     - SLOT_TIME[s], s = 0 to 11
     - RW, config
     - none
     - [15:0] start time of transmit slot s as a fraction of the chirp loop
       (unsigned, 65,536 = one loop).
   * - 0x100 + 4k
     - PAIR[k], k = 0 to 95
     - RW, config
     - none
     - [7:0] FIRST channel, [15:8] SECOND channel, each 0 to 191. The pair
       product is the first sample times the conjugate of the second.

INFO is shown for the planned ``LANES`` of 12. SLOT_TIME and PAIR have no
reset. They hold their contents through ``rst_fab_n`` and through
``rst_dsp_n``, and read as unknown after power-up until written. The
counters are 32-bit, wrap, count in the data path and are cleared by
``rst_dsp_n``. They are copied into the register clock domain continuously,
so a read shows a value at most 16 ``clk_fab`` cycles old, and never waits.

Register port
-------------

An access is a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high in its address phase. IDLE and BUSY transfers get
an OKAY response. Read data appears in the data phase from a register.
Every transfer completes without wait states, except a write to PAIR[k]. That
write takes one wait state, in which FIRST and SECOND are checked, because
the response comes from a register and the channels arrive only with the
write data. A PAIR write refused for its size, its address or the
configuration lock gets its ERROR without the wait state.

A transfer gets a two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) and changes nothing in these cases:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Applies to
   * - ``ahb_hsize`` other than word (3'b010), or ``ahb_haddr[1:0]`` not 0
     - reads and writes
   * - an offset that no register has
     - reads and writes
   * - a write to INFO or to a counter
     - writes
   * - a write to a config register while CTRL.ENABLE is 1 or STATUS.IDLE
       is 0
     - writes
   * - a write to PAIR[k] with FIRST or SECOND above 191
     - writes

A read of an offset that no register has returns 0 with its ERROR.

Requests that meet on one address or resource have these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read whose address phase is the data phase of a write to the same
       word
     - The read returns the word as the write leaves it. A refused write
       leaves it unchanged.
   * - A write of 1 to STATUS.DSP_RESET in the cycle in which a data path
       reset is seen (see Resets for the last such cycle)
     - The bit stays set.
   * - A write of CTRL.ENABLE = 1 during a drain
     - The write is kept. The enable takes effect once the drain has
       finished, and STATUS.IDLE need not read 1 in between.
   * - A config write in the cycle after CTRL.ENABLE is written 1
     - ERROR, because CTRL.ENABLE is already 1.
   * - Correction reads, cell loads and ingress writes on one slab memory in
       one cycle
     - Served in that order, one a cycle. The delay is absorbed inside the
       block, and only ``s_axis_tready`` can show it. No beat is lost or
       reordered.

Enable and drain
----------------

Writing CTRL.ENABLE = 1 starts the data path: ``s_axis_tready`` rises no
later than eight ``clk_dsp`` cycles after the later of the ``clk_fab`` edge
that ends the write and the end of a drain. STATUS.RUNNING then reads 1 and
the ingress waits for a start of range bin.

When CTRL.ENABLE falls, ``s_axis_tready`` falls no later than eight
``clk_dsp`` cycles after the ``clk_fab`` edge that ends the write, and the
data path drains. The drain starts no later than eight ``clk_dsp`` cycles
after the ``clk_fab`` edge that ends the write, and no first beat is
presented after it starts. A cell whose
first beat has been presented (``m_axis_tvalid`` high on its beat 0) is sent
to its end. Every other cell, whether received or partly processed, is
discarded. The drain ends no later than 96 x 12 / L + 64 ``clk_dsp`` cycles
after the later of the write and the handshake of the last beat of the cell
being sent. The end of the drain clears all slab buffer ownership and returns
every bank pointer to bank 0, and STATUS.IDLE then reads 1. A new enable
takes effect only after that, so a quick re-enable cannot overwrite a cell
that is still being sent. The next output begins with a start of range bin.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Outcome
   * - Both, at power-up
     - Every register with a reset value takes it. SLOT_TIME and PAIR are
       unknown until written. STATUS.DSP_RESET reads 1 if the register port
       still sees the data path reset at the first ``clk_fab`` edge with
       ``rst_fab_n`` high. ``rst_fab_n`` must stay low for at
       least two ``clk_fab`` cycles with ``clk_dsp`` running, which settles
       the counter handshake. Any later ``rst_fab_n`` may last one cycle.
   * - ``rst_fab_n`` alone
     - CTRL, SHIFT, STATUS.DSP_RESET and the counter copies are cleared.
       The data path sees CTRL.ENABLE fall and drains as for a disable.
       SLOT_TIME and PAIR keep their contents. While ``rst_fab_n`` is low the
       slave accepts no transfer and drives OKAY with ``ahb_hrdata`` at 0. A
       transfer in the first cycle after ``rst_fab_n`` rises is served
       normally, because the reset is synchronous. The counter copies are
       refilled only by a handshake that starts after the reset, so a counter
       read in the first six cycles after ``rst_fab_n`` rises returns 0,
       whatever the length of the reset. From the sixteenth cycle on, a read
       shows a value at most 16 ``clk_fab`` cycles old. A write whose data
       phase ``rst_fab_n`` cuts may or may not take effect.
   * - ``rst_dsp_n`` alone
     - The whole data path resets at the next ``clk_dsp`` edge:
       ``s_axis_tready`` and ``m_axis_tvalid`` fall, every cell in the block
       is lost and the counters clear. The register port keeps running,
       STATUS.DSP_RESET is set, and the register contents stay. After
       ``rst_dsp_n`` rises the internal reset ends two ``clk_dsp`` cycles
       later. The register port sees the reset through the second rising
       ``clk_fab`` edge after ``rst_dsp_n`` rises, so a write of 1 to
       STATUS.DSP_RESET whose data phase ends on that edge or earlier leaves
       the bit set, and one that ends on the third edge clears it. A rise
       within the recovery time of a ``clk_fab`` edge can add one cycle. A
       beat offered in the first cycle after ``rst_dsp_n`` rises waits with
       ``s_axis_tready`` low. If CTRL.ENABLE is still 1 the data path starts
       again and waits for a start of range bin.

Test mode
---------

``scan_mode`` high holds both internal resets inactive and opens every clock
gate. ``scan_en`` high shifts the sixteen chains, each of which belongs to
one clock domain. Both clocks run at 200 MHz in shift. Functional operation
needs ``scan_mode`` and ``scan_en`` low.
