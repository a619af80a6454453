Top to GDS and flat timing
==========================

Runs T1 to T10. ``make final-top`` lays out the top over the routed slice's
abstract and timing views, from its synthesized netlist to GDS, and
``make flat-timing`` times the routed top and its eight slices as one netlist
with each level's extracted parasitics, in both modes at the slow and the fast
corner. Flat timing is what decides: the top's own timing reads each slice
through its view, whose arcs cover only the slice's boundary.

Slice budgets at the top
------------------------

The review of the changed plan (D3, D4) showed that the top used the slices'
share of the cycle on paths into them, since a slice's view asks only for the
setup of its first stage. The top's layout constraints now hold every group
of slice inputs to its budget less 30 ps. Two attempts missed:

* T1 set the limits with ``-ignore_clock_latency`` on all paths. The inputs'
  delays include the latency of their reference register, so paths from the
  fill ports read 492 ps late and the repair chased them.
* T2 set them without it. Against a slice pin, which has a check of its own,
  the limit then adds the capture clock's latency (365 ps), and paths into
  slice 7 ran 250 ps past their budget while the top read +149 ps. Flat
  timing found them: -122.2 ps from ``u_store.addr_q[23]`` to a register of
  slice 7 behind ``st_buffer_id[2]``.

From T3 on, paths from registers leave the latency out and paths from ports
get the mean arrival added back, which holds both kinds to the budget.

The rail vias under the centre keep-out (D5) first left their M3 and M4 pads
behind, which the final report's grid check refused (984 parts of VDD cut
off). The pads go with their vias now. The tools' lines that this record
rests on are kept in ``tools/logs/top_layout.txt``.

Clock tree
----------

The plan asks for a trunk along the north band, balanced against the slices'
insertion delay. T4 tried a trunk of our own: a root at the west port, three
repeaters to the strip centre, a split to the two halves and one tap above
each slice, with each slice's pin and the top's registers nearest to a tap on
that tap's net, and trees built only below the taps and the clock gates. The
tree builder balanced each tap's registers against its slice's insertion
delay (160 ps), but it built the gates' own trees apart and did not allow for
them: registers behind the three gates that span the strip (store data,
eviction skid and output, 288 to 294 registers each, 1,850 um of clock wire
each) arrived 120 to 250 ps after the rest, and hold missed by 271 ps before
repair. The top's registers averaged 676 ps at SS against 569 ps with the
tree builder's own tree. We went back to the builder's tree from the port,
which the slices' views balance, and split those three gates by lane in the
RTL (one gate for each 8-byte lane, beside its pair of slices).

T5 and T6 showed the builder's tree spending skew on timing: registers behind
the eviction gates came 90 ps after the mean and took hold buffers on the
``ev_ready`` input path that then failed setup by 28 ps flat. With
``-max_skew 25`` (T6) every top register lies between 580 and 600 ps at SS
and the slice pins between 435 and 443 ps, 160 ps earlier for the slices' own
trees.

Hold against the flat mean
--------------------------

Flat timing takes the mean clock arrival over all registers, 22,000 of them
in the slices and 3,700 in the top. At the fast corner the slices' trees and
the top's scale differently, and that mean lies up to 20 ps after the top's
own, so outputs and the inputs that run straight into the slices missed hold
by 6 to 16 ps (T3, T6). The layout gives them 25 ps more hold (T7).

Slice views
-----------

T7 met flat hold but missed flat setup by 2.9 ps on a path from slice 0's
column register to an aligner, which the top read at +114.8 ps. The slice's
clock-to-output arc for that pin read 212 ps where flat timing gives 305 ps:
the views had been written after an extraction that does not annotate the
timer, so every view was timed without wires. From T8 the views read the
slice's extracted parasitics, and the top is laid out against arcs that
match flat timing.

Supply drop
-----------

The sign-off run of T8 passed every check it reached but the drop, with each
slice at the 41.3 mW of its own run and the bump model of the specification
(16 um pads every 40 um along rows 45 um apart, on each rail)::

    fail drop/VDD: 3.9014 % (at most 2.5), 27.3 mV at u_slice3 (668.298, 66.507)
    fail drop/VSS: 3.6099 % (at most 2.5), 25.3 mV at u_slice2 (352.842, 66.123)

