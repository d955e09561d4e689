# Transport stream multiplexer

TOP := tsmux

# Configuration
# CONFIG names the sign-off configuration: the block at 48 programs (tsmux)
# or its derivative at 64 programs (tsmux_p64). A derivative reads a copy of
# the package sized by scripts/derive_programs.py, and keeps its results,
# records and tables apart from the block's.
CONFIG ?= tsmux
ifeq ($(wildcard signoff/$(CONFIG).toml),)
$(error CONFIG=$(CONFIG) has no signoff/$(CONFIG).toml)
endif
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

# Clock periods and limits
# The configuration's modes set them, and every tool and check takes them
# from the environment.
CONFIG_VARS := $(shell python3 scripts/config_vars.py $(SIGNOFF_CONFIG))
ifeq ($(CONFIG_VARS),)
$(error $(SIGNOFF_CONFIG) sets no clock variables)
endif
$(foreach pair,$(CONFIG_VARS),$(eval export $(pair)))
SETTINGS := flow/settings.tcl
RESULTS := build/$(CONFIG)
LOGS := $(RESULTS)/logs
CHECKS_DIR := build/checks/$(CONFIG)
BLOCK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DERIVED_PROGRAMS_tsmux_p64 := 64
DERIVED_PROGRAMS := $(DERIVED_PROGRAMS_$(CONFIG))
ifeq ($(DERIVED_PROGRAMS),)
DESIGN := design.json
RTL := $(BLOCK_RTL)
RECORDS := runs
GENERATED := doc/generated
else
DESIGN := $(RESULTS)/design.json
RTL := $(patsubst rtl/tsmux_pkg.sv,$(RESULTS)/rtl/tsmux_pkg.sv,$(BLOCK_RTL))
RECORDS := runs/$(CONFIG)
GENERATED := doc/generated/$(CONFIG)
endif
FUNC_SDC := constraints/func.sdc

include tools/tools.mk

export FLOW_RESULTS := $(RESULTS)
PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan place cts route eco gds views signoff \
	function equivalence early floorplan-check floorplan-check-case image ci clean \
	check-xprop check-xprop-netlist check-scan-shift check-clocks check-gray-spread \
	check-vt-share check-utilization check-spares check-views checks \
	check-xprop-case check-scan-shift-case check-clocks-case check-gray-spread-case \
	check-vt-share-case check-utilization-case check-spares-case check-views-case check-cases programs programs-case derive \
	clock-report clock-report-case timing-exceptions timing-exceptions-case \
	records cell-classes sram-margin worst-paths worst-paths-case \
	mutant-proofs mutant-proofs-case log-warnings log-warnings-case derivative-function

all: place

# Sources of a derivative
derive: $(DESIGN)

ifneq ($(DERIVED_PROGRAMS),)
$(RESULTS)/rtl/tsmux_pkg.sv $(RESULTS)/design.json &: rtl/tsmux_pkg.sv design.json scripts/derive_programs.py
	@echo "== sources at $(DERIVED_PROGRAMS) programs"
	python3 scripts/derive_programs.py --programs $(DERIVED_PROGRAMS) --out $(RESULTS)
endif

# Synthesis
synth: $(RESULTS)/synth.v

$(RESULTS)/synth.v: $(RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)
	@mkdir -p $(LOGS)
	@echo "== synthesis"
	$(SYNTHESIZE) $(TOP) $(FUNC_SDC) $(RESULTS) $(RTL) 2>&1 | tee $(LOGS)/synth.log

# Floorplan, power grid and scan
floorplan: $(RESULTS)/grid.odb
pdn: $(RESULTS)/grid.odb
scan: $(RESULTS)/scan.odb

$(RESULTS)/floorplan.odb: $(RESULTS)/synth.v flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS)
	@echo "== floorplan"
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(RESULTS)/grid.odb: $(RESULTS)/floorplan.odb flow/pdn.tcl $(SETTINGS)
	@echo "== power grid"
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(RESULTS)/scan.odb: $(RESULTS)/grid.odb flow/scan_stitch.tcl flow/clock_trace.tcl $(SETTINGS)
	@echo "== scan chains"
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/scan.log

# Placement
place: $(RESULTS)/place.odb

$(RESULTS)/place.odb $(RESULTS)/place.def $(RESULTS)/place.v &: $(RESULTS)/scan.odb flow/place.tcl flow/spares.tcl flow/scan_enable_tree.tcl $(FUNC_SDC) $(SETTINGS)
	@echo "== placement"
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Clock trees
BACKEND_TCL := flow/load_corners.tcl flow/stage_report.tcl $(SETTINGS) $(FUNC_SDC) constraints/shift.sdc tools/tools.mk
cts: $(RESULTS)/cts.odb

