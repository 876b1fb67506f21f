Design plan
===========

spey-dpc is the TDM-MIMO Doppler phase compensator of the radar processor.
It buffers one range bin of Doppler FFT output at a time, finds for each
Doppler cell which of twelve velocity folds best explains the phase seen
across the twelve transmit slots, and sends the cell out again with the phase
of that fold removed. The block is hardened as a single level, ``spey_dpc``,
in ASAP7 at 1.41 GHz, with twelve 256x256 SRAM macros inside it. From
release 3.0 the same layout also runs at 1.6 GHz, a faster speed grade of the
processor. What you see
at the ports and in the registers is specified in Interface. The reference
model in ``model/`` defines the results, and this plan says how the block
produces them.

Data flow
---------

A slab (one range bin, 64 cells of 192 channels) enters on the west port at
one beat of two samples a cycle. The ingress packs four beats into a 256-bit
row and writes it into the bank that receives the slab. Once the slab is
complete, the read side loads each cell into a cell buffer, and the pair path
forms the 96 pair products of the cell and feeds them to the hypothesis
lanes. The decision picks the best fold, the rotation table prepares the
rotation of each of the twelve slots for that fold, and the correction reads
the cell from the macros a second time, rotates each sample and hands it to
the egress on the east port.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``dpc_ingress``, ``dpc_register_slice``
     - Stream slave behind a two-entry port register slice, lock on the
       start of a slab, beat and cell counts, framing checks, row assembly
       and a pending row.
   * - Slab control
     - ``dpc_slab_ctrl``
     - Bank and cell ownership, per-macro arbitration, addresses and chip
       enables, bank pointers.
   * - Slab slice (6)
     - ``dpc_slab_slice``
     - Two ``dpc_sram`` (bank 0 and bank 1), bank selects for the load and
       correction paths, the slice's rows of both cell buffers, operand
       candidate selects, correction row register.
   * - Pair sequencer
     - ``dpc_pair_seq``
     - Pair and pass counters, pair table read, operand selects.
   * - Pair product
     - ``dpc_pair_product``
     - Product with the conjugate, shift, round, saturate to 12 bits.
   * - Phase generator
     - ``dpc_phase_gen``
     - Slot difference, base phase and one phase index per lane.
   * - Lanes (``LANES``)
     - ``dpc_lane``
     - Cosine and sine ROM (``dpc_trig_rom``), real part of the rotated
       product, 32-bit accumulator.
   * - Decision
     - ``dpc_decide``
     - Metric holding register and a pipelined compare tree.
   * - Rotation table
     - ``dpc_rotation_table``
     - Twelve slot rotations of the winning fold, double-buffered.
   * - Correction
     - ``dpc_correct``
     - Two rotators, round and saturate to 16 bits.
   * - Egress
     - ``dpc_egress``
     - Stream master with a skid buffer, ``m_axis_tlast`` and
       ``m_axis_tuser``.
   * - Register file
     - ``dpc_ahb_regs``
     - AHB-Lite slave on ``clk_fab``, configuration, control, status and
       counter copies.
   * - Crossings
     - ``dpc_sync``, ``dpc_reset_sync``, ``dpc_counter_mirror``
     - Two-flop synchronizer, reset synchronizer, counter snapshot
       handshake.
   * - Shared cells
     - ``dpc_clock_gate``, ``dpc_sram``, ``dpc_prefix_add``
     - Clock gate wrapper, macro wrapper, parallel-prefix adder.

Slab buffer
-----------

Memory layout
~~~~~~~~~~~~~

Bank b of slice k is one macro, so the twelve macros form two banks of six.
Row r of cell d holds channels 8r to 8r + 7, sample j of the row in bits
[32j + 31:32j], and it is stored in slice r mod 6 at address
4d + r div 6. A cell therefore takes four consecutive addresses in all six
macros of a bank, and one bank holds one slab
(64 cells x 24 rows = 6 macros x 256 words). The macro has no write mask, so
the ingress writes whole rows only, one every fourth beat.

Banks and hand-over
~~~~~~~~~~~~~~~~~~~

Reading is ping-pong by slab. The read side takes a slab only after its last
row has been written, and starts loading it a fixed 16 cycles after the
ingress completes that row. A write waits at most five cycles (see Access
schedule), so the first load cannot meet a row that is still waiting, and
the read schedule of a slab does not depend on arbitration. The offset costs
nothing in steady state. At ``LANES`` = 12 the first load of a slab falls
6,144 cycles after the first load of the slab before, which is one cell
window after that slab's last load.

Writing is released per cell. The ingress may write cell d of a new slab into
a bank as soon as the read side has finished with cell d of the slab that
the bank held, that is when the cell's load and its last correction read are
done or the cell has been discarded. Below 12 lanes this lets the ingress run
ahead into the bank that is still being read. In either case a slab
hand-over costs no cycles.

Each read carries its own bank bit, and each slice has separate bank
selects for its load path and its correction path. At a hand-over one slice
can then load cell 0 of the new slab from one bank while its other macro
serves the correction of cell 62 or 63 of the old slab. The correction keeps
its own bank pointer, which moves only when it reads the first row of the
next slab.

Access schedule
~~~~~~~~~~~~~~~

A macro does one access a cycle. Each macro arbitrates its requests in
this fixed order:

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Order
     - Requester
     - Accesses to one macro
     - Reason for its place
   * - 1
     - Correction read
     - One row every 24 beats (one row every four beats, slices in turn).
     - A late row stalls the output stream.
   * - 2
     - Cell buffer load
     - Four, in four consecutive cycles, once per cell window.
     - The other cell buffer gives the load a whole cell window of slack.
   * - 3
     - Ingress write
     - One row every 24 beats at one beat a cycle.
     - The ingress holds a complete row while the next assembles.

