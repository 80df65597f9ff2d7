# design
export DESIGN_NAME = perthite_itd
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE ?= constraints/perthite_itd_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# SRAM views
# The SRAM has a typical view only, so the same Liberty serves both corners and the SDC derates it by 10%.
export SRAM_MASTER = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# threshold voltages
# LVT comes first because it gives the flops and clock buffers, and RVT is needed by the ICG wrapper.
export ASAP7_USE_VT = LVT RVT SLVT

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# floorplan
# Core of 329.616 x 183.06 um (6104 sites by 678 rows), with 2.16 um on every side for the M8 and M9 ring.
# The scan netlist of the round-two RTL takes 28,989 um2 with the SRAMs (12,448 of it), so the core holds it
# at 48.0% with an aspect of 1.80.
export DIE_AREA = 0 0 333.936 187.38
export CORE_AREA = 2.16 2.16 331.776 185.22
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/place.tcl

# clock tree
# flow/clock_tree.py builds the trees on the placed database, and flow/cts.tcl repairs timing against them.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
# Repair after global routing inserts hold buffers a few at a time, each routed again incrementally. Timing is
# repaired after the tree and by the ECO stage on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
# Run F ended its 30 overflow iterations with three gcell edges one track over, all in one column over the right
# bank group. The main route hands such local overflow on to the detailed router, but the flow's incremental route
# that follows it still stops on any overflow.
# margins of the repair on global-route parasitics (flow/grt_repair.tcl)
# On run J, the worst data slew grew from 357 ps at global route to 471 ps routed (32%), and wire capacitance
# of nets over 3 fF by a median of 12 to 15% (1,476 sampled nets, extraction against global route), so slew is
# repaired to 25% and capacitance to 15% below the limits. Setup ended at -24.5 ps on the incremental routes
# that repair saw, but read -100.0 ps on a fresh global route of the same database and -82.6 ps routed, so
# setup is repaired to 40 ps of slack.
export GRT_SLEW_MARGIN = 25
export GRT_CAP_MARGIN = 15
export GRT_SETUP_MARGIN = 40
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# detailed route
# Only one detailed route runs at a time: run F3's took about 47 GB at 6 and at 10 threads, run J's 26.4 GB at 8
# threads (69.5 min, 703% of a core). Its thread count is pinned, because the result depends on it; at 12 it
# leaves three of the machine's 15 cores free.
export DETAILED_ROUTE_THREADS = 12
export PRE_DETAIL_ROUTE_TCL = flow/drt_pre.tcl
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO on the routed database (flow/eco.tcl)
# Its repair is followed by a full detailed route from the guides, which moved slack: run K's setup went from
# +0.8 ps at the end of repair to -127.1 ps routed, so setup is repaired with margin. A hold margin of 20 ps took
# 13,129 buffers on run L (14,301 endpoints under it) and their 26,539 nets, routed again incrementally, took
# detours of up to ten times their span; 10 ps took 847 on run K.
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 10
# threshold swaps after the ECO's route (flow/vt_swap.tcl, applied by flow/vt_apply.tcl): setup at SS to VT_SETUP_MARGIN,
# hold at both corners to VT_HOLD_MARGIN. A swap for setup is undone where a pin of its cell falls under VT_HOLD_FLOOR of
# hold, one for hold where a pin falls under VT_SETUP_FLOOR of setup. SLVT stays under VT_SLVT_CAP of all cells
# (the specification allows 35%). VT_SLEW_LIMIT is the Liberty's max_transition on the cells' input pins (ps).
export VT_SWAP_TCL = flow/vt_swap.tcl
export VT_SETUP_MARGIN = 10
export VT_HOLD_MARGIN = 3
export VT_HOLD_FLOOR = 3
export VT_SETUP_FLOOR = 20
export VT_SLVT_CAP = 0.30
export VT_SLEW_LIMIT = 320

# last repairs on the threshold stage's database, routed again net by net (flow/fix.tcl): setup under FIX_SETUP_MARGIN at
# SS by an earlier clock at the launch register, where its inputs keep FIX_SKEW_SETUP_FLOOR of setup; hold under FIX_HOLD_MARGIN by buffers of FIX_HOLD_BUFFER, counted at FIX_HOLD_BUFFER_PS
# each (its delay at FF with a light load, rounded down), where the pin has FIX_HOLD_SETUP_FLOOR of setup; data slew
# over VT_SLEW_LIMIT by a buffer of FIX_SLEW_BUFFER between the driver and its far loads.
export FIX_TCL = flow/fix.tcl
export FIX_SETUP_MARGIN = 5
export FIX_SKEW_SETUP_FLOOR = 60
export FIX_HOLD_MARGIN = 3
export FIX_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export FIX_HOLD_BUFFER_PS = 8
export FIX_HOLD_SETUP_FLOOR = 100
export FIX_SLEW_BUFFER = BUFx6f_ASAP7_75t_SL

# final
export PRE_FINAL_REPORT_TCL = flow/final.tcl
