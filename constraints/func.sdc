source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [all_clocks]

# clocks are ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test mode off
# The flow sets flow_test_free and times scan_en as an input instead, so that it gets a buffer tree and the
# shift paths get hold repair.
if {[info exists ::flow_test_free] && $::flow_test_free} {
  set test_inputs [get_ports scan_en]
} else {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode is held low in functional operation
set_case_analysis 0 [get_ports test_mode]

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

# clk_core: m2s and s2m
set core [at_mean_arrival clk_core]
set west_inputs [get_ports {m2s_*_valid m2s_req_hdr* m2s_birsp_data* s2m_bisnp_credit*}]
set west_outputs [get_ports {m2s_*_credit s2m_bisnp_valid s2m_bisnp_data*}]
set_input_delay {*}$core -max 420 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 420 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# clk_core: atomic request and completion
set atomic_inputs [get_ports {atom_req_valid atom_req_data* atom_cpl_ready}]
set atomic_outputs [get_ports {atom_req_ready atom_cpl_valid atom_cpl_data*}]
set_input_delay {*}$core -max 600 $atomic_inputs
set_input_delay {*}$core -min 0 $atomic_inputs
set_output_delay {*}$core -max 600 $atomic_outputs
set_output_delay {*}$core -min 0 $atomic_outputs

# clk_core: ddr
set ddr_inputs [get_ports {ddr_req_credit ddr_rd_valid ddr_rd_data* ddr_rd_tag* ddr_wr_credit}]
set ddr_outputs [get_ports {ddr_req_valid ddr_req_hdr* ddr_rd_credit ddr_wr_valid ddr_wr_data* ddr_wr_mask*}]
set_input_delay {*}$core -max 450 $ddr_inputs
set_input_delay {*}$core -min 0 $ddr_inputs
set_output_delay {*}$core -max 450 $ddr_outputs
set_output_delay {*}$core -min 0 $ddr_outputs

# clk_core: reset
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
# core_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchronizer takes the reset release at an unknown phase
set_false_path -hold -from [get_ports core_rst_n]

# clk_core: scan chains 0 to 14
set core_chains [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core -max 3000 $core_chains
set_output_delay {*}$core -min 0 $core_chains

# clk_fabric: ahb
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# clk_fabric: reset
set_input_delay 0 -clock clk_fabric [get_ports fabric_rst_n]
# fabric_rst_n is asynchronous at the pin and reaches only its two-flop reset synchronizer
set_max_delay 1176 -ignore_clock_latency -from [get_ports fabric_rst_n]
# the synchronizer takes the reset release at an unknown phase
set_false_path -hold -from [get_ports fabric_rst_n]

# clk_fabric: scan chain 15
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# scan inputs
# The scan flops check SI setup whatever scan_en is, so scan_in carries the budget of its clock's tightest
# functional interface.
set core_scan_inputs [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core -max 420 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max 1100 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]

# scan enable, in the flow only
if {[info exists test_inputs]} {
  set_input_delay {*}$core -max 420 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  # scan_en is constant in functional operation and reaches 21,000 pins, so its setup is left to the shift
  # mode at 10 ns; its hold and the shift paths behind it stay timed here
  set_false_path -setup -from [get_ports scan_en]
}

# crossings
# The clocks are asynchronous and only the register bridge crosses between them. A request or acknowledge
# passes a two-flop synchronizer while the words that go with it are held, so each crossing is bounded by one
# clk_core period and has no hold check.
set fabric_words [get_cells {csr_bridge.held_*}]
set core_words [get_cells {csr_bridge.access_read_data* csr_bridge.access_error*}]
set core_synchronizers [get_cells {csr_bridge.request_sync.stages[0]* csr_bridge.fabric_active_sync.stages[0]*}]
set fabric_synchronizers [get_cells {csr_bridge.acknowledge_sync.stages[0]* csr_bridge.core_ready_sync.stages[0]*}]

# access word, held by clk_fabric until clk_core acknowledges
set_max_delay 1176 -ignore_clock_latency -from $fabric_words -to [get_clocks clk_core]
# access word, read only after the request has passed its synchronizer
set_false_path -hold -from $fabric_words -to [get_clocks clk_core]

# request and fabric state, into their clk_core synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_synchronizers
# synchronizer inputs, sampled at an unknown phase
set_false_path -hold -from [get_clocks clk_fabric] -to $core_synchronizers

# read data and error, set by clk_core only at the edge at which the acknowledge rises and held while it stands,
# also through a core reset
set_max_delay 1176 -ignore_clock_latency -from $core_words -to [get_clocks clk_fabric]
# read data and error, taken only after the acknowledge has passed its synchronizer
set_false_path -hold -from $core_words -to [get_clocks clk_fabric]

# acknowledge and core state, into their clk_fabric synchronizers
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_synchronizers
# synchronizer inputs, sampled at an unknown phase
set_false_path -hold -from [get_clocks clk_core] -to $fabric_synchronizers
