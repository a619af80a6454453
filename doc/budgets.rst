GAIRDNER-L1D port budgets
=========================

Every path that crosses a slice edge is shared between two timing runs. The
top times its part against the slice's Liberty view, and the slice times its
part against the port delays in ``constraints/l1d_slice.*.sdc``. These notes
derive those port delays from the top's own logic and from the wire lengths
of the floorplan, so that each level keeps room to close alone and flat
timing across both still holds.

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

The strip is 942.3 x 188.46 um. The eight slices, 76.79 x 109.08 um each,
stand in one row at a pitch of 78.86 um, which leaves channels of 2.08 um,
with a north band of 65.07 um, a south band of 12.15 um and end zones of
about 156 um. Both ends of the row lie 314 um from the centre of the strip.
The distances below were taken on the first outline, whose row ended 294 um
from the centre, so the wires to slices 0 and 7 are about 20 um longer
(10 ps) than listed.
The lengths below run from the sources of each group of pins to the farthest
slice pin that they reach, with the logic of the north band taken at its
middle, 33 um above the slices.

=============================================================  ========  =========
Wire                                                           Length    Delay
=============================================================  ========  =========
Centre of the north band to the farthest slice's north pins    330 um    165 ps
West end zone to the farthest slice's north pins               795 um    400 ps
Middle of the south edge to the farthest slice's fill pins     310 um    155 ps
Fill or eviction lane pins to either slice of their pair       90 um     45 ps
Slice scan pins to the top's scan ports beneath them           15 um     10 ps
=============================================================  ========  =========

The fill pins of a slice lie between its west strip and its centre, and the
top's fill ports within 20 um of the middle of the south edge, so the longest
fill wire runs to slice 0.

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
   * - ``req_*``, ``hit_*``, ``st_valid``, ``st_half``, ``st_bank``,
       ``st_set``, ``st_mask``, ``st_data``, ``alloc_*``, ``evr_id``,
       ``slice_id``, ``rst_n`` (in)
     - 750 ps
     - 375 ps (register 90, set of line B or hit ID encoding 120, broadcast
       165), so 375 ps spare. The reset comes from the west end zone in
       490 ps.
     - 391 ps, of which an input buffer and the boundary register's setup
       take about 50 ps
   * - ``st_array``, ``st_way``, ``st_buffer``, ``st_buffer_id``,
       ``inst_*``, ``vic_*`` (in)
     - 950 ps
     - 875 ps (register 90, logic up to 620, broadcast 165), so 75 ps spare
     - 191 ps, of which an input buffer and the boundary register's setup
       take up to about 115 ps
   * - ``fill_write`` (in)
     - 700 ps
     - 495 ps (decoded ``fill_id`` register 90, choice of the await and drop
       bits by ID and beat 240, broadcast 165), so 205 ps spare
     - 441 ps, of which the entry decode, the fan-out to 28 entries and the
       setup of the clock gate or data register take about 250 ps
   * - ``fill_id``, ``fill_beat``, ``fill_data`` (in)
     - 950 ps
     - 715 ps estimated (the L2's 530 ps at the top's ports, port buffer 30,
       wire to the farthest slice 155); the routed top reached 873 ps at
       slices 0 and 7 against the earlier 850 ps (review finding D3)
     - 191 ps, of which the fill register at the south pins takes about
       50 ps
   * - ``col_data``, ``col_valid`` (out)
     - 900 ps
     - 350 ps (rotation into the port's frame 80, size mask 25, OR merge 60,
       wire to the centre 165, setup 20), so 550 ps spare
     - 241 ps, of which the column register and its path to the north edge
       take about 130 ps
   * - ``ev_data`` (out)
     - 450 ps
     - 95 ps (pair multiplexer 30, lane wire 45, setup 20), so 355 ps spare
     - 691 ps, of which the ``evr_id`` register, the ID decode, the select
       of 8 line buffers and the path to the south edge take about 300 ps
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 750 ps
     - 630 ps (the top's 590 ps at its scan ports, port buffer 30, wire 10),
       so 120 ps spare
     - 391 ps, of which a chain's last register and the wire to the south
       edge take about 140 ps

``scan_en`` has no functional budget, because it is held low in that mode.
It enters on the west edge, about 810 um from slice 7's pin. In shift mode
the top has 500 ps for that route and needs about 435 ps (port buffer 30,
wire 405).

The ``clk`` pin has no port delay. Its budget is the clock latency from the
top's ``clk`` port, 495 ps to each slice pin at SS, behind which the slice's
own tree takes up to 180 ps, so that the registers of both levels meet at a
mean of 675 ps (the plan, Clock insertion). The release build of commit
ca8ce88 (run T21) reached 594 ps at the slice registers at SS and 360 ps at
FF.

The store routing, install and victim read pins carry what the top decides
in the same cycle from its buffer table: the match of the store's line
against the fill buffers and the way or buffer that it picks (540 ps of logic
on the placed top at 16 buffers), the install choice with the veto of a store to its
memory (620 ps), and the victim choice against the memories that the loads
of the slot need (560 ps). An encoding of 120 ps does not cover that. The
slice registers these pins at its edge and needs at most 115 ps behind them,
so we move the top's share of the cycle to 950 ps for them and keep 750 ps
for the pins that come from a register or a small decode.

The column data gets the largest share at the top because its 1,536 bits
run the length of the north band, the most crowded wiring of the block,
and detours there are likely. The fill pins have little spare time at
the top. Their ports must sit near the middle of the south edge, or the
lane pairs' own pins, for the 155 ps of wire to hold.

On the placed top, with ideal clocks, the worst arrivals at the slice pins
are 681 ps on the 750 ps group, 612 ps on ``fill_write``, 929 to 959 ps on
the store routing, install and victim read pins, and 938 ps on the fill
pins. The last two pass their budgets by 9 and 88 ps. The repair after
placement stops once a path meets the slice's view, which asks for 60 to
120 ps behind all of these pins, so it leaves the wires of these broadcasts
and of the fill ports slower than the estimate. Should the slice come to use
its whole budget, the top's repair must drive those wires harder.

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
