Band routing at 12 and 20 fill buffers
======================================

Runs P30 to P77, T14 and T15. Review finding R3 asks that both bands of the top
route at global route without overflow with 12 and 20 fill buffers, on the
outline that the band routing record (Band routing of the top) left in place.
``make place-top global-route-top`` places the top and runs the routing
stage's global route on it, with the stage's layers, its 25% adjustment and
its arguments, and fails on any track over the adjusted capacity. The slice
views at both sizes are those of the routed slice of F5, copied into
``build/size12`` for the 12-buffer runs. All placement figures
below are at SS with the functional SDC, ideal clocks and placement estimates
of the wires. The router's own lines are kept in
``tools/logs/band_routing_final.txt``.

Before the trial the committed scripts left 20 tracks at 12 fill buffers
(P30) and 22 at 20 (P31), and the routing stage of T10 left 72.

Where the overflow lies
-----------------------

Every overflowing edge is horizontal and one or two tracks over. They fall
in two places.

The lowest rows of the north band beside the centre keep-out
  Most edges lie within 14 um of the slices, at x = 275 to 325 um and, in the
  east half, at x = 525 to 635 um. The OR4 merges of the aligners sit there:
  in P31, 364 of the 384 merges lay below y = 130.4 um, piled against the
  keep-out's west edge over the channel between slices 4 and 2 (x = 280 to
  325 um), and in the east half inside the keep-out over slice 5. Each merge
  takes one column wire from each of the four slices of its half, straight
  from a slice pin at y = 122.2 um, so those wires have no reason to leave the
  lowest rows. The broadcasts add their own wires there. Their repeaters sit
  just above each slice's broadcast pins and are chained from slice to slice
  along the row above the pins, and the store lanes split to both slices of
  a pair at the same height. Across x = 303.5 um, 766 nets cross the band
  below 150 um in P31, and 649 of them have every pin below 136 um. The edges
  that overflow are the gcell columns of the top's M5 straps, where the via
  stacks down to the rails take an M4 track at every rail, and under the
  keep-out the columns where every fourth strap keeps its stacks (x = 389.9,
  541, 562.6, 584.3 and 605.9 um).

The centre of the north band, at 20 fill buffers only
  The buffer table has 28 entries of 55 to 57 registers (1,557 registers at
  20 fill buffers), and with its hold multiplexers it fills x = 440 to 500 um
  from the keep-out to the core edge at 85 to 95% density. Its write data and
  entry enables are buffer trees 30 to 120 um long. 1,086 nets cross
  x = 470.8 um between y = 150 and 180 um, 663 of them driven by buffers. The
  edges that overflow are the strap columns at x = 465.8 and 471.2 um and the
  rows of the band's M6 straps, where the capacity drops to 7 to 18 tracks.
  Seeds 1 and 3 of the placer overflowed there by 13 and 15 tracks, seed 2 by
  one (P31 to P33).

The router ends its rip-up once no edge is short of physical tracks, and the
figure that the check reads is what is then left over the 25% reserve. More
capacity can raise it. On the placement of P31, the band's M6 straps taken out
of the lowest 13.5 um left 43 tracks instead of 22, because the router was
within the physical capacity one round earlier. A set-up is therefore judged
over several placements here, as in the record before.

Trial: the merges held above the keep-out
-----------------------------------------

The merges of each half are held to a region over the column pins of the
half's second slice from the centre (slice 2 in the west half, slice 5 in the
east), 2 to 36 um from the slice's west edge and 13.5 to 27 um above the slice
row, which is just above the keep-out (a placement region made in the
script that places the slices, after them). The merges are found by their
inputs, two or more of which come straight from slice ``col_data`` pins, and
192 fall in each half at both sizes.

* East of the channel between slices 4 and 2, only the columns of slices 0 and
  4 cross that channel, two wires for each bit. A merge west of it added its
  output and the columns of slices 2 and 6, and 108 of the 384 merges of P31
  lay there.
* The region starts at the top of the keep-out, so a column wire ends 13.5 um
  or more above its pin and can run east or west at any height up to there.
  The merges' outputs can drop into the keep-out's rows on their way to the
  aligners.
* The east region lies just above where the placer had put most of the east
  merges, so that half changes less.

Global route of the placed top with the merge region::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             3053616        270118            8.85%             1 /  0 /  1
    M4             2888170        346184           11.99%             1 /  0 /  5
    Total         16611671       1134621            6.83%             2 /  0 /  6
    Global route overflow: 6 tracks on 6 gcell edges                       (P72, 12 fill buffers)

    M4             2888170        366675           12.70%             1 /  0 /  6
    M6             1725476        218529           12.66%             1 /  0 /  2
    Total         16607384       1217671            7.33%             2 /  0 /  8
    Global route overflow: 8 tracks on 8 gcell edges                       (P71, 20 fill buffers)

