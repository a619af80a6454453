First synthesis of both levels
==============================

Runs S1 and S5, with 16 fill buffers. We ran ``make synth``, the
equivalence check and ``make early`` once the RTL of both levels read
without errors. The lines of the synthesis and
equivalence logs quoted here are kept in ``tools/logs/first_synthesis.txt``.

Results
-------

==============  ======  =====  ===========  ====  ==========  ===============
Level           Cells   Flops  Clock gates  SLVT  Area (um2)  Estimated slack
==============  ======  =====  ===========  ====  ==========  ===============
l1d_slice       14,134  2,404  25           1.0%  2,002       +5.9 ps
gairdner_l1d    22,825  3,413  6            1.5%  3,004       +0.1 ps
==============  ======  =====  ===========  ====  ==========  ===============

Every register of the RTL kept its own flop (2,404 and 3,413 bits), and
every flop is a ``DFFHQNx1`` to ``x3``, so that each has a scan twin. The
SLVT share stays far below the 32% limit because synthesis needs SLVT on a
few paths only.

The slice's latest path is the beat acceptance, from ``fill_write`` to the
data register of buffer entry 11. It starts at 714 ps, as the budget lets
it in, and arrives at 1,119 ps against 1,125 ps.

The top's latest path runs from the buffer table to ``u_slice0/inst_valid``.
The slice has no Liberty view in S1, so synthesis takes its inputs as due at
0.6 of the period, and the path arrives at 703 ps against 703 ps.

Synthesis spends spare time on area, so slacks near zero are expected and
mean only that the clock is met. Run S5 repeated the top with the Liberty
view that the layout wrote from the placed slice. The latest path is then
inside the top (miss queue allocation to ``mq_id``, +1.8 ps), and
synthesis reports that a build for speed would have some 330 ps to spare.

Equivalence and early sign-off
------------------------------

The equivalence check proved both synthesized netlists equal to the RTL,
with ``scan_en`` held at 0, the SRAMs at the slice and the eight slices at
the top compared at their pins.

The same script also proved the placed slice equal to the RTL. We wrote
the netlist of its placed database as Verilog, with the chains stitched
through 2,404 ``SDFH`` flops and 1,191 tap cells in place, and passed it as
the script's fifth word.

An earlier top RTL read 16-entry arrays with 5-bit buffer IDs, which the
reference takes as x, and the check then had to let any value stand there.
The RTL no longer does this, and both checks now allow no such freedom.

``signoff run --early`` gave SIGNOFF PARTIAL on the slice, with lock,
sdc, constrained and exceptions passing in both modes. The top gave the
same while the slice had no views, and noted that paths into and out of
the slices were not judged and that 64 scan outputs have no driver until
the chains are stitched.

Once the layout had written the slice's LEF and slow Liberty view, the top
failed, because the configuration names a view for each corner::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner TT: there is no file build/l1d_slice/l1d_slice_typical.lib

As a trial we gave the slow view for all three corners. Constrained and
exceptions then passed with the slices' arcs in place, and sdc failed only
because a block with one view for every corner counts as typical-only and
needs a 10% derate::

    fail derate/func: u_slice0, u_slice1, u_slice2 and 5 more: derated 5%,
    with a typical view only (at least 10% each way)

The slice needs a view of its own for each corner (slow, typical and
fast), each written in a session with that corner alone. The top's SDC
then needs no derate of its own on the slices.

Not checked
-----------

* Hold, which synthesis does not time.
* The top's paths into and out of the slices in early sign-off, which
  stops on the slice's missing typical and fast views.
* The placed top against its RTL.
* The bench on either netlist.
