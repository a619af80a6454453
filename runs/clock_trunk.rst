Clock trunk of the top
======================

Runs T11 to T13. The plan asks for a clock trunk along the north band that taps each
slice and the top's register groups, with the top's tree balanced against the
slices' insertion delay. Up to T10 the top used the tree builder's own tree
from the west port. T4 had tried a trunk with one tap above each slice, each
tap's net holding the slice's pin, the registers near it and the clock gates,
and left the registers behind the gates 120 to 250 ps late (``runs/top_layout.rst``).
T11 to T13 build the trunk again and balance its branches by hand. The
floorplan notes describe the structure, and this record gives the trials
that led to it.

Trials at the clock tree stage
------------------------------

Each trial ran the clock tree stage of the top on the placement of T10 and
was judged by the arrivals at the slow corner with placement estimates of
the wires.

* Leaf nets as in T4, trees built below the leaves and the gates. The tree
  builder balanced each leaf's registers against its slice's longest
  insertion delay (190 ps after the leaf), but built each gate's tree apart.
  The gates sat where the placer had left them, beside their enable logic at
  the strip centre, up to 250 um from their registers, and their trees took
  75 to 204 ps. The gated registers came 90 to 260 ps after the rest, and the
  top's registers as a whole spread over 333 ps.
* The same, with each gate moved to the middle of its registers before the
  trees: the gates' trees took 71 to 124 ps.
* Each gate's and slice's clock pin moved onto the clock net, in the trunk or
  a leaf's tree, whose arrival matched. The nets within reach came in steps
  of 30 to 60 ps and the wire to them changed the result, so that after three
  passes the branches still lay from 111 ps early to 118 ps late.
* Trees built by the tree builder over the whole clock, with the trunk's
  cells held: the builder replaced the trunk with its own tree from the port
  (latency 560 to 755 ps), as it does whenever it is not given the nets to
  build on.

The structure kept from T11 on has one buffer for the slice and one for the
top's registers at each leaf, with the gates on the leaf itself, and delays
each branch by a chain of BUFx4 cells in front of its first cell
(``flow/clock_balance.tcl``). The first version placed the chains beside the
leaf. A chain cell then drove the long wire to a far gate in place of the
leaf's BUFx12, the first cell of such a chain added up to 45 ps, and every
pass overshot, so that the aim moved from 736 to 898 ps and 287 cells were
added. Placed beside the branch's first cell, with the aim half a cell after
the latest branch and the first pass rounded down, the chains took 98 cells.

Routed runs
-----------

T11 to T13 are the top laid out from T10's placement, at four threads, over
the slice of F5. Flat timing is ``make flat-timing``.

* T11 gave each gate to its leaf before moving it beside its registers, so
  that some gates hung on a leaf 200 um away. The longest such wire, across
  a slice to the south band, reached a 274 ps slew (limit 320 ps) at its
  chain's first cell. The slices came 15 ps after the top at SS.
* T12 moves the gates first. The latest branch fell from 736 to 689 ps and
  the top's registers spread over 36 ps in place of 59. Flat timing now also
  reports the slices' insertion delay from their clock pins: 171.2 ps at SS
  and 101.5 ps at FF, where the chains had taken 157.2 ps, the midway
  between the slow view's shortest and longest clock path. The slices still
  came 15.7 ps late.
* T13 takes the view's longest clock path (176.9 ps), which the tree builder
  also balances against, and the slices come 5.7 ps before the top at SS and
  3.3 ps at FF.

Flat timing (ps) and layout figures::

    T11  Flat timing func slow: setup 12.9 ps (TNS 0.0), hold 29.2 ps (TNS 0.0)
    T12  Flat timing func slow: setup 12.2 ps (TNS 0.0), hold 29.2 ps (TNS 0.0)
    T13  Flat timing func slow: setup 16.3 ps (TNS 0.0), hold 29.2 ps (TNS 0.0)
    T13  Clock arrival func slow: top 723.2 ps (697.2 to 738.8, 3694 registers), slices 717.5 ps (689.3 to 738.0, 21584 registers), -5.7 ps apart
    T13  Clock arrival func slow: slice pins 546.3 ps, slices' insertion 171.2 ps

=========================================  ==========  ==========  ==========  ==========
Figure                                     T10         T11         T12         T13
=========================================  ==========  ==========  ==========  ==========
Flat setup, SS, func (ps)                  +15.7       +12.9       +12.2       +16.3
Flat hold, SS, func (ps)                   +28.8       +29.2       +29.2       +29.2
Flat hold, FF, func (ps)                   +10.1       +9.6        +10.1       +10.1
Slices apart from the top, SS / FF (ps)    -2.6/-1.3   +15.0/+6.7  +15.7/+8.6  -5.7/-3.3
Top's registers at SS (ps)                 572-604     710-768     682-718     697-739
Chain cells                                --          98          84          100
Global route overflow (tracks)             72          45          63          37
Detailed route violations                  0           0           0           0
=========================================  ==========  ==========  ==========  ==========

The sign-off command ran on T11 with ``--only slack,electrical`` and
``--only clocks,crossings``, and passed all of them: setup +26.1 ps at SS,
hold +6.5 ps at FF, port skew 31.2 ps at SS (limit 58.8 ps), clock slew at the
registers 24.5 ps at TT (limit 60 ps). On T13 the same checks passed with
setup +12.7 ps at SS (from ``ev_ready`` into an eviction lane's output
register), hold +11.1 ps at FF, port skew 26.2 ps at SS and clock slew
23.9 ps, and the worst slew of any pin fell to 145 ps, at the input of a
trunk cell. The release build of 3eaadca rebuilt T13 unchanged on eight
threads (the same 59,098 cells, repair figures and overflow) and ran the
whole sign-off command on it (``runs/release.rst``).

Not done
--------

* The chains balance at the slow corner only. At the fast corner the slices'
  trees shrink more than the trunk's wires, and the levels lie 3.3 ps apart.
* The trunk's own cells are sized once (BUFx12) and not repaired. Its feed
  from the port takes 240 ps at SS to the root with placement estimates,
  which is common to every register and costs nothing in the budgets, but it
  is more than faster cells or wider wires would take.
