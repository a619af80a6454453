Clock reference of the port delays in synthesis
===============================================

Sign-off counts every port budget from the mean clock arrival at the
registers (``at_mean_arrival``), so a budget is independent of the depth of
the tree. Synthesis estimates a tree of its own (113 ps at the slice) and,
with no latency in the SDC, counts port delays from the clock source. The
slice's outputs then lost the tree's depth from their 241 ps, and its inputs
gained it.

The fix sets the latency of ``clk`` to 0 after the SDC is read in the
synthesis script. Port delays then count from the registers' edge, as in
sign-off. Run S4 repeated S1 without that line.

================================================  ====================  ====================
Path (slice)                                      S4, without the fix   S1, with the fix
================================================  ====================  ====================
``col_data`` register to port, needed at          72 ps                 206 ps
``fill_write`` to entry data register, starts at  550 ps                714 ps
Latest path                                       ``col_data`` output   ``fill_write`` input
================================================  ====================  ====================

Without the fix, synthesis sized the column outputs for 134 ps less than
sign-off gives them and the beat acceptance for 164 ps more. Cells and
area barely moved (13,745 against 14,134 cells), but the effort went to the
wrong paths. The top's estimated tree is 120 ps, and the same shift applies
to its ports.

The clock gates' own branches are still estimated after the fix, since
synthesis then takes the whole tree as ideal. That is a few tens of ps on
the gated registers and is left to the layout.
