include = "signoff/biau_eco.limits.toml"
design = "design.json"
patience = 4

# The ECO changes no function, so the block's synthesized netlist stands.
[files]
synth = "build/biau/synth.v"
odb = "build/biau_eco/final.odb"
gds = "build/biau_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# corners at the new capacitance
# Every corner is extracted with the update's rules, which eco/rules.tcl writes at build time.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/biau_eco/eco.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/biau_eco/eco.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/biau_eco/eco.rules"

# the closed block
# Only sizes and buffers may differ in the logic, so a banned cell replaced by a pair needs an except entry
# with its reason. The ECO routes signal nets, which stay on M7 and below, so the grid's M8 and M9 keep every
# shape. Macro places are held by eco/check_eco.tcl, since fill and moved
# cells rule out a frozen placement.
# The first round gives each slow clock net a clone of its driver (flow/eco_clock_clones.tcl) and lets the
# repairs resize clock drivers; the second leaves the clock alone. The list is the one that run r23k made,
# from its start and final databases; another run may change other cells.
[frozen]
start = "build/biau/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "clock_tree", "logic"]
layers = ["M8", "M9"]
except = [
  # sinks moved to the clones of four slow clock nets' drivers
  "alu.line_gate.gate_clone_11",
  "alu.line_gate.gate_clone_12",
  "alu.line_gate.gate_clone_13",
  "alu.line_gate.gate_clone_8",
  "clkbuf_leaf_10_clk_core_quadrant_3",
  "clkbuf_leaf_11_clk_core_quadrant_3",
  "clkbuf_leaf_12_clk_core_quadrant_3",
  "clkbuf_leaf_1_clk_core_quadrant_0",
  "clkbuf_leaf_2_clk_core_quadrant_0",
  "clkbuf_leaf_3_clk_core_quadrant_0",
  "clkbuf_leaf_4_clk_core_quadrant_0",
  "clknet_leaf_1_clk_core_quadrant_0_clone_0_driver19223",
  "clknet_leaf_2_clk_core_quadrant_0_clone_0_driver19691",
  "clknet_leaf_3_clk_core_quadrant_0_clone_0_driver19238",
  "clknet_leaf_5_clk_core_quadrant_1_clone_0_driver19229",
  "east.write_gate.gate_clone_11",
  "east.write_gate.gate_clone_12",
  "east.write_gate.gate_clone_8",
  # clock buffers and gates resized by the repairs
  "clkbuf_0_east.read_slot[1].slot_clock_clone_19",
  "clkbuf_0_east.write_clock_clone_21",
  "conflict.entry[0].payload_gate.gate_clone_2",
  "conflict.entry[1].payload_gate.gate_clone_2",
  "east.read_slot[0].slot_gate.gate_clone_17",
  "east.read_slot[0].slot_gate.gate_clone_6",
  "east.read_slot[1].slot_gate.gate",
  "east.read_slot[1].slot_gate.gate_clone_8",
  "east.read_slot[2].slot_gate.gate_clone_12",
  "east.read_slot[2].slot_gate.gate_clone_6",
  "east.read_slot[2].slot_gate.gate_clone_8",
  "east.read_slot[3].slot_gate.gate",
  "east.read_slot[3].slot_gate.gate_clone_12",
  "east.read_slot[3].slot_gate.gate_clone_6",
  # the clone drivers
  "clknet_1_0__leaf_clk_core_quadrant_3_clone_0_driver20207",
  "clknet_1_1__leaf_clk_core_quadrant_0_clone_0_driver20208",
  "clknet_1_1__leaf_clk_core_quadrant_1_clone_0_driver20206",
  "clknet_leaf_9_clk_core_quadrant_1_clone_0_driver20205",
]
reason = "the kit update's ECO at the new capacitance changes the clock tree only in these ways (run r23k; the cells of each round are in its eco1_cells.rpt and eco_cells.rpt): four slow clock nets given a clone of their driver and 18 of their sinks moved to it, and two clock buffers and twelve clock gates resized, each in place or moved by the legalizer"

