# ============================================================================
# checks.mk
# Scan, four-state, reset, clock-tree and layout-rule checks
# ============================================================================

.PHONY: sram-abstract sram-abstract-bad scan-sim scan-sim-bad xsim xsim-bad reset-edges reset-edges-bad clock-report sram-paths sram-paths-bad check-rules check-rules-bad \
        check-test-nets check-test-nets-bad bench-mutant

CHECKS_DIR   := $(RESULTS_DIR)/checks
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SLOW_LIB     := $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The newest database of each kind, the final one once it exists
SCAN_DB      ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.odb) $(RESULTS_DIR)/4_place.odb)
CLOCK_DB     ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.odb) $(RESULTS_DIR)/4_cts.odb)
TEST_NET_DB  ?= $(RESULTS_DIR)/4_cts.odb
RULES_DB     ?= $(RESULTS_DIR)/6_final.odb
XSIM_NETLIST ?= $(RESULTS_DIR)/1_synth.v

# ============================================================================
# Simulation models
# ============================================================================

# Cell functions from the slow Liberty, without delays. The clock gates are
# not in it and come from tb/clock_gate_cells.v.
$(CHECKS_DIR)/cells.v: $(SLOW_LIB)
	mkdir -p $(CHECKS_DIR) $(LOG_DIR)
	yosys -q -l $(LOG_DIR)/cell_models.log \
	    -p "read_liberty -ignore_miss_func $(SLOW_LIB); write_verilog -noattr $@" > /dev/null

# Run-time copy of the kit's SRAM model. Icarus needs the memory declared
# before its first use, and the per-access messages are turned off.
$(CHECKS_DIR)/sram.v: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
	mkdir -p $(CHECKS_DIR)
	awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} {print} \
	     /parameter T_HOLD/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $< \
	    | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > $@
	grep -q "VERBOSE = 0" $@

# ============================================================================
# Scan shift simulation
# ============================================================================

SCAN_MODELS = $(CHECKS_DIR)/cells.v tb/clock_gate_cells.v $(CHECKS_DIR)/sram.v

# C++ at -O0 builds in half the time, and the run takes seconds either way
define scan_build
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --top-module parisol_cmp_scan_tb -Mdir $(1)/obj -o scan_sim \
	    tb/parisol_cmp_scan_tb.sv $(1)/netlist.v $(SCAN_MODELS) \
	    > $(LOG_DIR)/$(2).log 2>&1 || (tail -20 $(LOG_DIR)/$(2).log; exit 1)
endef

$(CHECKS_DIR)/scan/netlist.v $(CHECKS_DIR)/scan/lengths.args &: $(SCAN_DB) scripts/write_scan_netlist.tcl
	mkdir -p $(CHECKS_DIR)/scan $(LOG_DIR)
	$(STAGE_ENV) CHECK_DB=$(SCAN_DB) SCAN_NETLIST=$(CHECKS_DIR)/scan/netlist.v \
	    SCAN_LENGTHS=$(CHECKS_DIR)/scan/lengths.args \
	    $(OPENROAD) scripts/write_scan_netlist.tcl > $(LOG_DIR)/scan_netlist.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/scan_netlist.log; exit 1)

$(CHECKS_DIR)/scan/obj/scan_sim: $(CHECKS_DIR)/scan/netlist.v tb/parisol_cmp_scan_tb.sv $(SCAN_MODELS)
	$(call scan_build,$(CHECKS_DIR)/scan,scan_build)

scan-sim: $(CHECKS_DIR)/scan/obj/scan_sim $(CHECKS_DIR)/scan/lengths.args
	$< $$(cat $(CHECKS_DIR)/scan/lengths.args) > $(LOG_DIR)/scan_sim.log 2>&1; \
	    grep -E "^(chain|SCAN)" $(LOG_DIR)/scan_sim.log; grep -q "^SCAN PASS" $(LOG_DIR)/scan_sim.log

