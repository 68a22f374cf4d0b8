Chiffchaff-BIAU protocol models
===============================

The ordering and back-invalidate protocol of ``biau`` is checked by two Murphi
models in ``model/``. The message model, ``messages.m``, treats the unit as a
set of atomic steps on messages and follows hosts, data and the conflict table
through whole transactions. The pipeline model, ``pipeline.m``, follows the
request pipeline edge by edge through stages C, L, D and U with the bank, its
write buffer and the conflict table, and abstracts the hosts. Both are checked
with Rumur by explicit state enumeration. Rule numbers below are those of the
Operation section of the Chiffchaff-BIAU architecture, and fault numbers are
those of the Chiffchaff-BIAU design review.

Running the models
------------------

``make model`` at the top level, or ``make -C model check``, translates each
model with ``rumur``, compiles the verifier with ``-O2 -mcx16`` and runs it with
four threads in ``build/model``. A run fails if the verifier reports an error
or does not finish within 600 s. ``make -C model collisions`` builds one copy
of a model per ordering rule, and one for the host rule on uncached reads, with
that rule switched off, and fails unless every copy ends in an error. Neither target is part of CI.

Message model
-------------

The message model contains two hosts, an atomic requester and three lines that
map to one snoop filter set of two ways, so a third line evicts one of the
others. The unit side holds the M2S request buffer and the separate release
buffer with one slot each, the atomic buffer, a conflict table of three
entries with a generation bit each, the two ways, and one BISnp queue per host
as deep as the conflict table. Hosts send MemRdShared, MemRdOwn, MemRd,
MemWrBack and MemClnEvct, take read data some time after their request has
gone east, answer BISnpInv with BIRspI, and may send one BIRsp twice, with the
copy delivered at any later time. A host sends MemRdShared only of a line that
it does not hold and MemRdOwn only of a line that it does not hold exclusive,
and may send MemRd of any line.

A request or atomic takes stage C when no entry holds its line and the free
entries cover it, with one more for a shared or ownership read (rule 5).
Lookup, presence update and back-invalidate decision then happen in one step.
A request that needs no back-invalidate goes east in that step and retires. A
miss with no invalid way evicts a way whose line is not pending under a victim
entry (rule 6), and a request whose set has every way pending stays at the head
of its buffer. A release goes east in one step and removes its host from the
presence. The front end keeps same-line order, so memory is read and written
at the moment a request or release goes east.

Data is tracked as one flag per copy, per write in flight and per line of
memory that says whether it holds the newest value. A host that is given
ownership writes the line at once, so every exclusive copy is dirty, and each
atomic writes a new value. Hosts are fixed to these rules:

* A dirty holder that receives BISnpInv sends MemWrBack and answers once the
  writeback has gone east.
* A host with a release of the line in flight answers only after that release
  has gone east.
* A host that receives BISnpInv while its own read of the line is outstanding
  answers at once, uses the returning data once and keeps no copy.
* A host sends no release of a line while its own shared or ownership read of
  that line is outstanding. Its own MemRd of the line holds back no release, so
  a dirty holder writes back in answer to a BISnpInv also while that read is
  open.

The model leaves out the pipeline timing, credits, the CAS128 second beat, UR
completions, the register block and the DDR read latency. Each host has one
read and one release outstanding at most, one atomic is in the unit at a time,
and a run is cut off after six host reads and atomics in total. Releases,
writebacks, snoops and evictions are not counted against that limit.

Pipeline model
--------------

The pipeline model contains two hosts, three lines in one set of one bank with
two ways, a conflict table of three entries, a one-slot request buffer, release
buffer and atomic buffer, a retry register, stages C, L, D and U, the bank's
row and its one-row write buffer. One clock rule moves every stage by one edge.
Stage C takes the release buffer first, then the retry register or the request
buffer, then the atomic buffer, with the order between the last two free when
both can go. It applies the conflict match against valid entries, less the
entries that retire in the same cycle, plus the victim entry that D allocates
in the same cycle (rule 2), the free entry and reserve count (rule 5) and the
same-set interlock (rule 7). The read issued in C takes the bank.

Stage L merges the row from U, or else from the write buffer, over the row read
from the bank. Stage D checks that this row equals the snoop filter as every
older operation left it, chooses the way and the victim, allocates the victim
entry and decides the back-invalidate. An update in U is written to the bank,
or into the write buffer when the bank is taken by a lookup. The write buffer
is written in the next cycle without a lookup.

