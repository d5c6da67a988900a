# ============================================================================
# make_platform.tcl
# Run-time sky130hd platform copy with the block's rules
# ============================================================================

set stock_dir    $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_name    sky130_sram_2kbyte_1rw1r_32x512_8
set copy_dir     [file normalize $::env(PLATFORM_DIR)]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Stock platform
# ----------------------------------------------------------------------------

file delete -force $copy_dir
file mkdir [file dirname $copy_dir]
file copy $stock_dir $copy_dir
file mkdir $copy_dir/sram $copy_dir/rules

# Corner Liberty
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    file copy $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $copy_dir/lib
}

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The macro's 0.04 ns input slew limit is dropped. No driver meets it at the
# slow corner, and repair stops on it. The SDC's design-wide limit binds these
# pins instead.
set sram_lib_name ${sram_name}_TT_1p8V_25C.lib
set text [read_text $sram_dir/lib/$sram_lib_name]
set dropped [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$dropped != 3} {
    error "expected the 0.04 ns limit on addr0, wmask0 and addr1, found $dropped"
}
write_text $copy_dir/sram/$sram_lib_name $text

# The macro's LEF carries no antenna data, so the router would never protect
# its inputs. Each input pin gets a gate area.
set text [read_text $sram_dir/lef/$sram_name.lef]
set inputs [regexp -all -line {^\s*DIRECTION\s+INPUT\s*;} $text]
set marked [regsub -all -line {^(\s*)(DIRECTION\s+INPUT\s*;)} $text \
    "\\1\\2\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$inputs == 0 || $marked != $inputs} {
    error "antenna gate area placed on $marked of $inputs SRAM inputs"
}
write_text $copy_dir/sram/$sram_name.lef.antenna $text

# The kit's LEF obstructs met3 and met4 from 0.62 um inside each edge, where
# the layout has no metal but the pins' own lines; with the macro turned, the
# router's met4 in that strip stood 0.17 um from an obstruction that stands
# for nothing. Within 2 um of the edges, met3 and met4 are obstructed where
# the layout has metal, and the script fails unless the abstract still
# covers every met1 to met4 shape of the layout.
set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python [file dirname [info script]]/sram_abstract.py build \
    $copy_dir/sram/$sram_name.lef.antenna $sram_dir/gds/$sram_name.gds \
    $copy_dir/sram/$sram_name.lef 2.0 2>@1]
file delete $copy_dir/sram/$sram_name.lef.antenna

file copy $sram_dir/gds/$sram_name.gds $copy_dir/sram

# ----------------------------------------------------------------------------
# Padded cells
# ----------------------------------------------------------------------------

read_liberty $copy_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

set padded {}
foreach cell [get_lib_cells */*] {
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] in {input output bidirect}} {
            incr signal_pins
        }
    }
    if {$signal_pins >= 6} {
        lappend padded [get_name $cell]
    }
}
set padded [lsort $padded]
if {"sky130_fd_sc_hd__sdfrtp_1" ni $padded || "sky130_fd_sc_hd__dfxtp_1" in $padded} {
    error "padding list does not follow the pin counts: [llength $padded] masters"
}
write_text $copy_dir/rules/padded_masters.txt "[join $padded \n]\n"

# ----------------------------------------------------------------------------
# Reserved met4 tracks
# ----------------------------------------------------------------------------

set tracks [read_text $stock_dir/make_tracks.tcl]
if {![regexp -line {^make_tracks met4 -x_offset (\S+) -x_pitch (\S+)} $tracks -> met4_offset met4_pitch]} {
    error "no met4 track definition in make_tracks.tcl"
}
if {$met4_pitch != 0.92} {
    error "met4 pitch is $met4_pitch um, the rules assume 0.92 um"
}
set reserved_pitch [format %.2f [expr {4 * $met4_pitch}]]

# ----------------------------------------------------------------------------
# Rules for the later stages
# ----------------------------------------------------------------------------

# Shell variables, read into the environment of every later stage
set rules [format {MAX_ROUTING_LAYER=met4
GRID_LAYER=met5
CLOCK_TRUNK_LAYERS="met3 met4"
MET4_TRACK_OFFSET=%s
MET4_TRACK_PITCH=%s
RESERVED_MET4_OFFSET=%s
RESERVED_MET4_PITCH=%s
PADDING_CELLS=%s
} $met4_offset $met4_pitch $met4_offset $reserved_pitch $copy_dir/rules/padded_masters.txt]
write_text $copy_dir/rules/rules.env $rules

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# Later assignments win over the stock ones above them
set settings [format {
# ----------------------------------------------------------------------------
# Block settings
# ----------------------------------------------------------------------------

export SRAM_LEF           = $(PLATFORM_DIR)/sram/%1$s.lef
export SRAM_LIB           = $(PLATFORM_DIR)/sram/%2$s
export SRAM_GDS           = $(PLATFORM_DIR)/sram/%1$s.gds

# The SRAM has a typical view only, so it serves both corner lists
export LIB_FILES          = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES     = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export MAX_ROUTING_LAYER  = met4
} $sram_name $sram_lib_name]
write_text $copy_dir/config.mk "[read_text $stock_dir/config.mk]$settings"

puts "platform: [llength $padded] padded masters, reserved met4 tracks at $met4_offset + k x $reserved_pitch um"
