source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [all_clocks]

# clocks are ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# scan_en is high while the chains shift and is timed here as a clk_core input with the tester's budget, so
# that its buffer tree to the scan enables and the clock gates' test enables is checked in this mode.
# test_mode is held high in every test mode
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs and checks take a wider derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# clk_core: tester timing
set core [at_mean_arrival clk_core]
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]
set core_inputs [get_ports -filter "direction == input" [list m2s_* s2m_* atom_* ddr_* scan_en test_mode {*}$core_chains]]
set core_outputs [get_ports -filter "direction == output" [list m2s_* s2m_* atom_* ddr_* {*}[string map {scan_in scan_out} $core_chains]]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_core: reset
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
# core_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer takes the reset release at an unknown phase
set_false_path -hold -from [get_ports core_rst_n]

# clk_fabric: tester timing
set fabric [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# scan_en also reaches every clk_fabric register
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# The tester relates scan_en to each clock's own edge, so against the other clock it is bounded by one shift
# period and has no hold check. Apart from the bridge's crossings, which their own exceptions bound below,
# scan_en is the only path between the clocks in this mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# clk_fabric: reset
set_input_delay 0 -clock clk_fabric [get_ports fabric_rst_n]
# fabric_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports fabric_rst_n]
# the synchronizer takes the reset release at an unknown phase
set_false_path -hold -from [get_ports fabric_rst_n]

# crossings
# The clocks are asynchronous and only the register bridge crosses between them. A request or acknowledge
# passes a two-flop synchronizer while the words that go with it are held, so each crossing is bounded by one
# clk_core period and has no hold check.
set fabric_words [get_cells {csr_bridge.held_*}]
set core_words [get_cells {csr_bridge.access_read_data* csr_bridge.access_error*}]
set core_synchronizers [get_cells {csr_bridge.request_sync.stages[0]* csr_bridge.fabric_active_sync.stages[0]*}]
set fabric_synchronizers [get_cells {csr_bridge.acknowledge_sync.stages[0]* csr_bridge.core_ready_sync.stages[0]*}]
set fabric_flags [get_cells {csr_bridge.request$* csr_bridge.fabric_active$*}]
set core_flags [get_cells {csr_bridge.acknowledge$* csr_bridge.core_active$*}]

# access word, held by clk_fabric until clk_core acknowledges
set_max_delay 1176 -ignore_clock_latency -from $fabric_words -to [get_clocks clk_core]
# access word, read only after the request has passed its synchronizer
set_false_path -hold -from $fabric_words -to [get_clocks clk_core]

# request and fabric state, into their clk_core synchronizers
set_max_delay 1176 -ignore_clock_latency -from $fabric_flags -to $core_synchronizers
# synchronizer inputs, sampled at an unknown phase
set_false_path -hold -from $fabric_flags -to $core_synchronizers

# read data and error, set by clk_core only at the edge at which the acknowledge rises and held while it stands,
# also through a core reset
set_max_delay 1176 -ignore_clock_latency -from $core_words -to [get_clocks clk_fabric]
# read data and error, taken only after the acknowledge has passed its synchronizer
set_false_path -hold -from $core_words -to [get_clocks clk_fabric]

# acknowledge and core state, into their clk_fabric synchronizers
set_max_delay 1176 -ignore_clock_latency -from $core_flags -to $fabric_synchronizers
# synchronizer inputs, sampled at an unknown phase
set_false_path -hold -from $core_flags -to $fabric_synchronizers
