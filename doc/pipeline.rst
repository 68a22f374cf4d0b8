Coherence pipeline
==================

Host requests, releases and atomics share one pipeline in ``clk_core``. An
input flop stage (A) is followed by four stages: conflict (C), lookup (L),
decision (D) and update (U). Stage C takes at most one item per cycle. Items
move one stage per cycle and never stall after C, so every hazard is resolved
by holding an item in C or in an input buffer. The snoop filter has four banks
of 256 sets, each set one 256-bit row of eight 32-bit ways, and the conflict
table holds ``PENDING_ENTRIES`` pending lines.

Cycle 0 is the edge at which the input flop captures a header, which is the
acceptance. A host request that needs no back-invalidate and does not wait
moves as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work in the cycle before the edge
   * - 0
     - A
     - header captured in the input flop
   * - 1
     - C
     - selection, conflict match, entry and reserve allocation, snoop filter
       read issued
   * - 2
     - L
     - row read, write buffer row merged, eight tag compares, pending ways of
       the set
   * - 3
     - D
     - hit, install or victim, new way value, back-invalidate decision, header
       offered east (``host_d_valid``)
   * - 4
     - U
     - updated row written to its bank, or posted to the bank's write buffer

The east edge registers the header at edge 3, so it is at the pin in cycle 3.

Pipeline registers
------------------

.. list-table::
   :header-rows: 1

   * - register
     - module
     - contents
   * - input flops
     - ``biau_m2s_in``
     - M2S header and valid, BIRsp bits [15:0] and valid
   * - request count
     - ``biau_m2s_in``
     - 4-bit count of well-formed host requests accepted
   * - request stamps
     - ``biau_m2s_in``
     - one 4-bit stamp per request buffer entry
   * - order
     - ``biau_sf``
     - oldest atomic valid and the stamp comparisons for the next cycle
   * - L
     - ``biau_sf``
     - valid, release, atomic and retry flags, header, entry index
   * - D
     - ``biau_sf``
     - the L contents, the merged row, hit ways, pending ways
   * - U
     - ``biau_sf``
     - valid, bank, set, updated row
   * - write buffer
     - ``biau_sf_bank``
     - valid, set, row (one per bank)
   * - retry queue
     - ``biau_sf``
     - up to three headers of requests sent back from D

An atomic travels with a header built for it, in which bits [55:22] hold its
line and bits [11:6] its pending atomic table index.

Input buffers
-------------

Requests and releases each have an 8-entry buffer, and BIRsps have a third. A
BIConflict (opcode ``0xA``) is placed in the release buffer. When a buffer is
empty its head is the input flop itself, so an arriving item can enter stage C
in the cycle after its acceptance edge. An item that is not taken is written
into the buffer at the next edge. Headers with an opcode that is neither a
request, a release nor a BIConflict are dropped from the input flop, with
``evt_m2s_error`` asserted in the next cycle.

A credit is returned in the cycle after its item leaves the buffer for stage
C, or is dropped. An item held in cycle n therefore returns no credit in cycle
n+1. Two returns in one cycle (a take and a drop) leave one pulse per cycle.
Each credit output holds eight initial credits, which start one cycle after
``clear_done`` rises and leave one per cycle on all three outputs together.

Stage C
-------

Stage C chooses between two items, the release buffer head and one match
candidate. The match candidate is the retry queue head if that queue is not
empty. There is none while a request taken from that queue is in L or D.
Otherwise it is the request buffer head or the atomic head offered by
``atom_head_valid``, whichever was accepted earlier. The later one waits while
the earlier one is held, whatever its line. Only the match candidate goes
through the conflict match, because releases never wait on the conflict
table.

Acceptance order is decided by 4-bit stamps. A host request is stamped with
the number of well-formed requests accepted before it. An atomic is stamped
with the number accepted up to and including the edge of its last beat, one
cycle after that edge, when the count is complete. The atomic goes first when
the request's stamp less the atomic's, modulo 16, is below 8. Equal stamps
therefore put the atomic first, and a request accepted at the atomic's own
edge goes before it.

Four bits are enough. An atomic accepted after the request head is stamped
one to eight above it, because every request counted in between is still in
the request buffer behind the head (eight credits). An atomic accepted before
the head has the head's stamp, because no later request enters stage C ahead
of it.

The atomic side of the comparison is the oldest well-formed atomic not yet
taken (``atom_oldest_valid`` and ``atom_oldest_stamp``). This is entry 0 of
the head queue, or, when that queue is empty, a complete and well-formed
atomic at the beat buffer head. A request thus also waits for an earlier
atomic whose table write is delayed by a table read, and is not taken ahead of
it. A malformed atomic at the beat buffer head is skipped, so one that waits
for a completion slot does not hold stage C by itself. The complete atomic
behind it is then the oldest, without its own checks, so a well-formed atomic
behind a malformed one still holds every request accepted after it. A second
malformed atomic in that place holds such requests until it reaches the head
and is completed as UR.

