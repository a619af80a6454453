Release builds
==============

``make signoff`` builds both levels from a clean checkout to GDS, writes the
slice's views from its routed layout, collects the hand-off views, runs the
sign-off command on each level and then the project's own checks. From
52f24a0 on it also lays out, hands off and judges the changed design (ECO).
Each build ran in a fresh clone with an empty build folder, and laid out on
eight threads.

Commit 09578fa
--------------

The first release build ran the flow of T10. It built the slice, its views
and the top, and the sign-off command passed the slice
(``SIGNOFF PASS l1d_slice``, 28 checks). On the top it had passed 26 checks
when the build was stopped during the DRC deck, to free the machine for the
release build of the clock trunk below. Its top and its own checks were
therefore not finished, and nothing of it is quoted elsewhere.

Commit 3eaadca
--------------

The second release build ran the flow with the clock trunk. It rebuilt the
slice of F5 and the top of T13 unchanged: the same cells (19,668 and
59,098), the same slack of the routed repair (+12.5 ps setup and +11.1 ps
hold on the top's own constraints), the same 37 tracks of global-route
overflow and the same 100 chain cells. Runs F5 and T13 were made on eight and
four threads, so the layouts do not depend on the thread count here.

The sign-off command passed both levels::

    SIGNOFF PASS l1d_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gairdner_l1d: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's report::

    setup/func/SS pass 0.012732 ns (at least 0), ev_ready to u_evict.g_data_lane[2].out_q[43]$_DFF_P_/D
    hold/func/FF pass 0.011107 ns (at least 0), u_load1.ppn_next_q[14]$_DFF_P_/QN to u_load1.addr_q[8]$_DFF_P_/SI
    port_skew/func/SS/clk pass 0.026184 ns (at most 0.0588), u_align0.data[76]$_SDFF_PP0_/CLK at 0.6739, mean 0.7001; 0 of 1556 port registers over
    drop/VDD pass 1.7154 % (at most 2.5), 12 mV at u_slice1 (510.57, 66.507)
    drop/VSS pass 2.4419 % (at most 2.5), 17.1 mV at load_slew30548 (601.695, 123.66)
    power total pass 353.6 mW on the run test=workload, mode func, corner TT
    note: the deck ran on 361 of the die's 1805 windows; --seed draws others

The project's own checks then passed: the final layout targets of both
levels (``make check-final``; SLVT 2.2% and 8.1%, utilization 56.3% and
42.1%), flat timing in both modes at SS and FF, the scan shift through the 8
chains of the slice and the 76 of the top, and the four-state reset run. The
build ended with exit status 0::

    Flat timing func slow: setup 16.3 ps (TNS 0.0), hold 29.2 ps (TNS 0.0)
    Flat timing func fast: setup 263.2 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Flat timing shift slow: setup 3270.4 ps (TNS 0.0), hold 29.2 ps (TNS 0.0)
    Flat timing shift fast: setup 4484.4 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Clock arrival func slow: top 723.2 ps (697.2 to 738.8, 3694 registers), slices 717.5 ps (689.3 to 738.0, 21584 registers), -5.7 ps apart
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

The sign-off command's record check compared both levels with
``runs/signoff.csv``, which holds the figures of F5 and T10, and found every
figure within 2%. The file was not written again.

=======================================  ==========  ==========
Top figure                               T10         T13
=======================================  ==========  ==========
Sign-off setup, func, SS (ps)            +28.1       +12.7
Sign-off hold, func, FF (ps)             +10.9       +11.1
Port skew at SS (ps, limit 58.8)         16.7        26.2
Drop VDD / VSS (%, limit 2.5)            1.72/1.97   1.72/2.44
Power at TT, workload (mW)               353.3       353.6
Routed cells                             58,840      59,098
Wire length (um)                         793,150     798,545
=======================================  ==========  ==========

The VSS drop rose by 0.47 points at the same place as in T10, the lowest row
of the north band at x = 600 um. That row lies under the centre keep-out,
whose rail vias were thinned so that the band's wires can pass (review case
D5), and the trunk's split, its leaves, the slices' and top's buffers and
most chain cells now stand in the first rows above the slices, where they
draw their current every cycle. The margin to the 2.5% share is 0.06 points.
Raising the trunk by a few rows, or keeping the full via stacks under its
cells, would take it back; neither was tried.

