# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r22's final database, cells coloured by unit, macros dark](doc/images/final_r22.png)

The picture shows the block's final database of the current RTL, run r22
(`flow/picture.tcl` on `build/biau/final.odb` of that run): the snoop
filter's mirrored macro pairs north and south with the bank logic (green)
in their channels, the conflict table (orange) in the logic band between
them, the M2S input buffers (blue) on the west side, the BI tracker (red)
mostly in the north-west channels, the atomic input (light blue), the
pending atomic table (purple), ALU (brown) and east arbiter (pink) towards
the table macros on the east side, with the DDR pins only on the stretch
between those macros, and the completion logic (olive) and registers
(cyan) towards the south edge. Clock, hold and repair buffers are grey.
`doc/images/clock_r22.png` shows its clk_core sinks coloured by arrival at
SS.

**Status: the block of the current RTL and constraints is signed off (run
r22, SIGNOFF PASS; its flow is that of commit 62e633e); its clock tree is
later and wider than that of the block it replaced, so the block is being
laid out again with the clock tree's causes mended (run r23d: tree stage of
commit 05b05de, global route and route of commit 97d1098, routed with 0 router
violations;
ECO stage not yet run); the late kit update's ECO has been redone on
neither.**

The late kit update's ECO has not been run on r22. r22's clock tree came
out later and wider than r20n's (clk_core at SS 382.1 ps insertion and
96.8 ps skew against 378.5 and 92.9, and 83.1 ps skew at TT against 71.9),
so the block that gets the kit ECO is being laid out once more with the
tree's causes mended (`runs/r23_clock_groups.rst`):

- r22's latest flops sat in clock gate clones whose flops placement had
  spread over 85 to 115 um, each driven through one buffer; the tree stage
  now splits gates whose flops spread over 80 um (commit 05b05de, run r23b;
  a 40 um limit, run r23, made the tree above the gates about 30 ps slower).
- r23b's latest flop (380.4 ps at SS on its route stage's wires) came
  through two buffers that the global route stage's repair of slow clock
  nets had put below two nets of quadrant 3, ten stages from the port
  against seven for the earliest flops, and r22's ECO stage had put its
  gates 18 ps later on average the same way. Both stages now give a slow
  clock net clones of its driver beside it (`flow/eco_clock_clones.tcl`),
  so that no sink takes an extra stage, and the ECO stage delays an sram
  clock that comes before every flop and more than 80 ps before the latest
  register (commits c7839d7 to d07f1b1). A rule that also cloned the
  leaf buffers of late nets made those sinks 10 ps later (run r23c,
  stopped) and was dropped.

Run r23d starts from r23b's tree stage database: its global route split no
net (16 slow nets got clones, 156 drivers were resized), with 0 overflow,
setup -4.2 ps and hold -5.1 ps after repair on the global routes' estimate,
and clk_core at SS on the placement estimate 374.9 ps at the latest sink
and 91.6 ps of skew (r23b at the same point 384.2 and 100.9). Its route
(01:10 to 02:36) ended with 0 router violations, setup -2.0 ps at SS and
hold -16.1 ps at FF (TNS -163.9 ps) on the extracted wires, which the ECO
stage repairs; on those wires clk_core at SS reads 368.6 ps at the latest
sink and 93.3 ps of skew (r23b 380.4 and 101.1, r22 371.6 and 111.7), the
earliest sink an sram at 275.3 ps and the earliest flop at 281.6 ps.
Its ECO and final stages, its whole sign-off and own checks, and the kit
update's ECO on it are to follow; make starts again at the ECO stage. The
last signed-off kit update ECO, r20k, is the ECO of r20n, the block before
the mends, and its figures below are given as such.

## RTL freeze and outline

