Band overflow and the router's last round
=========================================

Runs P78 to P101. Review finding R3 asks for a global route of the placed top
with no overflow at 12 and 20 fill buffers. After the record Band routing at
12 and 20 fill buffers, the committed scripts left 20 and 22 tracks over the
router's 25% reserve (P30, P31) and the best trial 6 and 8 (P72, P71). This
round looked at why the figure stays at a few tracks whatever the set-up, and
tried the capacity of the strap columns, where the last tracks lie.

Each placement ran in a folder of its own with the scripts of 083a703 (the
flow of the release build), the synthesized netlists of ``build`` (20 fill
buffers) and ``build/size12`` and the routed slice views of F5, on four
threads, followed by the global route of ``make global-route-top``. P78 is
the committed flow again and gave the layout of P31 (22 tracks, +146.6 ps,
32,218 cells). The router's lines are kept in ``tools/logs/band_overflow.txt``.

How the router ends
-------------------

The router rips up and reroutes in rounds, and each round's line gives the
tracks over the 25% reserve and the edges short of their physical tracks.
In every route of this round the rip-up ended in the round in which no edge
was left short, or at most two rounds later, and never after the ninth,
whatever was still over the reserve. On P78 it ended in its eighth::

    Overflow: 49 tracks on 49 gcell edges, 1 edges short of tracks.
    Overflow: 28 tracks on 28 gcell edges, 1 edges short of tracks.
    Overflow: 22 tracks on 22 gcell edges, 0 edges short of tracks.
    22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

A limit of 100 or 300 rounds in place of the flow's 30 gave the same route
and the same 22 tracks. Where one edge stays short until the last round, the
reserve is often met as well (P88, P90, P91), and in P97 the rounds went on
after the last short edge cleared and ended at none.

The same placement was routed with other reserves to see how close the band
is, for diagnosis only (the check and the routing stage keep 25%). With 15%
it left 2 tracks, with 35% 426 and with 45% 7,237. The router can keep
nearly every edge within 85% of its tracks but hundreds of them carry more
than 65%, so the band is full to about its reserve along many edges, and
which of them end one track over is set by the round in which the rip-up
ends.

Trials
------

The placer's routability aim at 0.9 of the capacity instead of 1.0 (P79,
P80; ``GLOBAL_PLACEMENT_ARGS=-routability_target_rc_metric 0.9``) left 29 and
18 tracks. The top's cells take 4% of the core, and the crowded edges carry
wires from the fixed slice pins and the buffer table's trees, which swelling
cells does not move.

Staggered rail vias over the whole north band (P81 to P83). Each rail is
joined to an M5 strap only where the strap's index plus the rail's index
(counted per net, upward) is a multiple of four, or of two in P83, so that
every strap column keeps a quarter (a half) of its stacks and every rail is
fed every 21.6 um (10.8 um). The capacity of the strap columns in the lowest
rows rose from 21 to 22 tracks to 22 to 25, but the overflow stayed at 23 and
17 tracks (25 in P83), on the same columns and at the buffer table.

The staggered vias with the trial merge region of the last record (P84 to
P92). P84 is the merge region alone and gave the layout of P71. With both,
the placed top at 20 fill buffers left 4, 3, 0 and 1 tracks on seeds 1 to 4,
against 8, 23, 17 and 27 with the region alone, and at 12 fill buffers 6, 0,
0 and 6 against 6, 9, 7 and 4. What is left lies at the M6 strap rows of the
lowest 6 um of the band, where a strap column crosses them::

    capacity:17 usage:18  (616.74, 125.40) - (617.31, 125.97)   P85
    capacity:18 usage:19  (616.74, 125.97) - (617.31, 126.54)   P85

The M6 straps of the top's grid, 0.288 um wide in pairs, take nearly every M6
track of the gcell row that they cross. P93 to P98 add M6 straps of 0.160 um
(the kit's next width) to the staggered vias and the merge region: 1, 5 and
1 tracks at 20 fill buffers and 1, 0 and 3 at 12, each a single edge at a
strap column in the lowest rows (x = 584 to 617 um and 274 to 303 um).
With the M6 straps and their vias taken out of the lowest 5.4 um of the band
instead (P99 to P101, the straps elsewhere at 0.288 um), the same set-up left
11 and 6 tracks on seed 1 and 1 on seed 2 at 20 fill buffers.

Results
-------

Tracks over the reserve on the placed top, seed 1 and the spread over the
seeds tried, and the worst setup slack of seed 1 in ps.

==========================================  ===========  =============  =============
Set-up                                      Buffers      Seed 1         Seeds
==========================================  ===========  =============  =============
Committed flow                              20           22, +146.6     21 to 32 (5)
                                            12           20, +204.1     15 to 33 (4)
Routability aim 0.9                         20           29, +69.5      --
                                            12           18, +177.6     --
Staggered vias                              20           23, +123.3     --
                                            12           17, +175.3     --
Merge region                                20           8, +4.6        8 to 27 (5)
                                            12           6, +105.3      4 to 9 (4)
Merge region, staggered vias                20           4, +118.3      0 to 4 (4)
                                            12           6, +95.8       0 to 6 (4)
Same, M6 straps 0.160 um                    20           1, +113.3      1 to 5 (3)
                                            12           1, +105.2      0 to 3 (3)
Merge region, staggered vias, M6 removed    20           11, +85.2      1 to 11 (2)
                                            12           6, +104.5      --
==========================================  ===========  =============  =============

The rows of the committed flow and of the merge region alone are those of the
last record. The placed slack of the last three set-ups ranged from +41.4 to
+118.3 ps at 20 fill buffers and from +93.2 to +112.1 ps at 12. The hold slack
was not taken in this round.

Decision
--------

No set-up reaches zero on every placement. The best one leaves one track at
each size on the flow's own seed, so the check still fails. It also changes the grid under the centre keep-out, where
the top's VSS drop already stands at 2.44% of its 2.5% share (T13), and the
merge region raised the routing stage's overflow from 37 to 49 tracks (T15).
The flow therefore stays as released, and R3 stays in ``signoff/pending``
with its figures and this cause. The set-ups above are described so that they
can be set again; their scripts are not in the flow.

``make global-route-top`` read the total from the router's congestion report,
which the router writes only where some edge is over, so a clean route would
have failed for want of the file. The check now takes the total from the
router's final table and requires the report's entries to add up to it. On
P78 it fails with 22 tracks, on P88 and P97 it passes, and without the
router's ``-verbose`` (no table) it fails with ``No total in the router's
final congestion table``.

Not done
--------

* The routing stage, flat timing and sign-off were not run on any set-up of
  this round, and the drop check not on the staggered vias or the narrower M6
  straps.
* The slice views at 12 fill buffers are those of the 20-buffer slice, as in
  the last record.
