GAIRDNER-L1D floorplan
======================

GAIRDNER-L1D is laid out as a strip of 942.3 x 188.46 um. The eight slices
stand in one row across the middle, in the order 0, 4, 1, 5, 2, 6, 3, 7 from
west to east, so that the two slices of each 8-byte lane (``j`` and ``j+4``)
sit side by side. The top's own logic fills a north band between the slices
and the LSU's pins, and a thin south band holds the fill and eviction lanes
over the L2's pins. The two end zones beyond the slices are mostly empty. The
west one takes the register port, the reset and the clock entry.

Each slice is a block of 71.658 x 109.08 um with its six memories in two
columns against its west and east edges and its logic between them. All
figures below are from the synthesized netlists with ``NUM_FILL_BUFFERS`` at
16, unless a line says otherwise. The outlines are fixed, and hold the whole
legal range of 12 to 20 buffers.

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
memories counted:

=======================================  ============
Item                                     Area (um2)
=======================================  ============
Standard cells of the netlist (14,134)   2,002
Growth of 2,404 flops into scan flops    175
Six memories (8.36 x 33.6 um)            1,685
Total                                    3,863
Core at 52%                              7,429
=======================================  ============

The scan flop (SDFHx1) is 1.35 um wide against 1.08 um for DFFHQNx1, so each
flop grows by 0.073 um2 at the swap.

The core height is the memory column, its 1 um halo and 18 rows above it
for the registers and buffers behind the north pins, 396 rows in all
(106.92 um). The width then follows from the area, 7,429 / 106.92 = 69.48 um,
rounded up to 1,287 sites (69.498 um). A margin of 1.08 um on every side
gives the die of 71.658 x 109.08 um.

With 20 fill buffers the netlist has 2,267 um2 of cells and 2,692 flops, and
starts at 55.8%. With 12 it starts at 48.7%.

Halos and hold buffer strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A halo of 1 um around each memory has no rows. It keeps the M4 pins open
  to the router and leaves room for the end caps.
* A strip of 4 um along each column's pin edge, beyond the halo, is kept free
  of logic for the hold buffers on the memory inputs. Each memory has 144
  inputs (two 7-bit rows, 64 data, 64 mask and two enables), so a column has
  432. About five buffers an input are needed for the 50 ps of hold that the
  memories ask for at every corner. Five BUFx2 (0.073 um2 each) per input
  take 157 um2, 39% of the strip's 403 um2, which leaves room for the wires
  that cross it.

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

The slices stand at a pitch of 73.68 um, which is 1,535 pitches of the M5
tracks. Every slice then starts on a multiple of 0.048 um, and its pins fall
on the top's M5 tracks. The channels between the slices are 2.022 um wide:

* No wire needs a channel. The slices block M1 to M6 only, so the few wires
  between the north and south bands (fill control, eviction control and the
  top's scan chains) can run north and south on M7 over the slices.
* The top's rows are cut 1.02 um around each slice, so a channel holds no
  row, since rows that short would get no tap.
* A narrow channel keeps the end slices close to the centre. Every micron of
  channel adds 3.5 um to the wires from the north band's logic to slices 0
  and 7, which carry the worst paths of the top.

The row of slices is 587.4 um long.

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

The north band's worst cut is at the strip centre. The first estimate
allowed for about 390 load-data wires and 200 broadcast wires there. The placed top shows far
more, because the top's own logic (buffer table, load requests, store routing
and scheduling) gathers around the centre and its internal nets cross the cut
too:

=======================================  =======
Nets across the strip centre             Count
=======================================  =======
Top logic alone                          1,803
To slice pins                            216
To ports                                 12
Total                                    2,031
=======================================  =======

A band of 45 um offers 1,913 tracks, fewer than the nets that cross it, and a
trial placement at 45 um overflowed global routing by about 22,000 tracks.
We make the north band 65.07 um (241 rows) of core, which offers 2,766
tracks. The cut then runs at 73% with 16 fill buffers and at 77% with 20
(2,126 nets). The north band reaches 66.15 um from the slices to the die
edge. At slice 0's east edge the band carries 522 nets.

