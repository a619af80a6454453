Hand-off
========

We hand off GAIRDNER-L1D twice from one build: the frozen design (the base)
and the design with the late change of the specification (Interface,
Same-cycle store merge (ECO)) laid out on it. Both come from release 1.1,
a ``make signoff`` of commit a4277af in a clean checkout (``runs/release.rst``).
The base is the layout of the slice F5, which release 1.1 rebuilt unchanged,
and the top T23, laid out again from synthesis after the mended install and
victim read scheduler (``runs/control_bounds.rst``). The changed design is
the ECO of run E1 (``runs/eco.rst``) on that base. The slice takes the changed netlist through the router's layout
update, with 409 cells added and removed, and the top keeps its netlist and
layout and is merged with the changed slice's GDS.

Files
-----

``make handoff`` collects the base in ``build/handoff`` and ``make
handoff-eco`` the changed design in ``build/handoff/eco``. Both are part of
``make signoff``.

The compact derivative (floorplan notes, Compact derivative) is collected
the same way by ``make handoff-compact`` in ``build/compact/handoff``, as
part of ``make signoff-compact``. Its budgets file is written from the
section Compact slice budgets of ``doc/budgets.rst``. Release 2.1 signed it
off at both levels.

==============================  ==========================================================
File                            Contents
==============================  ==========================================================
``l1d_slice.{gds,def,v}``       the slice, routed and filled
``gairdner_l1d.{gds,def,v}``    the top with the eight slices' GDS merged
``*.spef``                      each level's extracted parasitics from the flow's final
                                report (``6_final.spef``)
``l1d_slice.lef``               abstract of the routed slice
``l1d_slice_*.lib``             timing views of the slice at SS, TT and FF, one corner a
                                session
``l1d_slice_budgets.csv``       input or output delay, driver and load of every slice pin
                                group, with the top's and the slice's parts, and the
                                clock's latency budget
``*.sdc``                       constraints of both levels in both modes (``func``,
                                ``shift``)
``eco/``                        the patch, its note, make include and design lists
                                (changed design only)
``flow/eco_*.tcl``              the layout update's scripts (chains, netlist, layout, top;
                                changed design only)
``tools/``                      the make rules of the changed design's synthesis and
                                layout (``eco.mk``, ``eco_layout.mk``) and the router's
                                update hook (``eco_update.tcl``; changed design only)
``manifest.txt``                size in bytes and sha256 of every file above
==============================  ==========================================================

The changed slice's abstract and timing views and the budgets are also
committed in ``handoff/``, so that a change to them is seen in review. The
changed design's abstract equals the base's, since the change moves no pin.
The changed slice's views are written without the line that names the
writer's version, so that a new build can be compared with the committed
copies.

Release 1.1 collected these files (``build/handoff/manifest.txt`` and
``build/handoff/eco/manifest.txt``, sizes in bytes). The committed files of
``handoff/`` and the scripts under ``eco/``, ``flow/`` and ``tools/`` are
left out of the table. Every file, the GDS files included, repeats byte for
byte from an empty build folder (Build, below).

==========================  ===========  ==================================================================
Changed design              Size         sha256
==========================  ===========  ==================================================================
``l1d_slice.gds``           34,048,594   f87d355f90f92d5d6e5476b066e8cb21a844d1705c8a6cfa3b2de4300182c326
``l1d_slice.def``           28,008,413   e94aa167980b96b6c610c4ff615cc9c8ca7a6732a4990c90a65cb20af19eaefe
``l1d_slice.v``             2,598,467    50313b2aaebf1c1fcbe79fa9fb03ac1c1e783bf100456970abb69a54c9d0316e
``l1d_slice.spef``          36,633,444   1923a9ada78de17a57f03e33ca909f0a7768b4991204d61b757c22c974dd5655
``gairdner_l1d.gds``        150,974,546  b3c2bf982a32076bf590ff27ed2d8b718818fcfd48861dd5714396adcc26355c
``gairdner_l1d.def``        113,581,954  dcc3af59da2ef133dee03a7c37be7b97ae16fd3075d8293585e4ba8005dadf06
``gairdner_l1d.v``          5,941,673    fea577c424263e828fc184a546c1675d120f495dae3fbabec8bc9493dcf53183
``gairdner_l1d.spef``       104,790,328  06d88da721dfb06b7e1debe15d274a4acfc7a24d9847a03e3ec6dfe1101be14f
``l1d_slice.func.sdc``      1,849        7bfb13cb6457b1355d08da3707734c5cefdb623e7c2943178cc97422d0e2cbb9
``l1d_slice.shift.sdc``     1,116        e215d7813a2d58d6e1ab8810c2c30255d945aab7f9468e97a618f52cd87ec53d
``gairdner_l1d.func.sdc``   1,790        197e5ea09315d00a30dbae6d5072de5e88d467a0e3c044c0b606793afb665a2e
``gairdner_l1d.shift.sdc``  824          2b3cd9d3cbb9c9f14c06ccff8a59c56b9f3d551ad778c996eec5e5e2371c16c6
==========================  ===========  ==================================================================

