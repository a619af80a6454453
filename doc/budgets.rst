GAIRDNER-L1D port budgets
=========================

Every path that crosses a slice edge is shared between two timing runs. The
top times its part against the slice's Liberty view, and the slice times its
part against the port delays in ``constraints/l1d_slice.*.sdc``. These notes
derive those port delays from the top's own budgets and from the wire lengths
of the floorplan in the plan, so that each level keeps room to close alone and
flat timing across both still holds.

Basis
-----

Both levels count port delays from the mean clock arrival at their own
registers. The top's tree is balanced to the insertion delay of the slice
views, so the two references are the same edge to within the skew that the
clock check allows (30 ps on ASAP7). All figures are at SS, 0.63 V, 100 C.

==========================================  ============  ====================================
Figure                                      Value         Source
==========================================  ============  ====================================
Period                                      1176 ps       850 MHz
Setup uncertainty                           35 ps         the specification's limits
Usable cycle                                1141 ps       period less setup uncertainty
Flop clock to output                        90 ps         DFFHQNx1, LVT, with a few fF of load
Flop setup                                  20 ps         DFFHQNx1, LVT
Repeated wire, M4 and M5                    0.5 ps/um     see below
Port buffer                                 30 ps         BUFx4 with one short wire
==========================================  ============  ====================================

The wire figure comes from the layer values of the platform. 100 um of M4
is 2.0 kohm and 19 fF, about 15 ps of distributed RC, and a BUFx12f that
drives it adds about 30 ps, so a repeated wire costs about 0.45 ps/um. We
round it up to 0.5 ps/um to cover detours around the slices and the 5% late
derate. M6 is faster (about 0.35 ps/um) and is not counted on.

Distances
---------

The floorplan makes the strip 842 x 168 um. The eight slices, 72 x 109 um
each, stand in one row at a pitch of 81.6 um, with a north band of 46 um, a
south band of 13 um and end zones of 100 um. The lengths below run from the
sources of each group of pins to the farthest slice pin that they reach.

=============================================================  ========  =========
Wire                                                           Length    Delay
=============================================================  ========  =========
Centre of the north band to the farthest slice's north pins    345 um    175 ps
West end zone to the farthest slice's north pins               700 um    350 ps
Centre of the south edge to the farthest slice's south pins    330 um    165 ps
Fill or eviction lane pins to either slice of their pair       80 um     40 ps
Slice scan pins to the top's scan ports beneath them           15 um     10 ps
=============================================================  ========  =========

Slice budgets
-------------

The slice port delay is the time that the top takes, counted from the clock
edge at its registers. The slice gets the rest of the usable cycle. Minimum
delays are 0 on every port, so the slice repairs hold without any help from
the top's wires.

.. list-table::
   :header-rows: 1
   :widths: 26 10 34 30

   * - Pins
     - Delay
     - Top's part (estimate)
     - Slice's part (estimate)
   * - ``req_*``, ``hit_*``, ``st_*``, ``inst_*``, ``vic_*``,
       ``alloc_*``, ``evr_id``, ``slice_id``, ``rst_n`` (in)
     - 750 ps
     - 385 ps (register 90, set of line B, enables or hit ID encoding 120,
       broadcast 175), so 365 ps spare. The reset comes from the west end
       zone in 440 ps.
     - 391 ps, of which an input buffer and the boundary register's setup
       take about 50 ps
   * - ``fill_write`` (in)
     - 700 ps
     - 425 ps (``fill_id`` register 90, buffer state lookup by ID 120, beat
       check 40, broadcast 175), so 275 ps spare
     - 441 ps, of which the entry decode, the fan-out to 24 entries and the
       setup of the clock gate or data register take about 250 ps
   * - ``fill_id``, ``fill_beat``, ``fill_data`` (in)
     - 850 ps
     - 725 ps (the L2's 530 ps at the top's ports, port buffer 30, wire to
       the farthest slice 165), so 125 ps spare
     - 291 ps, of which the fill register at the south pins takes about
       50 ps
   * - ``col_data``, ``col_valid`` (out)
     - 900 ps
     - 360 ps (rotation into the port's frame 80, size mask 25, OR merge 60,
       wire to the centre 175, setup 20), so 540 ps spare
     - 241 ps, of which the column register and its path to the north edge
       take about 130 ps
   * - ``ev_data`` (out)
     - 450 ps
     - 90 ps (pair multiplexer 30, lane wire 40, setup 20), so 360 ps spare
     - 691 ps, of which the ``evr_id`` register, the ID decode, the select
       of 8 line buffers and the path to the south edge take about 300 ps
   * - ``scan_in``, ``scan_en`` (in), ``scan_out`` (out)
     - 750 ps
     - 630 ps (the top's 590 ps at its scan ports, port buffer 30, wire 10),
       so 120 ps spare
     - 391 ps, of which a chain's last register and the wire to the south
       edge take about 140 ps

The column data gets the largest share at the top because its 1,536 bits
run the length of the north band, the most crowded wiring of the block,
and detours there are likely. The fill pins have little spare time at
the top. Their ports must sit near the middle of the south edge, or the
lane pairs' own pins, for the 165 ps of wire to hold.

The hold padding on the SRAM inputs (up to about 175 ps at SS) lies on paths
from the slice's boundary registers to its memories, inside the slice. No
port budget carries it.

In the shift mode every slice port gets 45% of the 10 ns period, against
the top's 40%, which leaves the top 500 ps for its wires to and from each
slice.

Loads and drivers
-----------------

Slice inputs are driven by BUFx4 as the top's are. Slice outputs carry 5 fF,
against 4 fF at the top, because the top's first buffer after a slice pin
can sit up to 20 um away (3.6 fF of wire and its own pin).
