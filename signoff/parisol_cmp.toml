# =============================================================================
# parisol_cmp.toml
# Sign-off configuration of the compare engine
# =============================================================================

include = "signoff/parisol_cmp.limits.toml"
design  = "design.json"

# Every tool's time-out is tripled, because the final netlist simulates at
# about 1,550 core cycles a second and its workload run takes 25 minutes
# against gatesim's 20
patience = 3

# -----------------------------------------------------------------------------
# Built files
# -----------------------------------------------------------------------------

[vars]
results = "build/parisol_cmp"
final   = "6_final"

[files]
synth = "$results/1_synth.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

# The layout is made with the run-time copy of the kit's LEF: antenna gate
# area on each input, and met3 and met4 obstructions within 2 um of the
# edges rebuilt from the macro's layout (scripts/sram_abstract.py, checked by
# make sram-abstract)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The kit's Liberty view of the SRAM limits addr0, wmask0 and addr1 to 0.04
# ns of slew, which no driver meets at the slow corner; the flow's run-time
# copy drops that limit (scripts/make_platform.tcl), and the pins are held
# to the SDC's 1.0 ns
[[timing.macro_pin]]
name   = ["g_*_bank*/u_macro/addr0*", "g_*_bank*/u_macro/wmask0*", "g_*_bank*/u_macro/addr1*"]
reason = "the SRAM's view limits addr0, wmask0 and addr1 to 0.04 ns of slew, which no driver meets at the slow corner; held to the SDC's 1.0 ns"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_program_front_end.u_fifo.write_gray", "u_program_front_end.u_fifo.read_gray",
          "u_program_front_end.u_fifo.write_pointer[3]",
          "u_backup_front_end.u_fifo.write_gray", "u_backup_front_end.u_fifo.read_gray",
          "u_backup_front_end.u_fifo.write_pointer[3]"]
reason = "Gray-coded FIFO pointers, one bit changing at a time; synthesis merges the Gray MSB with the binary pointer's MSB"

[[crossing]]
scheme = "qualified"
from   = ["u_program_front_end.u_fifo.g_entry[*].stored", "u_backup_front_end.u_fifo.g_entry[*].stored"]
reason = "a FIFO word is read only after the synchronised write pointer has passed it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "pix_rst_n"]
modes  = ["func"]
reason = "rst_n asserts every reset asynchronously; pix_rst_n asserts the pixel half asynchronously and the core half of the bridge through a two-stage synchroniser on clk; each is released through a two-stage synchroniser"

