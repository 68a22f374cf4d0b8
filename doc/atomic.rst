Atomic path, east edge and registers
====================================

An atomic is accepted into a beat buffer, checked, written to the pending
atomic table and offered to stage C of the coherence pipeline. Once the
pipeline has its line, the east edge sends the atomic's DDR read. The read data
starts a two-stage ALU, whose result leaves as the DDR write and as a
completion in the same cycle. Host requests and releases from the pipeline
share the DDR request channel with these reads and writes. Every register
described here is in ``clk_core`` except the AHB-Lite slave and the fabric half
of the register bridge.

Storage
-------

.. list-table::
   :header-rows: 1

   * - structure
     - module
     - depth
     - contents
   * - beat buffer
     - ``biau_atom_in``
     - 4 beats
     - 128-bit value, 71 bits of request fields, two check bits and a 4-bit
       acceptance stamp per beat
   * - head queue
     - ``biau_atom_in``
     - 4 atomics
     - table index, line and acceptance stamp, entry 0 offered to stage C
   * - pending atomic table
     - ``biau_pat``
     - 64 atomics
     - beat 0 row and beat 1 row, one ``fakeram7_64x256`` each
   * - side table
     - ``biau_pat``
     - 64 atomics
     - line (flops, written at acceptance) and conflict entry (flops, written
       at ``atom_go_valid``)
   * - read data buffer
     - ``biau_east``
     - 4 beats
     - tag and 512-bit line, written straight from the pins
   * - pending reads
     - ``biau_east``
     - 64 indices
     - pending and eligible flags and a 4-bit order stamp per index
   * - parking register and host queue
     - ``biau_east``
     - 1 and 8 items
     - 128-bit header, entry and has-entry flag
   * - completion queue
     - ``biau_cpl``
     - 4 completions
     - status, size, requester, tag and old value

Acceptance
----------

A beat that transfers at edge 0 is written into the beat buffer at that edge.
The second beat of a CAS128 keeps its bits [127:0] in the slot's value field,
and every other beat keeps bits [255:128]. ``atom_req_ready`` is a register. It
is high when ``clear_done`` is high and the buffer count as it stands after the
edge, with the beat that transfers at that edge and without the beats that leave
at it, is below four, so a beat that the sender launches on a high
``atom_req_ready`` always has a slot. An atomic with opcode
2 and size 2 takes two beats even when it fails the checks below.

The acceptance stamp orders the atomic against host requests in stage C. At
the edge after a beat transfers, its slot takes the count of host requests
accepted up to the beat's own edge (``accepted_requests`` from
``biau_m2s_in``). The stamp of an atomic is that of its last beat. When the
atomic is checked in the cycle right after its last beat, the count is taken
directly instead.

In the cycle after edge 0, the head of the beat buffer is checked once all of
its beats are present. The checks are decoded when a beat is written and kept
in the slot as two bits (two beats, malformed), which are meaningful only in a
slot that holds a first beat. An atomic whose opcode is above 2, whose size is 3,
whose size is 128-bit with an opcode other than CAS, or whose address is not
aligned to its size is passed to the completion queue as UR and dropped. A
well-formed atomic is written to both table macros in one cycle at the lowest
free index, and its index and line are pushed into the head queue at the same
edge. ``atom_head_valid``, ``atom_head_index`` and ``atom_head_line`` come from
entry 0 of the head queue, so an atomic is offered to stage C from cycle 1 and
in acceptance order. ``atom_take`` shifts the queue in the cycle in which it is
high.

Stage C orders atomics by the oldest well-formed atomic not yet taken. This is
entry 0 when the queue holds one, else the beat buffer head when it is
complete and passes the checks. When the head is complete but malformed, it is
the next complete atomic in the beat buffer, taken without its checks, because
a malformed head can wait there for a completion slot. ``biau_atom_in`` gives
this atomic as it will stand after the current edge, once for a take of entry
0 and once without, leaving out a beat that transfers at that edge. A beat
that completes the oldest atomic is reported in the next cycle by
``atom_arrival_oldest`` instead, as the Stage C section of the coherence
pipeline describes.

At most 52 atomics hold a table index at once (four in the head queue and at
most 48 that own a conflict entry), so the free list of 64 indices never runs
empty in operation. The write waits while the head queue is full, while the
table is busy with a read, or while no index is free, and the beat buffer then
fills and ``atom_req_ready`` falls.

Pending atomic table
--------------------

The two single-port macros share one address. A table read after DDR data
always takes both macros and wins over a write from acceptance. Reads start at
most every second cycle, so acceptance gets at least every other cycle. Beat 0
is stored with its reserved fields zero. Beat 1 is written only for CAS128, and
its row's upper half is written zero. An index returns to the free list at the
edge at which the atomic's write request is registered at the east pins.

DDR read
--------

``atom_go_valid`` marks the atomic's index as a pending read. The read waits
until every host item that entered the east host path before the go, or in the
same cycle, has left. This keeps a release that passed the atomic in the
pipeline ahead of the atomic's read. Each pending read stores the host path's
tail count at the go as its stamp and becomes eligible when the head count
reaches it. Eligible reads are moved into a one-entry issue register in
round-robin order of index. A go that finds no host item waiting and no other
eligible read loads the issue register directly, so its read header is at the
pin in the second cycle after ``atom_go_valid``. The header carries opcode
``0xC``, the index in tag bits [11:6] and the line from the side table.

ALU
---

