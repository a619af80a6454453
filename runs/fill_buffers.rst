Number of fill buffers
======================

Runs S1 to S3 synthesized both levels with 12, 16 and 20 fill buffers
(``make synth NUM_FILL_BUFFERS=N``) to choose the value that brings a slice
nearest its estimate of 23,000 cells, once the hold padding on its SRAM
inputs is counted (1,700 to 4,300 cells, from the plan's review).

=======  ===========  ===========  ===============  ==========  ==========
Buffers  Slice cells  Slice flops  With padding     Top cells   Top flops
=======  ===========  ===========  ===============  ==========  ==========
12       12,406       2,116        14,106-16,706    20,175      3,173
16       14,134       2,404        15,834-18,434    22,825      3,413
20       16,278       2,692        17,978-20,578    25,470      3,653
=======  ===========  ===========  ===============  ==========  ==========

Each fill buffer costs about 480 cells in a slice and 660 at the top. All
three values meet the clock by the estimate and keep SLVT under 2%.

We propose 20. It is the only value whose padded slice reaches the range of
the estimate, and even then it stays below 23,000. The top is over its own
estimate of 17,000 at every value, and 25,470 is still below the 34,000
that its limits allow. The outline does not move with the value, because
the bands were sized from their cuts.

A change to 20 is not yet made. It needs the package default, the
reference model's constant, and the buffer IDs and the width of the
``BUFFERS`` register in the interface document (IDs 20 to 27 for the line
buffers, 28 bits) to move with it.