In steady state at ``LANES`` = 12 a macro sees four loads, four correction
reads and four writes in each 96-cycle cell window, 12 accesses. Below 12
lanes the window is longer and the ingress can run ahead, so at ``LANES`` = 6
a 192-cycle window holds up to eight writes, four loads and four correction
reads, 16 accesses. Each requester reaches a macro at most once
in 24 cycles on average, and after an output stall the correction catches up
at one beat a cycle, which is the same rate. A macro is therefore busy at
most one cycle in eight for any ``LANES``.

A write waits at most five cycles, behind a four-cycle load and one
correction read. The row after it goes to the next slice and waits at most
one cycle, since correction reads come one every four cycles. The ingress
holds one complete row while the next one assembles, which covers a wait of
two cycles. A load burst covers four cycles and rows complete every four, so
exactly one write meets each burst. In sustained operation the slab start
offset fixes the phase of the bursts against the rows, and it must place
each burst so that this write waits at most two cycles. The workload run
shows it, because any longer wait lowers ``s_axis_tready`` and the cell rate
falls below one in 96 cycles. After input gaps or output stalls a longer
wait can occur. It lowers ``s_axis_tready`` for a cycle or two and loses no
beat. A load can slip by one cycle behind a correction read, which the
double cell buffer absorbs.

Cell buffers
~~~~~~~~~~~~

Two cell buffers of 24 rows (6,144 bits each) alternate by cell. A load
fills one in four cycles, six rows a cycle, while the pair path reads the
other. The correction does not use the cell buffers. It reads the 24 rows
from the macros again, one row at a time into the slice's correction row
register, and drains each row over four beats. Each slice holds its four rows
of both buffers and its row register, so a 256-bit macro row stays inside its
slice. Only 64 bits of operand candidates and 64 bits of corrected samples
leave a slice.

Macro model
~~~~~~~~~~~

The kit's behavioural model of ``fakeram7_256x256`` ORs a write into the old
word (0x0001 then 0x0002 reads back 0x0003) and reads X while the chip enable
is low. The third slab through a bank would read old OR new, and four-state
runs would see X from the first slab. The project's own model,
``tb/models/fakeram7_256x256.sv``, replaces the word on a write, holds its
output when the macro is not read and during a write, and starts unknown.
All simulations use it, at RTL and at gate level, and the sign-off
configuration names it as the macro's model.

Arithmetic
----------

These are the formulas of the reference model, which the RTL and the
testbench share. A sample is 32 bits, I in [15:0] and Q in [31:16], two's
complement. All rounding is to nearest with ties away from zero, and each
saturation clamps to the signed range of the result width. For a right shift
by n > 0 the rounded integer result is
``(P + 2^(n-1) - (P < 0 ? 1 : 0)) >>> n``, and for n = 0 it is P.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Definition
   * - Pair product
     - For entry k with channels a (FIRST) and b (SECOND),
       PI = aI*bI + aQ*bQ and PQ = aQ*bI - aI*bQ, 33-bit signed.
       pI and pQ are sat12(round(P / 2^SHIFT)), SHIFT 0 to 31.
   * - Slot
     - slot(c) = c div 16.
   * - Slot difference
     - D = t[slot(a)] - t[slot(b)], 17-bit signed, from the unsigned
       16-bit slot times t.
   * - Phase
     - phase(v, D) = floor(v*D / 64) mod 2^16, v = d + 64f, Doppler bin d
       from 0 to 63, fold f from -6 to +5.
   * - Rotation
     - c = COS[phase[15:6]], s = SIN[phase[15:6]].
   * - Lane metric
     - M(f) = sum over the 96 pairs of (pI*c + pQ*s), 32-bit two's
       complement.
   * - Decision
     - f* = the fold with the largest M. Where several folds share the
       largest M, the lowest of them is taken.
       v* = d + 64f*.
   * - Correction
     - For a sample x of slot m, c and s come from phase(v*, t[m] - t[0]).
       yI = sat16(round((xI*c + xQ*s) / 2^11)),
       yQ = sat16(round((xQ*c - xI*s) / 2^11)).

Because 64fD is a multiple of 64, phase(d + 64f, D) equals
(floor(d*D / 64) + f*D) mod 2^16 exactly. The phase generator forms the base
term once per pair, and each lane adds its multiple of D.

Trig table
~~~~~~~~~~

The table has 1,024 entries indexed by i = phase[15:6], with
SIN[i] = round(2047 sin(2 pi (i + 0.5) / 1024)) and
COS[i] = SIN[(i + 256) mod 1024]. The half-index offset keeps all entries
off zero and makes the quarter-wave symmetry exact. The ROM stores only the
quarter table Q[j] = SIN[j] for j from 0 to 255 (values 6 to 2047) and
derives the rest as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - i
     - SIN[i]
     - Address and sign logic
   * - 0 to 255
     - Q[i]
     - i[7:0]
   * - 256 to 511
     - Q[511 - i]
     - complement of i[7:0]
   * - 512 to 767
     - -Q[i - 512]
     - i[7:0], negated
   * - 768 to 1023
     - -Q[1023 - i]
     - complement of i[7:0], negated

The address is i[7:0], complemented when i[8] is 1, and the sign is i[9].
All entries lie in [-2047, 2047], so they fit 12 bits signed.
``model/gen_trig_rom.py`` writes ``dpc_trig_quarter`` from the model and
checks that this symmetry gives all 1,024 entries of both columns. Note that
phase 0 reads COS 2047 and SIN 6, so slot 0 is rotated too, by half a table
step (about 0.18 degrees).