$(RESULTS)/cts.odb $(RESULTS)/cts.def &: $(RESULTS)/place.odb flow/cts.tcl flow/scan_order.tcl flow/clock_trace.tcl tools/tools.mk $(BACKEND_TCL)
	@echo "== clock trees"
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Routing
route: $(RESULTS)/route.odb

$(RESULTS)/route.odb $(RESULTS)/route.def &: $(RESULTS)/cts.odb flow/route.tcl $(BACKEND_TCL)
	@echo "== routing"
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Timing ECO on the routed design
eco: $(RESULTS)/eco.odb

$(RESULTS)/eco.odb $(RESULTS)/eco.def &: $(RESULTS)/route.odb flow/eco.tcl $(BACKEND_TCL)
	@echo "== timing ECO"
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# Hand-off views
FINAL_VIEWS := $(addprefix $(RESULTS)/,final.odb final.def final.v final_pg.v tsmux.lef \
	tsmux_slow.spef tsmux_fast.spef tsmux_func.sdc tsmux_shift.sdc gds_inputs.txt)
views: $(RESULTS)/final.gds $(RESULTS)/tsmux_slow.lib $(RESULTS)/tsmux_fast.lib
gds: $(RESULTS)/final.gds

$(FINAL_VIEWS) &: $(RESULTS)/eco.odb flow/finish.tcl $(BACKEND_TCL)
	@echo "== final views"
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(RESULTS)/tsmux_%.lib: $(RESULTS)/final.odb $(RESULTS)/tsmux_%.spef flow/timing_view.tcl $(SETTINGS) $(FUNC_SDC)
	@echo "== Liberty view, $* corner"
	FLOW_CORNER=$* $(LAYOUT) flow/timing_view.tcl 2>&1 | tee $(LOGS)/timing_view_$*.log

$(RESULTS)/final.gds: $(RESULTS)/final.def $(RESULTS)/gds_inputs.txt flow/gds.py
	@echo "== GDS merge"
	$(PYTHON_EXE) flow/gds.py $(RESULTS)/final.def $(RESULTS)/gds_inputs.txt $@ 2>&1 | tee $(LOGS)/gds.log

# Sign-off: the command on every check, then the project's own checks
signoff: views $(RESULTS)/synth.v
	@echo "== sign-off"
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) --no-print-directory checks check-cases || status=1; \
	$(MAKE) --no-print-directory records || status=1; \
	exit $$status

# Run records of the routed layout and its sign-off run
records: cell-classes sram-margin worst-paths worst-paths-case

cell-classes: $(RESULTS)/final.odb $(RESULTS)/synth.v $(RESULTS)/tsmux_fast.spef
	@echo "== cells by class"
	CLASS_DB=$(RESULTS)/final.odb CLASS_NETLIST=$(RESULTS)/synth.v CLASS_SPEF=$(RESULTS)/tsmux_fast.spef \
	  CLASS_OUT=$(RECORDS)/cell_classes.csv $(LAYOUT) scripts/count_cell_classes.tcl 2>&1 | tee $(LOGS)/cell_classes.log

SRAM_MARGIN_DIR := $(CHECKS_DIR)/sram_margin
sram-margin:
	@echo "== SRAM path margins, $(SIGNOFF_RUN)"
	@rm -rf $(SRAM_MARGIN_DIR) && mkdir -p $(SRAM_MARGIN_DIR)
	for corner in SS TT FF; do \
	  SRAM_CORNER=$$corner SRAM_OUT=$(SRAM_MARGIN_DIR)/$$corner.tsv SRAM_DEF=$(SIGNOFF_RUN)/layout/final.def \
	    SRAM_SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef $(LAYOUT) scripts/report_sram_margin.tcl \
	    > $(SRAM_MARGIN_DIR)/$$corner.log 2>&1 || { tail -5 $(SRAM_MARGIN_DIR)/$$corner.log; exit 1; }; \
	  grep "^sram margin" $(SRAM_MARGIN_DIR)/$$corner.log; \
	done
	python3 scripts/sram_margin_table.py --run $(SIGNOFF_RUN) --out $(RECORDS)/sram_margin.rst $(SRAM_MARGIN_DIR)/SS.tsv \
	  $(SRAM_MARGIN_DIR)/TT.tsv $(SRAM_MARGIN_DIR)/FF.tsv

