Compact routing
===============

Run C8 takes the compact derivative (doc/floorplan.rst, Compact derivative)
from the placement of C7 to GDS at both levels, with the base's clock,
routing and final settings. It is ``make release-layout-compact`` on eight
threads: the slice is routed from C7's placement, its abstract and timing
views are written from the routed slice one corner a session, and the top is
synthesized again against the routed slice's slow view, placed and routed
over those views. The top is therefore a new placement, not C7's. Nothing
failed and no setting was changed, so C8 is a single run of the committed
flow. The slice took 2 minutes from the clock tree to GDS, and the top 22,
its synthesis and the slice's views included. ``make handoff-compact`` then
collected the same 17 files as the base's hand-off in
``build/compact/handoff``.

Slacks are those of ``make final-timing-compact`` (each routed level with its
extracted parasitics and the functional SDC, one level and corner a session,
the top over the slice's view of that corner) and of ``make
flat-timing-compact``. The flow's final report gives no slack, since
``SKIP_REPORT_METRICS`` is set at both levels.

Slice
-----

The tree builder clocked the slice's 2,704 sinks through 235 leaf buffers
(283 clock buffers in all), with a latency of 188 to 200 ps at SS and 12 ps
of skew. The routing stage's global route ended its first route 17 tracks
over, on 17 edges that all had free tracks, and 6 after the repair's
reroute. The trial route of C7's placement had been 3 over. The detailed
router ended with no violations. The router's lines for both levels are in
``tools/logs/compact_route.txt``.

=================================  ===========  ===========  ===========
Figure                             F5 (base)    C7 (placed)  C8 (routed)
=================================  ===========  ===========  ===========
Cells (without taps and fill)      19,668       18,283       20,202
Hold buffers                       1,438        --           1,636
Standard-cell area (um2)           2,776        2,651        2,830
Setup at SS (ps)                   +35.7        +61.4        +27.4
Setup at FF (ps)                   --           --           +104.3
Hold at SS / FF (ps)               +3.8         -10.1        +23.6 / +8.2
Overflow (tracks)                  0            3            17
DRC (router)                       0            --           0
=================================  ===========  ===========  ===========

F5's slacks are the sign-off command's (its hold the worse of SS and FF),
and C7's those of placement at SS with ideal clocks. The worst setup paths
of C8 are the fill data pins into ``fill_data_q`` (+27.4 ps), as in the
base, and every worst hold path at either corner is a scan link into an
entry or column register. The store
routing pins reach their edge registers with 47 to 59 ps to spare
(``make worst-paths-compact``). The load select from a memory to the column
register has +636.4 ps.

Top
---

The top's synthesis against the routed slice gave 25,510 cells and an
estimated slack of +1.5 ps. The trunk was built as in the base, 34 cells
with eight leaves at y = 111.8 um and a feed of three steps of 136 um. The
routing stage's global route was 40 tracks over after its first route (T21:
49) and 63 after the repair's reroute, all on edges with free tracks. The
detailed router ended with no violations.

=================================  =============  =============
Figure                             T21 (base)     C8
=================================  =============  =============
Cells (without taps and fill)      53,781         59,052
Timing repair buffers              27,747         32,954
Hold buffers                       7,827          7,214
Setup at SS, top alone (ps)        +32.5          +1.4
Setup at FF, top alone (ps)        --             +271.9
Hold at SS / FF, top alone (ps)    +33.0 / +9.4   +36.4 / +12.8
Flat setup at SS (ps)              +11.2          +1.0
Flat hold at SS / FF (ps)          +28.8 / +10.1  +23.6 / +8.2
Overflow (tracks)                  49             40
DRC (router)                       0              0
=================================  =============  =============

T21's top-alone figures are the sign-off command's. The worst setup path of
C8 is the install broadcast into the farthest slice::

    Startpoint: u_table.g_entry[2].u_entry.install_ready$_SDFF_PP0_
    Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk)
      30.7 1387.3 ^ max_length31611/Y (BUFx4f_ASAP7_75t_SL)
       4.4 1588.9 ^ u_slice7/inst_valid (l1d_slice)
              1.4   slack (MET)