Word widths
~~~~~~~~~~~

The products of 16-bit samples reach 2^30 in magnitude, so PI and PQ reach
2^31 and need 33 bits. A lane term is bounded by
\|pI*c + pQ*s\| <= 2 x 2048 x 2047 = 8,384,512 < 2^23, so it fits 24 bits.
The sum of 96 such terms is at most 804,913,152 < 2^30, so M needs at most
31 bits, and the 32-bit accumulator cannot overflow, with a factor of 2.6 to
spare. The correction sum is at most 2 x 32,768 x 2047 = 134,152,192 < 2^27,
which is up to 65,504 after the shift by 11, so the 16-bit saturation is
needed. The phase product needs 26 bits, since \|v*D\| <= 384 x 65,535.

Pair path and lanes
-------------------

The pair sequencer reads one PAIR entry a cycle. Each slice selects the two
candidate samples from its 64 (two buffers of 32), and a central six-way
select picks the slice, both stages registered. The pair product and the
phase generator then run side by side and feed all lanes through a
registered broadcast, which is replicated as the lane placement needs. The
arithmetic pipelines do not stall and carry valid bits only.

With ``LANES`` = L a cell takes 12/L passes over its 96 pairs. Pass q covers
folds -6 + qL to -6 + qL + L - 1, so the phase generator gets the lowest fold
-6 + qL of the pass. ``LANES`` is set in ``dpc_pkg``. It is planned at 12, and
3, 4 and 6 are accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``LANES``
     - Passes
     - Cycles per cell (96 x 12 / L)
   * - 12
     - 1
     - 96
   * - 6
     - 2
     - 192
   * - 4
     - 3
     - 288
   * - 3
     - 4
     - 384

Each lane looks up its cosine and sine in a ROM of its own (one cycle), forms
pI*c + pQ*s in two stages and adds it into a 32-bit accumulator. The
accumulate is a single-cycle loop, which pipelining cannot cut, so it is
built from ``dpc_prefix_add``, a Sklansky parallel-prefix adder with
log2(32) = 5 prefix levels. It has the three steps of generate and propagate,
prefix network and sum described in A New Parallel Prefix Adder Structure
With Efficient Critical Delay Path And Graded Bits Efficiency In CMOS 90nm
Technology, section II. The Sklansky tree is chosen for its minimum logic
depth, and its price is the growing fan-out that section I of the same paper
discusses. If the loop misses at the slow corner, Ling nodes on its critical
path shorten it, as AXON: Automated Netlist Optimization for High-Speed
Adders shows in Hybrid Parallel-Prefix and Ling Nodes. The clear on the first
pair of a pass is an AND on the feedback, which merges into the adder's first
level, and not a select after the adder. At the last pair of a pass the lane
metric moves into the decision unit's holding register, so the accumulator
starts the next pass at once.

The comparators of the decision use the same adder. With both sign bits
inverted, the carry out of a + ~b + 1 is 1 when a >= b as signed numbers.

Decision, correction and egress
-------------------------------

The holding register collects L metrics per pass. After the last pass a
pipelined compare tree (12 to 6 to 3 to 2 to 1) picks the largest metric.
Its leaves hold the folds from -6 upwards, and every node keeps its left
input unless the right one is strictly greater, so of equal metrics the lowest
fold wins (Arithmetic). The fold of each leaf is a constant, and entry e of
the holding register, which pass e div L fills from lane e mod L, is the leaf
of fold e - 6. The tree's first level registers the six compare results
with the metrics and selects one cycle later, because compare and select do
not fit one 709 ps cycle together. The fold and its metric enter
a two-entry decision queue. The rotation table then computes
phase(v*, t[m] - t[0]) and its cosine and sine for the twelve slots, one slot
a cycle, into the free half of a double-buffered table, so the rotations of
the next cell are ready before its first beat is due. The entries have no
reset. After a data path reset or a drain both halves count as empty, and
the correction reads a half only once all twelve of its entries have been
written again, so whatever a half held before is never used. A data path
reset stops a fill at once. A fill with a phase in flight may still write
its entry at the first edge of the reset, and after that no entry is
written until the next rotation start.

The correction reads the 24 rows of the cell in channel order and rotates
both samples of each beat by the entry of its slot (row r belongs to slot
r div 2, and both samples of a beat share a slot). Two rotators round and
saturate to 16 bits. The egress drives all outputs from its port register.
Behind it a skid entry takes each beat popped from the beat buffer, and the
pop is decided by registers alone (buffer count, beat position, skid flag).
``m_axis_tready`` then only chooses between two next values of the port
register, both formed from registers, and steps the skid flag, the cell-open
flag, the credit return and a registered cell pulse. The cell counter counts
that pulse, one cycle after the handshake of the cell's last beat, so the
ready reaches no adder, pointer or clock gate. The beats at the port are
those of release 2.0 in every cycle: a beat in the skid entry is presented
exactly when release 2.0 would have loaded it from the buffer, and a first
beat that waits there when a drain starts is never presented. ``m_axis_tuser`` carries the
fold and metric on beat 95 and the start mark on beat 0 of cell 0
(Interface, Egress stream).

Backpressure
------------

Backpressure runs upstream without losing a beat. The pair sequencer starts
a cell only when a decision queue entry is free for it, counting the cells
still in the pipelines. The correction reads rows ahead into its free row
registers, and each beat waits for an egress credit, counting the beats in
flight. A stalled egress therefore stops the correction's beats first. The decision queue then fills and the
pair path stops at a cell boundary, loads stop, no cell is released to the
ingress, and finally ``s_axis_tready`` falls. A starved ingress leaves the
read side idle after the last complete slab.

