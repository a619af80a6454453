GAIRDNER-L1D floorplan
======================

GAIRDNER-L1D is laid out as a strip of 942.3 x 188.46 um. The eight slices
stand in one row across the middle, in the order 0, 4, 2, 6, 1, 5, 3, 7 from
west to east, so that the two slices of each 8-byte lane (``j`` and ``j+4``)
sit side by side and the four even columns lie west of the centre. The top's
own logic fills a north band between the slices and the LSU's pins, and a
thin south band holds the fill and eviction lanes over the L2's pins. The two
end zones beyond the slices are mostly empty. The west one takes the pins of
the register port, the reset, scan enable and the clock (see Cost of the
outline).

Each slice is a block of 76.788 x 109.08 um with its six memories in two
columns against its west and east edges and its logic between them. Each
figure below names the run that made it (see the run table in ``runs/``).
Figures of the placement runs P1 to P29 are for 16 fill buffers and the first
outline unless a line says otherwise, and those of the routed runs F and T
for 20 fill buffers and the outline frozen at RTL freeze.

.. image:: images/gairdner_l1d.png
   :width: 100%

The slice
---------

Memory columns
~~~~~~~~~~~~~~

Bank 0's three memories (instances named ``b0``) stand in a column against
the west edge, mirrored so that their pins face east into the logic. Bank 1's
three stand against the east edge in their own orientation, with pins facing
west. Each column is stacked from the south edge of the core without gaps, so
no short rows are left between memories, where taps could not reach. The
column starts 0.024 um above the core edge, on a multiple of the M4 track
pitch (0.048 um), which puts every memory pin on an M4 track.

A column of three memories is 100.8 um tall, and that sets the height of the
slice. The first estimate of about 104 x 78 um cannot hold three memories of
33.6 um on top of each other.

Outline
~~~~~~~

We size the core for 52% utilization at the start of placement, with the
memories counted, from the netlist at 20 fill buffers (run S3):

=======================================  ============
Item                                     Area (um2)
=======================================  ============
Standard cells of the netlist (16,265)   2,267
Growth of 2,692 flops into scan flops    196
Six memories (8.36 x 33.6 um)            1,685
Total                                    4,149
Core at 52%                              7,978
=======================================  ============

The scan flop (SDFHx1) is 1.35 um wide against 1.08 um for DFFHQNx1, so each
flop grows by 0.073 um2 at the swap.

The core height is the memory column, its 1 um halo and 18 rows above it
for the registers and buffers behind the north pins, 396 rows in all
(106.92 um). The width then follows from the area, 7,978 / 106.92 = 74.62 um,
rounded up to 1,382 sites (74.628 um). A margin of 1.08 um on every side
gives the die of 76.788 x 109.08 um (8,376 um2), which the floorplan stage
reports as 52% utilization. The first outline, 71.658 um wide, was sized from
the 16-buffer netlist of S1, and started at 55.8% once the parameter moved to
20 (review finding D1).

Halos and hold buffer strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A halo of 1 um around each memory has no rows. It keeps the M4 pins open
  to the router and leaves room for the end caps.
* A strip of 4 um along each column's pin edge, beyond the halo, is kept free
  of logic for the hold buffers on the memory inputs. Each memory has 144
  inputs (two 7-bit rows, 64 data, 64 mask and two enables), so a column has
  432. The strips were sized for five BUFx2 an input, as if every input came
  straight from a flop, against the 50 ps of hold that the memories ask for.

Each memory input is in fact reached through at least one gate. With ideal
clocks, hold repair at the fast corner adds no cell on the memory inputs,
whose worst hold slack is +9.9 ps (run H1). A margin for the skew of the
clock tree still to come changes that little:

======  ===============================  ==================  ===================
Margin  Cells before the memory inputs   Cells in all        Run
======  ===============================  ==================  ===================
0       0                                59 (4.3 um2)        H1
25 ps   34 (2.5 um2)                     1,889 (138 um2)     H2
50 ps   398 (29 um2)                     9,700 (707 um2)     H4
======  ===============================  ==================  ===================

The two strips offer 814 um2, so the memories' padding fits with room to
spare. Most of the padding lands on the scan shift paths and short register
paths among the logic, and at the larger margin it would cost a third of the
slice's cell area. The strips stay 4 um wide until hold has been repaired
behind the clock tree.

The strips are soft placement blockages. The global placer keeps clear of
them, but the legalizer does not see soft blockages, so during detailed
placement a hard copy of each strip is added, cut row by row around the taps,
and removed again afterwards. Later steps (clock tree, hold repair) see only
the soft strip and can place buffers in it.

Pins
~~~~

Every signal pin is on M5, on the north or south edge, on a free track at
least one empty track from its neighbours, and off the M5 supply straps.

.. list-table::
   :header-rows: 1
   :widths: 12 48 30 10

   * - Edge
     - Pins
     - Span
     - Count
   * - north
     - ``col_data``, ``col_valid``
     - west half
     - 195
   * - north
     - ``clk``
     - centre, within 1 um
     - 1
   * - north
     - ``rst_n``, ``slice_id``, ``req_*``, ``hit_*``, ``inst_*``,
       ``vic_*``, ``alloc_*``, ``evr_id``, ``fill_write``, ``st_*``
     - east half
     - 277
   * - south
     - ``scan_in[k]``, ``scan_out[k]``
     - the k-th eighth of the span between the strips
     - 16
   * - south
     - ``scan_en``
     - centre
     - 1
   * - south
     - ``fill_id``, ``fill_beat``, ``fill_data``
     - between the west strip and the centre
     - 70
   * - south
     - ``ev_data``
     - between the centre and the east strip
     - 64

The south pins stay between the strips, since the memories fill the south
part of the slice to the core edge. The north pins use the whole width, as
the rows above the memories reach across it.

The top
-------

Slice row and channels
~~~~~~~~~~~~~~~~~~~~~~

The order of the slices serves two needs. The store, fill and eviction lanes
go to slices ``j`` and ``j+4``, which have the same parity and so sit side by
side. Each aligner merges the four even columns and the four odd ones before
its rotate, and with all even columns west of the centre and all odd ones east
of it, each merge lies in its own half. Only the merged 64 bits of each port
then cross to the rotate from either side, instead of every column's data.

The slices stand at a pitch of 78.864 um, which is 1,643 pitches of the M5
tracks. Every slice then starts on a multiple of 0.048 um, and its pins fall
on the top's M5 tracks. The channels between the slices are 2.076 um wide:

