Protocol models
===============

We check the buffer protocol of GAIRDNER-L1D with two small Murphi models
before the RTL is trusted. The message model follows one set's buffers through
their lives as the LSU, the block and the L2 exchange requests, with no notion
of time. The cycle model follows one fill buffer and one array row through the
load, store, fill and install pipeline of the plan, edge by edge. Both compare
the data that the block returns with a version counter kept for each line.

``make model`` installs the Debian package rumur if it is missing, turns each
model into C, compiles it with ``-O2 -mcx16`` and runs it with two threads. The
target fails if a model finds an error, leaves a cover unreached, or does not
finish within five minutes. Logs and traces are left in ``build/model``.

Results
-------

==================================  ===========================  =========  ======  ======
Run                                 Size                         States     Time    Result
==================================  ===========================  =========  ======  ======
``buffer_messages``                 2 fill and 1 line buffer     1,484,988  79 s    passed
``buffer_messages_line_buffers``    1 fill and 2 line buffers    485,523    24 s    passed
``pipeline_cycles``                 1 fill buffer, 1 array row   166,481    15 s    passed
``pipeline_cycles_eco``             as above, changed design     166,481    16 s    passed
==================================  ===========================  =========  ======  ======

Times are wall clock with two threads on a loaded build machine. The second
run is the message model with its sizes changed by the make include, and the
fourth is the cycle model of the changed design (ECO), whose constant
``SAME_CYCLE_MERGE`` the make include sets. All four pass with the LSU rules
and design choices listed under `Decisions`_. The rules and the choice that
the findings turn on are constants at the top of each model. Setting one to
false, or ``TAG_DELAY`` to 3, reproduces its counterexample under
`Findings`_.

Message model
-------------

``model/murphi/buffer_messages.m`` has two lines in one set and two ways, so
requests meet as a line and its victim or as two allocations. The block holds
its buffer table and the two array rows of the set. The LSU holds a tag with a
dirty bit for each way and a miss-queue entry for each buffer ID. The L2 holds
the memory copy of each line, the beats it still owes each buffer ID, and its
credits.

The interface's handshakes are synchronous, so a request and its acceptance
are one step. Everything else interleaves freely.

==================  ==============  ============================================
Message             From, to        Modelled as
==================  ==============  ============================================
allocate            LSU, block      normal, stream or castout request, with the
                                    miss queue's fetch request to the L2
drop                LSU, block      for any line at any time
store               LSU, block      with or without hit, routed by the store
                                    table of the interface
load                LSU, block      checked in every state, since a load
                                    changes nothing
fill beat           L2, block       any owed beat while the L2 holds a credit
credit              block, L2       one returned credit
victim read         block           any time after the castout request
install             block           once both beats and the victim read are in
done                block, LSU      lowest finished ID first
window end          block, LSU      frees a reported fill buffer
eviction beat       block, L2       beat 0 then beat 1, in victim-read order
==================  ==============  ============================================

The checks are:

* At most one buffer matches a line.
* A served load returns the latest version, from a buffer if one matches and
  from the array row of its hit way otherwise.
* Once everything has drained, each line's latest version is in its tagged
  row or in the L2, so no store is lost.
* An install and every eviction carry the latest version, and the L2's copy
  never goes back.
* A message that its receiver does not expect is an error. This covers an
  allocation that hits a fill or castout buffer, a store that no buffer takes,
  a beat for a buffer not awaiting it or for an earlier allocation, a
  reallocation while the L2 still owes beats, a done for an ID the LSU does
  not hold, and a victim read of a row that no longer holds the victim.
* From every state all requests can drain (a liveness property), and no state
  is stuck.
* Covers show that the interesting cases are reached, among them a load
  served from a fill buffer before its install, a beat that keeps a merged
  store, a drop that cancels an install and a stream buffer that is reused.

The model tracks the bytes that beat 0 carries. Bytes are independent and
beats come in either order, so one half line stands for both. Versions run
from 0 to 1. When a store needs a new version past the top, every copy of the
line is aged by one first, so stale copies always stay below the latest. The
checks only ever compare with the latest.

Two fill buffers and two line buffers together came to more than 13 million
states without finishing, so the model runs at two sizes. The first size has
two fills in flight, and the second has a castout beside a stream or a second
request. The L2 holds two credits rather than four, because only the order of
beats and returns matters here.

The message model leaves out:

* time, read-port conflicts, victim-read and install bounds, and forced
  installs (the cycle model has installs)
* reset, because the interface resets the L2's credits and owed beats and the
  LSU's queue and tags with the block, so every process restarts from the
  model's start state
* two castouts at once, which needs a third line, so the order of evictions
  is not exercised
* registers, error bits other than the ones above, and line B of a crossing
  load
* what happens to a dropped line's data outside the block

Cycle model
-----------

