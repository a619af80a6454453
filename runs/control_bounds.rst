CONTROL bounds of 0
===================

The specification (Interface, Registers) says that a bound of 0 in CONTROL
acts as 1. The scheduler compared each install and victim read wait with the
raw field, so with ``victim_bound`` at 0 a victim read counted as late in its
first slot and was forced there, and with either bound at 0 every install
and victim read was counted in FORCED, whether or not anything held it
back. The bench's ``+test=conflicts`` now checks both, and it failed on the
frozen RTL (``make sim-one RUN=+test=conflicts`` at d1861dd)::

    REPORT forced_victim_read_offset bound0 1 others 1
    ERROR cycle 1854: victim bound 0 forced the read 1 cycles after the castout, bound 1 after 2
    REPORT forced_install_offset bound0 3 others 2
    ERROR cycle 2078: bounds of 0: FORCED went from 0013000e to 00140010 with nothing in the way

Fix
---

``l1d_array_sched`` now takes a bound of 0 as 1 where the waits are compared
(``install_limit`` and ``victim_limit``), for the install's late term, its
next-cycle term that holds ``st_ready`` and the victim read's late term.
CONTROL still reads back the field as written. With the fix (a4277af) the
same run passes, and so do all fifteen runs of ``make sim``::

    REPORT forced_victim_read_offset bound0 2 others 1
    REPORT forced_install_offset bound0 3 others 2
    PASS test=conflicts
    15 passed, 0 failed

All fifteen runs also pass in the four-state simulator on the mended RTL
(``make sim-4state`` at c921fc4), ``+test=conflicts`` with the same REPORT
lines.

The scheduler is in the top, so the slices, their layouts and the late
change's patch are untouched. Every top built from the RTL was laid out
again from synthesis: the base top (T23), which the changed design's top
keeps as it is, and the compact top (C11, then C12). Each slice was built
again from an empty folder and came out byte for byte as before (the
hand-off's DEF, netlist, GDS, LEF and views of F5 and C8 have the sums in
``doc/handoff.rst``).

Base top
--------

T23 is ``make release-layout`` at a4277af in our build folder, eight
threads. Figures are the flow's: cells without taps, fill, decaps and the
slices, hold buffers counted in the DEF, overflow of the routing stage's
first global route, and flat timing of ``make flat-timing``.

==================================  ===============  ===============
Figure                              T21              T23
==================================  ===============  ===============
Cells in the top                    53,781           53,138
Hold buffers                        7,827            7,158
Wire length (um)                    775,702          778,720
Global-route overflow (tracks)      49               35
Router violations                   0                0
Flat setup at SS (ps)               +11.2            +36.0
Flat hold at SS / FF (ps)           +28.8 / +10.1    +28.7 / +10.1
Top registers' clock, SS (ps)       603.0            612.1
==================================  ===============  ===============

The wire length of T21 is the sign-off command's figure and T23's the
router's, so they differ by method as well.

Compact top
-----------

C11 is ``make release-layout-compact`` at a4277af. Its timing and routing
held, but the sign-off command's drop check failed in the first release
build of that commit (below)::

    FAIL  ir           1 of 2 items passed, 1146 s
            fail drop/VSS: 2.6159 % (at most 2.5), 18.3 mV at rebuffer8956 (472.986, 98.82)

C10 had kept only 0.01 points of the share (2.49%). The map of the VSS
solution shows two spots, 15 to 18 mV against 3 to 6 mV beside them, at
x 220 to 280 um and 460 to 500 um in the lowest rows of the north band,
inside the centre keep-out (x 213.4 to 603.4 um, y 97.2 to 110.7 um). The
keep-out is a soft blockage, which the global placer honours but the
legalizer does not, and 3,787 cells stand in it, 2,539 of them slew buffers
and 992 rebuffers of the band's long wires. ``flow/band_vias.tcl`` had
joined the rails there to M5 on every fourth strap only (21.6 um apart), on
the assumption that no logic would be placed there.

C12 keeps the rail vias on every second strap under the keep-out
(``BAND_VIA_STRAP_STEP = 2`` in the compact top's settings, dbb483a): 6,768
via shapes kept, against 3,288 before. The base keeps every fourth. The drop
check alone (``--only ir``, with the slice's report of the release build
copied in) then gave::

    PASS  ir           2 of 2 items passed, 894 s
    VDD  Worstcase IR drop: 1.44e-02 V  Percentage drop  : 2.06 %
    VSS  Worstcase IR drop: 1.28e-02 V  Percentage drop  : 1.82 %

==================================  ===============  ===============  ===============
Figure                              C10              C11              C12
==================================  ===============  ===============  ===============
Cells in the top                    58,690           58,777           58,759
Hold buffers                        6,736            6,911            7,144
Cell area (um2)                     6,622            6,602            6,599
Wire length (um)                    858,036          856,508          853,050
Global-route overflow (tracks)      41               24               26
Router violations                   0                0                0
Top alone, setup SS (ps)            +7.6             +16.0            +16.6
Top alone, hold SS / FF (ps)        +33.4 / +11.1    +34.6 / +11.6    +23.2 / +4.3
Flat setup at SS (ps)               +15.8            +20.2            +16.2
Flat hold at SS / FF (ps)           +23.6 / +8.2     +23.6 / +8.2     +23.6 / +8.2
VSS drop (%)                        2.49             2.62             1.82
VDD drop (%)                        2.06             2.06             2.06
==================================  ===============  ===============  ===============

C10's wire length and drops and C11's drops are the sign-off command's, the
other wire lengths the router's, and C12's drops those of the trial. The denser vias cost two tracks of global-route
overflow and no router violation. The top's hold at FF, timed alone with the
slices' views, fell to +4.3 ps, while flat timing at FF is unchanged.

Not run
-------

* The DRC deck's further draws ran on the new tops after the releases,
  seeds 2 and 3 of T23 and C12, and passed (``runs/drc_seeds.rst``). No
  further draw ran on the changed top's GDS.
