ECO stage in two rounds: run r20g
=================================

Run r20g: RTL of commit 9d26ab7, stages through the route those of run r20
(``runs/r20_route_margins.rst``), the ECO stage in two rounds (commit
2497729), 14 threads, build folder ``build/r20g``.

Why
---

The ECO stage's single round on r20's routed database (run r20e) split 12
slow clock nets, resized 4 clock drivers, repaired setup to a 10 ps margin
and hold to 12 ps, and routed every net again: +10.2 ps of setup on its
estimate, -4.6 ps at 4 endpoints after extraction. The worst launch clock
came 5.9 ps later than the round had timed it, since the round times the
clock nets it adds without wires, and the whole reroute moved the rest.
r20e's clocks check (``signoff run signoff/biau.toml --only clocks``, out
folder ``build/signoff/r20e_clocks``) passed every item: the split took
the 23 clock pins of r20 that were over 60 ps of slew at TT under the
limit. So the clock changes were right and only the timing repair had to
see them with wires.

Change (commit 2497729)
-----------------------

The stage now runs twice (``flow/backend.mk``):

- round ``eco1`` on the route stage's database: as before (slow clock
  nets split or resized, setup to a 10 ps margin, hold to 12 ps, every net
  routed again from its guides);
- round ``eco`` on round ``eco1``'s routed, extracted database: the clock
  left alone (``ECO_CLOCK=0``), the same repairs on the extracted wires,
  and only the nets whose cells were added, resized or moved routed again
  (``ECO_DETAIL_REROUTE=0``).

``flow/route_eco.sh`` frees the net of a pin without an access point
(DRT-1231) and starts the router again; it now allows six attempts in
place of three.

Run
---

r20g took r20e's ECO database as its first round (``eco1``: hard links to
r20e's ``eco.odb``, ``eco.spef`` and ``eco.rpt``; r20e ran the first
round's script of commit caffc8b, which differs from the first round of
commit 2497729 only in its file names) and ran the second round and the
final stage by hand with the commands of the make recipe
(``ECO_IN=eco1 ECO_OUT=eco ECO_CLOCK=0``, then ``flow/route_eco.sh`` with
``ECO_DETAIL_REROUTE=0``, ``flow/eco_finish.tcl`` and ``flow/final.tcl``).

.. code-block:: text

   second round (eco.rpt)
   before, round eco1's extraction      setup  -4.6 ps (TNS -8.5)   hold +1.5 ps
   after the repairs, estimates on
     the changed nets                   setup +12.4 ps              hold +12.0 ps
   cells changed or added 229, removed 0, nets routed again 522
   router: attempt 1 stopped (DRT-1231, sf.retry_entry[2].value[41] .../SE),
           attempt 2 stopped (DRT-1231, sf.bank[1].snoop_bank.buffer_row[155] .../D),
           attempt 3 routed to 0 violations; about 45 min for the three
   after the ECO, extracted             setup +12.4 ps              hold +11.5 ps
   final: cells 84,103, SLVT 2,860 (3.4%), macros 10, taps 9,243

The repairs' estimate and the extraction agree to 0.5 ps, since the round
keeps every wire that it does not have to change. Each router attempt
spends most of its time in the first iteration over the whole die (about
37 GB on 14 threads), so an incremental round costs about as much per
attempt as a first router iteration.

Worst setup path at SS after the ECO (``eco.rpt``): the same endpoint as on
r20, ``sf.order_request_earlier``, launched by
``m2s_in.pool[0].count[3]`` at 335 ps, now +12.4 ps (r20: -2.9 ps).
Next endpoints: ``sf.bank[1].snoop_bank.ram.high_half/wd_in[28]`` +13.2,
``sf.d_hit[1]`` +13.8, ``atom_in.beat_slot[3].slot_gate.gate_clone_6/ENA``
+15.2 ps.

Own clock check (``flow/check_final.tcl`` on r20g's final database; the
clock was not changed by the second round):

.. code-block:: text

   clk_core   insertion / skew   SS 381.0 / 90.7 (MISS, limits 350 / 80)
                                 TT 306.9 / 69.9   FF 267.0 / 58.8
   clk_fabric                    SS 114.1 / 13.8   TT 87.2 / 10.2   FF 72.4 / 8.4
   SRAM lead, least              pat.beat0_table.macro 2.9 ps at FF
   utilization at the floorplan 53.07%, SLVT 3.40%

Sign-off of r20g
----------------

Whole sign-off at commit 2497729 (``signoff run signoff/biau.toml --record
-j 12``, 36 min; the pending file without the rows for slack and clocks):
28 checks passed, routing failed, five not applicable (frozen, antenna,
rebuilt, levels, record). The figures were not kept in ``runs/signoff.csv``,
since the run failed.

.. code-block:: text

   FAIL  routing  5 of 6 items passed
         fail rules/Metal_Spacing/M6: 1, _049253_ and clk_core_arm_2 at 50.398 168.928 um
   PASS  slack    42 of 42   setup func SS +12.4 ps (m2s_in.pool[0].count[0] to sf.order_request_earlier)
                             setup func TT +149.8, FF +220.3; hold SS +3.5, TT +7.6, FF +7.0 ps
   PASS  clocks   16 of 16   clock slew at TT 58.0 ps (limit 60), 0 of 19,322 pins over;
                             port skew clk_core SS 40.4 ps (limit 58.8)
   PASS  electrical 13 of 13 slew SS 275.4 ps (limit 320), capacitance 17.8 fF (limit 23.0)
   PASS  ir       VDD 1.54%, VSS 1.30%
   PASS  power    72.27 mW at TT on the sustained workload
   PASS  drc, lvs, rtl, equiv, gatesim, faults, goals and the rest

