DRC on further draws
====================

The sign-off command's DRC deck checks a die of the top's size on a sample
of its windows: 361 of the 1,805 windows of a grid of 95 by 19 (9.92 um
square, a little more with their overlap), drawn by a seed. Release 1.0 ran
the deck on the default draw of both final tops. After it we ran the deck
alone on four further draws (seeds 2 to 5) of the same two GDS files, in the
release build, seven threads a run::

    signoff run signoff/gairdner_l1d.toml --only drc --seed N -j 7 --out DIR
    python3 flow/drc_windows.py list DIR/drc 942.3 188.46 95 19 > runs/drc_windows/gairdner_l1d_seedN.txt

and the same for ``signoff/gairdner_l1d_eco.toml``. ``flow/drc_windows.py``
places each window by the vias in its GDS clip, which stop at the window's
edge, and writes its column and row. The lists are in ``runs/drc_windows``
(the default draw as seed 0).

Results
-------

====================  ====  =======  ==========  ============  ========
Top                   Seed  Verdict  New         Checked in    Minutes
                                     windows     all
====================  ====  =======  ==========  ============  ========
``gairdner_l1d``      0     pass     361         361           --
``gairdner_l1d``      2     pass     197         558           74
``gairdner_l1d``      3     pass     166         724           78
``gairdner_l1d``      4     pass     139         863           73
``gairdner_l1d``      5     pass     117         980           76
``gairdner_l1d_eco``  0     pass     361         361           --
``gairdner_l1d_eco``  2     pass     197         558           76
``gairdner_l1d_eco``  3     pass     166         724           73
``gairdner_l1d_eco``  4     pass     139         863           73
``gairdner_l1d_eco``  5     pass     117         980           76
====================  ====  =======  ==========  ============  ========

Each run passed the deck's three items, with 424,771 to 431,759 markers in
the rules that stock blocks also break, which the command does not judge.
The base's seed 5 gave::

    PASS  drc          3 of 3 items passed, 4534 s
            note: the deck ran on 361 of the die's 1805 windows; --seed draws others
            note: 430092 markers lie in 14 rules that stock blocks break too, and are not judged

Seeds 4 and 5 of the two tops ran side by side on two sets of seven cores,
one seed after the other for each top. Sampled every 30 seconds, the
machine held no more than 12 GB in use, so two DRC runs alone fit where two
whole top runs did not (one held up to 30 GB, ``runs/release.rst``).

A seed draws the same windows on both tops, which share the die. The map
shows how many of the five draws took each window, north at the top and west
on the left (``python3 flow/drc_windows.py map 95 19 runs/drc_windows/gairdner_l1d_seed*.txt``)::

    gairdner_l1d_seed0.txt: 361 windows, 361 not drawn before, 361 of 1805 in all
    gairdner_l1d_seed2.txt: 361 windows, 197 not drawn before, 558 of 1805 in all
    gairdner_l1d_seed3.txt: 361 windows, 166 not drawn before, 724 of 1805 in all
    gairdner_l1d_seed4.txt: 361 windows, 139 not drawn before, 863 of 1805 in all
    gairdner_l1d_seed5.txt: 361 windows, 117 not drawn before, 980 of 1805 in all
    .11....1..1.11..1.222.11....1112...13114.22355555555354332.13....2.1.111...11..1121..1.1......1
    1........2111....1..1..1.21.12..1.1.21...22255555552.3332.1.211.111........121..21.1.11.112.2.2
    .1.1..111.1.1.1.1..222.1..1....1..111132115555555553.45222.12.1...11..1.111.1...112....11......
    1.1.1.1...1.1.1113.1.24221112211.1...121..55555555531241..211.2.11.211211234121.111....1..1.1..
    .1....111111.1.1.1..1.21.2.343121122.215125555555551425.1.1.12211..1.1.11.1...3..1..1......2.11
    .1.1.221211.121...1...433545532545445435325455545555445335455543232222421221..1..1........1.111
    4.1..1....111..1.3222344255455555423352435312311334.43435434435455543453533311111.212111.2..1.1
    .111.1...12..1....21.21.....1...1.111..211...1..1221....11..221.......1.1.1...1..12.1...11..1..
    1.111.1......11.22.....1.21.1.1....1.21.12...2.2.11..1..1...11....1..1.......22..1.121....211.1
    .1.11...1.....211.1321..11.1.1.111.....1.112.21......11..11.1.2.11...112112.11.11.11....1...11.
    .3121.2.1.11111..1..1111..1...111...1111....1.111.1.1.1..2...111.1..1..111..1.2.121...1.1.111..
    .1....1.12.11...1........1.21.1.1111.1.212.1...11.1.....11211..1..1..121.12...1..111.112....1..
    .1.1...111.1.2...11..11...2.4.....1.....11211.....111..11........1..211..11...1...1.1.113....11
    1.2...1.1.11.........1.1.22.1.11112.1..1111.....1.1.11......2..1...1....1.111.11..11.2.1.......
    ..........211....21....11...1.........211..1..1......1131...1.12........1..1.11.121112.41221.11
    ....2211...21..111.1..1.1..1.....121.1....11...1.1..1.211......1..111.1.21..12.1..1..12.3111.11
    ..1...111..1...1111.1.....11.............11111.1.1.1.113..1.11..12.1....13.1.......1..2112...11
    .....111...11.1.111142.2131113...3.1.422313311.33323.13121.211.111123532224233.1....1..11.11.22
    ..211..1.11......1334.222123.1211.134222331.2211143323214322225131242212342422.1........1.21..1