The RTL was frozen at commit 96f3709 (`rtl/`, `models/`, `PENDING_ENTRIES` = 26).
Its synthesized netlist has 79,574 cells and 11,193.2 um2 of standard cells,
and the ten macros take 14,348.0 um2. At 53% utilization and 1.4:1 this gives
the outline used from now on, which the locked limits now hold as a goal on
the die area. The changes since: commit 7257f34, the M2S slot gates'
enable, which synthesizes to 80,090 cells (r18); and the conflict table's
line gates, which now open for the lowest free entry every cycle instead
of waiting for the conflict match and the take decision (79,078 cells in
the flow's synthesis statistics, run r19: after global routing and repair
setup -15.8 ps at SS and hold +10.0 ps at FF with 0 overflow, against r18's
-57.5 ps, `runs/r19_line_gate.rst`; routed in run r20, 79,068 cells by
the sign-off's count). The
twelve bench runs print the same figures and cycles before and after it
(their logs differ only in wall time), coverage stays at 100%, and the
mutant check catches 27 of 30 and 19 of 20 with the same four survivors. The specification's first estimate
was about 50,000 cells; it now plans about 80,000, since a pending entry costs
about 800 cells rather than 190 (runs/r01).

| item | value |
|---|---|
| core | 185.544 x 259.740 um (48,193.2 um2), aspect 1.400, utilization 53.0% |
| die | 194.184 x 268.380 um (52,115.1 um2), 4.32 um from core to die edge |
| power feed | bumps on M9 every 50 um for each rail (`[power]` in `signoff/biau.toml`) |

## Targets and results

Measured on the block of the current RTL (r22, whole sign-off and the own
checks) and, as the last kit update ECO signed off, on the late kit
update's ECO of r20n, the block before the mends (r20k, whole sign-off and
the own checks, at 10% more M1 to M4 capacitance). Times in ps; SS for
setup, FF for hold. Earlier block runs (r20n, r20, r20g, r18e, r18f) and
the earlier kit update ECO r18k are in `runs/table.rst` and their records.

