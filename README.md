# Parisol-CMP

Parisol-CMP is the dual-stream perceptual compare engine of a broadcast
master-control monitor chip. Every frame it reduces the program feed and its
backup feed to 60x34 thumbnails, searches the last five backup frames for the
best match over 125 candidate offsets, computes a 15x8 structural-similarity
map and a three-level score for the match, and sends the result to the
monitoring processor on a 32-bit message link. It is one flat block in
sky130hd with eight 512x32 SRAMs, a core clock of 82.5 MHz and a pixel clock
of 74.25 MHz.

![Placed layout](doc/images/placed.png)

## Status

The design is **not signed off**. This is the trial netlist taken through
placement. Routing, GDS and the full sign-off run are open.

FIGURES_TABLE

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: arithmetic, behaviour, clocks, resets, test |
| [doc/interface.rst](doc/interface.rst) | ports, packets, messages, requests that meet |
| [doc/units.rst](doc/units.rst) | module tree and the signals between units |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, regions, macros, power grid, pins |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the machine's EDA set: Verilator 5, Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts, OpenSTA, KLayout, the
sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the
machine's sign-off command `signoff`, which is the project's sign-off and is
not part of this repository. `make` and `jq` come from Debian.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the flow through global placement, the early sign-off run and the floorplan check |
| `make synth cells` | ORFS synthesis and the cell count per unit |
| `make sizing` | synthesis at P = 3, 4 and 5 |
| `make place` | floorplan, power grid, scan, placement |
| `make check-floorplan` | floorplan and scan targets on the placed database |

All outputs go to `build/`.
