Design review
=============

Each row is a fault shown by working a concrete case through the plan, with the fix the plan now carries and the run that covers it.
R1 to R11 come from the first reading of the requirements and the plan, S1 to S4 from a second reading of the fixed plan, R12 from a layout run, and C1 to C6 from the closure of the first signed-off layout.
E1 to E4 come from the review of the release 1.1 change (decision ties to the fold nearest zero), which worked tie, reset and drain cases through the specification, the patch and the ECO plan and showed no fault: E1 lists the cases it worked, and E2 to E4 are weaknesses that it found without a failing case.
G1 to G6 come from the review of the release 3.0 changes for the 1.6 GHz grade (the east port register with a skid entry, and the clock gates' own copies of the reset and the flush). G1 and G2 are faults shown with a failing case, G3 to G5 weaknesses without one, and G6 lists the cases worked without a fault. G7 to G10 come from a second review, of the correction sequencer's registered issue terms and the slab slice gates' enable. It showed no fault in function: G7 to G9 are weaknesses, and G10 lists the cases worked.
H1 to H10 come from the review of release 4.0's smaller outline, by a reviewer who had only the plan, Interface and the new pin table. H1 and H2 are faults in the plan's reasoning, H3 to H6 and H9 to H10 weaknesses, H7 and H8 wrong or loose figures in the plan. The cases checked without a fault are in the run record (Area recovery).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At a slab hand-over one slice loads cell 0 of the new slab from bank 1
       while its other macro must serve the correction of cell 62 or 63 of
       the old slab from bank 0, and the ingress writes the next slab into
       bank 0. With one bank select per slice, either the corrected beats
       carry new-slab data or the load slips and leaves a bubble.
     - high
     - A bank bit on each read, separate load and correction bank selects, a
       correction bank pointer, arbitration of three requesters per macro,
       a fixed 16-cycle slab start offset.
     - workload (three hand-overs, each beat against the model), stalls
       (backpressure across a hand-over)
   * - R2
     - The kit's macro model ORs a write into the old word and reads X with
       the chip enable low. The third slab through a bank reads old OR new
       (0x0001 then 0x0002 gives 0x0003), and four-state runs read X from
       the first slab.
     - high
     - The project's write-replace model of ``fakeram7_256x256``, named as
       the macro model and used by all simulations.
     - workload in the two-state and the four-state simulator, gate-level
       runs
   * - R3
     - At a quarter input rate the read side is busy 25% of the time at
       ``LANES`` = 12, but 50%, 75% and 100% at 6, 4 and 3, so partial-load
       power cannot stay within 40% of full load below 12 lanes.
     - high
     - None in the design. The partial-load target needs ``LANES`` = 12,
       and a smaller ``LANES`` leaves it listed as a miss with its figure.
     - quarter against workload
   * - R4
     - An AHB read in the data phase of a write to the same word returns the
       old value from a registered zero-wait read.
     - medium
     - Write data is forwarded into the read path, and Interface gives the
       outcome.
     - ahb (pair table, slot times, CTRL)
   * - R5
     - ``rst_dsp_n`` alone, a disable or a misplaced ``s_axis_tlast`` in
       mid-slab restarts the ingress at a beat that is not a slab start, and
       every later cell carries the wrong Doppler bin with no way back.
     - high
     - ``s_axis_tuser`` marks the first beat of a slab. The ingress discards
       beats until that mark after an enable, a reset and a framing error,
       counts the error and drops the partial slab. A sticky status bit
       records a data path reset.
     - rst_dsp, disable, framing
   * - R6
     - A synchronous reset behind a clock gate that follows only its load
       enable never reaches the flop. CTRL.ENABLE stays 1 from an all-ones
       start, and slab ownership stays set, so ``s_axis_tready`` never rises.
     - medium
     - The enable of each gate that drives reset flops includes its
       domain's reset.
     - gate-level runs from all ones and from random starts, four-state
       reset check
   * - R7
     - A disable while the egress is stalled in mid-cell, then a quick
       re-enable. The new slab overwrites the rows of the cell still being
       sent, and a presented beat would lose ``m_axis_tvalid`` without a
       handshake.
     - medium
     - A cell whose beat 0 is presented is sent to its end with its rows and
       rotation half held. A new enable takes effect only once the data path
       is idle.
     - disable (``m_axis_tready`` low across the disable, re-enable within a
       few cycles)
   * - R8
     - With every third M7 track reserved, an M7 supply strap can only be a
       0.032 um wire, about 17 times the resistance of a normal strap.
     - medium
     - The reserved third is taken as bundles of 16 tracks in every 48, so a
       strap of normal width fits in each 2.048 um span between bundles.
       Integration notes give the tracks.
     - floorplan check in CI (no block metal on a reserved track), IR run
   * - R9
     - Gates only on the unit branches leave the pair table, slot times,
       register file, ingress row and control ungated, about 2,640 of 21,190
       flops, so 87.5% are gated against the 90% target.
     - medium
     - Each pair table entry, slot time, counter mirror word and quarter of
       the ingress row gets a gate of its own.
     - clock-gating check on the final netlist
   * - R10
     - An SRAM clock offset of 50 ps sized at the slow corner shrinks to
       about 29 ps at the fast corner, where hold binds, so short write paths
       fail the macro's 50 ps hold.
     - medium
     - The offset is sized at the fast corner, about 45 ps there and about
       85 ps at the slow corner, and write setup is checked against it at
       the slow corner.
     - hold at the fast corner in sign-off, report of the macro clock pin
       arrivals against the register leaves at both corners
   * - R11
     - The IR drops of the levels add, so the block should hold only part of
       the 2% budget.
     - not adopted
     - The requirements give 2% as this block's figure, measured from the
       top's M8 feed points. The project has a single level, and the drop
       above those points is the top's. Integration notes say so.
     - IR run fed at the M8 crossings only
   * - S1
     - A disable near a slab hand-over leaves the correction bank pointer one
       bank off, and every later cell is corrected from the wrong bank.
     - high
     - The end of each drain clears all ownership and returns all bank
       pointers to bank 0.
     - disable
   * - S2
     - The output has no start-of-slab mark, so a receiver cannot realign
       after a disable or a data path reset.
     - medium
     - ``m_axis_tuser[0]`` is 1 on beat 0 of cell 0 of each slab.
     - disable, rst_dsp, framing
   * - S3
     - With the reset in every gate enable, ``rst_fab_n`` opens the gates of
       the unreset pair table and slot times, which then load whatever is on
       the write data.
     - high
     - The reset goes only into the enables of gates that drive reset flops.
       The tables keep their contents.
     - rst_fab
   * - S4
     - An unexpected ``s_axis_tuser`` beat is both a framing error and a lock
       point, so the count and the fate of the beat are undefined.
     - medium
     - It is counted once, the old slab is dropped, and the beat is taken as
       beat 0 of cell 0.
     - framing
   * - R12
     - route-3 moved the back-to-back macro columns one site (0.054 um)
       further apart, which moved the ingress registers. The path from
       ``s_axis_tvalid`` through 14 levels of framing logic into
       ``u_ingress.framing_errors[19]`` then missed setup by 43.7 ps at the
       slow corner. The port path carried the framing decision in its own
       cycle, in the 424 ps left after its input budget, so its slack
       depended on where placement put the counters (runs, Gap between
       back-to-back macro columns).
     - medium
     - Every ``s_axis_*`` input lands in the port entry of a two-entry
       register slice, ``s_axis_tready`` is a register that never reads
       ``s_axis_tvalid``, and the framing checks work on the registered beat
       in the next cycle. A slab's first output beat now follows its last
       input beat by 170 edges instead of 169. In the egress,
       ``m_axis_tready`` passed the buffer count's adder and now only selects
       between two counts formed from registers.
     - workload (first output beat exactly 170 edges after the last input
       beat, no input wait at full rate), stalls and framing (beats held in
       the skid entry, each output beat against the model)
   * - C1
     - Back-to-back macro columns stood 14 nm apart, and the router reported
       16 spacing markers between their obstructions on M1 to M4. A gap of
       one site (68 nm) still left 4 on M4, whose wide-metal spacing is
       72 nm.
     - medium
     - The macro script spaces back-to-back columns by the largest spacing
       that the technology asks of shapes as wide and long as the macro's
       obstructions, 0.122 um on the site grid (Plan, Regions). The
       floorplan check holds the gap.
     - route-4 and route-5b (no router marker), floorplan check, failing on
       route-2's floorplan
   * - C2
     - The outline followed the synthesized area, so an RTL change after
       freeze could move it.
     - low
     - The die and core are fixed figures in the layout settings, and the
       floorplan check fails on any other outline.
     - floorplan check (layout-check-bad widens the outline), the locked
       die area goal in sign-off
   * - C3
     - The IR run fed each supply over all of its M7 pins, which hides the
       drop between the top's M8 straps.
     - medium
     - The IR run is fed only where the top's M8 straps cross the block's M7
       straps of the same net, from a generated list.
     - sign-off ir in signoff-3, ir-sources-bad
   * - C4
     - The port-register skew check read placement-estimated clock wires and
       reported 45.0 ps, where sign-off measured 16.2 ps.
     - low
     - The check reads the routed layout with the slow and fast extracted
       parasitics, one corner a session.
     - check-port-skew and check-port-skew-bad on route-5b
   * - C5
     - About 10,000 hold buffers, one cell in nine, most on scan inputs of
       chains stitched across clock gates before the tree, and many more at
       ends that already met the margin.
     - medium
     - The chains are ordered by clock net and arrival after the tree, and
       the repairs at global route and in the ECO pad only missed ends
       (runs, Hold repair).
     - route-5b (1,546 hold buffers before the ECO), scan shift check,
       sign-off slack
   * - C6
     - Five mutants survived: two reset faults in the register side's
       synchronizers and three that change only gated or unread state.
     - low
     - The first cycles after each reset and the unit gates' hold times are
       specified. The two reset faults are caught, the other three change no
       port (runs, Mutant survivors).
     - ahb (one-cycle rst_fab_n pulses, rst_dsp_n release against clk_fab),
       sign-off mutants
   * - E1
     - No fault was shown in the release 1.1 change. Worked without a
       failure: every set of tied folds (all 4,095) at five metric values,
       twelve equal metrics at the extremes, each fold leading a preferred
       one by 1, random cells, all at ``LANES`` = 12, 6, 4 and 3; a data path
       reset 0 to 8 cycles after a twelve-way tie; resets and drains of the
       whole block with the ties vectors at 364 timings; the ECO netlist's
       384 holding and 24 fold data inputs traced to their new sources.
     - none
     - None needed.
     - ties (two-state and four-state), tb_decide at 3, 4, 6 and 12 lanes,
       eco-equiv, sign-off equiv and rtl in signoff-6
   * - E2
     - The ``rst_dsp`` and ``disable`` runs use the stalls vectors, so no
       tie is in flight when the data path is reset or drained.
     - low
     - The ties run now resets the data path and drains the block with tied
       cells in the compare tree and the decision queue, then checks both
       slabs again. It still cannot tell whether the decision's own valid
       registers reset, because the reset empties the pipeline by itself.
     - ties
   * - E3
     - "Of folds with equal M" in the plan's arithmetic could be read as any
       two equal folds rather than those sharing the largest M.
     - low
     - The plan now says "where several folds share the largest M".
     - plan, Arithmetic
   * - E4
     - No register tells which tie rule a block uses: INFO is the same in
       1.0.1 and 1.1.
     - low
     - None in the block, because the change leaves every register as
       specified. The release notes and the integration notes give the
       rule of each release, and the top must know which it integrates.
     - release notes, 1.1
   * - G1
     - CELLS_OUT is read back to back over the register port while cells
       leave with the sink ready 70% of cycles (three slabs, about 5,100
       reads a seed), with release 2.0's RTL beside the change in the
       four-state simulator. The stream ports never differ, but 47, 32 and
       32 reads in three seeds return one cell fewer, because the cell
       counter now steps one ``clk_dsp`` cycle after the handshake of the
       last beat. The oldest copy seen grows from 4.87 to 5.19 ``clk_fab``
       cycles, within the 16 that Interface allows.
     - low
     - None in the RTL, because the registered handshake is what keeps
       ``m_axis_tready`` off the counter's load enables. Interface
       (Registers) and the plan now say that a cell is counted in the cycle
       after the handshake of its last beat.
     - None of the bench runs, whose counter check reads after the stream
       has stopped. The counter mirror's unit bench measures the age bound.
   * - G2
     - The counter mirror's unit bench no longer builds: the data path's
       reset synchronizer had a new output for the gates' copy, and the
       bench's lint build stops on the unconnected pin. ``make unit`` and
       with it continuous integration fail.
     - medium
     - The synchronizer keeps its ports. The gates' copy is a module of its
       own (``dpc_reset_copy``), cleared by ``rst_dsp_n`` and loaded from
       the synchronized reset.
     - unit
   * - G3
     - No failing case. Two terms that the change added to the egress gate's
       enable never decide it: the registered cell pulse is high only with
       the credit return, and the skid flag is high without a presented beat
       only while a drain holds a first beat, when nothing in the egress
       changes until the flush or a reset opens the gate. Sign-off mutants
       of either would survive.
     - low
     - Both terms are taken out, so the enable is release 2.0's.
     - egress comparison bench (the new egress on a gated clock against the
       free-running one)
   * - G4
     - No failing case. The unit gates stay open one cycle longer after a
       data path reset, and the decision gate's formal check still built
       its enable from the reset and the flush themselves.
     - low
     - The plan states the extra cycle and the gates' copies, and the formal
       check takes its enable from a copy of the reset released one edge
       later.
     - rst_dsp with the internal checks, decision gate proof
   * - G5
     - No failing case. The plan's egress text and gating table, its count
       of asynchronously cleared flops, Interface's CELLS_OUT and the
       integration notes' worst setup path described release 2.0.
     - low
     - All four are brought up to date for release 3.0.
     - plan, Interface, integration notes
   * - G6
     - No fault was shown at the ports, apart from G1. Worked with release
       2.0's RTL beside the change in the four-state simulator: the bench's
       twelve runs at three seeds at 709 and 625 ps (no port difference in
       any cycle); the egress alone, each copy behind its own clock gate,
       for 30 runs of 300,000 cycles with the sink free, stalled, toggling
       and random, correction latencies of 1 to 12 cycles, drains, flushes
       and data path resets (no difference in any output, ``output_open`` or
       ``output_parity``, the cell count equal one cycle later); the whole
       block for six runs of 600,000 cycles with ``rst_dsp_n`` pulses of 1 ps
       to 12 ns at random phases, disables, ``scan_mode`` phases and
       register reads. These include a full skid entry against a stalled
       sink, a first beat held in the skid entry when a drain starts, and
       flushes and resets with the skid entry full. The description taken
       when a beat leaves the buffer cannot be rewritten first, since a
       rewrite of its parity needs the whole next cell issued while at most
       10 beats lie between issue and handshake. The port register's logic
       was afterwards written as a choice by ``m_axis_tready`` between two
       values formed from registers, and the egress comparison bench and the
       bench passed on that form too.
     - none
     - None needed.
     - bench in both simulators, egress comparison bench (``tb/unit``),
       four-state reset check
   * - G7
     - A sink stall with a correction row selected keeps that slice's gate
       open for the whole stall, where release 2.0 closed it once the
       credits ran out. In the stalls run at 625 ps the slice gates are open
       for 127,108 slice-cycles against release 2.0's 119,190 in 37,511
       cycles. Of the 7,918 extra, 7,912 fall at zero credits, 6,720 of them
       in a row at the stall point, and 6 are the reset copy's cycle (G4).
       The framing and disable runs add 6,532 and 718. The workload, idle
       and quarter runs add only the reset copy's cycle, so the power
       figures stand. The gated clock of a slice drives only the twelve
       register-group gates that synthesis put in front of all 2,444 of the
       slice's flops (27.3 fF of clock pins), about 21 uW at 1.6 GHz and
       0.7 V before the wire, under 0.05% of the standard cells' power.
     - low
     - None in the RTL, because the cost is small and the credit term is
       what missed timing. The plan says that the slice gate also stays open
       while its selected row waits for egress credits, since the gates no
       longer "close when the unit has no valid work".
     - None of the project's runs, since the bench's internal checks do not
       judge the slice gates. A monitor beside the bench formed release
       2.0's enable from the same state in every run (see G10).
   * - G8
     - The plan's Backpressure section says that the correction reads a row
       only when the egress has room for its four beats, counting the rows
       in flight. The read test has no credit term, in release 2.0 and now.
       Rows are read up to six ahead as row registers free up, and only the
       beat issue waits for a credit. In the stalls run 704 of 4,608 row
       reads are made with zero credits, and in the workload run 6,137 of
       6,144 with fewer than four. No beat is lost, because every beat still
       waits for its credit. These early reads are why a stalled sink leaves
       a row selected (G7).
     - low
     - The plan says that rows are read ahead into the free row registers
       and that each beat waits for an egress credit, so a stalled egress
       stops the beats first.
     - stalls (each beat against the model)
   * - G9
     - The comment in the reset synchronizer still calls its flops the only
       ones of the block with an asynchronous clear. The gates' reset copy
       (``dpc_reset_copy``) clears asynchronously too, as the plan now
       states.
     - low
     - Corrected in release 4.0, whose base layout is rebuilt anyway: the
       comment names the reset copies too. Release 3.0 kept it, because
       any change of the RTL's text draws synthesis's cells anew.
     - None (a comment)
   * - G10
     - No fault was shown in the registered issue terms or in the slice gate
       enable. Worked in the four-state simulator: (a) ``row_ready`` and
       ``credits_left`` load the same next values as ``row_valid``,
       ``drain_select`` and ``credits`` and reset with them (0, and 1 for ten
       credits), so they equal release 2.0's terms in every cycle. The
       comparison bench's 24 runs (600,000 cycles, no output difference),
       with the two equalities, one-hot ``drain_select`` and the beat select
       inside ``row_selected`` checked in each of the 599,393 cycles after
       the first clear: 533 first cycles after a clear (46 data path resets,
       486 flushes), 27,513 beats under keep in 448 drains with keep, 171,034
       cycles using the last credit while a credit returns, 55,837 returns
       at zero credits. No failure and no unknown bit. A one-cycle flip of
       the expected credit test was reported. The single expression for
       ``row_valid`` differs from release 2.0's if chain only for an unknown
       ``row_done``, which needs unknown credits, and then release 2.0's
       issue is unknown too. (b) Every flop behind a slice gate loads only
       with its own enable, the macros take the ungated ``clk_dsp``, and in
       the current netlist the slice gate drives nothing but the twelve
       group gates. The gated share is unchanged at 97.9% of 25,355 flops.
       The gating table's "valid correction row of slice k selected" is
       exactly ``row_valid & drain_select``. The gates' reset copy can rise
       only an edge after the synchronized reset, and both clear together,
       so the gates' clear covers the old one. Every bench run at 709 and
       625 ps (22 runs) passed with a monitor that found no cycle in which
       a slice gate was closed where release 2.0's enable was high and no
       unknown enable. Forcing slice 2's gate closed for 200 ns was reported
       in 116 cycles and failed the bench. With ``row_selected`` tied low,
       or moved one slice on, the workload and stalls runs fail. Not run:
       gate-level simulation, a formal proof of (a), and power on the
       layout.
     - none
     - None needed.
     - correction sequencer comparison bench in both simulators, bench in
       both simulators
   * - H1
     - The plan narrowed the channels to 28 um while naming release 3.0's
       tightest global-routing spot (103%, channel C) as the reason to keep
       them wide. At the same demand that spot comes to about 110%.
     - high
     - Kept at 28 um and judged at global route before routing: run fp-1
       read 106% at its tightest spot, in channel A, over 0.5% of the die,
       and 2,063 tracks over the adjusted capacity, each edge with free
       tracks; run fp-2 108% and 1,066 tracks. Detailed routing of both
       ended with 0 markers.
     - runs fp-1 and fp-2 (global route, router markers), sign-off drc and
       routing
   * - H2
     - The port budget table held only at 709 ps, and the west pins moved
       with the band, so the west distance did not shrink. At 625 ps 319 ps
       (west) and 249 ps (east) are left inside, and the slack of release
       3.0's port paths rested on the clock tree more than on wire.
     - high
     - The plan gives the 625 ps budgets and judges them again on the routed
       layout.
     - sign-off setup and hold on every port at both clocks, the hand-off's
       port slack tables
   * - H3
     - A new tree changes the port registers' clock arrival, which the top's
       timing model carries, and the SRAM clock offset that covers the
       macro's 50 ps hold.
     - medium
     - None in the plan. The flow reports each SRAM's clock offset and
       hold at both corners, and the hand-off gives the clock insertion.
     - sign-off hold at FF (SRAM inputs included), the hand-off's
       clock_insertion.txt, Integration notes
   * - H4
     - The band was planned at 61% against the plan's 60%.
     - medium
     - None: measured on the routed layout by the area record.
     - ``make area-record`` on runs fp-1 and fp-2
   * - H5
     - The IR estimate of about 1.5% is a first-order scaling, with 0.5% to
       the limit.
     - medium
     - None: sign-off's static IR at both clocks decides.
     - sign-off ir at 709 and 625 ps
   * - H6
     - The last odd-span M7 strap (x = 336.640 to 337.184 um) crosses the
       core's east edge at 336.960 um. Dropped, it would leave one net
       12.3 um from the edge.
     - medium
     - None needed: the grid keeps the strap whole inside the die. The
       routed layout has 55 M7 straps, the last VSS at 336.912 um.
     - the pin table of the routed layout (supply pins), sign-off ir
   * - H7
     - The plan said that the last M7 bundle is cut by the east edge, which
       was true of release 3.0 only. All 111 bundles of release 4.0 are
       whole.
     - low
     - Text corrected.
     - the views check's bundle rule on the hand-off LEF
   * - H8
     - Small figures of the plan differed from its inputs: utilization,
       row share, the channel width on the site grid, and the derivation of
       the 30 um channel.
     - low
     - Text corrected to the floorplan stage's figures (71.8%, 28.04 um).
     - the floorplan check (outline, utilization)
   * - H9
     - Seventeen AHB pins lie about 37 um east of the band's end, where the
       register file sits. They meet the plan's east-half rule.
     - low
     - None: the AHB budget is 1,040 ps.
     - sign-off setup on clk_fab ports
   * - H10
     - A spare group's grid column could fall beside the blocked gap
       between C3 and C4.
     - low
     - None needed: spare groups move off the macros to the nearer side.
     - the floorplan check (40 groups, each complete, inside the core)