==========================  ===========  ==================================================================
Base                        Size         sha256
==========================  ===========  ==================================================================
``l1d_slice.gds``           32,871,894   a427708bda43ffbd7ead1155be387878a6740b6ce4fc36a18bc42d83acbd8491
``l1d_slice.def``           27,132,811   648b4b514fb53cef64ce56f02fefd5264bee3d1cd051b60f79f37ab691ff760f
``l1d_slice.v``             2,545,010    464e9407006a69f0cae6625e8b77cd323ef233d9662b9b530a89c8c247202b00
``l1d_slice.spef``          35,166,238   3a83ce4573dadf01d833c54facb72e0f4671f144aa91d4def6ac014829bdeeaf
``l1d_slice.lef``           97,783       f79bbdba0a18d4dad78fd154f43d8860aa8410ab3c1682e3bd9fbc60d347d4f3
``l1d_slice_slow.lib``      1,692,551    355a859d2f30320f40040e80126f11ce07a24aab08c2efa243d9b16d4ce2ec22
``l1d_slice_typical.lib``   1,709,578    729cea8c59a418020b7ae1d37ee43a5ebdad1dfa8132c168cb9e0502f317ce8f
``l1d_slice_fast.lib``      1,723,793    f5fbfef299f3f3a5b1a9c311f6ff361e6c325b96162d86315040e093c56b380c
``gairdner_l1d.gds``        149,798,012  af51fb66e502b11a9f76af1e514efc41c64d77a6fedcbc53c60457fba0baaf54
``gairdner_l1d.def``        113,581,954  dcc3af59da2ef133dee03a7c37be7b97ae16fd3075d8293585e4ba8005dadf06
``gairdner_l1d.v``          5,941,673    fea577c424263e828fc184a546c1675d120f495dae3fbabec8bc9493dcf53183
``gairdner_l1d.spef``       104,790,328  06d88da721dfb06b7e1debe15d274a4acfc7a24d9847a03e3ec6dfe1101be14f
==========================  ===========  ==================================================================

The base's constraints and budgets are the same files as the changed
design's. Its slice views keep the writer's version line.

Build
-----

Release 1.1 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
of a4277af beside the locked limits, as release 1.0.1 had for fe900bb. It
synthesized and laid out both levels, wrote the slice's views and collected the base's hand-off on eight
threads. It then judged the base's slice on seven cores while it applied
the patch, synthesized the changed slice, laid it out on the routed base,
wrote its views, timed the top on them, collected the changed hand-off and
judged the changed slice on the other eight, and last judged the two tops
one after the other on fourteen threads. Release 1.0 ran both tops at once,
and the kernel stopped the changed top's run for want of memory.

Both slices' DEF files and netlists equal release 1.0.1's byte for byte
(F5 and E1). The top is the new layout T23, and a build of the same commit
in another folder gave the same manifest in all 17 files of the base's
hand-off, so it too repeats from the committed files.

The merge writes its run time into the library and structure records of
each GDS file, so the GDS files of release 1.0 had new sums in every build.
The flow now copies each merged GDS without those times
(``flow/gds_untimed.py``) and compares the copy with the merge's file record
by record with the times masked, which fails on any other difference. On
a copy of release 1.0's slice GDS with one coordinate byte changed it
stopped with ``gds compare: FAIL, first difference in record 0x1003 at byte
4980``. Two
layout builds of both designs and both hand-offs from empty build folders
gave equal manifests, every file equal in size and sum: one of commit
ad1c46e, and the release build of fe900bb, which changes no input of the
layout. Each of their four GDS files also equals release 1.0's file of the
same name with the times masked.

The budgets file is written by ``flow/budgets.py`` from the port entries of
``signoff/l1d_slice.toml`` and the slice budgets of ``doc/budgets.rst``. The
generator stops when the two give a different delay for a group, or when
the clock's paragraph gives no latency. ``make handoff`` and ``make
handoff-eco`` fail when the committed file differs from a fresh generation.

