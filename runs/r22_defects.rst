Run r22: the block with the mends of the atomic rate, the bridge and scan_en
============================================================================

Purpose: lay out the RTL and constraints of commits 081ebfa, 92960b7 and
20f7353, which mend three defects of the signed-off block (r20n), sign it
off, and redo the late kit update's ECO on it.

Changes since r20n
------------------

- ``biau_atom_in``: ``atom_req_ready`` is computed from the beat count as it
  stands after the edge (the count plus the beat that transfers, less the
  beats that leave), below four. It was computed from the count before the
  edge plus ``atom_req_ready``, so a CAS128 at the head held one cycle by a
  table read left three beats counted and ready low for a cycle. A two-beat
  stream at the channel's full rate never makes that cycle up: 1,400 CAS128
  ran at 2.042 cycles per atomic, now 2.000 (bench, ``streams`` run).
- ``biau_csr_bridge``: under a core reset an acknowledge that stands keeps
  its read data and error flag until the request falls. The reset branch
  had set the error flag and opened the response gate (clearing the read
  data) while the acknowledge stayed high, so the fabric could take a mixed
  response. A read of ``CTRL`` with ``core_rst_n`` falling one or two
  ``clk_fabric`` cycles before the response is taken answered ERROR after 6
  wait states before, now OKAY with 1 after 5 (bench, ``core_reset`` run).
- ``constraints/shift.sdc``: no case analysis on ``scan_en``, so the shift
  mode times it as an input with the tester's 3 ns budget against each
  clock; against the other clock it is bounded by one shift period with no
  hold check, and the bridge's synchronizer bounds now start at the four
  flag flops instead of at the whole launching clock.
- No RTL change for the hang of a modified owner's uncached read: the host
  rule now lets a release pass an open MemRd (commit b4da5d9, ``deadlock``
  run).

Tests before and after
----------------------

Bench of commit b4da5d9 on the RTL of commit 9b2663f (before the mends) and
with the host model held to the old rule (a writeback waits for every open
read of the line), each in a scratch tree with its own output folder:

.. code-block:: text

   old RTL   fail run/test=core_reset: a read of CTRL with core_rst_n falling 1 fabric cycles before
             the response edge, after the core's acknowledge, answered ERROR after 6 wait states,
             expected OKAY with 00000001 after 5 (and the same for 2 cycles)
   old RTL   fail run/test=streams: CAS128 atomics take 2.042 cycles each at 26 pending entries, the limit is 2.0
   old rule  fail run/test=deadlock: owner read behind a FetchAdd, offset 1: host 0's MemRd of line
             0000006d0, which it holds modified, did not complete within 400 cycles
   old rule  fail run/test=streams: traffic did not drain within 3000 cycles (BISnps 3, BIConflicts 2)
   new       PASS bench 16 of 16; lock, design and coverage pass; mutants pass with the same four survivors

The old rule also stops the ``streams`` run's writeback scenarios, which the
earlier host model had passed only because it sent writebacks without
checking its open reads.

``scan_en`` in the shift mode, on this run's global route database
(``runs/probes/r22_scan_en/scan_en_paths.tcl``, placement parasitics
estimate):

.. code-block:: text

   shift SDC of 9b2663f     scan_en slow max: no path;  fast min: no path
   first mend (92960b7)     setup -2791.0 ps (clk_core delay into csr_bridge.core_ready_sync SE
                            under the 1,176 ps crossing bound), hold -180.0 ps at FF
                            (clk_fabric delay into sf.evt_eviction SE)
   20f7353                  setup +3236.2 ps (east.read_slot[1].data[19] SE, arrival 6,719 ps),
                            hold +25.6 ps at FF (sf.evt_eviction SE)

Commit 92960b7 had false-pathed the cross-clock pairings; sign-off's early
check then failed ``constrained`` (no bound on about 20,000 scan enable
paths between the clocks) and ``exceptions`` (an exception through a port
matched no path), so 20f7353 bounds them instead. The early check on this
run's global placement passes lock, placement, exceptions, constrained and
sdc with 20f7353.

Run
---

``make final FLOW_THREADS=14`` in a clean clone of commit 081ebfa with an
empty build folder; the flow's inputs did not change after that commit.

