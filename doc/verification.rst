Verification
============

The self-checking testbench (``tb/``) drives every port of ``biau`` from
agents that follow the interface chapter: four host models behind the M2S and
S2M ports, a CXL.io atomic source and completion sink, a DDR front end with a
memory and a programmable read latency, and an AHB-Lite master. A reference
model in SystemVerilog (``tb/biau_ref.sv``) predicts memory contents, the
snoop filter as the hosts see it, credits and register values. The bench is
written from the specification, not from the RTL.

The host models answer each BISnpInv as the interface chapter requires. A host
that holds the line dirty sends its MemWrBack and answers only when the DDR
front end model reports the writeback complete, and the same holds for any
other release of the line still in flight. A host whose read of the line is
open sends a BIConflict and answers after the BIConflictAck, which the front
end model returns once the host's earlier reads of that line have completed.
Only an open shared or ownership read of the line holds back a release, so a
dirty owner writes back also while its own MemRd of the line is open, and the
bench fails a test that releases against that rule.
A read of that host still held in the unit leaves east after the snoop, and
the host then holds the line again. ``HOST_REQUESTS`` is expected to count
every host request, release and BIConflict that goes east.

Runs
----

Each run is one plusargs entry of ``design.json``. All twelve take about 3.0 s
of simulation in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - 1,200 host reads rotating over the four banks, then 500 atomics to
       lines no host holds at 40 cycles of DDR latency; prints the throughput
       figures and reads ``PENDING_ENTRIES`` from ``PARAMS`` (R5, R10)
   * - ``test=random`` (seeds 1 and 2)
     - random reads, upgrades, releases and atomics from four hosts with
       evictions, slow hosts, BIConflicts, out-of-order DDR data, held credits
       and AHB traffic
   * - ``test=core_reset``
     - a read of ``CTRL`` with ``core_rst_n`` falling in each of the last three
       ``clk_fabric`` cycles before the response is taken, which must end OKAY
       with the acknowledged data once the core has acknowledged; then a core
       reset in mid-traffic with credits held on both sides, after the hosts
       have released every line, then an access in the first cycle after the
       initial credits; then six core resets, each falling in the cycle
       after a counted event's edge, after which every counter must read its
       reset value of zero (R7, R9)
   * - ``test=fabric_reset``
     - a fabric reset with an AHB access in flight, then an access in the first
       cycle after the slave leaves reset
   * - ``test=meet``
     - requests meeting on one line, set, bank and entry, the victim race, a
       set with every way pending and the requests behind its retry, the victim
       reserve, a three-bank stream, reads of a line held exclusive by another
       host, and back-to-back lookups in one bank (R2 to R5)
   * - ``test=full``
     - the conflict table filled by atomics alone with DDR credits, BISnp
       credits and the completion port held, and host requests and releases
       filling their buffers behind them; then the table filled by uncached
       reads and atomics that wait only for BISnp credits; each phase drains
       and every atomic completes (R4, R14)
   * - ``test=errors``
     - bad M2S opcodes, UR atomics, bad, repeated and stale BIRsps, AHB error
       responses, every counter, and the completion and AHB-Lite handshakes
       (R8)
   * - ``test=deadlock``
     - BIConflicts that pass a request buffer full of requests held on their
       line, a writeback of a line under back-invalidate while the request
       buffer is full of requests held on it, and a modified owner's MemRd of
       its line accepted one or two edges after a FetchAdd, another host's
       MemRdOwn, MemRdShared or MemRd, or an eviction of the line, each of
       which must complete with the written-back data (R1)
   * - ``test=victims``
     - the victim choice and replacement pointer, and 25 victims held on a slow
       host
   * - ``test=turns``
     - BISnp credits per host across core resets, acceptance order between
       the request head and the atomic head, heads held on the conflict table,
       and an atomic accepted ahead of a stream of host reads of its line
   * - ``test=streams``
     - 1,400 CAS128 back to back to lines no host holds at 40 cycles of DDR
       latency, at most 2.0 cycles per atomic between the 200th and the
       1,200th completion (R10); then a writeback ahead of an atomic's read to
       the same line at every table index, sent before the atomic or in answer
       to its BISnp, and dense traffic on one bank

Every run checks the six-cycle latency of each host request that needs no
back-invalidate and does not wait, and that ``scan_out`` stays low.

The directed cases for BIConflict, uncached reads of exclusive lines and
acceptance order are checked in these runs.

