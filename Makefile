# gavarnie_ec build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/gavarnie_ec/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place cts route eco final gds signoff-early check-floorplan check-floorplan-bad clean-flow \
        ci ci-function ci-layout model-check cases function

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stages
# Each stage reruns when the content of its own inputs or an earlier result
# changes. A stamp holds the checksums of a stage's inputs and is rewritten only
# when they differ, so a new date alone redoes nothing.
STAMPS := $(WORK_HOME)/stamps

define stage_inputs
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$.new; sha1sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

$(eval $(call stage_inputs,synth,design.json $(RTL) $(SDC) flow/config.mk))
$(eval $(call stage_inputs,floorplan,flow/floorplan.mk flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl flow/set_rc.tcl flow/corners.tcl))
$(eval $(call stage_inputs,place,flow/place.mk flow/global_place.tcl flow/scan_stitch.tcl flow/memory_buffers.tcl \
  flow/place_guard.tcl))
$(eval $(call stage_inputs,cts,flow/cts.mk flow/post_cts.tcl flow/reset_tree.tcl flow/clock_trim.tcl))
$(eval $(call stage_inputs,route,flow/route.mk))
$(eval $(call stage_inputs,eco,flow/eco.mk flow/eco.tcl flow/eco_extract.tcl flow/corners.tcl))

.PHONY: FORCE
FORCE:

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# The flow's routed database goes on to the timing ECO, which writes 5_route.odb.
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-route
	rm -f $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final

# ORFS's own gds target would redo every stage whose scripts are newer than its
# result, as after a fresh checkout, so the merge is called directly.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Checks
signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/gavarnie_ec.toml --early $(RESULTS)/3_place.odb

check-floorplan: $(RESULTS)/3_place.odb
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results $(RESULTS)

# The check must fail on a floorplan with misplaced pins, a flipped macro and a
# cell in the keep-out, and on a routed database with a wire in the keep-out.
check-floorplan-bad: $(RESULTS)/3_place.odb
	! openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results $(RESULTS) \
	    --damage tests/cases/floorplan_damage.json

clean-flow:
	rm -rf $(WORK_HOME)

# Model and bench cases
# The cases are generated files: the check fails when they differ from what the model writes now.
model-check:
	python3 -m model.selftest
	! python3 -m model.selftest --broken > /dev/null
	python3 -m model.gen_cases --check

cases:
	python3 -m model.gen_cases

# Function sign-off: lock, design, bench, coverage and mutants
function:
	signoff run signoff/gavarnie_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Continuous integration
# The function checks and the flow through placement run side by side.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-check function reset-read reset-read-bad memory-resets memory-resets-bad

ci-layout: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -j1 signoff-early check-floorplan check-floorplan-bad spef-scale-bad

# Scan shift and four-state checks
# scan-shift traces the chains of NETLIST (by default the final netlist, else one written from the
# placed database) and shifts a pattern through all eight in Verilator.
SIMCHECK := build/simcheck
NETLIST ?=
SCAN_SHIFT = python3 scripts/scan_shift.py $(if $(NETLIST),--netlist $(NETLIST)) --jobs 3

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad reset-read reset-read-bad memory-resets memory-resets-bad

scan-shift:
	$(SCAN_SHIFT)

# Swapped scan inputs must break the trace, and a clock gate without its test enable the shift.
scan-shift-bad:
	mkdir -p $(SIMCHECK)
	! $(SCAN_SHIFT) --damage swap > $(SIMCHECK)/scan_bad_swap.log 2>&1
	grep '^damage\|^TRACE\|^SCAN SHIFT' $(SIMCHECK)/scan_bad_swap.log
	grep -q '^TRACE: .* on no chain' $(SIMCHECK)/scan_bad_swap.log
	! $(SCAN_SHIFT) --damage gate > $(SIMCHECK)/scan_bad_gate.log 2>&1
	grep '^damage\|^chain .* shifts\|^chain .* wrong\|^SCAN SHIFT' $(SIMCHECK)/scan_bad_gate.log
	grep -q '^chain .* bits wrong' $(SIMCHECK)/scan_bad_gate.log

xcheck:
	scripts/xcheck.sh

# A slicer whose slot pipeline has no reset must leave eq_valid unknown.
xcheck-bad:
	! scripts/xcheck.sh --bad > /dev/null
	grep '^eq_valid\|^XCHECK' $(SIMCHECK)/xcheck/xcheck_bad.log
	grep -q '^eq_valid unknown' $(SIMCHECK)/xcheck/xcheck_bad.log

# Register reads overtaken by rst_n at offsets across the read, in Icarus
reset-read:
	scripts/reset_read.sh

