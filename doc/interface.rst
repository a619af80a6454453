GAIRDNER-L1D interface
======================

GAIRDNER-L1D is the data side of a 48 KB, 12-way L1 data cache with 64-byte
lines. The load-store unit (LSU) to the north keeps the tags, the TLB and the
miss queue. It sends every load and store with its set and, on a hit, its way.
The L2 to the south returns fill beats into buffers that this block owns and
takes dirty victims back as eviction beats. This document states what is seen
at the ports of the top ``gairdner_l1d``, cycle by cycle, fully enough to
verify the block from it.

Two versions of the block are specified. The frozen design is the RTL as it
was signed off. The changed design (ECO) is the frozen design with the late
change of `Same-cycle store merge (ECO)`_, by which a load also takes the
bytes that a store merges into its buffer on the load's select edge. A rule
marked as the changed design's holds for that design only. Every other rule
holds for both.

All ports are synchronous to the rising edge of ``clk``. Cycle numbers below
count rising edges: a request "presented in cycle t" is on the ports between
edge t and edge t+1 and is sampled at edge t+1. Every output comes from a
register, and no ``ready`` or ``credit`` output depends combinationally on an
input.

Address map
-----------

Physical addresses are 40 bits wide.

================  ==========================================================
Field             Meaning
================  ==========================================================
``addr[5:0]``     byte offset in the line
``addr[6]``       bank: 0 for the even-line bank, 1 for the odd-line bank
``addr[11:7]``    set within the bank (32 sets a bank, 64 sets in all)
``addr[39:6]``    line address, the key of the buffer match
``way[3:0]``      way, 0 to 11; ``way[3:2]`` is the way group, ``way[1:0]``
                  the way within it
================  ==========================================================

Each line of a way is held as eight 8-byte columns. Column ``c`` holds bytes
``8c`` to ``8c+7``.

Ports
-----

