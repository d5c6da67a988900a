# ============================================================================
# Makefile
# Implementation flow of parisol_cmp
# ============================================================================

DESIGN       := parisol_cmp
THREADS      ?= 8

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Top-level parameters for synthesis, as ORFS reads them ("P 3")
VERILOG_TOP_PARAMS ?=
export VERILOG_TOP_PARAMS

BUILD_DIR    := $(CURDIR)/build
PLATFORM_DIR := $(BUILD_DIR)/platform
RESULTS_DIR  ?= $(BUILD_DIR)/$(DESIGN)
REPORTS_DIR  := $(RESULTS_DIR)/reports
LOG_DIR      := $(RESULTS_DIR)/logs

RTL_FILES    := $(shell jq -r '.files[]' design.json)
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
STA          := sta -no_init -exit

.PHONY: all platform synth cells synth-timing floorplan pdn global-place place check-floorplan \
        check-floorplan-bad check-tie-cones check-tie-cones-bad crossing-table crossing-table-bad ci-flow clean \
        sizing signoff-function signoff-early ci \
        cts grt route route-part route-hotspots route-escalate eco antennas final gds views signoff project-checks check-floorplan-final

all: cells synth-timing

# ============================================================================
# Platform copy
# ============================================================================

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: scripts/make_platform.tcl scripts/sram_abstract.py
	mkdir -p $(BUILD_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) scripts/make_platform.tcl

# ============================================================================
# Synthesis
# ============================================================================

synth: $(RESULTS_DIR)/1_synth.v

# ORFS keeps its own work files under orfs/ and writes the netlist, database
# and SDC beside the later stages
$(RESULTS_DIR)/1_synth.v: $(PLATFORM_DIR)/config.mk $(RTL_FILES) design.json flow/config.mk \
        flow/scan_flops.v flow/scan_flops.tcl flow/enable_flops.v flow/fold_gate_enables.py flow/tie_buffers.py \
        scripts/check_tie_cones.py flow/settings.tcl \
        constraints/func.sdc
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    WORK_HOME=$(RESULTS_DIR)/orfs \
	    RESULTS_DIR=$(RESULTS_DIR) \
	    REPORTS_DIR=$(REPORTS_DIR) \
	    LOG_DIR=$(LOG_DIR) \
	    OBJECTS_DIR=$(RESULTS_DIR)/orfs/objects \
	    NUM_CORES=$(THREADS) \
	    synth > $(LOG_DIR)/synth.log 2>&1 || (tail -20 $(LOG_DIR)/synth.log; exit 1)
	LIBERTY_FILES="$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(wildcard $(PLATFORM_DIR)/sram/*.lib)" \
	    NETLIST_IN=$(RESULTS_DIR)/1_2_yosys.v NETLIST_OUT=$@.tmp DESIGN=$(DESIGN) \
	    ENABLE_MAP=flow/enable_flops.v FOLD_SCRIPT=flow/fold_gate_enables.py FLOP_MAP=flow/scan_flops.v \
	    TIE_BUFFERS_SCRIPT=flow/tie_buffers.py \
	    yosys -q -l $(LOG_DIR)/scan_flops.log -c flow/scan_flops.tcl > /dev/null \
	    || (tail -20 $(LOG_DIR)/scan_flops.log; exit 1)
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Tied cones: no combinational cell of the netlist may have an output that a
# tie holds constant. The floorplan stage waits for this check.
# ----------------------------------------------------------------------------

TIE_LIBS = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(PLATFORM_DIR)/sram/$(SRAM)_TT_1p8V_25C.lib

check-tie-cones: $(REPORTS_DIR)/tie_cones.txt

$(REPORTS_DIR)/tie_cones.txt: $(RESULTS_DIR)/1_synth.v scripts/check_tie_cones.py
	mkdir -p $(REPORTS_DIR)
	python3 scripts/check_tie_cones.py --top $(DESIGN) --netlist $< --report $@.tmp $(TIE_LIBS)
	mv $@.tmp $@

# The check fails on a copy of the netlist in which a tie holds one gate
# constant
check-tie-cones-bad: $(RESULTS_DIR)/1_synth.v scripts/check_tie_cones.py scripts/spoil_tie_cones.py
	mkdir -p $(RESULTS_DIR)/spoiled
	python3 scripts/spoil_tie_cones.py $< $(RESULTS_DIR)/spoiled/tie_cones.v
	if python3 scripts/check_tie_cones.py --top $(DESIGN) --netlist $(RESULTS_DIR)/spoiled/tie_cones.v \
	        --report $(RESULTS_DIR)/spoiled/tie_cones.txt $(TIE_LIBS) > /dev/null; then \
	    echo "check-tie-cones passed the spoiled netlist"; exit 1; \
	fi
	grep -q "^HELD .*spoil_tie" $(RESULTS_DIR)/spoiled/tie_cones.txt
	grep "^HELD\|^FAIL" $(RESULTS_DIR)/spoiled/tie_cones.txt