The west port ends in a register slice of two entries, so that no input
passes logic before a register. Every beat lands in the port entry, which
loads in each cycle with ``s_axis_tready`` high, and the framing checks work
on the slice's output in the next cycle. A beat that the ingress does not
take moves to the skid entry, which is presented first. The ingress decides
one cycle ahead, in a register, whether it can take the next beat, and a
fourth beat waits while the pending row still waits for its macro.
``s_axis_tready`` is a register that never reads ``s_axis_tvalid``. It
counts a beat as arriving in every cycle in which it is high, and falls when
the skid entry stays full and the port entry is full or may fill at that
edge. No beat is then overwritten, and with the ingress free the skid entry
stays empty and the port takes one beat a cycle. The slice adds one cycle to
the latency of every beat.

Drain and framing
-----------------

When the synchronized enable falls, ``s_axis_tready`` falls at once. A cell
whose beat 0 is presented at the egress is sent to its end, with its macro
rows and its rotation half held, and all other cells are discarded. The end
of each drain clears all cell ownership and returns all bank pointers
(write, load and correction) to bank 0, so no pointer can stay one bank off
after a drain near a slab hand-over. Only then does STATUS.IDLE read 1 and a
new enable take effect.

A framing error returns the ingress to cell 0 of the same bank without
handing the slab over, so the read side does not see it. An unexpected
``s_axis_tuser`` is counted once as a framing error, the slab being written
is dropped, and the beat is taken as beat 0 of cell 0 of a new slab.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Period
     - Uncertainty
     - Drives
   * - ``clk_dsp``
     - 709 ps (1.41 GHz), 625 ps (1.6 GHz grade)
     - setup 21 ps, hold 8 ps
     - The data path, both SRAM banks, the counters.
   * - ``clk_fab``
     - 2.0 ns (500 MHz)
     - setup 60 ps, hold 8 ps
     - The register file and the counter copies.

The two clocks are asynchronous. These signals cross between them:

.. list-table::
   :header-rows: 1
   :widths: 32 16 52

   * - Signal
     - Direction
     - Scheme
   * - CTRL.ENABLE
     - fab to dsp
     - Two-flop synchronizer (``dpc_sync``).
   * - SHIFT, SLOT_TIME, PAIR
     - fab to dsp
     - Static configuration, qualified by the synchronized enable.
   * - IDLE, RUNNING
     - dsp to fab
     - ``dpc_sync``.
   * - ``rst_dsp_n``
     - into both
     - ``dpc_reset_sync`` on ``clk_dsp`` (data path reset) and on
       ``clk_fab`` (STATUS.DSP_RESET).
   * - CELLS_OUT, SLABS_IN, FRAMING_ERRORS
     - dsp to fab
     - Snapshot handshake (``dpc_counter_mirror``).

The register file accepts a configuration write only while CTRL.ENABLE is 0
and STATUS.IDLE is 1, so the data path reads the configuration directly as
static values. Two cases are safe for other reasons. ``rst_fab_n`` clears
SHIFT while the data path may still run for a few cycles, and those cycles
feed only cells that the drain started by the same reset discards. After a
short enable pulse, STATUS.IDLE can read 1 for up to four ``clk_fab`` cycles
while the data path already runs, and a configuration write in that time is
harmless because the data path uses the configuration only on a complete
slab, which takes 6,144 beats after the enable.

The counters run in ``clk_dsp`` and are copied continuously. The register
side toggles a request, which crosses through ``dpc_sync``. The data path
side has no reset of its own. It captures all counters into a held snapshot
register (no reset) whenever the synchronized request toggles, and echoes
the request as its acknowledge, which crosses back through ``dpc_sync``.
When the acknowledge returns, the register side copies the snapshot and
toggles the request again. The first return after ``rst_fab_n`` is not
copied, so a snapshot that was never captured cannot be handed over. A data
path reset clears the counters, and the next capture carries the zeros.
Forcing the acknowledge on a data path reset would fake a return while the
snapshot is being captured again, so it is not done. The scheme needs four
``clk_dsp`` periods to be shorter than two ``clk_fab`` periods (2.84 ns
against 4 ns). A round trip takes about six ``clk_fab`` cycles, within the
16 that Interface allows.

Each flop has a synchronous reset or none, because the ASAP7 scan flops
have no reset pin. The only exceptions are the four flops of the two
``dpc_reset_sync`` instances and the clock gates' copy of the data path reset
(``dpc_reset_copy``), which clear asynchronously and are not scanned. The
comment in ``dpc_reset_sync`` still names its own four alone (design review,
G9). The
copy, and a copy of the run control's flush, open the clock gates, so that
the gates' enables do not wait on the reset tree of the whole data path. The
copy releases one edge after the data path reset, so the gates stay open one
cycle longer after a reset.
Inside each domain the active-high reset is ``~reset_n & ~scan_mode``.
``rst_fab_n`` is synchronous to ``clk_fab`` and is used directly. Only control
and valid flops take a reset. All paths between the clocks, and from
``rst_dsp_n``, are bounded to one ``clk_dsp`` period (709 ps, or 625 ps in
the 1.6 GHz grade) as data path only, with the reason written beside the
constraint.

Test mode
~~~~~~~~~