# A core that clears its read data on rst_n must give OKAY with data 0.
reset-read-bad:
	! scripts/reset_read.sh --bad > /dev/null
	grep '^RESET READ' $(SIMCHECK)/reset_read/reset_read_bad.log
	grep -q ' OKAY  *data 00000000 ' $(SIMCHECK)/reset_read/reset_read_bad.log

# No flip-flop with an asynchronous reset drives port A of the preload memory
memory-resets:
	scripts/memory_resets.sh

# Address registers cleared by hresetn again must be reported.
memory-resets-bad:
	mkdir -p $(SIMCHECK)
	! scripts/memory_resets.sh --bad > $(SIMCHECK)/memory_resets_bad.out 2>&1
	grep '^MEMORY RESETS' $(SIMCHECK)/memory_resets_bad.out
	grep -q '^flop u_ahb.index_q .* ASYNC' $(SIMCHECK)/memory_resets_bad.out

# Lane-sum routing and clock arrival at the port registers
# lane-nets reads 6_final.odb, else 5_route.odb. port-clocks takes any database with a clock tree.
PHYSCHECK := build/physcheck
LANE_NETS_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/5_route.odb)
PORT_CLOCKS_ODB ?= $(RESULTS)/4_cts.odb
LANE_NETS = openroad -no_init -exit -threads 1 -python scripts/lane_nets.py
PORT_CLOCKS = openroad -no_init -exit -threads 1 -python scripts/port_clocks.py

.PHONY: lane-nets lane-nets-bad port-clocks port-clocks-bad

lane-nets: $(LANE_NETS_ODB)
	mkdir -p $(PHYSCHECK)
	$(LANE_NETS) --odb $(LANE_NETS_ODB) --report $(PHYSCHECK)/lane_nets.tsv --rst $(PHYSCHECK)/lane_nets.rst

# A lane-sum net rerouted through a 150 um loop must fail.
lane-nets-bad: $(LANE_NETS_ODB)
	mkdir -p $(PHYSCHECK)
	! $(LANE_NETS) --odb $(LANE_NETS_ODB) --report $(PHYSCHECK)/lane_nets_bad.tsv \
	    --damage tests/cases/lane_nets_damage.json > $(PHYSCHECK)/lane_nets_bad.log 2>&1
	grep '^damage\|^MISS: lane 5 bit 25\|^LANE NETS' $(PHYSCHECK)/lane_nets_bad.log
	grep -q '^MISS: lane 5 bit 25 to .* ratio' $(PHYSCHECK)/lane_nets_bad.log

port-clocks: $(PORT_CLOCKS_ODB)
	$(PORT_CLOCKS) --odb $(PORT_CLOCKS_ODB) --bound-ps 300

# A decoder-input register clocked through two delay cells must fail, even at the looser 300 ps.
port-clocks-bad: $(PORT_CLOCKS_ODB)
	mkdir -p $(PHYSCHECK)
	! $(PORT_CLOCKS) --odb $(PORT_CLOCKS_ODB) --bound-ps 300 --damage tests/cases/port_clocks_damage.json \
	    > $(PHYSCHECK)/port_clocks_bad.log 2>&1
	grep '^damage\|^MISS\|^PORT CLOCKS' $(PHYSCHECK)/port_clocks_bad.log
	grep -q '^MISS: dec on clk' $(PHYSCHECK)/port_clocks_bad.log

# Clock arrival at every clk flip-flop and the tree's structure, on the clock-tree database by default,
# with wires estimated from placement, or with a slow-corner SPEF given as CLOCK_SPEF
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=

.PHONY: clock-skew clock-tree
clock-skew:
	test -f $(CLOCK_ODB)
	ODB=$(CLOCK_ODB) SPEF_SLOW=$(CLOCK_SPEF) openroad -no_init -exit -threads 4 scripts/clock_skew.tcl

clock-tree:
	test -f $(CLOCK_ODB)
	ODB=$(CLOCK_ODB) SPEF_SLOW=$(CLOCK_SPEF) openroad -no_init -exit -threads 4 scripts/clock_tree.tcl

# Power at the workload split by clock network, unit and cause, from the last sign-off run's
# database, parasitics and activity. It never rebuilds the flow.
SIGNOFF_DIR := build/signoff/gavarnie_ec

