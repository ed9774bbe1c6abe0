# Top functional mode

# core clock
create_clock -name core_clk -period 1250 [get_ports clk]

# The AXI4-Lite clock is the output of the divider's clock gate, which passes every second core_clk pulse. Leave it out
# while timing views are written, because write_timing_model writes no arc for a port whose registers are on a
# generated clock. core_clk then reaches the lite registers through the gate, and their ports' arcs are related to clk.
if {![info exists ::timing_view]} {
  create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clocks/u_lite_gate/u_icg/GCLK]
}

# uncertainty of both clocks
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Hold scan_en and test_mode at 0, the functional setting of the scan muxes, clock gates and SRAM enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# limits
set_max_transition 150 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the line and log RAMs by 10%, because their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drive the inputs, except while timing views are written, since write_timing_model would add the driver to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the registers' mean clock arrival, with the AXI4-Lite ports on core_clk in the views
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {[info exists ::timing_view]} {
  set lite $core
} else {
  set lite [at_mean_arrival lite_clk]
}

# ingress lanes, north
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" ing*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ing*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" ing*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ing*]

# flush, north
set_input_delay {*}$core -max 500 [get_ports flush_valid]
set_input_delay {*}$core -min 0 [get_ports flush_valid]
set_output_delay {*}$core -max 500 [get_ports {flush_ready flush_done}]
set_output_delay {*}$core -min 0 [get_ports {flush_ready flush_done}]

# AXI4-Lite slave and its reset, north, on lite_clk
set_input_delay {*}$lite -max 1250 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$lite -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 1250 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$lite -min 0 [get_ports -filter "direction == output" s_axil_*]

# The AXI4-Lite reset also enters a two-stage synchronizer on core_clk, which only starts the divider's hold at
# power-on. Its first stage may take the reset at any core edge and settle in the second, so bound the path to one
# lite_clk period from the launching edge, the same as the lite registers have, instead of the next core edge.
set_max_delay -ignore_clock_latency 2500 -from [get_ports s_axil_aresetn] -to [get_pins u_clocks/u_lite_reset_sync/stage_first_reg/D]

# core reset and status, north
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_output_delay {*}$core -max 500 [get_ports {lite_phase irq}]
set_output_delay {*}$core -min 0 [get_ports {lite_phase irq}]

# AXI4 master, south
set_input_delay {*}$core -max 560 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 560 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# free stream, south
set_input_delay {*}$core -max 680 [get_ports free_ready]
set_input_delay {*}$core -min 0 [get_ports free_ready]
set_output_delay {*}$core -max 680 [get_ports {free_valid free_id*}]
set_output_delay {*}$core -min 0 [get_ports {free_valid free_id*}]

# scan ports, which in this mode carry the first and last flop of each chain
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