The load pipes ``ld0_``, ``ld1_`` and ``ld2_`` are identical; ``ldN_`` stands
for each of them.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - west
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - west
     - synchronous reset, active low
   * - ``ldN_valid``
     - in
     - north
     - a load is presented; there is no ready
   * - ``ldN_addr[39:0]``
     - in
     - north
     - physical address of the first byte
   * - ``ldN_size[3:0]``
     - in
     - north
     - number of bytes minus one (1 to 16 bytes)
   * - ``ldN_hit``, ``ldN_way[3:0]``
     - in
     - north
     - the first line hits the array in this way
   * - ``ldN_hit_next``, ``ldN_way_next[3:0]``
     - in
     - north
     - the next line hits the array in this way (for a load that crosses its
       line; ignored otherwise)
   * - ``ldN_ppn_next[39:12]``
     - in
     - north
     - physical page of the next line, used only by a load that crosses a
       page
   * - ``ldN_data_valid``
     - out
     - north
     - the load presented five cycles earlier is served
   * - ``ldN_data[127:0]``
     - out
     - north
     - its data, byte ``i`` in bits ``8i+7:8i``
   * - ``st_valid``, ``st_ready``
     - in, out
     - north
     - store commit handshake
   * - ``st_addr[39:5]``
     - in
     - north
     - 32-byte half line; ``st_addr[5]`` selects bytes 0-31 or 32-63
   * - ``st_hit``, ``st_way[3:0]``
     - in
     - north
     - the line hits the array in this way
   * - ``st_mask[31:0]``, ``st_data[255:0]``
     - in
     - north
     - byte enables and data; byte ``i`` of the half line in bits
       ``8i+7:8i``
   * - ``mq_valid``, ``mq_ready``
     - in, out
     - north
     - buffer allocation handshake
   * - ``mq_addr[39:6]``
     - in
     - north
     - line to be filled
   * - ``mq_way[3:0]``
     - in
     - north
     - way the line is installed into (ignored for a streaming line)
   * - ``mq_stream``
     - in
     - north
     - fill a line buffer that is never installed
   * - ``mq_castout``, ``mq_victim_addr[39:6]``
     - in
     - north
     - the way holds a dirty victim at this line address, to be cast out
   * - ``mq_id[4:0]``
     - out
     - north
     - fill buffer that a normal or castout request accepted in this cycle
       receives
   * - ``mq_line_id[4:0]``
     - out
     - north
     - line buffer that a streaming or castout request accepted in this cycle
       receives
   * - ``mq_done_valid``, ``mq_done_id[4:0]``
     - out
     - north
     - a buffer has finished (see `Completion`_)
   * - ``mq_drop_valid``, ``mq_drop_ready``
     - in, out
     - north
     - line drop handshake (the LSU's invalidation)
   * - ``mq_drop_addr[39:6]``
     - in
     - north
     - line to stop matching
   * - ``fill_valid``
     - in
     - south
     - a fill beat is presented; the L2 must hold a credit
   * - ``fill_id[4:0]``, ``fill_beat``
     - in
     - south
     - target buffer and beat; beat 0 carries bytes 0-31, beat 1 bytes 32-63
   * - ``fill_data[255:0]``
     - in
     - south
     - beat data, byte ``i`` of the beat in bits ``8i+7:8i``
   * - ``fill_credit``
     - out
     - south
     - one credit for one fill beat, a pulse a credit
   * - ``ev_valid``, ``ev_ready``
     - out, in
     - south
     - eviction handshake
   * - ``ev_addr[39:6]``, ``ev_beat``, ``ev_data[255:0]``
     - out
     - south
     - victim line, beat (0 first) and data, laid out as for fills
   * - ``reg_req``, ``reg_ack``
     - in, out
     - west
     - register access request and acknowledge
   * - ``reg_we``, ``reg_addr[3:0]``, ``reg_wdata[31:0]``
     - in
     - west
     - write enable, register number and write data
   * - ``reg_rdata[31:0]``
     - out
     - west
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - west
     - scan shift enable; held low in functional operation
   * - ``scan_in[75:0]``, ``scan_out[75:0]``
     - in, out
     - south
     - scan chains: ``8s+k`` is chain ``k`` of slice ``s``, 64 to 75 are the
       top's own

Loads
-----

A load presented in cycle t returns ``ldN_data_valid`` and ``ldN_data`` in
cycle t+5, whatever source supplies it. ``ldN_data_valid`` is low in cycle t+5
when no load was presented in cycle t.

The load reads bytes ``addr`` to ``addr+size``. Byte ``i`` of ``ldN_data``
holds the byte at ``addr+i`` for ``i <= size`` and is zero above ``size``.
When the load is not served, ``ldN_data_valid`` is low and ``ldN_data`` is all
zero. The LSU then replays the load.

Line A is the line of ``addr``. A load crosses its line when
``addr[5:0] + size > 63``, and then also reads the bytes at the start of line
B, the next line. Line B has line address ``addr[39:6] + 1`` when the load
stays in its 4 KB page (``addr[11:6] != 63``), and ``{ppn_next, 6'd0}``
otherwise. Line B always lies in the other bank. Its set is
``addr[11:7] + addr[6]``, modulo 32, for a load that stays in its page, and 0
for one that crosses the page.

Each line that the load reads has one source, chosen in this order:

1. the buffer whose line address matches, if one does (`Buffers`_ says when
   a buffer matches);
2. otherwise, the array at the load's set and way, if the line's hit bit
   (``hit`` for line A, ``hit_next`` for line B) is set;
3. otherwise none.

A load is served, and ``ldN_data_valid`` is high, only when all of the
following hold:

* the port is enabled in ``CONTROL`` (see `Registers`_);
* every line that it reads has a source;
* every byte that it reads from a buffer is valid there, or arrives with a
  fill beat in time (see `Order of requests`_), or, in the changed design
  (ECO), is written into that buffer by a store accepted in cycle t;
* every line that it reads from the array got its memory's read port in
  every column (see `Macro read ports`_);
* the block was out of reset in each of cycles t to t+5.

The data of a served load is the line's current content: every store accepted
in a cycle before t is included, and no store accepted after cycle t. In the
frozen design a store accepted in cycle t is not included either. In the
changed design (ECO) it is included when it merges into the buffer that
supplies the line, and not when it writes the array only.

Macro read ports
~~~~~~~~~~~~~~~~

The array of each bank and way group is one memory with one read port, cut
into eight column slices. A load that reads line A from the array needs the
row ``{way[1:0], set}`` of memory (bank, way group) in every column it reads
from line A, and likewise for line B. A load that reads a line from a buffer,
or has no hit for it, needs no memory for that line.

In each column, the read port of a memory goes to the lowest-numbered load
of the cycle that needs it. Other loads that need the same row share that
read, and loads that need another row of that memory lose the port. So when
port 0 and port 2 need row X and port 1 needs row Y of one memory, ports 0 and
2 read X and port 1 loses. A load that loses the port in some column is not
served, unless a buffer supplies that line. A victim read (see `Castouts and evictions`_) that is forced wins
over every load, and a load that needs another row of its memory in any column
is not served. Throughput (three loads a cycle) is stated for traffic in which
no two loads need different rows of one memory.

Note that a load whose hit bit is set for a line claims the memory even when a
buffer then supplies that line, because the read port is chosen before the
buffer match is known in the column.

Stores
------

``st_ready`` is low while the block is in reset, and for the cycles in which
a forced install takes the write port (see `Installs`_). A forced install
that a drop accepted in cycle t cancels can still hold ``st_ready`` low up to
cycle t+2. Otherwise it is high.
A store is accepted in a cycle in which ``st_valid`` and ``st_ready`` are both
high. A store writes only the bytes that its mask enables, and an all-zero
mask is allowed.

A store accepted in cycle t is routed by its hit bit and by the fill buffer
that matches its line in that cycle (line buffers never take stores):

================================  ==========  ================================
Case                              ``st_hit``  Writes
================================  ==========  ================================
no fill buffer matches            1           the array at ``st_way``
no fill buffer matches            0           nothing; the store is dropped and
                                              ``STATUS.store_drop`` is set
a fill buffer matches, its        0           the fill buffer
install not yet issued
a fill buffer matches, its        1           the array at ``st_way``; the
install not yet issued                        LSU must not send this
a fill buffer matches, its        either      the fill buffer and the array at
install issued                                the buffer's way
================================  ==========  ================================

A store merged into a fill buffer sets the valid bit of each byte that it
writes. A fill beat never overwrites a valid byte.

Buffers
-------

The block holds ``NUM_FILL_BUFFERS`` fill buffers (IDs 0 to
``NUM_FILL_BUFFERS-1``, 20 in this build) and eight line buffers (the next
eight IDs, 20 to 27 in this build). Each buffer holds one 64-byte line with a
valid bit per byte, and its line address, set and way. A buffer is free, or
holds one of these roles:

=============  ===============================================================
Role           Life
=============  ===============================================================
fill           allocated by a normal or castout request; takes two fill
               beats and stores; is installed into the array; matches until
               its window after the install ends
stream         a line buffer allocated by a streaming request; takes two fill
               beats; is never installed and never takes stores; matches until
               it is reused or dropped
castout        a line buffer allocated by a castout request; takes the victim
               row from the array; sends it as two eviction beats; matches
               loads presented before the cycle in which its second beat is
               accepted
=============  ===============================================================

A buffer matches a line when it holds that line address and its role is
matching. Loads look up both their lines among all buffers. Stores look up
their line among fill buffers only. At most one buffer matches a line when
the LSU keeps the rules in `LSU and L2 rules`_. If two do, the lowest ID is
taken.

Allocation
~~~~~~~~~~

``mq_ready``, ``mq_id`` and ``mq_line_id`` are registers. ``mq_ready`` is high
when at least one fill buffer is free and at least one line buffer is free or
reusable, and the block is out of reset. A line buffer is reusable when it
holds a complete streaming line (both beats arrived), from the cycle after its
done. ``mq_id`` is the lowest free fill buffer and ``mq_line_id`` is the
lowest free line buffer, or if there is none the lowest reusable one. A request
accepted in cycle t (``mq_valid`` and ``mq_ready`` high) receives the IDs shown
in cycle t:

===============================  =============================================
Request                          Takes
===============================  =============================================
normal (stream 0, castout 0)     fill buffer ``mq_id`` for ``mq_addr``, set
                                 from ``mq_addr[11:7]``, way ``mq_way``
stream 1, castout 0              line buffer ``mq_line_id`` as stream for
                                 ``mq_addr``; the L2 fills ``mq_line_id``
stream 0, castout 1              fill buffer ``mq_id`` as for a normal request,
                                 and line buffer ``mq_line_id`` as castout of
                                 ``mq_victim_addr`` at the same set and way
stream 1, castout 1              illegal: ``STATUS.stream_castout`` is set and
                                 the request is taken as a streaming request
===============================  =============================================

The allocated buffers match loads and stores presented from cycle t+1 on. A
reused streaming buffer stops matching its old line for loads presented from
cycle t+1 on; a load of the old line presented in cycle t or earlier may still
be served from it, or not be served. A request whose line address matches a streaming line buffer
drops that buffer (as `Drops`_ says) in the same cycle. A request whose line
address matches a fill buffer or a castout buffer is illegal:
``STATUS.alloc_conflict`` is set and the request is still carried out.

Fill beats and credits
~~~~~~~~~~~~~~~~~~~~~~

The block grants four credits in the first four cycles after reset ends, one
pulse of ``fill_credit`` a cycle, and then one credit for each fill beat that
it receives, in the second cycle after the beat (a beat presented in cycle t
returns its credit in cycle t+2). A credit is returned for a dropped beat too.
The L2 may present a beat in any cycle after the one in which it saw the
credit pulse, one beat a cycle at most.

A beat is accepted when its buffer is a fill or stream buffer still awaiting
that beat number. Each beat number is accepted once per allocation. Any other
beat is dropped and sets ``STATUS.fill_drop``, except a beat for a buffer that
was dropped while awaiting it (see `Drops`_), which is discarded without an
error. An accepted beat writes each byte of its half that is not yet valid
and then sets all 32 valid bits of that half.

Completion
~~~~~~~~~~

``mq_done_valid`` is high for one cycle with ``mq_done_id`` once for every
allocated buffer:

* a fill buffer, in the cycle its install has been written to the array
  (after both beats), or, for a dropped fill buffer, once its install is
  cancelled and its beats have arrived;
* a stream buffer, once both of its beats have arrived (or been discarded);
* a castout buffer, once its second eviction beat has been accepted.

When several buffers finish together they report one a cycle, lowest ID
first. The LSU marks a tag valid only for an installed fill buffer.

Installs
~~~~~~~~

A fill buffer with both beats is installed into the array at its set and way:
all 64 bytes are written into row ``{way[1:0], set}`` of memory (bank, way
group) in all eight columns. An install is issued only when

* both beats have arrived and, for a castout request, the victim read has
  been issued in an earlier cycle;
* no store to its line was accepted in the same cycle or the cycle before,
  since such a store merges into the buffer after the install reads it;
* no store accepted in the same cycle writes the array in that memory.

An install can go from slot s, the slot after the cycle of its last beat and,
for a castout request, after its victim read. Each slot from s on without it
counts as waited, and an install that has waited ``CONTROL.install_bound``
slots is forced: ``st_ready`` is low from cycle s+1+``install_bound`` until
the install is issued. After the install writes the array, ``mq_done`` reports
the buffer in some cycle D. The buffer keeps matching loads and stores
presented up to and including cycle D+2, and ``mq_id`` may show it again from
cycle D+4 on. The LSU sets its tag at cycle D, so a load or store that saw the
old tag still finds the line, provided that the LSU looks a request's tag up
at most two cycles before presenting it.

Castouts and evictions
~~~~~~~~~~~~~~~~~~~~~~

A castout request accepted in cycle t reads the victim row (the request's set
and way) from all eight columns into its line buffer, in a cycle after t in
which no load presented in that cycle needs that memory. A victim read not
made in slots t+1 to t+``CONTROL.victim_bound`` is forced from slot
t+1+``victim_bound``, and a forced victim read wins the read port over loads
presented in that cycle. One victim read is issued a slot, the lowest line
buffer first. A slot that goes to another victim read counts towards the
bound. The victim is then sent as beat 0 and beat 1 on the ``ev_`` port.
``ev_valid``, ``ev_addr``, ``ev_beat`` and ``ev_data`` hold until ``ev_ready``
is high. Castouts are sent in the order their victim reads were issued, and
the eviction port sustains one beat a cycle while ``ev_ready`` is high.

Drops
~~~~~

``mq_drop_ready`` is high whenever the block is out of reset, whatever the
state of the buffers. A drop accepted in cycle t stops every fill or stream
buffer that matches its line from matching loads and stores presented from
cycle t+1 on. A castout buffer is not affected. A fill buffer whose install
has not been issued is cancelled and never installed. A dropped buffer that is
still awaiting beats stays allocated until they arrive, discards them without
an error, and reports done (see `Completion`_). Like every buffer that becomes
free, it can be allocated again from the fourth cycle after its done. A drop
that matches no buffer does nothing.

Order of requests
-----------------

Wherever requests meet on one line, row, buffer or port, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - store accepted in cycle s, load presented in cycle t, same bytes
       (frozen design)
     - the load sees the store when s < t, and not when s >= t
   * - store accepted in cycle s, load presented in cycle t, same bytes
       (changed design, ECO)
     - the load sees the store when s < t, and also when s = t if the store
       merges into the fill buffer that supplies the load's line (see
       `Same-cycle store merge (ECO)`_); not when s > t
   * - two stores, same bytes
     - the later accepted wins
   * - fill beat presented in cycle f, load presented in cycle t, same
       buffer
     - the load sees the beat's bytes when f <= t+2; otherwise it sees only
       bytes already valid
   * - fill beat and store merge, same byte, same edge
     - the store's byte is kept
   * - install and loads of its line
     - loads presented up to D+2 are served from the buffer; loads from D+3
       on read the array, which already holds the line
   * - install and a store accepted up to D+2 with the line's address
     - the store writes the buffer and, once the install is issued, the array
       too, so neither copy misses it
   * - victim read and a store with hit to the victim
     - the store must be accepted no later than the castout request's cycle;
       the victim read, in a later cycle, includes it
   * - victim read and loads of other rows of its memory
     - a victim read waits for a cycle without them, up to its bound; a forced
       one makes them miss
   * - install and stores to its memory
     - an install waits for a cycle without them, up to its bound; a forced
       one holds ``st_ready`` low
   * - same-row read and write of one memory on one edge
     - the read returns the old word (the memory assumption below)
   * - allocation and drop of the same line in one cycle
     - the allocation happens, then the drop stops the new buffer too; the
       LSU must not send this
   * - drop accepted in cycle t and the install of its fill buffer
     - an install decided up to cycle t+1 (the one of slot t) completes and
       reports done, and a later one is cancelled. A forced install that the
       drop cancels can hold ``st_ready`` low up to cycle t+2, and ``FORCED``
       does not count it. The LSU never sets the tag of a line it dropped,
       whatever done reports
   * - drop accepted in cycle t and a beat for the dropped buffer
     - the beat is discarded; a load presented up to cycle t may be served
       with or without its bytes
   * - drop of a complete streaming line
     - the line buffer is free again from the sixth cycle after the drop. A
       request accepted in the first two cycles after the drop can still take
       it as reusable, and then keeps it
   * - drop and a load of its line
     - loads presented in the drop's cycle may still be served from the
       buffer; loads from the next cycle on are not
   * - register write of ``CONTROL`` acknowledged in cycle a, load
     - loads presented from cycle a on use the new port enables
   * - two allocations in a row
     - each gets the IDs shown with ``mq_ready`` in its own cycle
   * - several buffers finishing together
     - done is reported one a cycle, lowest ID first

The memory assumption: the memory returns the old word when a row is read on
the edge that writes it. The model of the memory used by the testbench does
exactly this.

Same-cycle store merge (ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A store accepted in cycle s writes the memory at edge s+3 and merges into its
fill buffer at edge s+4. A load presented in cycle t reads the memory at edge
t+3 and registers its byte select at edge t+4, from the buffer as it stands
after edge t+3, the memory word and a fill beat written at edge t+4. The
store whose merge edge is the load's select edge is therefore the store
accepted in cycle t, and "the same cycle" below means s = t. The frozen
design selects the buffer's bytes before that merge, so the load does not see
the store. The changed design adds the merging store's data, mask and buffer
ID, which the slices already hold in cycle t+3 for the merge, as one more
source of every byte select, ahead of the buffer and the beat. The load
latency stays five cycles.

In the changed design a load presented in cycle t sees the store accepted in
cycle t when that store merges into a fill buffer and the same buffer
supplies the line of the load that holds those bytes. The store and the load are
matched against the buffers in the same cycle, so they find the same buffer.
The bytes that the store writes count as valid for ``ldN_data_valid``. A
byte that is not valid in the buffer, and that no beat brings in time, is
available to the load when the store writes it.

Where this rule meets the others, the changed design gives:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome in the changed design (ECO)
   * - fill beat and the store on the same byte, the beat written earlier or
       on the merge edge (beat presented in cycle t+2)
     - the load returns the store's byte, which the buffer keeps as well.
       Bytes that the store does not write are selected as in the frozen
       design
   * - store to a fill buffer whose install has been issued, so that it
       writes the buffer and the array
     - a load presented up to D+2 is served from the buffer and sees the
       store. From D+3 on the buffer matches neither of them, the store
       writes only the array and the load does not see it (last row)
   * - drop accepted in cycle d
     - for t <= d the store still merges, and a load served from the buffer
       sees it. A load of cycle d that is served from the array instead, as
       the frozen design allows, does not see it. For t > d the buffer
       matches neither and the rule does not apply
   * - load that crosses its line
     - each line on its own. The line whose buffer takes the store returns
       the store's bytes, and the other line is read as in the frozen design
   * - loads on all three ports that read the buffer
     - each of them sees the store. Buffers need no read port, so no port
       loses anything for it
   * - store with an all-zero mask
     - no byte is merged, so whether the load is served, and its data, are
       as in the frozen design
   * - reset
     - no change. A load presented in cycle t is served only when the block
       is out of reset in cycles t to t+5, and no store is accepted in reset
   * - store to the array (``st_hit``, no fill buffer matches) and a load
       that reads the same bytes from the array
     - the store writes the memory at edge t+3, on which the load reads it,
       and the memory returns the old word. The load does not see the store
       in either design. The change does not cover this case

Registers
---------

Each access starts in a cycle in which ``reg_req`` is high and no access is in
progress. ``reg_ack`` is high for one cycle, two cycles later, with
``reg_rdata`` for a read. The requester holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` until it sees ``reg_ack``. A request still high in the ``reg_ack``
cycle is not a new one; the next access may start in the cycle after. A write
takes effect in the cycle of its ``reg_ack``. Reads of unlisted addresses
return zero and writes to them are ignored.

======  ==========  ======  ====================================================
Addr    Name        Access  Fields
======  ==========  ======  ====================================================
0       CONTROL     RW      ``[2:0]`` load port enables, reset 111;
                            ``[7:4]`` victim_bound, reset 8;
                            ``[11:8]`` install_bound, reset 8
1       STATUS      RW1C    sticky errors: ``[0]`` alloc_conflict,
                            ``[1]`` store_drop, ``[2]`` fill_drop,
                            ``[3]`` stream_castout; a 1 written clears the bit
2       BUFFERS     RO      ``[27:0]`` one bit per buffer ID, set while the
                            buffer is allocated, a complete streaming
                            line waiting for reuse included
3       FORCED      RO      ``[15:0]`` forced installs, ``[31:16]`` forced
                            victim reads; both saturate at 65535
======  ==========  ======  ====================================================

An error event in the same cycle as a write that clears its bit leaves the bit
set. Bits outside the listed fields read zero. A new bound is used for the
installs and victim reads decided from the ``reg_ack`` cycle a on, the one of
slot a-1 included, and also for those already waiting or forced. A bound of 0
acts as 1. A load on a disabled port is dropped at the input register and
claims no memory.

Reset
-----

``rst_n`` is synchronous and active low. The block is in reset in cycle t+3
when ``rst_n`` is low in cycle t, and the whole block enters and leaves reset
on the same edge. While the block is in reset, ``st_ready``, ``mq_ready``,
``mq_drop_ready``, ``mq_done_valid``, ``reg_ack``, ``ev_valid``,
``fill_credit`` and every ``ldN_data_valid`` are low, and no request is
accepted. All buffers become free, ``CONTROL`` returns to its reset value and
``STATUS`` and ``FORCED`` clear. The array keeps its contents, but no tag
that the LSU held before the reset may be used after it.

A load presented in cycle t is served only if the block is out of reset in
cycles t to t+5. The first access after reset ends may come in its first
cycle out of reset: a store or allocation when ``st_ready`` or ``mq_ready`` is
high, a load in any cycle.

LSU and L2 rules
----------------

The block relies on these rules. The testbench keeps them, and the block flags
the ones marked with the error it sets.

* A load or store that carries a hit bit carries the way that holds the line,
  looked up at most two cycles before the request is presented. The LSU sets
  a line's tag only on its install's ``mq_done``, and never for a line that it
  dropped while the buffer was allocated.
* Before any request that replaces a valid line of a way, clean or dirty, the
  LSU clears that line's tag.
* The LSU sends no request into a set and way that still has a fill buffer
  allocated or a castout that has not reported done.
* The LSU streams only lines whose tags it does not hold, and casts out no
  line before the third cycle after the done of its own install.
* The LSU does not allocate a line that a fill buffer or an unfinished
  castout holds (``alloc_conflict``), and does not send ``mq_stream`` with
  ``mq_castout`` (``stream_castout``).
* Before a castout request, the LSU clears the victim's tag, and every store
  that hits the victim has been accepted no later than the request.
* The LSU does not store to a line that only a line buffer holds
  (``store_drop``); it allocates the line first, which drops the stream
  buffer.
* To invalidate a line, the LSU clears its tag, sends a drop for it and waits
  for the drop's acceptance before it acknowledges the invalidation.
* The L2 sends each beat of an allocated buffer exactly once, only while it
  holds a credit, and not before cycle t+4 for a request accepted in cycle t
  (``fill_drop`` flags an unexpected ID or beat).
* The L2's credit count, and every beat it has not yet delivered, are reset
  with the block, and the LSU's miss queue and tags likewise.
* The L2 takes every eviction beat within a bounded time, without waiting for
  a fill beat or for a request to this block.