.. code-block:: text

   synthesis              79,651 cells, 25,249.1 um2 (r20: 79,078 cells)
   scan                   19,318 scan flops, 179 clock gates, 578 clones
   repair at placement    setup +82.9 ps at SS, hold +14.3 ps at SS, 0.0 at FF
   tree stage             hold buffers 1,745; setup +0.3 ps, hold +9.8 ps (placement estimate)
                          clk_core SS 283.2 / 343.7 / 397.3 ps, skew 114.1
                          (r20 284.4 / 340.8 / 375.3, skew 90.9)
   global route           overflow 0; 510 cells added by repair, 27 clock nets split;
                          setup +5.7 ps at SS, hold +8.8 ps at FF after repair
   route                  0 router violations; extracted: setup -13.2 ps at SS (TNS -13.2),
                          hold -2.7 ps at FF (TNS -9.9); 1 h 39 min (00:05 to 01:44)

Worst setup path after the route (``route.rpt``): the snoop filter's hit
compare of bank 0's buffered set into ``sf.d_hit[5]``, -13.2 ps, the kind
of path that the ECO stage repairs on r20 and r21. The atomic input's
ready, whose next value now waits for the head's pop, is not among the
five worst endpoints that the global route and route reports list; its own
slack was not reported.

.. code-block:: text

   342.5 ^ sf.bank[0].snoop_bank.buffer_set[2]$_DFF_P_/CLK
   483.8 ^ .../QN   ... XNOR2, AND4, AND5, two fan-out buffers (35 and 44 loads), OA211, OR3 ...
  1435.2 ^ sf.d_hit[5]$_DFF_P_/D    required 1421.9    slack -13.2

This machine took 31 min 32 s for the router's first iteration (CPU 5 h
56 min), against 12 min 07 s (CPU 2 h 34 min) on r20's machine for about
the same violations, and the route stage 1 h 39 min against about 41.
Synthesis to the scan stage was not slower (14 minutes against 18), and
global routing took 21 minutes against 10. At that pace the ECO stage, the
block's whole sign-off and the kit update's ECO could not finish within
that session, so the make was stopped after the route stage.

Sign-off's timing on the routed database
----------------------------------------

To read the shift mode as sign-off times it, the route stage's database
was copied as ``build/biau/final.odb`` into a clean clone of commit
20f7353 and ``signoff run signoff/biau.toml --only timing`` was run on it
(it is not the final database: no ECO stage, no filler). Its shift-mode
timing lists 20,075 scan enable endpoints under ``scan_en`` at each corner
(``timing/shift/CORNER/sta.tsv``, setup and hold rows whose start is
``scan_en``; ``setup.rpt`` at SS names it 20 times):

.. code-block:: text

   shift  SS  setup  worst +3.030 ns   east.read_slot[1].data[7]$_DFF_P_/SE
              hold   worst +0.056 ns   sf.bank[2].snoop_bank.buffer_row[5]$_DFF_P_/SE
   shift  TT  setup  worst +4.068 ns   atom_in.beat_slot[1].value[45]$_DFF_P_/SE
              hold   worst +0.038 ns   sf.bank[2].snoop_bank.buffer_row[5]$_DFF_P_/SE
   shift  FF  setup  worst +4.511 ns   atom_in.beat_slot[1].value[45]$_DFF_P_/SE
              hold   worst +0.028 ns   sf.bank[2].snoop_bank.buffer_row[5]$_DFF_P_/SE

The same run's other findings are those of a database before the ECO
stage, which repairs them on r20 and r21:

.. code-block:: text

   slack       setup/func/SS -13.2 ps (sf.d_hit[5]); hold/func/FF and hold/shift/FF -2.1 ps
               (conflict.entry[7].payload_value[48] to conflict.entry[6].payload_value[52] SI), 2 endpoints
   electrical  slew 355.4 ps at SS on atom_in.beat_slot[0].fields[29] D, 8 pins over 320 ps
   parasitics  8 of 86,078 loaded nets without full parasitics (clkbuf_regs_*_delay_* of the tree stage)
   clocks      clock pin slew 70.6 ps at TT (east.queue[868] CLK), 20 of 19,322 pins over 60 ps
   corners, sdc, constrained, exceptions   pass (both modes)