``model/murphi/pipeline_cycles.m`` has one fill buffer with its table entry
and its bytes in the slices, and the one array row that its install writes.
Line X is filled into that row. Line Y held the row before, clean and tagged.
Stores to another row of the same memory stand for the traffic that keeps an
install waiting. One step of the model is one clock cycle, in which the LSU
and the L2 choose their inputs and every pipeline register moves on.

=============================================  ==========================
Event                                          Cycle or edge
=============================================  ==========================
load presented                                 cycle t
load matched against the table                 cycle t+1
memory read, old word on a same-edge write     edge t+3
byte select from buffer or arriving beat       cycle t+3
byte select from the store merging at t+4      cycle t+3, ECO only
store accepted                                 cycle s
store routed by the table                      cycle s+1
store writes the memory                        edge s+3
store merges into the buffer                   edge s+4
install of slot k decided                      cycle k+1
install reads the buffer                       cycle k+2
install writes the memory                      edge k+3
done                                           cycle D, at least k+3
buffer matches requests presented              up to D+2
buffer may be allocated again                  from D+4
allocation accepted                            cycle a
table holds the new line                       edge a+2
valid bits of the new allocation cleared       edge a+3
fill beat presented                            cycle f, at least a+4
beat checked, seen by loads selecting          cycle f+1
beat written into bytes not yet valid          edge f+2
drop accepted                                  cycle t
table stops the buffer                         edge t+2
=============================================  ==========================

The LSU's tag for a line changes at the end of a cycle. A request may carry a
lookup up to two cycles old, so for two cycles after a change it may carry
either value. This covers the hit bits that the window D..D+2 is there for.

The model checks that a served load of X returns exactly the stores accepted
before it and the fill data (in the changed design, also the store accepted
in its own cycle when the load is served from the buffer that the store
merges into), and that a load of Y that hits still finds Y in the row. It
also checks that no load presented after a drop matches the
dropped buffer, that no beat, store or load touches the bytes of another
allocation, that every beat is awaited, and that an install waits at most
``install_bound`` + 1 slots. Stores are explored on each side of the install's
slot, of done and of the end of the window, and loads in every cycle after
them. Covers show each of these positions, a forced install, a load served
from the arriving beat, a beat discarded after a drop, a buffer allocated
again after a drop, and a load from the buffer that meets the store of its own
cycle, in bytes not yet valid and beside an arriving beat.

The changed design only alters what a load returns, so both runs of the cycle
model explore the same states. A copy whose select follows one design while
its check follows the other fails that check, in either direction.

``install_bound`` has its reset value of 8. Versions run from 0 to 2 and are
aged as in the message model. Only one load is in flight at a time, because
loads change no state in this model and each one is checked on its own.

The cycle model leaves out victim reads and castouts, read-port conflicts
between loads, line B of a crossing load, other buffers (done may simply come
any number of cycles late), reset, credits and registers.

Decisions
---------

Where the interface is silent or can be read two ways, we decided as follows.

LSU rules, in the message model:

* A normal request that replaces a clean line clears the victim's tag by the
  request's cycle, as a castout request does.
* The LSU sends no request into a way that has a fill outstanding until that
  fill's done.
* The LSU sends no request into a way whose castout has not reported done.
* The LSU streams only lines that it does not hold in its tags.
* The LSU does not choose as victim a line whose fill buffer still matches,
  that is before D+3 of its done.
* The LSU sets no tag on the done of a fill buffer whose line it dropped after
  the allocation.
* The LSU allocates a fill only on a miss, may cast out a clean line, and
  keeps a fill as an allocation conflict until its window ends.

Block and timing, in the cycle model:

* An install of slot k needs no store to its line accepted in cycle k-1 or k,
  whatever that store's route. A store of cycle k-1 merges at edge k+3, after
  the install has read the buffer, and a store of cycle k must either write
  the array on the install's edge or miss the install.
* The LSU looks up its tags at most two cycles before it presents a request.
* The LSU clears the tag of a replaced line in the request's cycle.
* The table takes a new allocation at edge a+2, and the slices clear its valid
  bits at edge a+3, one edge after the registered ``alloc_valid``. A beat at
  a+2 would still be safe, so the L2's rule of a+4 leaves two cycles of margin.
  A beat at a+1 would be written on the clearing edge and lost.
* A dropped fill buffer reports done once its beats are in and any install
  already issued is written. Every fill buffer, dropped or not, may be
  allocated again from D+4.
* A drop accepted in cycle t cancels the installs decided from cycle t+2 on.
  The cycle model cancels from t+1 on, one cycle earlier.
* Loads see an arriving beat only when it is written (``fill_write``).
* A forced install takes ``st_ready`` low from the cycle after its bound is
  reached until the cycle in which it is decided.
* The LSU sends no store to a line after it drops it. Loads may still carry a
  stale hit.

Data, in both models:

* A drop gives the line up with its current content, so the L2 then holds the
  latest version. Stores merged into a dropped fill buffer go with it.

Findings
--------

