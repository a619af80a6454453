Compact sign-off
================

The sign-off command ran on the compact derivative's routed slice of C8 and
top of C10 (``runs/compact_route.rst``), in the build of those runs at
58e8f4b, one level after the other on fourteen threads, and both levels
passed. These were the first
sign-off runs of the derivative. Release 2.0 later ran ``make
signoff-compact --release`` from a clean checkout of a6e108c, rebuilt both
layouts unchanged and passed both levels and the own checks with the same
figures (``runs/release.rst``).

Slice
-----

A first run of ``signoff/l1d_slice_compact.toml`` (six threads, beside
another sign-off run) passed 29 checks and failed ``record``::

    error run: runs/signoff.csv has no row for l1d_slice_compact: run once with --record, and commit it

A new level has no row of figures to be compared with, so the second run
took ``--record``, which wrote the rows that ``runs/signoff.csv`` now holds,
and gave::

    SIGNOFF PASS l1d_slice_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpts::

    slack    setup/func/SS pass 0.026169 ns (at least 0), fill_data[38] to fill_data_q[38]$_DFF_P_/D
    slack    hold/func/FF pass 0.007347 ns (at least 0), g_entry[13].u_entry.data[25]$_DFFE_PP_/QN to g_entry[11].u_entry.data[30]$_DFFE_PP_/SI
    clocks   port_skew/func/SS/clk pass 0.012218 ns (at most 0.0588), 0 of 2557 port registers over
    ir       drop/VDD pass 0.30357 % (at most 0.5), 2.12 mV at clkbuf_leaf_59_clk (74.817, 80.73)
    ir       drop/VSS pass 0.32886 % (at most 0.5), 2.3 mV at clkbuf_leaf_41_clk (11.016, 32.94)
    power    total pass 41.44 mW on the run test=workload,eco=1, mode func, corner TT
    mutants  all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants  control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    rebuilt  handoff/compact/l1d_slice.lef pass equals build/compact/handoff/l1d_slice.lef
    goals    die_area_um2 pass 8375 (at most 8410)

=================================  =============  =============
Figure, sign-off                   F5 (base)      C8 (compact)
=================================  =============  =============
Setup at SS (ps)                   +35.7          +26.2
Hold at FF (ps)                    +3.8           +7.3
Drop VDD / VSS (%, limit 0.5)      0.295 / 0.333  0.304 / 0.329
Power, workload, TT (mW)           41.3           41.4
Die area (um2)                     8,376          8,375
Wire length (um)                   194,678        194,750
=================================  =============  =============

The worst setup path is a fill data pin into its register, as in the base.
The compact slice's worst VDD point is a clock leaf buffer in the rows above
the columns, and its drop stays within 0.01 points of the base's.

Top
---

The top's run took ``--record`` from the start, over the compact slice's
passing report, and took 44 minutes::

    SIGNOFF PASS gairdner_l1d_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts::

    slack    setup/func/SS pass 0.013412 ns (at least 0), ev_ready to u_evict.g_data_lane[3].out_q[59]$_DFF_P_/D
    slack    hold/func/FF pass 0.010822 ns (at least 0), u_table.g_entry[19].u_entry.line[31]$_DFFE_PP_/QN to u_table.g_entry[6].u_entry.line[32]$_DFFE_PP_/SI
    clocks   port_skew/func/SS/clk pass 0.045809 ns (at most 0.0588), u_mq.alloc_victim_addr[6]$_DFF_P_/CLK at 0.5937, mean 0.6396; 0 of 1561 port registers over
    clocks   port_skew/func/FF/clk pass 0.02965 ns (at most 0.0588), 0 of 1561 port registers over
    ir       drop/VDD pass 2.0627 % (at most 2.5), 14.4 mV at u_slice1 (459.261, 53.007)
    ir       drop/VSS pass 2.491 % (at most 2.5), 17.4 mV at load_slew29320 (260.172, 99.36)
    power    total pass 355.5 mW on the run test=workload,eco=1, mode func, corner TT
    mutants  all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants  control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    levels   l1d_slice pass build/signoff/l1d_slice_compact/report.json says PASS
    goals    die_area_um2 pass 1.3342e+05 (at most 1.35e+05)
    note: the deck ran on 279 of the die's 1394 windows; --seed draws others

======================================  ==============  ==============
Figure, sign-off                        T21 (base)      C10 (compact)
======================================  ==============  ==============
Setup at SS (ps)                        +32.5           +13.4
Hold at FF (ps)                         +9.4            +10.8
Port skew SS / FF (ps, limit 58.8)      47.0 / 31.8     45.8 / 29.7
Drop VDD / VSS (%, limit 2.5)           1.71 / 1.88     2.06 / 2.49
Power, workload, TT (mW)                351.8           355.5
Die area (um2)                          177,586         133,416
Cell area (um2)                         6,056           6,622
Wire length (um)                        775,702         858,040
======================================  ==============  ==============

The worst setup path is ``ev_ready`` into eviction lane 3's output
registers, at +13.4 ps against the flow's +7.6 ps. The VSS drop, 2.49%,
is 0.01 points inside the top's share. The plan estimated 2.5 to 2.9% for
the three-row bump model (design review, Review of the compact derivative,
C5), and its worst point is a repeater at x = 260 um in the north band's
first row above the slices, beside the west end of the keep-out, where the
rail vias are thinned. Port skew kept 13 ps of its limit where the review
(C8) estimated 2 to 3 ps. The control survivor is the changed top's mutant
of release 1.0.1 (``ev_`` outputs while ``ev_valid`` is low).

The deck ran on a sample of 279 of the compact top's 1,394 windows, and no
further seed had finished when this record was written.

Not run
-------

* The VSS drop keeps 0.01 points of its share, and no change of the grid
  was tried.
* The DRC deck's further draws of the compact top are in
  ``runs/drc_seeds.rst``. Windows that no draw took are unchecked.
