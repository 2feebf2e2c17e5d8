# ============================================================================
# flow.mk : harq_engine from synthesis to GDS and views
# ============================================================================

FLOW_DIR     ?= build/flow
# Thread counts. The placer, the tree repair and the router give the same
# result again only at the same count, so each stage group is pinned to
# the count of the recorded run: synthesis to placement at 8, the tree
# stages at 4, routing and everything after at 12. FLOW_THREADS serves the
# reports and checks, where the count changes nothing.
PLACE_THREADS ?= 8
CTS_THREADS   ?= 4
ROUTE_THREADS ?= 12
FLOW_THREADS  ?= 12
# Trunk cells moved clear of strap pairs and of each other after each tree
# stage (flow/clock_place.tcl), off by default (run 17)
CLOCK_PLACE   ?= 0
FLOW_SDC     ?= flow/sdc/harq_engine.sdc
OPENROAD     ?= openroad

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)
ifeq ($(strip $(FLOW_RTL)),)
FLOW_RTL := $(wildcard rtl/*.sv)
endif

FLOW_LOGS   = $(FLOW_DIR)/logs
FLOW_STAMPS = $(FLOW_DIR)/stamps

.PHONY: synth floorplan place cts route eco final gds views ci-flow check-floorplan check-floorplan-fault check-corner-fault power-sources flow-clean FORCE

# ---------------------------------------------------------------- stamps
# A stage reruns when the content of its scripts, sources or settings
# changes. The stamp is rewritten only then, so its date moves only then.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Each stage runs in its own openroad process with a log and a time record:
# $(1) script, $(2) log name, $(3) threads, $(4) further settings.
define openroad_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "openroad $(1) > $(FLOW_LOGS)/$(2).log"
	@FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) LONGLIFE_TCL=$(LONGLIFE_TCL) CLOCK_PLACE=$(CLOCK_PLACE) $(4) \
	  /usr/bin/time -f '$(2): %e s elapsed, %M kB peak' -o $(FLOW_LOGS)/$(2).time \
	  $(OPENROAD) -exit -no_init -threads $(3) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }
	@cat $(FLOW_LOGS)/$(2).time
endef

# ============================================================================
# Synthesis
# ============================================================================

# The platform sets DONT_USE_CELLS itself, so the whole list is given on
# the command line. DFFHQx4 is added because it has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_WORK     = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/asap7/harq_engine/base
ORFS_REPORTS  = $(ORFS_WORK)/reports/asap7/harq_engine/base
ORFS_MAKE     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath flow/config.mk) \
                WORK_HOME=$(ORFS_WORK) \
                RTL_FILES='$(FLOW_RTL)' \
                FLOW_SDC=$(FLOW_SDC) \
                DONT_USE_CELLS='$(ORFS_DONT_USE)' \
                NUM_CORES=$(PLACE_THREADS) \
                TMPDIR=/tmp

# ORFS only copies the SDC during synthesis, so a change to it does not
# rerun synthesis.
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(FLOW_RTL) flow/config.mk,$(ORFS_DONT_USE) $(FLOW_HOME))

$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.sha flow/cells_per_unit.tcl
	@mkdir -p $(FLOW_LOGS)
	@$(ORFS_MAKE) clean_synth > /dev/null
	@echo "yosys (ORFS) > $(FLOW_LOGS)/1_synth.log"
	@/usr/bin/time -f '1_synth: %e s elapsed, %M kB peak' -o $(FLOW_LOGS)/1_synth.time \
	  $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_LOGS)/1_synth.time
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	tclsh flow/cells_per_unit.tcl $(FLOW_DIR)/1_synth_stat.txt > $(FLOW_DIR)/cells_per_unit.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_DIR)/1_synth.v

# ============================================================================
# Floorplan: outline, macros, pins, taps, scan flops, power grid
# ============================================================================

$(FLOW_STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl,)

$(FLOW_STAMPS)/scan_swap.sha: FORCE
	$(call content_stamp,flow/scan_swap.tcl flow/libraries.tcl,)

$(FLOW_STAMPS)/pdn.sha: FORCE
	$(call content_stamp,flow/pdn.tcl flow/supplies.tcl flow/libraries.tcl flow/optimization.tcl,)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_STAMPS)/floorplan.sha
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan,$(PLACE_THREADS))

$(FLOW_DIR)/2_2_scan_swap.odb: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_STAMPS)/scan_swap.sha
	$(call openroad_stage,flow/scan_swap.tcl,2_2_scan_swap,$(PLACE_THREADS))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_2_scan_swap.odb $(FLOW_STAMPS)/pdn.sha
	$(call openroad_stage,flow/pdn.tcl,2_3_pdn,$(PLACE_THREADS))

floorplan: $(FLOW_DIR)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================

# The SDC sources the long-life set-up, which is built from the kit.
ifndef LONGLIFE_SDC
include flow/longlife/longlife.mk
endif
FLOW_TIMING_INPUTS = flow/libraries.tcl flow/optimization.tcl flow/constraints.tcl flow/supplies.tcl \
                     $(sort $(FLOW_SDC) $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)) $(LONGLIFE_SDC)

$(FLOW_STAMPS)/global_place.sha: FORCE $(LONGLIFE_SDC)
	$(call content_stamp,flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_TIMING_INPUTS),)

$(FLOW_STAMPS)/place.sha: FORCE $(LONGLIFE_SDC)
	$(call content_stamp,flow/place.tcl $(FLOW_TIMING_INPUTS),)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_STAMPS)/global_place.sha
	$(call openroad_stage,flow/global_place.tcl,3_1_global_place,$(PLACE_THREADS))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_2_scan_stitch.odb $(FLOW_STAMPS)/place.sha
	$(call openroad_stage,flow/place.tcl,3_3_place,$(PLACE_THREADS))

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place_func.txt $(FLOW_DIR)/3_place_shift.txt

# Slow-corner timing after placement in each sign-off mode
$(FLOW_DIR)/3_place_%.txt: $(FLOW_DIR)/3_place.odb flow/timing_report.tcl $(LONGLIFE_SDC)
	@ODB=$< SIGNOFF_MODE=$* REPORT=$@ FLOW_SDC=$(FLOW_SDC) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/timing_report.tcl > $(FLOW_LOGS)/3_place_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/3_place_$*.log; exit 1; }
	@head -n 3 $@

# ============================================================================
# Clock tree
# ============================================================================

BACKEND_INPUTS = flow/corners.tcl flow/optimization.tcl flow/constraints.tcl flow/supplies.tcl flow/repair.tcl \
                 $(sort $(FLOW_SDC) $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)) $(LONGLIFE_SDC) $(LONGLIFE_TCL)

$(FLOW_STAMPS)/cts.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/cts.tcl flow/clock_slew.tcl flow/libraries.tcl flow/clock_place.tcl flow/trunk_route.tcl $(BACKEND_INPUTS),CLOCK_PLACE=$(CLOCK_PLACE))

$(FLOW_STAMPS)/cts_post.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/cts_post.tcl flow/clock_slew.tcl flow/clock_place.tcl flow/trunk_route.tcl $(BACKEND_INPUTS),CLOCK_PLACE=$(CLOCK_PLACE))

$(FLOW_STAMPS)/cts_shift.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/cts_shift.tcl flow/clock_slew.tcl flow/clock_place.tcl flow/trunk_route.tcl $(BACKEND_INPUTS),CLOCK_PLACE=$(CLOCK_PLACE))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(call openroad_stage,flow/cts.tcl,4_1_cts,$(CTS_THREADS))

$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/4_1_cts.odb $(FLOW_STAMPS)/cts_post.sha
	$(call openroad_stage,flow/cts_post.tcl,4_2_repair,$(CTS_THREADS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_2_repair.odb $(FLOW_STAMPS)/cts_shift.sha
	$(call openroad_stage,flow/cts_shift.tcl,4_3_shift,$(CTS_THREADS))

cts: $(FLOW_DIR)/4_cts.odb

# ============================================================================
# Routing and ECO
# ============================================================================

$(FLOW_STAMPS)/route.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/route.tcl $(BACKEND_INPUTS),)

$(FLOW_STAMPS)/route_trunks.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/route_trunks.tcl flow/lift_guides.tcl flow/trunk_route.tcl flow/clock_place.tcl flow/corners.tcl $(LONGLIFE_TCL),)

$(FLOW_STAMPS)/detail_route.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/detail_route.tcl flow/trunk_route.tcl flow/corners.tcl $(LONGLIFE_TCL),)

$(FLOW_STAMPS)/extract.sha: FORCE
	$(call content_stamp,flow/extract.tcl,)

$(FLOW_STAMPS)/eco.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/eco.tcl flow/trunk_route.tcl $(BACKEND_INPUTS),)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(call openroad_stage,flow/route.tcl,5_1_grt,$(ROUTE_THREADS))

# The clock trunks route alone first, then every other net around them.
$(FLOW_DIR)/5_2_trunks.odb: $(FLOW_DIR)/5_1_grt.odb $(FLOW_STAMPS)/route_trunks.sha
	$(call openroad_stage,flow/route_trunks.tcl,5_2_trunks,$(ROUTE_THREADS))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_trunks.odb $(FLOW_STAMPS)/detail_route.sha
	$(call openroad_stage,flow/detail_route.tcl,5_2_route,$(ROUTE_THREADS))

# The ECO runs in two rounds, each on the extraction of the route before
# it. The first round's new buffers are timed on placement estimates until
# they are routed, and in the rehearsal of d01e462 two of them took a
# soft-buffer read enable from +22.9 ps to -8.6 ps of setup at SS. A round
# with nothing to repair copies its input.
$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.odb $(FLOW_STAMPS)/extract.sha
	$(call openroad_stage,flow/extract.tcl,5_2_extract,$(ROUTE_THREADS),EXTRACT_STAGE=5_2_route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.spef $(FLOW_STAMPS)/eco.sha
	$(call openroad_stage,flow/eco.tcl,5_3_eco,$(ROUTE_THREADS),ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco)

$(FLOW_DIR)/5_3_eco.spef: $(FLOW_DIR)/5_3_eco.odb $(FLOW_STAMPS)/extract.sha
	$(call openroad_stage,flow/extract.tcl,5_3_extract,$(ROUTE_THREADS),EXTRACT_STAGE=5_3_eco)

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.spef $(FLOW_STAMPS)/eco.sha
	$(call openroad_stage,flow/eco.tcl,5_4_eco,$(ROUTE_THREADS),ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco)

# Both modes hold the test controls constant, so a last round repairs the
# slew of their nets with the case analysis lifted.
$(FLOW_STAMPS)/eco_test_controls.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/eco_test_controls.tcl flow/trunk_route.tcl $(BACKEND_INPUTS),)

$(FLOW_DIR)/5_4_eco.spef: $(FLOW_DIR)/5_4_eco.odb $(FLOW_STAMPS)/extract.sha
	$(call openroad_stage,flow/extract.tcl,5_4_extract,$(ROUTE_THREADS),EXTRACT_STAGE=5_4_eco)

$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_4_eco.odb $(FLOW_DIR)/5_4_eco.spef $(FLOW_STAMPS)/eco_test_controls.sha
	$(call openroad_stage,flow/eco_test_controls.tcl,5_5_eco,$(ROUTE_THREADS))

route: $(FLOW_DIR)/5_2_route.odb

eco: $(FLOW_DIR)/5_8_repair.odb

# ============================================================================
# Final database, GDS and views
# ============================================================================

FINAL_OUTPUTS = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef
VIEWS_DIR     = $(FLOW_DIR)/views

$(FLOW_STAMPS)/finish.sha: FORCE $(LONGLIFE_SDC) $(LONGLIFE_TCL)
	$(call content_stamp,flow/finish.tcl $(BACKEND_INPUTS),)

# The last router work in two sessions: a pass with keep-outs round the
# fixed trunks (flow/drc_repair.tcl), then a pass without them in a new
# session (flow/drc_repair_fresh.tcl), since a second pass in the session
# of the keep-outs still judged them (run 15).
$(FLOW_STAMPS)/drc_repair.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/drc_repair.tcl flow/trunk_fix.tcl flow/trunk_route.tcl flow/corners.tcl flow/supplies.tcl $(LONGLIFE_TCL),)

$(FLOW_STAMPS)/drc_repair_fresh.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/drc_repair_fresh.tcl flow/trunk_fix.tcl flow/trunk_route.tcl flow/corners.tcl flow/supplies.tcl $(LONGLIFE_TCL),)

$(FLOW_DIR)/5_6_keepout.odb: $(FLOW_DIR)/5_5_eco.odb $(FLOW_STAMPS)/drc_repair.sha
	$(call openroad_stage,flow/drc_repair.tcl,5_6_keepout,$(ROUTE_THREADS))

$(FLOW_DIR)/5_6_repair.odb: $(FLOW_DIR)/5_6_keepout.odb $(FLOW_STAMPS)/drc_repair_fresh.sha
	$(call openroad_stage,flow/drc_repair_fresh.tcl,5_6_repair,$(ROUTE_THREADS))

# A last ECO round on the extraction of the repaired route, since the DRC
# repair stages reroute thousands of nets (in run 20 one clock gate's
# enable net ended 5.6 ps over the slew limit). With nothing to repair it
# copies its input; otherwise its incremental route must end clean.
$(FLOW_DIR)/5_6_repair.spef: $(FLOW_DIR)/5_6_repair.odb $(FLOW_STAMPS)/extract.sha
	$(call openroad_stage,flow/extract.tcl,5_6_extract,$(ROUTE_THREADS),EXTRACT_STAGE=5_6_repair)

$(FLOW_DIR)/5_7_eco.odb: $(FLOW_DIR)/5_6_repair.odb $(FLOW_DIR)/5_6_repair.spef $(FLOW_STAMPS)/eco.sha
	$(call openroad_stage,flow/eco.tcl,5_7_eco,$(ROUTE_THREADS),ECO_INPUT=5_6_repair ECO_OUTPUT=5_7_eco ECO_LAST=1)

# The last round routes with the trunks held, and the router does not judge
# corner spacing against them. Three sessions follow it: the router's
# checker over the nets that the round changed, with the nets in faults
# against a trunk unrouted and keep-outs beside the faults
# (flow/corner_check.tcl); their route round the keep-outs
# (flow/corner_keepout.tcl); a fresh route of what is left and the checker
# again, which stops the make on any fault against a trunk
# (flow/corner_repair.tcl).
CORNER_INPUTS = flow/trunk_corner.tcl flow/trunk_fix.tcl flow/trunk_route.tcl flow/corners.tcl flow/supplies.tcl $(LONGLIFE_TCL)

$(FLOW_STAMPS)/corner_check.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/corner_check.tcl $(CORNER_INPUTS),)

$(FLOW_STAMPS)/corner_keepout.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/corner_keepout.tcl $(CORNER_INPUTS),)

$(FLOW_STAMPS)/corner_repair.sha: FORCE $(LONGLIFE_TCL)
	$(call content_stamp,flow/corner_repair.tcl $(CORNER_INPUTS),)

$(FLOW_DIR)/5_8_check.odb: $(FLOW_DIR)/5_7_eco.odb $(FLOW_STAMPS)/corner_check.sha
	$(call openroad_stage,flow/corner_check.tcl,5_8_check,$(ROUTE_THREADS))

$(FLOW_DIR)/5_8_keepout.odb: $(FLOW_DIR)/5_8_check.odb $(FLOW_STAMPS)/corner_keepout.sha
	$(call openroad_stage,flow/corner_keepout.tcl,5_8_keepout,$(ROUTE_THREADS))

$(FLOW_DIR)/5_8_repair.odb: $(FLOW_DIR)/5_8_keepout.odb $(FLOW_STAMPS)/corner_repair.sha
	$(call openroad_stage,flow/corner_repair.tcl,5_8_repair,$(ROUTE_THREADS))

$(FINAL_OUTPUTS) &: $(FLOW_DIR)/5_8_repair.odb $(FLOW_STAMPS)/finish.sha
	$(call openroad_stage,flow/finish.tcl,6_finish,$(ROUTE_THREADS))

# The GDS is streamed with the platform's layer map and the kit's cells.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	@echo "klayout flow/gds.py > $(FLOW_LOGS)/6_gds.log"
	@/usr/bin/time -f '6_gds: %e s elapsed, %M kB peak' -o $(FLOW_LOGS)/6_gds.time \
	  klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -r flow/gds.py > $(FLOW_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@cat $(FLOW_LOGS)/6_gds.time

final: $(FINAL_OUTPUTS) $(FLOW_DIR)/6_final.gds

gds: $(FLOW_DIR)/6_final.gds

# One session a corner, so that each Liberty view holds its own corner's
# delays. The slow session also writes the LEF abstract and the func SDC,
# and a shift session the shift SDC.
define view_session
	@mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	@echo "openroad flow/views.tcl ($(1) $(2)) > $(FLOW_LOGS)/7_views_$(1)_$(2).log"
	@FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) LONGLIFE_SDC=$(LONGLIFE_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_CORNER=$(1) VIEW_MODE=$(2) \
	  /usr/bin/time -f '7_views_$(1)_$(2): %e s elapsed, %M kB peak' -o $(FLOW_LOGS)/7_views_$(1)_$(2).time \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/views.tcl > $(FLOW_LOGS)/7_views_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/7_views_$(1)_$(2).log; exit 1; }
endef

ABSTRACT_FILES = harq_engine.lef harq_engine_slow.lib harq_engine_typical.lib harq_engine_fast.lib
VIEW_FILES     = $(addprefix $(VIEWS_DIR)/,$(ABSTRACT_FILES)) \
                 $(VIEWS_DIR)/harq_engine_func.sdc $(VIEWS_DIR)/harq_engine_shift.sdc

$(VIEW_FILES) &: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/views.tcl flow/corners.tcl $(BACKEND_INPUTS)
	$(call view_session,slow,func)
	$(call view_session,typical,func)
	$(call view_session,fast,func)
	$(call view_session,slow,shift)

views: $(VIEW_FILES) $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef

# The committed abstract: the LEF and the three Liberty views, copied as
# built, so that sign-off's rebuilt check compares them with each rebuild.
# Each must open with the generator line that flow/views.tcl writes.
ABSTRACT_DIR ?= views

.PHONY: copy-views
copy-views: $(addprefix $(VIEWS_DIR)/,$(ABSTRACT_FILES))
	@mkdir -p $(ABSTRACT_DIR)
	@for file in $^; do \
	  head -n 1 $$file | grep -q 'generated by flow/views.tcl' \
	    || { echo "copy-views: $$file does not open with its generator line"; exit 1; }; \
	  cp $$file $(ABSTRACT_DIR)/ && echo "copy-views: $$file -> $(ABSTRACT_DIR)/$$(basename $$file)"; \
	done

# ============================================================================
# Checks
# ============================================================================

# CI holds the database after global placement and scan stitching.
FLOW_PLACED_DB = $(FLOW_DIR)/3_2_scan_stitch.odb
CHECK_DB      ?= $(FLOW_PLACED_DB)

# Prints the check's lines from its log and keeps its exit status.
define check_floorplan
	@mkdir -p $(FLOW_LOGS)
	@CHECK_DB=$(1) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|info|check_floorplan)' $(FLOW_LOGS)/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_LOGS)/check_floorplan.log; exit 1; fi
endef

check-floorplan: $(CHECK_DB)
	$(call check_floorplan,$(CHECK_DB))

# The check must fail on a copy of the database with soft-buffer macro 0
# turned to R0 in the mirrored column.
check-floorplan-fault: $(CHECK_DB)
	@mkdir -p $(FLOW_DIR)/fault
	@FAULT_IN=$(CHECK_DB) FAULT_OUT=$(FLOW_DIR)/fault/rotated_macro.odb \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/fault_rotate_macro.tcl > $(FLOW_DIR)/fault/rotate.log 2>&1 \
	  || { cat $(FLOW_DIR)/fault/rotate.log; exit 1; }
	@if CHECK_DB=$(FLOW_DIR)/fault/rotated_macro.odb \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	else \
	  grep -E '^FAIL' $(FLOW_DIR)/fault/check.log; echo "check_floorplan failed the turned macro, as it must"; \
	fi

# The check after the last round must fail on the last round's database
# when nothing repairs it: the first stage runs with an empty list of
# changed nets (so it unroutes nothing), and the last stage then checks
# the nets that the round did change. On a database with a fault against
# a trunk (run 23's, which the flow repeats up to 5_7_eco) it must stop.
# It reads a finished build and builds nothing, so that it can run beside
# a make in the same build folder.
CORNER_FAULT_DIR ?= $(FLOW_DIR)/corner_fault
check-corner-fault:
	@test -f $(FLOW_DIR)/5_7_eco.odb -a -f $(FLOW_DIR)/5_7_eco_changed.txt -a -f $(LONGLIFE_TCL) \
	  || { echo "check-corner-fault: no last-round database in $(FLOW_DIR)"; exit 1; }
	@rm -rf $(CORNER_FAULT_DIR) && mkdir -p $(CORNER_FAULT_DIR)
	@cp $(FLOW_DIR)/5_7_eco.odb $(CORNER_FAULT_DIR)/5_7_eco.odb
	@: > $(CORNER_FAULT_DIR)/5_7_eco_changed.txt
	@FLOW_DIR=$(CORNER_FAULT_DIR) LONGLIFE_TCL=$(LONGLIFE_TCL) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/corner_check.tcl > $(CORNER_FAULT_DIR)/check.log 2>&1 \
	  || { tail -n 20 $(CORNER_FAULT_DIR)/check.log; exit 1; }
	@mv $(CORNER_FAULT_DIR)/5_8_check.odb $(CORNER_FAULT_DIR)/5_8_keepout.odb
	@cp $(FLOW_DIR)/5_7_eco_changed.txt $(CORNER_FAULT_DIR)/5_8_keepout_nets.txt
	@if FLOW_DIR=$(CORNER_FAULT_DIR) LONGLIFE_TCL=$(LONGLIFE_TCL) \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/corner_repair.tcl > $(CORNER_FAULT_DIR)/repair.log 2>&1; then \
	  echo "corner_repair passed a database with no repair"; exit 1; \
	elif grep -q 'faults against a trunk left' $(CORNER_FAULT_DIR)/repair.log; then \
	  grep -E '^corner_repair: (fault against|[0-9]+ nets checked)' $(CORNER_FAULT_DIR)/repair.log; \
	  echo "corner_repair failed the unrepaired database, as it must"; \
	else \
	  tail -n 20 $(CORNER_FAULT_DIR)/repair.log; echo "corner_repair stopped for another reason"; exit 1; \
	fi

ci-flow: $(FLOW_PLACED_DB)
	signoff run signoff/harq_engine.toml --early $(FLOW_PLACED_DB)
	$(call check_floorplan,$(FLOW_PLACED_DB))

# Feed points for the [power] table of the sign-off configuration
power-sources: $(FLOW_DIR)/2_floorplan.odb
	@FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1 \
	  || { tail -n 5 $(FLOW_LOGS)/power_sources.log; exit 1; }
	@sed -n '/^# VDD/,$$p' $(FLOW_LOGS)/power_sources.log

# Layout picture of the placed design
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/layout_image.py
	@ODB=$< DEF=$(FLOW_DIR)/3_place.def $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/write_def.tcl > $(FLOW_LOGS)/3_place_def.log 2>&1
	klayout -zz -rd def_file=$(FLOW_DIR)/3_place.def -rd png_file=$@ -r flow/layout_image.py

flow-clean:
	rm -rf $(FLOW_DIR)

FORCE:
