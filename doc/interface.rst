Chiffchaff-BIAU interface
=========================

This manual gives everything that can be seen at the ports and registers of
``biau``. A testbench built from it alone must be able to predict every output
transfer, or to state which orders are free. Times are in cycles of the clock
named with each interface. Cycle 0 of a transfer is the rising edge at which
the unit samples it at its pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 850 MHz, clocks every interface but AHB-Lite
   * - ``clk_fabric``
     - in
     - 400 MHz, asynchronous to ``clk_core``, clocks AHB-Lite
   * - ``core_rst_n``
     - in
     - active low, asynchronous assertion, resets the ``clk_core`` domain
   * - ``fabric_rst_n``
     - in
     - active low, asynchronous assertion, resets the ``clk_fabric`` domain
   * - ``scan_en``
     - in
     - scan shift enable, held low in functional operation
   * - ``test_mode``
     - in
     - held low in functional operation
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs, ignored in functional operation
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs, low in functional operation

Every input is sampled by a register at the boundary and every output is driven
by a register, with two exceptions. ``atom_cpl_ready`` also enables the
completion output register in the cycle in which it is sampled, so that a beat
leaves on the edge at which it is taken. The AHB-Lite address and control
inputs are decoded before their first register, so that the fabric registers
answer with no wait state within the 1.1 ns budget.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a two-flop synchronizer. Its release takes effect
two or three ``clk_core`` edges after the pin rises. The unit then clears the
snoop filter, which takes 256 cycles. Until the clear has finished, and while
``core_rst_n`` is low, the unit:

* returns no credit and holds ``atom_req_ready`` low,
* ignores ``m2s_req_valid``, ``m2s_birsp_valid``, ``ddr_rd_valid`` and every
  credit input,
* drives every valid output low,
* answers an AHB access to a core register (address ``0x100`` and above) with
  an ERROR response.

After the clear, the unit returns its initial credits, one pulse per cycle on
each credit output, starting in the same cycle on all of them. It raises
``atom_req_ready`` in the first cycle after the clear. The outbound credit
counters (``s2m_bisnp_credit``, ``ddr_req_credit``, ``ddr_wr_credit``) start at
zero and count the credits that the receivers return after the reset. An input
transfer in the first cycle after the initial credits have been returned is
accepted.