# supply feed
# The chip's bumps on M9, every 50 um for each rail, from the grid database by flow/power_sources.tcl
# (generated; run it again if the outline or the M9 straps move).
[power]
sources.VDD = [["M9", 18.820, 25.000], ["M9", 18.820, 75.000], ["M9", 18.820, 125.000], ["M9", 18.820, 175.000], ["M9", 18.820, 225.000], ["M9", 68.820, 25.000], ["M9", 68.820, 75.000], ["M9", 68.820, 125.000], ["M9", 68.820, 175.000], ["M9", 68.820, 225.000], ["M9", 118.820, 25.000], ["M9", 118.820, 75.000], ["M9", 118.820, 125.000], ["M9", 118.820, 175.000], ["M9", 118.820, 225.000], ["M9", 168.820, 25.000], ["M9", 168.820, 75.000], ["M9", 168.820, 125.000], ["M9", 168.820, 175.000], ["M9", 168.820, 225.000]]
sources.VSS = [["M9", 6.320, 50.000], ["M9", 6.320, 100.000], ["M9", 6.320, 150.000], ["M9", 6.320, 200.000], ["M9", 6.320, 250.000], ["M9", 56.320, 50.000], ["M9", 56.320, 100.000], ["M9", 56.320, 150.000], ["M9", 56.320, 200.000], ["M9", 56.320, 250.000], ["M9", 106.320, 50.000], ["M9", 106.320, 100.000], ["M9", 106.320, 150.000], ["M9", 106.320, 200.000], ["M9", 106.320, 250.000], ["M9", 156.320, 50.000], ["M9", 156.320, 100.000], ["M9", 156.320, 150.000], ["M9", 156.320, 200.000], ["M9", 156.320, 250.000]]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only its domain's two-flop reset synchronizer"

# The shift mode holds scan_en at no value, so its crossings are searched with scan_en at 0 and find the same
# reset synchronizers; nothing in the design bypasses them in a test mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["core_reset_sync.stages", "fabric_reset_sync.stages"]
modes = ["shift"]
reason = "in the shift mode as in the functional mode, each raw reset reaches only its domain's two-flop reset synchronizer, whose flops are not scanned, and no test input bypasses it"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["csr_bridge.request", "csr_bridge.acknowledge", "csr_bridge.core_active", "csr_bridge.fabric_active"]
reason = "request, acknowledge and each domain's reset state pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["csr_bridge.held_*"]
reason = "the access word is held by clk_fabric until clk_core acknowledges, and read only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["csr_bridge.access_read_data", "csr_bridge.access_error"]
reason = "read data and error are set by clk_core only at the edge at which the acknowledge rises and held while it stands, also through a core reset, and taken only after the acknowledge has passed its synchronizer"

# scan
# The scan flops check SI setup whatever scan_en is, so in functional mode each scan input is budgeted like
# its clock's tightest interface (the M2S and S2M ports for clk_core, the AHB port for clk_fabric).
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and scan_out is gated by test_mode"

