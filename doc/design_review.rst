Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second set of cases
came later from a reading of the plan and the requirements, with nothing run.
Each fault below changed the specification or the plan. The last column names
the bench run (``+test=...``), model or layout run that covers it. A run that
is not yet built is marked as planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store with the old hit bit merges into a fill buffer after its
       install copied it, and a later store with the new hit writes only the
       array. A load after both finds each copy missing one store.
     - high
     - From install issue until the buffer stops matching, a matching store
       writes the buffer and the array at the buffer's way. An install waits
       until no store to its line is still to merge.
     - ``+test=install`` (store and load swept from six cycles before the
       install to two after the window); the cycle model
   * - R2
     - A line streamed into a line buffer is allocated again, so two buffers
       match it and the stale one wins after the install. A castout waiting
       on ``ev_ready`` is refetched from stale L2 data.
     - high
     - At most one buffer matches a line. Allocating or dropping a streamed
       line frees its buffer. A castout matches until its second beat is
       accepted. Allocating a held line sets ``alloc_conflict``; stream with
       castout is illegal.
     - ``+test=stream``; at most one match checked in the message model
   * - R3
     - A north band left over from 52% slices (about 26 to 30 um) cannot
       carry the 390 load-data wires and 190 broadcast wires at its worst
       cut.
     - high
     - Bands sized from their cuts, slice scan ports on the south edge. The
       placed count (2,031 nets across the centre) gave a 65 um north band
       and a 942 x 188 um strip (see the changes below).
     - net counts across the centre and slice 0's east edge, and top global
       route at 12, 16 and 20 fill buffers (runs P27 to P31, P78 to P101,
       T8 to T15): 20 and 22 tracks over the router's reserve remain on the
       placed top at 12 and 20 fill buffers (1 and 1 with the best trial of
       P93 and P94), and 37 at the routing stage (T13), so this finding is
       still open. Detailed routing of the top closes without violations.
   * - R4
     - Victim reads that beat loads, and installs against stores, take about
       a quarter of a load a cycle and half a store port.
     - medium
     - Victim reads wait for a cycle with no load on their memory, installs
       for one with no store on theirs, each forced after a bound set in
       ``CONTROL``.
     - ``+test=workload`` (every fill casts out a dirty line, 48 load bytes a
       cycle); ``+test=conflicts`` (forced counts)
   * - R5
     - The top leaves reset before the slices, so a load in the first cycle
       reaches slices still in reset and returns data of no request.
     - medium
     - One reset pipeline of equal depth to every register group; the whole
       block leaves reset on one edge.
     - ``+test=reset`` (every port in each of the first eight cycles); the
       four-state reset run (``make reset-4state``): no control output
       unknown after reset, load data known whenever valid
   * - R6
     - Credits and a beat in flight across a reset leave the L2 with extra
       credits and land a stale beat in a reallocated buffer.
     - medium
     - The L2's credit count and undelivered beats reset with the block. A
       beat not awaited is dropped and sets ``fill_drop``.
     - ``+test=reset``
   * - R7
     - Hold padding on 864 SRAM input pins a slice (50 ps at every corner)
       adds 1,700 to 4,300 cells and delay in the address path.
     - medium
     - Counted in the slice estimate and in the base of the late change's 3%,
       with a 4 um strip kept free along each macro column's pin edge.
     - FF hold repair of the placed slice (runs H1 to H6): no cells on the
       memory inputs at ideal clocks; the routed slice (F3) has 1,442 hold
       buffers, 8 of them on memory inputs, since the tree clocks the
       memories ahead of the registers
   * - R8
     - A 2% top share of the IR drop fails with point feeds at 1.7 W/mm2.
     - medium
     - 0.5% in the slice and 2.5% in the top, bumps modelled as pad-sized
       feeds at most 50 um apart.
     - the top's ``ir`` check with that bump model and each slice at its
       own run's 41.3 mW: 1.72% VDD and 1.97% VSS (T9), after the first
       grid dropped 3.9% (T8)
   * - R9
     - The load and store order rests on a same-edge read returning the old
       word, and the kit has no model of the memory.
     - low
     - The memory model returns the old word; the specification states it as
       the memory assumption.
     - ``+test=conflicts``: a store with its hit bit to each memory's row
       and three loads of that row, the store two cycles before to two
       cycles after the loads, and a train of six stores with loads every
       cycle, all against the reference model. A copy of the memory model
       that returns the new word fails exactly the same-cycle cases.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 16-byte load at 0x10FF8 crosses into a page that the TLB maps
       elsewhere, but the block can only form 0x11000 for line B, and a
       buffer holding that line answers with unrelated bytes.
     - high
     - Each load port carries ``ldN_ppn_next``, the next line's page, used
       for line B when the load crosses a page.
     - ``+test=split``
   * - C2
     - A store that hits a dirty victim after its row was read for castout
       is lost.
     - high
     - The LSU clears the victim's tag, and has every store that hits it
       accepted, no later than the castout request. The victim read comes in
       a later cycle.
     - ``+test=stream``; message model
   * - C3
     - A beat still in flight for a dropped streaming line lands in the same
       ID after it is reused.
     - high
     - A dropped buffer keeps its ID until its awaited beats arrive, and
       discards them without an error.
     - ``+test=stream``; cycle model
   * - C4
     - Drops share the allocation handshake, whose ready waits for free
       buffers, so two cores can each wait for the other's invalidation.
     - high
     - Drops have their own handshake (``mq_drop_valid``, ``mq_drop_ready``),
       ready whenever the block is out of reset.
     - ``+test=allbusy``
   * - C5
     - A line invalidated just after its install is still served from its
       fill buffer during the window.
     - medium
     - A drop also ends the match of a fill buffer, installed or not, and the
       LSU waits for the drop's acceptance before acknowledging.
     - ``+test=stream``
   * - C6
     - With two castouts in flight, ``mq_done_id`` names a line buffer that
       the LSU was never told of.
     - medium
     - ``mq_line_id`` returns the line buffer of a castout or stream request
       with the request; done names that ID.
     - ``+test=stream``

