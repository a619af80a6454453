Runs
====

The RTL was frozen at commit 46fd8f8. Runs F4, F5 and T8 to T10 use the
frozen RTL; a later change of it needs a reason from a report, a review or a
failing test, named in its commit. The one change since is the mended
install and victim read scheduler of a4277af (a CONTROL bound of 0 acts as
1), for the failing ``+test=conflicts``, which runs T23, C11 and C12 carry.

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
P30    09578fa        gairdner_l1d    12           placement    +204.1     0         -2.9     20        --     3,499       26,756  band_routing_final.rst
P31    09578fa        gairdner_l1d    20           placement    +146.6     0         -3.5     22        --     4,273       32,218  band_routing_final.rst
P32    09578fa        gairdner_l1d    20           placement    +72.8      0         -3.9     21        --     4,240       32,360  band_routing_final.rst
P33    09578fa        gairdner_l1d    20           placement    +104.2     0         -4.4     27        --     4,221       32,325  band_routing_final.rst
P34    09578fa        gairdner_l1d    12           placement    +140.9     0         -3.2     20        --     3,493       26,754  band_routing_final.rst
P35    09578fa        gairdner_l1d    12           placement    +97.3      0         -0.6     33        --     3,460       26,671  band_routing_final.rst
P36    (working)      gairdner_l1d    20           placement    +11.0      0         -4.1     23        --     4,273       32,337  band_routing_final.rst
P37    (working)      gairdner_l1d    12           placement    +161.7     0         -0.5     7         --     3,500       26,404  band_routing_final.rst
P38    (working)      gairdner_l1d    20           placement    +128.2     0         -4.0     48        --     4,250       32,091  band_routing_final.rst
P39    (working)      gairdner_l1d    12           placement    +116.5     0         -2.7     13        --     3,514       26,806  band_routing_final.rst
P40    (working)      gairdner_l1d    20           placement    +71.8      0         -3.8     25        --     4,211       32,147  band_routing_final.rst
P41    (working)      gairdner_l1d    12           placement    +121.5     0         -3.0     7         --     3,487       26,444  band_routing_final.rst
P42    (working)      gairdner_l1d    20           placement    -150.2     -150.2    -3.6     62        --     4,262       32,273  band_routing_final.rst
P43    (working)      gairdner_l1d    12           placement    +100.6     0         -0.5     11        --     3,513       26,741  band_routing_final.rst
P44    (working)      gairdner_l1d    20           placement    +106.6     0         -8.3     62        --     4,270       32,606  band_routing_final.rst
P45    (working)      gairdner_l1d    12           placement    +115.9     0         -6.6     10        --     3,519       26,788  band_routing_final.rst
P46    (working)      gairdner_l1d    20           placement    +22.9      0         -3.3     31        --     4,208       32,055  band_routing_final.rst
P47    (working)      gairdner_l1d    12           placement    +91.6      0         -3.0     8         --     3,482       26,782  band_routing_final.rst
P48    (working)      gairdner_l1d    20           placement    +102.9     0         -5.9     20        --     4,291       32,337  band_routing_final.rst
P49    (working)      gairdner_l1d    12           placement    +83.3      0         -4.2     9         --     3,544       26,880  band_routing_final.rst
P50    (working)      gairdner_l1d    20           placement    +110.5     0         -3.1     48        --     4,301       32,877  band_routing_final.rst
P51    (working)      gairdner_l1d    12           placement    +179.7     0         -3.3     43        --     3,481       26,659  band_routing_final.rst
P52    (working)      gairdner_l1d    20           placement    +65.3      0         -2.8     12        --     4,230       32,434  band_routing_final.rst
P53    (working)      gairdner_l1d    12           placement    +171.2     0         -3.1     9         --     3,506       26,919  band_routing_final.rst
P54    (working)      gairdner_l1d    20           placement    +107.5     0         -4.5     17        --     4,220       32,321  band_routing_final.rst
P55    (working)      gairdner_l1d    12           placement    +83.5      0         -0.6     14        --     3,464       26,695  band_routing_final.rst
P56    (working)      gairdner_l1d    20           placement    +4.6       0         -4.4     8         --     4,225       31,603  band_routing_final.rst
P57    (working)      gairdner_l1d    12           placement    +105.3     0         -3.2     6         --     3,441       26,425  band_routing_final.rst
P58    (working)      gairdner_l1d    20           placement    +64.0      0         -4.2     23        --     4,246       32,333  band_routing_final.rst
P59    (working)      gairdner_l1d    12           placement    +113.3     0         -0.5     9         --     3,445       26,463  band_routing_final.rst
P60    (working)      gairdner_l1d    20           placement    +120.1     0         -3.8     17        --     4,198       31,497  band_routing_final.rst
P61    (working)      gairdner_l1d    12           placement    +111.6     0         -3.5     7         --     3,446       26,435  band_routing_final.rst
P62    (working)      gairdner_l1d    20           placement    +74.8      0         -4.0     27        --     4,179       31,701  band_routing_final.rst
P63    (working)      gairdner_l1d    12           placement    +92.0      0         -3.1     4         --     3,452       26,223  band_routing_final.rst
P64    (working)      gairdner_l1d    20           placement    +27.2      0         -4.2     52        --     4,258       32,280  band_routing_final.rst
P65    (working)      gairdner_l1d    12           placement    +88.4      0         -3.5     4         --     3,449       26,067  band_routing_final.rst
P66    (working)      gairdner_l1d    20           placement    +98.2      0         -4.1     7         --     4,206       31,716  band_routing_final.rst
P67    (working)      gairdner_l1d    12           placement    +109.4     0         -0.5     5         --     3,447       26,487  band_routing_final.rst
P68    (working)      gairdner_l1d    20           placement    +129.0     0         -7.3     27        --     4,224       31,870  band_routing_final.rst
P69    (working)      gairdner_l1d    12           placement    +139.7     0         -4.2     12        --     3,492       26,205  band_routing_final.rst
P70    (working)      gairdner_l1d    12           placement    +116.7     0         -0.6     652       --     3,469       26,182  band_routing_final.rst
P71    (trial)        gairdner_l1d    20           placement    +4.6       0         -4.4     8         --     4,225       31,603  band_routing_final.rst
P72    (trial)        gairdner_l1d    12           placement    +105.3     0         -3.2     6         --     3,441       26,425  band_routing_final.rst
T14    (trial)        gairdner_l1d    20           GDS          +41.4      0         +10.1    49        0      --          --      band_routing_final.rst
P73    09578fa        gairdner_l1d    20           placement    +120.4     0         -4.2     23        --     4,227       32,100  band_routing_final.rst
P74    09578fa        gairdner_l1d    20           placement    +94.6      0         -4.7     32        --     4,248       32,679  band_routing_final.rst
P75    09578fa        gairdner_l1d    12           placement    +173.9     0         -3.5     15        --     3,498       26,819  band_routing_final.rst
P76    (trial)        gairdner_l1d    20           placement    +106.7     0         -4.4     19        --     4,197       31,522  band_routing_final.rst
P77    (working)      gairdner_l1d    20           placement    +88.2      0         -2.6     22,080    --     4,361       33,548  band_routing_final.rst
P78    083a703        gairdner_l1d    20           placement    +146.6     0         --       22        --     4,273       32,218  band_overflow.rst
P79    (trial)        gairdner_l1d    20           placement    +69.5      0         --       29        --     4,237       32,049  band_overflow.rst
P80    (trial)        gairdner_l1d    12           placement    +177.6     0         --       18        --     3,497       26,836  band_overflow.rst
P81    (trial)        gairdner_l1d    20           placement    +123.3     0         --       23        --     4,255       32,275  band_overflow.rst
P82    (trial)        gairdner_l1d    12           placement    +175.3     0         --       17        --     3,506       26,711  band_overflow.rst
P83    (trial)        gairdner_l1d    20           placement    +104.5     0         --       25        --     4,243       32,592  band_overflow.rst
P84    (trial)        gairdner_l1d    20           placement    +4.6       0         --       8         --     4,225       31,603  band_overflow.rst
P85    (trial)        gairdner_l1d    20           placement    +118.3     0         --       4         --     4,198       31,640  band_overflow.rst
P86    (trial)        gairdner_l1d    12           placement    +95.8      0         --       6         --     3,443       26,465  band_overflow.rst
P87    (trial)        gairdner_l1d    20           placement    +60.7      0         --       3         --     4,200       31,575  band_overflow.rst
P88    (trial)        gairdner_l1d    20           placement    +41.4      0         --       0         --     4,194       31,566  band_overflow.rst
P89    (trial)        gairdner_l1d    20           placement    +78.9      0         --       1         --     4,215       31,785  band_overflow.rst
P90    (trial)        gairdner_l1d    12           placement    +109.5     0         --       0         --     3,448       26,530  band_overflow.rst
P91    (trial)        gairdner_l1d    12           placement    +107.6     0         --       0         --     3,445       26,418  band_overflow.rst
P92    (trial)        gairdner_l1d    12           placement    +93.2      0         --       6         --     3,441       26,087  band_overflow.rst
P93    (trial)        gairdner_l1d    20           placement    +113.3     0         --       1         --     4,201       31,652  band_overflow.rst
P94    (trial)        gairdner_l1d    12           placement    +105.2     0         --       1         --     3,447       26,520  band_overflow.rst
P95    (trial)        gairdner_l1d    20           placement    +62.6      0         --       5         --     4,214       32,056  band_overflow.rst
P96    (trial)        gairdner_l1d    20           placement    +44.4      0         --       1         --     4,196       31,631  band_overflow.rst
P97    (trial)        gairdner_l1d    12           placement    +112.1     0         --       0         --     3,447       26,500  band_overflow.rst
P98    (trial)        gairdner_l1d    12           placement    +110.9     0         --       3         --     3,445       26,414  band_overflow.rst
P99    (trial)        gairdner_l1d    20           placement    +85.2      0         --       11        --     4,201       31,731  band_overflow.rst
P100   (trial)        gairdner_l1d    12           placement    +104.5     0         --       6         --     3,442       26,430  band_overflow.rst
P101   (trial)        gairdner_l1d    20           placement    +62.1      0         --       1         --     4,207       31,842  band_overflow.rst
P102   ca8ce88        gairdner_l1d    20           placement    --         --        --       24        --     --          --      closure_margin.rst
P103   60e7dfc        gairdner_l1d    12           placement    --         --        --       11        --     --          --      closure_margin.rst
T15    (trial)        gairdner_l1d    20           GDS          +14.6      0         +10.1    49        0      --          --      band_routing_final.rst
T16    (trial)        gairdner_l1d    20           GDS          +20.7      0         +10.1    33        0      --          56,231  closure_margin.rst
T17    0b358ea        gairdner_l1d    20           GDS          +6.6       0         +10.1    61        0      --          54,839  closure_margin.rst
T18    (trial)        gairdner_l1d    20           GDS          --         --        --       68        0      --          55,297  closure_margin.rst
T19    54e61d1        gairdner_l1d    20           GDS          +31.6      0         +10.1    54        0      --          53,820  closure_margin.rst
T20    ca8ce88        gairdner_l1d    20           GDS          +11.2      0         +10.1    49        0      --          53,781  closure_margin.rst
T21    ca8ce88        gairdner_l1d    20           GDS          +11.2      0         +10.1    49        0      --          53,781  release.rst
T22    (trial)        gairdner_l1d    20           GDS          +11.2      0         +7.7     38        0      --          51,537  closure_margin.rst
E1     500d0fb        l1d_slice       20           GDS          +36.4      0         +3.9     --        0      2,812       20,021  eco.rst
E1     500d0fb        gairdner_l1d    20           GDS          +11.2      0         +10.1    --        0      --          53,781  eco.rst
C1     4e5004c        l1d_slice       20           placement    +88.1      0         -10.8    740       --     2,679       18,606  compact_placement.rst
C1     4e5004c        gairdner_l1d    20           placement    +45.5      0         +2.0     49        --     4,934       35,296  compact_placement.rst
C2     (trial)        l1d_slice       20           placement    +77.2      0         -10.1    781       --     --          --      compact_placement.rst
C3     (trial)        l1d_slice       20           placement    +62.7      0         -8.6     43        --     2,644       18,273  compact_placement.rst
C4     (trial)        l1d_slice       20           placement    +74.3      0         -10.6    641       --     2,675       18,507  compact_placement.rst
C5     (trial)        l1d_slice       20           placement    +79.8      0         -10.9    60        --     2,657       18,270  compact_placement.rst
C6     (trial)        l1d_slice       20           placement    +80.0      0         -10.9    61        --     2,657       18,270  compact_placement.rst
C7     7ae284e        l1d_slice       20           placement    +61.4      0         -10.1    3         --     2,651       18,283  compact_placement.rst
C7     7ae284e        gairdner_l1d    20           placement    +58.4      0         -8.4     2         --     4,582       35,854  compact_placement.rst
C8     fed7f3c        l1d_slice       20           GDS          +27.4      0         +8.2     17        0      2,830       20,202  compact_route.rst
C8     fed7f3c        gairdner_l1d    20           GDS          +1.0       0         +8.2     40        0      6,630       59,052  compact_route.rst
C9     e36ba62        gairdner_l1d    20           GDS          -13.9      -49.1     +8.2     65        0      6,582       58,678  compact_route.rst
C10    9fb6cc4        gairdner_l1d    20           GDS          +15.8      0         +8.2     41        0      6,622       58,690  compact_route.rst
T23    a4277af        gairdner_l1d    20           GDS          +36.0      0         +10.1    35        0      --          53,138  control_bounds.rst
C11    a4277af        gairdner_l1d    20           GDS          +20.2      0         +8.2     24        0      6,602       58,777  control_bounds.rst
C12    dbb483a        gairdner_l1d    20           GDS          +16.2      0         +8.2     26        0      6,599       58,759  control_bounds.rst
=====  =============  ==============  ===========  ===========  =========  ========  =======  ========  =====  ==========  ======  =========================