With ``scan_mode`` high both internal resets are held inactive and all clock
gates are open through their test enable. In the ``shift`` mode (``scan_mode``
and ``scan_en`` high) both clock ports run at 5 ns. The flops are replaced by
scan flops after the floorplan and stitched by location after a first global
placement into 16 chains. A chain does not mix clock domains, the chains are
shared between the domains in proportion to their flops, and the longest
holds at most 10% more flops than the mean. With about 1,900 of the
estimated 21,190 flops on ``clk_fab``, only one split meets that. Two
``clk_fab`` chains of about 950 and fourteen ``clk_dsp`` chains of about
1,380 put the longest 4% above the mean of 1,324, where one ``clk_fab``
chain would be 43% above it and three would put the ``clk_dsp`` chains 12%
above it. Chains 0 to 13 are therefore ``clk_dsp`` and 14 and 15 ``clk_fab``.
The first stage of a synchronizer
is stitched directly ahead of its second stage, so it feeds only that flop,
and no chain ends on it.

Power and clock gating
----------------------

All clock gates are instances of ``dpc_clock_gate`` (``ICGx2_ASAP7_75t_L``),
in two levels. Unit gates are instantiated in the RTL on the branch of each unit
(slices, pair path, lanes, decision and correction, egress) and close when
the unit has no valid work. From release 3.0 a slice's gate also stays open
while its selected correction row waits for egress credits. Register-group gates below them are inferred by
synthesis from plain load enables. Register groups outside the units get
their own gates too: each pair table entry, each slot time, each counter
mirror word and each quarter of the ingress row. At least 90% of flops must
sit behind a gate. Unit gates alone leave about 2,640 of an
estimated 21,190 flops ungated, so only 87.5% are gated, and the group gates
outside the units bring the share to about 98% (estimate).

Each unit gate opens in every cycle in which its unit has work, and the three
arithmetic units keep it open for a fixed number of cycles after the last such
cycle, while their pipelines empty. The data path reset and the end of a drain
open every unit gate as well, through the gates' own copies of the reset and
the flush, and the reset's copy keeps them open one cycle after the reset
ends.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit gate
     - Open in a cycle with
     - Held open after the last
   * - Slice k
     - a cell load or correction row capture in slice k, a valid correction
       row of slice k selected for its beats, or an operand index or select
       in flight
     - 0 cycles
   * - Pair path
     - a cell in the pair sequencer
     - 12 cycles
   * - Lanes
     - a valid pair product
     - 7 cycles
   * - Decision and correction
     - a lane metric, a rotation start, a rotation in progress or a
       correction beat issue
     - 9 cycles
   * - Egress
     - a corrected beat, a cell description, beats in the buffer or on the
       port, or a credit being returned (a beat in the skid entry always has
       one on the port, and the registered cell pulse always comes with a
       credit)
     - 0 cycles

The decision and the correction pipelines clear their last valid bit on the
seventh clock edge from the end of the last cycle with work, and the
decision gate passes ten, so it has three to spare. A hold longer than the
table's changes no output, because every register behind the three held
gates either loads only with a valid bit or is itself a valid bit, which is
0 by then. Only the power figures show it.

A synchronous reset reaches a gated flop only while its gate is open, so the
enable of each gate that drives reset flops includes its domain's reset.
The gates of flops without a reset (pair table, slot times, counter
snapshot, cell buffers) follow their load enable only. ``rst_fab_n`` would
otherwise load PAIR and SLOT_TIME from whatever is on ``ahb_hwdata``.

With the stream stopped, all macro chip enables are low and all unit gates
are closed, so only the clock trunks, the gates themselves and the control
flops are clocked. That is what the idle target (standard-cell power at most
15% of full load) needs. At a quarter input rate the read side works in
bursts. A slab arrives in 24,576 cycles, and at ``LANES`` = 12 the read side
processes it in 6,144 cycles and stays gated for the rest. With the read side
busy a share a of the time, quarter-load power is about
P_idle + a (P_full - P_idle), which is 0.25 P_full + 0.75 P_idle, at most 36%
of full load if idle meets 15%. That meets the 40% target. At ``LANES`` = 6
the read side is busy 50% of the time (75% at 4 and 100% at 3), so
quarter-load power is above half of full load. A ``LANES`` below 12 therefore
misses the partial-load target, and the miss is listed with its figure.
The three power figures come from the workload, idle and quarter runs of
the testbench, and they are estimates over abstract SRAMs.

The default cell flavor is LVT. SLVT goes only where a path needs it, within
25% of cells, and RVT may replace LVT on paths with large slack. From release
3.0 the layout is closed at the 1.6 GHz grade's 625 ps, so the 1.41 GHz
product runs on cells sized for the faster clock. Release 2.0 stays the
lower-power choice for a product that needs only 1.41 GHz.

From release 2.0, synthesis prices power by the ports' activity in the
workload run, traced from reset to the end of the first full-load window
(Runs, Power recovery for release 2.0). It then puts the registers of many
enables behind fewer, larger gates, and the tree builder buffers behind
them. Every gate's clock pin loads 2.27 fF, as much as four flops, on a net
that toggles in every cycle, so fewer gates save more than they lose where
their registers are busy. After the routing ECO, the layout gives back setup
slack by thresholds: cells on no path under a slack step take the slower
flavor of the same footprint (SLVT to LVT above 40 and 20 ps, LVT to RVT
above 60 ps), and any changed cell on a path that falls under 10 ps goes
back. The flavors differ only in their implant layers, so no wire moves.
Timing repair may size a flop up to SDFHx2 only.

Floorplan
---------

Release 4.0 has a smaller outline than release 3.0, for the processor's
cost-reduced derivative, with the same ports on the same edges in the same
order. The die is 339.120 x 211.950 um (71,876.5 um2, 1.6 to 1, 785 rows
and 6,280 sites) and the core 334.800 x 207.630 um (69,514.5 um2). The
outline is set as figures in the layout settings, and the floorplan check
fails when a built outline differs from them. The figures below record
where the outline came from, first at RTL freeze and then from the area of
release 3.0.