The south band carries the fill data to each pair of slices, the eviction
data back from them and the slices' scan ports, all of which run straight
north and south, and a few lane wires between the two slices of a pair. Its
worst cut, at slice 0's east edge, has 147 nets. The band is 12.15 um
(45 rows) of core, with 516 tracks, so that cut runs at 28% and leaves room
for the fill port buffers and eviction registers placed there. The check of
the layout holds both bands to 85% of their tracks.

Strip size
~~~~~~~~~~

The height is the south band, a slice and the north band with the core
margins, 1.08 + 12.15 + 109.08 + 65.07 + 1.08 = 188.46 um. The strip keeps
its aspect of 5:1, so the width is 942.3 um
(17,410 sites of core). The row of slices is centred and starts at
177.456 um, so each end zone is about 176 um wide. The top's cells, taps and
slices fill 38% of the core after placement.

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
     - straps at both levels, which also reach the memories' M4 rails
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - straps at both levels, the slice's supply pins
   * - M7
     - 0.544
     - 0.512
     - 10.8
     - top only, over the whole strip, down to the slices' M6 pins
   * - M8, M9
     - 1.6
     - 1.6
     - 20
     - top only, a mesh over the whole strip, with the M9 straps as the
       top's supply pins

The vias from M6 to M7 have a cut pitch of 0.078 um and those from M8 to M9
one of 0.114 um, because the default arrays break the kit's cut spacing
there. The same M6 to M7 pitch joins the top's M7 straps to the slices' pins.

The drops below are hand estimates at 0.7 V. We plan for 20 mW a slice
(1.5 mW for each memory and about 8 mW of logic and clock tree, rounded up)
and 12 mW for the top's own logic, 172 mW in all.

================================================  ===========  ===========
Path                                              Drop (mV)    Budget (mV)
================================================  ===========  ===========
Slice, M6 pins to rails and memory pins           under 1.5    3.5
Top, M9 straps to the slices' M6 pins             about 1.5    17.5
================================================  ===========  ===========

The largest parts in the slice are the single-cut vias from the M5 straps to
the memories' M4 rails (about 0.6 mV) and the via stacks from M5 down to the
M2 rails (about 0.3 mV). The top's figure assumes supply along every M9
strap. Supply from discrete bumps will raise it, so the grid leaves most of
the budget for the package.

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

==============================  ============  ============  =============
Level                           Flops (16)    Chains        Flops a chain
==============================  ============  ============  =============
Slice                           2,404         8             300 to 301
Slice, 20 fill buffers          2,692         8             336 to 337
Top (ports 64 to 75)            3,413         12            284 to 285
Top, 20 fill buffers            3,653         12            304 to 305
==============================  ============  ============  =============

At 400 flops a chain, the slice can take 3,200 flops and the top 4,800.

Global placement
----------------

Both levels place timing-driven and routability-driven.

* The slice places at a target density of 0.60. Its cells, after the
  placer's virtual repair, need 49% of the free rows, so 0.60 packs them
  somewhat without leaving the strips and halos short of room.
* The top places at 0.85. Its own cells fill only 6% of its free rows, so the
  density decides how tightly the logic gathers. At 0.60 the logic spread
  over more than 300 um of the north band and the worst setup slack lost
  several hundred ps on the wires of the buffer table.

Placed figures
--------------

The figures are at SS with ideal clocks and placement estimates of the wires,
after detailed placement.

=================================================  ============  ============
Figure                                             Slice         Top
=================================================  ============  ============
Utilization                                        54.3%         38.3%
Worst setup slack                                  +76.9 ps      -589.7 ps
Worst setup slack, ``scan_en`` held low            +76.9 ps      -282.9 ps
Global route overflow (tracks)                     2             392
Share of the die above global route capacity       0.4%          0.1%
=================================================  ============  ============

The slice's worst path runs from a request register through load port 2's
read-port choice. The top's worst paths are the broadcasts from the north
band's logic to the end slices (``vic_*``, ``st_way``, ``fill_write``), and
with ``scan_en`` free, the scan enable's way from the west edge to the
slices. The flow's timing repair after placement brings the top to -41 ps
with ``scan_en`` held low. The slice's tightest routing lies just east of
bank 0's strip, where the memory pins' wires fan out.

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