The DRC deck ran on a sample of 361 of the die's 1,805 windows, as it does
for a die of this size, so the other windows are unchecked.

Commit 54e61d1
--------------

The third release build ran the flow of T17 (the wide trunk, the early port
branches and the layout constraints without the extra hold). It built the
slice of F5 and a top (T19), and the sign-off command passed the slice
(``SIGNOFF PASS l1d_slice``, 27 checks; the build ran in a folder with no
locked limits beside it, so the lock check had nothing to compare). It was
stopped during the top's sign-off run, to add the chain order of T20, and
nothing of it is quoted elsewhere.

Commit ca8ce88
--------------

The fourth release build ran the flow with the chains ordered by clock
branch, in a clone beside the locked limits, with ``make signoff
SIGNOFF_ARGS=--record``. It rebuilt the slice of F5 unchanged (the same
19,668 cells and netlist) and built the top of T21, the layout of T20 (the
same 53,781 cells and 7,827 hold buffers). It took 123 minutes and ended with
exit status 0. This commit and its routed databases (``build/l1d_slice``
and ``build/gairdner_l1d``, results of the variant ``base``) are the base of
the late change, on which the ECO of ``runs/eco.rst`` is laid out.

The sign-off command passed both levels, with the locked die-area goals::

    SIGNOFF PASS l1d_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gairdner_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not applicable because the run wrote its figures to
``runs/signoff.csv`` (``--record``), which the next commit holds. Excerpts
of the top's report::

    setup/func/SS pass 0.032458 ns (at least 0), u_mq.alloc_addr[15]$_DFF_P_/QN to u_table.g_entry[9].u_entry.close_count[1]$_SDFF_PP0_/D
    hold/func/FF pass 0.00938 ns (at least 0), fill_data[144] to u_slice2/fill_data[16]
    port_skew/func/SS/clk pass 0.047029 ns (at most 0.0588), u_store.g_data_lane[1].data_q[34]$_DFF_P_/CLK at 0.547, mean 0.5941; 0 of 1557 port registers over
    slew/func/TT pass 24.719 ps (at most 60), u_table.g_entry[26].u_entry.line[37]$_DFFE_PP_/CLK; 0 of 3694 pins over
    drop/VDD pass 1.7149 % (at most 2.5), 12 mV at u_slice1 (510.57, 66.507)
    drop/VSS pass 1.8797 % (at most 2.5), 13.2 mV at load_slew23058 (597.942, 123.66)
    power total pass 351.8 mW on the run test=workload, mode func, corner TT
    die_area_um2 pass 1.7759e+05 (at most 1.7759e+05)
    note: the deck ran on 361 of the die's 1805 windows; --seed draws others

The project's own checks then passed::

    pass  SLVT share  425 of 19668 cells, 2.2%, target at most 32.0%
    pass  SLVT share  5012 of 53781 cells, 9.3%, target at most 32.0%
    Flat timing func slow: setup 11.2 ps (TNS 0.0), hold 28.8 ps (TNS 0.0)
    Flat timing func fast: setup 283.0 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Flat timing shift slow: setup 3727.6 ps (TNS 0.0), hold 28.8 ps (TNS 0.0)
    Flat timing shift fast: setup 4741.1 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Clock arrival func slow: top 603.0 ps (556.7 to 623.5, 3694 registers), slices 594.3 ps (559.5 to 627.6, 21584 registers), -8.7 ps apart
    Clock arrival func fast: top 362.6 ps (331.1 to 378.0, 3694 registers), slices 359.5 ps (335.4 to 383.7, 21584 registers), -3.1 ps apart
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

=======================================  ==========  ==========
Top figure                               T13         T21
=======================================  ==========  ==========
Sign-off setup, func, SS (ps)            +12.7       +32.5
Sign-off hold, func, FF (ps)             +11.1       +9.4
Port skew at SS (ps, limit 58.8)         26.2        47.0
Drop VDD / VSS (%, limit 2.5)            1.72/2.44   1.71/1.88
Power at TT, workload (mW)               353.6       351.8
Routed cells                             59,098      53,781
Hold buffers                             12,689      7,827
Standard-cell area (um2)                 6,505.8     6,056.3
Wire length (um)                         798,545     775,702
=======================================  ==========  ==========