* No wire needs a channel. The slices block M1 to M6 only, so the few wires
  between the north and south bands (fill control, eviction control and the
  top's scan chains) can run north and south on M7 over the slices.
* The top's rows are cut 1.02 um around each slice, so a channel holds no
  row, since rows that short would get no tap.
* A narrow channel keeps the end slices close to the centre. Every micron of
  channel adds 3.5 um to the wires from the north band's logic to slices 0
  and 7, which carry the worst paths of the top.

The row of slices is 628.8 um long.

Bands
~~~~~

The bands are sized from the wires that cross their worst cut. A wire in a
band runs east and west on M2, M4 and M6 (M8 and M9 carry supply only, and
the slices block every lower layer). Per micron of band height the global
router has:

=====  ============  ===============================================
Layer  Tracks/um     Note
=====  ============  ===============================================
M2     22.2          six of the seven tracks of each 0.27 um row
M4     20.8          pitch 0.048 um
M6     13.7          pitch 0.064 um, less 12% under the supply straps
Sum    56.7
Used   42.5          less the router's 25% layer adjustment
=====  ============  ===============================================

Where an M5 strap of the top crosses a band, the via stacks down to the rails
take an M4 track at every rail, so the band offers somewhat less along those
gcell columns.

The north band's worst cut is at the strip centre. The load columns, the
request broadcasts and the nets of the top's own logic (buffer table, load
requests, store routing and scheduling), which gathers around the centre, all
cross it:

=======================================  ========  ========  ========
Nets across the strip centre             12 (P28)  16 (P29)  20 (P27)
=======================================  ========  ========  ========
Top logic alone                          1,238     1,310     1,498
To slice pins                            97        70        83
To ports                                 17        19        24
Total                                    1,352     1,399     1,605
=======================================  ========  ========  ========

The north band is 65.07 um (241 rows) of core and offers 2,766 tracks, so the
cut runs at 49%, 51% and 58%. The band reaches 66.15 um from the slices to
the die edge. At slice 0's east edge it carries 517, 524 and 523 nets, most of
them to the slices' pins.

The south band carries the fill data to each pair of slices, the eviction
data back from them and the slices' scan ports, all of which run straight
north and south, and a few lane wires between the two slices of a pair. Its
worst cut, at slice 0's east edge, has 153 to 158 nets (P28 to P27). The band
is 12.15 um (45 rows) of core, with 516 tracks, so that cut runs at 31% and
leaves room for the fill port buffers and eviction registers placed there.
The check of the layout holds both bands to 85% of their tracks.

Global route of the north band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cut does not limit the band. Global routing runs short in the lowest
rows of the band near the centre, where the broadcasts, the store lanes and
the load columns run flat along the slices' north edges between pins and
repeaters, and where the buffer table's lowest cells add their own wiring. The
overflow shows first on the gcell columns of the M5 straps. Two measures keep
it small:

* the slice order above, which keeps the load columns of each half out of the
  other half;
* a soft blockage that keeps the global placer's logic out of the lowest
  13.5 um (50 rows) of the north band over 300 um about the centre.

========================================  ========  ========  ========
Overflow of the trial global route        12        16        20
========================================  ========  ========  ========
Old order, no blockage                    --        697 (P5)  960 (P9)
New order, no blockage                    46 (P14)  61 (P7)   141 (P10)
New order and blockage                    18 (P28)  16 (P29)  15 (P27)
Same, final grid                          20 (P30)  --        22 (P31)
Same, trial merge region                  6 (P72)   --        8 (P71)
Same, staggered vias, M6 straps 0.160     1 (P94)   --        1 (P93)
========================================  ========  ========  ========

The figures are tracks. What is left is one or two tracks over on each edge,
on the M5 strap columns beside the keep-out, where the column wires, the
broadcasts and the store lanes share the lowest rows, and at 20 fill buffers
also at the buffer table in the centre. It lies within the router's 25%
reserve, but the plan asks for none, so ``make global-route-top`` still fails
at both sizes. The trial merge region holds the aligners' column merges above
the keep-out; it is not in the flow (see the record Band routing at 12 and
20 fill buffers). With it, rail vias staggered over the whole band and M6
straps of 0.160 um, one track was left at each size, and 0 to 5 over three
placer seeds. The router ends its rip-up within two rounds of the last edge
short of physical tracks, so the last few tracks over the reserve vary from
placement to placement (see the record Band overflow and the router's last
round). These set-ups are not in the flow either.

Strip size
~~~~~~~~~~

The height is the south band, a slice and the north band with the core
margins, 1.08 + 12.15 + 109.08 + 65.07 + 1.08 = 188.46 um. The strip keeps
its aspect of 5:1, so the width is 942.3 um
(17,410 sites of core). The row of slices is centred and starts at
156.72 um, so each end zone is about 156 um wide. The top's cells, taps and
slices fill 37.9%, 38.1% and 38.4% of the core after placement with 12, 16 and
20 buffers (P28, P29, P27).

Pins
~~~~

Signal pins are on M5 on the north and south edges and on M4 on the west
edge, with the same spacing rules as the slice's.

.. list-table::
   :header-rows: 1
   :widths: 12 48 30 10

   * - Edge
     - Pins
     - Span
     - Count
   * - north
     - ``ld0_*``, ``ld1_*``, ``ld2_*``
     - 180 um about the centre, one third a port
     - 636
   * - north
     - ``st_valid``, ``st_ready``, ``st_addr``, ``st_hit``, ``st_way``
     - 40 um west of the load pins
     - 42
   * - north
     - ``mq_*``
     - 60 um east of the load pins
     - 128
   * - north
     - ``st_mask``, ``st_data`` of lane ``j``
     - above slices ``j`` and ``j+4``
     - 4 x 72
   * - south
     - ``scan_in[8s+k]``, ``scan_out[8s+k]``
     - within 0.5 um of slice ``s``'s own scan pins
     - 128
   * - south
     - ``scan_in``, ``scan_out`` 64 to 75
     - the middle of each twelfth of the strip
     - 24
   * - south
     - ``fill_valid``, ``fill_id``, ``fill_beat``, ``fill_credit``,
       ``ev_valid``, ``ev_ready``, ``ev_addr``, ``ev_beat``
     - 40 um about the centre
     - 45
   * - south
     - ``fill_data``, ``ev_data`` of lane ``j``
     - below slices ``j`` and ``j+4``
     - 4 x 128
   * - west
     - ``clk``, then ``rst_n`` and ``scan_en`` above it
     - middle of the edge
     - 3
   * - west
     - ``reg_*``
     - 40 um below the middle
     - 71

Power grid
----------

Both levels run on one supply, VDD and VSS. Of the 3% drop allowed on each
rail, the slice holds 0.5% and the top 2.5%.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     -
     - 0.27
     - rails on the rows, at both levels
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - straps at both levels; over each memory of the slice a grid of its own
       at 2.7 um reaches the memory's M4 rails
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - straps at both levels, the slice's supply pins
   * - M7
     - 0.544
     - 0.512
     - 5.4
     - top only, over the whole strip, down to the slices' M6 pins
   * - M8, M9
     - 2.0
     - 1.6
     - 10
     - top only, a mesh over the whole strip, with the M9 straps as the
       top's supply pins

