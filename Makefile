FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow
NUM_CORES ?= 12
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

# A fresh checkout dates every file anew. Tracked files whose content is the same as at the last make run in this
# WORK_HOME get that run's dates back first, so that only the stages whose inputs changed run again.
ifeq ($(filter clean-flow,$(MAKECMDGOALS)),)
SOURCE_TIMES := $(shell python3 scripts/source_times.py $(WORK_HOME)/source_times.tsv)
endif

.PHONY: all synth floorplan global-place place clean-flow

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

$(RESULTS)/3_place.odb:
	$(ORFS) place

# the clock tree is built by the project's own script on the placed database, then timing is repaired against it
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/clock_tree.py flow/cts.tcl
	$(ORFS) run RUN_SCRIPT=flow/clock_tree.py RUN_LOG_NAME_STEM=4_1_tree
	$(ORFS) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

# global route, the clock tree balanced again on its parasitics, then repair
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/grt_pre.tcl flow/clock_tree.py flow/grt_repair.tcl
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=flow/clock_tree.py RUN_LOG_NAME_STEM=5_1_grt_clock CLOCK_TREE_STAGE=grt \
	  CLOCK_TREE_INPUT=$(RESULTS)/5_1_grt.odb CLOCK_TREE_OUTPUT=$(RESULTS)/5_1_grt_unrepaired.odb
	$(ORFS) run RUN_SCRIPT=flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

# detailed route and fill; the routed database is kept as the ECO's start
route: $(RESULTS)/5_3_route_before_eco.odb

$(RESULTS)/5_3_route_before_eco.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_route_before_eco.odb

# scripted ECO on the routed database, then the final stage and GDS
eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_route_before_eco.odb flow/eco.tcl
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# threshold swaps on the ECO's route: decided on an extraction, applied in a session that never extracted
vt: $(RESULTS)/5_5_vt.odb

$(RESULTS)/5_5_vt.odb: $(RESULTS)/5_4_eco.odb flow/vt_swap.tcl flow/vt_apply.tcl
	$(ORFS) run RUN_SCRIPT=flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt_swap
	$(ORFS) run RUN_SCRIPT=flow/vt_apply.tcl RUN_LOG_NAME_STEM=5_5_vt_apply
	cp $(RESULTS)/5_5_vt.odb $(RESULTS)/5_route.odb

# last repairs of a few endpoints, with only the changed nets routed again (flow/fix.tcl)
fix: $(RESULTS)/5_6_fix.odb

# A run that stops on a pin without access point lists that pin's net in 5_6_fix_reroute.txt; the next run, in a fresh
# session, routes it again too. The list starts from flow/fix_reroute.txt, the nets that run O's route of the stage
# found without access; six runs at most (runs/trial16.rst).
$(RESULTS)/5_6_fix.odb: $(RESULTS)/5_5_vt.odb flow/fix.tcl flow/fix_reroute.txt
	grep -v '^#' flow/fix_reroute.txt > $(RESULTS)/5_6_fix_reroute.txt
	for attempt in 1 2 3 4 5 6; do \
	  $(ORFS) run RUN_SCRIPT=flow/fix.tcl RUN_LOG_NAME_STEM=5_6_fix_$$attempt && break; \
	  test $$attempt -lt 6 && test -s $(RESULTS)/5_6_fix_reroute.txt || exit 1; \
	done
	cp $(RESULTS)/5_6_fix.odb $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_6_fix.odb flow/final.tcl
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds
	$(ORFS) gds

.PHONY: cts global-route route eco vt fix final gds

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

# clock figures at global route by default: insertion, skew and gate lead at SS, slew at TT, skew at FF, and the
# port registers
CLOCK_TREE = FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_DB=$(or $(DATABASE),$(RESULTS)/5_1_grt.odb) \
	openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl
TYPICAL_LIBS = $(shell $(ORFS) -s print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
	$(shell $(ORFS) -s print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')

clock-tree:
	status=0; \
	CLOCK_TREE_CORNER=ss LIB_FILES="$(SLOW_LIBS)" $(CLOCK_TREE) || status=1; \
	CLOCK_TREE_CORNER=tt LIB_FILES="$(TYPICAL_LIBS)" $(CLOCK_TREE) || status=1; \
	CLOCK_TREE_CORNER=ff LIB_FILES="$(FAST_LIBS)" $(CLOCK_TREE) || status=1; \
	$(MAKE) --no-print-directory port-clocks DATABASE=$(or $(DATABASE),$(RESULTS)/5_1_grt.odb) || status=1; \
	exit $$status

.PHONY: model model-faults test-units bench xcheck scan-sim targets port-clocks clock-tree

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

# whole sign-off of the final database in both modes, with the figures recorded in runs/signoff.csv, then the
# project's own checks; every step runs, and any failure fails the target
signoff: gds
	status=0; \
	signoff run signoff/perthite_itd.toml -D work=$(WORK_HOME) --out build/signoff/final -j 6 --record || status=1; \
	scripts/run_xcheck.sh || status=1; \
	scripts/run_scan_sim.sh $(RESULTS) || status=1; \
	openroad -python -exit scripts/check_targets.py $(RESULTS) flow/config.mk || status=1; \
	$(MAKE) --no-print-directory clock-tree DATABASE=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

.PHONY: signoff