# ----------------------------------------------------------------------------
# Sizing: synthesis at each horizontal search width of the allowed range
# ----------------------------------------------------------------------------

SIZING_P ?= 3 4 5

sizing: $(foreach p,$(SIZING_P),sizing-$(p))
	for p in $(SIZING_P); do \
	    printf "P = %s  " $$p; grep "^Logic cells" $(BUILD_DIR)/sizing/P$$p/reports/cells.txt; \
	done

sizing-%: $(PLATFORM_DIR)/config.mk
	$(MAKE) --no-print-directory cells RESULTS_DIR=$(BUILD_DIR)/sizing/P$* VERILOG_TOP_PARAMS="P $*" \
	    > $(BUILD_DIR)/sizing/P$*.log 2>&1 || (tail -20 $(BUILD_DIR)/sizing/P$*.log; exit 1)

# ----------------------------------------------------------------------------
# Cell count and unit areas
# ----------------------------------------------------------------------------

cells: $(REPORTS_DIR)/cells.txt
	cat $<

$(REPORTS_DIR)/cells.txt: $(RESULTS_DIR)/1_synth.v scripts/report_cells.tcl
	DESIGN_NAME=$(DESIGN) NETLIST=$< REPORT=$@ \
	LIBS="$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(PLATFORM_DIR)/sram/$(SRAM)_TT_1p8V_25C.lib" \
	$(STA) scripts/report_cells.tcl > $(LOG_DIR)/cells.log 2>&1 || (tail $(LOG_DIR)/cells.log; exit 1)

# ----------------------------------------------------------------------------
# Ideal-clock timing in both modes
# ----------------------------------------------------------------------------

synth-timing: $(REPORTS_DIR)/synth_timing_func.txt $(REPORTS_DIR)/synth_timing_shift.txt

$(REPORTS_DIR)/synth_timing_%.txt: $(RESULTS_DIR)/1_synth.v constraints/%.sdc scripts/report_synth_timing.tcl
	DESIGN_NAME=$(DESIGN) NETLIST=$< SDC=constraints/$*.sdc REPORT=$@ \
	LIBS="$(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(PLATFORM_DIR)/sram/$(SRAM)_TT_1p8V_25C.lib" \
	$(STA) scripts/report_synth_timing.tcl > $(LOG_DIR)/synth_timing_$*.log 2>&1 || (tail $(LOG_DIR)/synth_timing_$*.log; exit 1)
	awk '/^max_delay\/setup group/ {group = $$0; sub(/.*group /, "", group); shown = 0} /\((MET|VIOLATED)\)$$/ && group != "" && !shown {print "$*", group, $$(NF-1), $$NF; shown = 1}' $@

# ============================================================================
# Physical stages
# ============================================================================

# The stages take the platform copy's views and rules, the netlist and the
# SDC through flow/settings.tcl, which reads these directories
STAGE_ENV = \
    PLATFORM_DIR=$(PLATFORM_DIR) \
    RESULTS_DIR=$(RESULTS_DIR) \
    REPORTS_DIR=$(REPORTS_DIR)

# stage SCRIPT LOG: one OpenROAD run, its log kept
define stage
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || (tail -20 $(LOG_DIR)/$(2).log; exit 1)
endef

STAGE_INPUTS = $(PLATFORM_DIR)/config.mk flow/settings.tcl flow/corners.tcl constraints/func.sdc

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.v $(REPORTS_DIR)/tie_cones.txt flow/floorplan.tcl $(STAGE_INPUTS)
	$(call stage,flow/floorplan.tcl,2_floorplan)
	cat $(REPORTS_DIR)/floorplan.rpt

pdn: $(RESULTS_DIR)/3_pdn.odb

$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/2_floorplan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call stage,flow/pdn.tcl,3_pdn)
	grep "^via4" $(LOG_DIR)/3_pdn.log

# Global placement also fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal SRAM or an unconnected supply
global-place: $(RESULTS_DIR)/4_1_global_place.odb

$(RESULTS_DIR)/4_1_global_place.odb: $(RESULTS_DIR)/3_pdn.odb flow/global_place.tcl flow/buffer_trees.tcl flow/scan.tcl flow/regions.tcl flow/spectral_order.py $(STAGE_INPUTS)
	$(call stage,flow/global_place.tcl,4_1_global_place)