The worst VSS point moved from the trunk's cells under the keep-out to a
repeater of the band at x = 598 um, in the first row above the slices, at
1.88%, near T10's 1.97%. The port skew rose by the 30 ps of the early port
branches and stays inside its limit. The hold at FF ends on a fill data
path into a slice at the repair's margin less the difference between the
flow's and sign-off's extraction.

While the sign-off run went on, a trial in another folder that shared the
build's files through hard links remade some of the build's intermediate
files (the top's placement and the slice's fill stage). The files that the
sign-off command and the project's own checks read (final DEF, GDS, netlists,
parasitics, synthesized netlists and the slice's views) were not among them,
and their dates were set back into the flow's order before the own checks
ran, so that nothing was built again. The DRC deck ran on a sample of 361 of
the die's 1,805 windows, as it does for a die of this size, so the other
windows are unchecked.

Commit 52f24a0 (release 1.0)
----------------------------

Release 1.0 is the fifth release build and the first of the changed design.
It ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone beside the
locked limits, with the target of 52f24a0: the layout and the base's
hand-off on eight threads, then the base's slice, top and own checks on
seven cores while the changed design was laid out, handed off and judged on
the other eight. The layout of both designs and both hand-offs took
9 minutes.

A first build of the same commit was stopped by a restart of the machine
during the tops' sign-off runs, and nothing of it is quoted here but the
comparison of its GDS files (``doc/handoff.rst``).

It rebuilt the base unchanged: the DEF files, netlists, parasitics and
slice views of both levels have the same checksums as those of the release
build of ca8ce88 (``doc/handoff.rst``). The changed slice repeated run E1::

    ECO cells: 19668 in the base, 20021 after, 381 added, 28 removed, 2.08% changed; 1 resized, 2 moved
    ECO top WC: setup 10.4 ps, hold 33.7 ps
    ECO top BC: setup 265.5 ps, hold 10.6 ps
    ECO top: DEF and netlist equal to the base's

Both tops' sign-off runs cut their DRC windows at the same time, and the
kernel's out-of-memory killer stopped the changed top's run, which then held
17 GB. The other runs went on, and ``make signoff`` ended with exit status 1.
The changed top's run was made again alone in the same build folder, on the
same eight cores, with the same arguments. Since then ``make signoff`` judges
the tops one after the other (ba88cb1); that form has not been run in full.

The sign-off command, with ``--release``, gave::

    SIGNOFF PASS l1d_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS gairdner_l1d: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS l1d_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL gairdner_l1d_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The changed top fails on the fault of the command that ``signoff/pending``
lists (``gairdner_l1d_eco:frozen:run``), which a release run does not
excuse::

    run error frozen.start is the final layout itself

Excerpts of the four reports::

    l1d_slice       setup/func/SS pass 0.035684 ns (at least 0), fill_data[60] to fill_data_q[60]$_DFF_P_/D
    l1d_slice       hold/func/FF pass 0.003845 ns (at least 0), fill_data[15] to fill_data_q[15]$_DFF_P_/D
    l1d_slice       handoff/l1d_slice_budgets.csv pass equals build/handoff/l1d_slice_budgets.csv
    l1d_slice       scan_chains_swapped pass the command exited with 2 and printed 'FAIL chain 2: starts at scan_in[5]'
    gairdner_l1d    setup/func/SS pass 0.032458 ns (at least 0), u_mq.alloc_addr[15]$_DFF_P_/QN to u_table.g_entry[9].u_entry.close_count[1]$_SDFF_PP0_/D
    gairdner_l1d    hold/func/FF pass 0.00938 ns (at least 0), fill_data[144] to u_slice2/fill_data[16]
    gairdner_l1d    drop/VSS pass 1.8797 % (at most 2.5), 13.2 mV at load_slew23058 (597.942, 123.66)
    gairdner_l1d    fill_credit_no_reset pass the command exited with 2 and printed ': fill_credit is x'
    l1d_slice_eco   eco_changed_cells pass 409 (at most 590)
    l1d_slice_eco   placement pass 0 changes
    l1d_slice_eco   setup/func/SS pass 0.036443 ns (at least 0), fill_data[60] to fill_data_q[60]$_DFF_P_/D
    l1d_slice_eco   hold/func/FF pass 0.003905 ns (at least 0), fill_data[15] to fill_data_q[15]$_DFF_P_/D
    l1d_slice_eco   handoff/l1d_slice_budgets.csv pass equals build/handoff/eco/l1d_slice_budgets.csv
    gairdner_l1d_eco setup/func/SS pass 0.032458 ns (at least 0), u_mq.alloc_addr[15]$_DFF_P_/QN to u_table.g_entry[9].u_entry.close_count[1]$_SDFF_PP0_/D
    gairdner_l1d_eco hold/func/FF pass 0.009144 ns (at least 0), fill_data[144] to u_slice2/fill_data[16]
    gairdner_l1d_eco total pass 352.3 mW on the run test=workload,eco=1, mode func, corner TT
    gairdner_l1d_eco l1d_slice pass build/signoff/l1d_slice_eco/report.json says PASS