Hosts are abstract. They hold lines as a set of holders that changes when a
read leaves D or its last BIRsp has arrived, when a host answers a BISnpInv and
when it sends a release. A host may send MemRd or MemRdOwn of a line that it
holds, and MemRdShared only of a line that it does not hold. It sends no
release of a line while its own shared or ownership read of that line is
outstanding, that is until the read leaves D without a snoop or its last BIRsp
has arrived, and its own MemRd holds back no release. A host answers BISnpInv
in any later cycle, but only after its own release of the line has passed D.
East departures happen in the cycle after an entry is ready to go east, and
DDR read data returns one cycle after the read, so there is no back-pressure
from the east edge. A run is cut off after four host reads and atomics. Data
values and generations are left to the message model.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - check
   * - a host never holds a line exclusively while another host holds it
     - both
     - invariant
   * - every host that holds a line is present in the snoop filter or has a
       BISnpInv outstanding for it
     - both
     - invariant
   * - an atomic never reads memory while a host holds the line
     - both
     - assertion at the DDR read
   * - every copy holds the newest value, and memory does when no copy is
       dirty and no writeback is in flight
     - messages
     - invariant
   * - a shared read, an ownership read and an atomic read the newest value
     - messages
     - assertion when the read goes east
   * - at most one request or atomic per line holds an entry
     - both
     - invariant
   * - every BIRsp that a correct host sends matches an outstanding snoop, and
       no BISnp queue overflows
     - messages
     - assertion
   * - every lookup uses the row that all older updates left
     - pipeline
     - assertion in D
   * - once updates have drained, the bank or its write buffer holds the
       snoop filter
     - pipeline
     - invariant
   * - everything in flight completes once hosts stop sending
     - both
     - deadlock detection after a stop rule

Requests and atomics leave their buffers in arrival order and hold their entry
from C until they retire, so one entry per line gives the order of two
requests to one line. The progress check stops all new requests, releases and
atomics at a chosen point and reports any state other than the idle one in
which no rule changes anything. A cycle of states that never completes would
not be reported by it.

Results
-------

The runs below were made on the project's build host with Rumur 2025.02.02
and two threads, while other jobs used most of its cores.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 2 hosts, 3 lines, 2 ways, 3 entries, 6 operations
     - 15,799,185
     - 70,824,440
     - 529 s
     - no error
   * - pipeline
     - 2 hosts, 3 lines, 2 ways, 3 entries, 4 operations
     - 3,125,553
     - 6,622,465
     - 50 s
     - no error

The message model was first written with deeper buffers, two atomics and no
operation limit, and did not finish within ten minutes. The pipeline model
with five operations, or with east back-pressure and a free DDR read latency,
did not finish within five minutes.

Each ordering rule was switched off in turn. The table gives what the checker
found.

.. list-table::
   :header-rows: 1

   * - rule switched off
     - model
     - fault
     - result
   * - separate release buffer and credit (rule 3)
     - messages
     - R1
     - deadlock
   * - generation bit in the BITag (rule 4)
     - messages
     - R8
     - atomic reads memory while a host holds the line
   * - reset only while no host holds a line
     - messages
     - R9
     - holder not tracked
   * - host drops data of a read that was snooped before it arrived
     - messages
     - none
     - holder not tracked
   * - own MemRd of the line holds back no release (host rule)
     - messages
     - none
     - deadlock
   * - same-set interlock (rule 7)
     - pipeline
     - R2
     - lookup uses a stale row
   * - victim is never a pending line (rule 6)
     - pipeline
     - R3
     - holder not tracked
   * - forwarding from the write buffer
     - pipeline
     - R5
     - lookup uses a stale row
   * - victim is never a pending line (rule 6)
     - messages
     - R3
     - no error, 17,031,392 states
   * - victim reserve (rule 5)
     - pipeline
     - R4
     - no error, 3,113,481 states
   * - retirement mask in the C match (rule 2)
     - pipeline
     - none
     - no error, 3,168,973 states
   * - victim entry allocated by D in the C match (rule 2)
     - pipeline
     - R2
     - no error, 3,125,553 states