The first top grid had M7 at 10.8 um and M8 and M9 1.6 um wide at 20 um.
At sign-off each slice draws 41 mW (the memories' typical view gives 6.2 mW
each, against the 1.5 mW that the plan took), and that grid dropped 3.9% of
VDD from the bumps to the slices' pins (run T8). The slice's own grid gained
M5 straps at 2.7 um over each memory after its drop reached 0.67% (F3).

The vias from M6 to M7 have a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, because the default arrays break the kit's cut spacing
there. The same M6 to M7 pitch joins the top's M7 straps to the slices' pins.

The 3% limit is shared as 0.5% in the slice and 2.5% in the top. Sign-off
measures each drop as a share of the 0.7 V supply. We hold the hand
estimates below to the same shares of the slow corner's 0.63 V (3.15 mV and
15.75 mV), which is the stricter reading. We plan for 20 mW a slice (1.5 mW for each memory and about
8 mW of logic and clock tree, rounded up) and 12 mW for the top's own logic,
172 mW in all.

================================================  ===========  ===========
Path                                              Drop (mV)    Budget (mV)
================================================  ===========  ===========
Slice, M6 pins to rails and memory pins           under 1.7    3.15
Top, M9 straps to the slices' M6 pins             about 1.7    15.75
================================================  ===========  ===========

The largest parts in the slice are the single-cut vias from the M5 straps to
the memories' M4 rails (about 0.6 mV) and the via stacks from M5 down to the
M2 rails (about 0.3 mV). The top's figure assumes supply along every M9
strap. Supply from discrete bumps will raise it, so the grid leaves most of
the budget for the package.

On the bump model, with each slice at its own power, sign-off measured
1.71% of VDD and 1.88% of VSS at the top of T21, against the top's 2.5%.
In T13 the worst VSS point, 2.44%, lay at the clock trunk's cells in the
band's lowest row under the centre keep-out, whose rows reach M5 through
every fourth strap only. The trunk now stands above the keep-out (Clock),
and the worst point is a repeater of the band in the first row above the
slices at x = 598 um.

Clock
-----

The clock enters at the west edge, 94.2 um up, and runs as a trunk of
BUFx16f cells along the north band. A cell beside the port and two repeaters
at 157 um steps carry it to a root at the strip centre (x = 471.0 um). From
there it splits in two, four and eight branches of equal length, down to one
leaf over the clock pin of each slice. The split gives every leaf the same
wire from the root, so the leaves see the clock at one time. The trunk
stands in the first row above the centre keep-out (y = 136.91 um), not in
the band's lowest rows under it, whose rails reach M5 through every fourth
strap only. Its cells switch every cycle, and in T13, where they stood
there, the top's worst VSS drop lay under them.