# Path reports come from the sign-off timer itself. The router's timer took
# other reference registers for the port budgets, which moved the worst
# setup slack at the fast corner by 17 ps, and without a setting of its own
# its stage delays put the worst setup slack 1.8 ps off.
PATHS_TIMER := openroad -no_splash -no_init -exit
WORST_PATHS_DIR := $(CHECKS_DIR)/worst_paths
WORST_PATHS = python3 scripts/worst_paths.py --run $(SIGNOFF_RUN) --timer "$(PATHS_TIMER)" --work $(WORST_PATHS_DIR)

worst-paths:
	@echo "== worst paths, $(SIGNOFF_RUN)"
	$(WORST_PATHS) --notes $(RECORDS)/path_notes.toml --out $(RECORDS)/worst_paths.rst

# The notes case takes the sessions of the last worst-paths run where their
# inputs are the same, and runs them again otherwise.
WORST_PATHS_CASE_OUT := $(WORST_PATHS_DIR)/case
WORST_PATHS_CASE_MISSES := 'unexpected set_timing_derate at tests/cases/worst_paths_extra_derate.sdc:9' \
	'error: func.setup.core_to_pkt: path ' 'note func.setup.core_to_pkt 1 of tests/cases/worst_paths_stale_note.toml'
worst-paths-case:
	@echo "== worst paths with tests/cases/worst_paths_extra_derate.sdc and worst_paths_stale_note.toml, which must fail"
	@mkdir -p $(WORST_PATHS_CASE_OUT)
	$(call expect_failure,$(WORST_PATHS) --draft $(WORST_PATHS_CASE_OUT)/derate.rst \
	  --sdc func=tests/cases/worst_paths_extra_derate.sdc | tee $(WORST_PATHS_CASE_OUT)/derate.log)
	$(call expect_failure,$(WORST_PATHS) --draft $(WORST_PATHS_CASE_OUT)/notes.rst --reuse \
	  --notes $(RECORDS)/path_notes.toml --notes tests/cases/worst_paths_stale_note.toml | tee $(WORST_PATHS_CASE_OUT)/notes.log)
	@for miss in $(WORST_PATHS_CASE_MISSES); do \
	  grep -qF "$$miss" $(WORST_PATHS_CASE_OUT)/derate.log $(WORST_PATHS_CASE_OUT)/notes.log || { echo "Error: the report did not say: $$miss"; exit 1; }; \
	done; \
	echo "The report named every fault of the case"

# Checks
function: $(DESIGN)
	@echo "== function: lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-$(CONFIG)

EQUIVALENCE_DIR := $(RESULTS)/equivalence
equivalence: $(RESULTS)/place.v
	@echo "== equivalence of the placed netlist with the RTL"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/ref
	$(REFERENCE) --findings $(EQUIVALENCE_DIR)/ref/findings.txt -o $(EQUIVALENCE_DIR)/ref/ref.v $(RTL) 2>&1 | tee $(LOGS)/reference.log
	$(EQUIVALENCE_JOB) $(EQUIVALENCE_DIR) $(RESULTS)/place.v $(RESULTS)/synth_stages
	logs="$$(realpath $(LOGS))" && cd "$$(realpath $(EQUIVALENCE_DIR))" && $(EQUIVALENCE) 2>&1 | tee "$$logs/equivalence.log"

# Equivalence proofs of the mutants that survive the bench
MUTANT_BUDGET ?= 300
PROVE_MUTANTS = python3 scripts/prove_mutants.py --design $(DESIGN) --netlist $(RESULTS)/synth.v --stages $(RESULTS)/synth_stages \
	--reference "$(MUTANT_REFERENCE)" --unit-synthesize "$(UNIT_SYNTHESIZE)" --job "$(MUTANT_JOB)" \
	--check "$(EQUIVALENCE)" --verdict "$(MUTANT_VERDICT)" --budget $(MUTANT_BUDGET)

mutant-proofs: $(RESULTS)/synth.v
	@echo "== equivalence proofs of the surviving mutants"
	@mkdir -p $(LOGS)
	$(PROVE_MUTANTS) --list scripts/mutants.toml --out $(RESULTS)/mutant_proofs 2>&1 | tee $(LOGS)/mutant_proofs.log

early: $(RESULTS)/place.def
	@echo "== early sign-off of the placed design"
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(RESULTS)/place.def