The project's own checks passed on both designs::

    pass  SLVT share  425 of 19668 cells, 2.2%, target at most 32.0%
    pass  SLVT share  5012 of 53781 cells, 9.3%, target at most 32.0%
    Flat timing func slow: setup 11.2 ps (TNS 0.0), hold 28.8 ps (TNS 0.0)
    Flat timing func fast: setup 283.0 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

and on the changed design (``make eco-checks``)::

    Flat timing func slow: setup 11.2 ps (TNS 0.0), hold 29.3 ps (TNS 0.0)
    Flat timing func fast: setup 282.6 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Flat timing shift slow: setup 3726.9 ps (TNS 0.0), hold 29.3 ps (TNS 0.0)
    Flat timing shift fast: setup 4740.7 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

The changed top's mutants check passed with 29 of 30 and 19 of 20 caught.
Its survivor 14 (``buffer_await`` bit 55, line buffer 27's second beat,
stuck at 1 in ``l1d_fill_check``) is caught by ``+test=regs``, which sends a
beat that no buffer awaits for every ID, but that run was not among the
twelve of the changed design's configurations. Commit 657f80b puts it in place of
``+test=random +seed=3``, and a run of the function checks alone (``--only
design,bench,coverage,mutants``) at both changed levels then caught 30 of 30
and 19 of 20 at the top, and 29 of 30 and 20 of 20 at the slice as before.
The gate-level runs of the new list (``--only gatesim``, 24 of 24 at each
changed level) passed on the synthesized and routed netlists of this build.

The DRC deck ran on 361 of the top's 1,805 windows at both tops, and on
36 of the slice's 88. The other windows are unchecked on that draw. Four further draws of each
top (seeds 2 to 5) passed, which leaves 825 windows of each top unchecked
(``runs/drc_seeds.rst``).

Commit f7aafed: the tops one after the other
--------------------------------------------

Since ba88cb1, ``make signoff`` judges the two tops one after the other on
all fifteen cores (``release-judge-tops``), where release 1.0 ran them side
by side and lost the changed top's run to the kernel's out-of-memory killer.
We ran that target alone in a clone of f7aafed whose build folder was
release 1.0's, after its reports had been copied aside, so its layouts,
views and slice reports were those of 52f24a0::

    make release-judge-tops SLICE_VIEW_STAGE=6_final SIGNOFF_ARGS=--release

It took 130 minutes, 68 for the base's top and 62 for the changed top, on
fourteen threads. Sampled every 30 seconds, the machine held 16 to 30 GB in
use in each top's first half hour, while most checks run at once, and about
12 GB for the rest, when the DRC deck runs alone. Two tops at once therefore
run out of memory early in their runs, not in the DRC windows as the record
of release 1.0 above supposed. The verdicts were those of release 1.0::

    SIGNOFF PASS gairdner_l1d: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL gairdner_l1d_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    error run: frozen.start is the final layout itself

The base top's 264 items have the same status and text as in release 1.0.
The changed top's differ only where its bench list changed in 657f80b:
``+test=regs`` passed on RTL and both netlists in place of ``+test=random
+seed=3``, and the mutants check caught 30 of 30 where release 1.0 caught
29 (mutant 14 survived there), and 19 of 20 control mutants as before::

    mutants/all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants/control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    setup/func/SS pass 0.032458 ns (at least 0), u_mq.alloc_addr[15]$_DFF_P_/QN to u_table.g_entry[9].u_entry.close_count[1]$_SDFF_PP0_/D
    hold/func/FF pass 0.009144 ns (at least 0), fill_data[144] to u_slice2/fill_data[16]

The control survivor is mutant 102 (``ev_`` outputs while ``ev_valid`` is
low), which the specification leaves unspecified. The frozen check was also
run alone (``--only frozen``) on the same layout and stopped the same way,
so its ``tool:`` row stays.