Each counterexample is written as a bench case. Cycles count from the first
request of the case. Cases 1 to 6 come from the message model with one LSU
rule taken away. Cases 7 and 8 come from the cycle model.

1. **Clean victim keeps its tag** (rule: clear a clean victim's tag). The
   interface asks for this before a castout request only.

   a. Fill line A into way 1 with a normal request and let its window end.
   b. Send a normal request for line B into way 1 while A's tag stays valid.
   c. Send both beats of B and wait for its install.
   d. Before B's done, present a load of A with hit in way 1. It is served
      from the array with B's bytes. A store to A with hit after step b is
      lost as well.

   This is a fault in the interface. It should extend the tag rule to every
   request that replaces a valid line.

2. **Two fills into one way** (rule: one fill per way). The interface does not
   forbid it.

   a. Send normal requests for A and then B, both into way 1.
   b. Send the beats of both. A installs first and B right after it.
   c. While A's fill buffer still matches, store to A. Its install has been
      issued, so the store also writes the row of way 1, which now holds B.
      A's store lands in B's line.

   This is a fault in the interface, which should state the rule.

3. **Castout overtaken after a drop** (rule: no request into a way with an
   unfinished castout). Two line buffers are needed, so this shows only at
   the second size.

   a. Fill line A into way 1, store to it, and let the window end.
   b. Send a castout request for B into way 1 with victim A. Set
      ``CONTROL.victim_bound`` to 15 and keep the victim read waiting with
      loads of other rows of that memory in every cycle.
   c. Drop B in the next cycle. B's beats are discarded when they come.
   d. Send a normal request for B into way 1 again, then both beats. This
      install has no castout of its own, so it is issued at once.
   e. The victim read then takes B's row, and the eviction of A carries B's
      bytes. A's store is lost.

   This is a fault in the interface. Either an install waits for every
   unfinished victim read of its set and way, or the LSU keeps the rule above.
   The model keeps the LSU rule.

4. **Stream of a held line** (rule: stream only misses).

   a. Fill line A, store to it before its install, and let the window end.
   b. Send a stream request for A. The L2 returns its own, older copy.
   c. Present a load of A with hit. The stream buffer matches first and returns
      the bytes without the store.

   This is a fault in the interface, which forbids stores to a line that only
   a line buffer holds but not a stream request for a line that the array
   holds.

5. **Victim chosen inside its window** (rule: victim after the window).

   a. Fill line A into way 1 and see its done in cycle D.
   b. In cycle D+1 send a castout request for B into way 1 with victim A.
   c. A load of A in cycle D+2 matches both A's fill buffer and the castout
      buffer.

   The data agree, and the lower ID serves the load, so no wrong data is
   returned. It still breaks the interface's statement that at most one
   buffer matches a line when the LSU keeps its rules. The interface should
   either add the rule or allow this case.

6. **Tag set after a drop** (rule: no tag after a drop).

   a. Send a normal request for A into way 1.
   b. Drop A before its beats, send the beats and wait for the done.
   c. If the LSU sets A's tag on this done, a load of A with hit reads a row
      that never received A.

   The interface says the LSU sets a tag only for an installed fill buffer,
   but done does not tell the LSU whether the install was issued before the
   drop. This is a fault in the interface's wording.

7. **Store in the install's slot** (design choice: a store to its line in the
   install's slot blocks the install). It is one of the store positions
   around the install that the model explores.

   a. Cycle 0: normal request for X.
   b. Cycles 4 and 5: beat 0 and beat 1.
   c. Cycle 5: store to X without hit, covering beat 0's bytes. The buffer
      matches and its install is not issued, so the store goes to the buffer
      only and merges at edge 9.
   d. Expected: no install in slots 5 and 6. Read the other way, the install
      of slot 5 is decided in cycle 6, since this store writes no array. It
      reads the buffer in cycle 7 without the store and writes the array at
      edge 8.
   e. Done in cycle 8. A load of X with hit in cycle 11 reads the array and
      misses the store.

   The checker's shortest trace drops X in cycle 9 and presents the load in
   cycle 10 with a stale hit, which gives the same data. This is an ambiguity
   in the interface. "No store accepted in an earlier cycle has yet to merge"
   and "no store accepted in the same cycle writes the array" leave a store
   of the install's own cycle that goes to the buffer only.

8. **Tag lookup three cycles old** (TAG_DELAY set to 3).

   a. Fill X and see its done in cycle D.
   b. In cycle D+3 present a store to X without hit, from a tag lookup made
      in cycle D.
   c. The buffer stopped matching after D+2, so the store is dropped and
      ``STATUS.store_drop`` is set.

   The block behaves as specified. The window D..D+2 only works if the LSU
   looks its tags up at most two cycles before a request, which the interface
   does not state.

The interface also says that loads from D+1 on carry the hit and read the
array. While the buffer matches, up to D+2, they are served from the buffer,
which holds the same bytes, so only the wording is off.

We found no counterexample that needs a change to the block as specified,
once the rules above are kept.