What is left lies on single strap columns, one track over on each edge::

    P71: x = 303.2 um (y 127.7), 449.2 um (148.2 to 156.2), 481.7 um (139.7),
         605.9 um (125.4 to 134.0)
    P72: x = 303.2 um (124.3, 128.3), 449.2 um (140.2), 465.7 um (173.9),
         632.7 um (123.7, 126.5)

Results
-------

Tracks over the adjusted capacity at the global route of the placed top, and
the worst setup slack of the placed top in ps. Seed 1 is the placer's default
and the one that ``make place-top`` uses.

===================  =====  ==========================  ==========================
Fill buffers         Seed   Before                      After
===================  =====  ==========================  ==========================
12                   1      20, +204.1 (P30)            6, +105.3 (P57, P72)
12                   2      20, +140.9 (P34)            9, +113.3 (P59)
12                   3      33, +97.3 (P35)             7, +111.6 (P61)
12                   4      15, +173.9 (P75)            4, +92.0 (P63)
20                   1      22, +146.6 (P31)            8, +4.6 (P56, P71)
20                   2      21, +72.8 (P32)             23, +64.0 (P58)
20                   3      27, +104.2 (P33)            17, +120.1 (P60)
20                   4      23, +120.4 (P73)            27, +74.8 (P62)
20                   5      32, +94.6 (P74)             19, +106.7 (P76)
===================  =====  ==========================  ==========================

At 12 fill buffers the overflow fell from 15 to 33 tracks to 4 to 9 on every
placement. At 20 it fell on three seeds of five and rose on two, from a mean
of 25 tracks to 19, and the centre still overflows on some placements. P71 and
P72 are ``make place-top global-route-top`` in ``build`` and ``build/size12``
with the merge region and give the same layouts as P56 and P57. The
floorplan check passes on both, with 1,560 and 1,225 nets across the strip
centre in the north band.

The routing stage of the top at 20 fill buffers (T14, ``make final-top`` on
P71) reports 49 tracks over the adjusted capacity at its global route, where
T10 reported 72. The overflow at x = 300 to 325 um fell from 28 to 7 tracks
and that at x = 425 to 500 um from 27 to 16, while the kept stack columns
under the keep-out at x = 389.9 and 605.9 um now carry 9 and 7. Detailed
routing ended with no violations, and the repair on the routed top kept +11.7
ps of setup and +10.9 ps of hold on the top's own constraints, as in T10.

Flat timing of T14 with the routed slice of F5 (``make flat-timing``)::

    Flat timing func slow: setup 41.4 ps (TNS 0.0), hold 29.1 ps (TNS 0.0)
    Flat timing func fast: setup 272.0 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Flat timing shift slow: setup 3274.0 ps (TNS 0.0), hold 29.1 ps (TNS 0.0)
    Flat timing shift fast: setup 4493.4 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)

T10 had +15.7 ps of flat setup and +28.8 and +10.1 ps of hold.

Timing
~~~~~~

The merges add no path of note, and the aligners' registers keep 268 to 323 ps of
slack at 20 fill buffers. The worst paths of the placed top are paths into the
eviction registers, which cross the slice row, and their slack depends on
which band the placer puts their last gates in. In P71 the path from
``ev_ready`` to ``u_evict.ev_valid`` has +4.6 ps, because its last gate (an
OA211 with three of its four inputs from the north band) went to the north
band, so the path crosses the slice row four times. On the other placements
that endpoint keeps 366 to 489 ps. The placed top at 20 fill buffers therefore
misses the bar of +60 ps with the default seed, though its slack stays
positive, and the routing stage closes the path (T14). Over five seeds the
worst slack at 20 fill buffers ranged from +4.6 to +120.1 ps with the merge
region and from +72.8 to +146.6 ps without it, and over four seeds at 12 from
+92.0 to +113.3 ps against +97.3 to +204.1 ps. Other set-ups that moved the
placement missed the bar on the same kind of path (P36, P46 and P64, +11.0 to
+27.2 ps), the keep-out 420 um wide without any merge region among them.

Not in the flow
---------------

The merge region is not in the committed flow. With the clock trunk it was
laid out once more (T15, ``make place-top final-top flat-timing`` on eight
threads with the region set): the placed top overflowed by 8 tracks, as in
P71, but the routing stage's global route left 49 tracks, against 37 for T13
without the region, and flat timing met setup by +14.6 ps (T13: +16.3 ps)
and hold by +29.3 ps at SS and +10.1 ps at FF. The region clears the
overflow at neither size and leaves the placed top at 20 fill buffers only
+4.6 ps of setup on the default seed, and the sign-off build of the trunk was
already under way on the placement without it. It stays a trial, described
above so that it can be set again.