The worst points are the middle pins of the slices. The plan's estimate took
1.5 mW for each memory, but the memories' typical view gives 6.2 mW each at
sign-off, so the slices draw three times the planned current. T9 doubles the
M7 straps (5.4 um) and gives M8 and M9 the kit's widest strap (2 um) at
10 um, and the bump model feeds every strap of a rail under each pad::

    drop/VDD: 1.7157 % (at most 2.5), 12 mV at u_slice1 (510.57, 66.507)
    drop/VSS: 1.9707 % (at most 2.5), 13.8 mV at load_slew28548 (598.59, 123.66)

Last setup misses
-----------------

T9's top alone missed setup by 12.7 and 2.6 ps on two paths from
``ev_ready`` into the buffer table after global routing, and flat timing by
8.6 ps. From T10 the routing stage ends with a repair on the extracted top
(``flow/routed_repair.tcl``, 10 ps margins), which resized 26 cells and
added 505 hold and 11 setup buffers, and kept a setup slack of +10.6 ps and
a hold slack of +11.1 ps on the top's own constraints.

Flat clock arrivals
-------------------

Flat timing also compares the mean clock arrival at the top's registers with
that at the slices' (T10, func mode)::

    Clock arrival func slow: top 592.1 ps (571.7 to 604.2, 3694 registers),
        slices 589.5 ps (564.5 to 618.5, 21584 registers), -2.6 ps apart
    Clock arrival func fast: top 369.4 ps (360.0 to 383.0, 3694 registers),
        slices 368.1 ps (342.2 to 388.6, 21584 registers), -1.3 ps apart

Sign-off of T10
---------------

The full sign-off run of T10, over the slice of F5, passes every check::

    PASS  slack        36 of 36 items passed
    setup/func/SS 0.028139 ns (at least 0), mq_valid to u_mq.mq_ready$_SDFF_PP0_/D
    port_skew/func/SS/clk 0.016742 ns (at most 0.0588); 0 of 1556 port registers over
    drop/VDD: 1.7157 % (at most 2.5), 12 mV at u_slice1 (510.57, 66.507)
    drop/VSS: 1.9707 % (at most 2.5), 13.8 mV at load_slew28548 (598.59, 123.66)
    PASS  drc          3 of 3 items passed
        note: the deck ran on 361 of the die's 1805 windows; --seed draws others
    levels: build/signoff/l1d_slice/report.json says PASS
    SIGNOFF PASS gairdner_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck ran on a sample of 361 windows of 1,805, as it does for a die
of this size, so the other windows are unchecked. Its power on the workload
run is 353 mW at TT, eight slices at 41.3 mW each and 23 mW of the top's own.

Results
-------

Flat timing, worst slack in ps (``make flat-timing``). Overflow is the global
router's final congestion report of the routing stage, in tracks.

=====  ========================================  ==========  ========  ========  ========
Run    Change                                    Setup SS    Hold SS   Hold FF   Overflow
=====  ========================================  ==========  ========  ========  ========
T2     budgets add capture latency               -122.2      -1.2      -15.7     34
T3     budgets without latency                   +24.4       +4.6      -6.4      --
T4     own trunk to taps (not routed)            --          --        --        --
T5     lane gates, 25 ps more hold on fill in    -28.2       +1.9      -16.2     --
T6     skew bounded to 25 ps                     +17.0       +1.0      -15.8     --
T7     25 ps more hold on outputs                -2.9        +17.6     +5.3      --
T8     views with extracted wires                +26.4       +23.1     +8.7      23
T9     grid, fill budget 950 ps                  -8.6        +27.0     +9.7      72
T10    repair on the routed top                  +15.7       +28.8     +10.1     72
=====  ========================================  ==========  ========  ========  ========

The shift mode meets by over 1.5 ns of setup in every run, and its hold
equals the functional mode's. Every routed top ended detailed routing with
no violations.

Open
----

* Global routing still reports tracks over its reserve: 23 at 20 fill
  buffers in T8, 72 in T9 and T10 with the denser M7 straps, and 7 at 12 on
  the placed top of the first grid (5 on the final grid). Detailed routing
  closes without violations in every run.
