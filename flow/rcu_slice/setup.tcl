# Slice settings

set design rcu_slice
set macro_lefs [list $kit_platform/lef/fakeram_256x128.lef]
set macro_libs [list $kit_lib_dir/fakeram_256x128.lib]
set sdc_func constraints/rcu_slice_func.sdc
set sdc_shift constraints/rcu_slice_shift.sdc

# synthesis
set synth_libs $macro_libs
set black_boxes {}
set clock_period 1250
set synth_flavours {R L}
set abc_load 3.9

# floorplan
set utilization 0.54
set core_rows 466
set die_margin 0.54
set sram_lift 18.0
set common_column_share 0.25
set macro_halo {2.0 2.0}
set tap_distance 25
set taps_per_row 6
set row_min_width 14.0

# Size the core for the cells after the tree, repair and hold buffers, which add about 15% to the scan netlist.
set growth 1.15

# pins
set pin_layer M5
set pin_pitch 0.864
set north_pins {cfg_* walk_* rst_n upd_valid upd_op upd_bank* upd_row* upd_id* upd_delta* upd_credit* scan_en test_mode}
set south_pins {evict_* stat_*}
set scan_chains [rtl_constant SLICE_SCAN_CHAINS]

# placement
set place_density 0.60
set setup_margin 0

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_pin clk
set clock_setup_margin 20
# Strengthen the drivers of clock nets over 75 ps on placed wires, and of nets to clock pins over 52 ps, so that the
# clock pins stay under 60 ps at TT once routed (a leaf net of 21 registers reached 63.3 ps).
set clock_driver_ladder {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_driver_slew 75
set clock_sink_slew 52

# Delay early gated branches by buffer stages of about 20 ps at the slow corner.
set gate_delay_buffer BUFx2_ASAP7_75t_R
set gate_delay_step 20
set gate_balance_tolerance 10
set gate_balance_passes 3
# Repair hold to 12 ps over its target, to leave room for the ECO revision's 5 ps more of uncertainty.
set hold_margin 12

# Judge clock nets against 100 ps in the flow, to leave margin under the 110 ps that the tree must meet after the ECO.
set clock_slew_limit 100

# routing
set routing_layers M2-M6
set clock_routing_layers M4-M6
set routing_adjustment 0.25
set route_setup_margin 10
set route_slew_margin 10
set route_setup_floor -30
set fill_patterns {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# layout stream, where the kit's SRAM has an abstract but no layout
set macro_gds {}
set cells_without_layout {fakeram_256x128}