floorplan-check: $(RESULTS)/place.odb
	@echo "== floorplan and scan targets"
	$(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/floorplan_check.log

# Show the check failing on a layout with known faults
# The log must also name the unstitched flops, an ordinary one and a spare
# in use, so that the idle spares' class cannot hide either.
FLOORPLAN_CASE_MISSES := 'scan flops are on a chain ([1-9][0-9]* others off' 'every spare flop in use is on a chain (1 off, such as spare_0_scan_flop)' \
	'ing_tvalid (east)' 'routes signals up to level 8'
floorplan-check-case: $(RESULTS)/place.odb
	@echo "== floorplan check on tests/cases/floorplan_faults.tcl, which must fail"
	@if FLOW_CHECK_CASE=tests/cases/floorplan_faults.tcl $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/floorplan_case.log; then \
	  echo "Error: the check passed a layout with known faults"; exit 1; \
	else \
	  echo "The check failed as it must"; \
	fi
	@for miss in $(FLOORPLAN_CASE_MISSES); do \
	  grep -q "^FAIL .*$$miss" $(LOGS)/floorplan_case.log || { echo "Error: the check did not report: $$miss"; exit 1; }; \
	done; \
	echo "The check reported every fault of the case"

image: $(RESULTS)/final.def
	@echo "== layout picture"
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/draw_layout.tcl 2>&1 | tee $(LOGS)/image.log
	python3 scripts/shrink_png.py $(RESULTS)/reports/layout.png doc/images/$(CONFIG)_layout.png
	@if [ -f $(RESULTS)/final.def ]; then \
	  echo "== spare cell map"; \
	  rm -f $(RESULTS)/reports/spares.png; \
	  QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init scripts/draw_spares.tcl 2>&1 | tee $(LOGS)/spares_image.log; \
	  python3 scripts/shrink_png.py $(RESULTS)/reports/spares.png doc/images/$(CONFIG)_spares.png; \
	fi

# Own checks
# The final netlist and the routed layout take over from the placed ones as
# the flow reaches them.
FINAL_NETLIST := $(firstword $(wildcard $(RESULTS)/final.v) $(RESULTS)/place.v)

check-xprop: $(DESIGN)
	@echo "== unknown control outputs after reset, RTL"
	python3 scripts/check_xprop.py --design $(DESIGN) --out $(CHECKS_DIR)/xprop_rtl

check-xprop-netlist: $(FINAL_NETLIST)
	@echo "== unknown control outputs after reset, $(FINAL_NETLIST)"
	python3 scripts/check_xprop.py --design $(DESIGN) --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/xprop_netlist

check-scan-shift: $(FINAL_NETLIST) $(RESULTS)/reports/scan_chains.txt
	@echo "== scan shift through every chain of $(FINAL_NETLIST)"
	python3 scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) --chains $(RESULTS)/reports/scan_chains.txt \
	  --out $(CHECKS_DIR)/scan_shift

check-clocks:
	@echo "== clock insertion, skew and slew"
	CHECK_OUT=$(CHECKS_DIR)/clocks $(LAYOUT) scripts/check_clocks.tcl

check-gray-spread:
	@echo "== Gray count arrival spread"
	CHECK_OUT=$(CHECKS_DIR)/gray_spread $(LAYOUT) scripts/check_gray_spread.tcl

check-vt-share:
	@echo "== SLVT share of the final netlist"
	python3 scripts/check_vt_share.py $(RESULTS)/final.v

check-utilization: $(RESULTS)/synth.v $(RESULTS)/floorplan.odb
	@echo "== starting utilization"
	python3 scripts/check_utilization.py --netlist $(RESULTS)/synth.v --def $(RESULTS)/floorplan.def

# Spare cells of the routed layout
# The record also gives the spares' power, from the sign-off run's table.
check-spares:
	@echo "== spare cells of $(RESULTS)/final.odb"
	@mkdir -p $(LOGS)
	SPARE_RECORD=$(RECORDS)/spare_cells.rst SPARE_POWER=$(SIGNOFF_RUN)/power/instances.tsv \
	  $(LAYOUT) scripts/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log

VIEWS_CHECK_OUT := $(CHECKS_DIR)/views
check-views:
	@echo "== hand-off views in $(RESULTS)"
	python3 scripts/check_views.py --views $(RESULTS) --layout "$(LAYOUT)" --out $(VIEWS_CHECK_OUT)

# Clock insertion and skew at every mode and corner, and the coverage of
# every timing exception, on the layout and parasitics of a sign-off run
SIGNOFF_RUN ?= build/signoff/$(CONFIG)
CLOCK_REPORT_OUT ?= $(CHECKS_DIR)/clock_report
TIMING_REPORT = python3 scripts/timing_report.py --layout "$(LAYOUT)" --run $(SIGNOFF_RUN)