The rest of ``make signoff`` (layout, hand-offs, slices and the own checks)
was not run again at this commit: only the tops' part of the changed target
has run.

Commit fe900bb (release 1.0.1)
------------------------------

Release 1.0.1 ran ``make signoff SIGNOFF_ARGS=--release`` in a clean clone
of fe900bb beside the locked limits, with an empty build folder and an empty
home folder, from 01:30 to 04:32 UTC (181 minutes). Since release 1.0 the flow writes each
level's GDS without the merge's write times (``flow/gds_untimed.py``), and
the changed top's frozen row records the routed database as a start. No
input of the layout changed otherwise. The layouts and both hand-offs took
about 13 minutes, the slices' sign-off runs and the own checks of both
designs 30 minutes side by side, and the tops' runs 80 and 59 minutes one
after the other on fourteen threads.

It rebuilt both designs unchanged. The DEF files, netlists, parasitics,
views and constraints of both hand-offs have the sums of release 1.0, and
the GDS files equal release 1.0's with the write times masked. A build of
ad1c46e from an empty folder, which differs from fe900bb only in
``signoff/pending``, gave the same two manifests byte for byte, the GDS
files included (``doc/handoff.rst``).

The sign-off command, with ``--release``, gave::

    SIGNOFF PASS l1d_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS l1d_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gairdner_l1d: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL gairdner_l1d_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    error run: frozen.start is the final layout itself

The changed top fails only on the ``tool:`` row of ``signoff/pending``,
which a release run does not excuse. Every item of the three passing levels
has the status and text of release 1.0, except the lock check, which now
compares 13 locked files (the bench and the compact derivative's limits are
locked too) and the pending list against the locked one, and the changed
design's bench and gate-level items, where ``+test=regs`` stands in place of
``+test=random +seed=3`` since 657f80b. The changed top's 264 items match
the run of f7aafed in the same way, with 30 of 30 mutants caught, and its
frozen item is the only one that did not pass. ``make signoff`` ended with
exit status 2, from that item alone. Excerpts::

    l1d_slice      setup/func/SS pass 0.035684 ns (at least 0), fill_data[60] to fill_data_q[60]$_DFF_P_/D
    l1d_slice      hold/func/FF pass 0.003845 ns (at least 0), fill_data[15] to fill_data_q[15]$_DFF_P_/D
    gairdner_l1d   setup/func/SS pass 0.032458 ns (at least 0), u_mq.alloc_addr[15]$_DFF_P_/QN to u_table.g_entry[9].u_entry.close_count[1]$_SDFF_PP0_/D
    gairdner_l1d   hold/func/FF pass 0.00938 ns (at least 0), fill_data[144] to u_slice2/fill_data[16]
    gairdner_l1d   drop/VSS pass 1.8797 % (at most 2.5), 13.2 mV at load_slew23058 (597.942, 123.66)
    gairdner_l1d   total pass 351.8 mW on the run test=workload, mode func, corner TT
    l1d_slice_eco  eco_changed_cells pass 409 (at most 590)
    l1d_slice_eco  setup/func/SS pass 0.036443 ns (at least 0), fill_data[60] to fill_data_q[60]$_DFF_P_/D
    lock           files pass 0 of 13 locked files are missing or changed

The project's own checks passed on both designs, with the figures of
release 1.0::

    Flat timing func slow: setup 11.2 ps (TNS 0.0), hold 28.8 ps (TNS 0.0)
    Flat timing func fast: setup 283.0 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

and on the changed design flat timing gave setup +11.2 ps at SS and hold
+29.3 ps at SS and +10.1 ps at FF, with the same scan and reset results. No
sign-off figure moved, so ``runs/signoff.csv`` was not written again. The
DRC deck ran on the default draw of windows, as in release 1.0.

Commit a6e108c (release 2.0)
----------------------------

Release 2.0 is the compact derivative. It ran ``make signoff-compact
SIGNOFF_ARGS=--release`` in a clean clone of a6e108c beside the locked
limits, with an empty build folder and an empty home folder, on eight
threads (cores 0 to 7), from 09:39 to 10:28 UTC (49 minutes). The layouts of
both levels and the hand-off took 3 minutes, the slice's sign-off run 8, the
top's 35 and the own checks 4. An earlier release build of 11957d8 had laid
out both levels and passed the slice when its machine was stopped during the
top's sign-off run, so it gave no verdict and is not quoted.