place: $(RESULTS_DIR)/4_place.odb

$(RESULTS_DIR)/4_place.odb: $(RESULTS_DIR)/4_1_global_place.odb flow/place.tcl $(STAGE_INPUTS)
	$(call stage,flow/place.tcl,4_place)
	head -8 $(REPORTS_DIR)/place.rpt

cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_place.odb flow/cts.tcl flow/buffer_trees.tcl flow/clock_gates.tcl flow/reports.tcl $(STAGE_INPUTS)
	$(call stage,flow/cts.tcl,4_cts)
	sed -n '/^After repair/,/^SRAM  /p' $(REPORTS_DIR)/cts.rpt

# Overflow stops this stage with an error
grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb flow/global_route.tcl flow/grt_adjustments.tcl flow/regions.tcl flow/reports.tcl $(STAGE_INPUTS)
	$(call stage,flow/global_route.tcl,5_1_grt)
	head -12 $(REPORTS_DIR)/global_route.rpt

route: $(RESULTS_DIR)/5_route.odb

# A route that a part has begun (make route-part) goes on from the wires
# that the part saved, when they are newer than the global route.
ROUTE_FROM_PART = $(shell [ $(RESULTS_DIR)/5_2_route.odb -nt $(RESULTS_DIR)/5_1_grt.odb ] 2>/dev/null && echo 1 || echo 0)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_1_grt.odb flow/route.tcl flow/route_schedule.tcl $(STAGE_INPUTS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	ROUTE_CONTINUE=$(ROUTE_FROM_PART) $(STAGE_ENV) $(OPENROAD) flow/route.tcl > $(LOG_DIR)/5_route.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/5_route.log; exit 1)
	head -1 $(REPORTS_DIR)/route.rpt

# One part of a long detailed route, up to row ROUTE_PART_END of the
# router's schedule: the first part starts from the global route, a later
# one routes on from the last part's wires (from row 3, after an
# incremental pass), and each saves them in 5_2_route.odb.
ROUTE_PART_END ?= 16
route-part: $(RESULTS_DIR)/5_1_grt.odb
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	part=$$(ls $(LOG_DIR)/5_route_part*.log 2>/dev/null | wc -l); part=$$((part + 1)); \
	ROUTE_CONTINUE=$(ROUTE_FROM_PART) ROUTE_DETAILED_ONLY=1 ROUTE_LAST_ROW=$(ROUTE_PART_END) \
	    ROUTE_DRC_REPORT=route_drc_part$$part.rpt $(STAGE_ENV) $(OPENROAD) flow/route.tcl \
	    > $(LOG_DIR)/5_route_part$$part.log 2>&1 || (tail -20 $(LOG_DIR)/5_route_part$$part.log; exit 1); \
	grep "^route_rows: .* violations after the last row" $(LOG_DIR)/5_route_part$$part.log

# A hot-spot round as the next part (flow/route_hotspots.tcl): the cells in
# and beside each cluster of the last part's markers move out, their nets
# and the nets that those markers name lose their wires, and the router
# goes on up to pass ROUTE_PART_END
route-hotspots: $(RESULTS_DIR)/5_1_grt.odb
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	part=$$(ls $(LOG_DIR)/5_route_part*.log 2>/dev/null | wc -l); \
	[ -f $(REPORTS_DIR)/route_drc_part$$part.rpt ] || { echo "route-hotspots: no marker report of a last part"; exit 1; }; \
	HOTSPOT_DRC_REPORT=$(REPORTS_DIR)/route_drc_part$$part.rpt ROUTE_END_ITERATION=$(ROUTE_PART_END) \
	    ROUTE_DRC_REPORT=route_drc_part$$((part + 1)).rpt $(STAGE_ENV) $(OPENROAD) flow/route_hotspots.tcl \
	    > $(LOG_DIR)/5_route_part$$((part + 1)).log 2>&1 || (tail -20 $(LOG_DIR)/5_route_part$$((part + 1)).log; exit 1); \
	sed -n '/^hot-spot windows/p; /^cells moved/p; /^nets routed/p; /^router violations/p' $(REPORTS_DIR)/route_hotspots.rpt