Core size
~~~~~~~~~

About 15,000 um2 of standard cells (scan flops included) and twelve macros
of 33.25 x 84 um (33,516 um2) make 48,516 um2. At the starting utilization
of 63% the core is 77,010 um2. At freeze the synthesized netlist held
16,092.5 um2 of standard cells after scan replacement, and the floorplan
script sized the core for 63% at 1.6 to 1, which gave the die of
360.396 x 225.450 um (81,251 um2) of releases 1.0 to 3.0 (run place-3 in
``runs/``).

Release 3.0's routed layout (Area recovery in ``runs/``) placed
18,061 um2 of standard cells. Every region stayed below the 60% that this
plan aims at: the channels held 41 to 48%, the band 43% and the east
region 42%, and global routing used 24% of the tracks. Release 4.0 takes
the difference out of the band's height and the east region's width, and
narrows the channels from 30 to 28 um. With the columns against the north
edge, the band loses 13.5 um of height, and the east region gains back the
6 um of the channels. Taking release 3.0's cell area of each region into
the new rows gives these expected densities.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - Region
     - Release 3.0 size
     - Release 4.0 size
     - Density at 3.0
     - Expected at 4.0
   * - Channel A
     - 30 um
     - 28 um
     - 41.4%
     - 45%
   * - Channel B
     - 30 um
     - 28 um
     - 42.0%
     - 46%
   * - Channel C
     - 30 um
     - 28 um
     - 47.9%
     - 52%
   * - Band
     - 51.6 um
     - 38.1 um
     - 43.4%
     - 61%
   * - East region
     - 66.2 um
     - 51.1 um
     - 41.9%
     - 59%

Cells after scan replacement and macros take 71.8% of the new core at the
floorplan stage (63.4% in release 3.0), and release 3.0's placed cells
would fill about 55% of the new rows. Utilization is standard cells
and macros over the core, taken on the netlist after scan replacement and
before placement buffering.

Regions
~~~~~~~

Each slice is a column of two macros against the north edge, bank 0 north
and bank 1 south, 2 x 84 + 1.5 = 169.5 um tall. The macro pins lie on one
long side (west in R0), so columns face each other in pairs across a channel
that holds the logic of both slices. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - Width
     - Contents
   * - C0 (MY)
     - 33.25 um
     - Slice 0, pins east.
   * - Channel A
     - 28 um
     - Logic of slices 0 and 1.
   * - C1 (R0), C2 (MY)
     - 66.622 um
     - Slices 1 and 2, back to back, 0.122 um apart.
   * - Channel B
     - 28 um
     - Logic of slices 2 and 3.
   * - C3 (R0), C4 (MY)
     - 66.622 um
     - Slices 3 and 4, back to back, 0.122 um apart.
   * - Channel C
     - 28 um
     - Logic of slices 4 and 5.
   * - C5 (R0)
     - 33.25 um
     - Slice 5, pins west.
   * - East region
     - about 51.1 um
     - Central operand select, pair product, phase generator, lanes stacked
       north to south, decision, rotation table, correction, egress.
   * - Band
     - about 38.1 um tall
     - Under the columns. Ingress and row assembly at the west end,
       write-data distribution, pair sequencer, register file and pair
       table toward the east end.

The columns, channels and back-to-back gaps end about 283.7 um from the
west edge of the core, which leaves about 51.1 um for the east region, and
the band is 207.630 - 169.5 = 38.1 um tall less the 2 um keep-out under the
columns.

The channel width follows from the slice logic. A slice holds about 2,370
scan flops (two buffer halves of 1,024, a 256-bit row register, candidates)
and about 4,000 two-input select cells for its candidates and its bank
selects. The planning estimate of 1,500 um2 a slice needed 29.5 um of rows
at 60% along 169.5 um, which was rounded to a 30 um channel. In
release 3.0 the busiest channel (C) held 2,109 um2 for two slices, which at
60% along 169.5 um needs 20.7 um of rows, or 24.8 um between macro edges
with the keep-outs. The channels are 28 um (28.04 um on the site grid),
which leaves channel C near
52%, because the tightest spot of release 3.0's global routing (103% of
what detailed routing can fill) lay in channel C beside the pins of C5,
where the macro buses turn from M4 into the channel.

Back-to-back columns stand apart by the spacing that the router asks
between their obstructions. The macro's LEF obstructs M1 to M4 over its
whole outline, and its M4 supply stripes run to 48 nm from the long edges,
so in the drawn layout the stripes of two such macros are 96 nm plus the gap
apart. The router, however, checks each obstruction as one shape of the
macro's full width. The technology LEF asks 18 nm between such shapes on M1
to M3 and, from the M4 spacing table, 72 nm between shapes wider than
25 nm. The gap is therefore at least 72 nm, and with the columns on the
0.054 um site grid the next column starts at the first site boundary past
that, 0.122 um from the last. The macro script takes the spacing from the
technology for each obstructed layer, and the floorplan check holds the gap
to it. At 14 nm the router reported 16 spacing markers on M1 to M4 between
these columns, and at 68 nm it still reported 4 on M4 (runs, Gap between
back-to-back macro columns).

Rows beside a macro shorter than 14 um get no tap cells from the kit's tap
placement. Any gap between macros is therefore either at least 14 um of
rows or covered by a placement blockage. The channels pass with 24 um of rows
inside 2 um keep-outs. The back-to-back pairs, the 1.5 um gap between the
two macros of a column and the strip west of C0 are blocked.