Changes to the plan after the review
------------------------------------

The layout runs changed three of the plan's sizes and one placement, and the
first synthesis set the sizing parameter.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Run
   * - Slice 76.8 x 109.1 um, not 104 x 78
     - A column of three memories is 100.8 um tall. The width follows from
       52% starting utilization at 20 fill buffers.
     - slice placement P4, review D1
   * - North band 65 um, strip 942 x 188 um
     - The placed netlist has 2,031 nets across the strip centre, against
       590 estimated; a 45 um band overflowed global routing.
     - top placements P1 to P6
   * - Slice order 0, 4, 2, 6, 1, 5, 3, 7, with a soft keep-out at the
       centre of the band
     - The aligners merge even and odd columns first, so the old order sent
       768 column bits from each half into the centre. Lane pairs stay
       neighbours.
     - band routing P7 to P29
   * - ``NUM_FILL_BUFFERS`` = 20
     - The value of the legal range that comes nearest the estimate of a
       slice's cells.
     - S1 to S3, H5, H6

Review of the changes
---------------------

The changed plan (plan, floorplan and port budget notes) was reviewed from
the requirements and those documents alone, apart from the work that made the
changes, on the same terms as the first review: show each fault with its
failing case. The faults and what was done about them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 20 fill buffers the 71.7 x 109.1 um slice starts at 55.8%
       utilization (2,267 um2 of cells, 196 um2 of scan growth and
       1,685 um2 of memories), against the 52% basis of the outline.
     - high
     - The slice is derived again at 20 buffers: 4,149 um2 at 52% is a core
       of 74.628 x 106.92 um and a die of 76.788 x 109.08 um. The slice
       pitch becomes 78.864 um with 2.076 um channels, and the strip stays
       942.3 x 188.46 um.
     - floorplan check (die, utilization); the routed slice
   * - D2
     - The sizing parameter was set to 20 by the cell count, and figures of
       the plan still described 16 buffers (24 buffers matched at t+2, a
       fan-out to 24 entries).
     - medium
     - The value stands, since the requirements let it move within 12 to 20
       after trial synthesis and the count decides. The figures are restated
       for 28 buffers.
     - S3, S6; the routed runs at 20
   * - D3
     - On the placed top, arrivals at the slices' store routing pins reach
       959 ps against a 950 ps budget and at the fill pins 938 ps against
       850 ps, because a slice's timing view asks only for its first
       stage's setup. A slice that uses its whole share then fails flat.
     - medium
     - The top's layout constraints hold each group of slice inputs to its
       budget less 30 ps. The fill pins' budget moves to 950 ps, since the
       slice needs about 50 ps behind them and the routed top reached them
       at 873 ps.
     - top layout runs; flat timing
   * - D4
     - The budgets split the whole 1,141 ps, so a path at its budget on
       both sides fails flat by the skew between the levels (up to 30 ps).
     - low
     - The 30 ps are kept out of the top's share on every slice input (D3).
       Slice outputs are timed at the top by the slice's own view.
     - flat timing
   * - D5
     - The top's global route overflows by 15 to 18 tracks at every size,
       on the M5 strap columns in the lowest rows of the band, where each
       rail via stack takes an M4 track.
     - medium
     - Under the centre keep-out, where the global placer puts no logic,
       the rails are joined to M5 on every fourth strap only. The band
       height rests on P1 to P6, where 45 um overflowed. The compact top
       joins them on every second strap, since repair buffers are
       legalized there (C12).
     - ``make global-route-top`` at 12 and 20 buffers
   * - D6
     - The IR budgets were 3.5 and 17.5 mV, shares of 0.7 V. At the slow
       corner's 0.63 V they add to 3.33%.
     - low
     - Restated as 3.15 and 15.75 mV at 0.63 V.
     - sign-off ``ir`` at each level
   * - D7
     - The pipeline table rotated each column before the merge, while the
       slice order rests on merging even and odd columns first.
     - low
     - The table states the merge by parity before the rotate.
     - ``+test=split``
   * - D8
     - The scan budget row gave ``scan_en`` a 10 ps wire, but it enters on
       the west edge, about 810 um from slice 7.
     - low
     - ``scan_en`` leaves the functional row. Its shift figure (435 ps
       against 500 ps) is stated.
     - shift mode at sign-off