The message model does not show R3, because a host that is snooped while its
read is outstanding keeps no copy, so the evicted pending line is never held.
Rule 6 then saves the lost ownership read. The pipeline model does not show R4,
because in one set the interlock keeps a second installing read out of C until
the first has allocated its victim entry. R4 needs two sets and is left to its
bench test. With the interlock in place, the match against the victim entry
that D allocates in the same cycle never changes the outcome, because a
request to the victim line is in the same set and is already held by rule 7.
The retirement mask is a matter of throughput only. With the host rule
switched off, a host that owns a line and has its own MemRd of it waiting
behind an atomic's entry never writes the line back, so the atomic never gets
its BIRspI. R6, R7 and R10 concern latency, reset of the interfaces and
throughput, and are outside both models.

Decisions
---------

The Chiffchaff-BIAU architecture is silent on the points below. The models
implement them as stated, and the specification must carry them.

#. A host that receives BISnpInv while its own read of the line is
   outstanding answers BIRspI at once, may use the returning data once, and
   must not keep or write the line. The BISnp and the read data reach the host
   by different paths, so a host that installed the data would hold a line
   that the snoop filter no longer lists, and a later atomic would overwrite
   its writeback. The interface resolves this with the BIConflict exchange,
   which the models leave out. Their host is stricter, since it also drops the
   data of a read that the unit held behind the snoop.
#. A host with a release of a line in flight answers a BISnpInv for that line
   only after the release has gone east, for MemClnEvct as well as MemWrBack.
   A host sends no release of a line while its own shared or ownership read of
   it is outstanding, and its own MemRd of the line holds back no release. A
   dirty holder whose MemRd waits in the unit behind the snooping request
   would otherwise never answer.
#. Stage C serves the release buffer ahead of the request buffer and the
   atomic buffer whenever a release can go. A release therefore enters C no
   later than any request from the same host that arrived after it.
#. A release whose line is not in the snoop filter, or whose host is not in
   the presence, goes east unchanged and is not an error.
#. An ownership read writes the requester as the only holder in D, before its
   BIRsps have arrived. An atomic invalidates the way in D.
#. The victim reserve is a count. The victim entry is taken from the free
   entries in D, and its generation toggles there. Every allocation toggles the
   generation, including those that retire without a snoop.
#. A single generation bit drops a repeated BIRsp only if it arrives before
   its entry has been allocated twice more. The message model assumes this.
   With a lowest-free allocation an entry can be reused every cycle, so the
   BIRsp buffer alone does not guarantee it. The BITag bits [15:11], zero in
   the interface, can widen the generation to six bits.
#. A request that finds every way pending returns to a retry register in C.
   The register is served after releases and ahead of the request buffer, and
   the request buffer waits while it is full, so host requests keep their
   arrival order. An atomic may pass a retrying request, which holds no entry.
   With four banks, the requests in L and D can both retry before the first
   re-enters C, so the register must hold two requests.
#. An entry that retires in the cycle of the match does not hold a request in
   C. A host request retires when its header leaves the east edge, an atomic
   when its write request leaves, and a victim entry in the cycle of its last
   BIRsp.
#. The same-set interlock applies to every operation in C, releases and
   uncached reads included, because a release also rewrites the row from its
   own lookup.
#. The read issued in C takes the bank in every cycle in which C holds a head,
   also when that head stalls. The write buffer is therefore written only in
   cycles in which C holds nothing. An update that meets a full write buffer
   of the same set replaces it, because it was built from that row by
   forwarding. The architecture gives no rule for an update that meets a full
   write buffer of another set in the same bank. That case needs a rule, such
   as writing the buffer and holding C for that cycle.
#. A lookup that changes nothing writes nothing back. This covers uncached
   reads, retries and releases whose host is not present.
#. Uncached reads have no back-invalidate, so they can return data older than a
   dirty copy that a host holds. Their data is not checked.

Directed tests
--------------

Each counterexample is kept as a bench test. Cycles count from the acceptance
of the first header, and every request goes to one bank and set unless stated.
X, Y and Z are lines of that set. The testbench hosts follow the host rules of
the decisions above.