.PHONY: power-breakdown
power-breakdown:
	test -f $(RESULTS)/2_floorplan.odb
	mkdir -p $(PHYSCHECK)
	POWER_ODB=$(SIGNOFF_DIR)/layout/final.odb POWER_FLOORPLAN=$(RESULTS)/2_floorplan.odb \
	  POWER_SPEF=$(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl \
	  POWER_SDC=$(SIGNOFF_DIR)/power/ports.sdc POWER_OUT=$(PHYSCHECK)/power_breakdown.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(PHYSCHECK)/power_breakdown.log

# Corner copies of a SPEF
# A copy whose capacitance unit line is '*C_UNIT 1 FF' must stop, and one in pF must scale.
SCALE_SPEF = printf '%s\n' 'source flow/corners.tcl' \
  'if {[catch {scale_spef $(1) slow $(2)} message]} {puts stderr $$message; exit 1}' | tclsh

.PHONY: spef-scale-bad
spef-scale-bad:
	mkdir -p $(PHYSCHECK)
	$(call SCALE_SPEF,tests/cases/spef_unit_pf.spef,$(PHYSCHECK)/spef_unit_pf_slow.spef)
	grep '^\*C_UNIT 1.12 PF$$' $(PHYSCHECK)/spef_unit_pf_slow.spef
	! $(call SCALE_SPEF,tests/cases/spef_unit_ff.spef,$(PHYSCHECK)/spef_unit_ff_slow.spef) \
	    > $(PHYSCHECK)/spef_scale_bad.log 2>&1
	cat $(PHYSCHECK)/spef_scale_bad.log
	grep -q "no '\*C_UNIT 1.12 PF' line after scaling" $(PHYSCHECK)/spef_scale_bad.log

# Pictures for the run records: the layout, and the placement by unit
PICTURES := build/pictures

.PHONY: pictures
pictures: $(RESULTS)/3_place.odb $(RESULTS)/6_final.gds
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_png.py -rd gds=$(RESULTS)/6_final.gds \
	  -rd png=$(PICTURES)/layout.png -rd width=800
	openroad -no_init -exit -threads 1 -python scripts/unit_map.py --odb $(RESULTS)/3_place.odb \
	  --png $(PICTURES)/units.png --table $(PICTURES)/units.tsv

# Hand-off views
# Each corner and mode is timed in an openroad session of its own, so that the
# fast view keeps the fast clock-to-output. The slow functional session
# extracts the parasitics for every corner and must come first.
VIEWS := build/views

.PHONY: views views-check views-check-bad handoff
views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	for run in "slow func" "typ func" "fast func" "slow shift" "typ shift" "fast shift"; do \
	  set -- $$run; \
	  CORNER=$$1 MODE=$$2 RESULTS=$(RESULTS) VIEWS=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -exit -threads 3 flow/views.tcl > $(VIEWS)/views_$$1_$$2.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  MODE=$$mode RESULTS=$(RESULTS) VIEWS=$(VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    openroad -no_init -exit -threads 3 flow/views_sdc.tcl > $(VIEWS)/views_$$mode.log 2>&1 || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/gavarnie_ec.gds

# Read-back of the views in OpenROAD, KLayout and OpenSTA, summed up in views_check.txt
views-check:
	python3 scripts/views_check.py --views $(VIEWS) --results $(RESULTS)

# A LEF without pin eq_valid and a slow SPEF with the nominal capacitance unit must each fail.
views-check-bad:
	! python3 scripts/views_check.py --views $(VIEWS) --results $(RESULTS) --damage lef_pin \
	    > $(VIEWS)/views_check_bad_lef.log 2>&1
	grep '^damage\|^FAIL\|^VIEWS CHECK' $(VIEWS)/views_check_bad_lef.log
	grep -q '^FAIL: LEF: every port of the database is a LEF pin .* missing eq_valid' $(VIEWS)/views_check_bad_lef.log
	! python3 scripts/views_check.py --views $(VIEWS) --results $(RESULTS) --damage spef_unit \
	    > $(VIEWS)/views_check_bad_spef.log 2>&1
	grep '^damage\|^FAIL\|^VIEWS CHECK' $(VIEWS)/views_check_bad_spef.log
	grep -q '^FAIL: SPEF slow: capacitance unit 1.0 pF' $(VIEWS)/views_check_bad_spef.log
	grep -q '^FAIL: sta func slow setup' $(VIEWS)/views_check_bad_spef.log

# The views, then their read-back
handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-check

# Sign-off
# Every level from the RTL to GDS by the sign-off command, and our own checks
# beside it, each with its log in build/make-signoff. All of them run, and the
# target fails at the end if any did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/make-signoff
SIGNOFF_PARTS := signoff-run check-floorplan lane-nets port-clocks scan-shift xcheck reset-read memory-resets handoff

.PHONY: signoff signoff-run
signoff: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	for part in $(SIGNOFF_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(SIGNOFF_LOGS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$part.rc ) & \
	done; \
	wait; \
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  rc=$$(cat $(SIGNOFF_LOGS)/$$part.rc 2>/dev/null || echo missing); \
	  echo "$$part: exit $$rc, log $(SIGNOFF_LOGS)/$$part.log"; \
	  [ "$$rc" = 0 ] || status=1; \
	done; \
	grep '^SIGNOFF' $(SIGNOFF_LOGS)/signoff-run.log || status=1; \
	exit $$status

signoff-run: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	signoff run signoff/gavarnie_ec.toml $(SIGNOFF_ARGS)
