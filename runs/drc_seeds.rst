DRC on further draws
====================

The sign-off command's DRC deck checks a die of the top's size on a sample
of its windows: 361 of the 1,805 windows of a grid of 95 by 19 (9.92 um
square, a little more with their overlap), drawn by a seed. Release 1.0 ran
the deck on the default draw of both final tops. After it we ran the deck
alone on further draws of the same two GDS files, in the release build,
seven threads a run::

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
``gairdner_l1d_eco``  0     pass     361         361           --
``gairdner_l1d_eco``  2     pass     197         558           76
``gairdner_l1d_eco``  3     pass     166         724           73
====================  ====  =======  ==========  ============  ========

A seed draws the same windows on both tops, which share the die. The map
shows how many of the draws took each window, north at the top and west on
the left (``python3 flow/drc_windows.py map 95 19 runs/drc_windows/gairdner_l1d_seed*.txt``)::

    gairdner_l1d_seed0.txt: 361 windows, 361 not drawn before, 361 of 1805 in all
    gairdner_l1d_seed2.txt: 361 windows, 197 not drawn before, 558 of 1805 in all
    gairdner_l1d_seed3.txt: 361 windows, 166 not drawn before, 724 of 1805 in all
    ..1.......1.11..1..22........1.1...11112.11233333333332131.12....2.1.1.1.......1.1...1.1.......
    1........211.....1.....1.11..1....1.1....11233333331.222..1.2.1..11.........11..11...11.1.2.1.1
    ........1...1...1..22..1..1....1.....122.13333333332.3312..11.1...11.....1......111....11......
    1.1...1...1.1.11.2.1.121.11.2111.1....1...33333333321121..11..2.11..11111.1312..111....1..1.1..
    .1....1.11.1.1......1.11.1.232.1.121.1.3..333333333.323.1.1.111.1..1....1.1...2.....1......2.11
    ...1.1112....2........221333332333223323213333323333223123233322122112211.1...1..1.............
    3....1.....11..1.21.11221332333332122322232112..213.322233132232333233313212.111..112....2....1
    .11.......2.......11.1......1...1..1...111.......21.....11..1.........1.1.1......11......1..1..
    1..1..1......11.21........1.1.1......21..1...1.1..1..1..1...11....1..1.......12....121....11..1
    .1..1.........211.13.......1.1.11......1.112.21......11...1.1.1.11....111.1.11.1........1...1..
    .1.21......11.1.......11......111......1....1.1.1.1.1.1..1...11..1.....1......2..11.....1..11..
    .1....1.11.11...1..........2..1.1111...1.1.1............11.11.....1..121.11...1..1.1..1.....1..
    .1.1...11..1.2...1...11.....2.....1.....11111.....11.............1..1.1..11.......1.1.1.1....1.
    1.1.....1..1.........1.1..1.1.11....1..11.........1..1......2..1...1....1.11..11..11.2.........
    ..........2.1....1..........1.........2.1.....1......1121.....11...........1..1.121111.2111...1
    ....12.1...1...111....1..........121.1....1....1......211......1..1...1.11...2.1.....1..111..1.
    ......1..........1..1......1...............1.1.1.1....12....11...2.1....13............1.11...11
    ......1....1..1.1.1121.1.1.112...2...2212122...22112..21.1.111......1321112121.........11..1.21
    ..1....1.11......1223.1.2.13.111..12312.22..2111.22213113211213.21.2111.23122..1..........11..1

The draw is not uniform. Windows of the north band, above all at its centre
and along its lowest rows, are taken by most draws, and those over the
slices and the south band far less often.

Not run
-------

Seeds 4 and 5 of both tops were not run, for lack of machine time: each run
took 73 to 78 minutes on seven threads, after the release build and beside
it. The windows that no draw took, 1,081 of the 1,805, are unchecked on
both tops. The base's seed 2 was listed by a working copy of
``flow/drc_windows.py`` before it was committed; both give the same lists of
the default draws.