# The router's later rows as the next part (flow/route_escalate.tcl): a
# part started again begins the router's schedule at its first row, so
# parts that each stop by pass 16 never reach the rows that weigh fixed
# shapes at 10 to 100 times and raise the marker cost. This part runs rows
# ROUTE_ESCALATE_FIRST to ROUTE_ESCALATE_LAST, one pass each, on the last
# part's wires, after one incremental pass that checks them.
ROUTE_ESCALATE_FIRST ?= 18
ROUTE_ESCALATE_LAST ?= 40
route-escalate: $(RESULTS_DIR)/5_1_grt.odb
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	[ -f $(RESULTS_DIR)/5_2_route.odb ] || { echo "route-escalate: no wires saved by a route part"; exit 1; }
	part=$$(ls $(LOG_DIR)/5_route_part*.log 2>/dev/null | wc -l); part=$$((part + 1)); \
	ROUTE_ESCALATE_FIRST=$(ROUTE_ESCALATE_FIRST) ROUTE_ESCALATE_LAST=$(ROUTE_ESCALATE_LAST) \
	    ROUTE_DRC_REPORT=route_drc_part$$part.rpt $(STAGE_ENV) $(OPENROAD) flow/route_escalate.tcl \
	    > $(LOG_DIR)/5_route_part$$part.log 2>&1 || (tail -20 $(LOG_DIR)/5_route_part$$part.log; exit 1); \
	grep "^route_escalate: .* violations after the last row" $(LOG_DIR)/5_route_part$$part.log

# Repair on extracted parasitics, with the changed nets routed again
eco: $(RESULTS_DIR)/5_3_eco.odb

$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_route.odb flow/eco.tcl flow/route_schedule.tcl flow/guide_edits.tcl flow/grt_adjustments.tcl flow/reports.tcl $(STAGE_INPUTS)
	$(call stage,flow/eco.tcl,5_3_eco)
	sed -n '/^After the last round/,$$p' $(REPORTS_DIR)/eco.rpt | head -12

# The antenna round, after the repair stage, whose reroute can break the
# rule anew (flow/antennas.tcl)
antennas: $(RESULTS_DIR)/5_4_antennas.odb

$(RESULTS_DIR)/5_4_antennas.odb: $(RESULTS_DIR)/5_3_eco.odb flow/antennas.tcl flow/antenna_diodes.tcl flow/guide_edits.tcl flow/route_schedule.tcl $(STAGE_INPUTS)
	$(call stage,flow/antennas.tcl,5_4_antennas)
	cat $(REPORTS_DIR)/antennas.rpt

# A functional patch on the antenna round's database (ECO_PATCH, under
# flow/patches), in a sizing-only repair round of flow/eco.tcl: it brings a
# routed layout to RTL whose new synthesis differs from the layout's in a
# few gates. The patched database is finished with FINISH_FROM=5_5_patch.
ECO_PATCH ?= flow/patches/reset_sync_stage2.tcl

eco-patch: $(RESULTS_DIR)/5_5_patch.odb

$(RESULTS_DIR)/5_5_patch.odb: $(RESULTS_DIR)/5_4_antennas.odb $(ECO_PATCH) flow/eco.tcl flow/route_schedule.tcl flow/guide_edits.tcl flow/grt_adjustments.tcl flow/reports.tcl $(STAGE_INPUTS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) ECO_INPUT=5_4_antennas ECO_OUTPUT=5_5_patch ECO_PATCH=$(ECO_PATCH) \
	    $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/5_5_patch.log 2>&1 || (tail -20 $(LOG_DIR)/5_5_patch.log; exit 1)
	sed -n '/^After the last round/,$$p' $(REPORTS_DIR)/5_5_patch.rpt | head -12

# A further sizing-only round on the patched database, with the clock
# leaf nets that the patch round's reroute lengthened cleared and routed
# again (ROUTE_CLEAR_NETS); finished with FINISH_FROM=5_6_eco
eco-after-patch: $(RESULTS_DIR)/5_6_eco.odb

$(RESULTS_DIR)/5_6_eco.odb: $(RESULTS_DIR)/5_5_patch.odb flow/eco.tcl flow/route_schedule.tcl flow/guide_edits.tcl flow/grt_adjustments.tcl flow/reports.tcl $(STAGE_INPUTS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) ECO_INPUT=5_5_patch ECO_OUTPUT=5_6_eco ECO_PATCH= \
	    $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/5_6_eco.log 2>&1 || (tail -20 $(LOG_DIR)/5_6_eco.log; exit 1)
	sed -n '/^After the last round/,$$p' $(REPORTS_DIR)/5_6_eco.rpt | head -12

final: $(RESULTS_DIR)/6_final.odb

# The final database is finished from the antenna round's (FINISH_FROM)
FINISH_FROM ?= 5_4_antennas

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/$(FINISH_FROM).odb flow/finish.tcl flow/reports.tcl $(STAGE_INPUTS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) FINISH_INPUT=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/6_final.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/6_final.log; exit 1)
	head -12 $(REPORTS_DIR)/6_final.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
           $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

