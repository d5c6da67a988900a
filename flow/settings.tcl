# ============================================================================
# settings.tcl
# Floorplan, power grid, scan and placement settings
# ============================================================================

set project_dir [file dirname $flow_dir]
set design_name parisol_cmp

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set build_dir    $project_dir/build
set platform_dir [setting_from_env PLATFORM_DIR $build_dir/platform]
set results_dir  [setting_from_env RESULTS_DIR $build_dir/$design_name]
set reports_dir  [setting_from_env REPORTS_DIR $results_dir/reports]
set netlist      [setting_from_env NETLIST $results_dir/1_synth.v]
set sdc_files    [setting_from_env SDC_FILES $project_dir/constraints/func.sdc]
file mkdir $results_dir $reports_dir

# Kit rules of the platform copy, one NAME=value a line, kept as lower-case
# variables: max_routing_layer, grid_layer, reserved_met4_offset,
# reserved_met4_pitch, padding_cells and the rest
set rules_file [open $platform_dir/rules/rules.env]
foreach line [split [read $rules_file] "\n"] {
    if {[regexp {^(\w+)=(.*)$} $line -> key value]} {
        set [string tolower $key] [string trim $value {"}]
    }
}
close $rules_file

# Masters the platform bars from synthesis and repair (probe cells, which
# carry metal on every layer, and the low-power cells)
set config_file [open $platform_dir/config.mk]
set dont_use_cells {}
foreach line [split [string map {"\\\n" " "} [read $config_file]] "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $line -> names]} {
        lappend dont_use_cells {*}$names
    }
}
close $config_file

set tech_lef  $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef  $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lefs [glob $platform_dir/sram/*.lef]
set sram_libs [glob $platform_dir/sram/*.lib]
set rc_file   $platform_dir/setRC.tcl

# The flow leaves scan_en and test_mode free so shift paths get hold repair
set ::env(SDC_TEST_PINS_FREE) 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set slow_corner        ss_100C_1v60
set fast_corner        ff_n40C_1v95

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set start_utilization  0.48
set aspect_ratio       1.6

# The outline was fixed at RTL freeze from the test-ready synthesis of
# 733,978 um2. Later netlists keep it, so the die no longer follows the
# cell area.
set frozen_core        {2503.78 1577.60}
set aspect_tolerance   0.05
set macro_halo         10.0

# Global-route cells are 6.9 um squares from the die origin (15 met2
# pitches). A macro edge that ends deep inside one leaves the router a
# wrong capacity there, so each column's edges are set just past a
# boundary, as far as the reserved-track clearance allows (2.24 um for
# column 0). The rows stay flush with the core edges: the met5 pair fit
# would cost the channel 12.5 um for the same on its edges.
set gcell_size         6.9
set gcell_reach_limit  2.5
set die_margin_rows    4
set die_margin_sites   22
set row_min_width      14.0
set sram_master        sky130_sram_2kbyte_1rw1r_32x512_8

# Nets planned across the central channel, and the share of the channel's
# horizontal met1 and met3 tracks they may take
set channel_nets       120
set channel_track_share 0.5

# Nets across any line of a column are held to this share of what the
# channel holds, since a channel planned full does not route (run 28)
set channel_crossing_share 0.8

# Owners of the central channel's ends, over column 0 and over column 3.
# An empty east end cleared its mouth at global placement, but the strips
# then had no room for the clock stage's gate copies (runs 18 and 19).
set channel_end_regions {west east}

# Density of each channel end, west and east, as a share of its strip's,
# and units that go to an end ahead of the rest of its share. The east end
# at the east strip's density held 3,672 and its mouth 4,262 of run 39's
# 14,610 router markers after pass 6, and half that density cut them to
# 516 and 558 of 20,161 by pass 2 (run 41).
set channel_end_weights [setting_from_env CHANNEL_END_WEIGHTS {1.0 0.5}]
set channel_end_units   [setting_from_env CHANNEL_END_UNITS {{} {}}]

# Mouth of each strip beside a channel end: depth into the strip, reach
# beyond the channel's height either side (um), and its density as a share
# of the strip's. At 0.6 the first global route's overflow fell from 38 to
# 29 units and clk skew at ss on its estimates from 0.708 to 0.466 ns, and
# the east mouth held 355 router markers after pass 2 against 661 at full
# density (runs 56, 59 and 53); run 59's route fell to 613 violations by
# pass 12.
set strip_mouth [setting_from_env STRIP_MOUTH {60 40 0.6}]

# Where G1 and G3 cross the central channel, the east-west wiring meets
# the data channels' own. Those two crossings carry no cells.
set channel_crossings_empty [setting_from_env CHANNEL_CROSSINGS_EMPTY 1]

# Data pins on an SRAM's channel side, and the share of the vertical tracks
# of G1 and G3 that their nets may take where they leave for the channel
set data_pin_patterns  {din0* dout0* wmask0*}
set data_channel_share 0.6

# G1 and G3 hold the lanes and bank ports, whose wiring overflowed G3 at the
# strips' utilization, so they are sized for a third more cell area
set data_region_allowance [setting_from_env DATA_REGION_ALLOWANCE 1.33]

# Clearance kept from every SRAM data-pin edge to a reserved met4 track
set reserved_layer     met4
set reserved_clearance 2.0

# Bank placement: column, row, and the side that faces the data channel.
# Columns run west to east, row 0 is the south row.
set bank_slots {
    P0 0 1 east
    B1 1 1 west
    B2 2 1 east
    B3 3 1 west
    P1 0 0 east
    B0 1 0 west
    B5 2 0 east
    B4 3 0 west
}

# Orientation by row and data side, so port 0's control pins sit on the
# corner beside the central channel
set bank_orient {
    1,east R90
    1,west MXR90
    0,east MYR90
    0,west R270
}

# Instance patterns of each bank's SRAM
set bank_patterns {
    P0 g_program_bank?0?*
    P1 g_program_bank?1?*
    B0 g_backup_bank?0?*
    B1 g_backup_bank?1?*
    B2 g_backup_bank?2?*
    B3 g_backup_bank?3?*
    B4 g_backup_bank?4?*
    B5 g_backup_bank?5?*
}

# Units of each region, as instance patterns with escapes removed. Lanes 0
# and 1 take the middle of the central channel, because G1 must carry the
# data nets of four SRAMs past its bank ports. The east strip takes the
# rest: selector, aligner, statistics, message unit, sequencer and the core
# reset synchroniser. Cells outside every unit go with most of their
# neighbours.
set region_units {
    west    {u_program_front_end* u_backup_front_end* u_bridge_core_reset* u_bridge_pixel_reset*}
    g1      {g_program_bank?0?* g_program_bank?1?* g_backup_bank?0?* g_backup_bank?1?*}
    channel {g_lane?0?* g_lane?1?*}
    g3      {g_lane?2?* g_lane?3?* g_lane?4?* g_backup_bank?2?* g_backup_bank?3?* g_backup_bank?4?* g_backup_bank?5?*}
}
set region_default east

# Units laid out in consecutive bands along a region, west to east or south
# to north. Lane 0 reads B0 or B1 and lane 1 reads B1 or B2, so lane 0 takes
# the channel's west half. In G3, lane 2 reads the north pair, lane 4 the
# south pair and lane 3 one of each. The lanes in the channel take the
# spectral order of their own nets, which cut the channel's overflow by a
# tenth. In G3 the same order made it worse, so G3 keeps the placed order.
# Units that go whole to the second box (north of the central channel) of
# a region split by the channel's crossing
# Lane 3 reads B3, north of the channel, and B4, south of it: split
# between G3's two boxes, its cells sat on both sides of the empty crossing
# with their own nets across it, and after pass 6 of run 41's detailed
# route 2,640 markers named lane 3 against 175 for the other lanes. Whole
# in the north box, only its nets to B4 cross (run 49).
set region_second_box_units [setting_from_env REGION_SECOND_BOX_UNITS {g3 {g_lane?3?*}}]

set region_bands {
    channel {x spectral {g_lane?0?*} {g_lane?1?*}}
    g3      {y placed {g_lane?4?*} {g_lane?3?*} {g_lane?2?*}}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer          met3
set pin_group_gap      8

# West edge, north to south, then east edge, north to south
set west_pins {
    {pgm_data[79:0] pgm_valid pgm_sof pgm_sol}
    {pix_clk pix_rst_n scan_in[7] scan_out[7]}
    {bkp_sol bkp_sof bkp_valid bkp_data[0:79]}
}
set east_pins {
    {msg_in_data[31:0] msg_in_valid msg_in_last msg_in_ready}
    {clk rst_n scan_en test_mode scan_in[0:6] scan_out[0:6]}
    {msg_out_ready msg_out_valid msg_out_last msg_out_data[0:31]}
}

# Expands name[a:b] into its bits, in the order written
proc expand_pins {groups} {
    set result {}
    foreach group $groups {
        set names {}
        foreach item $group {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend names "$base\[$bit\]"
                }
            } else {
                lappend names $item
            }
        }
        lappend result $names
    }
    return $result
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width         0.48
set met4_strap_width   1.6
set met4_strap_period  8
set met5_strap_width   1.6
set met5_strap_pitch   40.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        8
set scan_pixel_chain   7
set scan_balance       0.10
set sync_first_stage   *stage1*

# Planned trees of scan_en, test_mode and the resets
set test_tree_leaf_master  sky130_fd_sc_hd__buf_8
set test_tree_upper_master sky130_fd_sc_hd__buf_12
set test_tree_leaf_sinks   16
set test_tree_leaf_span    150
set test_tree_upper_sinks  8
set test_tree_reach        600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_master         sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master         sky130_fd_sc_hd__conb_1

# The kit's npc.2 spacing breaks where a tie cell abuts some other cells,
# so it gets one site each side, like the listed cells. An and2_0 broke it
# beside cells and, once padded, beside the decap that filled its padding,
# so every and2_0 becomes an and2_1 of the same size and is barred.
set spacing_masters    {sky130_fd_sc_hd__conb_1}
set spacing_swaps      {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}
foreach {barred replacement} $spacing_swaps {
    lappend dont_use_cells $barred
}
set tap_distance       14

# SRAM port-1 inputs, which share one tie net per macro, and the diode
# master and count beside that net's tie
set port1_pins         {clk1 csb1 addr1*}
set port1_diodes       {sky130_fd_sc_hd__diode_2 1}

set place_density      0.60
set region_leaf_cells  16
set region_max_utilization 0.75

# Utilization that no region may exceed, placed or final
set region_utilization_limit 0.65

set hold_margin        0.05
set setup_margin       0.0

# Setup margin in ns of the repair stage on the flow's own extraction. The
# flow's extraction read +0.002 ns where sign-off read -0.00007 ns on one
# endpoint (run 88), and +0.008 against +0.006 ns (run 86)
set eco_setup_margin   [setting_from_env ECO_SETUP_MARGIN 0.02]

# Setup margin in ns and slew and capacitance margin in percent of the
# repair on global-route parasitics
set grt_setup_margin      0.8
set grt_electrical_margin 20

# Slew and capacitance margin of the last electrical repair, in percent
set electrical_margin  10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Registers on one gate or gate copy, and their span in um (width plus
# height). Ungated registers get a clock delay buffer, whose delay is close
# to a gate's, but whose drive allows only three registers. Copies of 6
# registers within 60 um put 1,317 gates into the west strip, whose first
# global route then overflowed by 2,450 units (run 37); 10 within 80 um
# gave 412 units and 135 ps of clock slew at tt_025C_1v80.
set clock_gate_sinks     10
set clock_gate_span      80
set ungated_clock_buffer sky130_fd_sc_hd__clkdlybuf4s15_2
set ungated_clock_sinks  3
set ungated_clock_span   40
set macro_clock_buffer   sky130_fd_sc_hd__clkbuf_4

# Trunk levels from the leaves up: name, buffer, sinks, span in um and
# placement. A trunk without arms ends in a root buffer.
# Leaves on one rib. With enable flops behind synthesized gates the trunk
# has about 365 leaves, and ribs of up to 12 carried 0.16 to 0.44 pF; the
# heaviest took the latest registers to 3.36 ns and clk skew to 0.736 ns
# at ss_100C_1v60, on placement estimates. Ribs of up to 9 gave 0.721 ns
# (trials t53a to t53c from run 51's placement).
# A rib stands on the channel's centre line and reaches its leaves up to
# 750 um north or south of it. Ribs of 1,200 um of span carried up to 0.43
# pF on placement estimates and up to 0.58 pF extracted from run 53's
# route after pass 3, where the heaviest switched in 1.02 ns at ss and clk
# skew was 0.852 ns; a span of 600 um took the heaviest estimate to 0.35
# pF and the skew on estimates from 0.654 to 0.579 ns (trial t55a).
set clock_rib_sinks [setting_from_env CLOCK_RIB_SINKS 9]
set clock_rib_span  [setting_from_env CLOCK_RIB_SPAN 600]
set clock_trunk_levels [subst -nocommands {
    clk {
        {leaf sky130_fd_sc_hd__clkbuf_16 16 250  centre}
        {rib  sky130_fd_sc_hd__clkbuf_16 $clock_rib_sinks $clock_rib_span spine}
        {arm  sky130_fd_sc_hd__buf_16    0  0    arms}
    }
    pix_clk {
        {leaf sky130_fd_sc_hd__clkbuf_16 16 120  centre}
        {tap  sky130_fd_sc_hd__clkbuf_16 8  300  centre}
    }
}]
set clock_root_buffer    sky130_fd_sc_hd__buf_16

# Sizes that each level's cells are chosen from by load, and the clock
# wire's capacitance in the placement estimate (met3), in pF per um
set clock_load_sizes {
    gate    {sky130_fd_sc_hd__sdlclkp_        {1 2 4}}
    leaf    {sky130_fd_sc_hd__clkbuf_         {2 4 8 16}}
    tap     {sky130_fd_sc_hd__clkbuf_         {4 8 16}}
    rib     {sky130_fd_sc_hd__clkbuf_         {16}}
}
set clock_wire_cap       0.000215

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Regions whose met1 is partly held back for pin access. Held back there
# as well, met2 sent the strips' north-south wiring over the macros beside
# them (quick global routes of run 34's tree: 1,717 units of overflow with
# 0.3 of met2 held back, 705 without).
set grt_dense_regions    {west east}
set grt_dense_adjustment {met1 0.5}
set grt_end_adjustment   [setting_from_env GRT_END_ADJUSTMENT {met1 0.5}]
# Layers held back in G3's boxes, as layer and share pairs (empty: none;
# GRT_DATA_ADJUSTMENT="met1 0.5" was trial t65, run 63)
set grt_data_adjustment  [setting_from_env GRT_DATA_ADJUSTMENT {}]
set grt_layer_adjustment [setting_from_env GRT_LAYER_ADJUSTMENT {}]
