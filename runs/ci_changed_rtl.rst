Changed RTL in CI
=================

CI ran the sign-off command's function checks on the frozen RTL alone. The
changed design that the compact release hands over is the frozen RTL with
``eco/same_cycle_merge.patch`` applied, and CI neither applied the patch nor
ran the bench with ``+eco=1``, so a frozen edit that stopped the patch, or a
patch that broke the changed select, stayed green until a release build.

Change
------

``make test`` now applies the patch for both changed builds (``make
eco-rtl`` in ``build/eco`` and in ``build/compact/eco``), compares the two
patched copies with ``diff -r``, and runs ``--only
lock,design,bench,mutants,coverage`` on ``l1d_slice_compact`` and
``gairdner_l1d_compact``. The base's changed configurations
(``l1d_slice_eco``, ``gairdner_l1d_eco``) read the copy in ``build/eco`` and
get lock and design only. Their bench, mutants and coverage run in ``make
signoff``.

Checks seen failing
-------------------

In a scratch clone of 67230e6, ``make ci-eco-rtl`` stopped on each bad input
with exit 2:

==============================================================  ================================================
Input                                                           Output
==============================================================  ================================================
a trailing space on line 36 of ``rtl/l1d_slice_load.sv``        ``Hunk #1 FAILED at 35.``, then ``eco-rtl: ...
                                                                does not apply cleanly to the frozen sources``
a comment line put above line 1 of the same file                ``Hunk #1 succeeded at 36 (offset 1 line).``,
                                                                then the same message
a line appended to ``build/compact/eco/rtl/l1d_aligner.sv``     ``diff -r`` prints ``> // extra`` and fails
==============================================================  ================================================

With the file restored, the same target passed. That the bench with
``+eco=1`` fails on the frozen RTL is shown by ``make sim-eco-frozen``
(ten runs fail, ``tests/cases/eco_frozen_failures.txt``).

Runs
----

Trial on this machine at 67230e6, four threads each, side by side: the
compact slice in 125 s and the compact top in 370 s, both SIGNOFF PARTIAL
with every asked check passed. The top's mutants check notes survivor 102
(``l1d_evict_port.sv:127``) and the slice's survivor 16
(``l1d_slice_entry.sv:49``), the same as in release 2.1.

CI dry run of 67230e6 in a clean clone (``CI=true``, empty home, stripped
environment, ``.ci/run``, eight threads): exit 0 in 783 s, against 439 s for
CI on the landing of b1bee63. The steps' times come from the times of their
report files in the clone.

===================================================================  ========
Step                                                                 Time (s)
===================================================================  ========
function checks of ``l1d_slice``                                     79
function checks of ``gairdner_l1d``                                  231
patch applied twice, copies compared                                 1
function checks of ``l1d_slice_compact``                             74
function checks of ``gairdner_l1d_compact``                          242
lock and design of ``l1d_slice_eco`` and ``gairdner_l1d_eco``        12
slice to global placement, floorplan, equivalence and early checks   144
===================================================================  ========