.. list-table::
   :header-rows: 1

   * - case
     - run and phase
     - what is checked
   * - reads of a line held exclusive by another host
     - ``test=meet``, after the same-set phase
     - a shared or uncached read back-invalidates the owner and goes east
       after its BIRsp, a dirty owner's writeback first; an uncached read
       snoops no shared holder and not its own requester; a later atomic
       snoops exactly the holders left
   * - BISnpInv that meets the host's own read
     - ``test=deadlock``, first phase (four variants)
     - the host sends a BIConflict, which passes a full request buffer of
       requests held on its line and goes east within 60 cycles; the host
       answers after the BIConflictAck; when its ownership read was still held
       in the unit, the host owns the line afterwards and is snooped again as
       its owner
   * - lookups on consecutive cycles in one bank
     - ``test=meet``, last phase (each bank)
     - atomics to eight sets of one bank snoop exactly the hosts that hold
       each line
   * - requests behind a read that retries
     - ``test=meet``, all-ways-pending phase, and ``test=turns``, acceptance
       rounds
     - no later request or atomic passes the retry, a later read of the
       retrying line stays behind it, a release passes, and ``PENDING`` counts
       the waiting reads
   * - request head and atomic head offered together
     - ``test=turns``, acceptance rounds and held-heads phase
     - with the two accepted up to two cycles apart, or at one edge, stage C
       takes them in acceptance order; a head held on the conflict table holds
       the other head, whatever its line, until the entry it waits on has
       retired
   * - an atomic accepted ahead of host reads of its line
     - ``test=turns``, last phase (four rounds)
     - no read accepted after the FetchAdd goes east before its write, and a
       stream of 40 later reads does not starve it
   * - completion and AHB-Lite handshakes
     - ``test=errors``, boundary phase
     - completions with ``atom_cpl_ready`` toggling every cycle all transfer,
       and pipelined fabric, bridge and IDLE transfers answer as scripted

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench on the RTL
     - 12 of 12 runs pass; 1.00 cycles per host request, 2.00 cycles per
       atomic
   * - coverage
     - lines 100% (887 of 887), branches 100% (385 of 385)
   * - mutants
     - 27 of 30 over all modules and 19 of 20 in control logic caught
   * - four-state check (``make xprop``, Icarus)
     - no unknown control output after reset on the RTL (332 cycles)
   * - scan shift simulation (``make scan-shift``, Icarus)
     - all 16 chains shift a pseudo-random load correctly on the final netlist
       of run r12 (frozen RTL)
   * - bench on the synthesized and final netlists (sign-off gatesim)
     - 24 of 24 on the netlists of run r23d and of its kit update ECO, run r23k

Four mutants survive. No test was added for them, because none of them can
change an outcome at the ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port outcome differs
   * - 1
     - bit 10 of the line in row 39 of the side table stuck at 1
     - row 39 is never used (see below)
   * - 6
     - entry 6's BIRsp match reads bit 4 of the index as 0
     - only entry 22's BIRsp reaches the changed compare, and entry 22's own
       match takes priority
   * - 28 (29 in an earlier draw)
     - the east stamp of table index 46 is written to row 44
     - index 46 is never used (see below)
   * - 103
     - ``request_count`` in ``biau_m2s_in`` resets to 2 instead of 0
     - every acceptance stamp of a request or an atomic is taken from this
       count, and stage C uses only the 4-bit difference of two stamps, so a
       common offset of 2 changes no decision

An atomic holds its table index from the table write until its write request
leaves east. That is at most four atomics in the head queue and one for each
conflict table entry, which makes 30 with ``PENDING_ENTRIES`` of 26. Because
the lowest free index is given out, no index above 29 is ever written or read.
A temporary monitor on the DDR request port, not kept in the bench, found 29 as
the highest tag in the twelve runs (in ``test=workload`` and ``test=full``).
Mutants 1 and 28 would become reachable with ``PENDING_ENTRIES`` of 36 and 43
or more.

Lost resets of the event registers
----------------------------------

Each event register (the one-cycle pulse that a counter adds) is cleared by
the core reset. A lost clear shows at the ports only when an event is taken in
the cycle before a core reset falls: the register then holds the event through
the reset, its counter adds it at the release, and the counter reads 1 instead
of its reset value of 0. From a start of zeros no other run shows it, and the
sign-off command's draw on this RTL holds none of these registers.

The last phases of ``test=core_reset`` therefore drop ``core_rst_n`` a tenth
of a period after the falling edge that follows each event's edge, and read
every counter after the release. The bench finds that edge at a port, which
holds only with the unit idle, as it is in these phases. A change in the
pipeline's latency would move it, and these phases would then pass without
catching the fault. Each lost clear is planted as a fault of the sign-off
command's faults check, which fails if ``test=core_reset`` no longer catches
it.

.. list-table::
   :header-rows: 1

   * - register
     - event and edge
     - counter with the clear removed
   * - ``evt_atomic_unsupported`` (``biau_cpl``)
     - an unsupported atomic's completion transfer
     - ``PROTOCOL_ERRORS`` reads 1
   * - ``evt_atomic_done`` (``biau_cpl``)
     - a FetchAdd's completion transfer, to a line no host holds
     - ``ATOMICS`` reads 1
   * - ``evt_host_request`` (``biau_east``)
     - a ``MemRd`` header's first cycle at the east pin
     - ``HOST_REQUESTS`` reads 1
   * - ``evt_birsp_error`` (``biau_bi``)
     - a BIRsp that matches no BISnp, two edges after ``m2s_birsp_valid`` is
       first seen
     - ``BIRSP_ERRORS`` reads 1
   * - ``evt_m2s_error`` (``biau_m2s_in``)
     - a header with opcode 7, two edges after ``m2s_req_valid`` is first
       seen
     - ``PROTOCOL_ERRORS`` reads 1
   * - ``evt_eviction`` (``biau_sf``)
     - a ``MemRdShared`` that evicts from a set of eight clean shared lines;
       it leaves east from stage D at the eviction's edge
     - ``EVICTIONS`` and ``HOST_REQUESTS`` read 1

The eviction phase resets the core while hosts hold the set's lines, which
the integration notes do not allow. The host models drop their clean copies
at the reset, so memory stays consistent, and the phase judges only the
counters and the traffic after it. ``evt_bisnp`` is ``s2m_bisnp_valid``
itself and has no register of its own.

Not yet run: the four-state check on a netlist. The mutant numbers are those
of the sign-off command's default draw on the frozen RTL.