It rebuilt the slice of C8 and the top of C10 unchanged: 20,202 and 58,690
cells (1,636 and 6,736 hold buffers, counted in the DEF files), the same
global-route overflow (17 and 41 tracks) and every figure of
``runs/signoff.csv`` equal to the rows that C8's and C10's sign-off runs
wrote, which the record check compares. The sign-off command, with
``--release``, gave::

    SIGNOFF PASS l1d_slice_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gairdner_l1d_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of both reports::

    l1d_slice_compact     setup/func/SS pass 0.026169 ns (at least 0), fill_data[38] to fill_data_q[38]$_DFF_P_/D
    l1d_slice_compact     hold/func/FF pass 0.007347 ns (at least 0), g_entry[13].u_entry.data[25]$_DFFE_PP_/QN to g_entry[11].u_entry.data[30]$_DFFE_PP_/SI
    l1d_slice_compact     goals die_area_um2 pass 8375 (at most 8410)
    l1d_slice_compact     rebuilt 2 of 2 items passed
    gairdner_l1d_compact  setup/func/SS pass 0.013412 ns (at least 0), ev_ready to u_evict.g_data_lane[3].out_q[59]$_DFF_P_/D
    gairdner_l1d_compact  hold/func/FF pass 0.010822 ns (at least 0), u_table.g_entry[19].u_entry.line[31]$_DFFE_PP_/QN to u_table.g_entry[6].u_entry.line[32]$_DFFE_PP_/SI
    gairdner_l1d_compact  port_skew/func/SS/clk pass 0.045809 ns (at most 0.0588), u_mq.alloc_victim_addr[6]$_DFF_P_/CLK at 0.5937, mean 0.6396; 0 of 1561 port registers over
    gairdner_l1d_compact  drop/VDD pass 2.0627 % (at most 2.5), 14.4 mV at u_slice1 (459.261, 53.007)
    gairdner_l1d_compact  drop/VSS pass 2.491 % (at most 2.5), 17.4 mV at load_slew29320 (260.172, 99.36)
    gairdner_l1d_compact  total pass 355.5 mW on the run test=workload,eco=1, mode func, corner TT
    gairdner_l1d_compact  mutants/all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    gairdner_l1d_compact  mutants/control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    gairdner_l1d_compact  levels l1d_slice pass build/signoff/l1d_slice_compact/report.json says PASS
    gairdner_l1d_compact  goals die_area_um2 pass 1.3342e+05 (at most 1.35e+05)
    note: the deck ran on 279 of the die's 1394 windows; --seed draws others

The project's own checks then passed (``make checks-compact``)::

    pass  utilization  57.1% of the core, target 48.0 to 62.0%
    pass  SLVT share  85 of 20202 cells, 0.4%, target at most 32.0%
    pass  utilization  56.2% of the core, target 45.0 to 62.0%
    pass  SLVT share  11432 of 58690 cells, 19.5%, target at most 32.0%
    Flat timing func slow: setup 15.8 ps (TNS 0.0), hold 23.6 ps (TNS 0.0)
    Flat timing func fast: setup 264.5 ps (TNS 0.0), hold 8.2 ps (TNS 0.0)
    Flat timing shift slow: setup 3933.6 ps (TNS 0.0), hold 23.6 ps (TNS 0.0)
    Flat timing shift fast: setup 4819.8 ps (TNS 0.0), hold 8.2 ps (TNS 0.0)
    Clock arrival func slow: top 649.1 ps (600.0 to 672.7, 3694 registers), slices 638.4 ps (606.3 to 669.3, 21584 registers), -10.7 ps apart
    Clock arrival func slow: slice pins 442.6 ps, slices' insertion 195.8 ps
    Clock arrival func fast: top 384.8 ps (351.6 to 397.6, 3694 registers), slices 378.8 ps (359.5 to 395.4, 21584 registers), -6.0 ps apart
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

``make signoff-compact`` ended with exit status 0. The hand-off manifest of
this build is in ``doc/handoff.rst`` (Compact derivative). The DRC deck ran
on the default draw of the top's windows, and the further draws are in
``runs/drc_seeds.rst``.

Commit a4277af (release 1.1)
----------------------------