# ports that the specification fixes or leaves unread
[[allow]]
what = "constant_output"
names = [
  "atom_cpl_data[1]", "atom_cpl_data[2]", "atom_cpl_data[5]", "atom_cpl_data[6]", "atom_cpl_data[7]",
  "atom_cpl_data[8]", "atom_cpl_data[9]", "atom_cpl_data[10]", "atom_cpl_data[11]",
  "atom_cpl_data[12]", "atom_cpl_data[13]", "atom_cpl_data[14]", "atom_cpl_data[15]",
  "atom_cpl_data[42]", "atom_cpl_data[43]", "atom_cpl_data[44]", "atom_cpl_data[45]",
  "atom_cpl_data[46]", "atom_cpl_data[47]", "atom_cpl_data[48]", "atom_cpl_data[49]",
  "atom_cpl_data[50]", "atom_cpl_data[51]", "atom_cpl_data[52]", "atom_cpl_data[53]",
  "atom_cpl_data[54]", "atom_cpl_data[55]", "atom_cpl_data[56]", "atom_cpl_data[57]",
  "atom_cpl_data[58]", "atom_cpl_data[59]", "atom_cpl_data[60]", "atom_cpl_data[61]",
  "atom_cpl_data[62]", "atom_cpl_data[63]", "atom_cpl_data[64]", "atom_cpl_data[65]",
  "atom_cpl_data[66]", "atom_cpl_data[67]", "atom_cpl_data[68]", "atom_cpl_data[69]",
  "atom_cpl_data[70]", "atom_cpl_data[71]", "atom_cpl_data[72]", "atom_cpl_data[73]",
  "atom_cpl_data[74]", "atom_cpl_data[75]", "atom_cpl_data[76]", "atom_cpl_data[77]",
  "atom_cpl_data[78]", "atom_cpl_data[79]", "atom_cpl_data[80]", "atom_cpl_data[81]",
  "atom_cpl_data[82]", "atom_cpl_data[83]", "atom_cpl_data[84]", "atom_cpl_data[85]",
  "atom_cpl_data[86]", "atom_cpl_data[87]", "atom_cpl_data[88]", "atom_cpl_data[89]",
  "atom_cpl_data[90]", "atom_cpl_data[91]", "atom_cpl_data[92]", "atom_cpl_data[93]",
  "atom_cpl_data[94]", "atom_cpl_data[95]", "atom_cpl_data[96]", "atom_cpl_data[97]",
  "atom_cpl_data[98]", "atom_cpl_data[99]", "atom_cpl_data[100]", "atom_cpl_data[101]",
  "atom_cpl_data[102]", "atom_cpl_data[103]", "atom_cpl_data[104]", "atom_cpl_data[105]",
  "atom_cpl_data[106]", "atom_cpl_data[107]", "atom_cpl_data[108]", "atom_cpl_data[109]",
  "atom_cpl_data[110]", "atom_cpl_data[111]", "atom_cpl_data[112]", "atom_cpl_data[113]",
  "atom_cpl_data[114]", "atom_cpl_data[115]", "atom_cpl_data[116]", "atom_cpl_data[117]",
  "atom_cpl_data[118]", "atom_cpl_data[119]", "atom_cpl_data[120]", "atom_cpl_data[121]",
  "atom_cpl_data[122]", "atom_cpl_data[123]", "atom_cpl_data[124]", "atom_cpl_data[125]",
  "atom_cpl_data[126]", "atom_cpl_data[127]"
]
reason = "reserved and zero fields of the completion beat, and status codes that the unit never returns"

[[allow]]
what = "constant_output"
names = [
  "s2m_bisnp_data[2]", "s2m_bisnp_data[3]", "s2m_bisnp_data[9]", "s2m_bisnp_data[11]",
  "s2m_bisnp_data[12]", "s2m_bisnp_data[13]", "s2m_bisnp_data[14]", "s2m_bisnp_data[15]",
  "s2m_bisnp_data[50]", "s2m_bisnp_data[51]", "s2m_bisnp_data[52]", "s2m_bisnp_data[53]",
  "s2m_bisnp_data[54]", "s2m_bisnp_data[55]", "s2m_bisnp_data[56]", "s2m_bisnp_data[57]",
  "s2m_bisnp_data[58]", "s2m_bisnp_data[59]", "s2m_bisnp_data[60]", "s2m_bisnp_data[61]",
  "s2m_bisnp_data[62]", "s2m_bisnp_data[63]", "s2m_bisnp_data[64]", "s2m_bisnp_data[65]",
  "s2m_bisnp_data[66]", "s2m_bisnp_data[67]", "s2m_bisnp_data[68]", "s2m_bisnp_data[69]",
  "s2m_bisnp_data[70]", "s2m_bisnp_data[71]", "s2m_bisnp_data[72]", "s2m_bisnp_data[73]",
  "s2m_bisnp_data[74]", "s2m_bisnp_data[75]", "s2m_bisnp_data[76]", "s2m_bisnp_data[77]",
  "s2m_bisnp_data[78]", "s2m_bisnp_data[79]", "s2m_bisnp_data[80]", "s2m_bisnp_data[81]",
  "s2m_bisnp_data[82]", "s2m_bisnp_data[83]", "s2m_bisnp_data[84]", "s2m_bisnp_data[85]",
  "s2m_bisnp_data[86]", "s2m_bisnp_data[87]", "s2m_bisnp_data[88]", "s2m_bisnp_data[89]",
  "s2m_bisnp_data[90]", "s2m_bisnp_data[91]", "s2m_bisnp_data[92]", "s2m_bisnp_data[93]",
  "s2m_bisnp_data[94]", "s2m_bisnp_data[95]"
]
reason = "BISnp opcode fixed at BISnpInv, BITag bits [15:11] and bits [95:50] zero, and entry index bit 5, which 26 entries never set"