clock-report:
	@echo "== clock insertion and skew, $(SIGNOFF_RUN)"
	$(TIMING_REPORT) skew --out $(CLOCK_REPORT_OUT) --publish --records $(RECORDS) --generated $(GENERATED)

timing-exceptions:
	@echo "== timing exception coverage, $(SIGNOFF_RUN)"
	$(TIMING_REPORT) exceptions --out $(CLOCK_REPORT_OUT) --publish --records $(RECORDS) --generated $(GENERATED)

# Warnings of the synthesis and layout logs
# Every warning must be listed for its log in tools/warnings.rst.
FLOW_LOGS := synth floorplan pdn scan place cts route eco finish timing_view_slow timing_view_fast gds

log-warnings:
	@echo "== warnings of the flow logs in $(LOGS)"
	$(LOG_WARNINGS) $(foreach log,$(FLOW_LOGS),$(LOGS)/$(log).log)

# The mutant proofs answer the survivors of both configurations' mutant
# tables, each on its own netlist.
CHECKS := check-xprop check-xprop-netlist check-scan-shift check-clocks check-gray-spread check-vt-share check-utilization \
	check-spares check-views clock-report timing-exceptions mutant-proofs log-warnings
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of $(words $(CHECKS)) failed"; \
	test $$failed -eq 0

# Show each check failing on a known bad input
# A case target passes only when its check fails.
define expect_failure
	@if $(1); then \
	  echo "Error: the check passed a known bad input"; exit 1; \
	else \
	  echo "The check failed as it must"; \
	fi
endef

check-xprop-case:
	@echo "== xprop on tests/cases/xprop_unreset_valid.v, which must fail"
	$(call expect_failure,python3 scripts/check_xprop.py --netlist tests/cases/xprop_unreset_valid.v --out build/checks/xprop_case)

check-scan-shift-case:
	@echo "== scan shift on tests/cases/scan_shift_faults.v, which must fail"
	$(call expect_failure,python3 scripts/check_scan_shift.py --netlist tests/cases/scan_shift_faults.v --chains tests/cases/scan_shift_chains.txt --out build/checks/scan_shift_case)

check-clocks-case:
	@echo "== clock check with tests/cases/clocks_late_sink.tcl, which must fail"
	$(call expect_failure,CHECK_CASE=tests/cases/clocks_late_sink.tcl CHECK_OUT=build/checks/clocks_case $(LAYOUT) scripts/check_clocks.tcl)

check-gray-spread-case:
	@echo "== Gray spread with tests/cases/gray_spread_late_bit.tcl, which must fail"
	$(call expect_failure,CHECK_CASE=tests/cases/gray_spread_late_bit.tcl CHECK_OUT=build/checks/gray_spread_case $(LAYOUT) scripts/check_gray_spread.tcl)

check-vt-share-case:
	@echo "== SLVT share of tests/cases/vt_share_slvt_heavy.v, which must fail"
	$(call expect_failure,python3 scripts/check_vt_share.py tests/cases/vt_share_slvt_heavy.v)

check-utilization-case:
	@echo "== utilization of tests/cases/utilization_small_core.def, which must fail"
	$(call expect_failure,python3 scripts/check_utilization.py --netlist tests/cases/utilization_small_core.v --def tests/cases/utilization_small_core.def)

# The log must also name every fault of the case, so that a run that fails
# for another reason does not count.
SPARES_CASE_OUT := $(CHECKS_DIR)/spares_case
SPARES_CASE_MISSES := 'spare listed by placement is in the layout' 'keeps its place, cell and orientation (1 moved' \
	'fixed in place (1 not locked' 'kept from the repairs (1 not' 'kind xor2 (XOR2x1_ASAP7_75t_R): no idle spare' \
	'kind nand2 .* largest distance [2-9][0-9]\.' 'spare area .* is 0\.' 'bit_alt_0 is not beside' \
	'every row of the power table parses (1 do not' 'power table holds 0 spare rows'
check-spares-case:
	@echo "== spare check with tests/cases/spares_faults.tcl and spares_power_faults.tsv, which must fail"
	@mkdir -p $(SPARES_CASE_OUT)
	$(call expect_failure,SPARE_CASE=tests/cases/spares_faults.tcl SPARE_POWER=tests/cases/spares_power_faults.tsv $(LAYOUT) scripts/check_spares.tcl | tee $(SPARES_CASE_OUT)/check.log)
	@for miss in $(SPARES_CASE_MISSES); do \
	  grep -q "^FAIL .*$$miss" $(SPARES_CASE_OUT)/check.log || { echo "Error: the check did not report: $$miss"; exit 1; }; \
	done; \
	echo "The check reported every fault of the case"

