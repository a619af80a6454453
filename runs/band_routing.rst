Band routing of the top
=======================

Runs P7 to P29. The plan asks that both bands of the top route at global
route without overflow with 12, 16 and 20 fill buffers, on an outline that
does not move with the value. ``make global-route-top`` now routes the placed
top as the routing stage will, with its layers (M2 to M7), its 25%
adjustment on every layer and its arguments, and fails on any overflow in the
router's congestion report. The trial routes quoted in P1 to P6 stopped the
rip-up early and routed without timing, so they read lower. The P5
placement, routed by the new target, overflows by 697 tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             3176733        317648           10.00%             2 /  0 / 135
    M4             3004490        388728           12.94%             3 /  0 / 429
    M6             1796971        229113           12.75%             1 /  0 / 132
    Total         17608527       1351348            7.67%             6 /  1 / 697
    Global route overflow: 697 tracks on 515 gcell edges

The lines of the router's own log that this record rests on are kept in
``tools/logs/band_routing.txt``.

Cause
-----

Nearly all of the overflow lies in one patch west of the strip centre, from
x = 427 to 466 um and in the lowest 40 um of the north band, all of it
horizontal. The edges that overflow are the gcell columns of the top's M5
straps, where the via stacks down to the M2 rails take an M4 track at every
rail. The straps only mark where a full region spills over, though. The
demand in that patch is close to the capacity of the band everywhere.

We traced each net on an overflowing edge back through its repeaters to its
source. 60% of them carry load column data from the slices to the aligners,
and most of the rest are the broadcasts (``req_*``, ``hit_*``, ``vic_*``,
``alloc_*``), the store lanes and the buffer table's own nets. The aligner
merges the four even columns and the four odd ones before its rotate.
Synthesis builds each merge as one OR4 per bit, and the placer puts it near
the centre, beside the rotate::

    slice 0 col_data[0] -> remap11018 (OR4x1) at (423, 143)
    slice 4 col_data[0] -> remap11018 (OR4x1) at (423, 143)
    slice 2 col_data[0] -> remap11018 (OR4x1) at (423, 143)
    slice 6 col_data[0] -> remap11018 (OR4x1) at (423, 143)

With the slices in the order 0 4 1 5 2 6 3 7, every OR4 has two inputs on
each side of the centre, so all 768 data bits of the four western slices run
east along the slices' north edges into the centre, and the eastern ones run
west. The same happens with 20 buffers (P9, 960 tracks).

Fix
---

* The slices stand in the order 0 4 2 6 1 5 3 7. The two slices of a lane
  (``j`` and ``j+4``) have the same parity, so they still sit side by side,
  and the lane pins of the store, fill and eviction buses keep their place
  above and below their pair. All even columns now lie west of the centre and
  all odd ones east of it. Each OR4 sits in its own half, and only its output,
  192 bits for the three ports, crosses to the rotate. The nets across the
  strip centre fell from 1,939 (P5) to 1,399 (P29), and the overflow from 697
  to 61 tracks at 16 (P7) and from 960 to 141 at 20 (P10).
* A soft blockage keeps the global placer's logic out of the lowest 13.5 um
  (50 rows) of the north band over 300 um about the centre
  (``CENTRE_KEEPOUT``). What P7 and P10 left lay in the lowest 15 um at the
  centre, where the broadcast trunks, the store lanes of the two inner pairs
  and the OR4 outputs run flat between slice pins and repeaters, and the
  lowest cells of the buffer table added their own wiring. Placement is not
  deterministic enough to judge this from one run, so we placed the 20-buffer
  top with four seeds of the placer in each of four set-ups (P10 to P12 and
  P15 to P26).

=========================================  ========  ========  ========  ========  ======
Set-up (20 buffers, new order)             Seed 1    Seed 2    Seed 3    Seed 4    Mean
=========================================  ========  ========  ========  ========  ======
Nothing more                               141       65        89        87        96
Centre keep-out                            15        15        19        34        21
Top M5 straps at 10.8 um                   64        47        4         102       54
Both                                       --        16        32        24        24
=========================================  ========  ========  ========  ========  ======

