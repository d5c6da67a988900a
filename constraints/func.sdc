# ============================================================================
# func.sdc
# Functional-mode constraints of parisol_cmp
# ============================================================================

# Sign-off and the layout are flat, a synthesised netlist is not, so inner
# objects are found by their full names.
proc leaf_pins {pattern} {
    set pins [get_pins -hierarchical -filter "full_name =~ $pattern"]
    if {[llength $pins] == 0} {
        error "no pin matches $pattern"
    }
    return $pins
}

proc leaf_cells {pattern} {
    set cells [get_cells -hierarchical -filter "full_name =~ $pattern"]
    if {[llength $cells] == 0} {
        error "no cell matches $pattern"
    }
    return $cells
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 12.12 [get_ports clk]
create_clock -name pix_clk -period 13.47 [get_ports pix_clk]

set_clock_uncertainty -setup 0.3636 [get_clocks clk]
set_clock_uncertainty -setup 0.4041 [get_clocks pix_clk]
set_clock_uncertainty -hold  0.05   [get_clocks {clk pix_clk}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, which also stands in at the slow and
# fast corners, so its own delays carry twice the margin.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late  -cell_delay 1.10 $sram

# ============================================================================
# Test pins
# ============================================================================

# The implementation flow sets SDC_TEST_PINS_FREE and leaves both pins free,
# so that hold repair also sees the scan shift paths.
if {![info exists ::env(SDC_TEST_PINS_FREE)]} {
    # Both pins are tied low in operation
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# OpenSTA takes a slew limit for the design, clocks and ports only. This
# design-wide limit is the one that binds the SRAM inputs, whose own 0.04 ns
# limit no driver meets.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set pixel_edge [at_mean_arrival pix_clk]
set core_edge  [at_mean_arrival clk]

# ============================================================================
# pix_clk: video inputs
# ============================================================================

set video_inputs [get_ports {pgm_* bkp_*}]
set_input_delay {*}$pixel_edge -max 6.0 $video_inputs
set_input_delay {*}$pixel_edge -min 0.0 $video_inputs

# ============================================================================
# clk: message link
# ============================================================================

set link_inputs  [get_ports {msg_in_data* msg_in_valid msg_in_last msg_out_ready}]
set link_outputs [get_ports {msg_in_ready msg_out_data* msg_out_valid msg_out_last}]
set_input_delay  {*}$core_edge -max 5.5 $link_inputs
set_input_delay  {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max 6.5 $link_outputs
set_output_delay {*}$core_edge -min 0.0 $link_outputs

# ============================================================================
# Test ports
# ============================================================================

# Chain 7 is the pixel domain's, chains 0 to 6 and the static pins are timed
# on clk. Each budget is 40% of the period.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge  -max 4.848 $core_test_inputs
set_input_delay  {*}$core_edge  -min 0.0   $core_test_inputs
set_output_delay {*}$core_edge  -max 4.848 $core_scan_outputs
set_output_delay {*}$core_edge  -min 0.0   $core_scan_outputs
set_input_delay  {*}$pixel_edge -max 5.388 [get_ports {scan_in[7]}]
set_input_delay  {*}$pixel_edge -min 0.0   [get_ports {scan_in[7]}]
set_output_delay {*}$pixel_edge -max 5.388 [get_ports {scan_out[7]}]
set_output_delay {*}$pixel_edge -min 0.0   [get_ports {scan_out[7]}]

if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
    # Left free, scan_en and test_mode reach gates, scan muxes and reset
    # bypasses in both domains. Both modes hold them static, and they change
    # only between shift and capture, where the tester leaves whole 50 ns
    # shift cycles, so the flow bounds them by the 30 ns that the shift
    # period leaves after its 40% port budget, and checks no hold.
    set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$core_edge  -max 4.848 [get_ports rst_n]
set_input_delay {*}$core_edge  -min 0.0   [get_ports rst_n]
set_input_delay {*}$pixel_edge -max 5.388 [get_ports pix_rst_n]
set_input_delay {*}$pixel_edge -min 0.0   [get_ports pix_rst_n]

# Both resets are asynchronous. Their paths into the reset synchronisers and
# the bridges are bounded to one core period, and removal is not timed. With
# test_mode left free in the flow, they also reach every register through
# the test bypass, which only mode shift uses, with the resets held, so the
# flow bounds them like the test pins.
set reset_inputs [get_ports {rst_n pix_rst_n}]
if {[info exists ::env(SDC_TEST_PINS_FREE)]} {
    set_max_delay 30.0 -ignore_clock_latency -from $reset_inputs
} else {
    set_max_delay 12.12 -ignore_clock_latency -from $reset_inputs
}
set_false_path -hold -from $reset_inputs

# ============================================================================
# Crossings
# ============================================================================

# Gray pointers are caught by two-stage synchronisers, one bit change at a time
set gray_first_stages [leaf_pins *_gray_sync/stage1*/D]
set_max_delay 12.12 -ignore_clock_latency -to $gray_first_stages
set_false_path -hold -to $gray_first_stages

# FIFO words are read only after the synchronised write pointer has passed
# them, so they are stable in the capturing cycle
set fifo_entries [leaf_cells *u_fifo/g_entry*stored*]
set_max_delay 12.12 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk]
set_false_path -hold -from $fifo_entries -to [get_clocks clk]
