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
FLOW_SETTINGS := flow/config.mk flow/make_tracks.tcl flow/fastroute.tcl

.PHONY: synth floorplan place cts route final gds signoff-early check-floorplan check-floorplan-bad clean-flow \
        ci ci-function ci-layout model-check cases function

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stages
# Each stage reruns in full when its own inputs or an earlier result change.
$(RESULTS)/1_synth.odb: $(RTL) $(SDC) $(FLOW_SETTINGS)
	rm -f $(RESULTS)/1_*
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_guard.tcl
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/post_cts.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) gds

# Checks
signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/gavarnie_ec.toml --early $(RESULTS)/3_place.odb

check-floorplan: $(RESULTS)/3_place.odb
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results $(RESULTS)

# The check must fail on a floorplan with misplaced pins, a flipped macro and a
# cell in the keep-out.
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

# Function sign-off: lock, design, bench and mutants
function:
	signoff run signoff/gavarnie_ec.toml --only lock,design,bench,mutants --out build/signoff/function

# Continuous integration
# The function checks and the flow through placement run side by side.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-check function

ci-layout: $(RESULTS)/3_place.odb
	signoff run signoff/gavarnie_ec.toml --early $(RESULTS)/3_place.odb
	openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results $(RESULTS)
	! openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py --results $(RESULTS) \
	    --damage tests/cases/floorplan_damage.json
