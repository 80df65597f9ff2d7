FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow
NUM_CORES ?= 8
RESULTS = $(WORK_HOME)/results/asap7/perthite_itd/base

# DONT_USE_CELLS goes on the command line because the platform assigns it after the design config.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(SDC_FILE),SDC_FILE=$(SDC_FILE)) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: all synth floorplan global-place place cts global-route route final gds
.PHONY: redo-floorplan redo-place redo-cts redo-route redo-final clean-flow

all: gds

# stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

global-route:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds:
	$(ORFS) gds

# restart one stage from the database of the stage before
redo-floorplan:
	$(ORFS) do-floorplan

redo-place:
	$(ORFS) do-place

redo-cts:
	$(ORFS) do-cts

redo-route:
	$(ORFS) do-route

redo-final:
	$(ORFS) do-finish

# scripted ECO on the routed database, then the final stage and GDS again
eco:
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_route_before_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(ORFS) gds

.PHONY: eco

clean-flow:
	rm -rf $(WORK_HOME)

# hand-off views
# The views are written from the final database of the run in WORK_HOME, which must already exist, so that
# pointing the hand-off at a finished run never starts the flow again.
HANDOFF = build/handoff
HANDOFF_SCRATCH = build/handoff_work
HANDOFF_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/scan_chains.tsv
orfs_value = $(shell $(ORFS) -s print-$(1) | sed -n 's/^$(1): //p')
SLOW_LIBS = $(call orfs_value,SLOW_LIB_FILES)
FAST_LIBS = $(call orfs_value,FAST_LIB_FILES)
HANDOFF_RUN = RESULTS_DIR=$(RESULTS) HANDOFF_DIR=$(HANDOFF) HANDOFF_SCRATCH=$(HANDOFF_SCRATCH) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads 1 -exit flow/handoff.tcl

handoff:
	@missing=""; for file in $(HANDOFF_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	if test -n "$$missing"; then echo "handoff: missing$$missing"; echo "handoff: the run in WORK_HOME=$(WORK_HOME) has not reached GDS"; exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_SCRATCH)
	mkdir -p $(HANDOFF) $(HANDOFF_SCRATCH)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/perthite_itd.gds
	cp $(RESULTS)/scan_chains.tsv $(HANDOFF)/perthite_itd_scan_chains.tsv
	HANDOFF_VIEW=layout LIB_FILES="$(SLOW_LIBS)" $(HANDOFF_RUN) > $(HANDOFF_SCRATCH)/layout.log 2>&1 || { tail -20 $(HANDOFF_SCRATCH)/layout.log; exit 1; }
	$(MAKE) --no-print-directory -j4 handoff-func-ss handoff-func-ff handoff-shift-ss handoff-shift-ff
	grep -h "^clock latency" $(HANDOFF_SCRATCH)/*.log
	sha256sum $(abspath $(HANDOFF_INPUTS)) > $(HANDOFF)/SOURCE
	cd $(HANDOFF) && sha256sum perthite_itd* > SHA256SUMS
	ls -l $(HANDOFF)

# One openroad session for each corner and mode. With both corners loaded the fast model would take the slow
# clock-to-output, and the modes define the clocks differently.
HANDOFF_TIMING = handoff-func-ss handoff-func-ff handoff-shift-ss handoff-shift-ff

$(HANDOFF_TIMING): handoff-%:
	HANDOFF_VIEW=timing HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) \
	LIB_FILES="$(if $(filter %-ss,$*),$(SLOW_LIBS),$(FAST_LIBS))" $(HANDOFF_RUN) > $(HANDOFF_SCRATCH)/$*.log 2>&1 \
	|| { tail -20 $(HANDOFF_SCRATCH)/$*.log; exit 1; }

# the views read back as the integrator reads them, HANDOFF= for another copy
PYTHON_EXE ?= python3

handoff-check:
	TECH_LEF=$(call orfs_value,TECH_LEF) CELL_LEFS="$(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)

.PHONY: handoff handoff-check $(HANDOFF_TIMING)

# checks of the design
model:
	scripts/run_models.sh

model-faults:
	scripts/run_models.sh --planted

test-units:
	scripts/run_decode_tb.sh

bench:
	scripts/run_bench.sh

xcheck:
	scripts/run_xcheck.sh

scan-sim:
	scripts/run_scan_sim.sh $(RESULTS)

targets:
	openroad -python -exit scripts/check_targets.py $(RESULTS) flow/config.mk

# clock arrival at the port registers, one session per corner, on the tree by default (DATABASE=, BOUND_PS=)
PORT_CLOCKS = FLOW_HOME=$(FLOW_HOME) PORT_CLOCKS_DB=$(or $(DATABASE),$(RESULTS)/4_cts.odb) PORT_CLOCKS_BOUND_PS=$(BOUND_PS) \
	openroad -no_init -no_splash -threads 2 -exit scripts/check_port_clocks.tcl

port-clocks:
	PORT_CLOCKS_CORNER=ss LIB_FILES="$(SLOW_LIBS)" $(PORT_CLOCKS); \
	slow=$$?; \
	PORT_CLOCKS_CORNER=ff LIB_FILES="$(FAST_LIBS)" $(PORT_CLOCKS); \
	exit $$(( slow | $$? ))

.PHONY: model model-faults test-units bench xcheck scan-sim targets port-clocks

# continuous integration, through placement
ci: ci-signoff ci-xcheck ci-flow ci-early ci-targets

ci-signoff:
	signoff run signoff/perthite_itd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

ci-xcheck: xcheck

ci-flow: place

ci-early: ci-flow
	signoff run signoff/perthite_itd.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

ci-targets: ci-flow targets

.PHONY: ci ci-signoff ci-xcheck ci-flow ci-early ci-targets

# sign-off of the routed block, with the project's own checks
signoff: gds
	signoff run signoff/perthite_itd.toml
	scripts/run_xcheck.sh
	scripts/run_scan_sim.sh $(RESULTS)
	openroad -python -exit scripts/check_targets.py $(RESULTS) flow/config.mk

.PHONY: signoff
