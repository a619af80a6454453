Layout ECO of the late change
=============================

Run E1. The late change of the specification (same-cycle store merge, the
interface document's Same-cycle store merge (ECO)) was laid out as an ECO on
the routed databases of the release build of ca8ce88 (slice F5, top T21).
``make eco-rtl sim-eco synth-eco eco-slice eco-views eco-top`` ran in a
clone of commit 500d0fb, on a copy of that build's folder, with the base's
final databases given to make as old so that it left them as they were.
The sign-off runs used the configurations of 15305aa (slice) and 4a03d99
(top), which add the frozen check's exceptions, the workload run and the
slice's report to those of 500d0fb.

Changed netlist
---------------

The patch (``eco/same_cycle_merge.patch``) changes two modules of the slice
and adds no flop, pin or stage. Synthesis of the patched slice gives 16,515
cells against the frozen 16,265. The layout update needs every register and
chain link of the changed netlist to pair with the base's, so the changed
netlist first gets the base's scan flops and its eight chains, flop by flop
in the base's order, read from the routed base (``flow/eco_chains.tcl``,
``flow/eco_netlist.tcl``). A null ECO (the base's own synthesized netlist
through the same two steps) changed no cell and no net.

Slice
-----

The routed base's fill is removed and its cells are locked, the router's
layout update takes on the changed netlist, and detailed routing wires the
nets that it cut or made (``flow/eco_layout.tcl``)::

    [INFO ECO-0020] Of 11998 inputs of registers, blocks and output ports 195 get another signal.
      317 gates of the new netlist come, 0 signals are mended by a few gates, 7 inputs of gates move.
      The solver proved 1914 nets equal and gave up on 0.
    [INFO ECO-0023] Of 20865 cells 30 go and 362 come; 199 pins of cells that stay change nets; 752 nets have other pins.
    [INFO ECO-0033] 20835 of 20865 cells keep their places, 19995 of 20415 nets their wires,
      and 608 nets go on from parts of theirs. Run detailed_route.
    ECO cells: 19668 in the base, 20021 after, 381 added, 28 removed, 2.08% changed; 1 resized, 2 moved

Detailed routing ended with no violation. The sign-off command's frozen
check counts the same: 381 cells added, 28 removed, 1 resized and 2 moved,
with 882 nets routed again. The change is 409 cells added and removed, 2.08%
of the base's 19,668 routed cells (limit 3%, 590 cells). The two moved cells
are base names that the update gave to new gates elsewhere, since the
base's cells were locked, and the frozen check lists them with the 28
removed ones.

The picture shows the added cells in green over the outlines of every cell
(``doc/images/l1d_slice_eco.png``, drawn by ``make picture-eco`` from the
changed slice of release 1.0, whose layout equals this run's). Most of them
lie in the northern third of the slice, beneath its north pins, with a
cluster near the centre of the logic area and a few others scattered below.

.. image:: ../doc/images/l1d_slice_eco.png
   :width: 50%

An earlier form of the patch, which held off the buffer and beat terms of
the select instead of replacing the selected byte in front of the column
register, changed 727 cells added and 316 removed (5.30%) on the same base
in a trial run, because synthesis then rebuilt the whole select.

Top
---

The top's netlist and layout did not change. Timed on the changed slice's
views, one corner a session with the base's parasitics
(``flow/eco_top.tcl``)::

    ECO top WC: setup 10.4 ps, hold 33.7 ps
    ECO top BC: setup 265.5 ps, hold 10.6 ps

against +10.9 ps and +10.6 ps on the base's own views. The slice's abstract
is the same as the base's. The final report and GDS merge of the top then
took the changed slice's GDS.

Checks of the changed design
----------------------------

The sign-off command passed the changed slice, with the changed-cell goal,
after a first run had failed on the frozen check's 30 changes (listed since
under ``except``), on power and drop (its workload run carries ``+eco=1``)
and on the record, which had no row for the changed design::

    SIGNOFF PASS l1d_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: synth_cells=16515 cell_area_um2=2811.6 power_mw=41.385 setup_slack_ns=0.036443 hold_slack_ns=0.003905 eco_changed_cells=409
    frozen: outline, pins, pin order and placement pass; cells_added 381, cells_removed 28, cells_resized 1, cells_moved 2, nets_rerouted 882