F1 to F3 and T2 to T7 ran on working versions of the scripts, constraints
and RTL between commits 20e1abb and da14de1, and their records give what each
changed. F4 and T8 are ``make final-slice`` and ``make final-top`` with the
scripts of da14de1, and F5 and T10 with those of 84eee06 and e60987e. T9 is
the grid of f41700e without the routed repair. T11 to T13 lay out the top
from T10's placement with the clock trunk, on four threads: T11 and T12 with
working versions of the trunk scripts, T13 with those of 516ed30. The
release build of 3eaadca (``make signoff`` from a clean checkout, eight
threads) rebuilt F5 and T13 unchanged and passed the sign-off command at both
levels (``release.rst``).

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

P30 to P77 are the placements of the final band routing record, each followed
by ``make global-route-top``. P30 and P31 are the committed scripts without
the merge region, in ``build/size12`` and in a folder of its own, and P32 to
P35 and P73 to P75 the same with the placer's seeds 2 to 5. P36 to P70 are
trials in folders of their own under ``build/trials``, run with working
copies of the floorplan scripts and their settings on the command line, and
P56 to P63 are the merge region with seeds 1 to 4. P71 and P72 are ``make
place-top global-route-top`` with the merge region set, in ``build`` and
``build/size12``, the same layouts as P56 and P57, and P76 is the merge region
with seed 5. P77 is the 20-buffer run of the trial of P70, placed beside it.
The hold column of P30 to P77 is the worst hold slack at ideal clocks at
either corner. T14 is ``make final-top`` on P71 with the tree builder's tree,
and T15 the same placement with the clock trunk of 516ed30. Their overflow is
that of the routing stage's global route, and their slacks are flat timing
as for T2 to T13.

