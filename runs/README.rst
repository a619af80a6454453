Runs
====

The RTL was frozen at commit 46fd8f8. Runs F4, F5 and T8 to T10 use the
frozen RTL; a later change of it needs a reason from a report, a review or a
failing test, named in its commit.

One row for each run, oldest first. The commit column names the commit that
holds the scripts and RTL of the run: runs S1 to P2 ran on the RTL of
d315492, and from P3 on on the top RTL of 79387da, which later commits
change only in comments. Synthesis rows give the slack of
the synthesis estimate of the layout (wires, buffers and a clock tree at
SS), since nothing is placed yet. Placement rows give the slack after
detailed placement, with ideal clocks and placement estimates of the wires,
the worst hold slack at ideal clocks, and the overflow of a trial global
route. Rows F (slice) and T (top) are routed runs: the slice's slacks are
sign-off's, the top's are flat timing across both levels (hold at the fast
corner), the overflow is that of the routing stage's global route, and DRC
is the detailed router's count. DRC comes with routing. Area is standard-cell area without the SRAMs
(six per slice, 1,651 um2 in all) or the slices at the top. Cells are
standard cells, tap cells left out.

=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================
Run    Commit         Level           Buffers      Stage        WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Area (um2)  Cells   Record
=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================
S1     cd004df        l1d_slice       16           synthesis    +5.9       0         --       --        --     2,002       14,134  first_synthesis.rst
S1     cd004df        gairdner_l1d    16           synthesis    +0.1       0         --       --        --     3,004       22,825  first_synthesis.rst
S2     cd004df        l1d_slice       12           synthesis    +4.2       0         --       --        --     1,781       12,406  fill_buffers.rst
S2     cd004df        gairdner_l1d    12           synthesis    +4.1       0         --       --        --     2,672       20,175  fill_buffers.rst
S3     cd004df        l1d_slice       20           synthesis    +3.6       0         --       --        --     2,267       16,278  fill_buffers.rst
S3     cd004df        gairdner_l1d    20           synthesis    +0.6       0         --       --        --     3,344       25,470  fill_buffers.rst
S4     cd004df        l1d_slice       16           synthesis    +2.8       0         --       --        --     1,999       13,745  clock_reference.rst
S4     cd004df        gairdner_l1d    16           synthesis    +1.4       0         --       --        --     3,003       22,799  clock_reference.rst
S5     cd004df        gairdner_l1d    16           synthesis    +1.8       0         --       --        --     3,002       22,766  first_synthesis.rst
P1     73cf123        gairdner_l1d    16           placement    -44.5      -913.8    +2.7     898       --     4,197       33,264  placement_timing.rst
P2     73cf123        gairdner_l1d    16           placement    +89.8      0         +2.9     979       --     4,426       31,211  placement_timing.rst
P3     73cf123        gairdner_l1d    16           placement    +102.3     0         +3.3     271       --     4,147       31,273  placement_timing.rst
P4     73cf123        l1d_slice       16           placement    +89.7      0         -9.0     1         --     2,336       15,887  placement_timing.rst
P5     73cf123        gairdner_l1d    16           placement    +99.2      0         +2.7     475       --     4,071       31,051  placement_timing.rst
P6     73cf123        gairdner_l1d    16           placement    +124.6     0         +1.7     272       --     4,287       31,330  placement_timing.rst
P7     45f45ec        gairdner_l1d    16           placement    +140.3     0         +4.7     61        --     3,961       29,997  band_routing.rst
S6     45f45ec        l1d_slice       20           synthesis    +0.9       0         --       --        --     2,266       16,265  band_routing.rst
S6     45f45ec        gairdner_l1d    20           synthesis    +0.5       0         --       --        --     3,345       25,490  band_routing.rst
P8     45f45ec        l1d_slice       20           placement    +83.9      0         -10.7    1         --     2,611       17,890  band_routing.rst
P9     45f45ec        gairdner_l1d    20           placement    +133.6     0         +2.8     960       --     4,811       34,260  band_routing.rst
P10    45f45ec        gairdner_l1d    20           placement    +118.1     0         +4.9     141       --     4,328       32,500  band_routing.rst
P11    45f45ec        gairdner_l1d    20           placement    +116.2     0         +4.2     64        --     4,320       32,594  band_routing.rst
P12    45f45ec        gairdner_l1d    20           placement    +127.9     0         +3.6     15        --     4,426       33,132  band_routing.rst
S7     45f45ec        l1d_slice       12           synthesis    +1.1       0         --       --        --     1,780       12,393  band_routing.rst
S7     45f45ec        gairdner_l1d    12           synthesis    +3.5       0         --       --        --     2,679       20,246  band_routing.rst
P13    45f45ec        l1d_slice       12           placement    +63.5      0         -7.0     2         --     2,067       13,822  band_routing.rst
P14    45f45ec        gairdner_l1d    12           placement    +103.4     0         +4.1     46        --     3,573       26,937  band_routing.rst
P15    45f45ec        gairdner_l1d    20           placement    +112.1     0         +3.0     65        --     4,487       32,576  band_routing.rst
P16    45f45ec        gairdner_l1d    20           placement    +89.4      0         +3.4     15        --     4,388       32,979  band_routing.rst
P17    45f45ec        gairdner_l1d    20           placement    +108.6     0         +2.8     47        --     4,369       32,443  band_routing.rst
P18    45f45ec        gairdner_l1d    20           placement    +99.4      0         +2.9     16        --     4,390       32,648  band_routing.rst
P19    45f45ec        gairdner_l1d    20           placement    +79.1      0         +3.0     89        --     4,387       33,397  band_routing.rst
P20    45f45ec        gairdner_l1d    20           placement    +90.6      0         +2.8     19        --     4,414       33,091  band_routing.rst
P21    45f45ec        gairdner_l1d    20           placement    +126.0     0         +3.2     4         --     4,387       33,336  band_routing.rst
P22    45f45ec        gairdner_l1d    20           placement    +89.6      0         +2.6     32        --     4,351       32,654  band_routing.rst
P23    45f45ec        gairdner_l1d    20           placement    +62.1      0         +3.4     87        --     4,475       32,500  band_routing.rst
P24    45f45ec        gairdner_l1d    20           placement    +124.7     0         +2.5     34        --     4,390       32,484  band_routing.rst
P25    45f45ec        gairdner_l1d    20           placement    +119.9     0         +2.4     102       --     4,359       32,529  band_routing.rst
P26    45f45ec        gairdner_l1d    20           placement    +101.2     0         +2.1     24        --     4,352       32,441  band_routing.rst
P27    45f45ec        gairdner_l1d    20           placement    +127.9     0         +3.6     15        --     4,426       33,132  band_routing.rst
P28    45f45ec        gairdner_l1d    12           placement    +109.1     0         +2.8     18        --     3,618       26,789  band_routing.rst
P29    45f45ec        gairdner_l1d    16           placement    +124.4     0         +2.0     16        --     3,975       30,013  band_routing.rst
H1     45f45ec        l1d_slice       16           hold trial   +89.7      0         +0.6     --        --     2,340       15,946  slice_hold.rst
H2     45f45ec        l1d_slice       16           hold trial   +71.6      0         +25.0    --        --     2,474       17,776  slice_hold.rst
H3     45f45ec        l1d_slice       16           hold trial   +9.4       0         +18.3    --        --     2,585       19,301  slice_hold.rst
H4     45f45ec        l1d_slice       16           hold trial   +9.0       0         +50.0    --        --     3,043       25,587  slice_hold.rst
H5     45f45ec        l1d_slice       12           hold trial   +63.5      0         +0.6     --        --     2,070       13,860  slice_hold.rst
H6     45f45ec        l1d_slice       20           hold trial   +83.9      0         +0.4     --        --     2,615       17,940  slice_hold.rst
F1     (working)      l1d_slice       20           route        --         --        --       7         910    --          --      slice_layout.rst
F2     (working)      l1d_slice       20           route        --         --        --       --        0      --          --      slice_layout.rst
F3     (working)      l1d_slice       20           GDS          +41.4      0         +8.7     4         0      2,774       19,511  slice_layout.rst
F4     da14de1        l1d_slice       20           GDS          +26.9      0         +9.0     --        0      2,771       19,511  slice_layout.rst
T2     (working)      gairdner_l1d    20           GDS          -122.2     --        -15.7    34        0      --          --      top_layout.rst
T3     (working)      gairdner_l1d    20           GDS          +24.4      0         -6.4     --        0      --          --      top_layout.rst
T4     (working)      gairdner_l1d    20           clock tree   --         --        -270.9   --        --     --          --      top_layout.rst
T5     (working)      gairdner_l1d    20           GDS          -28.2      -317.8    -16.2    --        0      --          --      top_layout.rst
T6     (working)      gairdner_l1d    20           GDS          +17.0      0         -15.8    --        0      --          --      top_layout.rst
T7     (working)      gairdner_l1d    20           GDS          -2.9       -2.9      +5.3     --        0      --          --      top_layout.rst
T8     da14de1        gairdner_l1d    20           GDS          +26.4      0         +8.7     23        0      --          55,825  top_layout.rst
F5     84eee06        l1d_slice       20           GDS          +35.7      0         +3.8     --        0      2,776       --      slice_layout.rst
T9     (working)      gairdner_l1d    20           GDS          -8.6       -8.6      +9.7     72        0      --          --      top_layout.rst
T10    e60987e        gairdner_l1d    20           GDS          +15.7      0         +10.1    72        0      --          --      top_layout.rst
T11    (working)      gairdner_l1d    20           GDS          +12.9      0         +9.6     45        0      --          --      clock_trunk.rst
T12    (working)      gairdner_l1d    20           GDS          +12.2      0         +10.1    63        0      --          --      clock_trunk.rst
T13    516ed30        gairdner_l1d    20           GDS          +16.3      0         +10.1    37        0      --          59,098  clock_trunk.rst
=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================

