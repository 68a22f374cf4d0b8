Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. Each fault below was checked against the
plan, and the specification carries the fix. R14 was found after the
review, while the port protocol was specified, and R15 by the protocol
models. R16 to R21 come from a second reading of the plan, made while the RTL
existed. Each was given a directed test and run on the RTL of that time. The last column names the
testbench run or flow run that covers each fault. Runs are named by their plusargs
(``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Host 1 holds line Y dirty and an atomic to Y snoops it. Host 0's read of
       Y waits at the head of the request buffer, and host 1's writeback of Y
       is stuck behind it or finds no credit. Host 1 never answers the BISnp,
       so the unit deadlocks.
     - high
     - Releases have their own buffer and credit (``m2s_rel_credit``), and
       stage C takes a release ahead of a held request.
     - ``test=deadlock``
   * - R2
     - A read to a full set is in C in cycle 1 and picks victim Y only in D.
       An atomic to Y enters C in cycle 2, finds no entry, takes the forwarded
       row without Y and reads DDR while host 1 still holds Y dirty.
     - high
     - A request waits in C while an older request to the same bank and set is
       in L or D, and the C match covers the victim entry that D allocates in
       the same cycle.
     - ``test=meet``; pipeline model
   * - R3
     - An ownership read of Y waits for host 1's BIRsp. A read to the same full
       set chooses Y as its victim, snoops and retires, and Y leaves the snoop
       filter while host 0 is about to hold it exclusively.
     - high
     - A victim is never a pending line. A request whose set has every way
       pending retries from C.
     - ``test=meet``; pipeline model
   * - R4
     - Three entries are free. Two reads each see enough free entries in C and
       both need a victim entry in D, which only one finds. D either stalls
       with writebacks behind it or evicts without a back-invalidate.
     - high
     - A shared or ownership read reserves its victim entry in C and gives it
       back in D when it evicts nothing.
     - ``test=full``
   * - R5
     - The snoop filter write comes three cycles after its lookup. A stream to
       banks 0, 1, 2, 0, 1, 2 meets an update in the lookup's bank every fourth
       cycle and runs at 0.75 requests per cycle.
     - medium
     - Lookups always take their bank. An update that meets a lookup waits in
       the bank's one-row write buffer, and lookups forward from every update
       in flight and from the buffers.
     - ``test=workload``; ``test=meet`` (three-bank stream, same-set
       forwarding)
   * - R6
     - The input flop and the buffer were two registers in series, so a request
       took six cycles from port to port with no room for east arbitration.
     - high
     - Acceptance is the edge that captures the header at the pin. The DDR
       header is registered at the end of D and is at the east pin in cycle 3.
     - latency assertion in every run
   * - R7
     - ``core_rst_n`` falls while the front end holds DDR credits unused and
       the transaction layer holds M2S credits. Counters restart at zero on one
       side only, so credits are lost or a header arrives during reset. Write
       requests without data, late read data and half-sent CAS128 requests
       survive the reset.
     - high
     - ``core_rst_n`` also resets the transaction layer's and the front end's
       interfaces to the unit. The unit ignores every valid and withholds
       credits and ``atom_req_ready`` until its clear has finished.
     - ``test=core_reset``
   * - R8
     - A BIRsp for a snoop sent before an entry was reused, or a repeated BIRsp,
       clears the host bit of a new atomic that snooped the same host. That
       atomic reads DDR while the host still holds the line.
     - high
     - The BITag carries a generation bit. A response that matches no
       outstanding snoop is dropped and counted.
     - ``test=errors``
   * - R9
     - ``core_rst_n`` pulses while host 1 holds Y dirty. The clear invalidates
       every way, and a later atomic to Y sees no holder and returns stale
       data.
     - high
     - A reset of ``clk_core`` alone drops coherence state and is allowed only
       when no host holds a line of the channel. The interface specification
       and the integration notes state the rule.
     - ``test=core_reset`` follows the rule and checks that the first atomics
       after the clear see no holder
   * - R10
     - With 24 pending entries an atomic holds its entry for about 48 cycles
       at 40 cycles of read latency, and the victim reserve leaves at most 23
       entries for atomics, so the rate falls to 0.48 atomics per cycle.
     - medium
     - Atomics reserve nothing. Values below 26 cannot meet the atomic target
       at that latency, and the workload runs at the chosen value.
     - ``test=workload``
   * - R11
     - The ten macros' 1,632 inputs need 55 ps of hold against about 45 ps of
       flop clock to output, so 2 to 6 hold buffers each (3,300 to 9,800
       cells), which the size estimate lacked.
     - medium
     - The SRAM clock pins are clocked about 40 ps ahead of the flops that
       feed them, and the remaining hold cells are counted.
     - first clock tree run (hold buffers and SRAM clock arrivals in the run
       record)
   * - R12
     - A path with 35 ps of setup slack loses about 40 ps to 10% more M1 to M4
       capacitance, and each replaced NAND4 or NOR4 on a compare tree adds
       about 50 ps.
     - medium
     - Setup slack at the slow corner is kept at about 95 ps (8% of the
       period) at sign-off, and SLVT well under its limit.
     - sign-off timing summary; ECO timing before and after
   * - R13
     - M4 and M6 are horizontal, so they cannot carry pins on the south edge.
     - medium
     - South pins stand on M5, with M7 spare.
     - floorplan check in CI (pin layers by edge)
   * - R14
     - The completion port is valid/ready with every input registered. The
       unit sees ``atom_cpl_ready`` one cycle late, so a beat that was taken
       is still driven in the next cycle and is taken twice.
     - high
     - ``atom_cpl_ready`` also enables the completion output register in the
       cycle in which it is sampled. It is the one input that reaches logic
       ahead of its flop, within its 600 ps budget.
     - ``test=full`` (completion port back-pressured); port budget in the
       timing sign-off
   * - R15
     - The protocol model reuses an entry twice while a repeated BIRspI for
       its first snoop is still on the link. The one-bit generation matches
       it again and clears the current snoop's host bit.
     - low
     - None in this revision. Hosts answer each BISnp exactly once, which the
       interface states, so only a faulty host repeats a response. BITag bits
       [15:11] are reserved at zero and can widen the generation later.
     - message model (generation check off); ``test=errors`` (repeated and
       stale BIRsps one allocation apart)
   * - R16
     - Host 0 owns line X modified. Under the plan's rule 4 a shared or
       uncached read of X by host 1 goes east without a BISnp and returns the
       old DDR data.
     - high
     - A shared read already back-invalidated an exclusive owner. An
       uncached read of a line that another host holds exclusive now does
       too, goes east after the BIRsp and leaves the line invalid. The
       uncached read failed its test before the change.
     - ``test=meet`` (exclusive owner phase)
   * - R17
     - An atomic's BISnp reaches host 0 before the data of its own read of
       the line. CXL.mem makes the host send BIConflict and hold its BIRsp
       until BIConflictAck, and no class of the plan accepts BIConflict, so
       the atomic waits forever.
     - high
     - BIConflict (opcode ``0xA``) spends the release credit, passes the
       release buffer and stage C as a release and goes east unchanged. The
       front end answers it after the completions of that host's earlier
       requests to the line. The deadlock test hung before the change.
     - ``test=deadlock`` (conflict phases); random runs
   * - R18
     - Lookups to one bank in successive cycles, each to another set, meet
       two updates at stage U while the bank's one-row write buffer is full,
       and a row with a holder's presence bit is lost.
     - high
     - Stage C already held a lookup whose bank had a full write buffer. The
       test passed unchanged.
     - ``test=meet`` (back-to-back bank phase)
   * - R19
     - Every way of a set is pending. A read of a ninth line of the set
       retries, matches its own entry and waits for itself, or a younger
       request to the line passes it.
     - high
     - The retry gives up its entry and reserve and waits in a retry queue,
       and only releases and the retry enter stage C meanwhile. The test found
       a gap in the RTL while the retry was in L and D, which is closed.
     - ``test=meet`` (all ways pending); ``test=turns``
   * - R20
     - A FetchAdd to a pending line waits at the atomic head, and a host read
       of the line accepted later waits in the request buffer. When the line
       retires, an arbiter that prefers host requests sends the read first,
       which returns the value from before the add.
     - high
     - Host requests and atomics enter stage C in acceptance order, and the
       later head waits while the earlier one is held. The order and
       starvation tests failed under the former turns.
     - ``test=turns``; order checks in every run
   * - R21
     - With a flop on every input, the completion port sees
       ``atom_cpl_ready`` a cycle late and the AHB slave raises
       ``ahb_hreadyout`` a cycle late for a bridge access.
     - high
     - Already handled by R14 and by decoding the AHB address phase ahead of
       its first register. The boundary test passed unchanged, and the two
       paths are timed within their port budgets.
     - ``test=errors`` (boundary phase); port budgets in the timing sign-off