Release 1.1 carries the mended install and victim read scheduler, in which
a CONTROL bound of 0 acts as 1 (``runs/control_bounds.rst``). It ran ``make
signoff SIGNOFF_ARGS=--release CORES=8-14`` in a clean clone of a4277af
beside the locked limits, with an empty build folder and an empty home
folder, from 23:01 to 00:27 UTC (86 minutes). The layouts of both levels and
the base's hand-off took 4 minutes on eight threads, the changed slice and
its hand-off one more, the slices' sign-off runs and the own checks of both
designs about 22 minutes side by side, and the tops' runs 32 and 28
minutes one after the other on fourteen threads. For its first 47 minutes a
release build of the compact derivative (below) ran beside it on cores 0 to
7, and then trials of ours on cores 7 to 14.

The slice came out unchanged, and so did the changed slice of E1: their DEF
files, netlists, parasitics, GDS and views have release 1.0.1's sums. The
top was synthesized and laid out again (T23): 25,490 synthesized cells
against 25,512, and 53,138 routed cells with 7,158 hold buffers against
T21's 53,781 and 7,827. A build of the same commit in our own build folder
gave the same hand-off manifest in all 17 files, and a layout of the top at
dbb483a, whose only change to the base's layout inputs is a setting that the
base leaves at its old value, gave the same DEF and netlist. The changed top
needs no edit, as before: ``make eco-top`` reported ``ECO top: DEF and
netlist equal to the base's``.

The sign-off command, with ``--release``, gave::

    SIGNOFF PASS l1d_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS l1d_slice_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS gairdner_l1d: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL gairdner_l1d_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    error run: frozen.start is the final layout itself

The changed top fails only on the ``tool:`` row of ``signoff/pending``, as
in release 1.0.1. The frozen check was then run alone with each start on
this build (the base's DEF, and its routed database in a copy of the
configuration outside the repository), and it stopped in the same two ways
with version 1.6d. Every item of both slice levels has release 1.0.1's
figures. Excerpts of the tops::

    gairdner_l1d      setup/func/SS pass 0.050549 ns (at least 0), u_table.g_entry[0].u_entry.install_ready$_SDFF_PP0_/QN to u_slice7/inst_valid
    gairdner_l1d      hold/func/FF pass 0.006432 ns (at least 0), scan_in[19] to u_slice2/scan_in[3]
    gairdner_l1d      port_skew/func/SS/clk pass 0.046075 ns (at most 0.0588), 0 of 1562 port registers over
    gairdner_l1d      drop/VDD pass 1.7146 % (at most 2.5), 12 mV at u_slice1 (510.57, 66.507)
    gairdner_l1d      drop/VSS pass 1.8873 % (at most 2.5), 13.2 mV at load_slew23958 (599.616, 123.66)
    gairdner_l1d      total pass 351.7 mW on the run test=workload, mode func, corner TT
    gairdner_l1d      branches pass 99.329 % (at least 90), 148 of 149 covered; not rtl/l1d_array_sched.sv:163 (else)
    gairdner_l1d      mutants/control pass 95 % (at least 70), 19 of 20 caught
    gairdner_l1d      record setup_slack_ns pass 0.050549, recorded as 0.032458 (within 0.0235)
    gairdner_l1d      record wire_length_um pass 7.7928e+05, recorded as 7.757e+05 (within 1.55e+04)
    gairdner_l1d_eco  setup/func/SS pass 0.050692 ns (at least 0)
    gairdner_l1d_eco  hold/func/FF pass 0.006265 ns (at least 0), scan_in[19] to u_slice2/scan_in[3]
    gairdner_l1d_eco  total pass 352.2 mW on the run test=workload,eco=1, mode func, corner TT
    gairdner_l1d_eco  mutants/all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)

The record check compares each top's figures with the rows of
``runs/signoff.csv``, which hold T21's, and every figure lies within its 2%.
The file was not written again, so its top rows remain T21's. The
uncovered branch is the saturation of a victim read's wait at 15 cycles,
which no run reaches. The project's own checks passed on both designs::

    Flat timing func slow: setup 36.0 ps (TNS 0.0), hold 28.7 ps (TNS 0.0)
    Flat timing func fast: setup 266.5 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
    Clock arrival func slow: top 612.1 ps (569.7 to 636.9, 3694 registers), slices 604.1 ps (570.9 to 637.3, 21584 registers), -8.0 ps apart
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