gds: $(RESULTS_DIR)/6_final.gds

# KLayout reads the LEF paths of a .lyt from the DEF's own folder, and a via
# whose LEF it misses is dropped with a warning only. The run-time .lyt is
# therefore written for the DEF's folder, and the via check follows when the
# second argument is set.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(RESULTS_DIR)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	        $(PLATFORM_DIR)/sram/$(SRAM).lef \
	    --reference-dir $(RESULTS_DIR)
	klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(RESULTS_DIR)/$(1).def \
	    -rd in_files="$(GDS_LIBS)" \
	    -rd seal_file="" \
	    -rd out_file=$(RESULTS_DIR)/$(1)_unchecked.gds \
	    -rd tech_file=$(RESULTS_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/$(1)_gds.log 2>&1 || (tail -20 $(LOG_DIR)/$(1)_gds.log; exit 1)
	$(if $(2),klayout -zz -r scripts/check_gds_vias.py -rd def_file=$(RESULTS_DIR)/$(1).def \
	    -rd gds_file=$(RESULTS_DIR)/$(1)_unchecked.gds > $(REPORTS_DIR)/$(1)_gds_vias.rpt 2>&1 \
	    || (tail -20 $(REPORTS_DIR)/$(1)_gds_vias.rpt; exit 1))
	$(if $(2),tail -1 $(REPORTS_DIR)/$(1)_gds_vias.rpt)
	mv $(RESULTS_DIR)/$(1)_unchecked.gds $(RESULTS_DIR)/$(1).gds
endef

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb scripts/check_gds_vias.py
	$(call stream_gds,6_final,vias)

# The clock-tree database finished without signal wires, for a sign-off run
# while global routing still overflows
unrouted: $(RESULTS_DIR)/6_unrouted.gds

$(RESULTS_DIR)/6_unrouted.odb: $(RESULTS_DIR)/4_cts.odb flow/finish.tcl flow/reports.tcl $(STAGE_INPUTS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) FINISH_INPUT=4_cts FINAL_NAME=6_unrouted $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/6_unrouted.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/6_unrouted.log; exit 1)

# Without signal wires there are no vias to check
$(RESULTS_DIR)/6_unrouted.gds: $(RESULTS_DIR)/6_unrouted.odb
	$(call stream_gds,6_unrouted,)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One OpenROAD run for each corner and mode. The functional runs extract
# their corner's SPEF, which the shift and model runs read. The slow
# functional run also writes the LEF abstract.
VIEWS_DIR      := $(RESULTS_DIR)/views
SLOW_CORNER    := ss_100C_1v60
TYPICAL_CORNER := tt_025C_1v80
FAST_CORNER    := ff_n40C_1v95
VIEW_CORNERS   := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEW_STAMPS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/func_$(corner).done \
                      $(VIEWS_DIR)/shift_$(corner).done $(VIEWS_DIR)/model_$(corner).done)

views: $(VIEW_STAMPS) $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds

$(VIEWS_DIR)/func_%.done: $(RESULTS_DIR)/6_final.odb flow/views.tcl constraints/func.sdc $(STAGE_INPUTS)
	mkdir -p $(VIEWS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_func_$*.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/views_func_$*.log; exit 1)
	grep "^abstract:" $(LOG_DIR)/views_func_$*.log || true
	touch $@

$(VIEWS_DIR)/shift_%.done: $(VIEWS_DIR)/func_%.done constraints/shift.sdc
	$(STAGE_ENV) VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_shift_$*.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/views_shift_$*.log; exit 1)
	touch $@

# Early and late timing models of mode func, written from the flat block's
# derated timing
$(VIEWS_DIR)/model_%.done: $(VIEWS_DIR)/func_%.done flow/timing_model.tcl
	$(STAGE_ENV) VIEW_CORNER=$* $(OPENROAD) flow/timing_model.tcl > $(LOG_DIR)/views_model_$*.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/views_model_$*.log; exit 1)
	grep "^model:" $(LOG_DIR)/views_model_$*.log
	touch $@

$(VIEWS_DIR)/$(DESIGN).v: $(RESULTS_DIR)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS_DIR)/6_final.v $@
	cp $(RESULTS_DIR)/6_final_pg.v $(VIEWS_DIR)/$(DESIGN)_pg.v

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

ABSTRACT_CHECK = python3 scripts/check_abstract.py --interface doc/interface.rst --floorplan doc/floorplan.rst \
    --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef --sram-lef $(PLATFORM_DIR)/sram/$(SRAM).lef