[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]"
]
reason = "NONSEQ and SEQ transfers are treated alike, so only ahb_htrans[1] is read"

[[allow]]
what = "unread_input"
names = [
  "m2s_birsp_data[16]", "m2s_birsp_data[17]", "m2s_birsp_data[18]", "m2s_birsp_data[19]",
  "m2s_birsp_data[20]", "m2s_birsp_data[21]", "m2s_birsp_data[22]", "m2s_birsp_data[23]",
  "m2s_birsp_data[24]", "m2s_birsp_data[25]", "m2s_birsp_data[26]", "m2s_birsp_data[27]",
  "m2s_birsp_data[28]", "m2s_birsp_data[29]", "m2s_birsp_data[30]", "m2s_birsp_data[31]",
  "m2s_birsp_data[32]", "m2s_birsp_data[33]", "m2s_birsp_data[34]", "m2s_birsp_data[35]",
  "m2s_birsp_data[36]", "m2s_birsp_data[37]", "m2s_birsp_data[38]", "m2s_birsp_data[39]",
  "m2s_birsp_data[40]", "m2s_birsp_data[41]", "m2s_birsp_data[42]", "m2s_birsp_data[43]",
  "m2s_birsp_data[44]", "m2s_birsp_data[45]", "m2s_birsp_data[46]", "m2s_birsp_data[47]",
  "m2s_birsp_data[48]", "m2s_birsp_data[49]", "m2s_birsp_data[50]", "m2s_birsp_data[51]",
  "m2s_birsp_data[52]", "m2s_birsp_data[53]", "m2s_birsp_data[54]", "m2s_birsp_data[55]",
  "m2s_birsp_data[56]", "m2s_birsp_data[57]", "m2s_birsp_data[58]", "m2s_birsp_data[59]",
  "m2s_birsp_data[60]", "m2s_birsp_data[61]", "m2s_birsp_data[62]", "m2s_birsp_data[63]"
]
reason = "reserved bits of the BIRsp, ignored as the interface specifies"

# own checks, each seen to fail on a planted fault
[[fault]]
name = "eco_rules_m2_high"
build = "tclsh tests/eco/scaled_rules.tcl build/biau_eco/eco.rules M1 1.1 M2 1.2 M3 1.1 M4 1.1"
needs = ["build/biau_eco/eco.rules"]
command = "tclsh eco/check_rules.tcl $FLOW_HOME/platforms/asap7/rcx_patterns.rules build/biau_eco/eco.rules"
says = "RULES FAIL"

[[fault]]
name = "eco_banned_cell"
build = "openroad -no_init -no_splash -exit tests/eco/banned_cell.tcl"
needs = ["build/biau_eco/final.odb", "build/biau_eco/start.odb"]
command = "FLOW_BUILD=build/biau_eco openroad -no_init -no_splash -exit eco/check_eco.tcl"
says = "banned_cells 1 0 MISS"

[[fault]]
name = "eco_moved_macro"
build = "openroad -no_init -no_splash -exit tests/eco/moved_macro.tcl"
needs = ["build/biau_eco/final.odb", "build/biau_eco/start.odb"]
command = "FLOW_BUILD=build/biau_eco openroad -no_init -no_splash -exit eco/check_eco.tcl"
says = "macros_held 1 0 MISS"

[[fault]]
name = "eco_slvt_swap"
build = "CASE_WRITE_ONLY=1 FLOW_BUILD=build/biau_eco SCRATCH=build/biau_eco openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl"
needs = ["build/biau_eco/final.odb", "build/biau_eco/floorplan.odb"]
command = "CHECK_CLOCKS=0 FLOW_BUILD=build/biau_eco openroad -no_init -no_splash -exit flow/check_final.tcl"
says = "<=28 MISS"

[[fault]]
name = "eco_shrunk_core"
build = "CASE_WRITE_ONLY=1 FLOW_BUILD=build/biau_eco SCRATCH=build/biau_eco openroad -no_init -no_splash -exit tests/cases/shrunk_core.tcl"
needs = ["build/biau_eco/final.odb", "build/biau_eco/floorplan.odb"]
command = "CHECK_CLOCKS=0 FLOW_BUILD=build/biau_eco openroad -no_init -no_splash -exit flow/check_final.tcl"
says = "1.4+-2% MISS"
