Hold padding of the slice
=========================

Runs H1 to H6. Review finding R7 expected the hold padding on the 864
memory inputs of a slice, for the 50 ps of hold that the memories ask for, to
add 1,700 to 4,300 cells, and the floorplan keeps a strip of 4 um beside each
memory column's pins for them. ``make hold-slice`` repairs hold on a copy of
the placed slice and counts what the repair added.

Set-up
------

* Two corners: slow with the cells' SS libraries and fast with their FF
  libraries (0.77 V, 25 C). The memory has a typical view only, which both
  corners read, and the flow SDC derates its arcs by 0.90 early and 1.10 late.
* The flow SDC, with ``scan_en`` free, so that the shift paths count too.
  Ideal clocks and placement estimates of the wires.
* Repair of hold at the fast corner with the platform's hold buffer
  (``BUFx2_ASAP7_75t_L``) alone, then detailed placement. The strips are soft
  blockages, so the new cells may go into them.
* A new cell counts toward the memories when it lies in the fan-in of a
  memory input, back to the registers. ``HOLD_SLACK_MARGIN`` sets a hold
  margin, which stands in here for the skew of the clock tree to come.

The script's summary of H1, the placed slice of P4::

    Hold trial: margin 0, memory inputs 864, under the margin before repair 0
    Hold trial: worst hold slack, fast corner: -9.4 before, 0.6 after
    Hold trial: worst hold slack at memory inputs: 9.9 before, 9.9 after
    Hold trial: cells added 59 (4.3 um2), 0 of them (0.0 um2) before memory inputs
    Hold trial: added cells in the strips 0, 0.0 of 814.4 um2 (0%)
    Hold trial: worst setup slack, slow corner: 89.7 before, 89.7 after
    Hold trial: worst setup slack at the read address, slow corner: 209.3 before, 209.3 after

Results
-------

Slacks are in ps. "Memory" columns cover the memory inputs and the cells in
their fan-in. H1 to H4 start from the placed slice of P4, H5 from P13 and H6
from P8.

=====  =======  ======  ==========  =================  ==============  ==============  ===========  ==============  =============
Run    Buffers  Margin  Memory      Hold, all          Hold, memory    Cells added     For memory   In the strips   Read address
                        pins under  before / after     before / after  (um2)           (um2)        (um2)           setup, SS
=====  =======  ======  ==========  =================  ==============  ==============  ===========  ==============  =============
H1     16       0       0           -9.4 / +0.6        +9.9 / +9.9     59 (4.3)        0            0               +209.3
H2     16       25      28          -9.4 / +25.0       +9.9 / +25.0    1,889 (137.7)   34 (2.5)     18 (1.3)        +209.3
H3     16       50      263         -9.4 / +18.3       +9.9 / +18.5    3,414 (248.9)   196 (14.3)   117 (8.5)       +208.7
H4     16       50      263         -9.4 / +50.0       +9.9 / +50.0    9,700 (707.1)   398 (29.0)   145 (10.6)      +203.6
H5     12       0       0           -8.6 / +0.6        +19.2 / +19.2   38 (2.8)        0            0               +169.7
H6     20       0       0           -10.7 / +0.4       +18.7 / +18.7   50 (3.6)        0            0               +218.8
=====  =======  ======  ==========  =================  ==============  ==============  ===========  ==============  =============

The worst setup slack of the whole slice at SS went from +89.7 ps to +89.7,
+71.6, +9.4 and +9.0 ps in H1 to H4. H3 stopped at the repair's own limit of
20% more cells, 32 ps short of the margin. H4 is H3 with that limit
lifted, in a copy of the script. Those log lines are kept in
``tools/logs/slice_hold.txt``.

Why the memories need so little
-------------------------------

Every memory input is reached through at least one gate: the read-port choice
of the address, the write data and mask selection, the enables. At the fast
corner a flop and one gate already take longer than the memory's 50 ps of hold
and the 8 ps of uncertainty. The closest case in H1::

     37.09   37.09 v st_way_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     29.64   66.74 v _14735_/Y (AO32x1_ASAP7_75t_L)
      1.13   67.87 v u_sram_b1_g2.u_macro/wen_in (fakeregfile_128x64)
     50.00   58.00   library hold time
              9.87   slack (MET)

The review's count took every input as driven straight from a flop.

The padding that the slice does need lies elsewhere. A query of the same
set-up counted the endpoints under each margin before repair:

======  ======================  ==============  ============  =============
Margin  Scan inputs (``SI``)    Data (``D``)    Scan enables  Memory inputs
======  ======================  ==============  ============  =============
0       8                       5               0             0
25      823                     339             0             28
50      2,404                   2,009           126           263
======  ======================  ==============  ============  =============

The shift paths from one flop's ``QN`` to the next one's ``SI`` have almost
no delay, and the repair places their buffers among the logic, not in the
strips.

Do they fit?
------------

The two strips hold 814 um2. The cells in the memories' fan-in take 2.5 um2
at a margin of 25 ps and 29 um2 at 50 ps, under 4% of the strips even if all
of them stood there. They fit with room to spare, and the strips are far
wider than the memory inputs need. The slice as a whole is another matter: at
50 ps of margin its hold buffers take 707 um2, 30% of its cell area, and at
25 ps 138 um2. How much of that is real depends on the skew of the clock tree.

Not checked
-----------

* Hold behind the clock tree. The margins above stand in for its skew, and
  the skew between the memories' clock pins and the flops is not known until
  the tree is built.
* The memory's hold and clock-to-output at the fast corner. Its only view is
  the typical one.
* Hold at the slow corner, and setup at the fast corner.
* The strips stay 4 um wide. Narrowing them is left to the floorplan, which
  also counts on them as room for the wires that cross to the memory pins.