The one routing fault: the H arm ``clk_core_arm_2`` carries the tree
stage's non-default rule ``clock_trunk`` (three times the minimum width on
M6 and M7, twice the minimum spacing: 96 and 64 nm), and the LEF's spacing
table asks 72 nm next to a wire that wide. The router kept to the rule's
64 nm and reported nothing; sign-off's routing check holds the wires to the
LEF's table.

The first reading was that the second round had made the fault: it had
changed the driver of ``_049253_`` (``_101701_``, OA211x2) from LVT to
SLVT and routed the net again. 55 of the round's 229 changed cells changed
only their threshold voltage, whose footprint and pins are the same, so the
ECO stage now keeps such cells in place with their wires (commit 05539ac;
the round then routes 349 nets in place of 522). Run r20m, the second round
again with that change on the same first round, kept the wire of
``_049253_`` as r20e had routed it, and its whole sign-off found the same
fault at the same place: the first round's whole route had made it.

Run r20m (commit 05539ac, second round on r20e's database as before):

.. code-block:: text

   cells changed or added 229 (threshold voltage alone, wires kept: 55), nets routed again 349
   router: attempts 1 and 2 stopped on the same two pins as in r20g, attempt 3 routed to 0 violations
   after the ECO, extracted             setup +12.4 ps              hold +11.5 ps
   whole sign-off (-j 12), stopped after 31 minutes to free memory for run r20n's router:
     22 checks had passed (slack, electrical, drc, lvs, ir, rtl, power and the rest),
     routing failed on the same M6 fault; constrained, clocks, exceptions, sdc, goals
     and faults had not reported
   own clock check: the same figures as r20g (the clock is the same)

So the ECO stage now raises the rule's spacing on M6 and M7 to the LEF
table's value for the rule's width (72 nm) and routes the rule's nets again
(commit after 05539ac), and run r20n runs the second round with it.

Run r20n: the trunk rule's spacing, and sign-off
------------------------------------------------

Commit d193359, second round on r20e's database as before (build folder
``build/r20n``), by hand with the commands of the make recipe:

.. code-block:: text

   cells changed or added 229 (threshold voltage alone, wires kept: 55), nets routed again 355
   trunk nets whose rule was widened or spaced on M6 and M7: 6 (spacing 64 to 72 nm)
   router: attempts 1 and 2 stopped on the same two pins, attempt 3 routed to 0 violations (about 55 min)
   after the ECO, extracted             setup +12.7 ps              hold +10.6 ps
   final: cells 84,103, SLVT 2,860 (3.4%), macros 10, taps 9,243, filler 562,055

Whole sign-off at commit d193359 with the pending file of the commit that
records it (``signoff run signoff/biau.toml --record -j 12``, 36 min;
``runs/signoff.csv`` from this run):

.. code-block:: text

   SIGNOFF PASS biau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   slack      setup func SS +12.7 ps (m2s_in.pool[0].count[0] to sf.order_request_earlier),
              TT +150.8, FF +221.6; shift SS +639.9
              hold SS +4.3, TT +7.3, FF +8.5 ps (both modes)
   clocks     slew at TT 58.0 ps (limit 60), 0 of 19,322 pins over; port skew clk_core
              SS 41.2 ps (limit 58.8), clk_fabric 7.8 ps
   electrical slew SS 275.4 ps (limit 320), capacitance 17.8 fF (limit 23.0), every corner
   routing    0 violations, 0 opens, 0 shorts of 86,690 signal nets
   drc        258 rules on 108 of 540 windows; lvs 0 opens of 86,692 nets, 0 shorts
   ir         VDD 1.54% (10.8 mV), VSS 1.30% (9.1 mV)
   power      72.26 mW at TT on the sustained workload
   size, rtl, equiv, gatesim, bench, coverage, mutants, faults, goals and the rest pass

Own checks on r20n's final database (scripts run directly with
``FLOW_BUILD=build/r20n``, since the build folder's stage files are links to
r20's and r20e's):

.. code-block:: text

   flow/check_final.tcl   2 checks missed: clk_core at SS 378.5 ps insertion (limit 350),
                          92.9 ps skew (limit 80); TT 304.8 / 71.9, FF 265.2 / 60.6 met;
                          clk_fabric 114.1 / 13.8 at SS; SRAM lead least pat.beat0_table
                          3.4 ps at SS; utilization 53.07%, SLVT 3.40%
   tests/scan/run.sh      SCAN PASS, all 16 chains
   make xprop             XPROP PASS, 332 cycles
   check_floorplan.tcl    all checks met

The trunk nets routed again with the wider spacing moved the clock by a few
picoseconds (clk_core at SS 381.0 / 90.7 on r20m, 378.5 / 92.9 on r20n).

Pictures: ``doc/images/final_r20n.png`` (``flow/picture.tcl``) and
``doc/images/clock_r20n.png`` (``flow/clock_picture.tcl``), both of r20n's
final database.

What the release must still show: r20n was made by hand from r20e's
database, whose first round ran the script of commit caffc8b. A clean
build runs both rounds of the current stage from r20's route, and its first
round then applies the trunk rule's spacing before its whole route.