The figures are tracks of overflow. The keep-out costs no timing: the worst
setup slack ranged from +89 to +128 ps with it and from +62 to +118 ps
without it. The wider strap pitch gains too little on its own and nothing on
top of the keep-out, so the grid stays as it was.

Results
-------

All runs below are at SS, functional mode (``scan_en`` held low), with ideal
clocks and placement estimates of the wires. P27 to P29 are ``make place-top
global-route-top`` in ``build/size20``, ``build/size12`` and ``build``.

=====  =======  ===========  ========  ========  ============  =========  =======
Run    Buffers  Order        Keep-out  Overflow  M2 / M4 / M6  WNS (ps)   Cells
=====  =======  ===========  ========  ========  ============  =========  =======
P5     16       0 4 1 5 ...  no        697       135/429/132   +99.2      31,051
P9     20       0 4 1 5 ...  no        960       175/637/148   +133.6     34,260
P7     16       0 4 2 6 ...  no        61        7/48/6        +140.3     29,997
P10    20       0 4 2 6 ...  no        141       20/102/19     +118.1     32,500
P14    12       0 4 2 6 ...  no        46        15/29/2       +103.4     26,937
P28    12       0 4 2 6 ...  yes       18        5/13/0        +109.1     26,789
P29    16       0 4 2 6 ...  yes       16        3/12/1        +124.4     30,013
P27    20       0 4 2 6 ...  yes       15        4/10/1        +127.9     33,132
=====  =======  ===========  ========  ========  ============  =========  =======

The nets across the check's cuts, counted by the floorplan check:

=====================================  ======  ======  ======  ======
Cut                                    P5      P28     P29     P27
=====================================  ======  ======  ======  ======
Strip centre, north band               1,939   1,352   1,399   1,605
Slice 0's east edge, north band        520     517     524     523
Strip centre, south band               49      18      44      18
Slice 0's east edge, south band        153     153     155     158
=====================================  ======  ======  ======  ======

The floorplan check passes at all three sizes.

Trials that did not help
------------------------

Each of these was placed and routed once, at 20 buffers and in the new order
unless the line says otherwise. The figures are tracks of overflow, against
141 for the new order alone.

* Placement density 0.70 (70) and 0.50 (116). In the old order at 16, 0.70
  and 0.50 gave 531 and 448 against 697.
* Padding of two sites on every cell (33, at a cost of 56 ps of setup slack),
  and of one site together with other settings (32 to 62).
* A taller strip, keeping 5:1: the north band 10.8 um taller (60) or 21.6 um
  taller (51). The overflow stays at the bottom of the band.
* Top M6 straps at 10.8 um as well as M5 (60), M3 straps in place of M5 for
  the rails (120), no M5 straps at all (24, with the rails left unconnected).
* The adjustment of M4 to M7 cut to 20% or 15% before global route only (26
  and 25 on P10's placement). The router then packs the same spots tighter,
  and its own estimate of the fullest spot rose from 105% to 107 and 109% of
  what detailed routing can fill.
* A further cut of capacity in the lowest 5.4 um of the band (703 and 1,578).
* The keep-out over the whole slice row (4.3 um: 209, 8.6 um: 383), or with
  its rows removed so that no rails or vias remain under it (49).
* Signals also on M8 (42, still on M4 at the centre) and global route without
  timing (96 against 141 and 117 against 33 on two placements).

Not done
--------

* The check still fails at every size, by 18, 16 and 15 tracks, each edge
  one track over. Most of them are on the M5 strap columns at x = 395 to
  401 um and 541 um, the middles of the two inner lane pairs, within 13 um of
  the slices, and the others within 25 um of the slices. There the store
  lane of the pair, the load columns of the inner slice on their way to the
  OR4 and the OR4's output cross, besides the broadcasts. The router ends its
  rip-up once no edge is short of physical tracks, so these lie within the 25%
  reserve. It rates the fullest spot at 99% (12 and 16) and 104% (20) of what
  detailed routing can fill. A trial route of this kind, run without
  ``-allow_congestion`` as the routing stage runs it, ended without an
  error.
* Whether one-track overflows of the reserve cost detailed routing anything
  is unknown until the top is routed in detail. The slice is in the same
  state: P4 routed with the same arguments shows 2 tracks.
* The outline, the band heights and the pin plan are unchanged. The strip is
  not yet frozen.