# Chain 3 loses its middle flop in the netlist, while the lengths stay those
# traced in the intact database
scan-sim-bad: $(CHECKS_DIR)/scan/lengths.args $(SCAN_DB) tb/parisol_cmp_scan_tb.sv $(SCAN_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_bad
	$(STAGE_ENV) CHECK_DB=$(SCAN_DB) SCAN_NETLIST=$(CHECKS_DIR)/scan_bad/netlist.v SCAN_SPOIL_CHAIN=3 \
	    $(OPENROAD) scripts/write_scan_netlist.tcl > $(LOG_DIR)/scan_netlist_bad.log 2>&1 \
	    || (tail -20 $(LOG_DIR)/scan_netlist_bad.log; exit 1)
	$(call scan_build,$(CHECKS_DIR)/scan_bad,scan_build_bad)
	$(CHECKS_DIR)/scan_bad/obj/scan_sim $$(cat $(CHECKS_DIR)/scan/lengths.args) > $(LOG_DIR)/scan_sim_bad.log 2>&1; \
	    grep -E "^(chain|SCAN)" $(LOG_DIR)/scan_sim_bad.log
	@if grep -q "^SCAN PASS" $(LOG_DIR)/scan_sim_bad.log || ! grep -q "^SCAN FAIL" $(LOG_DIR)/scan_sim_bad.log; then \
	    echo "scan-sim passed a netlist with a broken chain"; exit 1; fi

# ============================================================================
# Four-state simulation after reset
# ============================================================================

# Icarus does not take the RTL's constant functions that return arrays, so
# the synthesized netlist runs on the kit's four-state cell models
$(CHECKS_DIR)/xsim/xsim.vvp: $(XSIM_NETLIST) tb/parisol_cmp_xsim_tb.sv $(CHECKS_DIR)/sram.v
	mkdir -p $(CHECKS_DIR)/xsim $(LOG_DIR)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s parisol_cmp_xsim_tb -o $@ \
	    tb/parisol_cmp_xsim_tb.sv $(XSIM_NETLIST) $(CHECKS_DIR)/sram.v \
	    $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
	    > $(LOG_DIR)/xsim_build.log 2>&1 || (grep -i error $(LOG_DIR)/xsim_build.log | head; exit 1)

xsim: $(CHECKS_DIR)/xsim/xsim.vvp
	vvp -n $< > $(LOG_DIR)/xsim.log 2>&1; \
	    grep -E "cycles|^XSIM" $(LOG_DIR)/xsim.log; grep -q "^XSIM PASS" $(LOG_DIR)/xsim.log

# rst_n is left floating, so the core domain never leaves X
xsim-bad: $(CHECKS_DIR)/xsim/xsim.vvp
	vvp -n $< +undriven=rst_n > $(LOG_DIR)/xsim_bad.log 2>&1; \
	    grep -E "cycles|^XSIM" $(LOG_DIR)/xsim_bad.log
	@if ! grep -q "^XSIM FAIL" $(LOG_DIR)/xsim_bad.log; then \
	    echo "xsim passed with rst_n undriven"; exit 1; fi

# ============================================================================
# Core-side reset bridge edges
# ============================================================================

# The RTL runs here with the kit's SRAM model, because the bench reads the
# bridge and the front ends' events by hierarchical reference
RESET_EDGES_DIR := $(CHECKS_DIR)/reset_edges

$(RESET_EDGES_DIR)/obj/reset_sim: tb/parisol_cmp_reset_tb.sv $(RTL_FILES) tb/clock_gate_cells.v $(CHECKS_DIR)/sram.v
	mkdir -p $(RESET_EDGES_DIR) $(LOG_DIR)
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --top-module parisol_cmp_reset_tb -Mdir $(RESET_EDGES_DIR)/obj -o reset_sim $^ \
	    > $(LOG_DIR)/reset_edges_build.log 2>&1 || (tail -20 $(LOG_DIR)/reset_edges_build.log; exit 1)

reset-edges: $(RESET_EDGES_DIR)/obj/reset_sim
	$< > $(LOG_DIR)/reset_edges.log 2>&1; \
	    grep "after the clk edge" $(LOG_DIR)/reset_edges.log | head -8; \
	    grep -v "after the clk edge" $(LOG_DIR)/reset_edges.log | grep -E "^(trials|changes|RESET)"; \
	    grep -q "^RESET PASS$$" $(LOG_DIR)/reset_edges.log

# The bridge's own clear is forced low with the pixel reset, so the bench
# must report edges between clk edges and still reach its verdict
reset-edges-bad: $(RESET_EDGES_DIR)/obj/reset_sim
	$< +force_bridge_clear > $(LOG_DIR)/reset_edges_bad.log 2>&1; \
	    grep "^RESET FAIL bridge_core_rst_n" $(LOG_DIR)/reset_edges_bad.log | head -3; \
	    grep -E "^(trials|changes)" $(LOG_DIR)/reset_edges_bad.log
	@if grep -q "^RESET PASS" $(LOG_DIR)/reset_edges_bad.log || ! grep -q "^RESET FAIL$$" $(LOG_DIR)/reset_edges_bad.log \
	        || ! grep -q "^RESET FAIL bridge_core_rst_n" $(LOG_DIR)/reset_edges_bad.log; then \
	    echo "reset-edges passed with the bridge clear forced between clk edges"; exit 1; fi

# ============================================================================
# Bench on a one-line fault of the message buffer
# ============================================================================

# rtl/message_sender.sv frees the message buffer when the last word of a
# message is accepted (send & msg_out_last). With '|' in place of '&' the
# buffer is freed once the first word is accepted, and the outputs differ
# only when a result is offered while a message is part-sent, which the
# bench's test=midstall makes. Here the bench is built from the RTL with that
# one line changed, and test=midstall must fail; sign-off's bench runs the
# same test on the RTL as it stands.
BENCH_MUTANT_DIR := $(CHECKS_DIR)/bench_mutant
BENCH_FILES      := $(shell jq -r '.bench.files[]' design.json)

$(BENCH_MUTANT_DIR)/message_sender.sv: rtl/message_sender.sv
	mkdir -p $(BENCH_MUTANT_DIR)
	sed 's/end else if (send & msg_out_last) begin/end else if (send | msg_out_last) begin/' $< > $@
	@if [ "$$(diff $< $@ | grep -c '^>')" != 1 ]; then \
	    echo "bench-mutant: the line to change was not found once in $<"; rm -f $@; exit 1; fi

$(BENCH_MUTANT_DIR)/obj/bench_sim: $(BENCH_MUTANT_DIR)/message_sender.sv $(filter-out rtl/message_sender.sv,$(RTL_FILES)) \
        $(BENCH_FILES) tb/clock_gate_cells.v $(CHECKS_DIR)/sram.v
	mkdir -p $(BENCH_MUTANT_DIR) $(LOG_DIR)
	verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    --top-module $(shell jq -r '.bench.top' design.json) -Mdir $(BENCH_MUTANT_DIR)/obj -o bench_sim \
	    $(patsubst rtl/message_sender.sv,$(BENCH_MUTANT_DIR)/message_sender.sv,$(RTL_FILES)) \
	    $(BENCH_FILES) tb/clock_gate_cells.v $(CHECKS_DIR)/sram.v \
	    > $(LOG_DIR)/bench_mutant_build.log 2>&1 || (tail -20 $(LOG_DIR)/bench_mutant_build.log; exit 1)

bench-mutant: $(BENCH_MUTANT_DIR)/obj/bench_sim
	$< +test=midstall +period_ns=12.12 > $(LOG_DIR)/bench_mutant.log 2>&1; \
	    grep -E "^(BENCH ERROR|SUMMARY|BENCH FAIL|BENCH PASS)" $(LOG_DIR)/bench_mutant.log | head -6
	@if grep -q "^BENCH PASS" $(LOG_DIR)/bench_mutant.log || ! grep -q "^BENCH FAIL" $(LOG_DIR)/bench_mutant.log \
	        || ! grep -q "^BENCH ERROR" $(LOG_DIR)/bench_mutant.log; then \
	    echo "bench-mutant: test=midstall did not fail with the message buffer freed after the first word"; exit 1; fi
	@echo "bench-mutant: test=midstall failed on the changed line, as it must"

# ============================================================================
# Clock tree figures
# ============================================================================

# One corner a session. SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST, when set,
# give the extracted parasitics of a routed database.
clock-report: $(CLOCK_DB) scripts/report_clock_tree.tcl
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	status=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    $(STAGE_ENV) CHECK_DB=$(CLOCK_DB) CORNER=$$corner REPORT=$(REPORTS_DIR)/clock_tree_$$corner.txt \
	        $(OPENROAD) scripts/report_clock_tree.tcl > $(LOG_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep -q "^clock tree:" $(LOG_DIR)/clock_tree_$$corner.log || tail -5 $(LOG_DIR)/clock_tree_$$corner.log; \
	    cat $(REPORTS_DIR)/clock_tree_$$corner.txt 2>/dev/null; echo; \
	done; \
	exit $$status

# SRAM port 0 against its clock offset: write and read slack of every macro,
# setup at the slow corner and hold at the fast one. The spoiled run scales
# the macros' delays twentyfold and must fail.
# On the final database the views' SPEF of each corner is read.
SRAM_PATH_SPEF = $(if $(findstring 6_final,$(CLOCK_DB)),$(VIEWS_DIR)/$(DESIGN)_$(1).spef)

sram-paths: $(CLOCK_DB) scripts/report_sram_paths.tcl
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    $(STAGE_ENV) CHECK_DB=$(CLOCK_DB) CORNER=$$corner REPORT=$(REPORTS_DIR)/sram_paths_$$corner.txt \
	        SPEF_SLOW=$${SPEF_SLOW:-$(call SRAM_PATH_SPEF,ss_100C_1v60)} SPEF_FAST=$${SPEF_FAST:-$(call SRAM_PATH_SPEF,ff_n40C_1v95)} \
	        $(OPENROAD) scripts/report_sram_paths.tcl > $(LOG_DIR)/sram_paths_$$corner.log 2>&1 || status=1; \
	    grep -q "^sram paths:" $(LOG_DIR)/sram_paths_$$corner.log || tail -5 $(LOG_DIR)/sram_paths_$$corner.log; \
	    cat $(REPORTS_DIR)/sram_paths_$$corner.txt 2>/dev/null; echo; \
	done; \
	exit $$status

sram-paths-bad: $(CLOCK_DB) scripts/report_sram_paths.tcl
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(STAGE_ENV) CHECK_DB=$(CLOCK_DB) CORNER=ss_100C_1v60 SPOIL_SRAM_DELAY=20 \
	    SPEF_SLOW=$${SPEF_SLOW:-$(call SRAM_PATH_SPEF,ss_100C_1v60)} \
	    REPORT=$(REPORTS_DIR)/sram_paths_spoiled.txt \
	    $(OPENROAD) scripts/report_sram_paths.tcl > $(LOG_DIR)/sram_paths_spoiled.log 2>&1; \
	    status=$$?; grep "^sram paths:" $(LOG_DIR)/sram_paths_spoiled.log || tail -5 $(LOG_DIR)/sram_paths_spoiled.log; \
	    if [ $$status -eq 0 ]; then echo "sram-paths passed with the macros' delays scaled twentyfold"; exit 1; fi

# ============================================================================
# SRAM abstract
# ============================================================================

# The run-time SRAM LEF, whose met3 and met4 obstructions along the edges are
# rebuilt from the macro's layout, still covers every met1 to met4 shape of
# that layout; the spoiled copy drops one rebuilt obstruction and must fail.
SRAM_KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
SRAM_ABSTRACT_PYTHON = $(or $(PYTHON_EXE),python3)

sram-abstract: $(PLATFORM_DIR)/config.mk scripts/sram_abstract.py
	mkdir -p $(LOG_DIR)
	$(SRAM_ABSTRACT_PYTHON) scripts/sram_abstract.py check $(PLATFORM_DIR)/sram/$(SRAM).lef $(SRAM_KIT_GDS) \
	    > $(LOG_DIR)/sram_abstract.log 2>&1; status=$$?; cat $(LOG_DIR)/sram_abstract.log; exit $$status

sram-abstract-bad: $(PLATFORM_DIR)/config.mk scripts/sram_abstract.py
	mkdir -p $(LOG_DIR) $(RESULTS_DIR)/spoiled
	$(SRAM_ABSTRACT_PYTHON) scripts/sram_abstract.py spoil $(PLATFORM_DIR)/sram/$(SRAM).lef $(RESULTS_DIR)/spoiled/$(SRAM).lef
	$(SRAM_ABSTRACT_PYTHON) scripts/sram_abstract.py check $(RESULTS_DIR)/spoiled/$(SRAM).lef $(SRAM_KIT_GDS) \
	    > $(LOG_DIR)/sram_abstract_spoiled.log 2>&1; status=$$?; tail -2 $(LOG_DIR)/sram_abstract_spoiled.log; \
	    if [ $$status -eq 0 ]; then echo "sram-abstract passed on an abstract missing an obstruction"; exit 1; fi

# ============================================================================
# Test and reset trees
# ============================================================================

# Sign-off's two modes at the slow corner on placement estimates. The check
# fails on any slew, capacitance or fanout violation.
check-test-nets: $(TEST_NET_DB) scripts/check_test_nets.tcl
	mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	status=0; \
	for mode in func shift; do \
	    $(STAGE_ENV) CHECK_DB=$(TEST_NET_DB) MODE=$$mode REPORT=$(REPORTS_DIR)/test_nets_$$mode.txt \
	        $(OPENROAD) scripts/check_test_nets.tcl > $(LOG_DIR)/test_nets_$$mode.log 2>&1 || status=1; \
	    grep "^test nets:" $(LOG_DIR)/test_nets_$$mode.log || tail -5 $(LOG_DIR)/test_nets_$$mode.log; \
	done; \
	exit $$status

# A copy whose first scan_en leaf takes the loads of the next hundred must
# fail
check-test-nets-bad: $(TEST_NET_DB) scripts/check_test_nets.tcl scripts/spoil_test_nets.tcl
	mkdir -p $(CHECKS_DIR)/spoiled $(LOG_DIR)
	$(STAGE_ENV) CHECK_DB=$(TEST_NET_DB) SPOILED_DB=$(CHECKS_DIR)/spoiled/test_nets.odb \
	    $(OPENROAD) scripts/spoil_test_nets.tcl > $(LOG_DIR)/spoil_test_nets.log 2>&1 \
	    || (tail -5 $(LOG_DIR)/spoil_test_nets.log; exit 1)
	@if $(STAGE_ENV) CHECK_DB=$(CHECKS_DIR)/spoiled/test_nets.odb MODE=shift REPORT=$(CHECKS_DIR)/spoiled/test_nets.txt \
	        $(OPENROAD) scripts/check_test_nets.tcl > $(LOG_DIR)/test_nets_bad.log 2>&1; then \
	    echo "check-test-nets passed the spoiled copy"; exit 1; \
	fi
	grep "^test nets:" $(LOG_DIR)/test_nets_bad.log

# ============================================================================
# Layout rules
# ============================================================================

check-rules: $(RULES_DB) scripts/check_rules.tcl
	mkdir -p $(LOG_DIR)
	$(STAGE_ENV) CHECK_DB=$(RULES_DB) $(OPENROAD) scripts/check_rules.tcl > $(LOG_DIR)/check_rules.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|NOTE)|^rule check|rror" $(LOG_DIR)/check_rules.log; exit $$status

# Each spoiled copy breaks one rule, and the check must fail on every one
check-rules-bad: $(RULES_DB) scripts/check_rules.tcl scripts/spoil_rules.tcl
	mkdir -p $(CHECKS_DIR)/spoiled $(LOG_DIR)
	for spoil in track trunk padding; do \
	    $(STAGE_ENV) CHECK_DB=$(RULES_DB) SPOIL=$$spoil SPOILED_DB=$(CHECKS_DIR)/spoiled/$$spoil.odb \
	        $(OPENROAD) scripts/spoil_rules.tcl > $(LOG_DIR)/spoil_rules_$$spoil.log 2>&1 \
	        || (tail -5 $(LOG_DIR)/spoil_rules_$$spoil.log; exit 1) || exit 1; \
	    if $(STAGE_ENV) CHECK_DB=$(CHECKS_DIR)/spoiled/$$spoil.odb $(OPENROAD) scripts/check_rules.tcl \
	            > $(LOG_DIR)/check_rules_$$spoil.log 2>&1; then \
	        echo "check-rules passed the $$spoil copy"; exit 1; \
	    fi; \
	    echo "$$spoil copy:"; grep "^FAIL" $(LOG_DIR)/check_rules_$$spoil.log; \
	done