Checks
------

Release 1.1 judged both designs with the sign-off command's release bars,
with the verdicts of releases 1.0 and 1.0.1, and the project's own checks
passed on both:

=====================  ==========================================================
Level                  Sign-off verdict
=====================  ==========================================================
``l1d_slice``          ``SIGNOFF PASS``, 31 checks, the faults of the own checks
                       and the ``rebuilt`` budgets among them
``gairdner_l1d``       ``SIGNOFF PASS``, 31 checks, with the locked die-area goals
``l1d_slice_eco``      ``SIGNOFF PASS``, 31 checks, with the changed-cell goal
                       (409 cells, at most 590) and the ``rebuilt`` views and
                       budgets
``gairdner_l1d_eco``   ``SIGNOFF FAIL``: 30 checks passed, and the frozen check
                       stopped on a start that equals the final layout
=====================  ==========================================================

The own checks are the final layout targets (``make check-final``), flat
timing across both levels (``make flat-timing``, ``make flat-timing-eco``),
the scan shift through every chain of both levels and the four-state reset
run, each on the netlists of its design.

Each hand-off target stops when the budgets that ``flow/budgets.py`` writes
differ from the committed file. ``make handoff`` was seen to stop so, with
``handoff: handoff/l1d_slice_budgets.csv differs from flow/budgets.py's
output``, when it ran on copies of the release's files with one delay of the
committed file changed, and ``rebuilt`` failed in the same way on an edited
file before release 1.0.

The DRC deck checks a sample of the top's windows, 361 of 1,805 on the
default draw. Four further draws of each top of release 1.0.1 (``--seed`` 2
to 5, ``runs/drc_seeds.rst``) passed. Release 1.1's top T23 is a new
layout, on which the default draw and seeds 2 and 3 passed, so 729 windows
of the base's top are checked. The changed top was checked on its default
draw only.

Limits
------

=====================================  ===================  ====================================
Figure                                 Limit                Changed design (release 1.1)
=====================================  ===================  ====================================
Slice setup, SS, extracted             at least 0           +36.4 ps (sign-off)
Slice hold, FF, extracted              at least 0           +3.9 ps (sign-off)
Cells added and removed in a slice     at most 590 (3%)     409 (2.08%)
Top setup and hold, sign-off           at least 0           +50.7 and +33.3 ps (SS), +6.3 ps (FF)
Flat timing, both modes, SS and FF     at least 0           setup +14.1 ps (SS), hold +29.3 ps
                                                            (SS) and +10.1 ps (FF)