VIEWS_CASE_OUT := build/checks/views_case
VIEWS_CASE_MISSES := 'ing_tdata\[5\] is on M5' 'ing_tdata\[5\] should be on the west edge' 'egr_tvalid is on M3' \
	'source reads or runs another file' 'read_sdc reads or runs another file' 'port ing_tvalid_n is not a port' \
	'clock clk_eg is not created' 'is not faster at the fast corner'
check-views-case:
	@echo "== views check with tests/cases/views_faults.toml, which must fail"
	@mkdir -p $(VIEWS_CASE_OUT)
	$(call expect_failure,python3 scripts/check_views.py --views $(RESULTS) --layout "$(LAYOUT)" --case tests/cases/views_faults.toml --out $(VIEWS_CASE_OUT) | tee $(VIEWS_CASE_OUT)/check.log)
	@for miss in $(VIEWS_CASE_MISSES); do \
	  grep -q "^FAIL .*$$miss" $(VIEWS_CASE_OUT)/check.log || { echo "Error: the check did not report: $$miss"; exit 1; }; \
	done; \
	echo "The check reported every fault of the case"

# Each case must also report its own faults, so that a failure for another
# reason does not count.
clock-report-case:
	@echo "== clock report with tests/cases/clock_report_late_sink.tcl, which must fail"
	@mkdir -p $(CLOCK_REPORT_OUT)/skew_case
	$(call expect_failure,$(TIMING_REPORT) skew --modes func --corners SS --case tests/cases/clock_report_late_sink.tcl --out $(CLOCK_REPORT_OUT)/skew_case | tee $(CLOCK_REPORT_OUT)/skew_case/report.log)
	@for miss in 'over the limit: func slow skew clk_pkt' 'over the limit: func slow crossing_registers clk_core clk_pkt' \
	  'over the limit: func slow crossing_gate clk_pkt clk_core' 'over the limit: func slow sram_offset clk_pkt'; do \
	  grep -q "$$miss" $(CLOCK_REPORT_OUT)/skew_case/report.log || { echo "Error: the report did not say: $$miss"; exit 1; }; \
	done; \
	echo "The report named every fault of the case"

timing-exceptions-case:
	@echo "== exception coverage with tests/cases/clock_report_stale_exception.tcl, which must fail"
	@mkdir -p $(CLOCK_REPORT_OUT)/exceptions_case
	$(call expect_failure,$(TIMING_REPORT) exceptions --modes func --case tests/cases/clock_report_stale_exception.tcl --out $(CLOCK_REPORT_OUT)/exceptions_case | tee $(CLOCK_REPORT_OUT)/exceptions_case/report.log)
	@for miss in 'clock_report_stale_exception.tcl:6 covers no endpoint' 'does not list the exception |func cut hold'; do \
	  grep -qF "$$miss" $(CLOCK_REPORT_OUT)/exceptions_case/report.log || { echo "Error: the report did not say: $$miss"; exit 1; }; \
	done; \
	echo "The report named every fault of the case"

# The log must also show both differences, so that a run that fails for
# another reason does not count.
mutant-proofs-case: $(RESULTS)/synth.v
	@echo "== mutant proofs on tests/cases/mutant_caught.toml, which must fail"
	@mkdir -p $(RESULTS)/mutant_proofs_case
	$(call expect_failure,$(PROVE_MUTANTS) --list tests/cases/mutant_caught.toml --out $(RESULTS)/mutant_proofs_case | tee $(RESULTS)/mutant_proofs_case/proofs.log)
	@for miss in 'mutant 6: not equivalent on packetizer' 'mutant 30: not equivalent, at port ing_tready' \
	  '2 expected equivalent and not proved, 0 runs failed'; do \
	  grep -qF "$$miss" $(RESULTS)/mutant_proofs_case/proofs.log || { echo "Error: the proofs did not say: $$miss"; exit 1; }; \
	done; \
	echo "The proofs found both differences of the case"

# The case is read as the routing log. Its check must also name both faults,
# so that a run that fails for another reason does not count.
LOG_WARNINGS_CASE_OUT := build/checks/log_warnings_case
log-warnings-case:
	@echo "== log warnings on tests/cases/log_warnings_unlisted.log, which must fail"
	@mkdir -p $(LOG_WARNINGS_CASE_OUT)
	$(call expect_failure,$(LOG_WARNINGS) route.log=tests/cases/log_warnings_unlisted.log | tee $(LOG_WARNINGS_CASE_OUT)/check.log)
	@for miss in 'CASE-0001 is not listed for route.log' 'a warning of no known form'; do \
	  grep -qF "$$miss" $(LOG_WARNINGS_CASE_OUT)/check.log || { echo "Error: the check did not report: $$miss"; exit 1; }; \
	done; \
	echo "The check reported both faults of the case"