| target | specification | block (r22) | kit update ECO of r20n (r20k) |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | +18.4 at SS (`sf.retry_count[1]` to the write data of `sf.bank[2].snoop_bank.ram.low_half`); TT +177.1, FF +239.8; shift met (SS +669.9) | +9.8 at SS (`conflict.valid[0]` to the write data of `sf.bank[1].snoop_bank.ram.high_half`); TT +149.8, FF +218.3; shift met (SS +633.1) |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met | met |
| scan_en in the shift mode | tester budget 3 ns at 100 MHz | 20,075 scan enable endpoints timed: setup +3,029 at SS, hold +27.8 at FF | not timed (shift SDC before the mend) |
| hold | 8 ps uncertainty, at FF too | +28.2 at SS, +18.3 at TT, +11.8 at FF (`sf.host_d_hdr[99]` to `sf.retry_entry[2].value[99]`), both modes | +20.9 at SS (`scan_in[3]` to a scan flop), +16.6 at TT, +12.0 at FF, both modes |
| host throughput | at most 1.0 cycle per request | 1.00 (bench, workload) | 1.00 (bench of its RTL) |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 (bench, workload; a CAS128 stream 2.000) | 2.00 (workload; a CAS128 stream ran at 2.042 on its RTL) |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | the same |
| coverage | 90% of lines and branches | 100% and 100% | the same bench |
| mutants | 85% and 70% caught | passed; four survivors, explained in the verification chapter | the same bench |
| size | about 80,000 cells (ceiling 100,000) | 79,651 synthesized; 84,397 in the final database (taps and filler aside) | 84,232 in the final database (r20n: 79,068 synthesized) |
| SLVT share | at most 28% of cells | 3.19% | 3.48% |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.3999, 53.03%; die 52,115.1 um2 (goal passed) | unchanged (frozen outline passed; check-final 1.3999, 53.07%) |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | unchanged (frozen pins and pin order passed) |
| banned cells (kit update) | none, every Vt | not measured on r22 (the flow bars every xp cell) | 0 of 655,043 instances (`eco/check_eco.tcl`); none was there to replace |
| clock insertion | at most 350 ps at every corner, SRAM pins included | clk_core 382.1 at SS (misses), 311.3 at TT, 274.6 at FF; clk_fabric 123.2 at SS | clk_core 386.1 at SS (misses), 312.8 at TT, 273.9 at FF; clk_fabric 115.1 at SS |
| clock skew | at most 80 ps | clk_core 96.8 at SS and 83.1 at TT (miss), 76.8 at FF; clk_fabric 13.5 | clk_core 100.1 at SS (misses), 76.5 at TT, 63.5 at FF; clk_fabric 14.3 |
| clock slew | at most 60 ps at the clock pins | 57.2 at TT, 0 of 19,322 pins over | 58.6 at TT, 0 of 19,322 pins over |
| SRAM clock lead | about 40 ps ahead of the feeding flops | every macro ahead: 36.5 to 51.8 at SS, 27.2 to 39.8 at TT, at least 22.6 at FF (`sf.bank[0]`'s pair the least) | every macro ahead: 3.8 to 59.4 at SS, 3.1 to 46.2 at TT, 3.1 to 40.0 at FF (`pat.beat0_table` the least; the others at least 44.3 at SS) |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass; port skew clk_core 24.6 at SS (limit 58.8) | sdc, constrained and exceptions pass; port skew clk_core 42.4 at SS (limit 58.8) |
| power | on the sustained workload, at TT | 72.69 mW (SRAM macros 50.5 mW, clock 6.0, leakage 1.5; r20n at SS 70.1 mW, FF 79.2 mW, `signoff/biau_power.toml`; not run on r22) | 72.68 mW (SRAM macros 50.6 mW, clock 5.8, leakage 1.5) |
| IR drop | at most 3% per rail, fed at M9 bumps | VDD 1.44% (10.1 mV), VSS 1.33% (9.3 mV) | VDD 1.55% (10.8 mV), VSS 1.30% (9.1 mV) |
| slew and capacitance | Liberty limits (320 ps at SS) | met at every corner (worst slew 287.0 at SS, capacitance 14.0 fF) | met at every corner (worst slew 287.9 at SS, capacitance 19.5 fF) |
| routing, DRC, LVS | clean | routing (0 violations, 0 opens of 86,984 nets), DRC (258 rules on 108 of 540 windows) and LVS pass | routing (0 violations of 86,819 nets), DRC and LVS pass |
| equivalence to the RTL | proved | rtl and equiv pass | rtl and equiv pass (of r20n's RTL) |

### Late kit update: timing before and after

From `runs/eco_timing.rst` (`make eco-table`, `eco/timing_table.py`; one
openroad session per point, functional mode unless named; ps). The closed
block is r20n, the ECO r20k, both of the RTL before the mends of r22; the
table has not been made for r22.

| configuration | setup SS worst / total | setup TT | setup FF | hold SS | hold TT | hold FF worst / total | shift hold FF | clk_core insertion / skew SS | TT | FF |
|---|---|---|---|---|---|---|---|---|---|---|
| closed block, kit capacitance | +12.7 / 0 | +150.8 | +221.6 | +4.3 | +7.3 | +8.5 / 0 | +10.4 | 378.5 / 92.9 | 304.8 / 71.9 | 265.2 / 60.6 |
| closed block, new capacitance | -12.1 / -14.8 | +147.0 | +218.4 | +9.3 | +13.6 | +10.6 / 0 | +10.1 | 381.1 / 93.6 | 306.9 / 72.3 | 267.0 / 60.9 |
| ECO, new capacitance | +9.8 / 0 | +149.8 | +218.3 | +20.9 | +16.6 | +12.0 / 0 | +12.0 | 386.1 / 100.1 | 312.8 / 76.5 | 273.9 / 63.5 |

Shift setup is met at every corner in all three (at least +707 ps in the
table; sign-off reads +633.1 ps at SS on r20k, from the register bridge's
max-delay path, and shift hold +20.9 ps at SS where the table reads +32.5;
the difference between the table's shift session and sign-off's is not
traced). The ECO replaced no cell (none was banned) and changed 129 added, 81 resized
and 11 moved cells over its two rounds (`runs/r20k_eco_cells.txt` lists
each; `runs/r20k_kit_eco.rst` is the run's record).

## What is closed and what is open

Closed: the specification (`doc/`), with the six cases of the second reading
of the plan settled (design review R16 to R21), the corrected planned size and
the clock tree budget by segment; the protocol models (`make model`); the RTL
(frozen at 96f3709, changes at 7257f34 for the slot gates' enable, at
9d26ab7 for the conflict table's line gates and at 081ebfa for the atomic
input's ready and the register bridge under a core reset); the self-checking testbench
(twelve runs, coverage 100% of lines and branches, four surviving mutants
explained in the verification chapter); the constraints of both modes; the
flow from synthesis to GDS: a detailed route that ends clean in about 41 to
45 minutes on 14 threads (r20, and the release build's route), slow clock
nets repaired and setup repaired to a 40 ps margin at global route, and an
ECO stage in two rounds on the routed database (the first gives slow
clock nets a stronger driver or clones of their driver, clones the drivers
of leaf nets whose latest sink comes after 362 ps at SS, delays sram clocks
earlier than 284 ps, repairs and routes every net again; the second leaves the clock
alone, repairs on the first round's extraction and routes only the nets it
changed, with the clock trunk rule's spacing raised to the LEF's wide-wire
value); the whole sign-off of the block in both modes at three corners,
SIGNOFF PASS on r22 (the current RTL and constraints, built by `make final`
in a clean clone with the flow of commit 62e633e; earlier SIGNOFF PASS on r20n, the RTL before the mends);
the own checks that `make signoff` runs after the sign-off command, run on
r22 with make (xprop, scan shift and the floorplan check pass; check-final
misses the clock tree at SS and the skew at TT); the late kit update's ECO
on r20n, the signed-off block before the mends (run r20k, two rounds) with
its own checks (no banned cell, macros held, rules and replacement table
checked on good and bad inputs; check-final misses the clock tree at SS,
as on the block) and its whole sign-off (SIGNOFF PASS for biau_eco on r20k,
`runs/signoff.csv` until r22's record replaced the biau rows); the hand-off
views of r20n (`build/views`) and of r20k (`build/views_eco`), written with
the views recipes' commands (not committed); the timing table before and
after the update on r20n and r20k (`runs/eco_timing.rst`); power at SS, TT
and FF on r20n, at TT on r22; CI in about 8 to 25 minutes.

Open, each with its figure and cause in `signoff/pending` and the run
records:

- The block laid out again with the clock tree's causes mended (run r23d,
  from r23b's tree stage database with the flow of commit 97d1098; the
  ECO stage reads d07f1b1's flow/eco_skew.tcl), its whole sign-off, and the
  late kit update's ECO on its final database with its own checks and
  whole sign-off, the frozen check's except list in
  `signoff/biau_eco.toml` renewed for it (it still names r20k's clock-tree
  changes). On this machine the route stage takes about 1 h 30 min, the
  ECO stage about 3 h 40 min, a whole sign-off about 110 minutes and the
  kit ECO an estimated 3 to 4 hours, so these span sessions; each ECO
  round is a make target of its own, so a stopped run starts again from
  the last round's database. Next: `make final FLOW_THREADS=14` to finish
  r23d, `make check-final`, the block's whole sign-off and own checks, then `make
  eco-final FLOW_THREADS=14`, `signoff run signoff/biau_eco.toml --only
  frozen` to list the clock-tree changes, the except list renewed from
  `build/biau_eco/eco1_cells.rpt` and `eco_cells.rpt`, and `make
  eco-signoff SIGNOFF_FLAGS=--record`. Until then the signed-off kit
  update ECO (r20k) is a layout of the RTL before the mends. The hand-off
  views, the timing table before and after the update, and power at SS
  and FF have not been made for r22.
- Clock insertion delay and skew (`flow/check_final.tcl`): clk_core
  382.1 and 96.8 ps at SS on r22, the block of the current RTL, and 83.1 ps
  of skew at TT (insertion 311.3 met; FF 274.6 and 76.8 met), against 350
  and 80. Cause on r22: its seven latest groups of flops at SS (373.4 to
  382.1 ps) are clock gate clones whose flops placement spread over 85 to
  115 um, each driven through one buffer (`runs/r23_clock_groups.rst`);
  the tree stage now splits gates whose flops spread over 80 um (run
  r23b). r23b's latest flop came through two buffers that the global route
  stage's split of slow clock nets had added; both that stage and the ECO
  stage now clone the slow net's driver instead (run r23d, routed, ECO
  stage not yet run: 368.6 ps and 93.3 ps skew at SS on its route stage's
  extracted wires, r23b 380.4 and 101.1). Earlier:
  378.5 and 92.9 ps at SS on r20n (r20 380.4 and 91.6; r18f 428.1 and
  135.0), 386.1 and 100.1 ps on the kit update's ECO r20k at the new
  capacitance, TT and FF within both on those. On r20's tree
  (placement estimate) the port to the centre buffer's output takes 95.4
  ps against the 60 ps budgeted from port to root, the H to the quadrant
  buffers' outputs another 71 ps, and the builder's levels below the taps
  99 to 146 ps to the gates. Attempts: the stock tree with tuned clusters
  (r12), collapsed gate clones (r17), the designed port buffer, trunk and H
  (r18), the ECO's split of slow clock nets (r18e), arm buffers and resized
  clock drivers (r18f), the arm buffers from the tree stage and slow clock
  nets repaired at global route (r20), and the trunk ending in four arm
  buffers at the centre that drive the builder's quadrant roots, with
  BUFx16f in its tree and the SRAMs held within 70 ps of the latest flop
  (r21, commit 6059309: insertion 349.0 ps at SS, met; skew 109.0 ps, since
  the ECO's useful skew clocks registers 26 to 36 ps earlier without regard
  to the skew limit and the earliest sink came at 240.1 ps against 261.6 at
  the tree stage; sign-off failed on slew at FF on two repair buffers'
  inputs). Next, should r23d's final database still miss: r21's tree (`runs/probes/r21_clock/cts_r21.patch`) with
  the ECO's useful skew bounded by the skew limit and the ECO's slew repair
  at FF as well as SS; it rebuilds from the tree stage.
- SRAM clock lead: every macro is clocked ahead of its feeding flops on
  r22 (at least 36.5 ps at SS, 27.2 at TT, 22.6 at FF, `sf.bank[0]`'s pair
  the least), short of the design review's 40 ps at SS for the two macros
  of `sf.bank[0]` (36.5 and 36.7 ps); on r20n and r20k `pat.beat0_table` led by only 3.4 and 3.8 ps at
  SS. The own check bars only a lag.
- Setup margin at SS is 18.4 ps on r22 (12.7 ps on r20n, 9.8 ps on r20k),
  short of the aim of about 95 ps.
- r20n was made by hand from r20e's database with the make recipe's
  commands (`runs/r20g_eco_rounds.rst`), and r20k on r20n with the kit
  update recipe's commands (`runs/r20k_kit_eco.rst`); r22 was made by
  `make final` in one clone, in two sessions (above).
- The frozen check's except list in `signoff/biau_eco.toml` names r20k's
  clock-tree changes one by one; a kit update ECO on another block database
  (r22's, for one) makes other changes and fails `frozen` until the list is
  renewed. Next: the ECO stage writes the clock-tree cells that it changes
  into the list that sign-off reads.
- The ECO router stops on a pin without an access point (DRT-1231) in
  every incremental round on this block (r22: `csr_bridge.count[4].value[12]`
  SE; r20n: `sf.retry_entry[2].value[41]` SE and
  `sf.bank[1].snoop_bank.buffer_row[155]` D; r20k:
  `m2s_in.pool[0].entry[5].value[18]` D, a flop that the round did not
  touch; r21's second round: `net13374`); `flow/route_eco.sh` frees their
  nets and starts again, which cost 51 minutes on r22's second round on
  this machine and about 15 to 20 minutes a round on the earlier one. The
  cause is not traced.
- Release 1.0: not made. An earlier release build (`make signoff
  FLOW_THREADS=14` in a clean clone with an empty build folder, commits
  5216157 and 6059309, run r21) took on the earlier machine: synthesis to
  the scan stage 18 minutes, the tree stage 5, global routing 10, the
  route about 35, the ECO stage's two rounds about 65, the final stage 3,
  the whole sign-off of the block about 25 and the own checks 5. On the
  machine of r22, routing took about twice to two and a half times as long
  (route stage 1 h 39 min, the ECO stage 3 h 40 min), so one `make
  signoff` of both configurations does not fit one session there. `signoff
  run --release` has not been run on either configuration; it fails while
  any item is open ("an open item fails"), and the clock rows are open.
- The four reset-synchronizer flops have no scan twin in the kit and are not
  scanned.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks, side by side with synthesis,
floorplan, pins, macros, power grid, scan flops and global placement in
`build/ci`; then the floorplan check and the sign-off command's early
constraint check on the placed database. CI places without the timing-driven
and routability-driven passes (`FLOW_PLACE_QUICK=1`), which take most of the
half hour that the flow's own global placement needs; the failures that CI
must catch (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies) come from reading the constraints and from the supply
check, which run the same way. It passed in 15.7 minutes in a clean clone of commit d07f1b1 with an empty HOME
(nothing else ran; the later commits change only documents, run records, probes and the pending list), in 17.2 minutes in one of commit 05b05de with an empty HOME
(run r23b's tree stage and global route shared the machine; the later commits change only documents, run records and the pending list), in 20.4 minutes in one of commit 8f2705b with an empty HOME
(run r22's second whole sign-off shared the machine; the later commits change only documents, run records and `runs/signoff.csv`), in 24.4 minutes in one of 1cd16bf (r22's first whole sign-off shared the machine), in 17.4 minutes in one of commit 20f7353 with an empty HOME
(sign-off's timing checks of run r22 shared the machine; the later commits change only documents and run records), in about 8 minutes in the working tree of commit 98972ac with an empty HOME
(the files that CI reads as in this commit; nothing else ran), in 7.3 minutes in a clean clone of f2a055b with an empty HOME
(the release build's ECO stage shared the machine; the later commits change only the README and a run record), in 8.6 minutes in one of 217c3eb, in 11.0 minutes in one of fdb6a98
(the whole sign-off of r20 shared the machine), and in 7.8 minutes in one of 9d26ab7 (a placement run
shared the machine). It passed in 20 minutes (eight threads, the
default) in a clean clone of commit 4772469, in 26 minutes in one of commit
2a2262b, in 19.8 minutes in one of 2e9702a, in 19.3 minutes in one of
521844d, in 20.6 minutes in one of 19a8660 and in 15.9 minutes in one of
95ff747, each with an empty HOME
while other runs shared the machine;
with the full placement it took 45 minutes before.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, into `build/biau` |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | scan chains and clock trees, global routing and repair, detailed routing, the ECO on the routed database in two rounds of three sessions each (repairs in `flow/eco.tcl`, the router in `flow/route_eco.sh`, started afresh on DRT-1231 with the stopped pins' nets freed, and extraction and report in `flow/eco_finish.tcl`; the first round clones the drivers of slow and late clock nets and delays early sram clocks (`flow/eco_clock_clones.tcl`), repairs and routes every net again, the second leaves the clock alone, repairs on the first round's extraction and routes only the nets it changed), filler and GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-final` | outline, SLVT share, clock insertion and skew on the routed database |
| `make scan-shift` | shift simulation through all 16 chains of the routed netlist (Icarus) |
| `make xprop` | four-state simulation of the control outputs after reset (Icarus) |
| `make model` | the protocol models (installs the Debian package `rumur`), outside CI |
| `make signoff` | the flow to GDS, the whole sign-off and the own checks above, then the late kit update's ECO and its sign-off |
| `make eco-final`, `make eco-check`, `make eco-test`, `make eco-signoff` | the late kit update on a copy of the closed block (`build/biau_eco`), its own checks, the checks of its rules and replacements on good and bad inputs, and its sign-off with `signoff/biau_eco.toml` |
| `make views` | the hand-off views of the final database into `build/views`, one session per corner |
| `make eco-views` | the same views of the kit update's ECO database into `build/views_eco`, extracted with the update's rules |
| `make eco-table` | timing before and after the kit update, both modes and three corners (`runs/eco_timing.rst`) |

The runs recorded in `runs/` from r20 on used `FLOW_THREADS=14` (make's default is 8) for global routing, the route and the ECO rounds. Whether the results change with the thread count has not been checked, so a rebuild that is to repeat them uses the same.

Each flow stage saves its database in `build/biau` and runs again only when
the content of its script, the common setup, the functional constraints or
the database before it changes. These settings of the environment steer the
routing stages and are not part of that hash:

| setting | effect |
|---|---|
| `ROUTE_DIRTY=1` | route in detail although global routing left setup worse than -50 ps or hold worse than -10 ps |
| `ROUTE_END_ITER=N` | end the detailed router after its iteration N, counted from 0 |
| `ROUTE_RESUME=1` | route the route stage's own database again, keeping every routed net |
| `ECO_REPAIR=0` | take the routed database through the ECO stage unchanged, with its own extraction |
| `ECO_BLOCK_REROUTE=0` | (make variable) the ECO stage's first round routes only the nets that it changed; by default (1) it routes every net again from its guides |
| `ECO_KIT_REROUTE=0` | (make variable) the kit update's first round routes only the nets that it changed; by default (1) it routes every net again. The second round of each routes only its changed nets |

Tools the project needs, all installed on the build machine: the sign-off command
`signoff` (only its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. `build/` is a link to a folder outside
the repository and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | synthesis settings, the OpenROAD stages and the own checks on the layout |
| `eco/` | the late kit update: its ECO stage, the generator and check of its extraction rules, the replacement table and the timing table |
| `signoff/` | sign-off configurations of the block and of the kit update's ECO, the locked limits and the pending list |
| `tests/` | the four-state check, the scan shift simulation, bad inputs and planted faults |
| `doc/` | the specification, interface, pipeline and atomic chapters, models, verification, integration notes, design review |
| `runs/` | the table of runs and their records |