The run took 64 minutes (1 h 4 min for the clock, sdc and exception
audits). With the shift SDC of commit 9b2663f in the same clone (``--only
slack``, 6 minutes), the sta.tsv of each shift corner has no row that starts
at ``scan_en`` and ``setup.rpt`` does not name it; the shift mode then has
40,838 hold endpoints against 60,913 with 20f7353 (the scan enables and the
functional D pins that the case analysis had cut off), and its effective
SDC holds ``set_case_analysis 1`` on ``scan_en``.

ECO and final stages
--------------------

In the next session, on the same machine, the pending commits (tests, host
rule, shift SDC, documents; no file that the block's stages hash) were
pulled into the same clone, at commit 1cd16bf, and ``make final
FLOW_THREADS=14`` went on from the route stage's database: every stage
before the ECO stage was found up to date and was not run again.

.. code-block:: text

   ECO round eco1 (flow/eco.tcl, route stage parasitics; 7 min)
     clock nets split: 34 buffers added; clock drivers resized: 2
     registers clocked from higher up their branch: 1 buffer added
     before the repairs     setup -13.1 ps (TNS -13.1)    hold -2.7 ps (TNS -9.9)
     after, estimated       setup +11.9 ps                hold +12.0 ps
     cells changed or added 442 (threshold voltage alone, wires kept: 2), nets routed again 870
     trunk nets whose rule was widened or spaced on M6 and M7: 6
   eco1 router            every net routed again from its guides (85,635 nets), 0 violations,
                          1 h 24 min (24,551 / 2,580 / 1,368 / 18 / 0 violations after
                          iterations 0 to 4; 0th 27.7 min), peak 37.7 GB
   eco1 extracted         setup +0.5 ps (cpl.count[0])    hold -6.1 ps (TNS -46.4; SRAM write data
                          of sf.bank[3].snoop_bank.ram.low_half)
   ECO round eco (clock left alone; 5 min)
     after, estimated       setup +18.5 ps                hold +12.0 ps
     cells changed or added 236 (threshold voltage alone, wires kept: 1), nets routed again 440
   eco router             attempt 1 stopped after 51 min in its 2nd iteration on DRT-1231
                          (csr_bridge.count[4].value[12] SE, net14027); attempt 2 with that net's
                          wires freed: 0 violations after 1 h 4 min (810 / 481 / 476 / 3 / 0), peak 38.4 GB
   eco extracted          setup +18.4 ps at SS, hold +11.8 ps at FF
   final                  cells 84,397, SLVT 2,690 (3.2%), macros 10, taps 9,243, filler 562,793;
                          GDS 158.1 MB; 03:18 to 07:05 for the ECO and final stages

Pictures: ``doc/images/final_r22.png`` (``flow/picture.tcl``) and
``doc/images/clock_r22.png`` (``flow/clock_picture.tcl``), both of this
run's final database.

Sign-off of r22
---------------

First whole sign-off, at commit 1cd16bf in the same clone (``signoff run
signoff/biau.toml --record -j 14``), with the own checks beside it: every
check that reported passed except ``crossings``, which failed in the shift
mode:

.. code-block:: text

   FAIL  crossings  7 of 8 items passed
         fail unlisted/shift: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
         core_reset_sync.stages[1] (clk_core), fabric_rst_n (asynchronous) to fabric_reset_sync.stages[1]
         (clk_fabric)
         note: scan_en is taken as 0, so paths along the scan chains are not searched

The only reset entry of the configuration named the functional mode. With
``scan_en`` held at 1 by the shift SDC before the mend, the check had found
no such crossing in the shift mode; now it searches that mode with
``scan_en`` at 0 and finds the raw resets reaching their synchronizers, as
in the functional mode. Commit 8f2705b lists them for the shift mode in
both sign-off configurations (the design has no reset bypass; the
synchronizer flops are not scanned). That run was left to finish, for its
figures, and a second whole sign-off at commit 8f2705b was started beside
it in a clean clone on the same build folder (``--out
build/signoff/biau2``).

.. code-block:: text

   SIGNOFF PASS biau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   (second whole sign-off, commit 8f2705b, 07:39 to 09:26, the first run beside it until 08:57)
   crossings  9 of 9 (the reset synchronizers listed for both modes)
   slack      setup func SS +18.4 ps, TT +177.1, FF +239.8; shift SS +669.9
              hold SS +28.2, TT +18.3, FF +11.8 ps (both modes)
   clocks     slew at TT 57.2 ps (limit 60), 0 of 19,322 pins over; port skew clk_core
              SS 24.6 ps (limit 58.8), clk_fabric 8.0 ps
   electrical slew SS 287.0 ps (limit 320), capacitance 14.0 fF (limit 23.0), every corner
   routing    0 violations, 0 opens, 0 shorts of 86,984 signal nets
   drc        258 rules on 108 of 540 windows; lvs 0 opens of 86,986 nets, 0 shorts
   ir         VDD 1.44% (10.1 mV), VSS 1.33% (9.3 mV)
   power      72.69 mW at TT on the sustained workload (SRAM macros 50.5, clock 6.0, leakage 1.5)
   rtl        43 of 61,048 compare points rest on 20,000 random cycles; equiv, gatesim, bench,
              coverage, mutants, faults, goals, size, sdc, constrained, exceptions pass

``runs/signoff.csv`` holds this run's figures (synthesis 79,641 cells by
sign-off's count, cell area 13,442 um2, wire length 968,552 um).

Worst paths at SS (``timing/func/SS/sta.tsv``): setup +18.4 ps from
``sf.retry_count[1]`` to the write data of
``sf.bank[2].snoop_bank.ram.low_half`` (``wd_in[79]``); hold at FF +11.8 ps
from ``sf.host_d_hdr[99]`` to ``sf.retry_entry[2].value[99]``. The shift
mode's worst setup, +669.9 ps at SS, is the register bridge's read data
under its 1,176 ps max delay (``csr_bridge.held_select[1]`` to
``csr_bridge.access_read_data[25]``).

``scan_en`` in the shift mode on the final database (the test of the
shift SDC's mend; rows of ``timing/shift/CORNER/sta.tsv`` whose start is
``scan_en``):

.. code-block:: text

   shift  SS  setup  20,075 endpoints (40,150 rows), worst +3.029 ns  east.read_slot[1].data[19] SE
              hold   20,075 endpoints, worst +0.059 ns  sf.bank[2].snoop_bank.buffer_row[5] SE
   shift  TT  setup  worst +4.068 ns  atom_in.beat_slot[0].value[49] SE;  hold worst +0.040 ns
   shift  FF  setup  worst +4.508 ns  atom_in.beat_slot[0].value[49] SE;  hold worst +0.028 ns

Own checks on the final database, with make in the same clone:

.. code-block:: text

   make xprop            XPROP PASS, 332 cycles, no unknown control output
   make scan-shift       SCAN PASS, all 16 chains (15 of clk_core, 1,264 to 1,302 flops; 1 of clk_fabric, 86)
   make check-floorplan  all checks met (utilization 53.03%, aspect 1.3999, keep-outs, mirrored pairs)
   make check-final      3 checks missed (exit 2):
                         clk_core SS insertion 382.1 ps (limit 350), skew 96.8 ps (limit 80)
                         clk_core TT skew 83.1 ps (limit 80); insertion 311.3 met
                         clk_core FF 274.6 / 76.8 met; clk_fabric SS 123.2 / 13.5, TT 94.9 / 11.4,
                         FF 79.2 / 10.1 met
                         SRAM lead: every macro ahead, least sf.bank[0].snoop_bank.ram.low_half
                         36.5 ps at SS, 27.2 at TT, 22.6 at FF
                         utilization 57.66% final; SLVT 2,690 of 84,397 cells (3.19%)

The clock tree's skew at TT misses for the first time (r20n 71.9 ps); the
tree stage had already placed the latest sink later than r20's (397.3 ps
at SS against 375.3, placement estimate). The cause is not traced.

Not run
-------

The late kit update's ECO on r22's final database and its sign-off: the
ECO and final stages took 3 h 47 min on this machine (about 65 minutes on
the earlier one), the whole sign-off about 110 minutes, so the kit
ECO (about two hours on the earlier machine) could not finish within the
session. The frozen check's except list in ``signoff/biau_eco.toml`` still
names r20k's clock-tree changes and must be renewed from the ECO's cell
reports. Not made for r22 either: the hand-off views, the timing table
before and after the kit update, and power at SS and FF.