The run was made in a clone with no locked limits beside it, so its lock
check had nothing to compare, and with ``--record``. The slice's figures
against the base: setup +36.4 ps against +35.7 ps (both on the fill data
port paths), hold +3.9 ps against +3.8 ps at FF, 2,811.6 against 2,775.9 um2
of cells and 41.4 against 41.3 mW.

``make eco-checks`` on the same database::

    Flat timing func slow: setup 11.2 ps (TNS 0.0), hold 29.3 ps (TNS 0.0)
    Flat timing func fast: setup 282.6 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Flat timing shift slow: setup 3726.9 ps (TNS 0.0), hold 29.3 ps (TNS 0.0)
    Flat timing shift fast: setup 4740.7 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Clock arrival func slow: top 603.0 ps (556.7 to 623.5, 3694 registers), slices 594.9 ps (559.6 to 628.7, 21584 registers), -8.1 ps apart
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

Load select path
----------------

``make worst-paths`` on copies of the changed databases gives the select
path into the column register before and after the change, on the flow's
extracted parasitics:

=====================================  ==========  ==========
Path at SS (ps)                        Base        Changed
=====================================  ==========  ==========
Memory into the column register        +631.9      +571.8
Any start into the column register,    +136.4      +14.0
slice alone
The same, flat                         +136.4      +14.1
=====================================  ==========  ==========

The worst path in the changed slice runs from ``line_b_q`` through the new
buffer ID compare and the byte replacement into ``col_data``. The new gate
in front of the register, placed by the layout update in a free site, took
79 ps at SS. The same path reads +41.8 ps on the sign-off command's own
parasitics of the slice, whose worst setup path stays on the fill data
ports, against +14.0 ps on the flow's. Either way the path meets, with no
stage added and no pin budget changed.

The two extractions differ on every net, not only on the update's. We
extracted the base slice's final DEF of the release build of ca8ce88 again
with the router, with the same LEF files and rules as the sign-off command's
script, and compared the total capacitance of each net in three SPEF files:

==============================================  =================  ==========
Extraction of the base slice (20,415 nets)      Sum of net caps    Against
                                                                   sign-off
==============================================  =================  ==========
Flow's final report (``6_final.spef``)          37.48 pF           +7.9%
Router on the DEF, as the sign-off script       37.48 pF           +7.9%
Sign-off command (``parasitics/SS.spef``)       34.74 pF
==============================================  =================  ==========

The router gives the flow's figures net for net from the DEF alone, so the
layout is read the same way and the difference lies in the two builds of
the extraction. The sign-off command's gives less capacitance on nearly
every net, about 2 fF on a 25 fF net. The changed slice shows the same
(39.51 against 36.62 pF). A path whose delay is mostly wire therefore reads
faster at sign-off than in the flow. We take it that the changed select
path, with its new gates in free sites away from their fan-in, carries more
wire than the base's worst column path, but the wire share of either path
was not measured. The flow's figure is the more pessimistic of the two.

Not done
--------

* The changed top's sign-off run (``signoff/gairdner_l1d_eco.toml``, with
  the configuration of 4a03d99 and ``--record``) passed 28 checks and failed
  one::

      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  drc          3 of 3 items passed, 4080 s
      SIGNOFF FAIL gairdner_l1d_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, faults, record
      run error frozen.start is the final layout itself

  The top needs no edit, so its DEF and netlist equal the base's byte for
  byte, and the command's frozen check refuses such a start. The item now
  stands in ``signoff/pending`` as a ``tool:`` row, with which a run of the
  frozen check alone reads it as open, and ``make eco-top`` compares both
  files with the base's in its place (seen to fail on a copy with its die
  area changed). The whole run was not made again, so the changed top is
  open. Its slack equals the base top's on the changed views (setup
  +32.5 ps at SS, hold +9.1 ps at FF).
* ``make signoff`` does not build the changed design yet: it was built with
  ``make eco-slice eco-views eco-top eco-checks`` on a copy of the release
  build. The hand-off of the changed design and release 1.0 have not
  started.