The review found the slice order, the parity merge, the channel widths, the
pin counts per edge, the chain lengths at 12, 16 and 20 buffers (at most 337
flops a chain in a slice and 308 in the top), the band's worst cut (58% of
its tracks at 20 buffers) and the stage timing of the load path sound.

Review of the late change
-------------------------

The plan of the late change (Interface, Same-cycle store merge (ECO), the
requests table and the rules marked for the changed design) was reviewed
against the signed-off RTL, the plan, the port budgets, the worst paths
record, both models and the bench, by a reviewer who had no part in it. The
cases were worked by hand and nothing was run. Cycles count as in the
interface, with the load presented in cycle t.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench's load check compares a served load with ``load.data``,
       the line as it stood before the stores of the load's own cycle, and
       never calls the reference model's ``data_allowed`` or
       ``expected_data``. Under ``+eco=1`` only the served check follows the
       change. In ``+test=fillbuf`` (stores ahead of the beats) the store of
       mask ``0000ffff`` is accepted in cycle s with both beats held, and
       the probe on port 0 reads bytes 0 to 15 in cycle s. The changed
       design serves it in s+5 with the store's bytes, and the bench fails
       it on data. In the sweep of store and beat on one byte, with beat 0
       released at s-5, the bytes are valid without the store, so the frozen
       select passes and the changed one fails. The bench cannot pass the
       change.
     - high
     - The load check uses ``model.data_allowed(load, data)`` and reports
       ``model.expected_data(load)``. The bench's run list gains the twelve
       runs with ``+eco=1``.
     - done: the load check calls ``data_allowed``; ``make sim-eco``
       passes the fifteen runs of ``tb/runs_eco.txt`` on the changed RTL,
       and the frozen RTL fails ten of them, ``+test=fillbuf +eco=1`` among
       them (``tests/cases/eco_frozen_failures.txt``)
   * - E2
     - The plan names the new source as the store's data, mask and buffer
       ID, that is ``st_data_q2``, ``st_mask_q2`` and ``st_buffer_id_q2``.
       They are clock-gated, have no reset and keep the last merged store,
       and ``hit_id_a`` is 0 when no buffer matches. (a) Without
       ``st_merge_q2``: a store of cycle 10 merges bytes 0 to 7 into fill
       buffer 3 at edge 14, and no later store merges into half 0. Buffer 3
       is allocated again for line Y in cycle 44 and cleared at edge 47. A
       load of Y's bytes 0 to 7 in cycle 50, before Y's beats, meets ID 3
       and mask ``ff`` in slice 0 in cycle 53 and is served in cycle 55 with
       the old line's bytes. A reset leaves the same state. (b) Without
       ``buffer_hit``: a load of line Z from the array (``hit_id_a`` 0)
       beside a store of its cycle into fill buffer 0 gets that store's
       bytes. (c) Without ``need_q``: a load of bytes 0 to 15 of buffer 3
       beside a store of its cycle to bytes 32 to 39. Slice 4 holds none of
       the load's bytes, but its compare matches and the aligner ORs column
       4 into column 0.
     - medium
     - The plan and the interface state the term for byte k of each port.
       The store is taken when ``st_merge_q2``, ``buffer_hit``,
       ``st_buffer_id_q2 == buffer_id``, ``st_mask_q2[k]`` and
       ``need_q[k]`` all hold. It gates off ``take_buffer[k]`` and
       ``take_fill[k]`` and makes the byte ready in ``ready_early`` and
       ``ready_fill``.
     - done: the patch takes all five factors; ``+test=samecycle +eco=1``
       (its ``reset``, ``split``, ``ports`` and ``invalid`` cases) and
       ``+test=samemix`` pass on the changed RTL, and copies of an earlier
       form of the patch with one factor dropped each failed four to eight
       of the twelve older runs (``eco/README.rst``)
   * - E3
     - The worst paths record (Store routing pins) gives a new source 117.2
       ps from the pins to the column register, 138.7 ps flat. In cycle
       t+3, when the load selects, the routing pins carry the store of cycle
       t+2 and the boundary registers ``st_*_q`` the store of t+1. Only
       ``st_*_q2`` hold the store of cycle t. Taken from the pins, the
       source would give the load of cycle 20 the store of cycle 22, which
       the ordering rule forbids, with less time than the 209.4 ps that the
       memory data spends in the select today. The paths that the change
       does add are not timed.
     - low
     - The pin figures carry no budget for the change. The worst paths
       script gets a section from ``st_merge_q2`` and the other merge stage
       registers, and from ``line_b_q`` through the ID compare, to
       ``col_data`` and ``col_valid``.
     - done: ``make paths-eco`` puts the merge stage into the column
       register at +454.9 ps in the synthesis estimate, and ``make
       worst-paths`` on the changed layout puts the worst path into it,
       from ``line_b_q`` through the compare, at +14.0 ps on the flow's
       parasitics and +41.8 ps on the sign-off command's (``runs/eco.rst``)