CHECK_CASES := check-xprop-case check-scan-shift-case check-clocks-case check-gray-spread-case check-vt-share-case check-utilization-case \
	check-spares-case check-views-case clock-report-case timing-exceptions-case mutant-proofs-case log-warnings-case
check-cases:
	@failed=0; \
	for case in $(CHECK_CASES); do \
	  $(MAKE) --no-print-directory $$case || failed=$$((failed + 1)); \
	done; \
	echo "check cases: $$failed of $(words $(CHECK_CASES)) failed"; \
	test $$failed -eq 0

# Other program counts
# Each count of PROGRAMS gets the workload and pcr runs and its own synthesis.
# The planned 64 programs are the derivative, CONFIG=tsmux_p64.
PROGRAMS := 56
PROGRAMS_DIR := build/programs

programs:
	@failed=0; \
	for count in $(PROGRAMS); do \
	  $(MAKE) --no-print-directory programs-$$count || failed=$$((failed + 1)); \
	done; \
	echo "programs: $$failed of $(words $(PROGRAMS)) counts failed"; \
	test $$failed -eq 0

programs-%: $(PROGRAMS_DIR)/synth_%/synth.v
	@echo "== bench runs and cell count at $* programs"
	python3 scripts/check_programs.py --programs $* --netlist $< --out $(PROGRAMS_DIR)/bench_$* \
	  --simulator-options="$(BENCH_OPTIONS)"

PROGRAMS_NETLISTS = $(foreach count,$(PROGRAMS),$(PROGRAMS_DIR)/synth_$(count)/synth.v)
$(PROGRAMS_NETLISTS): $(PROGRAMS_DIR)/synth_%/synth.v: $(RTL) $(FUNC_SDC) tools/synth.tcl $(SETTINGS)
	@mkdir -p $(@D)
	@echo "== synthesis at $* programs"
	SYNTH_PARAMETERS=NUM_PROGRAMS=$* $(SYNTHESIZE) $(TOP) $(FUNC_SDC) $(@D) $(RTL) 2>&1 | tee $(@D)/synth.log

programs-case:
	@echo "== program count check on tests/cases/programs_low_egress.log, which must fail"
	$(call expect_failure,python3 scripts/check_programs.py --programs 56 --log workload=tests/cases/programs_low_egress.log --out build/checks/programs_case)

# Planted fault of the bench's PCR check
# A copy of the RTL with tests/faults/egress_late_departure.patch sends every
# packet one clk_eg cycle late. Its pcr run at the 900 MHz grade's 1.111 ns
# must fail on a PCR behind departure. The released stamper already puts some
# PCRs more than a clk_eg cycle ahead of departure at that period, so errors
# ahead of departure do not count here.
PCR_CASE_OUT := build/checks/pcr_case
PCR_CASE_RUN := +test=pcr +seed=2 +period_ns=1.111 +pcr_errors
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