Of its 936 ps from the register's clock pin to ``u_slice7/inst_valid``,
266 ps are eight buffers after the last gate, which carry the signal from
the buffer table near the strip's centre to slice 7 at the east end. The
next paths are ``ev_ready`` into a close counter of entry 25 (+7.0 ps),
``u_evict``'s clock gate enables (+11.6 ps) and ``st_way[1]``,
``st_buffer`` and ``vic_set[3]`` of slice 7 (+13.7 to +22.5 ps).

Hold buffers by class (``make hold-classes-compact``), with T21's from the
record Closure at margin:

=====================================  ======  ======  ============
Class                                  T21     C8      Requirement
                                                       C8 (ps, ports)
=====================================  ======  ======  ============
Inputs: load ports                     1,171   1,236   -44
Inputs: store port                     1,118   1,200   -37
Inputs: allocation port                389     447     -41
Inputs: fill and eviction ports        5       18      -46 / -38
Scan links, Q to SI                    428     388     -32
Scan links from scan ports             11      22      -74
Top registers, paths from ports        345     403     -46 / -24
Top registers, from registers only     1,327   703     -22
Slice pins: fill data from ports       377     307     -7
Slice pins: scan inputs from ports     89      94      -6
Outputs: load data                     1,299   1,314   +5
Outputs: eviction port                 906     802     +21
Scan outputs and the rest              362     280     +16 to +98
All                                    7,827   7,214
=====================================  ======  ======  ============

Clock insertion
---------------

From ``make flat-timing-compact``, in the functional mode, against the
plan's budget (Clock insertion):

===============================  =====================  =====================  ===========
Figure                           SS (ps)                FF (ps)                Budget SS
===============================  =====================  =====================  ===========
Slice pins, mean                 437.4                  260.6                  495
Slices' own tree                 195.7                  115.1                  180
Top's registers                  642.8 (595.1-659.3)    381.2 (349.1-393.9)    675
Slices' registers                633.1 (599.8-661.7)    375.7 (354.9-393.0)    675
Slices apart from the top        -9.7                   -5.5                   30
===============================  =====================  =====================  ===========

Both register means meet the budget of 675 ps at SS and 420 ps at FF, and
each level's spread (64 and 62 ps at SS, 45 and 38 ps at FF) lies inside
its 90 and 70 ps. The trunk reaches the slice pins 58 ps earlier than its
budget, but the slice's own tree takes 196 ps, 16 ps over its share of
180 ps. The total still meets the budget.

The slice's tree was traced afterwards in OpenSTA on the routed slices
alone, at SS with their extracted parasitics and the clock's source latency
set to 0, C8's slice against release 1.0.1's (F5). The mean clock arrival
at the 2,704 registers is 205.4 ps in C8 and 191.0 ps in F5 (latest 216.6
and 206.5 ps). In F5 the ``clk`` port's net drives three cells directly:
two BUFx12 that feed the entries' clock gates and the first buffer of the
registers' tree. In C8 the tree builder put one more buffer at the root
(``clkbuf_0_clk``, a BUFx12 27 um below the pin, 47.9 ps on the latest
path), which drives four BUFx12 to the clock gates in the middle of the
die and the registers' tree. Below it the path has the same stages as
F5's, each a few picoseconds faster on smaller loads. The extra root stage
is the difference; the wider die (99.7 um against 76.8 um) with the pin at
its north edge and the clock gates spread over three columns gave the
builder a fourth branch. A tree that keeps the port driving the branches
directly was not tried.

Budget pins
-----------

``make budget-pins-compact`` reads the routed top at SS over the slice's
slow view and counts each arrival from the mean clock arrival at the top's
registers (642.8 ps), as the port budgets do. The latest pin of each group
at slices 0 and 7, against 950 ps:

================  ==================  ============  ==================  ============
Pins              Slice 0             Spare (ps)    Slice 7             Spare (ps)
================  ==================  ============  ==================  ============
``st_array``      867.3               +82.7         911.0               +39.0
``st_way``        903.4 (bit 3)       +46.6         927.5 (bit 1)       +22.5
``st_buffer``     892.1               +57.9         923.0               +27.0
``st_buffer_id``  893.4 (bit 0)       +56.6         897.7 (bit 1)       +52.3
``inst_*``        944.6 (valid)       +5.4          946.1 (valid)       +3.9
``vic_*``         932.2 (set 4)       +17.8         920.5 (set 3)       +29.5
================  ==================  ============  ==================  ============