We checked these and found them sound:

* Same cycle. The store of cycle t is in ``st_*_q2`` in cycle t+3 and
  merges at edge t+4, the load's select edge. The store of t-1 is already in
  the buffer.
* Same buffer. Both are matched in cycle t+1 against one table state,
  lowest ID first, and fill IDs (0 to 19) never equal line buffer IDs.
* Beat on the same byte and edge. The entry keeps the store's byte, because
  ``fill_byte`` excludes ``merge_byte``, and the select takes it.
* Split loads and three ports. A column serves one line of each port and
  compares that line's hit ID. Buffers use no read port.
* Install window. A store of D+2 writes the array at edge D+5, and a load of
  D+3 reads it at edge D+6.
* Drops and reuse. The last store that can match a buffer is of D+2 and
  merges at edge D+6, while a new allocation of its ID (D+4 at the earliest)
  clears the valid bits at edge D+7. A drop only ends the match sooner.
* Stalls, dropped stores and all-zero masks. No byte is merged, so the term
  takes nothing.
* Reset. ``st_merge_q2`` is reset, a store of the last two cycles before
  reset is stopped before it merges, and no fill buffer matches before a+1
  of the first allocation.
* Scan. The change adds no flops, so the chains stay as built, and the new
  paths end at the column register's functional input.
* Timing. The term starts from registers and has the shape of the
  ``fill_match`` compare of ``fill_id_q`` against the same ``buffer_id``,
  whose paths are no worse than the worst into the column register, +136.4
  ps from ``line_b_q``. Even a whole added gate (39 to 68 ps in the record)
  leaves that path positive, and the memory path keeps +631.9 ps. No stage
  is added.
* Pins and budgets. No pin is added, and ``col_data`` and ``col_valid``
  still leave from the column register, so no budget changes.