ABSTRACT_SPOILS := pin_moved pin_order track_blocked met5_obstruction supply_on_met4

.PHONY: check-abstract check-abstract-bad compare-timing

check-abstract: $(VIEWS_DIR)/func_$(SLOW_CORNER).done scripts/check_abstract.py
	$(ABSTRACT_CHECK) $(VIEWS_DIR)/$(DESIGN).lef > $(REPORTS_DIR)/check_abstract.rpt; \
	    status=$$?; cat $(REPORTS_DIR)/check_abstract.rpt; exit $$status

# Each spoiled copy must fail on a rule that the abstract itself passes, so
# a copy that fails only where the abstract fails does not count
check-abstract-bad: $(VIEWS_DIR)/func_$(SLOW_CORNER).done scripts/check_abstract.py scripts/spoil_abstract.py
	mkdir -p $(RESULTS_DIR)/spoiled
	$(ABSTRACT_CHECK) $(VIEWS_DIR)/$(DESIGN).lef > $(REPORTS_DIR)/check_abstract.rpt; \
	    test $$? -le 1 || (cat $(REPORTS_DIR)/check_abstract.rpt; exit 1)
	for spoil in $(ABSTRACT_SPOILS); do \
	    python3 scripts/spoil_abstract.py $$spoil $(VIEWS_DIR)/$(DESIGN).lef $(RESULTS_DIR)/spoiled/$$spoil.lef || exit 1; \
	    $(ABSTRACT_CHECK) $(RESULTS_DIR)/spoiled/$$spoil.lef > $(REPORTS_DIR)/check_abstract_$$spoil.rpt; \
	    status=$$?; \
	    if [ $$status -ne 1 ]; then cat $(REPORTS_DIR)/check_abstract_$$spoil.rpt; echo "$$spoil copy: exit $$status"; exit 1; fi; \
	    grep "^FAIL" $(REPORTS_DIR)/check_abstract_$$spoil.rpt | grep -vxF -f $(REPORTS_DIR)/check_abstract.rpt \
	        || { echo "$$spoil copy: no failure beyond the abstract's own"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Timing model check
# ----------------------------------------------------------------------------

# Each corner's models are timed in a wrapper, read as a top reads them,
# against the flat block with the same SDC and SPEF. Every corner runs
# before the target fails. On both sides, COMPARE_LOAD (pF) loads the
# outputs with another value than the SDC's, COMPARE_DRIVER (cell/pin)
# drives the data inputs, and COMPARE_DATA_SLEW and COMPARE_CLOCK_SLEW (ns)
# give the data and clock inputs a slew.
COMPARE_ENV         = $(STAGE_ENV) COMPARE_LOAD=$(COMPARE_LOAD) COMPARE_DRIVER=$(COMPARE_DRIVER) \
                      COMPARE_DATA_SLEW=$(COMPARE_DATA_SLEW) COMPARE_CLOCK_SLEW=$(COMPARE_CLOCK_SLEW)
COMPARE_DRIVER_CELL = $(firstword $(subst /, ,$(COMPARE_DRIVER)))
COMPARE_SUFFIX      = $(if $(COMPARE_LOAD),_$(COMPARE_LOAD))$(if $(COMPARE_DRIVER),_$(COMPARE_DRIVER_CELL))$(if $(COMPARE_DATA_SLEW),_data$(COMPARE_DATA_SLEW))$(if $(COMPARE_CLOCK_SLEW),_clock$(COMPARE_CLOCK_SLEW))
TIMING_SPOILS      := setup_short output_early

.PHONY: compare-timing-bad

compare-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/model_$(corner).done) scripts/compare_timing_model.tcl
	status=0; for corner in $(VIEW_CORNERS); do \
	    log=$(LOG_DIR)/compare_flat_$$corner$(COMPARE_SUFFIX).log; \
	    $(COMPARE_ENV) VIEW_CORNER=$$corner COMPARE_ROLE=flat $(OPENROAD) scripts/compare_timing_model.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    log=$(LOG_DIR)/compare_model_$$corner$(COMPARE_SUFFIX).log; \
	    $(COMPARE_ENV) VIEW_CORNER=$$corner COMPARE_ROLE=model $(STA) scripts/compare_timing_model.tcl \
	        > $$log 2>&1 || status=1; \
	    sed -n '/^timing models /,$$p' $$log; \
	    grep -q "^PASS timing model" $$log || status=1; \
	done; exit $$status