.PHONY: bench-pcr-case
bench-pcr-case:
	@echo "== pcr run at 1.111 ns with every departure one clk_eg cycle late, which must fail"
	@test -n "$(KIT_MODELS)" || { echo "Error: no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	rm -rf $(PCR_CASE_OUT)
	mkdir -p $(PCR_CASE_OUT)
	cp --parents $(BLOCK_RTL) $(PCR_CASE_OUT)
	patch -p1 -d $(PCR_CASE_OUT) < tests/faults/egress_late_departure.patch
	printf '%s\n' $(addprefix $(PCR_CASE_OUT)/,$(BLOCK_RTL)) tb/macros/*.sv $(BENCH_FILES) $(KIT_MODELS) \
	  > $(PCR_CASE_OUT)/sources.f
	$(SIMULATE) tsmux_tb $(PCR_CASE_OUT)/sources.f $(BENCH_OPTIONS) $(PCR_CASE_RUN) > $(PCR_CASE_OUT)/pcr.log 2>&1 || true
	@grep -E 'run pcr|ERROR|PCR errors|PCRs outside|^BENCH' $(PCR_CASE_OUT)/pcr.log | head -n 12
	@if grep -q '^BENCH FAIL' $(PCR_CASE_OUT)/pcr.log && grep -q 'PCR flags .* behind departure' $(PCR_CASE_OUT)/pcr.log; then \
	  echo "The PCR check failed on a PCR behind departure, as it must"; \
	else \
	  echo "Error: no PCR behind departure failed the run, log in $(PCR_CASE_OUT)/pcr.log"; exit 1; \
	fi

# Cases of streams that a reset leaves late
# The bench lists hold the late_streams run. This target runs it alone at 48
# and 64 programs, each on a copy of the package sized by
# scripts/derive_programs.py, and fails when either fails. Both counts run at
# once under make -j2.
LATE_CASE_OUT := build/checks/late_case
LATE_CASE_RUN := +test=late_streams +seed=1
LATE_CASE_COUNTS := 48 64

.PHONY: bench-late-case
bench-late-case: $(addprefix bench-late-case-,$(LATE_CASE_COUNTS))
	@failed=0; \
	for count in $(LATE_CASE_COUNTS); do \
	  log=$(LATE_CASE_OUT)/$$count/late_streams.log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "late_streams at $$count programs: PASS"; \
	  else \
	    echo "late_streams at $$count programs: FAIL, log in $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

bench-late-case-%:
	@echo "== late_streams run at $* programs"
	@test -n "$(KIT_MODELS)" || { echo "Error: no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	rm -rf $(LATE_CASE_OUT)/$*
	python3 scripts/derive_programs.py --programs $* --out $(LATE_CASE_OUT)/$*
	printf '%s\n' $(patsubst rtl/tsmux_pkg.sv,$(LATE_CASE_OUT)/$*/rtl/tsmux_pkg.sv,$(BLOCK_RTL)) tb/macros/*.sv \
	  $(BENCH_FILES) $(KIT_MODELS) > $(LATE_CASE_OUT)/$*/sources.f
	$(SIMULATE) tsmux_tb $(LATE_CASE_OUT)/$*/sources.f $(BENCH_OPTIONS) $(LATE_CASE_RUN) \
	  > $(LATE_CASE_OUT)/$*/late_streams.log 2>&1 || true
	@grep -E 'run late_streams|ERROR|^BENCH' $(LATE_CASE_OUT)/$*/late_streams.log | head -n 16

# Cases of dues beside late streams
# The late_dues run holds two cases: an egress reset beside two busy streams
# at a rate sum of 63,527, and packetizer resets that lose jobs after their
# release. This target runs it at 48 and 64 programs, as bench-late-case
# does, and fails when either fails.
LATE_DUES_CASE_OUT := build/checks/late_dues_case
LATE_DUES_CASE_RUN := +test=late_dues +seed=1
LATE_DUES_CASE_COUNTS := 48 64

.PHONY: bench-late-dues-case
bench-late-dues-case: $(addprefix bench-late-dues-case-,$(LATE_DUES_CASE_COUNTS))
	@failed=0; \
	for count in $(LATE_DUES_CASE_COUNTS); do \
	  log=$(LATE_DUES_CASE_OUT)/$$count/late_dues.log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "late_dues at $$count programs: PASS"; \
	  else \
	    echo "late_dues at $$count programs: FAIL, log in $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

bench-late-dues-case-%:
	@echo "== late_dues run at $* programs"
	@test -n "$(KIT_MODELS)" || { echo "Error: no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	rm -rf $(LATE_DUES_CASE_OUT)/$*
	python3 scripts/derive_programs.py --programs $* --out $(LATE_DUES_CASE_OUT)/$*
	printf '%s\n' $(patsubst rtl/tsmux_pkg.sv,$(LATE_DUES_CASE_OUT)/$*/rtl/tsmux_pkg.sv,$(BLOCK_RTL)) tb/macros/*.sv \
	  $(BENCH_FILES) $(KIT_MODELS) > $(LATE_DUES_CASE_OUT)/$*/sources.f
	$(SIMULATE) tsmux_tb $(LATE_DUES_CASE_OUT)/$*/sources.f $(BENCH_OPTIONS) $(LATE_DUES_CASE_RUN) \
	  > $(LATE_DUES_CASE_OUT)/$*/late_dues.log 2>&1 || true
	@grep -E 'run late_dues|ERROR|^BENCH' $(LATE_DUES_CASE_OUT)/$*/late_dues.log | head -n 24

# Continuous integration
CI_STEPS := function place equivalence early floorplan-check floorplan-check-case programs programs-case log-warnings-case \
	derivative-function

# The derivative's lock, design list, bench, mutants and coverage
derivative-function:
	$(MAKE) --no-print-directory function CONFIG=tsmux_p64
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(RESULTS) build/signoff
