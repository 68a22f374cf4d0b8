include = "signoff/biau.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/biau/synth.v"
odb = "build/biau/final.odb"
gds = "build/biau/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and scan_out is gated by test_mode"

# own checks, each seen to fail on a planted fault
[[fault]]
name = "xprop_unreset_credit"
patch = "tests/faults/xprop_unreset_credit.patch"
command = "tests/xprop/run.sh"
says = "XPROP FAIL"

[[fault]]
name = "moved_pin"
build = "FLOW_BUILD=build/biau SCRATCH=build/biau openroad -no_init -no_splash -exit tests/cases/moved_pin.tcl"
needs = ["build/biau/floorplan.odb", "build/biau/global_place.odb"]
command = "make check-floorplan"
says = "MISS"

[[fault]]
name = "scan_swapped_order"
build = "tests/faults/scan_swapped_order.sh"
needs = ["build/biau/final.v", "build/biau/scan_chains.order"]
command = "tests/scan/run.sh"
says = "SCAN FAIL"

[[fault]]
name = "slvt_swap"
build = "CASE_WRITE_ONLY=1 FLOW_BUILD=build/biau SCRATCH=build/fault_slvt openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl"
needs = ["build/biau/final.odb", "build/biau/floorplan.odb"]
command = "CHECK_CLOCKS=0 FLOW_BUILD=build/fault_slvt openroad -no_init -no_splash -exit flow/check_final.tcl"
says = "<=28 MISS"

[[fault]]
name = "shrunk_core"
build = "CASE_WRITE_ONLY=1 FLOW_BUILD=build/biau SCRATCH=build/fault_core openroad -no_init -no_splash -exit tests/cases/shrunk_core.tcl"
needs = ["build/biau/final.odb", "build/biau/floorplan.odb"]
command = "CHECK_CLOCKS=0 FLOW_BUILD=build/fault_core openroad -no_init -no_splash -exit flow/check_final.tcl"
says = "1.4+-2% MISS"