# The comparison must fail on each spoiled copy of a slow-corner model, on
# the arc that was shifted by 50 ps, where the real models agree
compare-timing-bad: $(VIEWS_DIR)/model_$(SLOW_CORNER).done scripts/compare_timing_model.tcl scripts/spoil_timing_model.py
	mkdir -p $(RESULTS_DIR)/spoiled
	$(STAGE_ENV) VIEW_CORNER=$(SLOW_CORNER) COMPARE_ROLE=flat $(OPENROAD) scripts/compare_timing_model.tcl \
	    > $(LOG_DIR)/compare_flat_$(SLOW_CORNER).log 2>&1 || { tail -20 $(LOG_DIR)/compare_flat_$(SLOW_CORNER).log; exit 1; }
	$(STAGE_ENV) VIEW_CORNER=$(SLOW_CORNER) COMPARE_ROLE=model $(STA) scripts/compare_timing_model.tcl \
	    > $(LOG_DIR)/compare_model_$(SLOW_CORNER).log 2>&1; \
	    grep -q "^[A-Z]* timing model at" $(LOG_DIR)/compare_model_$(SLOW_CORNER).log \
	    || { tail -20 $(LOG_DIR)/compare_model_$(SLOW_CORNER).log; exit 1; }
	for spoil in $(TIMING_SPOILS); do \
	    set -- $$(python3 scripts/spoil_timing_model.py $$spoil $(VIEWS_DIR)/$(DESIGN)_$(SLOW_CORNER) \
	        $(RESULTS_DIR)/spoiled/$(DESIGN)_$(SLOW_CORNER)_$$spoil) && test $$# -eq 6 || exit 1; \
	    max_lib=$$1; min_lib=$$2; shift 2; arc="$$*"; \
	    log=$(LOG_DIR)/compare_model_$$spoil.log; \
	    $(STAGE_ENV) VIEW_CORNER=$(SLOW_CORNER) COMPARE_ROLE=model COMPARE_MAX_LIB=$$max_lib COMPARE_MIN_LIB=$$min_lib \
	        COMPARE_TAG=$$spoil $(STA) scripts/compare_timing_model.tcl > $$log 2>&1; \
	    grep -q "^FAIL timing model" $$log || { tail -20 $$log; echo "$$spoil copy: not failed"; exit 1; }; \
	    grep -F "beyond $$arc " $(REPORTS_DIR)/timing_model_$$spoil.rpt \
	        || { echo "$$spoil copy: $$arc not beyond the tolerance"; exit 1; }; \
	    if grep -qF "beyond $$arc " $(REPORTS_DIR)/timing_model_$(SLOW_CORNER).rpt; then \
	        echo "$$spoil copy: $$arc fails in the real models too"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_DB ?= $(RESULTS_DIR)/4_1_global_place.odb

check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl flow/scan.tcl
	$(STAGE_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL)|^floorplan check|rror" $(LOG_DIR)/check_floorplan.log; exit $$status

# The check must fail on a copy with P0 moved by 5 um, and on one with P0
# turned so that its controls face the core edge
check-floorplan-bad: $(RESULTS_DIR)/4_1_global_place.odb scripts/check_floorplan.tcl scripts/spoil_floorplan.tcl
	mkdir -p $(RESULTS_DIR)/spoiled
	for spoil in moved turned; do \
	    $(STAGE_ENV) SPOIL=$$spoil SPOILED_DB=$(RESULTS_DIR)/spoiled/$$spoil.odb \
	        $(OPENROAD) scripts/spoil_floorplan.tcl > $(LOG_DIR)/spoil_$$spoil.log 2>&1 || exit 1; \
	    if $(STAGE_ENV) CHECK_DB=$(RESULTS_DIR)/spoiled/$$spoil.odb $(OPENROAD) scripts/check_floorplan.tcl \
	            > $(LOG_DIR)/check_floorplan_$$spoil.log 2>&1; then \
	        echo "check-floorplan passed the $$spoil copy"; exit 1; \
	    fi; \
	    echo "$$spoil copy:"; grep "^FAIL" $(LOG_DIR)/check_floorplan_$$spoil.log; \
	done

# ----------------------------------------------------------------------------
# Central channel crossings by bundle
# ----------------------------------------------------------------------------

# Reads any placed database, also another run's, and writes only the report
CROSSING_REPORT ?= $(REPORTS_DIR)/crossing_$(basename $(notdir $(CHECK_DB))).rpt

