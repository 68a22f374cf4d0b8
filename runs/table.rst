Runs
====

Timing is at the slow corner for setup and the fast corner for hold, with 5%
OCV, in ps. Cells exclude tap and end cap cells. Area is the standard-cell area
in um2. Runs before routing have ideal clocks and no overflow or DRC figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - r01a
     - 32 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 84,455
     - 11,470
     - r01_first_synthesis
   * - r01b
     - 26 entries
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 79,634
     - 10,885
     - r01_first_synthesis
   * - r01c
     - 26 entries, ABC
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 77,521
     - 10,706
     - r01_first_synthesis
   * - r02a
     - 32 entries
     - placement, repair to 0 ps
     - -1.7
     - -2.6
     - 0.1
     - 
     - 
     - 84,890
     - 
     - r02_trial_placement
   * - r02b
     - 26 entries
     - placement, repair to 0 ps
     - -2.1
     - -5.7
     - 0.0
     - 0 (estimate)
     - 
     - 80,046
     - 
     - r02_trial_placement
   * - r02
     - 26 entries
     - placement, 95 ps margin
     - +88.2
     - 0
     - 0.0
     - 
     - 
     - 80,510
     - 11,190 (synthesized)
     - r02_trial_placement
   * - r03
     - 26 entries
     - early constraint check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r03_early_check
   * - r04
     - 26 entries, commit 34cc117
     - placement, 95 ps margin (``make place``)
     - +75.6
     - 0
     - 0.0
     - 
     - 
     - 80,627
     - 11,190 (synthesized)
     - r04_place
   * - r05
     - 32 entries, trial
     - clock tree, global route
     - -882 (after tree)
     - -1,138,523
     - -80.8
     - 0 (stalled later)
     - 
     - 
     - 
     - r05_first_clock_tree
   * - r05b
     - 32 entries, trial
     - global route, stopped before detailed routing
     - -347.7
     - 
     - -72.4
     - 0
     - 
     - 
     - 
     - r05_first_clock_tree
   * - r06
     - 26 entries, commit 4bde71d
     - clock tree, stopped in hold repair
     - +0.2
     - 
     - -86
     - 
     - 
     - 
     - 
     - r06_clock_tree_26

   * - r07
     - 26 entries, r06 database
     - clock tree probes, no repair
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r07_clock_tree_probes
   * - r08
     - commit e71cf7e (acceptance order)
     - clock tree, stopped in legalization after hold repair
     - -127 (placed); -344 (after tree)
     - -157,747 (placed)
     - -65.8 (after tree); -7.6 after 12,565 buffers
     - 
     - 
     - 83,062 (placed)
     - 11,282 (synthesized)
     - r08_first_pass
   * - r09
     - commit 96f3709 (RTL freeze)
     - placement, 95 ps margin
     - +86.7
     - 0
     - -0.2
     - 
     - 
     - 80,804
     - 11,193 (synthesized)
     - r09_frozen
   * - r09
     - commit 96f3709 (RTL freeze)
     - clock tree, no setup repair
     - -187.9
     - -6,253
     - -13.2
     - 
     - 
     - 
     - 
     - r09_frozen
   * - r09
     - commit 96f3709 (RTL freeze)
     - global route and repair, no setup repair
     - -203.1
     - -25,478
     - +8.0
     - 0
     - 
     - 
     - 
     - r09_frozen
   * - r10
     - commit 96f3709 (RTL freeze), gates cloned before placement
     - placement and repair
     - +2.1
     - 0
     - -0.1
     - 
     - 
     - 89,434
     - 
     - r10_routed
   * - r10
     - commit 96f3709 (RTL freeze)
     - clock tree, no setup repair
     - -97.7
     - -41,308
     - -18.3
     - 
     - 
     - 
     - 
     - r10_routed
   * - r10
     - commit 96f3709 (RTL freeze)
     - global route and repair, no setup repair
     - -128.7
     - -82,636
     - -5.3
     - 0
     - 
     - 
     - 
     - r10_routed
   * - r11
     - commit 96f3709 (RTL freeze), gate lead on the gates alone
     - placement and repair
     - +48.6
     - 0
     - -0.0
     - 
     - 
     - 82,959
     - 
     - r11_gate_latency
   * - r12
     - commit 96f3709 (RTL freeze), scan order by clock gate
     - clock tree and hold repair (placement of r11)
     - -41.9
     - -4,406
     - +9.2
     - 
     - 
     - 
     - 
     - r12_gate_scan_order
   * - r12
     - commit 96f3709 (RTL freeze), scan order by clock gate
     - global route and repair, no setup repair
     - -97.4
     - -36,828
     - -7.3
     - 0
     - 
     - about 87,800
     - 
     - r12_gate_scan_order
   * - r12
     - commit 96f3709 (RTL freeze), scan order by clock gate
     - detailed route, first iteration only (``ROUTE_END_ITER=0``), extracted
     - -88.1
     - -20,362
     - -8.8
     - 0
     - 28,160
     - about 87,800
     - 
     - r12_gate_scan_order
   * - r12
     - commit 96f3709 (RTL freeze), scan order by clock gate
     - final (no ECO repair), whole sign-off: SIGNOFF FAIL
     - -88.1
     - -20,360
     - -0.8 (SS)
     - 0
     - 28,160
     - 87,811
     - 14,205
     - r12_gate_scan_order
   * - r13
     - commit 96f3709, tree of r12
     - global route with setup repair
     - -4.9
     - -4.9
     - -7.3
     - 0
     - 
     - 
     - 
     - r13_route_repair
   * - r14
     - commit 96f3709, synthesis with element names (commit 401a79f flow)
     - placement repair, ideal clocks
     - +68.1
     - 0
     - +0.1
     - 
     - 
     - 81,314
     - 
     - r14_names_grid
   * - r14
     - commit 96f3709, synthesis with element names (commit 401a79f flow)
     - clock tree and hold repair
     - -86.8
     - -47,818
     - +8.9
     - 
     - 
     - 
     - 
     - r14_names_grid
   * - r14
     - commit 96f3709, synthesis with element names (commit 401a79f flow)
     - global route with setup and hold repair
     - -14.7
     - -84
     - -0.9
     - 0
     - 
     - 
     - 
     - r14_names_grid
   * - r14
     - commit 96f3709, synthesis with element names (commit 401a79f flow)
     - detailed route, first iteration only (``ROUTE_END_ITER=0``), extracted
     - -28.4
     - -330
     - -0.9
     - 0
     - 27,689
     - 
     - 
     - r14_names_grid
   * - r15
     - commit 96f3709, synthesis of r14, density 0.50 and routability-driven placement
     - global placement, ideal clocks
     - -231.7
     - -269,176
     - 
     - 
     - 
     - 
     - 
     - r15_router_cause
   * - r16
     - commit 96f3709, synthesis of r14, density 0.65 with routability-driven placement, east pins over the whole edge
     - stopped in global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r15_router_cause
   * - r17
     - commit 96f3709, synthesis of r14 (commit 4772469 flow)
     - global placement, ideal clocks
     - -105.9
     - -117,522
     - 
     - 
     - 
     - 
     - 
     - r17_pins_padding
   * - r17
     - commit 96f3709, synthesis of r14 (commit 4772469 flow)
     - placement repair, ideal clocks
     - +49.5
     - 0
     - +0.1
     - 
     - 
     - 80,169
     - 
     - r17_pins_padding
   * - r17
     - commit 96f3709, synthesis of r14 (commit 4772469 flow)
     - clock tree and hold repair
     - -125.1
     - -124,396
     - +9.9
     - 
     - 
     - 
     - 
     - r17_pins_padding
   * - r17
     - commit 96f3709, synthesis of r14 (commit 4772469 flow)
     - global route with setup and hold repair
     - -21.7
     - -304
     - -2.2
     - 0
     - 
     - 
     - 
     - r17_pins_padding
   * - r17
     - commit 96f3709, synthesis of r14 (commit 4772469 flow)
     - detailed route, stopped at 60% of the first iteration
     - 
     - 
     - 
     - 0
     - 20,156 at 60%
     - 
     - 
     - r17_pins_padding
   * - r17
     - commit 96f3709, synthesis of r14, leaf clock nets on the default rule (probe)
     - detailed route, first iteration only
     - 
     - 
     - 
     - 0
     - 26,712
     - 
     - 
     - r17_pins_padding
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 80,090
     - 
     - r18_slot_gate_tree
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - global placement, ideal clocks
     - -155.8
     - -131,658
     - 
     - 
     - 
     - 
     - 
     - r18_slot_gate_tree
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - placement repair, ideal clocks
     - +34.4
     - 0
     - +0.0
     - 
     - 
     - 81,882
     - 
     - r18_slot_gate_tree
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - clock tree and hold repair
     - -79.7
     - -48,219
     - +9.3
     - 
     - 
     - 
     - 
     - r18_slot_gate_tree
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - global route with setup and hold repair
     - -57.5
     - -5,079
     - +9.1
     - 0
     - 
     - 
     - 
     - r18_slot_gate_tree
   * - r18
     - commit 7257f34 (commit 3a13a7f flow)
     - detailed route, extracted (router to its end)
     - -116.4
     - -25,455
     - -6.9
     - 
     - 0 router violations
     - 
     - 
     - r18_slot_gate_tree
   * - r18p
     - commit 7257f34 (commit 64649a2 flow from the ECO stage on)
     - whole sign-off of r18's route, ECO stage without repairs
     - -116.6
     - -25,531
     - -6.9
     - 
     - 2 DRC markers, routing and LVS pass
     - 84,719
     - 13,472
     - r18_slot_gate_tree
   * - r18e (before routing)
     - commit 7257f34 (commit 7a75687 flow from the ECO stage on)
     - ECO stage on r18's route: clock split and repairs (route stage parasitics, estimates on the changed nets); incremental routing stopped three times (DRT-1231)
     - -17.6
     - -58
     - +5.1
     - 
     - not routed
     - 
     - 
     - r18e_block_eco
   * - r18e
     - commit 7257f34 (commit b12d5cf flow from the ECO stage on)
     - ECO stage on r18's route, the repaired placement routed whole again from its guides (ECO_DETAIL_REROUTE=1), extracted; whole sign-off: 26 checks passed, open slack and clock slew (63.2 ps at TT, 17 pins)
     - -45.9
     - -1,807
     - -9.9
     - 
     - 0 router violations; sign-off DRC clean
     - 84,903
     - 
     - r18e_block_eco
   * - r18k (before routing)
     - commit 7257f34; kit update ECO (commit 3b02d0b) on r18e's final database, new capacitance
     - useful skew on ten launch registers, repairs (extracted start, estimates on the changed nets)
     - -13.6
     - -100
     - +5.0
     - 
     - not routed
     - 
     - 
     - r18k_kit_eco
   * - r18k
     - commit 7257f34; kit update ECO (commit 3b02d0b) on r18e's final database, new capacitance
     - routed whole again from the guides (0 router violations), extracted with the update's rules; whole sign-off of biau_eco
     - -40.9
     - -2,924
     - -6.6
     - 
     - 0 router violations
     - 85,018
     - 
     - r18k_kit_eco
   * - r19p
     - commit 7257f34 (commit 86416df tree stage)
     - probe: the tree stage with a buffer for each arm of the H, on r18's scan-chained placement (placement estimate)
     - -80.4
     - 
     - 
     - 
     - 
     - 
     - 
     - r18f_block_eco2
   * - r18f (before routing)
     - commit 7257f34 (commit 84f880d flow from the ECO stage on), on r18e's final database
     - second block ECO round: arm buffers, clock drivers resized, three launch registers clocked earlier, repairs with 10 ps setup and 12 ps hold margin (estimates)
     - +9.9
     - 
     - +12.0
     - 
     - not routed
     - 
     - 
     - r18f_block_eco2
   * - r18f
     - commit 7257f34 (commit 84f880d flow from the ECO stage on), on r18e's final database
     - routed whole again (0 router violations), extracted; whole sign-off partly read: slack open, slew at 3 pins failed, 21 checks read as passed
     - -51.3
     - -2,929
     - +4.5
     - 
     - 0 router violations; sign-off DRC clean
     - 85,240
     - 13,542
     - r18f_block_eco2
   * - r19
     - commit 9d26ab7 (flow of commit 86416df)
     - global route and repair (not routed in detail)
     - -15.8
     - -16
     - +10.0
     - 0
     - 
     - 
     - 
     - r19_line_gate
   * - r20h
     - commit 9d26ab7 (flow of commit e34fb43 with runs/probes/r20_hold/r20h.patch)
     - probe: global route stage with a 20 ps hold margin, hold repair on placement parasitics; 15,016 cells added
     - -2.6
     - -2.6
     - -0.2
     - 0
     - 
     - 
     - 
     - r20_route_margins
   * - r20 (global route)
     - commit 9d26ab7 (flow of commit 97b3339)
     - global route with slow clock nets repaired (169 resized, 12 split) and setup repaired to a 40 ps margin
     - +2.4
     - 0
     - +9.9
     - 0
     - 
     - 
     - 
     - r20_route_margins
   * - r20
     - commit 9d26ab7 (flow of commit 97b3339)
     - routed in 41 min to 0 violations, ECO stage passed through, final; whole sign-off: slack and clock slew open, 26 checks passed
     - -2.9
     - -2.9
     - +1.7
     - 0
     - 0 router violations; sign-off DRC clean
     - 83,644
     - 13,410
     - r20_route_margins
   * - r20e
     - commit 9d26ab7 (flow of commit caffc8b from the ECO stage on), on r20's routed database
     - ECO repair round (12 clock splits, 4 drivers resized, setup to a 10 ps margin), whole reroute in 46 min to 0 violations; --only slack,electrical
     - -4.6
     - -8.5
     - +1.5
     - 
     - 0 router violations
     - 83,930
     - 
     - r20_route_margins
   * - r20g
     - commit 9d26ab7 (flow of commit 2497729 from the ECO stage on), on r20e's ECO database as the first round
     - ECO second round (clock left alone, setup to a 10 ps margin, hold to 12, 522 nets routed again in three router attempts), final; whole sign-off: 28 passed, routing failed (one M6 spacing fault beside an H arm)
     - +12.4
     - 0
     - +3.5
     - 
     - 0 router violations; sign-off routing 1 fault
     - 84,103
     - 13,459
     - r20g_eco_rounds
   * - r20m
     - commit 9d26ab7 (flow of commit 05539ac from the ECO stage on), on r20e's ECO database as the first round
     - ECO second round again, cells that change only their threshold voltage keep their wires (349 nets routed again); sign-off stopped after routing failed on the same M6 fault
     - +12.4
     - 0
     - 
     - 
     - 0 router violations; sign-off routing 1 fault
     - 84,103
     - 
     - r20g_eco_rounds
   * - r20n
     - commit 9d26ab7 (flow of commit d193359 from the ECO stage on), on r20e's ECO database as the first round
     - ECO second round with the trunk rule's spacing raised to 72 nm (355 nets routed again), final; whole sign-off: SIGNOFF PASS (29 passed); own clock check misses clk_core at SS
     - +12.7
     - 0
     - +4.3
     - 
     - 0 router violations; sign-off routing, DRC, LVS clean
     - 84,103
     - 13,459
     - r20g_eco_rounds
   * - r20k (first round)
     - commit 9d26ab7; kit update ECO (scripts of commit d193359) on r20n's final database, new capacitance
     - first round: 4 clock splits, 5 registers clocked earlier, repairs, every net routed again (0 router violations), extracted with the update's rules
     - -0.7
     - -0.7
     - +1.8
     - 
     - 0 router violations
     - 
     - 
     - r20k_kit_eco
   * - r20k
     - commit 9d26ab7; kit update ECO (scripts of commit d193359) on r20n's final database, new capacitance
     - second round: repairs on routed wires, 94 changed nets routed (0 router violations), final; whole sign-off of biau_eco
     - +9.8
     - 0
     - +12.0
     - 
     - 0 router violations; sign-off routing, DRC, LVS clean
     - 84,232
     - 13,474
     - r20k_kit_eco
   * - r21
     - commit 9d26ab7; tree of commit 6059309 (no centre or quadrant buffer, BUFx16f tree, SRAM floor)
     - make signoff from a clean clone: route, ECO stage in two rounds, final; whole sign-off of biau fails on slew at FF; own clock check: insertion 349.0 met, skew 109.0 missed at SS
     - +8.8
     - 0
     - +11.7
     - 0
     - 0 router violations; sign-off routing, DRC, LVS clean
     - 84,924
     - 
     - r21_clock_tree
   * - r22
     - commit 081ebfa (atomic ready, bridge under a core reset); shift SDC of commit 20f7353
     - make final from a clean clone, stopped after the route stage (the machine routed at about 2.6 times r20's time)
     - -13.2
     - -13.2
     - -2.7
     - 0
     - 0 router violations
     - 
     - 
     - r22_defects
   * - r22
     - commit 081ebfa; ECO and final stages at commit 1cd16bf in the same clone
     - make final went on from the route stage: ECO stage (two rounds), final; whole sign-off at commit 8f2705b
     - +18.4
     - 0
     - +11.8
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass
     - 84,397 (final)
     - 
     - r22_defects
   * - r23
     - r22's RTL; tree stage of commit 94be9db (gates over 40 um split)
     - from r22's scan-chain database: tree stage, global route, route; stopped in the ECO stage's first round
     - +6.2
     - 0
     - -2.4
     - 0
     - 0 router violations; clk_core at SS on routed wires 386.1 ps, skew 102.4 (r22 371.6, 111.7)
     - 
     - 
     - r23_clock_groups
   * - r23b
     - r22's RTL; tree stage of commit 05b05de (gates over 80 um split)
     - from r22's scan-chain database: tree stage, global route, route; ECO stage not yet run
     - +12.9
     - 0
     - -1.9
     - 0
     - 0 router violations; clk_core at SS on routed wires 380.4 ps, skew 101.1
     - 
     - 
     - r23_clock_groups
   * - r23c
     - r22's RTL; r23b's route stage database; ECO stage of commit 6ce2483 (driver clones, late-net clones, sram delay)
     - ECO stage's first round; stopped in the second
     - +5.1
     - 0
     - +2.9
     - 0
     - 0 router violations; clk_core at SS after the first round 390.0 ps, skew 103.1
     - 
     - 
     - r23_clock_groups
   * - r23d
     - r22's RTL; r23b's tree stage database; global route and route of commit 97d1098 (driver clones)
     - route; ECO stage not yet run
     - -2.0
     - -2.0
     - -16.1
     - 0
     - 0 router violations; clk_core at SS on routed wires 368.6 ps, skew 93.3
     - 
     - 
     - r23_clock_groups
   * - r23d
     - r22's RTL; commit 70d1bb4 (tree stage as 05b05de, global route and route as 97d1098, ECO as d07f1b1)
     - make final from an empty build folder on another machine, repeating the first r23d to the route; ECO stage, final; whole sign-off (SIGNOFF PASS)
     - +11.1
     - 0
     - +12.0
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; clk_core SS 371.7 ps, skew 93.7 (TT 82.6)
     - 84,783 (final)
     - 
     - r23d_block
   * - r23k
     - r23d's final database at 10% more M1 to M4 capacitance (late kit update); first round at commit 70d1bb4, second round and final stage at 3b59c40 (the same flow)
     - kit update ECO, final; whole sign-off SIGNOFF PASS at 04af829
     - +10.8
     - 0
     - +11.6
     - 0
     - 0 router violations (second round at the fifth attempt); clk_core at SS 366.8 ps, skew 88.0 (TT 73.9)
     - 85,095 (final)
     - 13,515
     - r23k_kit_eco
   * - r24a
     - r23d's global placement; a copy of the tree stage with a 70 um split limit
     - tree stage (scratch build folder)
     - +3.7
     - 0
     - +9.5
     - 
     - clk_core at SS 283.0 / 342.2 / 378.8 ps, skew 95.8 (placement estimate)
     - 
     - 
     - r24a_split_limit