Select path into the column register   at least 0           +14.0 ps (flow's parasitics),
                                                            +41.8 ps (sign-off's)
Scan shift through every chain         pass                 8 chains in the slice, 76 in the top
=====================================  ===================  ====================================

Every pin budget is as for the base, since the change adds no pin and no
stage. The two select path figures differ because the flow's extraction
gives about 8% more capacitance than the sign-off command's on every net
(``runs/eco.rst``).

Open
----

* The changed top is not signed off. Its sign-off run stops at the frozen
  check, which refuses a start that equals the final layout, as it is for a
  top that needs no edit. The item stands in ``signoff/pending`` as a fault
  of the command, and ``make eco-top`` compares the top's DEF and netlist
  with the base's in its place.
* The top's global route leaves tracks over its reserve (the review's R3),
  though detailed routing ends clean (``signoff/pending``).
* Figures that rest on the memories' typical-only timing views are
  estimates, at every corner of both levels.
* ``make signoff`` judges the tops one after the other, since two top
  runs at once ran out of memory in release 1.0. Release 1.1 ran it whole
  in 86 minutes (``runs/release.rst``).
* The DRC deck checked 729 of the base top's 1,805 windows over three draws
  and 361 of the changed top's on the default draw. The others are
  unchecked.

Compact derivative
------------------

``make handoff-compact`` collects the same seventeen files for the compact
derivative in ``build/compact/handoff``: both levels' GDS, DEF, netlist and
parasitics, the compact slice's abstract and timing views at SS, TT and FF,
its budgets and the constraints of both modes, with a manifest of sizes and
sha256 sums. The constraints are the base's files, since the modules, ports
and port delays are the same. The views are taken without the line that
names the writer's version. The slice's abstract and budgets are also kept
in ``handoff/compact``, and the hand-off target and the compact slice's
``rebuilt`` check hold them equal to the build's. The budgets come from the
section Compact slice budgets of ``doc/budgets.rst``.

The abstract of the compact slice is 99.738 x 83.97 um, with the north and
south pins of the floorplan notes (Compact derivative, Placed arrangement)
on M5 and its supply pins on the M6 straps. The top's GDS merges the compact
slice's.

Release 2.1 (commit dbb483a, ``runs/release.rst``) collected them from a
clean checkout, with the layouts of runs C8 (slice) and C12 (top), and
signed both levels off. Its manifest (the slice's files have release 2.0's
sums):

==========================  ===========  ================================================================
File                        Bytes        sha256
==========================  ===========  ================================================================
``gairdner_l1d.def``        95,557,199   4c5cda21b72309d769e2f83a252a22f47dba6446aadbd10973e2641b5fb12db6
``gairdner_l1d.func.sdc``   1,790        197e5ea09315d00a30dbae6d5072de5e88d467a0e3c044c0b606793afb665a2e
``gairdner_l1d.gds``        137,055,412  cb2022c06daecc66f3564f755bee80dda2e0f60844ce713afd39bff565c3b94e
``gairdner_l1d.shift.sdc``  824          2b3cd9d3cbb9c9f14c06ccff8a59c56b9f3d551ad778c996eec5e5e2371c16c6
``gairdner_l1d.spef``       113,971,818  ac591da1a97f93fc4f0955eb495dba684a4ac18da7cc11dd64b56c5bc90d02f5
``gairdner_l1d.v``          6,414,968    5e79c11d4620084c9208f15b1389084790f87332c4dfceb77c0cdd61833b0926
``l1d_slice.def``           27,981,498   be5e5d1ecba8c3d4382ebd1181d1e9dbac8c4e15c156de09a60068a999d32ad5
``l1d_slice.func.sdc``      1,849        7bfb13cb6457b1355d08da3707734c5cefdb623e7c2943178cc97422d0e2cbb9
``l1d_slice.gds``           34,117,346   ae9cb70bf15caa69df6b577e7f0b48f808ab685ad0a9c49fcacc9e9418bc1aba
``l1d_slice.lef``           96,417       20e43210cb4188016ac41d5e22c8da48ddae08122193ca1b68ea658aaf26cb8b
``l1d_slice.shift.sdc``     1,116        e215d7813a2d58d6e1ab8810c2c30255d945aab7f9468e97a618f52cd87ec53d
``l1d_slice.spef``          34,796,261   e91c628a79d29262a878f0dddcfe0ccef908f31cc63fd264782661e859a75a29
``l1d_slice.v``             2,610,546    e6ed1c4014bc68e94b31b54ab7929cba1421c0399bbdeb9b3fe53c479ffd906b
``l1d_slice_budgets.csv``   4,999        6fb31f1efd2e42d94813c2355f63d0a7bcec84e9ab6b8d3769b75eb8a19c3d85
``l1d_slice_fast.lib``      1,706,038    b729aa39d2f75dd361e191ed5f323aeb3b4e967e68599d65cb85808c542ebfcb
``l1d_slice_slow.lib``      1,725,713    da777eacf44cad75b827cc45a8c82bab2a6c682808a9394f09fb873caef38fdc
``l1d_slice_typical.lib``   1,727,264    b74fe94e56f4578682250da2d5d856c06e126b8c2bae605a030ac5e31b79a7bf
==========================  ===========  ================================================================

The GDS sums are those of the files without the merge's write times
(``flow/gds_untimed.py``), as in the base's hand-off.

Rebuilding
----------

From a clean checkout, ``make signoff`` builds and judges both designs and
collects both hand-offs. On an existing release build the changed design
alone is made by::

    make eco-rtl synth-eco eco-slice eco-views eco-top handoff-eco
    signoff run signoff/l1d_slice_eco.toml --out build/signoff/l1d_slice_eco
    signoff run signoff/gairdner_l1d_eco.toml --out build/signoff/gairdner_l1d_eco
    make eco-checks

The changed top's sign-off reads the slice's report from
``build/signoff/l1d_slice_eco``, so the slice must be signed off first. After
a change of the port entries or of ``doc/budgets.rst``, the budgets are
written again with ``python3 flow/budgets.py > handoff/l1d_slice_budgets.csv``,
and after a new layout of the slice the views in ``handoff/`` are copied from
``build/l1d_slice/eco/``.