crossing-table: scripts/crossing_table.tcl
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(STAGE_ENV) CHECK_DB=$(CHECK_DB) REPORT=$(CROSSING_REPORT) \
	    openroad -no_init -no_splash -exit -threads 1 scripts/crossing_table.tcl \
	    > $(LOG_DIR)/crossing_table.log 2>&1 || (tail -5 $(LOG_DIR)/crossing_table.log; exit 1)
	tail -1 $(LOG_DIR)/crossing_table.log
	sed -n '/^bundle/,/^share/p' $(CROSSING_REPORT)

# The table must fail on a database that does not exist
crossing-table-bad:
	if $(MAKE) --no-print-directory crossing-table CHECK_DB=$(BUILD_DIR)/missing/4_1_global_place.odb; then \
	    echo "crossing-table passed without a database"; exit 1; \
	fi
	echo "crossing-table failed on a missing database, as it must"

# CI: the flow through global placement, its checks and the floorplan check
ci-flow: global-place check-floorplan check-floorplan-bad check-tie-cones-bad

# ============================================================================
# Sign-off runs
# ============================================================================

SIGNOFF      := signoff run signoff/$(DESIGN).toml -D results=$(patsubst $(CURDIR)/%,%,$(RESULTS_DIR))
SIGNOFF_LOGS := $(BUILD_DIR)/signoff_logs

# Function checks on the sources: lock, design, bench, coverage and
# mutants
signoff-function:
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants > $(SIGNOFF_LOGS)/function.log 2>&1; \
	    status=$$?; tail -40 $(SIGNOFF_LOGS)/function.log; exit $$status

# Constraints and taps on the globally placed database, every mode and corner
signoff-early: $(RESULTS_DIR)/4_1_global_place.odb
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) --early $(RESULTS_DIR)/4_1_global_place.odb > $(SIGNOFF_LOGS)/early.log 2>&1; \
	    status=$$?; tail -40 $(SIGNOFF_LOGS)/early.log; exit $$status

# The test command: every check that CI runs
ci: signoff-function ci-flow signoff-early xsim xsim-bad reset-edges reset-edges-bad bench-mutant

# Every check on a build from the netlist to GDS and views, recorded in the
# runs table, then the project's own checks on the same build. The
# synthesized netlist, database and GDS are the ones named under [files].
signoff: gds views
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) --out $(BUILD_DIR)/signoff_full --record > $(SIGNOFF_LOGS)/full.log 2>&1; \
	    status=$$?; tail -40 $(SIGNOFF_LOGS)/full.log; \
	    $(MAKE) --no-print-directory project-checks || status=1; exit $$status

# The project's own checks on the final build. Each runs even when an
# earlier one fails, and the target fails when any did.
PROJECT_CHECKS := sram-abstract sram-abstract-bad scan-sim scan-sim-bad xsim xsim-bad reset-edges reset-edges-bad clock-report sram-paths sram-paths-bad check-rules check-rules-bad \
                  check-floorplan-final check-abstract check-abstract-bad compare-timing compare-timing-bad

project-checks:
	@status=0; for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "project check $$check failed"; status=1; }; \
	done; exit $$status

check-floorplan-final: $(RESULTS_DIR)/6_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS_DIR)/6_final.odb

# Every check on the unrouted database, with the same configuration
signoff-unrouted: unrouted
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) -D final=6_unrouted --out $(BUILD_DIR)/signoff_unrouted > $(SIGNOFF_LOGS)/unrouted.log 2>&1; \
	    status=$$?; tail -60 $(SIGNOFF_LOGS)/unrouted.log; exit $$status

# ============================================================================
# Project checks: scan shift, four-state simulation, reset edges, clock tree, layout rules
# ============================================================================

include flow/checks.mk

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(PLATFORM_DIR) $(RESULTS_DIR)

# ============================================================================
# Layout picture
# ============================================================================

# doc/images/placed.png is this target's output, committed for the README:
# the placed cells coloured by unit, with the SRAMs in grey
placed-image: $(RESULTS_DIR)/4_place.odb scripts/dump_units.tcl scripts/unit_image.py
	UNITS_DB=$< UNITS_CSV=$(REPORTS_DIR)/units.csv $(OPENROAD) scripts/dump_units.tcl > $(LOG_DIR)/dump_units.log 2>&1
	klayout -zz -r scripts/unit_image.py -rd units_csv=$(REPORTS_DIR)/units.csv -rd out=$(REPORTS_DIR)/placed.png
	cp $(REPORTS_DIR)/placed.png doc/images/placed.png

# The routed layout on met1 to met5, from the final GDS
layout-image: $(RESULTS_DIR)/6_final.gds scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $< $(PLATFORM_DIR)/sky130hd.lyp $(REPORTS_DIR)/layout.png 1600
	cp $(REPORTS_DIR)/layout.png doc/images/layout.png
