Runs
====

One row for each run, oldest first. The RTL of runs S1 to P2 is that of
commit d315492, and from P3 on the top's RTL is that of the working tree.
The scripts are those of the working tree. Synthesis rows give the slack of
the synthesis estimate of the layout (wires, buffers and a clock tree at
SS), since nothing is placed yet. Placement rows give the slack after
detailed placement, with ideal clocks and placement estimates of the wires,
the worst hold slack at ideal clocks, and the overflow of a trial global
route. DRC comes with routing. Area is standard-cell area without the SRAMs
(six per slice, 1,651 um2 in all) or the slices at the top. Cells are
standard cells, tap cells left out.

=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================
Run    Commit         Level           Buffers      Stage        WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Area (um2)  Cells   Record
=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================
S1     working tree   l1d_slice       16           synthesis    +5.9       0         --       --        --     2,002       14,134  first_synthesis.rst
S1     working tree   gairdner_l1d    16           synthesis    +0.1       0         --       --        --     3,004       22,825  first_synthesis.rst
S2     working tree   l1d_slice       12           synthesis    +4.2       0         --       --        --     1,781       12,406  fill_buffers.rst
S2     working tree   gairdner_l1d    12           synthesis    +4.1       0         --       --        --     2,672       20,175  fill_buffers.rst
S3     working tree   l1d_slice       20           synthesis    +3.6       0         --       --        --     2,267       16,278  fill_buffers.rst
S3     working tree   gairdner_l1d    20           synthesis    +0.6       0         --       --        --     3,344       25,470  fill_buffers.rst
S4     working tree   l1d_slice       16           synthesis    +2.8       0         --       --        --     1,999       13,745  clock_reference.rst
S4     working tree   gairdner_l1d    16           synthesis    +1.4       0         --       --        --     3,003       22,799  clock_reference.rst
S5     working tree   gairdner_l1d    16           synthesis    +1.8       0         --       --        --     3,002       22,766  first_synthesis.rst
P1     working tree   gairdner_l1d    16           placement    -44.5      -913.8    +2.7     898       --     4,197       33,264  placement_timing.rst
P2     working tree   gairdner_l1d    16           placement    +89.8      0         +2.9     979       --     4,426       31,211  placement_timing.rst
P3     working tree   gairdner_l1d    16           placement    +102.3     0         +3.3     271       --     4,147       31,273  placement_timing.rst
P4     working tree   l1d_slice       16           placement    +89.7      0         -9.0     1         --     2,336       15,887  placement_timing.rst
P5     working tree   gairdner_l1d    16           placement    +99.2      0         +2.7     475       --     4,071       31,051  placement_timing.rst
P6     working tree   gairdner_l1d    16           placement    +124.6     0         +1.7     272       --     4,287       31,330  placement_timing.rst
=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================

S4 is a trial without the zero clock latency of the synthesis script and is
not the flow as committed. S5 is the top with the Liberty view of the placed
slice in place of a box of unknown timing. P1 to P3 place the top on the
slice views of the old budgets, and P4 places the slice with the new ones,
on whose views P5 places the top. P6 is ``make place-top`` in an empty build
folder, which synthesizes the top before the slice has views.