and on the changed design flat timing gave setup +14.1 ps at SS and hold
+29.3 ps at SS and +10.1 ps at FF, with the same scan and reset results.
``make signoff`` ended with exit status 2, from the changed top's frozen
item alone. The DRC deck ran on the default draw of each top's windows.

Commit a4277af, compact derivative
----------------------------------

A ``make signoff-compact SIGNOFF_ARGS=--release`` of a4277af in a clean
clone, on cores 0 to 7 beside release 1.1's build, laid out the compact top
again from synthesis (C11) and passed the slice (``SIGNOFF PASS
l1d_slice_compact``, 30 checks, C8's figures). On the top, 26 checks had
passed and the drop check had failed::

    FAIL  ir           1 of 2 items passed, 1146 s
            fail drop/VSS: 2.6159 % (at most 2.5), 18.3 mV at rebuffer8956 (472.986, 98.82)

when we stopped the build, so that its top's run did not hold memory while
release 1.1's base top was judged. The cause and the fix (C12) are in
``runs/control_bounds.rst``. Nothing else of this build is quoted.

Commit dbb483a (release 2.1)
----------------------------

Release 2.1 is the compact derivative with the mended scheduler and the
denser rail vias of C12. It ran ``make signoff-compact SIGNOFF_ARGS=--release
CORES=7-14 ALL_CORES=7-14 SIGNOFF_THREADS=8 TOP_SIGNOFF_THREADS=8`` in a
clean clone of dbb483a beside the locked limits, with an empty build folder
and an empty home folder, from 23:55 to 01:02 UTC (67 minutes). The layouts
and the hand-off took about 4 minutes and the slice's sign-off run 12, beside
release 1.1's judging. We then held the make's shell for 14 minutes between
the slice's and the top's sign-off runs (it was stopped during the slice's
run and let go at 00:26), so that the top's run did not start while
release 1.1's changed top was judged in the first half of its run, which
holds the most memory. No running check was stopped. The top's run then
took 33 minutes and the own checks 3.

It rebuilt the slice of C8 unchanged (the manifest's slice files have
release 2.0's sums), and the top's DEF and netlist equal our trial C12's. The
sign-off command, with ``--release``, gave::

    SIGNOFF PASS l1d_slice_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS gairdner_l1d_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's report::

    setup/func/SS pass 0.008527 ns (at least 0), ev_ready to u_evict.ev_addr[13]$_DFF_P_/D
    hold/func/FF pass 0.011541 ns (at least 0), u_table.g_entry[2].u_entry.await_beats[0]$_SDFF_PP0_/QN to u_table.g_entry[19].u_entry.line[6]$_DFFE_PP_/SI
    port_skew/func/SS/clk pass 0.045077 ns (at most 0.0588), 0 of 1558 port registers over
    drop/VDD pass 2.0623 % (at most 2.5), 14.4 mV at u_slice1 (459.261, 53.007)
    drop/VSS pass 1.8231 % (at most 2.5), 12.8 mV at u_slice1 (459.261, 55.323)
    total pass 355.4 mW on the run test=workload,eco=1, mode func, corner TT
    mutants/all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants/control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    branches pass 99.338 % (at least 90), 150 of 151 covered; not build/compact/eco/rtl/l1d_array_sched.sv:163 (else)
    goals die_area_um2 pass 1.3342e+05 (at most 1.35e+05)
    record setup_slack_ns pass 0.008527, recorded as 0.013412 (within 0.0235)
    record wire_length_um pass 8.5375e+05, recorded as 8.5804e+05 (within 1.72e+04)

The record check compares with C10's rows of ``runs/signoff.csv``, which
were not written again. The own checks passed::

    pass  SLVT share  10897 of 58759 cells, 18.5%, target at most 32.0%
    Flat timing func slow: setup 16.2 ps (TNS 0.0), hold 23.6 ps (TNS 0.0)
    Flat timing func fast: setup 273.0 ps (TNS 0.0), hold 8.2 ps (TNS 0.0)
    SCAN SHIFT PASS, 8 chains, 401-bit pattern
    SCAN SHIFT PASS, 76 chains, 401-bit pattern
    RESET 4STATE PASS

``make signoff-compact`` ended with exit status 0. The top's setup slack at
SS fell from +13.4 ps (C10) to +8.5 ps, on ``ev_ready`` into the eviction
address register, and the VSS drop from 2.49% to 1.82%. The DRC deck ran on
the default draw of the top's windows only.