Trials that did not help
------------------------

Each figure is tracks of overflow at 20 and 12 fill buffers, against 22 and 20
(seed 1) unless the line names other seeds.

* The merges over the channel between slices 4 and 2 instead, 13.5 to 40 um
  above the slice row (P36 to P41, seeds 1 to 3), gave 23, 48 and 25 at 20, 7,
  13 and 7 at 12. Their outputs ran east at the foot of the table and
  overflowed there at 20 fill buffers, and the worst slack fell to +11.0 ps on
  seed 1. The same region 27 to 45 um up (P42, P43) gave 62 and 11, with the
  centre at 45 tracks and the worst slack at -150.2 ps.
* The placer refused regions for the merges in the keep-out's rows over slices
  2 and 5, since the keep-out leaves them no free row area.
* A density limit of 60% over the north band above the keep-out, 140 um about
  the centre, released before detailed placement (P44, P45), gave 62 and 10.
  The table spread, but the peak demand across the centre fell only from 77%
  to 74% of the adjusted capacity, since most nets there are the table's long
  buffer trees. With the merges of P36 (P48, P49) it gave 20 and 9, and with
  the merge region of P71 (P68, P69) 27 and 12.
* The keep-out 420 um wide (P46, P47) gave 31 and 8. The merge region of P71 with
  the keep-out 360 um wide (P64 to P67, seeds 1 and 2) gave 52 and 7 at 20, 4
  and 5 at 12.
* Staggered rail vias under the keep-out (P50 to P55, seeds 1 to 3) gave 48,
  12 and 17 at 20, 43, 9 and 14 at 12. Each rail kept its stack at every
  fourth strap, but with the strap chosen by the rail's row, so that no strap
  column kept all its stacks and each rail kept the same spacing to its
  stacks. The dips under the keep-out went, and the overflow moved to the full
  stack columns west of it.
* The band's M6 straps on every other row, tried on five fixed placements (P31
  to P35) without placing again, gave 20, 8, 26, 16 and 7. Keeping the other
  half of the rows gave 33, 25 and 13 on three of them, and taking the M6
  straps out of the lowest 13.5 um gave 43, 39 and 17. The figures follow the
  router's last round more than the capacity, and strap pitches were tried in
  the record before, so the grid stays as it is.
* The table's entries held to 28 slabs of six rows each, one above the other,
  in a column 30 um wide at the centre (P70, P77), gave 652 at 12 fill buffers
  and 22,080 at 20. Nearly all of it lay in and beside the column, at x = 450
  to 500 um and above y = 150 um.

Not done
--------

* Neither size reaches zero. At 12 fill buffers 4 to 9 tracks are left, one on
  each edge, on single strap columns beside the outer channels (x = 303 and
  633 um) and at the centre. At 20 the centre still overflows on some
  placements, since the table's buffer trees cross it, and the set-ups tried
  for the table (a density limit, slabs) did not lower it.
* The placed top at 20 fill buffers misses the +60 ps setup bar on the default
  seed (+4.6 ps, above). Holding the eviction registers' last gates to the
  band of their register was not tried.
* The drop check of the sign-off command ran on T14 alone (``signoff run
  signoff/gairdner_l1d.toml --only ir``). This build folder holds no sign-off
  report of the slice, so the slices drew no current in that run and only the
  top's own 21.6 mW loaded the grid. The worst drop was 0.79% on VDD (5.5 mV,
  at a clock buffer on the keep-out's top rail at x = 399.1 um) and 0.74% on
  VSS (5.2 mV, at a buffer in the keep-out's lowest rows at x = 599.2 um,
  where T10 had its worst VSS point). T10's 1.72% and 1.97% included the
  slices, so the figures do not compare, and the drop at the slices' middle
  pins was not checked again. The grid and the thinned stacks under the
  keep-out are those of T10.

  ::

      pass drop/VDD: 0.78986 % (at most 2.5), 5.53 mV at clkbuf_leaf_25_clk (399.06, 135.81)
      pass drop/VSS: 0.74343 % (at most 2.5), 5.2 mV at load_slew23854 (599.184, 126.36)

* The routing stage was not run at 12 fill buffers, and T14 has not been
  through the whole sign-off command.
* The hold column of the run table is the worst hold slack at ideal clocks at
  either corner. It reads lower than the figures of P27 to P29, which were
  taken another way.