A beat at the head of the read data buffer starts the ALU in cycle *r* when
all of these hold: no start happened in cycle *r* - 1, ``ddr_req_credit`` and
``ddr_wr_credit`` both have a credit left, and the completion queue has an
unreserved slot. The start spends one credit of each kind and reserves one
completion slot, so the write and the completion are never refused later. The
line and the index leave the read data buffer, and its credit returns in cycle
*r* + 1.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before the edge
   * - *r* + 1
     - fetch
     - line, index and conflict entry captured, both table rows read
   * - *r* + 2
     - compute
     - opcode and size decoded from beat 0, lane ``address[5:4]`` selected,
       old value, compare value and operand aligned to bit 0
   * - *r* + 3
     - east pins
     - 64-bit add, 128-bit compare, new value repeated over the lane, byte
       mask, merge into the line, write request, write data, retirement and
       completion queue entry

The line register is held through the fetch and compute cycles, which is why
two starts are never in consecutive cycles. The write carries the whole line as
read, with the operand's bytes replaced, and its mask enables exactly those
bytes. A CAS whose old value differs from the compare value writes the line
unchanged with a mask of zero. The old value is zero-extended from the
operand's size in both the write's computation and the completion.

East arbiter
------------

The DDR request output register is loaded every cycle from one of four
sources.

.. list-table::
   :header-rows: 1

   * - source
     - rule
   * - atomic write
     - always taken in the cycle in which the ALU's compute register is valid,
       because its credits were spent at the start
   * - host item
     - the oldest of the parking register and the host queue. When an atomic
       read also waits, host and read alternate
   * - atomic read
     - the issue register, alternating with host items as above
   * - ``host_d`` bypass
     - taken only when no other source has an item, so that the late
       ``host_d_valid`` selects nothing but the valid bit

A host item or a read needs a ``ddr_req_credit`` beyond the one that a start
in the same cycle takes. A host request or release from stage D that finds no
atomic waiting and a credit is therefore at the pin in cycle 3. Otherwise it
goes into the parking register and enters the host queue in the next cycle
unless it is sent directly. ``host_bi`` items enter the host queue behind an
item leaving the parking register in the same cycle.

Writes are at most every second cycle, so host items and reads share at least
half of the channel in any case. With atomics alone, reads and writes
alternate, and the unit performs one atomic every two cycles at 26 or more
conflict entries with 40 cycles of read latency.

``east_host_room`` and ``host_bi_ready`` are registers. Both are high when the
host path (parking register and host queue, 8 items) would have at least five
free places after the current cycle, counting a ``host_d`` item that may
arrive in it. That covers the items in stages L and D, one entering stage C and
one ``host_bi`` item.

``retire_valid`` and ``retire_entry`` are registered with the DDR request. They
report a host request (not a release or BIConflict) or an atomic write in the
cycle in which its header is at the pin. The outbound credit counters are 8
bits wide and count the registered credit pulses, starting at zero.
``ddr_rd_credit`` returns four initial credits from the first cycle after
``clear_done`` rises, then one per start.

Completion queue
----------------

UR completions from acceptance and completions from the ALU both enter the
queue, and two entries can be written in one cycle. A UR completion is taken
only while two slots are free of entries and reservations, which leaves one
for a start in the same cycle. The head moves into the output register when
that register is empty or when ``atom_cpl_ready`` is high in the same cycle, so
a new beat follows a taken one without a gap. ``atom_cpl_ready`` is also
registered, together with the status of the beat taken, to count completed
atomics and UR completions.

Register bridge
---------------

``biau_csr`` decodes an AHB-Lite address phase combinationally into registered
responses, so reads of the ``clk_fabric`` registers and writes of ``SCRATCH``
have no wait state. A read of ``SCRATCH`` right behind a write of it returns
the write data. A core register access enters the bridge in its first data
phase cycle, once the bridge is idle, with ``ahb_hreadyout`` low until it
completes.

The bridge uses a four-phase handshake. The fabric side holds the register
select, the write flag and bit 0 of the write data, then raises ``request``.
The core side sees ``request`` through a ``biau_sync`` synchronizer, performs
the access in one cycle, stores the read data and an error flag, and raises
``acknowledge``. The fabric side sees ``acknowledge`` through its own
synchronizer, takes the held read data and flag, and lowers ``request``. The
bridge is idle when both are low. A core register access takes about five
``clk_fabric`` wait states at 400 and 850 MHz.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - use
   * - ``request``
     - ``clk_fabric``
     - ``clk_core``
     - starts an access
   * - ``acknowledge``
     - ``clk_core``
     - ``clk_fabric``
     - ends an access
   * - core ready
     - ``clk_core``
     - ``clk_fabric``
     - ``STATUS[0]`` and an immediate ERROR for core registers
   * - fabric active
     - ``clk_fabric``
     - ``clk_core``
     - a request met while the fabric side is in reset is not performed

The held select, flag and data are stable from before ``request`` rises until
``acknowledge`` has been seen, and the core's read data and error flag are
stable from before ``acknowledge`` rises until the next access. No other
signal crosses.

While the core is in reset it acknowledges a waiting request at once with the
error flag set, and before ``clear_done`` it answers with an error without
touching a register. The read data and error flag change only at the edge at
which the acknowledge rises, so an acknowledge that stands when the core reset
comes keeps its result until the request falls. A fabric reset lowers ``request`` but leaves the held
fields alone, so an access in flight is either performed with its own fields
or dropped. After the fabric reset, the next core access waits in its data
phase until the bridge is idle.

Counters increment from the events of the same cycle while ``CTRL[0]`` is set.
``PROTOCOL_ERRORS`` adds a dropped M2S header and a UR completion of the same
cycle as two. A write to a counter clears it and wins over an event of the same
cycle.

Behavioural macro models
------------------------

``models/fakeram7_64x256.v`` and ``models/fakeram_256x128.v`` model the two
macros for simulation. A write replaces the row, a read returns the row one
edge after ``ce_in``, a read in the cycle of a write to the same row returns
the old row, and ``rd_out`` is unknown after a cycle with ``ce_in`` low.
