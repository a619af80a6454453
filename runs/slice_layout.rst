Slice to GDS
============

Runs F1 to F4. ``make final-slice`` takes the slice from its synthesized
netlist through the clock tree, global and detailed routing and the final
report to GDS, with setup repaired at the slow corner and hold at the fast
one. After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival of the built tree, and timing is repaired
against them.

Pins of the east memory column
------------------------------

F1, the first routed slice at 20 fill buffers (still on the 71.7 um outline),
ended detailed routing with 910 violations that no further round reduced:
372 of metal spacing, 228 shorts, 232 of end-of-line rules, 73 of corner
spacing and 5 of cut spacing, 898 of them on M4 at x = 62.2 um, the pin edge
of the east memory column. The router's lines are kept in
``tools/logs/slice_layout.txt``.

The memory's pins are 24 nm stubs on M4 at its edge, and its M4 supply rails
begin 48 nm inside the edge. Flush with the core edge, the column's pins lay
2 nm inside an M5 track, and the router dropped its vias onto the pins from
that track. Their M4 enclosure then ended 23 nm from the rails, which broke
corner and end-of-line spacing. The mirrored west column is clean because
its M5 track lies 20 nm inside the pin, where the enclosure would overlap the
rail, and the router reaches those pins from M3 or on M4.

F2 moved the east column 34 nm west, so that its pin edge is 12 nm outside an
M5 track: 0 violations, but extraction then found two shorts to the rails on
pins reached from an M3 track 9 nm inside the edge. F3 and F4 place the
column where both grids agree, with the pin edge 12 nm outside an M5 track
and 3 nm outside an M3 track (every 144 nm), and route with none.

Outline at 20 fill buffers
--------------------------

The review of the changed plan (D1) found that the 71.7 um slice starts at
55.8% at 20 buffers. From F3 on the slice is 76.788 x 109.08 um, which the
floorplan stage reports as 52% utilization.

Supply drop
-----------

Sign-off of F3 failed only its drop check, at the top memory of the east
column::

    fail drop/VDD: 0.671 % (at most 0.5), 4.7 mV at u_sram_b1_g2.u_macro (71.404, 85.248)
    fail drop/VSS: 0.605 % (at most 0.5), 4.24 mV at u_sram_b1_g2.u_macro (71.404, 84.864)

The memories' M4 rails run the whole 8.36 um width of a memory and are fed
from the M5 straps above them. At a 5.4 um pitch the east column had a single
pair of straps over it and the west column two. F4 gives each memory its own
M5 straps at 2.7 um, joined to M4 below and M6 above.

Results
-------

Slacks in ps from sign-off (SS for setup, the worse of SS and FF for hold,
extracted parasitics). Cells are standard cells, fillers and taps aside.

=====  ==========================  ========  =======  =====  ======  ======
Run    Change                      Setup     Hold     DRC    Cells   Drop
=====  ==========================  ========  =======  =====  ======  ======
F1     flush east column           --        --       910    --      --
F2     column 34 nm west           --        --       0      --      --
F3     column on both grids,       +41.4     +8.7     0      19,511  0.671%
       76.8 um outline
F4     memory straps at 2.7 um     +26.9     +9.0     0      19,511  0.334%
F5     fill budget 950 ps          +35.7     +3.8     0      --      --
=====  ==========================  ========  =======  =====  ======  ======

F2's extraction found the two shorts that its route did not report. F4 is
signed off (``SIGNOFF PASS l1d_slice``, 27 checks passed). Its drop is
0.295% on VDD and 0.334% on VSS::

    PASS  ir           2 of 2 items passed
    drop/VDD: 0.295 % (at most 0.5), 2.06 mV at u_sram_b1_g0.u_macro (71.404, 18.048)
    drop/VSS: 0.33414 % (at most 0.5), 2.34 mV at clkbuf_leaf_21_clk (11.016, 99.9)
    port_skew/func/SS/clk: 0.01183 ns (at most 0.0588); 0 of 2557 port registers over
    SIGNOFF PASS l1d_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

F5 moves the budget of the fill pins from 850 to 950 ps (review finding D3),
which the slice meets with its fill register at the south pins, and signs
off again (``SIGNOFF PASS l1d_slice``, 27 checks passed).

Its power on the workload run is 41.3 mW at TT, 37.3 mW of it in the six
memories' typical view, against the 20 mW a slice of the plan's estimate.

The routed slice of F3 has 1,442 hold buffers (121 um2), of which 8 lie on
memory inputs. The tree builder clocks the memories from their own branch,
earlier than the registers, which leaves their 50 ps hold to the register
paths' own delay. The strips beside the memory columns stay nearly empty.

Not done here: a check of the drop at the top with the bump model, which
the top's record covers.