Stage C does not compare stamps in the cycle of the decision. The comparison
is made one cycle ahead, on the values that will stand after the edge, and
only its result is registered. The takes of the cycle select among results
computed for each outcome, so they pass through one multiplexer and no
subtractor on their way to the order registers. The beat buffer side is
looked up for both outcomes of its own pop, and the pop selects.

.. list-table::
   :header-rows: 1

   * - signal
     - module
     - value after the edge
   * - ``atom_oldest_hold_valid``, ``atom_oldest_hold_stamp``
     - ``biau_atom_in``
     - oldest atomic if entry 0 is not taken
   * - ``atom_oldest_take_valid``, ``atom_oldest_take_stamp``
     - ``biau_atom_in``
     - oldest atomic if entry 0 is taken
   * - ``request_stamp``
     - ``biau_m2s_in``
     - request head stamp if the head is not taken
   * - ``request_stamp_taken``
     - ``biau_m2s_in``
     - request head stamp if the head is taken

An atomic whose last beat transfers at an edge can be the oldest in the
next cycle, but its stamp is not known before that cycle. The values above
leave out such a beat, and ``biau_atom_in`` flags the case in that cycle with
``atom_arrival_oldest``, from the arrived slot's checks and a registered note
of which atomic the beat completes. Stage C then compares the request head
with ``accepted_requests`` instead. That count depends on whether a request
is captured at the same edge, so both results are registered and
``request_arrival`` selects. A request head in this case is always earlier,
because it was accepted at or before the atomic's edge.

The release is taken when it is eligible, and the match candidate is taken
only when no release is. The conditions are as follows.

.. list-table::
   :header-rows: 1

   * - condition
     - release
     - request or retry
     - atomic
   * - ``clear_done`` high
     - yes
     - yes
     - yes
   * - ``east_host_room`` high
     - yes
     - yes
     - no
   * - no item of the same bank and set in L or D
     - yes
     - yes
     - yes
   * - its bank not blocked by a full write buffer
     - yes
     - yes
     - yes
   * - no conflict match
     - no
     - yes
     - yes
   * - free entries less reserves cover the need
     - no
     - one, or two for a shared or ownership read
     - one

The snoop filter read is issued speculatively. It goes to the release's bank
when the release is eligible, else to the match candidate's bank, and it does
not wait for the conflict match. A candidate that is then held costs its bank
one read cycle.

Conflict table
--------------

Each entry holds its line, a valid bit, a generation bit, its kind (host
request, atomic or eviction), the snoop filter way that holds its line (if
any) and the header fields that a request waiting for a back-invalidate needs
to go east later. A taken request or atomic allocates the lowest free entry
and toggles its generation. The victim entry of stage D takes the highest free
entry, so both allocations can happen in one cycle.

The match compares the candidate's line with every valid entry. An entry that
retires in the same cycle does not match. Retirements come from the east edge
(``retire_valid``) and from the back-invalidate tracker, one of each per cycle
at most. The victim entry that stage D allocates in the same cycle does match.
Note that the same-set interlock already holds such a candidate, because the
victim shares the set of the item in D.

A shared or ownership read reserves one entry in stage C for a victim and
gives it back in D, whether or not it uses it. Stage C compares the free
entries with the reserves outstanding, so the victim of D always finds an
entry. ``pending_count`` is the number of valid entries, registered.

Stage L
-------

The row read at edge 1 is replaced by the bank's write buffer row when the
buffer holds the same set. No other update can be missed. Stage C holds an
item while an older item of its bank and set is in L or D, so the older
item's row has reached the write buffer or the macro by the edge at which
the newer item reads. A way hits when its state is not invalid and its tag
equals the line's tag. Stage L also collects the pending ways of its set, the
ways that a valid entry records as holding its line.

Stage D
-------

Stage D computes the new value of one way, as the snoop filter table of the
interface specification gives it. A release that misses, an atomic that misses
and a BIConflict change nothing. An uncached read changes nothing unless it
hits a line held exclusive by another host. It then back-invalidates the owner
and sets the way invalid in D, as an atomic does, and goes east under its entry
after the BIRsp. An uncached read by the owner itself, or of a shared line,
goes east at once. A shared or ownership read that misses installs its line in
the lowest-numbered invalid way. When the set has none, it evicts a victim: the
first way not pending, searching upward from the bank's victim pointer and
wrapping. The pointer then moves to the way after the victim. Its holders are
back-invalidated under the victim entry, and ``evt_eviction`` is asserted in
the next cycle.