Release behind a held request (R1)
   Host 1 holds X shared after MemRdShared X. An atomic FetchAdd to X is
   accepted in cycle 10 and host 0 MemRdShared X in cycle 11. Host 1 sends
   MemClnEvct X in cycle 12 and answers the BISnpInv for X only after its
   release has left the east edge. The release must go east while host 0's
   read is still held in C, and its ``m2s_rel_credit`` must return. The atomic
   must read DDR no earlier than the cycle after the BIRspI, and host 0's read
   must go east after the atomic's write request. A second run uses MemRdOwn X
   and MemWrBack X, and the atomic must return the written-back data as its old
   value.

Repeated BIRsp after the entry is reused (R8)
   Host 1 holds X shared and host 0 sends MemRdOwn X. The BISnpInv to host 1
   carries entry e and generation g. Host 1 answers, and the testbench keeps a
   copy of that BIRspI. Host 1 then reads Y shared and an atomic to Y is
   accepted. When its BISnpInv carries entry e with generation not g, the
   testbench delivers the copy before host 1's real answer. The copy must be
   dropped and ``BIRSP_ERRORS`` must read 1. The atomic must not read DDR
   before the real BIRspI.

Reset while a host holds a line (R9)
   Host 1 reads X with MemRdOwn and then sends MemWrBack X. ``core_rst_n`` is
   pulsed only after the writeback has gone east, and an atomic to X is sent
   after the snoop filter clear. It must send no BISnp, must read DDR at once
   and must return the written-back value. The model shows that a pulse while
   host 1 still holds X leaves a holder that nothing tracks.

Snoop ahead of read data
   Host 1 sends MemRdShared X in cycle 0, and its header goes east in cycle 3.
   An atomic to X is accepted in cycle 4. The testbench delivers the BISnpInv
   to host 1 before host 1's read data and answers BIRspI at once. The atomic
   must read DDR after the BIRspI, and its DDR read must follow the
   MemRdShared east. Host 1 must not keep X, and a later MemRdShared X by host
   1 must return the atomic's result.

Lookup behind a same-set update (R2)
   Host 1 holds Y, and X is the other resident line. Host 0 sends MemRdShared Z
   in cycle 0, which is in C in cycle 1 and evicts Y in D in cycle 3. An atomic
   to Y is offered to C in cycles 2 and 3. It must wait in C until cycle 4,
   must then match the victim entry of Y, and must read DDR only after host 1's
   BIRspI. A second run sends an uncached MemRd to X in cycle 1 in place of
   the atomic, and its lookup must see Z installed.

Eviction of a pending line (R3)
   Host 1 sends MemRdShared X in cycle 0 and MemRdOwn Y in cycle 4, so both
   ways are full. Host 0 sends MemRdShared Y in cycle 8, which snoops host 1.
   Host 1 holds its BIRspI for Y and sends MemRdShared Z in cycle 12. The
   victim of Z must be X, with a BISnpInv to host 1 for X, and never Y. After
   both BIRspIs, host 0's read of Y goes east, and a later atomic to Y must
   snoop host 0.

Lookup behind a buffered update (R5)
   Host 1 sends MemRdShared X in cycle 0, and an atomic to X is held in C from
   cycle 1 until X's entry retires, so the bank is taken by a lookup in cycle
   4 and the update of X goes to the write buffer. The atomic's lookup must
   take the row from the write buffer, must send BISnpInv to host 1 and must
   read DDR only after the BIRspI.

Victim reserve (R4)
   All but three conflict entries are held by atomics waiting on a host that
   does not answer. Two shared reads to
   full sets in two banks are offered in consecutive cycles. The second must
   wait in C until the first has returned or used its reserve, and each
   eviction must send its BISnpInv under its own victim entry. The models do
   not reach this case.

Owner's uncached read behind a snoop
   Host 0 reads X with MemRdOwn and holds it modified. A FetchAdd to X, host
   1's MemRdOwn, MemRdShared or MemRd of X, or host 1's MemRdShared of a
   ninth line of the set that evicts X is accepted at edge t, and host 0's
   MemRd of X at edge t+1 or t+2, so that it waits on the first one's entry.
   Host 0 sends BIConflict, writes X back after the BIConflictAck while its
   MemRd is still open, and then answers BIRspI. Both operations must
   complete. The first must find the written-back line, and host 0's MemRd
   must go east after it and find the line as the first one left it. A host
   that holds the writeback back until its MemRd has completed hangs the run.