Macros sit on the manufacturing grid, in R0 or MY only. They block M1 to M4,
so no macro data crosses a macro below M5. Operand and correction buses run
east on M6 over the columns, and the lane broadcast runs north to south on
M5 and M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Placement
   * - West
     - ``s_axis_*`` (68)
     - In the band, below C0.
   * - East
     - ``m_axis_*`` (103)
     - Middle half of the edge, beside the egress.
   * - South
     - ``clk_dsp``
     - Middle of the edge, near the middle of the data path's registers.
   * - South
     - ``rst_dsp_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (35)
     - West half of the edge.
   * - South
     - ``ahb_*`` (86), ``rst_fab_n``, ``clk_fab``
     - East half of the edge, beside the register file, with ``clk_fab``
       just west of the AHB pins.
   * - North
     - none
     -

West and east pins are on M4 and south pins on M5. No signal pin uses M7.
From release 2.0 the layout places every signal pin from the committed pin
table (``doc/pins.rst``), so that a new base layout keeps the boundary of
release 1.1. For release 4.0 ``scripts/move_pins.py`` wrote the table from
release 3.0's, and only positions move. The west pins keep their distance
from the north edge, so they stay in the band below C0 (down 13.536 um).
The east pins keep the middle of their span at the same share of the edge
(down 7.392 um). The south groups keep their pitch and order, each moved to
its scaled place along the 339.120 um edge or one micron after the group
before it. Every move is a whole number of 0.096 um steps, so the pins stay
on their tracks, and no pin comes within 5 um of a corner.

Spare cells
~~~~~~~~~~~

Forty spare groups stand on a grid of 8 columns by 5 rows over the core,
moved off the macros to the nearer side. Each group has ten cells, two
INVx1, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x1 and AO22x1, the
kit's nearest to a 2-input multiplexer, all LVT, and a TIELOx1 that holds
every input low. They are created after the timing-driven global placement,
marked so that no later step changes or removes them, and named
``spare_NN_K`` (group NN, cell K) and ``spare_NN_tie``. They add no flop.
The floorplan check counts the groups, their cells and their ties.

M7 bundles and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The top reserves one M7 track in three for its
buses, as bundles of 16 tracks in every 48. At the 0.064 um pitch a period
is 3.072 um, a bundle 1.024 um and the span between bundles 2.048 um, and
111 bundles cross the outline of release 4.0, all of them whole, with three signal tracks east of the last (release 3.0's last bundle was cut by the east edge). The
block keeps the kit's M7 track grid, with track k at x = 0.016 + 0.064k from
the west edge, and the floorplan script blocks tracks 48n to 48n + 15 for
routing. The exact rule is in Integration
notes (Reserved M7 bundles).

The grid is M1 and M2 rails under M5 straps of 0.216 um and M6 straps of
0.288 um, VDD and VSS alternating every 2.16 um on both layers (4.32 um per
net), with M7 straps as the supply pins. The first grid had M5 straps of
0.12 um every 2.7 um, and the layout's own estimate of its drop was 2.70%,
over the limit (runs, Power grid against the IR limit). The M5 straps cross the macros' M4 supply stripes. Every
other span between bundles (span n lies between bundles n and n + 1) holds
one M7 strap of 0.544 um, the widest of the
layer's width table, centred on track 48n + 32 (x = 3.072n + 2.064 um). With
the 2.16 um margin the first strap falls in span 1, and VDD and VSS alternate
from strap to strap, so each net has a strap every 12.288 um. With the
0.072 um spacing of wide metal a strap blocks 11 tracks, and signals keep 53
of every 96 M7 tracks (55%). The top's M8 straps (VDD and VSS alternating every
7.68 um) cross these straps, and the static IR analysis feeds each net only
at those crossings, so no point of an M7 strap is more than 7.68 um from a
feed of its net. Each SRAM is charged 6 mW (the estimate for one access per
cycle), more than the design's one access in eight cycles draws.
The 2% limit is this block's drop from the feed points. Release 4.0 keeps the grid's
pitches and widths on the smaller outline, so each strap serves the same
area, but the same power sits in about 40% more cells per unit of row area.
Release 3.0 dropped 0.96% (VDD) and 1.07% (VSS) at 625 ps, so release 4.0
is expected at about 1.5% at most, within the limit.

Clock tree
~~~~~~~~~~

``clk_dsp`` enters near the middle of the south edge and ``clk_fab`` beside
the AHB pins. Port registers stay within 30 ps of their clock's mean arrival.
The SRAM clock pins are tapped ahead of the register leaves, so that writes
meet the macro's 50 ps hold without long buffer chains. The offset is sized
at the fast corner, where hold binds and tree delays are shortest, at about
45 ps there and about 85 ps at the slow corner (Design review, R10). At the
fast corner a scan flop's clock to output is about 30 ps, so the offset
covers the 50 ps hold and 8 ps uncertainty with margin for skew and wire. At
the slow corner a write path keeps 709 - 85 - 65 - 50 - 21 = 488 ps (offset,
clock to output, macro setup, uncertainty). A read path gains the offset,
709 + 85 - 240 - 21 - 25 = 508 ps, where 240 ps is the macro's 218 ps access
time under the 10% derate for a timing view that is typical only.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 16 38

   * - Edge
     - Clock
     - Outside
     - Left inside
     - Use of the margin
   * - West
     - ``clk_dsp``, 709 ps
     - 285 ps
     - 403 ps
     - Port register within about 20 um of the pins. Pin buffer, setup
       and 30 ps skew leave over 300 ps.
   * - East
     - ``clk_dsp``, 709 ps
     - 355 ps
     - 333 ps
     - Outputs from registers. Clock to output (65 ps), buffer and 30 ps
       skew leave about 210 ps for the wire.
   * - South
     - ``clk_fab``, 2.0 ns
     - 900 ps
     - 1,040 ps
     - Address-phase decode and the register outputs, ample.