F1 to F3 and T2 to T7 ran on working versions of the scripts, constraints
and RTL between commits 20e1abb and da14de1, and their records give what each
changed. F4 and T8 are ``make final-slice`` and ``make final-top`` with the
scripts of da14de1, and F5 and T10 with those of 84eee06 and e60987e. T9 is
the grid of f41700e without the routed repair. T11 to T13 lay out the top
from T10's placement with the clock trunk, on four threads: T11 and T12 with
working versions of the trunk scripts, T13 with those of 516ed30.

S4 is a trial without the zero clock latency of the synthesis script and is
not the flow as committed. S5 is the top with the Liberty view of the placed
slice in place of a box of unknown timing. P1 to P3 place the top on the
slice views of the old budgets, and P4 places the slice with the new ones,
on whose views P5 places the top. P6 is ``make place-top`` in an empty build
folder, which synthesizes the top before the slice has views.

From P7 on, the overflow is that of ``make global-route-top`` (or, for the
slice, the same script), which routes as the routing stage will, and the top's
slack is that of the functional SDC. The trial routes before P7 ended their
rip-up early and routed without timing, and read lower. P7, P9 to P12 and P14
to P26 are trial placements of the top in folders of their own under
``build``. P10 to P12 and P15 to P26 are the seed study of the band routing
record, four set-ups placed with up to four seeds of the placer. P27 to P29
are ``make place-top`` with the committed scripts, in ``build/size20``,
``build/size12`` and ``build``. P12 and P27 are the same layout. Hold-trial
rows give the setup slack at SS and the hold slack at the fast corner after
the repair, and the cells and area after it.