The trunk's nets and the leaves' nets have a non-default rule of 0.160 um
wide wire on M6 and M7 (the kit's next width after 0.032 um) at 0.072 um
spacing, and the routing stage keeps every clock net that reaches no
register on M6 and M7. The wide wire has a fifth of the resistance, and a
157 um step takes 50 to 58 ps at SS. The insertion delay budget is derived
in the plan (Clock insertion).

Each leaf drives four kinds of branch:

* one BUFx12 to its slice's ``clk`` pin, behind which the slice has its own
  tree;
* one BUFx16f to the top's registers nearest that leaf in x that take their
  data straight from an input port (port registers), with a tree built
  below it;
* one BUFx16f to the other top registers nearest that leaf, those of the
  south band included (their tree crosses the slice on M7), with a tree
  built below it;
* the clock gates nearest that leaf, each with a tree built below it.

The placer does not weigh clock nets and leaves each gate beside the logic of
its enable, up to 250 um from its registers. Before the trees are built, each
gate moves to the middle of its registers and is then given to the leaf
nearest to it, which keeps both its own tree and the wire from the leaf
short.

The tree builder balances each tree on its own, so the branches below one
leaf end at different times. A slice's registers see the slice's insertion
delay, for which we take the longest clock path of its slow view (177 ps at
a 20 ps slew). Flat timing puts the mean of a slice's registers within 6 ps
of that figure, since the view carries no derate. Each branch then gets a
chain of BUFx4 cells in front of its first cell, beside that cell, so that
the leaf's strong cell still drives the long wire. The chains aim at half a
cell after the latest branch at the slow corner, with placement estimates of
the wires.

The port registers' branches, and the gates most of whose registers are port
registers (the store data lanes), aim 30 ps earlier
(``CLOCK_PORT_EARLY``). A port register's hold check starts from the mean
arrival of the top's registers, as the port budgets do, and no part of its
own clock path is shared with that launch, so the 5% derate applies to the
whole insertion delay on both sides. In T13 that cost the input ports 61 ps
of hold at FF and seven hold buffers a register. Clocking these registers
early takes that back from the port skew limit (5% of the period, 58.8 ps),
of which T13 used 26 ps.

=====================================  ============  ============  ============
Clock arrival at SS (ps)               T10           T13           T17
=====================================  ============  ============  ============
Tree                                   builder's     trunk         wide trunk
Slices' clock pins                     --            546.3         434.7
Top's registers, mean                  592.1         723.2         617.7
Top's registers, range                 571.7-604.2   697.2-738.8   576.4-633.9
Slices' registers, mean                589.5         717.5         609.1
Slices apart from the top, SS / FF     -2.6 / -1.3   -5.7 / -3.3   -8.6 / -2.7
=====================================  ============  ============  ============

The figures are from flat timing of the routed top and its slices
(``make flat-timing``). The wide trunk took about 105 ps off every register
at SS. The release build's figures are in the README.

Scan
----

After the floorplan each flop becomes the scan flop of the same edge, drive
and threshold (DFFHQN to SDFH). Both have only an inverted output, so the
logic keeps its polarity, and a flop with a true output would get an
inverter behind the scan flop's QN. ``scan_en`` drives every scan enable and
the clock gates' test enables, and gets its buffer tree in the repair after
global placement.

The chains are stitched after global placement, by location. The flops are
cut into stripes of equal count from west to east, one for each chain in the
order of its ports. Each stripe is walked in columns about 10 um wide, north
and south in turn, an even number of them, so a chain ends near where it
starts. A buffer drives each ``scan_out`` port.

=====================  =======  ======  ======  =============  =====
Level                  Buffers  Flops   Chains  Flops a chain  Run
=====================  =======  ======  ======  =============  =====
Slice                  12       2,116   8       264 to 265     P13
Slice                  16       2,404   8       300 to 301     P4
Slice                  20       2,692   8       336 to 337     P8
Top (ports 64 to 75)   12       3,206   12      267 to 268     P28
Top (ports 64 to 75)   16       3,450   12      287 to 288     P29
Top (ports 64 to 75)   20       3,694   12      307 to 308     P27
=====================  =======  ======  ======  =============  =====

At 400 flops a chain, the slice can take 3,200 flops and the top 4,800.

Global placement
----------------

Both levels place timing-driven and routability-driven.

* The slice places at a target density of 0.60. Its cells, after the
  placer's virtual repair, need 50% of the free rows (P4), so 0.60 packs them
  somewhat without leaving the strips and halos short of room.
* The top places at 0.85. Its own cells fill under 4% of its free rows (P29),
  so the density decides how tightly the logic gathers. Trials at 0.70 and
  0.50 changed the worst setup slack by less than 60 ps either way and did not
  clear the overflow of global routing, so the top keeps 0.85.

Placed figures
--------------

The figures are at SS with ideal clocks and placement estimates of the wires,
after detailed placement, in functional mode (``scan_en`` held low). The
overflow is that of ``make global-route-top`` and the same script on the
slice.

=======================================  ==========  ==========  ==========  ==========
Figure                                   Slice, 16   Top, 12     Top, 16     Top, 20
=======================================  ==========  ==========  ==========  ==========
Run                                      P4          P28         P29         P27
Utilization                              54.6%       37.9%       38.1%       38.4%
Worst setup slack                        +89.7 ps    +109.1 ps   +124.4 ps   +127.9 ps
Worst hold slack                         -9.0 ps     +2.8 ps     +2.0 ps     +3.6 ps
Global route overflow (tracks)           2           18          16          15
=======================================  ==========  ==========  ==========  ==========

The slice's worst path ends at the data register of buffer entry 11. The
top's worst path at 16 buffers is the register port's read data, and the next
ones are broadcasts to slice 7 (``inst_way`` at +131.0 ps). With the flow's
SDC, which leaves ``scan_en`` free but does not time its setup, the top gives
the same +124.4 ps. The slice's two overflowing edges lie just east of bank
0's strip, where the memory pins' wires fan out, and at the middle of the
slice.

.. image:: images/l1d_slice.png
   :width: 50%

Checks
------

``flow/checks/check_floorplan.py`` reads the placed layout as DEF and holds
it to the targets of its level (``flow/checks/*.toml``):

* die size and utilization
* memory count, orientation and position against the edges, or the slices'
  order, orientation and the height of both bands
* no cell in a halo, a soft blockage over each hold buffer strip and no
  logic in it, no cell in the top's channels and no channel over 10 um
* every pin on its edge, the slice's clock and the top's load pins within
  their spans, and each slice's scan ports beneath it
* the nets across each band's worst cut within 85% of its tracks
* signal pins and wires up to M6 (slice) or M7 (top), supply up to M6 or M9,
  and supply pins on M6 or M9
* every chain whole from ``scan_in`` to ``scan_out`` through buffers and
  inverters, no chain over 400 flops and no scan flop off a chain

``make check-floorplan`` runs it on both levels, and
``make check-floorplan-case`` runs it on ``tests/cases/floorplan_bad``, a
slice with a memory turned the wrong way, a pin on the wrong edge, logic in a
strip with no blockage and one chain of eight, which it must reject.

Two more targets check the placed layouts:

* ``make global-route-top`` routes the placed top as the routing stage will,
  with its layers, adjustments and arguments, takes the tracks over the
  reserve from the router's final congestion table, and fails on any, naming
  the congested edges from the router's report.
* ``make hold-slice`` repairs hold at the fast corner on a copy of the placed
  slice, with the platform's hold buffer, and prints the cells added (in all,
  in the memory inputs' fan-in and in the strips), the worst hold slack before
  and after, and the setup slack at the memories' read address at SS.
  ``HOLD_SLACK_MARGIN`` adds a hold margin in ps.

Cost of the outline
-------------------

End zones
~~~~~~~~~

The outline was fixed at RTL freeze (plan, Outline at RTL freeze). The slice
of 76.788 x 109.08 um follows from its memory column and 52% starting
utilization, and the bands of 12.15 and 65.07 um from the nets across their
worst cuts (Bands). With the margins the strip is 188.46 um tall, and the
5:1 aspect of the requirements then makes it 942.3 um wide. The row of slices
takes 628.8 um of that width, so 313.5 um are left for the two ends. Channels
at the 10 um limit would take up only 55 um of it. Nothing in the top needs
the room, and its cells, taps and slices fill 38.4% of the core after
placement (P27).

The end zones hold almost nothing. In the routed top of T13 we counted, by
the centre of each cell:

================================  ===============  ===============
Cells and wire                    West zone        East zone
================================  ===============  ===============
Width from the die edge           156.72 um        156.74 um
Cells other than taps and fill    187 (17.9 um2)   22 (1.7 um2)
Taps and end caps                 3,184            3,184
Decap cells of the fill step      92,430           92,719
Routed signal and clock wire      12.2 mm          1.1 mm
================================  ===============  ===============

The 187 cells in the west are port buffers and repeaters, 178 of them on the
west pins (168 on ``reg_*``) and 7 on the scan ports of chains 64 and 65, and
two clock cells, the trunk's port cell and its first repeater. No logic stands
there. The register port's named registers (``u_reg``) were placed in the
north band 282 to 428 um from the west edge. The east edge has no pins, and
its 22 cells are repeaters on the scan paths of the top's chains 74 and 75,
whose ports the pin plan puts at the middle of the last two twelfths of the
strip. The zones hold 59% of the top's decap area (57,565 of 97,645 um2).
Sign-off measures static drop, which the decap does not change, and its effect
on supply noise was not measured.

What the zones cost:

* Area. Together they are 59,075 um2, 33.3% of the die, for 19.6 um2 of
  working cells.
* The clock feed. The trunk runs 471 um from the west port to the root at the
  centre, and 156.7 um of it cross the west zone, where T13 routes 185 um of
  clock wire through two BUFx12. At the budgets' 0.5 ps/um this is about
  78 ps of the latency in front of every register of both levels.
* The west pins. ``clk``, ``rst_n``, ``scan_en`` and the 71 ``reg_*`` pins
  each cross the zone before they reach the row, about 157 um or 78 ps. In
  T13 a bit of ``reg_rdata`` runs 358 um on average from its driver to its
  pin, 207 um of it in the zone, and ``rst_n`` and ``scan_en`` each route
  195 um there. The register port's read data was the top's worst placed path
  (P29), and ``scan_en`` needs 435 ps of its 500 ps in shift mode (port
  budgets, Slice budgets), of which the zone takes about 78 ps.

Without the end zones the 74 west pins would move up into the height of the
north band, where 7.1 um of edge holds them at one pin on every other M4
track.

Other arrangements of the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A derivative outline loses the end zones only if the strip without them
comes near 5:1, and the slice's shape follows from how its six memories
stand. We derived each arrangement below with the rules of the present
slice, so every figure in the table comes from the floorplan's own figures,
not from a run:

* Each memory (8.36 x 33.6 um) keeps its long edge north and south. Its pins
  and its supply rails lie on M4, which runs east and west, and the slice's
  M5 straps reach the rails by crossing them. A memory turned by 90 degrees
  would put its rails parallel to those straps.
* Every pin edge faces logic across the 1 um halo and a 4 um hold buffer
  strip, and the columns stand on the core's south edge. The strips run along
  the same six 33.6 um pin edges in every arrangement, so they offer 810 to
  830 um2 in each.
* 18 rows are kept above the highest memory. The core height is rounded up to
  whole rows, the width follows from 4,149 um2 at 52% and is rounded up to
  whole sites, and the margins are 1.08 um.
* The channels are at least 2.04 um (the top's 1.02 um row cut on either
  side), with the slice pitch on the 0.048 um M5 grid.
* The bands stay 12.15 and 65.07 um, because the same nets cross the same
  cuts and a band's tracks depend on its height alone. A longer row may
  change the counts, and only a placement can show by how much.

Reach is the distance from the strip centre to the far edge of slices 0 and
7, against 314.4 um now. Each 10 um of it costs about 5 ps on the broadcasts,
the fill lanes and the column data (port budgets, Distances).

.. list-table::
   :header-rows: 1
   :widths: 14 13 16 17 12 28

   * - Memories
     - Slice (um)
     - Strip without end zones (um)
     - Strip at 5:1 (um)
     - Reach (um)
     - What the strip gives up
   * - Two columns of three (now)
     - 76.788 x 109.08
     - 631.0 x 188.46, 3.35:1, 118,918 um2
     - 942.3 x 188.46, 177,586 um2
     - 314.4
     - the end zones above
   * - Three columns of two
     - 111.24 x 75.33
     - 906.4 x 154.71, 5.86:1, 140,223 um2
     - 907.2 x 181.44 with a north band of 91.8 um, 164,602 um2
     - 452.1
     - 138 um more reach, about 69 ps, against the 75 ps spare of the store
       routing, install and victim pins, whose placed arrivals already reach
       929 to 959 ps. The middle column would hold one memory of each
       bank.
   * - Three columns of two, 50 rows above
     - 99.738 x 83.97
     - 814.6 x 163.35, 4.99:1, 133,057 um2
     - 816.75 x 163.35, ends of 1.1 um beyond the margins, 133,416 um2
     - 406.2
     - 92 um more reach, about 46 ps, on the same pins. The logic between the
       two columns that face each other narrows from 47.9 to 26.2 um with the
       same memory pins per micron of height, and the placed slice's
       overflow already lies where those pins fan out.
   * - One row of six
     - 203.202 x 41.85
     - 1,642.1 x 121.23, 13.5:1, 199,072 um2
     - 1,643.0 x 328.59 with a north band of 272.4 um, 539,857 um2
     - 820.0
     - 506 um more reach, about 253 ps, beyond the spare of the fill and store
       routing budgets. The logic is cut into three gaps of 39 um beside the
       memories, whose cells meet only in the 18 rows above them.
   * - One column of six
     - 40.608 x 209.79
     - 341.5 x 289.17, 1.18:1, 98,743 um2
     - 1,445.9 x 289.17, ends of 553 um, 418,096 um2
     - 169.7
     - Breaks the pin rule. The 473 north pins need 45.4 um of edge at one
       pin on every other M5 track, and the slice is 40.6 um wide.

All five slices start at 52.0% utilization. Only three columns of two with
about 50 rows above the memories, 303 rows of core in all, meet 5:1 without
end zones. That outline saves 25% of the die and keeps the clock path from
the port to a leaf about as long as now (765 against 747 um), since the trunk
to the root shortens by 63 um and the branches lengthen by 80 um. Its cost is
the reach. The budgets of the store routing, install and victim read pins
would have to be split again, and both levels laid out again. With only 18
rows above the memories, three columns of two are too long for 5:1 and must
pad the north band to meet it. A column that stands inside the slice also
needs its pin edge placed on the 0.144 um grid and checked against the via
spacing to the memory's rails, as the east column was.

Compact derivative
------------------

The derivative ``compact`` (release 2.0) is the same design in a smaller
outline. It keeps the frozen RTL with the late change
(``eco/same_cycle_merge.patch``), the modules and ports, the clock ``clk``,
the modes ``func`` and ``shift`` and every limit of release 1.0. Each slice
stands its six memories in three columns of two with 50 rows of logic above
them, so that the strip meets 5:1 without end zones (Cost of the outline).
It will be signed off as ``l1d_slice_compact`` and ``gairdner_l1d_compact``,
whose locked goals allow at most 8,410 um2 a slice and 135,000 um2 for the
top.

The derivation below came before any layout of the derivative. Every figure
in it is derived from the rules of these notes or taken from a named run of
release 1.0 (F5, T21, or a run that the release rebuilt), and estimates are
marked. The review of this plan is in the design review (Review of the
compact derivative). The first placement moved the middle column and with it
the south pins (Placed arrangement, at the end of this section). The settings
are in ``flow/compact``, and the derivative builds in ``build/compact`` with
the targets that end in ``-compact``.

Slice outline
~~~~~~~~~~~~~

The cells, scan growth and memories take 4,149 um2, as in release 1.0. A
column of two memories is 67.2 um tall. It starts 0.024 um above the core
edge on the M4 track grid (y = 1.104 um) and, with its 1 um halo, reaches
y = 69.304 um. A core of 303 rows (81.81 um) leaves 50 whole rows above the
halo, rows 253 to 302 from y = 69.39 um, for the registers and buffers behind
the north pins. At 52% the core needs 7,979 um2, which at that height is
97.53 um, rounded up to 1,807 sites (97.578 um). With the 1.08 um margins the
die is 99.738 x 83.97 um (8,375 um2 against the goal of 8,410 um2), and it
starts at 51.97%. As for release 1.0, the basis is the netlist at RTL
freeze. The derivative synthesizes the RTL with the late change, whose cells
take 27 um2 more (the late change's record), so it starts at 52.3%. Holding
52% with that netlist would take a die of 8,425 um2, over the goal.

Memory columns
~~~~~~~~~~~~~~

Every memory keeps its long edge north and south, with its pins and M4 rails
on its west edge in R0. Each column stacks two memories from y = 1.104 um,
the second at 34.704 um, in the name order that the macro script already
uses.

=======  ====================================  ===========  ======  =========  =====
Column   Memories, south to north              Orientation  x (um)  Pin edge   Pins
                                                                    (um)       face
=======  ====================================  ===========  ======  =========  =====
West     ``u_sram_b0_g0``, ``u_sram_b0_g1``    MY           1.080   9.440      east
Middle   ``u_sram_b0_g2``, ``u_sram_b1_g2``    R0           57.144  57.144     west
East     ``u_sram_b1_g0``, ``u_sram_b1_g1``    R0           90.264  90.264     west
=======  ====================================  ===========  ======  =========  =====

The west column stands against the core's west edge as now. The east column
takes the macro script's rule for it, the largest x on the 0.144 um grid at
the 0.120 um phase that keeps the memory inside the core:
floor((98.658 - 8.36 - 0.120) / 0.144) x 0.144 + 0.120 = 90.264 um, 0.034 um
inside the core edge.

The middle column holds the third way group of each bank. The gap between
the west and middle columns then faces two pin edges (the facing gap) and the
gap between the middle and east columns one (the other gap). We place the
middle column so that every pin face gets the same width of logic beyond its
halo and strip. With its pin edge at x, the facing gap holds x - 19.44 um of
logic, from 14.44 um (beyond the west column's halo and strip) to x - 5 um,
and the other gap holds 75.904 - x um, from x + 9.36 um (beyond the middle
column's east halo) to 85.264 um (in front of the east column's strip).
Half the first equals the second at x = 57.083 um. The placed slice did not
route with that balance, and its middle column stands at 70.968 um
(Placed arrangement).

The middle column's pin edge needs the east column's grid for the same
reason as the east column: vias dropped onto its pins must keep their
spacing to the memory's M4 rails (see the macro script). The nearest point of
that grid is 396 x 0.144 + 0.120 = 57.144 um, which stands 12 nm east of an
M5 track (57.132 um) and 3 nm east of an M3 track (57.141 um), as the east
column's edge does. The next point down, 57.000 um, balances the faces less
well (18.78 against 18.90 um).

=====================================  ===============  =======  =====  ======
Logic between the columns              x (um)           Width    Pin    A face
                                                        (um)     faces  (um)
=====================================  ===============  =======  =====  ======
Facing gap                             14.440-52.144    37.704   2      18.85
Other gap                              66.504-85.264    18.760   1      18.76
Release 1.0, between the columns       14.440-62.224    47.784   2      23.89
=====================================  ===============  =======  =====  ======

A middle column centred in the core (x = 45.689 um) would leave 26.2 um of
logic in the facing gap, 13.1 um a pin face, and 30.2 um to the single face
of the other gap (review case C3).

Each pin face serves 288 memory inputs over 67.2 um of height, as many per
micron as now, with 18.8 um of logic beside it in place of about 24 um. The
50 rows above the columns add about 1,300 um2 of rows across the whole
width. The placed release slice overflowed global routing just east of bank
0's strip (P4), which is the west side of the facing gap here, so the global
route of the placed compact slice decides whether the gaps route.

Halos and hold buffer strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The halos stay 1 um. Each of the three pin edges gets a 4 um strip beyond its
halo, from the foot of its column to the top of its halo (y = 1.104 to
69.304 um). The middle column's east edge has no pins and gets its halo only.

==========================  ===============  ==========
Strip                       x (um)           Area (um2)
==========================  ===============  ==========
West column, east face      10.440-14.440    272.8
Middle column, west face    52.144-56.144    272.8
East column, west face      85.264-89.264    272.8
All                                          818.4
==========================  ===============  ==========

Each strip serves the 288 inputs of its column, 0.95 um2 an input, against
814 um2 for 864 inputs in release 1.0. The strips are soft blockages, made
hard for detailed placement, as now.

Slice pins
~~~~~~~~~~

The north edge keeps its rule, since the rows above the memories reach
across the whole width: the clock within 1 um of the core centre
(x = 49.869 um), the column data in the west half and the other north pins
in the east half. On the south edge every group now goes to one gap by name,
between the strips of that gap (review case C4). The rules of release 1.0
measure from the core centre and from the halos' inner edges. Here they would
put the fill pins over the west strip, ``ev_data`` across the middle column
and the ports of chains 4 and 5 over the middle column's strip and memory.

The placed slice keeps the rule of one gap a group, with the gaps of its
moved middle column (Placed arrangement). As derived here:

* The facing gap takes ``fill_id``, ``fill_beat`` and ``fill_data``, the
  ports of chains 0 to 4, and ``scan_en``.
* The other gap takes ``ev_data`` and the ports of chains 5 to 7.

The chains are stitched by location in eight stripes of equal flop count
from west to east. The rows between the strips give the facing gap about
3,085 um2 and the other gap about 1,535 um2, and the rows above the columns,
their halos and strips about 555 um2, so five stripes lie mostly over the
facing gap and three over the other. The ports of chains 0 to 4 therefore
sit at the middles of five equal shares of the facing gap, and those of
chains 5 to 7 at the middles of three equal shares of the other gap.
``scan_en`` sits between the shares of chains 3 and 4, the free point nearest
the middle of the slice's logic (about 48 um by area), where its buffer tree
starts.

Free tracks are counted as the pin script counts them: the M5 tracks of the
span less those within 0.1 um of an M5 strap pair, with every pin taking its
track and both neighbours.

.. list-table::
   :header-rows: 1
   :widths: 8 34 30 8 10 10

   * - Edge
     - Pins
     - Span (um)
     - Count
     - Free tracks
     - Tracks used
   * - north
     - ``col_data``, ``col_valid``
     - west half, 2.080 to 48.869
     - 195
     - 886
     - 44% (58% now)
   * - north
     - ``clk``
     - 48.869 to 50.869
     - 1
     - 31
     - 6%
   * - north
     - ``rst_n``, ``slice_id``, ``req_*``, ``hit_*``, ``inst_*``,
       ``vic_*``, ``alloc_*``, ``evr_id``, ``fill_write``, ``st_*``
     - east half, 50.869 to 97.658
     - 277
     - 887
     - 62% (83% now)
   * - south
     - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 4
     - facing gap, 1 um about 18.21, 25.75, 33.29, 40.83 and 48.37
     - 10
     - 30 to 42 each
     - 13% at most
   * - south
     - ``scan_in[k]``, ``scan_out[k]``, k = 5 to 7
     - other gap, 1 um about 69.63, 75.88 and 82.14
     - 6
     - 30 to 42 each
     - 13% at most
   * - south
     - ``scan_en``
     - facing gap, 1 um about 44.60
     - 1
     - 30
     - 7%
   * - south
     - ``fill_id``, ``fill_beat``, ``fill_data``
     - facing gap, 14.440 to 52.144
     - 70
     - 676
     - 21% (28% now)
   * - south
     - ``ev_data``
     - other gap, 66.504 to 85.264
     - 64
     - 339
     - 38% (26% now)

The floorplan check of the placed compact slice must hold these sides and
spans, with the memory count, orientations and positions of the table above.

The top
~~~~~~~

The slices stand at a pitch of 101.808 um (2,121 pitches of the M5 tracks),
which leaves channels of 2.070 um against the 2.04 um that the top's row cut
needs. The row of eight is 812.394 um long and starts at x = 2.16 um, on the
0.048 um grid, so its ends lie 1.08 and 1.116 um beyond the core margins.
The order stays 0, 4, 2, 6, 1, 5, 3, 7.

========  =====  =========  ===========  ==========
Position  Slice  x (um)     Clock pin    Lane pair
                            x (um)
========  =====  =========  ===========  ==========
0         0      2.160      52.029       lane 0
1         4      103.968    153.837      lane 0
2         2      205.776    255.645      lane 2
3         6      307.584    357.453      lane 2
4         1      409.392    459.261      lane 1
5         5      511.200    561.069      lane 1
6         3      613.008    662.877      lane 3
7         7      714.816    764.685      lane 3
========  =====  =========  ===========  ==========

The top's rows are cut 1.02 um around each slice. At the ends that leaves
0.06 um of row in the west and 0.096 um in the east, which hold no tap, so
those pieces must go with the cut as in the channels.

The height is 1.08 + 12.15 + 83.97 + 65.07 + 1.08 = 163.35 um (45, 311 and
241 rows), and 5:1 makes the strip 816.75 um wide (15,085 sites), a die of
133,416 um2 against the goal of 135,000 um2. At 5:1 that goal leaves room for
three more rows of band at most (164.16 x 820.8 um, 134,743 um2). One row
fewer still holds the row of slices, two do not.

Bands
~~~~~

The same nets cross the same cuts as in release 1.0. At 20 fill buffers the
north band's centre carries 1,605 nets (P27) of its 2,766 tracks (58%) and
slice 0's east edge 523, and the south band's worst cut, at slice 0's east
edge, 153 to 158 of its 516 tracks (31%). These counts come from the top's
own logic and the slices' pins, which do not change, and the check of the
layout holds a cut to 85%. Since the band took its height, what has limited
it is the global route of its lowest rows beside the keep-out (Global route
of the north band), and the longer row puts more column wires there (review
case C2). The bands therefore stay 12.15 and 65.07 um until the trial global
route of the placed compact top at 20 fill buffers decides. If that route
asks for more height, the locked area allows three more rows, and more than
that means deriving the outline again.

Centre keep-out
~~~~~~~~~~~~~~~

The soft keep-out over the band's lowest 13.5 um (50 rows) covers the middle
four slices less about 7 um at each end, 300 um wide today. It grows with the
row to 390 um, from x = 213.4 to 603.4 um (7.6 um inside slice 2 and inside
slice 5). The rail vias under it are thinned over the same width, since the
band via script reads the keep-out's width.

The overflow of release 1.0 lay on strap columns 113 to 197 um from the
centre. By the review's count (case C2), 525 column wires pass 168 um west
of the centre in the compact top (390 now), and 545 pass 113 um east (417
now), both now inside the keep-out.
The points 197 um out (x = 211.4 and 605.4 um) lie within 2 um of its edges,
where the merges piled up in P31 (see the record Band routing at 12 and 20
fill buffers), so the trial global route is needed before the width
is fixed as well.

Top pins
~~~~~~~~

The north and south pins keep their rules: loads 180 um about the centre,
store control 40 um west and the miss queue 60 um east of them, the store
lanes above their slice pair, the fill and eviction lanes below it (now
201.5 um a pair), the slices' scan ports within 0.5 um of their own, the
top's chains at the middle of each twelfth and the south control pins 40 um
about the centre.

The west edge beside the row is 1.1 um from the slices, so the west pins move
into the north band's edge (y = 97.2 to 162.27 um). The band's lowest rows
near that end carry slice 0's column wires and broadcasts, so the pins stand
at and above the trunk's row:

===========================  ==============================  =====
Pins                         Span on the west edge           Count
===========================  ==============================  =====
``clk``                      1 um about y = 112.3 um         1
``rst_n``, ``scan_en``       114.3 to 118.3 um               2
``reg_*``                    120 to 158 um                   71
===========================  ==============================  =====

The 74 pins need 7.1 um of edge at one pin on every other M4 track, and the
spans give 42 um. Their port buffers and the register port's first cells
stand in the band next to the edge, where 178 of T13's 187 west zone cells
served them.

Clock in the compact top
~~~~~~~~~~~~~~~~~~~~~~~~

The trunk keeps its cells, its wire and its shape. The leaves stand in the
first free row above the keep-out, y = 97.2 + 13.5 + 1.1 = 111.8 um, over each
slice's clock pin (x = 52.029 to 764.685 um), and the feed runs two rows
higher at 112.34 um, where the ``clk`` pin now stands. The root is at the
middle of the leaves, x = 408.357 um. The trunk script's 160 um step
cuts the 406.4 um from the port cell at x = 2.0 um into three steps of
136.1 um. From the root the split reaches 203.6 um each way to the first split
(x = 204.741 and 611.973 um), 101.8 um to the second and 50.9 um to each
leaf.

==============================  =========================  ===================
Clock wire (um)                 Release 1.0                Compact
==============================  =========================  ===================
Port cell to root               513 (469 east, 43 north)   406
Root to each leaf               276 (158, 79, 39)          356 (204, 102, 51)
Port cell to each leaf          788                        763
==============================  =========================  ===================

The outline table above compares 747 against 765 um along the strip. The
clk pin of release 1.0 also stood 43 um below the feed row, which the new
pin removes, so the clock's whole path gets 25 um shorter. The trunk to the
root loses 107 um and the branches to slices 0 and 7 gain 80 um.

We estimate each part of the plan's insertion budget (Clock insertion) from
T21's extracted arrivals at the trunk's cells, with each part keeping its
cells and its change of wire costed at 0.32 to 0.37 ps/um. T21's trunk took
175.4 ps from the port cell's output to the root's over 513 um, 0.34 ps/um
with its cells, or 0.37 ps/um over the 469 um east. Part budgets are moved
between parts to follow the lengths, and their sum stays 495 ps.

======================  ==========================  ===========  ===========  ======
Part                    Wire and cells              T21, SS      Compact,     Budget
                                                    (ps)         SS (ps,      (ps)
                                                                 estimate)
======================  ==========================  ===========  ===========  ======
Port cell               BUFx16f beside the pin      35.6         36           40
Feed                    two BUFx16f repeaters,      175.4 with   90 to 94     100
                        136 um each                 the root
Root                    136 um in, 204 um each                   46 to 48     70
                        way out
First split             102 um each way out         65.8-67.2    81 to 84     95
Second split            51 um each way out          44.2-48.9    52 to 57     60
Leaf                    BUFx16f over the slice      25.9-44.8    30 to 49     50
Slice buffer            a chain cell and BUFx12,    56.8-76.3    57 to 76     80
                        14 um down to the pin
Port to the slice pins                              408.4-443.5  399 to 435   495
Slice tree              slow view's longest path                              180
Registers, mean                                     603.0 top,   594 top,     675
                                                    594.3        585 slices
                                                    slices
======================  ==========================  ===========  ===========  ======

Over the whole path the shorter feed gains 34 to 39 ps and the longer split
gives back 26 to 30 ps, so the slice pins come 8 to 10 ps earlier than in T21
at SS (estimate). The root drives 408 um of wide wire in place of 315, and
the first split's 204 um is the trunk's longest span without a cell, whose
delay grows faster than its length. Its part budget of 95 ps leaves it 11 ps
over the estimate for that. At FF the trunk takes about 0.6 times as long, so
the pins move 5 to 6 ps earlier, 246 to 265 ps against T21's 251.5 to
270.0 ps, and the registers of both levels about 357 (top) and 354 ps
(slices) against the 420 ps budget. The leaves stay at equal wire from the
root, so the split adds no spread of its own. T21's 35 ps between the slice
pins came from the routed lengths of the wide wires, and longer branches may
widen it within the 45 ps that the plan allows. The port registers keep
their branch 30 ps early.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps its grid settings. Its M5 straps at 5.4 um from 0.3 um give
18 pairs across the core (14 now). The memory grid is defined by the memory's
master, so the middle column gets its own M5 straps at 2.7 um over each
memory, down to the M4 rails, with no change to the grid script. The M6
straps, which are the slice's supply pins, become 15 pairs 97.6 um long in
place of 20 pairs 74.6 um long, and the top's M7 straps at 5.4 um cross each
of them 18 times in place of 14, about as many joins as now (270 pairs
against 280). The largest parts of the slice's drop lie at each memory (the
vias from M5 to its rails), which do not change. We expect the compact slice
near F5's 0.295% of VDD and 0.333% of VSS, against its 0.5% share
(estimate).

The top keeps its layers and pitches. Its bump model is generated by the bump
script from the top's M9 straps: one row for each whole 45 um of strap height,
the rows centred on the core, a VDD pad every 40 um along a row from the first
VDD strap and a VSS pad half a pitch east, each pad feeding every strap of its
rail beneath it. The shorter die loses a row:

=======================================  ====================  ====================
Bump model                               Release 1.0           Compact
=======================================  ====================  ====================
M9 strap height (um)                     186.3                 161.19
Rows (y of each, um)                     4 (26.73, 71.73,      3 (36.675, 81.675,
                                         116.73, 161.73)       126.675)
Rows over the slices                     3                     2
VDD pads (feed points)                   96 (960)              63 (615)
VSS pads (feed points)                   92 (920)              60 (600)
Core edge to the nearest row (um)        25.65                 35.6
Current a VDD pad, 351.8 mW at 0.7 V     5.2 mA                8.0 mA
=======================================  ====================  ====================

Each pad carries about 1.5 times the current of release 1.0, at the same
power. The middle of each slice (y = 55.2 um) lies 18.5 um from the nearest
row, against 5 um in release 1.0, where T21's worst VDD point was a slice's
middle pin (``u_slice1`` at y = 66.5 um). The T14 run with no slice current gave 0.79% of VDD and 0.74% of
VSS on the same grid. Keeping that part as it was and scaling the rest of
T21's 1.71% and 1.88% by 96/63 and 92/60 gives about 2.2% of VDD and 2.5% of
VSS. Scaling the whole figure gives 2.6% and 2.9% (estimates). The wider
keep-out also thins the rail vias over 390 um of the band's lowest rows, where
T21's worst VSS point stands (a repeater at x = 598 um). The top's 2.5% share
is therefore at risk, though no failure has been shown, and the slice's 0.5%
is not affected. The ``ir`` check of the compact top, with each slice at its
own power, runs on the placed top before the grid and the band are fixed. The
bump model is the specification's and stays as it is. Should the check fail,
the grid takes the change: full rail via stacks under the keep-out where the
trial global route allows them, then a denser M9 mesh, whose straps carry the
current north and south from each row.

The check passed on C10 at 2.49% of VSS. The top laid out again with the
mended scheduler (C11) failed it at 2.62%, at repair buffers of the band's
long wires that the legalizer had placed in the keep-out's lowest rows. The
rails under the keep-out now meet M5 on every second strap
(``BAND_VIA_STRAP_STEP = 2``), which gave 1.82% on C12 and two more tracks of
global-route overflow, with a clean detailed route.

Placed arrangement
~~~~~~~~~~~~~~~~~~

The placement of the slice overturned the balance of the pin faces derived
above, and the middle column stands further east:

======  ==================================  ===========  ======================
Column  Memories                            Orientation  Place
======  ==================================  ===========  ======================
west    ``u_sram_b0_g0``, ``u_sram_b0_g1``  MY           west core edge
middle  ``u_sram_b0_g2``, ``u_sram_b1_g2``  R0           pin edge at 70.968 um
east    ``u_sram_b1_g0``, ``u_sram_b1_g1``  R0           east edge, as the base
======  ==================================  ===========  ======================

The middle column's pin edge lies on the 0.144 um grid at the 0.120 um phase
of the east column, and its strip spans 65.968 to 69.968 um. Between the
strips of the west and middle columns, whose pins face each other, 51.5 um
of logic remain, and behind the middle column 4.9 um to the east column's
strip.

We first placed the middle column at 57.144 um, which leaves 37.7 um of logic
in the west gap and 18.8 um in the east gap. The fill buffer's entries then
spread over both gaps, and 722 nets crossed the middle column below its top,
where the memories block M1 to M4 and only M6 runs east and west. The
trial global route was 740 tracks over, all of it over the middle column.
With the east gap narrowed to the east column's own logic, 315 nets cross
there and the route is 3 tracks over (see the record Compact placement).

The south pins stand only in the gaps, between one column's strip or halo
and the next, 0.5 um clear of either. The fill pins, ``ev_data`` and
``scan_en`` are in the west gap, chains 0 to 6 at the middles of seven equal
shares of it and chain 7 in the east gap, under the stripes of flops that
the stitch deals out west to east. The north pins keep the base's plan. The
50 rows above the memories span the whole width, so no north pin needs a
span clear of the middle column.

At the top the slices, bands and keep-out are as derived above. The clock,
reset, scan enable and register port pins stand on the west edge beside the
north band, one on every other M4 track from 112.28 to 119.39 um, the clock
level with the trunk's feed. The trunk takes its root,
steps and branches from the slices' clock pins, so its root stays at the
strip centre and the feed from the port takes three steps of 136 um. The bump
model of the sign-off configuration is generated from the compact top's M9
straps and has three rows of bumps in place of four.

At SS with ideal clocks and placement estimates, in the functional mode:

=====================================  =============  =============
Figure                                 Slice (C7)     Top (C7)
=====================================  =============  =============
Utilization                            54.8%          54.6%
Worst setup slack                      +61.4 ps       +58.4 ps
Worst hold slack                       -10.1 ps       -8.4 ps
Global route overflow (tracks)         3              2
=====================================  =============  =============

The slice's worst path runs from the request offset into a load port's
memory select, and the top's from the register port's victim bound to
slice 0's ``vic_set``. Each hold miss is a scan link.

Both levels were then routed to GDS with the base's clock and routing
settings, the top placed again over the routed slice's views. Their slacks,
clock insertion and the arrivals at the 950 ps slice pins are in the record
Compact routing (run C8).