T16 to T18 are the top laid out from the placement of T13 (the release build
of 3eaadca), each in a folder of its own under the build folder, on eight
threads: T16 with the wide clock trunk and the layout constraints without
the extra output and input hold, T17 with the early branch of the port
registers as well (the flow of 0b358ea), and T18 as T17 with hold repaired
after global routing only. Flat timing was not run on T18. T19 is the top
of a release build of 54e61d1, stopped during its sign-off run, T20 the
flow of ca8ce88 (the chains ordered by clock branch) on four threads, and T21
the release build of ca8ce88 on eight, which gave the layout of T20. Their
cells count standard cells without taps, fill and decap, as for T13. P102
is the trial global route of the placed top of T21 at 20 fill buffers, and
P103 ``make place-top global-route-top`` at 12 fill buffers in a folder of
its own, with the flow of ca8ce88. T22 is the top of T21 laid out again from its clock tree
stage with the trunk's wide rule off for global routing
(``TRUNK_NARROW_GLOBAL_ROUTE = 1``), on eight threads in a build of its own.


E1 is the layout ECO of the late change on the routed databases of T21 and
F5, laid out with the scripts of 500d0fb on a copy of the release build and
signed off with the configurations of 15305aa (slice) and 4a03d99 (top).
The slice's slacks are sign-off's, the top's flat timing of the changed
design, and its layout is that of T21.

