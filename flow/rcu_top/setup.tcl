# Top settings

set design rcu_top
# Read the slice from its base build, or from the build that SLICE_BUILD names (the ECO revision's).
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/rcu_slice"}]
set macro_lefs [list $kit_platform/lef/fakeram7_64x256.lef $slice_build/views/rcu_slice.lef]
set macro_libs [list $kit_lib_dir/fakeram7_64x256.lib $slice_build/views/rcu_slice_%s.lib]
set sdc_func constraints/rcu_top_func.sdc
set sdc_shift constraints/rcu_top_shift.sdc

# Synthesize the slice as a black box, and read the bank SRAM too, which the slice's RTL still names.
set black_boxes {rcu_slice}
set synth_libs [list $kit_lib_dir/fakeram7_64x256.lib $kit_lib_dir/fakeram_256x128.lib]
set clock_period 1250
set synth_flavours {R L}
set abc_load 3.9

# floorplan
set die_margin 0.54
set band_height 15.0
set channel_width 10.0
set centre_utilization 0.55
set growth 1.15
set macro_halo {2.0 2.0}
set tap_distance 25
set row_min_width 14.0
set line_ram_pattern *u_line_ram*
set log_ram_pattern *u_log_ram*
# Lift both RAMs 5.4 um off the south band, over a routing channel. Standing on the band, the line RAM's south edge cut
# the global-route tiles of the band's top row, which held 10 horizontal tracks at its east corner against 16 to 17
# nets, while the band's rows under it carried 15 to 27 nets each across that edge (runs/apply_rebuild.rst).
set ram_lift 5.4

# pins
set pin_layer M5
set north_pitch 0.288
# Four M5 tracks a south pin: at three (0.144 um) the 812 south pins met the densest rows of the top, and detailed
# routing kept 2 violations at their feet for 18 iterations (runs/top_route.rst, fourth route).
set south_pitch 0.192
set north_pins {ing0_* ing1_* ing_drained flush_* rst_n s_axil_* lite_phase irq scan_en test_mode scan_in*}
set south_pins {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r* free_* scan_out*}
set scan_chains [rtl_constant TOP_SCAN_CHAINS]

# placement
# The top fills a fifth of its rows, but at 0.60 the rows under the log RAM and beside the south pins reached 85 to 94%
# after the tree's buffers; spread them, since the bands under the slices stand empty.
set place_density 0.45
set setup_margin 0

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_pin clk
set clock_setup_margin 20
# Split clock wires over 60 um, and strengthen drivers of clock nets over 85 ps on placed wires, which read about 10%
# under the routed ones, and of nets to clock pins over 52 ps.
set clock_max_wire_length 60
set clock_driver_ladder {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_driver_slew 85
set clock_sink_slew 52
set hard_blocks {rcu_slice}
set hard_block_clock_pin clk

# Delay early gated branches by buffer stages of about 20 ps at the slow corner.
set gate_delay_buffer BUFx2_ASAP7_75t_R
set gate_delay_step 20
set gate_balance_tolerance 10
set gate_balance_passes 3
# Move late gated branches up the tree too: the tree builder chains delay buffers ahead of the divider's gate.
set gate_hoist 1
# The lite_clk divider's gate, by its database name, which hangs on the clock root with its branch's delay after it.
set divider_gates {{u_clocks\/u_lite_gate\/u_icg}}
# Repair hold to 10 ps over its target, since the top's routed hold came out up to 14.5 ps under the placed estimate.
# A margin of 20 ps found 7,161 endpoints and stopped at the buffer limit after 10,457 buffers.
set hold_margin 10

# Balance the slices' registers to the top's within this tolerance, in ps.
set block_balance_tolerance 15

# Judge clock nets against 100 ps in the flow, to leave margin under the 110 ps that the tree must meet after the ECO.
set clock_slew_limit 100

# routing, with M7 over the slices for the top alone
set routing_layers M2-M7
set clock_routing_layers M4-M7
# The top uses 14% of its routing resources, but the line RAM's pin face meets the south band and its 812 pins; a
# quarter held back left six tracks of overflow there after repair.
set routing_adjustment 0.15
set route_setup_margin 10
# A 10% margin left 50 pins over the 150 ps limit once the routed wires were extracted (worst 204.5 ps).
set route_slew_margin 25
# Split signal wires over 60 um, since the thin layers' resistance takes longer ones past the limit once extracted
# (a 101 um wire to the scan_out[17] buffer reached 184 ps).
set max_wire_length 60
set route_setup_floor -30
set fill_patterns {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# layout stream, with the routed slice's layout
set macro_gds [list $slice_build/6_final.gds]
set cells_without_layout {fakeram7_64x256 fakeram_256x128}

# ECO on the routed database (flow/lib/eco.tcl): margins for the new wires' estimates, the clock tree kept as built,
# and every signal net routed again, since routing only the changed nets did not converge on either level.
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 8
set eco_clock_repair 0
set eco_reroute all