The draw is not uniform. Windows of the north band, above all at its centre
and along its lowest rows, are taken by most draws, and those over the
slices and the south band far less often. Each further draw adds fewer new
windows (197, 166, 139, 117).

Not checked
-----------

The windows that no draw took, 825 of the 1,805, are unchecked on both
tops. The base's seed 2 was listed by a working copy of
``flow/drc_windows.py`` before it was committed; both give the same lists of
the default draws.

Compact top
-----------

The compact top's die (816.75 x 163.35 um) has 1,394 windows in a grid of
82 by 17, of which its sign-off run (``runs/compact_signoff.rst``) checked
the 279 of the default draw. ``flow/drc_windows.py list DIR/drc 816.75
163.35 82 17`` found those 279 (``runs/drc_windows/gairdner_l1d_compact_seed0.txt``).
Seeds 2 and 3 were first started side by side on seven cores each, on the
same GDS, and stopped after 37 minutes with 105 of their 279 windows done,
for want of time. They ran again whole on the GDS of release 2.0
(``runs/release.rst``), side by side on cores 0 to 6 and 8 to 14, seven
threads a run, and both passed:

====  =======  ==========  ============  ========
Seed  Verdict  New         Checked in    Minutes
               windows     all
====  =======  ==========  ============  ========
0     pass     279         279           --
2     pass     146         425           28
3     pass     106         531           28
====  =======  ==========  ============  ========

Seed 2 gave::

    PASS  drc          3 of 3 items passed, 1726 s
            note: the deck ran on 279 of the die's 1394 windows; --seed draws others
            note: 328984 markers lie in 14 rules that stock blocks break too, and are not judged

Seed 3 gave 327,273 markers in those rules. The lists are
``runs/drc_windows/gairdner_l1d_compact_seed{0,2,3}.txt``. 531 of the
compact top's 1,394 windows are checked, and the other 863 are not.

Tops with the mended scheduler
------------------------------

The tops of releases 1.1 (T23) and 2.1 (C12) are new layouts
(``runs/control_bounds.rst``), so the draws above do not cover them. After
both releases we ran the deck alone on further draws of their release GDS
files, in the release builds, seven threads a run, the base on cores 0 to 6
and the compact top on cores 7 to 13. The lists are
``runs/drc_windows/gairdner_l1d_t23_seed*.txt`` and
``runs/drc_windows/gairdner_l1d_compact_c12_seed*.txt`` (seed 0 is the
release run's default draw). The same seed found a few dozen windows
different from the lists of T21 and C10, so the lists are kept per layout.

=========================  ====  =======  ==========  ============  ========
Top                        Seed  Verdict  New         Checked in    Minutes
                                          windows     all
=========================  ====  =======  ==========  ============  ========
``gairdner_l1d`` (T23)     0     pass     361         361           --
``gairdner_l1d`` (T23)     2     pass     202         563           38
``gairdner_l1d`` (T23)     3     pass     166         729           33
``gairdner_l1d_compact``   0     pass     279         279           --
``gairdner_l1d_compact``   2     pass     148         427           31
``gairdner_l1d_compact``   3     pass     109         536           27
=========================  ====  =======  ==========  ============  ========

Each passed the deck's three items, with 328,748 to 330,058 markers on the
compact top and 427,932 and 429,287 on T23 in the rules that stock blocks also
break. The changed top (``gairdner_l1d_eco``), whose GDS differs from the
base's only in the slices', was run on its default draw alone. On T23 729
of the 1,805 windows are checked and 1,076 are not; on C12 536 of the 1,394
are checked and 858 are not.