Release 1.0, the build of 52f24a0 (``make signoff SIGNOFF_ARGS=--release``
from a clean checkout), rebuilt F5, T21 and E1 unchanged, with the same DEF
files and netlists, and its sign-off runs gave the figures of their rows
(``release.rst``). The tops' part of ``make signoff`` ran again at f7aafed
on the layouts of release 1.0, one top after the other, with the same
verdicts (``release.rst``). The DRC deck's further draws of both final tops
are in ``drc_seeds.rst``.

C1 to C7 place the compact derivative, the changed design under the outline
of three columns of two, in ``build/compact`` (``make
global-route-slice-compact placed-timing-compact check-floorplan-compact``).
C2 to C6 ran with working copies of the slice's settings and macro script,
and their records give what each changed.

C8 routes the compact derivative at both levels (``make
release-layout-compact``): the slice from C7's placement, and the top
synthesized and placed again over the routed slice's views. The slice's
slacks are those of ``make final-timing-compact`` (the routed slice with
its extracted parasitics, hold the worse of SS and FF), and the top's are
flat timing as for T21. The sign-off command later passed C8's slice and
C10's top (``compact_signoff.rst``).

C9 and C10 lay out the compact top again over C8's routed slice (``make
final-top-compact SLICE_VIEW_STAGE=6_final``), from a global placement equal
to C8's and with the trunk rule hooks. C9 holds the late broadcasts to M6
and M7 and C10 does not. C10 is the committed flow.

P78 to P101 are the placements of the band overflow record, each in a folder
of its own under the build folder and followed by the global route of ``make
global-route-top``. P78 is the committed flow and gave the layout of P31,
and P84 the merge region alone, which gave that of P71. The others ran with
working copies of the grid scripts and the placer's arguments on the command
line. Their hold slack was not taken.

T23 and C11 lay the base and compact tops out again from synthesis with the
mended scheduler (``make release-layout`` and ``make release-layout-compact``
at a4277af), over the slices of F5 and C8, which came out unchanged. C12 is
C11 with the rail vias of the north band's centre keep-out on every second
strap (dbb483a), after C11's VSS drop of 2.62% failed the top's share. Their
figures are taken as for T21 and C10, with cells counted by ``make
check-final`` (``control_bounds.rst``). Release 1.1 rebuilt F5, E1's slice
and T23, and the changed top keeps T23's layout; release 2.1 rebuilt C8 and
C12 (``release.rst``).
