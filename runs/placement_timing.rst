Top timing at placement
=======================

Runs P1 to P6, with 16 fill buffers, at SS with ideal clocks and placement
estimates of the wires. The placement quoted in the floorplan notes missed
setup by 589.7 ps. Its worst path ran from the ``scan_en`` port into
``u_slice7/scan_en``, 590 ps of input delay and 880 ps of buffers against a
setup of 262 ps in the slice's view. With ``scan_en`` held low the top still
missed by 282.9 ps, from ``u_load0.size_q[0]`` through 940 ps of logic and
320 ps of wire into ``u_slice7/vic_way[2]``::

                           -262.26  878.74   library setup time
                                   -589.72   slack (VIOLATED)

      35.01 1037.97 v _29615_/Y (OR3x1_ASAP7_75t_L)
      19.25 1359.78 v u_slice7/vic_way[2] (l1d_slice)
            -282.87   slack (VIOLATED)

Cause
-----

The flow SDC of the top leaves ``scan_en`` free, so that the layout repairs
hold on the shift paths, and so it also timed the setup of ``scan_en`` at
1176 ps. Timing-driven placement spent its effort on that net: P1, with
only the exception below, placed the same RTL at -44.5 ps against the
-282.9 ps above. A trial of the flow's timing repair on the old placement
judged the target out of reach, took few steps and ended at -310 ps, still
on ``scan_en``.

Placement itself ran no setup repair, only the repair of slew and load. The
broadcasts to the end slices came out of deep logic. The victim read was
chosen from the memories that the loads of the slot need, computed from the
load registers (line crossing, way decode, OR of three ports), then a find
first of eight and a row select. ``fill_write`` looked up the await and
drop bits by a binary ID through a chain of multiplexers.

Fix
---

* The top's flow SDC (``constraints/gairdner_l1d.sdc``) takes the setup of
  paths from ``scan_en`` out with a commented false path, and keeps their
  hold. The slice's flow SDC keeps the setup. A false path there drops the
  setup arc of ``scan_en`` from the slice's timing views: a trial view
  written with it had the hold arc alone, and the top's shift mode needs
  both.
* ``flow/place_repair.tcl`` runs setup repair on the global placement,
  before the legalizer, as the top's ``POST_RESIZE_TCL``. The detailed
  placement report then includes it.
* ``l1d_load_request`` decodes the memories that a load needs from the load
  port and registers them beside the request. ``l1d_fill_check`` registers
  the fill ID decoded, one bit a buffer, and forms ``fill_write`` as one
  AND-OR of the buffer state. Both keep the behaviour at their ports. A
  miter of each module against its version of commit 8bc4326 was proved
  by property-directed reachability, from a zero start state, for 12, 16
  and 20 fill buffers. A mutant of each failed the same check.
* The slice's budget for ``st_array``, ``st_way``, ``st_buffer``,
  ``st_buffer_id``, ``inst_*`` and ``vic_*`` moved from 750 to 950 ps, as
  the port budget notes derive. P4 placed the slice again with it, and P5
  placed the top on P4's views.

The line-B crossing gate on ``req_hit_b`` and ``hit_valid_b`` was left in.
After P1 those pins had 483 and 623 ps to spare.

Results
-------

=====  ======================================  =========  ==========  ================================
Run    Change                                  WNS (ps)   TNS (ps)    Worst path
=====  ======================================  =========  ==========  ================================
--     floorplan notes, ``scan_en`` free       -589.7     -1,070,555  ``scan_en`` to slice 7
P1     false path on ``scan_en`` setup         -44.5      -914        register port to ``reg_rdata``
P2     and setup repair in placement           +89.8      0           line B match, ``hit_id_b``
P3     and the two RTL changes                 +102.3     0           store routing to slice 7
P5     and the slice's new budgets             +99.2      0           register port to ``reg_rdata``
P6     P5 from a clean build directory         +124.6     0           store routing to slice 7
=====  ======================================  =========  ==========  ================================

The RTL changes show before the repair. After the repair of slew and load,
P2 stood at -94.3 ps (TNS -2,804 ps, worst at ``u_slice7/fill_write``) and
P3 at -45.4 ps (TNS -286 ps). Against the slice's views P3 gained 50 ps on
``fill_write`` (+139.6 to +190.0 ps) and 12 to 27 ps on ``vic_bank``,
``vic_set`` and ``vic_way``.

============================  ========  ========
Slack at slice pins (ps)      P1        P5
============================  ========  ========
``fill_write``                -26.7     +198.7
``inst_valid``                -17.5     +127.4
``vic_bank``                  -13.9     +139.0
``st_buffer``                 -2.9      +119.9
============================  ========  ========

In the functional SDC, with ``scan_en`` held low, P5 gives the same +99.2 ps
and hold +2.7 ps. The slice in P4 gives +89.7 ps, up from +76.9 ps. In the
shift mode P5 has 4,200 ps to spare, on the scan enables of the buffer
table. The floorplan check passes on P5, with twelve chains of 287 to
288 flops.

Not checked
-----------

* Hold after the clock tree. The slice misses hold by 9.0 ps on 8 ends with
  ideal clocks (8.2 ps on 8 ends with its old budgets).
* Routing. The trial global routes varied from 271 to 979 tracks of
  overflow between runs, with 0.1 to 0.5% of the die above capacity.
* The placed top against its RTL. The synthesized top passed the
  equivalence check.
* The bench on the changed RTL.
* One call of ``make place-top`` that also writes new slice views places the
  top on the netlist synthesized against the old views. P5 needed a second
  call, which synthesized the top again. P6 synthesized the top before any
  view existed.