Every group meets its budget, but ``inst_valid`` uses all but 4 to 5 ps of
it at both ends of the strip, against the 75 ps that the budget notes leave
spare (Slice budgets). ``ev_ready`` reaches no slice pin. Its worst path
ends in entry 25's close counter at +7.0 ps, and carries three hold buffers
(98 ps) between the port and its input buffer, which the eviction port's
input hold asks for (-38 ps against the port budgets without them).

Checks
------

``make checks-compact`` ran the four own checks in 8 minutes, and each
passed:

* ``make check-final-compact``: both routed levels pass their floorplan,
  SLVT and scan targets (``flow/checks/*_compact.toml``).
* ``make flat-timing-compact``: both modes at SS and FF pass, the levels'
  clock means 9.7 ps apart at SS and 5.5 ps at FF. The shift mode has
  +3,989.6 ps of setup at SS and the hold of the functional mode.
* ``make scan-shift-compact``: every chain shifts a 401-bit pattern, 8 in
  the slice (2,692 flops, the longest 337) and 76 in the top with its
  slices (25,230 flops).
* ``make reset-4state-compact``: the reset run passes on the changed
  design's RTL in the compact build. The reset bench reads no ``+eco``
  switch, so the run is the same as the changed design's.

Base unchanged
--------------

The routed checks and pictures now take the layout suffix, and
``flow/budgets.py`` takes the section of the budget notes as an argument,
by default the base's. A clone of fed7f3c built from an empty folder
(``make release-layout SLICE_VIEW_STAGE=6_final`` on eight threads, 12
minutes) gave a hand-off manifest equal to release 1.0's: all 17 files have
the same size and sha256. ``make -n`` prints the same commands for
``release-layout``, ``release-checks`` and ``pictures-final`` as at
ebd8e68.

Not done
--------

* No sign-off run at either level, and ``make signoff-compact`` has not
  run as a whole. Memory was reserved for another sign-off run until after
  this run ended.
* The slice's port budgets and the hand-off's budgets file are release
  1.0's: doc/budgets.rst has no section Compact slice budgets yet, and
  ``make handoff-compact`` takes the section Slice budgets until it has.
* The top is a single placement and C8 a single run, with no seed varied.
  The top's setup margin of +1.4 ps (flat +1.0 ps) lies within the gap
  between the flow's and the sign-off command's timers seen on the base.

Broadcasts on M6 (C9 and C10)
-----------------------------

The compact budgets rest on the store routing, install and victim read
broadcasts, ``fill_id``, ``fill_beat`` and ``ev_ready`` running on M6 at
about 0.35 ps/um (budget notes, M6 for the late broadcasts), and C8 routed
them wherever the router put them (design review, Review of the compact
derivative, C6). In C9 a hook holds them to M6 and M7
(``tools/broadcast_layers.tcl``, run before placement repair). It follows
each of the 392 slice pins of these groups back through its buffers to the
logic or port that drives it, and the ``ev_ready`` port forward through its
port buffers, and gives the 544 nets it finds the router's layer range
M6-M7. A pin tied to a constant is left out.

The hook runs once. The router's layer range is stored with each net in the
database, and every later stage, a new run of the tool that reads the
previous database, takes it over. We checked this on a copy of C8's clock
tree database. The range was set on slice 7's ``inst_valid`` net in one run
and the database written, and in a second run the global router laid that
net on M6 (81 um) and M7 (19 um), with only the pin stacks below. The same
net without the range went on M2 to M5. In C9's routed top all 954 nets
between these pins and their drivers carry the range, those of the buffers
that later repairs added among them.

C9 is ``make final-top-compact`` with ``SLICE_VIEW_STAGE=6_final`` on C8's
routed slice and views. The changed settings restarted the top at the
floorplan, and its global placement came out byte-equal to C8's, so C9
differs from C8 from placement repair on. Since C8 the compact top also
takes the trunk rule hooks (``flow/trunk_rule_off.tcl``,
``flow/trunk_rule_on.tcl``). To tell the two changes apart, C10 is the same
flow without the broadcast hook, from the same global placement. It ran
first as a trial in a folder of its own and then, once the hook was turned
off in the settings, as ``make final-top-compact``. Both gave the same
figures.

================================  ==============  ==============  ==============
Figure                            C8              C9 (M6, trunk)  C10 (trunk)
================================  ==============  ==============  ==============
Broadcast wire on M6 and M7       44.5%           99.1%           39.7%
Broadcast route guides on M6, M7  27.0%           89.1%           23.5%
Cells (without taps and fill)     59,052          58,678          58,690
Timing repair buffers             32,954          32,605          32,592
Hold buffers                      7,214           7,028           6,736
Setup at SS, top alone (ps)       +1.4            -13.5           +7.6
Setup at FF, top alone (ps)       +271.9          +273.9          +260.2
Hold at SS / FF, top alone (ps)   +36.4 / +12.8   +36.2 / +12.8   +33.4 / +11.1
Flat setup at SS (ps)             +1.0            -13.9           +15.8
Flat hold at SS / FF (ps)         +23.6 / +8.2    +23.6 / +8.2    +23.6 / +8.2
Routed repair's own setup (ps)    +11.6           +9.0            +12.5
Overflow, first route (tracks)    40              65              41
Overflow after repair (tracks)    63              57              25
DRC (router)                      0               0               0
================================  ==============  ==============  ==============

The broadcast rows are the share of these nets' routed wire and of their
route guides (``route.guide``) on M6 and M7. The rest of C9's guides are the
stacks into the pins.

The hold on M6 worked as a routing step and failed as a timing fix. C9 misses
setup at SS by 13.5 ps, where C10 keeps +7.6 ps, and its latest pins are
those that the hook moved. Arrivals at slices 0 and 7 (``make
budget-pins-compact``, from the mean clock of the top's registers, 642.8,
642.4 and 649.1 ps), against 950 ps:

================  ======================  ======================  ======================
Pins              C8, slice 0 / 7         C9, slice 0 / 7         C10, slice 0 / 7
================  ======================  ======================  ======================
``st_array``      867.3 / 911.0           904.0 / 920.4           901.0 / 884.9
``st_way``        903.4 / 927.5           936.2 / 945.6           886.1 / 895.6
``st_buffer``     892.1 / 923.0           918.6 / 910.7           856.3 / 875.2
``st_buffer_id``  893.4 / 897.7           905.3 / 908.2           880.1 / 897.6
``inst_*``        944.6 / 946.1           940.2 / 958.3           918.3 / 902.6
``vic_*``         932.2 / 920.5           968.9 / 970.8           910.2 / 913.9
================  ======================  ======================  ======================

``ev_ready`` reaches no slice pin. Its worst path keeps +7.0 ps in C8,
+35.4 ps in C9 and +7.6 ps in C10.

The time goes into the repeaters along the north band's lowest rows. C9's
worst path, from ``u_table.g_entry[20].u_entry.way[3]`` to ``vic_way[3]`` of
slice 7, spends 81 ps in the register, 483 ps in 17 gates near the strip's
centre and 386 ps in nine buffers over the 306 um to slice 7, about 1 ps/um:

::

  18.9 1218.4 v _31584_/Y (INVx2_ASAP7_75t_SL)
  39.5 1257.9 v rebuffer9474/Y (BUFx3_ASAP7_75t_L)
  ...
  38.9 1598.6 v load_slew31877/Y (BUFx3_ASAP7_75t_SL)
   5.5 1604.2 v u_slice7/vic_way[3] (l1d_slice)
        -13.5   slack (VIOLATED)

The buffers stand about 44 um apart, as in C8 and C10 on the same route,
but they are BUFx3 to BUFx5 throughout, where C8 and C10 mix in BUFx6f to
BUFx12f, and a stage takes 43 ps on average against 34 to 36 ps. The wire
between two buffers adds 2 to 6 ps on any layer. The M6 segments carry 0.18
to 0.21 fF/um, about half of it coupling, within the range of C8's segments
on M2 to M6 (0.14 to 0.26 fF/um), so M6 gave no lighter load. At this
spacing the buffer's drive, not the wire's resistance, sets the delay, and
M6's lower resistance gains nothing. C10's ``inst_valid`` to slice 7 takes
10 buffers of 27 ps each, about 0.7 ps/um. The routed repair also read C9
better than final timing does (+9.0 ps against -13.5 ps, a gap of 22 ps
against 10 ps in C8 and 5 ps in C10). It prices exactly only the nets that
can decide timing and takes the others' coupling as ground, which fits a
bundle that couples more, but this was not traced further. The 0.35 ps/um
of the budget notes would need longer spacing with stronger repeaters, and
no setting of the repair was tried for it.

Hold buffers by class (``make hold-classes-compact``), with T21's from the
record Closure at margin:

=====================================  ======  ======  ======  ======
Class                                  T21     C8      C9      C10
=====================================  ======  ======  ======  ======
Inputs: load ports                     1,171   1,236   1,370   1,435
Inputs: store port                     1,118   1,200   1,455   1,402
Inputs: allocation port                389     447     647     438
Inputs: fill and eviction ports        5       18      23      27
Scan links, Q to SI                    428     388     433     379
Scan links from scan ports             11      22      22      27
Top registers, paths from ports        345     403     491     427
Top registers, from registers only     1,327   703     502     523
Slice pins: fill data from ports       377     307     215     230
Slice pins: scan inputs from ports     89      94      104     99
Outputs: load data                     1,299   1,314   1,115   1,028
Outputs: eviction port                 906     802     480     527
Scan outputs and the rest              362     280     171     194
All                                    7,827   7,214   7,028   6,736
=====================================  ======  ======  ======  ======

The flow's logs give where they were added:

=============================  ======  ======  ======
Stage                          C8      C9      C10
=============================  ======  ======  ======
Clock tree                     2,187   2,344   2,187
After global routing           3,953   4,349   4,146
Routed repair                  1,074   338     402
=============================  ======  ======  ======

The trunk hooks act from global routing on, so the step from C8 to C10
(478 fewer) is theirs. As in T22 (record Closure at margin, Outputs and
paths into the west half), the outputs and the register class lost buffers
(561 and 180) and the load and store inputs took about 400 more, but the
total fell by 7% where T22's fell by 30%. The step from C10 to C9 (292 more)
comes with the broadcast hold: 157 at the clock tree, where nothing else
differs, 203 after global routing, most of them on the allocation port's
inputs (+209), and 64 fewer in the routed repair. C10 holds 1,091 fewer than
release 1.0's T21.

C9's first global route ended 65 tracks over, against 40 in C8 and 41 in
C10, all on edges with free tracks, and both layouts routed without
violations. In C9's routed picture M6 runs solid along the
north band's lowest rows from the centre to both ends of the row. The
picture committed with this record is C10's.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

``make checks-compact`` on C9 failed on flat timing alone (setup -13.9 ps at
SS, TNS -49.1 ps). The floorplan, SLVT and scan targets of both routed
levels passed, every chain shifted (8 in the slice and 76 in the top with its
slices), and the reset run passed. ``make handoff-compact`` collected the 17
files, with the budgets now taken from the section Compact slice budgets.

On C10, the committed flow, every check passed. Flat timing keeps +15.8 ps
of setup at SS and +8.2 ps of hold at FF, with the levels' clock means
10.7 ps apart at SS and 6.0 ps at FF, and the shift mode +3,933.6 ps of
setup. The chains and the reset run passed as on C9. ``make
handoff-compact`` then collected C10's 17 files in place of C9's.

Hold on M6 stays off
~~~~~~~~~~~~~~~~~~~~

The hook and its settings stay in the flow behind ``BROADCAST_ON_M6``
(``flow/compact/gairdner_l1d/config.mk``), off. C10 brings every slice pin
group at slices 0 and 7 in by 918 ps without it, 32 ps inside the 950 ps
budget, so the budget stands (the notes move it to 970 ps only for arrivals
after 920 ps). Its worst top path is ``ev_ready`` into eviction lane 3's output registers
at +7.6 ps, under the routed repair's 10 ps margin, where C9, with
``ev_ready`` on M6, kept +35.4 ps on that port.

Not done
~~~~~~~~

* No sign-off run. Memory was reserved for another sign-off run.
* Repeaters of longer spacing and more drive, or a wider wire, for the held
  nets were not tried, nor a hold of ``ev_ready`` alone.
* The gap between the routed repair's view and final timing was not traced
  to its nets.
* The slice was not laid out again, and the top is one global placement
  (C8's) with no seed varied.
* The budget notes (M6 for the late broadcasts) still plan these nets on M6
  and were not changed.