* Cells, by estimate. About 110 cells a port (a five-bit compare, eight byte
  terms, 64 data terms and the changed buffer, beat and ready terms), near
  430 in a slice with replaced cells counted twice, against 590 (3% of
  19,668).

Review of the compact derivative
--------------------------------

The plan of the compact derivative (floorplan notes, Cost of the outline)
was reviewed before any layout of it, against the floorplan notes, the port
budgets and the records of release 1.0, so no case rests on a run of the
derivative. The cases are numbered C1 to C5 within this section. The fixes
are in the floorplan notes and the plan (Compact derivative) and in the port
budgets (Compact slice budgets). The placements C1 to C7 (the record Compact
placement) cover C2 to C4, and the routed runs and sign-off runs the
others. Cases C6 to C8
came later from a reader who had no part in the derivative's plan and was
given the requirements and the plan after the first placement, before any
routing. The reading ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The budget of the far slices' store routing, install and victim read
       pins counted 75 ps of spare, and the routed release leaves about 46 ps
       (``st_way[3]`` at slice 7 at 928.5 ps with +46.7 ps flat,
       ``vic_set[1]`` at slice 0 at +46.2 ps in T21's top alone). The compact
       row adds 91.8 um of reach, 46 ps at 0.5 ps/um, so ``st_way[3]``
       reaches slice 7 at about 974 ps against its 950 ps budget and its flat
       slack falls to about +0.8 ps. ``ev_ready`` to lane 0's eviction
       registers keeps about +9 ps (+43.7 ps in T21), under the routed
       repair's 10 ps margin.
     - high
     - The 43 broadcast nets of these groups, ``fill_id``, ``fill_beat`` and
       ``ev_ready`` run on M6 (about 0.35 ps/um). Every slice pin group's
       budget is split again from the compact distances, with its spare
       stated: ``st_way[3]`` at about 909 ps (41 ps spare), ``ev_ready`` at
       about +55 ps. Should the routed top still reach these pins after
       920 ps, their budget moves to 970 ps. The column paths of slices 0 and
       7 are read with them.
     - routed arrivals at slices 0 and 7 by 918 ps and flat setup of
       +15.8 ps at SS (C10, record Compact routing); the compact top's
       sign-off run at +13.4 ps (record Compact sign-off)
   * - C2
     - The overflow of release 1.0 lies on strap columns 113 to 197 um from
       the centre, in the band's lowest rows. With the longer row, 525 column
       wires pass 168 um west of the centre (390 now) and 545 pass 113 um
       east (417 now), while the keep-out stays 300 um wide.
     - medium
     - The keep-out grows with the row to 390 um (x = 213.4 to 603.4 um),
       with the rail vias thinned under it. The bands stay 12.15 and
       65.07 um until a trial global route of the placed top decides, and the
       locked area leaves three rows for it.
     - the trial global route of the placed compact top at 20 fill buffers:
       49 tracks over the reserve on C1 and 2 on C7, one track an edge, at
       the keep-out's west end and on a strap column inside it, so R3's test
       still fails for the compact top
   * - C3
     - With the middle column centred, the gap that faces two pin edges
       leaves 13.1 um of logic a pin face (26.2 um between its strips)
       against about 24 um now, where the placed slice already overflows
       (P4), and the middle memory blocks M1 to M4 over its 67.2 um. The
       case first gave 14.1 um, with the halos left out.
     - medium
     - The middle column stands off centre, on the east column's 0.144 um
       pin grid. Balanced at x = 57.144 um (37.7 and 18.8 um of logic, 18.85
       and 18.76 um a pin face), the placed slice left 740 tracks over the
       middle column, which 722 nets crossed on M6 alone. At x = 70.968 um,
       with 51.5 um of logic in the facing gap and 4.9 um behind the column,
       315 nets cross it.
     - the trial global route of the placed compact slice: 740 tracks over
       on C1, 3 on C7 (the record Compact placement)
   * - C4
     - The pin rules that measure from the core centre (``scan_en``, the
       meeting point of the fill and ``ev_data`` spans, the scan pins by
       eighths) put south pins over the middle memory, its halo or its
       strip.
     - low
     - Each south group goes to one gap by name, between that gap's strips.
       With the middle column at 70.968 um the fill pins, ``ev_data``,
       ``scan_en`` and the ports of chains 0 to 6 go to the facing gap and
       those of chain 7 to the other.
     - the floorplan check of pin sides and spans on the placed compact
       slice (``make check-floorplan-compact``), passed on C7
   * - C5
     - The top's bump model gives three rows instead of four on the shorter
       die, 63 VDD pads against 96 and 60 VSS pads against 92. No failure
       was shown.
     - note
     - Analysed again: each pad carries about 1.5 times the current, and the
       estimate puts the top's drop at 2.2 to 2.6% of VDD and 2.5 to 2.9% of
       VSS against the 2.5% share. The check runs on the placed top before
       the grid is fixed, and a failure is taken by the grid, since the bump
       model is the specification's.
     - the ``ir`` check of the compact top's sign-off run: 2.06% of VDD and
       2.49% of VSS, 0.01 points inside the share (record Compact sign-off);
       the top laid out again with the mended scheduler failed at 2.62% of
       VSS (C11), and with the keep-out's rails on every second strap gave
       2.06% and 1.82% in release 2.1 (C12, record CONTROL bounds of 0)
   * - C6
     - C1's fix is not in the flow. The plan routes the 43 late broadcasts,
       ``fill_id``, ``fill_beat`` and ``ev_ready`` on M6, but no setting or
       step of the compact flow holds any signal net to a layer (only the
       clock has a layer rule), and the placement repair estimates every
       wire with the default RC. By the plan's own 0.5 ps/um, ``st_way[3]``
       at slice 7 (88.5 um further from the centre by the pin order than in
       release 1.0) comes to about 974 ps, beyond both the 950 ps budget and
       the 970 ps fallback, and ``vic_set[1]`` into slice 0 keeps about
       +9 ps.
     - high
     - A hook before placement repair holds the 544 nets from these slice
       pins back to their drivers, and ``ev_ready``'s, to M6 and M7, and
       every later stage keeps the range (``BROADCAST_ON_M6``). It held them
       (99% of their routed wire on M6 and M7, 45% in C8) but made them
       slower: the repair gave them weaker repeaters at the same 44 um
       spacing, ``inst_valid`` and ``vic_*`` reached slice 7 at 958 and
       971 ps, and the top missed setup by 13.5 ps. The hold is therefore
       off. Without it, and with the trunk rule hooks, every group at slices
       0 and 7 arrives by 918 ps, so the 950 ps budget stands without M6.
     - C9 and C10 (record Compact routing, Broadcasts on M6): route guides
       89% on M6 and M7 in C9, arrivals at slices 0 and 7 by 918 ps in C10,
       top +7.6 ps at SS (+15.8 ps flat) in C10 against -13.5 ps (-13.9 ps)
       in C9
   * - C7
     - The outline was derived from the frozen netlist's 4,149 um2, but the
       derivative synthesizes the changed RTL, whose cells take 2,293.0 um2
       in place of 2,266.2 um2 (the late change's record). With the scan
       growth and the memories that is 4,174.7 um2, so the slice starts at
       52.3%. Keeping 52% at 303 rows needs 1,818 sites and a die of
       8,424.9 um2, over the locked 8,410 um2, and no row count gives a 52%
       die under 8,420 um2.
     - low
     - None to the outline. As in release 1.0, the basis is the netlist at
       RTL freeze, and the late change adds 0.3 points to the starting
       utilization (52.3%) within the locked die area. The floorplan notes
       state it.
     - the floorplan stage's utilization of the compact slice and the
       sign-off goal ``die_area_um2``
   * - C8
     - Port skew is not derived again for the longer branches. T21 used
       47.0 ps of the 58.8 ps limit, of which about 17 ps is the port
       registers' early branch and about 30 ps the spread that balancing on
       placement estimates leaves. If the spread grows with the branches as
       the slice pins' is allowed to (35 to 45 ps), or with the wide wire
       from root to leaf (356 against 276 um), the skew comes to about 56
       to 57 ps, 2 to 3 ps inside the limit (estimate).
     - note
     - Read the compact top's port skew at both corners. If it is short,
       the port branches are aimed less early (``CLOCK_PORT_EARLY``) or the
       chains are balanced on the routed wide wires.
     - ``port_skew`` of the compact top's sign-off run: 45.8 ps at SS and
       29.7 ps at FF, 13 ps inside the limit (record Compact sign-off)