A reset of ``clk_core`` alone drops all coherence state: pending lines, the
snoop filter, the pending atomic table and all queues. It is allowed only when
no host holds a line of the channel. The expander's reset flow makes the hosts
write back and invalidate first. ``core_rst_n`` also resets the transaction
layer's and the DDR front end's interfaces to the unit, so that transfers and
credits in flight are discarded on both sides. The AHB registers in the
``clk_fabric`` domain keep their values.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` passes through its own two-flop synchronizer, so the AHB-Lite
slave leaves reset at the second rising edge of ``clk_fabric`` after the pin
rises. The fabric's master must be released by that same edge or later: the
first address phase may be sampled at the third rising edge after
``fabric_rst_n`` rises, and not before. While the slave is in reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, as AHB-Lite requires.

A reset of ``clk_fabric`` alone leaves traffic running and leaves every core
register and counter unchanged. An AHB access that was in the bridge when the
reset came is either performed in the core or dropped. The first access after
the reset waits, with ``ahb_hreadyout`` low, until the bridge is idle.

Credits
-------

A credit is a one-cycle pulse that returns one buffer slot. A sender may send
one transfer for each credit that it holds, and never holds more than the
receiver's depth.

.. list-table::
   :header-rows: 1

   * - credit
     - direction
     - initial count
     - returned when
   * - ``m2s_req_credit``
     - out
     - 8
     - a request leaves the request buffer for stage C, or is dropped
   * - ``m2s_rel_credit``
     - out
     - 8
     - a release leaves the release buffer for stage C, or is dropped
   * - ``m2s_birsp_credit``
     - out
     - 8
     - a BIRsp has been matched or dropped
   * - ``ddr_rd_credit``
     - out
     - 4
     - a read data beat has left the read data buffer
   * - ``s2m_bisnp_credit[h]``
     - in
     - 0
     - returned by host ``h``'s transaction layer queue
   * - ``ddr_req_credit``
     - in
     - 0
     - returned by the front end's request queue
   * - ``ddr_wr_credit``
     - in
     - 0
     - returned by the front end's write data queue

Each outbound credit counter is 8 bits wide, so a receiver's depth is at most
255. A credit pulse that arrives in the same cycle as a send is counted.

West edge
---------

M2S request
~~~~~~~~~~~

``m2s_req_valid`` with ``m2s_req_hdr[127:0]`` carries host requests and
releases. Opcode bit 3 chooses the credit pool: requests (bit 3 low) spend
``m2s_req_credit`` and releases (bit 3 high) spend ``m2s_rel_credit``. Each
pool has its own 8-entry buffer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - opcode
     - see below
   * - [5:4]
     - host
     - requesting host, 0 to 3
   * - [21:6]
     - tag
     - host tag, returned to the host by the front end
   * - [55:22]
     - line
     - line address, channel address bits [39:6]
   * - [127:56]
     - reserved
     - sent east unchanged

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - class
     - snoop filter effect
   * - ``0x0``
     - MemRd
     - uncached read
     - none
   * - ``0x1``
     - MemRdShared
     - shared read
     - requester added to the presence, state shared
   * - ``0x2``
     - MemRdOwn
     - ownership read
     - requester becomes the only holder, state exclusive
   * - ``0x8``
     - MemWrBack
     - release
     - requester removed from the presence
   * - ``0x9``
     - MemClnEvct
     - release
     - requester removed from the presence
   * - ``0xA``
     - BIConflict
     - conflict
     - none

Any other opcode is a protocol error. Such a header is dropped, its credit is
returned and ``PROTOCOL_ERRORS`` counts it. Every request, release and
BIConflict that is not dropped is sent east, with its header unchanged, as a
DDR request.

A BIConflict spends ``m2s_rel_credit`` and passes the release buffer and stage
C as a release does. It owns no pending entry, never waits on the conflict
table and changes nothing in the snoop filter. The front end answers it with
BIConflictAck to the host, after the completions of every request of that host
to the same line that reached the front end before it.

The line address selects bank ``line[1:0]`` (address bits [7:6]), set
``line[9:2]`` (bits [15:8]) and tag ``line[33:10]`` (bits [39:16]).

M2S BIRsp
~~~~~~~~~

``m2s_birsp_valid`` with ``m2s_birsp_data[63:0]`` spends one
``m2s_birsp_credit``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [1:0]
     - host
     - responding host
   * - [3:2]
     - opcode
     - ``0`` BIRspI; any other value is a protocol error
   * - [15:4]
     - BITag
     - copied from the BISnp
   * - [63:16]
     - reserved
     - ignored

A BIRsp whose opcode is not BIRspI, whose BITag bits [15:11] are not zero, or
whose BITag, generation or host does not match a BISnp that is outstanding, is
dropped and counted in ``BIRSP_ERRORS``. A matched BIRsp clears that host's bit
of the entry's outstanding mask. BIRsps are handled in arrival order, one per
cycle. The entry proceeds in the cycle after its last BIRsp is handled, which
is later than its arrival when the tracker is still sending an earlier host
request east.

S2M BISnp
~~~~~~~~~

``s2m_bisnp_valid`` with ``s2m_bisnp_data[95:0]`` is sent only while the
destination host's credit counter is above zero, and spends one of that
host's credits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [1:0]
     - host
     - destination host
   * - [3:2]
     - opcode
     - ``1`` BISnpInv
   * - [15:4]
     - BITag
     - [9:4] pending entry index, [10] generation, [15:11] zero
   * - [49:16]
     - line
     - line address
   * - [95:50]
     - zero
     -

A host answers every BISnpInv with exactly one BIRspI, after it has given up
the line. A host that holds the line dirty sends its MemWrBack first and
answers after the front end has completed it. A host with any release of the
line in flight answers only after the front end has completed that release.
The unit can send the snooping request east in the cycle after the BIRsp, so a
release that had only left the host could still be behind it.

A BISnpInv can reach a host before the data of its own read of that line. The
host then sends a BIConflict for the line and holds its BIRspI until the
BIConflictAck has arrived. By then every read of that host to the line that had
reached the front end has completed, and the host gives up the line as for any
other BISnpInv. A read that is still held in the unit comes after the snoop, so
the host may keep the data of that read when it arrives.

A host sends no release of a line while its own shared or ownership read of
that line is outstanding. An uncached read holds back no release, so a host
that holds the line dirty writes it back before its BIRspI also while its own
MemRd of the line is open. A host sends no shared or ownership read of a line
that it holds dirty, since such a read would hold back the writeback that a
BISnpInv of the line requires.

A host may drop a clean line without a release. It stays present in the snoop
filter and answers a later BISnpInv of the line as any other host does.

The generation bit tells a stale BIRsp from a current one only while the entry
has been allocated at most once since the stale snoop. A host that repeats a
BIRsp after the entry has been allocated twice more can clear a current snoop.
Hosts that follow the rules above never do this.

Each host has its own queue, as deep as the conflict table. BISnps to one host
leave in the order in which they were decided. The order between hosts is
free. The generation bit of an entry toggles at each allocation, starting at 0
after reset.

Atomic request
~~~~~~~~~~~~~~

``atom_req_valid`` and ``atom_req_data[255:0]`` with ``atom_req_ready``. A beat
transfers at a rising edge at which both ``atom_req_valid`` and
``atom_req_ready`` are high. ``atom_req_ready`` comes from a register, so the
sender may look at it before driving valid. CAS128 takes two beats, which must
be consecutive transfers. Every other atomic takes one.

Beat 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [2:0]
     - opcode
     - ``0`` FetchAdd, ``1`` Swap, ``2`` CAS
   * - [4:3]
     - size
     - ``0`` 32-bit, ``1`` 64-bit, ``2`` 128-bit
   * - [15:5]
     - reserved
     - ignored
   * - [31:16]
     - requester
     - PCIe requester ID
   * - [41:32]
     - tag
     - PCIe tag
   * - [47:42]
     - reserved
     - ignored
   * - [87:48]
     - address
     - channel byte address [39:0]
   * - [127:88]
     - reserved
     - ignored
   * - [191:128]
     - compare
     - CAS compare value (32 or 64 bit, low bits); CAS128: [255:128] holds it
   * - [255:192]
     - operand
     - FetchAdd addend or Swap and CAS swap value (low bits)

Beat 1, CAS128 only: [127:0] is the swap value and [255:128] is ignored. An
atomic whose beat 0 has opcode 2 and size 2 takes two beats even when it is an
error.

An atomic is an error, and completes with status UR without any memory access
or snoop, if its opcode is above 2, its size is 3, its size is 128-bit and its
opcode is not CAS, or its address is not aligned to its size.

Atomic operation
~~~~~~~~~~~~~~~~

The operand lies in lane ``address[5:4]`` of the 64-byte line, at byte offset
``address[3:0]`` of the lane. The byte at that offset is the operand's least
significant (little-endian). With ``old`` the memory value of the operand's
size at that place:

.. list-table::
   :header-rows: 1

   * - opcode
     - value written
     - bytes written
   * - FetchAdd
     - ``old + operand``, modulo 2 to the size
     - the operand's bytes
   * - Swap
     - ``operand``
     - the operand's bytes
   * - CAS, ``old == compare``
     - swap value
     - the operand's bytes
   * - CAS, ``old != compare``
     - unchanged
     - none (mask zero)

Bytes of ``ddr_wr_data`` outside the mask carry the line as it was read.

Atomic completion
~~~~~~~~~~~~~~~~~

``atom_cpl_valid`` and ``atom_cpl_data[255:0]`` with ``atom_cpl_ready``. A beat
transfers at a rising edge at which both are high. The unit holds a beat until
it transfers.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [2:0]
     - status
     - ``0`` successful, ``1`` UR
   * - [4:3]
     - size
     - copied from the request
   * - [15:5]
     - zero
     -
   * - [31:16]
     - requester
     - copied from the request
   * - [41:32]
     - tag
     - copied from the request
   * - [127:42]
     - zero
     -
   * - [255:128]
     - old value
     - zero-extended from its size; zero for UR

Completions leave in any order. Atomics to one line are performed, and
therefore complete, in their order of acceptance.

East edge
---------

DDR request
~~~~~~~~~~~

``ddr_req_valid`` with ``ddr_req_hdr[127:0]`` spends one ``ddr_req_credit``. A
host request or release goes east with its M2S header unchanged. The unit's own
atomic accesses use the format below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - opcode
     - ``0xC`` atomic read, ``0xD`` atomic write
   * - [5:4]
     - zero
     -
   * - [21:6]
     - tag
     - [11:6] pending atomic table index, [21:12] zero
   * - [55:22]
     - line
     - line address
   * - [127:56]
     - zero
     -

An atomic write request is paired with one beat on the DDR write data channel.
The write data beat leaves in the same cycle as its request or later, and the
beats leave in the order of their requests. The front end keeps the order of
requests to one line, so a request that the unit sends east is ordered behind
every earlier one to the same line.

DDR read data
~~~~~~~~~~~~~

``ddr_rd_valid`` with ``ddr_rd_data[511:0]`` and ``ddr_rd_tag[5:0]`` spends one
``ddr_rd_credit``. Data returns only for the unit's atomic reads, tagged with
the table index of the read request, in any order. Byte ``k`` of the line is
``ddr_rd_data[8k+7:8k]``.

DDR write data
~~~~~~~~~~~~~~

``ddr_wr_valid`` with ``ddr_wr_data[511:0]`` and ``ddr_wr_mask[63:0]`` spends
one ``ddr_wr_credit``. Bit ``k`` of the mask enables byte ``k``.

Ordering
--------

Every host request and every atomic owns a pending entry of the conflict table
from stage C until it retires. A host request retires when its DDR request
leaves the east edge. An atomic retires when its write request leaves the east
edge. An eviction's entry retires with its last BIRsp. Releases own no entry.

.. list-table::
   :header-rows: 1

   * - what meets
     - outcome
   * - two host requests to one line
     - the later one waits until the earlier retires. Requests leave the
       request buffer in arrival order, so a waiting head holds every later
       request, whatever its line
   * - a host request and an atomic to one line
     - performed in acceptance order; the later one waits for the earlier to
       retire
   * - two atomics to one line
     - performed in arrival order
   * - a release and a held request
     - the release goes first. Releases never wait on the conflict table
   * - a release for a line under back-invalidate
     - the release passes, removes its host from the presence and goes east
       ahead of the atomic's read
   * - a request to a line whose entry retires in the same cycle
     - the request does not wait
   * - a request to a line that stage D chooses as a victim in the same cycle
     - the request waits for the victim's entry
   * - a request, release or atomic to a bank and set that an older one holds
       in stage L or D
     - it waits in stage C until the older one has left D
   * - a shared or ownership read that misses in a set whose every way a
       valid pending entry records
     - the request goes back to stage C and retries; it holds no entry meanwhile
   * - atomics to different lines
     - DDR reads, writes and completions in any order
   * - BISnps to different hosts
     - any order
   * - host requests to different lines
     - leave east in any order; without a wait, in arrival order
   * - the request buffer's head and the atomic head, both offered to stage C
     - the one accepted earlier enters first. A host request is accepted at
       the edge that captures its header, and an atomic at the edge at which
       its last beat transfers. A host request and an atomic accepted at the
       same edge count the host request as earlier. The later
       head waits while the earlier one is held, whatever its line
   * - a BIConflict and held requests
     - the BIConflict passes them as a release does, and goes east in the order
       in which it leaves the release buffer
   * - a request that retries and later requests
     - a read that stage D sends back in cycle n waits from cycle n+1 until it
       leaves stage D without retrying, and meanwhile only releases and the
       retrying read enter stage C. At most two requests or atomics, taken
       into stage C in cycles n-1 and n, pass it, and neither is to its bank
       and set
   * - a release and a back-invalidated host request to one line, sent east in
       one cycle
     - the back-invalidated request goes first

The snoop filter tracks each line that a host may hold, with a 4-bit presence
mask and a state (invalid, shared or exclusive).

.. list-table::
   :header-rows: 1

   * - request
     - other hosts hold the line
     - back-invalidate
     - snoop filter after
   * - uncached read
     - none, or shared
     - none
     - unchanged
   * - uncached read
     - exclusive, another host
     - the owner
     - invalid
   * - uncached read
     - exclusive, the requester itself
     - none
     - unchanged
   * - shared read
     - shared
     - none
     - requester added, shared
   * - shared read
     - exclusive, another host
     - the owner
     - requester alone, shared
   * - shared read
     - exclusive, the requester itself
     - none
     - requester alone, shared
   * - ownership read
     - any
     - every other holder
     - requester alone, exclusive
   * - atomic
     - any
     - every holder
     - line invalid
   * - release
     - any
     - none
     - requester removed; invalid when the presence is empty; unchanged when
       the requester was not present

A shared or ownership read that misses installs its line in the lowest invalid
way of its set. If the set has no invalid way, the victim is the first way
that no valid pending entry records, searching upwards (and around) from the
bank's replacement pointer. Each bank's pointer starts at way 0 after reset and
moves to the way after each victim. The snoop filter holds the new state from stage
D on, before any BIRsp returns; the pending entry protects the line until
then. Its holders are
back-invalidated under a victim entry, which keeps the line pending until the
last BIRsp. A request that needs a back-invalidate goes east, or performs its
atomic, in the cycle after its last BIRsp arrives at the earliest.

Latency and throughput
----------------------

A host request that needs no back-invalidate and waits neither in the request
buffer nor in stage C is at the east pin within six cycles of acceptance,
provided that ``ddr_req_credit`` has left a credit and no atomic request has
been waiting at the east arbiter in each of those cycles. In that case the header is at the
pin in cycle 3.

The unit accepts one host request per cycle while consecutive requests go to
different banks, and performs one atomic per two cycles to lines that no host
holds, with 40 cycles of DDR read latency, from the edge at which the front
end samples the read request to the edge at which the unit samples its data,
at ``PENDING_ENTRIES`` of 26 or more.

AHB-Lite registers
------------------

The slave answers 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses. A transfer of another size, a misaligned address, an unmapped
address, or a write to a read-only register gets a two-cycle ERROR response
with no wait state, in either address range, and changes nothing. Registers
below ``0x100`` are in the ``clk_fabric`` domain and answer with no wait state.
Registers from ``0x100`` on are in the ``clk_core`` domain. An access to them
goes through the bridge and completes with wait states, or with ERROR while the
core is in reset or clearing the snoop filter.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0xB1A0_0001``
     - block identifier and version
   * - ``0x004``
     - ``PARAMS``
     - RO
     - see text
     - [7:0] ``PENDING_ENTRIES``, [15:8] hosts (4), [23:16] pending atomic
       table entries (64)
   * - ``0x008``
     - ``STATUS``
     - RO
     - 0
     - [0] core ready (out of reset, clear finished), [1] bridge busy
   * - ``0x00C``
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - ``0x100``
     - ``CTRL``
     - RW
     - 1
     - [0] counters enabled
   * - ``0x104``
     - ``BIRSP_ERRORS``
     - RW
     - 0
     - BIRsps dropped; a write clears
   * - ``0x108``
     - ``PROTOCOL_ERRORS``
     - RW
     - 0
     - M2S headers dropped and atomics completed with UR; a write clears
   * - ``0x10C``
     - ``HOST_REQUESTS``
     - RW
     - 0
     - host requests, releases and BIConflicts sent east; a write clears
   * - ``0x110``
     - ``ATOMICS``
     - RW
     - 0
     - atomics completed successfully; a write clears
   * - ``0x114``
     - ``BISNPS``
     - RW
     - 0
     - BISnps sent; a write clears
   * - ``0x118``
     - ``EVICTIONS``
     - RW
     - 0
     - evictions that back-invalidated a line; a write clears
   * - ``0x11C``
     - ``PENDING``
     - RO
     - 0
     - [7:0] valid pending entries now

The counters are 32 bits wide, count only while ``CTRL[0]`` is set, and wrap.
A counter clear in the same cycle as an event leaves zero. ``ATOMICS`` and the
UR part of ``PROTOCOL_ERRORS`` count when the completion transfers.
``CTRL[31:1]`` read as zero and ignore writes. ``STATUS[1]`` is high while a
bridge request or its acknowledge is outstanding. A core register access that
the core has not acknowledged when the core is reset completes with ERROR; one
that it has acknowledged completes with the acknowledged result.
