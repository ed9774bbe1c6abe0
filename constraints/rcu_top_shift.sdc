# Top scan shift mode

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# Hold scan_en at 1, so every flop shifts. test_mode is not held by case analysis: with it held at 1, the timer passed
# only the falling edge of the clock through the kit's integrated clock gates, whose SE pin it drives, so no register
# behind a gate had a rising clock in this mode (7,868 of the top's 9,662 register clock pins and 4,928 of the slice's
# 7,267, read on the sixth route's final databases; runs/eco_revision.rst). Free, it lets the timer pass the clock
# through every gate, as the gates do with test_mode at 1. Beyond the gates, test_mode at 1 holds the SRAM chip enables
# low (rcu_sram_256x128 and rcu_sram_64x256: macro_enable = chip_enable & ~test_mode), so those pins are held here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical */u_macro/ce_in]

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

# Give every port 40% of the shift cycle outside.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