Left inside is the period less the outside delay and the setup uncertainty.
The same outside delays apply in the ``shift`` mode, against 5 ns.

At the 1.6 GHz grade's 625 ps the same outside delays leave 319 ps inside
on the west edge and 249 ps on the east edge, so about 126 ps remain for the
east wire after clock to output, buffer and skew.

Release 4.0 moves the west pins down with the band, so the distance from
the west pins to the ingress port registers is that of release 3.0, and the
east region is 15 um narrower, so the egress registers sit nearer their
pins. The farthest port paths of release 3.0 kept 7 to 34 ps of setup
slack at 625 ps and the SS corner, and their slack depends more on the
clock's arrival at the port registers and on their skew than on wire. The
tree is built again for the new outline, so the budgets are judged again
on the routed layout: setup at SS and hold at FF on every port at both
clocks, port-register skew, and the clock insertion that the top's timing
model carries.

Verification
------------

The self-checking testbench compares each output beat and register
read with the reference model. It runs on the RTL and on the synthesized and
final netlists, always with the project's macro model.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Drives and checks
   * - workload
     - Input at one beat a cycle over at least four slabs (three hand-overs).
       Measures cycles per cell (cycles x ``LANES`` at most 1,152) and gives
       the activity for full-load power.
   * - idle
     - Stream stopped, configuration held, clocks running. Activity for idle
       power.
   * - quarter
     - Input valid one beat in four. Activity for partial-load power.
   * - stalls
     - Random gaps on ``s_axis_tvalid`` and ``m_axis_tready``, including
       output backpressure across a slab hand-over.
   * - rst_dsp
     - ``rst_dsp_n`` alone in mid-traffic, a beat offered in the first cycle
       after it rises, all later slabs against the model.
   * - rst_fab
     - ``rst_fab_n`` alone in mid-traffic, an AHB access in the first cycle
       after it rises. PAIR and SLOT_TIME keep their contents.
   * - disable
     - Disable with ``m_axis_tready`` low in mid-cell and near a slab
       hand-over, re-enable within a few cycles. Output restarts with a
       start mark.
   * - framing
     - Misplaced and missing ``s_axis_tlast`` and ``s_axis_tuser``, each case
       in Interface (Ingress stream).
   * - ahb
     - All registers, all ERROR cases, a read in the data phase of a write
       to the same word, configuration writes refused while enabled.
       One-cycle ``rst_fab_n`` pulses at six phases of the counter handshake
       with counter reads in the first six cycles after each, and clearing
       writes to STATUS.DSP_RESET that end on the second and third
       ``clk_fab`` edges after ``rst_dsp_n`` rises.
   * - folds
     - Each fold from -6 to +5 wins, ties between folds, saturation of the
       pair product and the correction, SHIFT from 0 to 31.
   * - ties
     - Ties of the largest metric on two slabs, listed
       below. The fold and metric in ``m_axis_tuser`` and every corrected
       sample are checked against the model. The run then resets the data
       path and later disables the block, each time with tied cells in
       flight, and after each it sends both slabs again and checks them in
       full.

The model and the vector generator give a tie to the lowest fold, as the
block does. The ties run decides the cells of ``tests/cases/ties`` as
follows. Every tie is exact in the block's integer arithmetic, and the
generator checks each cell's outcome with the model before it writes the
vectors.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Cells
     - Largest metric held by
     - Fold decided
   * - 0
     - All twelve folds, every sample 0
     - -6
   * - 1
     - All twelve folds, every pair product 0, 96 samples nonzero
     - -6
   * - 2
     - All twelve folds, metric nonzero
     - -6
   * - 3
     - Folds -6 to -1
     - -6
   * - 4
     - Folds -3, +1 and +5
     - -3
   * - 5, 6
     - The six odd folds, the six even folds
     - -5, -6
   * - 7
     - Folds -6 and +5, every metric negative
     - -6
   * - 8 to 11
     - One fold, which leads a lower fold by exactly 1 (+1 over -1, 0 over
       -5, +5 over -6, +4 over +3)
     - the leader
   * - 12 to 77
     - Each two folds once, from (-6, -5) to (+4, +5). Folds -k and +k for
       k = 5 to 1 are cells 32, 40, 47, 53 and 58.
     - the lower fold
   * - 78 to 127
     - One fold, noisy targets
     - the target's fold

The data path reset falls while the egress is held on cell 0 of slab 0,
with cells 0 and 1 in the rotation halves, cell 2 in the decision queue and
cell 3 in the compare tree. The drain starts while cell 1 is presented and
cell 2 is in the compare tree, so cells 2 and 3 reach the decision queue
during the drain and must be discarded. In both cases the output must then
start with a start of range bin and the first decision is cell 0, a
twelve-way tie.

Besides the testbench, the project runs these checks:

- a four-state simulation from power-up with both resets, in which no
  control output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
  ``ahb_hreadyout``, ``ahb_hresp``) is unknown after the resets,
- a scan shift simulation of the final netlist that shifts a pattern through
  every chain and reads it back at ``scan_out``,
- the targets that the sign-off command doesn't measure: SLVT share of cells,
  share of flops behind a clock gate, utilization, port register skew against
  the mean arrival, and the idle and quarter-load power ratios against the
  workload.

The block is a single level with no hardened block inside it, so flat timing
across a hierarchy does not apply. The results of the checks are in
``runs/``.