When every way is pending, the request frees its entry, gives back its
reserve and enters the retry queue. A request that retries waits from the
cycle after D first sends it back until it leaves D without retrying. During
that time it is taken from the queue again whenever stage C allows and goes
through L and D, and stage C takes no new request or atomic while the queue
holds a request or while a request taken from it is in L or D. Releases are
still taken.

A read taken in cycle t is sent back by D in cycle t+2, so requests and
atomics taken in cycles t+1 and t+2 are ahead of it and are not held. At most
two are, and neither is to the read's bank and set, because the same-set
interlock and the read's own entry hold them until D. A request or atomic
offered from cycle t+3 on is held until the read leaves D without retrying.
Three places are therefore enough: at most two reads are behind the first one
that retries.

A request or atomic that needs a back-invalidate records its header in its
entry and hands its entry and the hosts to snoop to ``biau_bi``. Every other
host request, every release and every BIConflict is offered east through
``host_d_valid``. An atomic that needs no back-invalidate is reported through
``atom_go_valid`` in the next cycle. The entry of every item that hits or
installs records the way.

Stage U and the write buffers
-----------------------------

Each bank has one single-port row, so at each edge it either reads or writes.
Stage U writes only rows that D changed. The bank decides at each edge in this
order.

.. list-table::
   :header-rows: 1

   * - case
     - macro
     - write buffer
   * - clear in progress
     - writes zeros to the clear set
     - empty
   * - read issued
     - reads
     - takes the U row, if U has one for this bank
   * - no read, U has a row
     - writes the U row
     - emptied if it held the same set, else kept
   * - no read, no U row, buffer full
     - writes the buffer row
     - emptied
   * - otherwise
     - idle
     - unchanged

A U row for a set that the buffer already holds replaces the buffered row,
because it was computed from it. A bank is blocked for stage C when its
buffer is full and the U register holds a row of a different set for it.
That bank then writes the U row instead of reading.

Back-invalidate
---------------

``biau_bi`` keeps a queue of entry indices for each host, each
``PENDING_ENTRIES`` deep, and a 4-bit outstanding mask per entry. Stage D
pushes the entry into the queue of every host to snoop and sets the mask. One
BISnp leaves per cycle, from the queues whose host has a credit, in
round-robin order of hosts. Its line and generation are read from the
conflict table.

One BIRsp is handled per cycle from the head of the BIRsp buffer. It matches
when its opcode is BIRspI, its BITag bits [15:11] are zero, its index is below
``PENDING_ENTRIES``, its generation equals the entry's and the host's mask bit
is set. A match clears that bit. Any other BIRsp is dropped and
``evt_birsp_error`` is asserted in the next cycle. When the last bit clears,
the entry proceeds in the next cycle by its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - next cycle
     - the BIRsp is held when
   * - host request
     - ``host_bi_valid`` with its header, held until ``host_bi_ready``
     - ``host_bi_valid`` is high
   * - atomic
     - ``atom_go_valid``
     - stage D reports an atomic in the same cycle
   * - eviction
     - the victim entry retires
     - never

A held BIRsp stays at the buffer head, later BIRsps wait behind it, and its
credit is returned when it is handled. The victim pointers and the
round-robin pointer reset to zero.

BIConflict
----------

A BIConflict moves through stages C, L and D as a release, under the release
conditions of the stage C table. Stage C reads its row and applies the same-set
interlock, but it allocates no entry and skips the conflict match. Stage D
writes no row and offers the header east without an entry, so nothing retires
when it leaves. ``HOST_REQUESTS`` counts it.

Inside the unit a BIConflict never passes a request to its line that has
entered the east host path. A host sends a BIConflict only while an entry on
that line waits for its BIRsp. Every earlier request to the line had its header
at the east pins by the time that entry was allocated, because a host request
keeps its entry until that edge. Later requests to the line are held in stage C
by the waiting entry, and the waiting request itself enters the east host path
only after the BIRsp, which the host sends after the BIConflictAck. The east
host path (parking register and host queue) sends its items in the order in
which they enter, and the ``host_d`` bypass is taken only when that path is
empty, so nothing in it is overtaken.

A BIConflict does pass the waiting request and every request to its line that
is still in the request buffer, in stage C or in the retry queue, as a release
does. Holding it behind any of them would deadlock the host, which withholds
its BIRsp until the BIConflictAck.

Clear after reset
-----------------

After ``rst`` falls, every bank writes zeros to set 0 in the first cycle, set
1 in the next, and so on to set 255, all banks in parallel. ``clear_done``
rises at the edge of the last write and stays high until the next reset.
Until then no input is accepted and stage C takes nothing.
