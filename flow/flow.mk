MSU_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
MSU_WORK  ?= $(MSU_ROOT)/build/flow
MSU_RTL_DIR ?= $(MSU_ROOT)/rtl

# The macros have one Liberty view. The fast corner reads a copy under
# another library name, because OpenSTA keeps only the first of two
# libraries with one name.
MSU_MACRO_LIB_DIR = $(MSU_WORK)/macro_libs
MSU_FAST_MACRO_LIBS = $(MSU_MACRO_LIB_DIR)/fakeram7_256x32_fast.lib \
	$(MSU_MACRO_LIB_DIR)/fakeregfile_32x46_fast.lib

$(MSU_MACRO_LIB_DIR)/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed -e '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# DONT_USE_CELLS goes on the command line because the platform overwrites it.
MSU_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MSU_ROOT)/flow/config.mk \
	MSU_ROOT=$(MSU_ROOT) \
	MSU_RTL_DIR=$(MSU_RTL_DIR) \
	MSU_FAST_MACRO_LIBS='$(MSU_FAST_MACRO_LIBS)' \
	WORK_HOME=$(MSU_WORK) \
	RESULTS_DIR=$(MSU_WORK)/results \
	LOG_DIR=$(MSU_WORK)/logs \
	REPORTS_DIR=$(MSU_WORK)/reports \
	OBJECTS_DIR=$(MSU_WORK)/objects \
	NUM_CORES=8 \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*'

MSU_RESULTS = $(MSU_WORK)/results

# From the tree on, the stock metrics (minutes a stage) give way to the own
# summary of flow/report.tcl.
MSU_LATE = $(MSU_ORFS) SKIP_REPORT_METRICS=1

# TIMING ECO
# Repairs the final database with its own extracted parasitics, keeping every
# placed cell where it is, and reroutes only the nets that changed. The result
# stands as 6_1_fill of its own work folder, from which the stock final report
# and GDS steps run unchanged.
MSU_ECO_WORK ?= $(MSU_WORK)/eco
MSU_ECO = $(MSU_LATE) \
	WORK_HOME=$(MSU_ECO_WORK) \
	RESULTS_DIR=$(MSU_ECO_WORK)/results \
	LOG_DIR=$(MSU_ECO_WORK)/logs \
	REPORTS_DIR=$(MSU_ECO_WORK)/reports \
	OBJECTS_DIR=$(MSU_ECO_WORK)/objects

# STAGE COMMANDS
# The ORFS do- targets run their steps whatever the time stamps of the
# sources, and each stage starts from the database that the stage before
# saved. Whether a stage runs at all is up to its key (below).
# A setting for one stage alone, such as NUM_CORES=12, goes into its command
# here and never into a target-specific variable. Every stage check expands
# the commands of all stages before it, and the run goes through a sub-make,
# so a target-specific value would key and run the stage inconsistently.
MSU_RUN_synth     = $(MSU_ORFS) do-yosys-canonicalize do-yosys do-1_synth
MSU_RUN_floorplan = $(MSU_ORFS) do-floorplan
# Repair at placement runs under the fanout limit of flow/resize.tcl.
MSU_RUN_place     = $(MSU_ORFS) PRE_RESIZE_TCL=$(MSU_ROOT)/flow/resize.tcl do-place
MSU_RUN_cts       = $(MSU_LATE) do-cts

# Global route alone, to judge overflow and timing before detailed routing.
# Slew repair here aims 35% under the limits. In route-5 the load pins of
# net6163 reached 335 ps at FF once routed, 1.46 times their worst slew on
# the global routes (229 ps), where a 20% margin allows 1.25.
MSU_RUN_grt   = $(MSU_LATE) SLEW_MARGIN=35 do-5_1_grt
# Detailed route. By default (MSU_CLOCK_FIRST=1) in five sessions: the
# clock trunk alone, held to M6 and M7 at its pins (trunk_route.tcl, which
# sets the guides with detail_route.tcl), the trunk nets with a piece below
# M6 over the 1.0 um jog rerouted with their pins' windows kept apart
# (trunk_mend.tcl), the clock leaves alone on M2 to M5
# with M2 closed outside windows at their pins (leaf_route.tcl), the signals
# with every clock net held (route.tcl), then a repair of the whole route
# with every wire real and the trunk kept (route_repair.tcl); runs route-7
# to route-9.
# MSU_CLOCK_FIRST=0 gives release 1.0's route: the flow's own step in one
# session, with detail_route.tcl as its hook. The detailed router takes
# twelve threads, since nothing else of the flow runs beside it.
MSU_CLOCK_FIRST ?= 1
ifeq ($(MSU_CLOCK_FIRST),1)
MSU_RUN_route = $(MSU_LATE) NUM_CORES=12 RUN_SCRIPT=$(MSU_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_trunk run \
	&& $(MSU_LATE) NUM_CORES=12 RUN_SCRIPT=$(MSU_ROOT)/flow/trunk_mend.tcl RUN_LOG_NAME_STEM=5_2_mend run \
	&& $(MSU_LATE) NUM_CORES=12 RUN_SCRIPT=$(MSU_ROOT)/flow/leaf_route.tcl RUN_LOG_NAME_STEM=5_2_leaf run \
	&& $(MSU_LATE) NUM_CORES=12 RUN_SCRIPT=$(MSU_ROOT)/flow/route.tcl RUN_LOG_NAME_STEM=5_2_route run \
	&& $(MSU_LATE) NUM_CORES=12 RUN_SCRIPT=$(MSU_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair run
else
MSU_RUN_route = $(MSU_LATE) NUM_CORES=12 do-5_2_route
endif

# Fill cells, the final report with extracted parasitics, and the GDS.
MSU_RUN_final = $(MSU_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

MSU_RUN_eco    = $(MSU_ECO) MSU_ECO_SETUP_MARGIN=10 MSU_ECO_HOLD_MARGIN=10 \
	RUN_SCRIPT=$(MSU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run
MSU_FINISH_eco = $(MSU_ECO) do-6_report do-gds

# STAGE KEYS
# A stage runs when its key differs from the one stored at its last good run,
# or when one of its results is missing. The key covers the stage's input
# files, the files they source, its command line, the tool versions and the
# key of the stage before. Deleting a key reruns that stage and every later one.
MSU_KEYS    = $(MSU_WORK)/keys
MSU_STAGES  = synth floorplan place cts grt route final eco
MSU_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
msu_setting = --setting='$(subst ','\'',$(patsubst $(MAKE),make,$(1)))'

# Tool versions are asked once a make session. The top-level make names the
# session, and the stage checks in its sub-makes reuse the answers.
ifndef MSU_SESSION
export MSU_SESSION := $(shell date +%s%N)
endif

MSU_STAGE_KEY = python3 $(MSU_ROOT)/flow/stage_key.py
MSU_STAGE_CHAIN = $(MSU_DRY_RUN) --session $(MSU_SESSION) \
	--keys $(MSU_KEYS) --root $(MSU_ROOT) --work $(MSU_WORK) --orfs $(FLOW_HOME) \
	--config $(MSU_ROOT)/flow/config.mk --define PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	--stage synth $(call msu_setting,$(MSU_RUN_synth)) \
	  --tool 'openroad -version' 'yosys -V' \
	  --input '$(MSU_RTL_DIR)/*.sv' $(MSU_ROOT)/flow/config.mk \
	    $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7/config.mk \
	  --config-input SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS \
	  --result $(addprefix $(MSU_RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc) \
	--stage floorplan $(call msu_setting,$(MSU_RUN_floorplan)) \
	  --config-input PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL PDN_TCL POST_PDN_TCL \
	  --result $(addprefix $(MSU_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	--stage place $(call msu_setting,$(MSU_RUN_place)) \
	  --input $(MSU_ROOT)/flow/resize.tcl \
	  --config-input POST_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_REPAIR_TIMING_POST_PLACE_TCL \
	  --result $(addprefix $(MSU_RESULTS)/,3_place.odb 3_place.sdc) \
	--stage cts $(call msu_setting,$(MSU_RUN_cts)) \
	  --config-input PRE_CTS_TCL POST_CTS_TCL MSU_SDC \
	  --result $(addprefix $(MSU_RESULTS)/,4_cts.odb 4_cts.sdc) \
	--stage grt $(call msu_setting,$(MSU_RUN_grt)) \
	  --config-input PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
	  --result $(addprefix $(MSU_RESULTS)/,5_1_grt.odb 5_1_grt.sdc) \
	--stage route $(call msu_setting,$(MSU_RUN_route)) \
	  --input $(MSU_ROOT)/flow/trunk_route.tcl $(MSU_ROOT)/flow/trunk_mend.tcl $(MSU_ROOT)/flow/leaf_route.tcl $(MSU_ROOT)/flow/route.tcl \
	    $(MSU_ROOT)/flow/route_repair.tcl \
	    $(MSU_ROOT)/flow/clock_hold.tcl $(MSU_ROOT)/flow/net_wires.tcl \
	  --config-input PRE_DETAIL_ROUTE_TCL \
	  --result $(MSU_RESULTS)/5_2_route.odb \
	--stage final $(call msu_setting,$(MSU_RUN_final)) \
	  --tool 'klayout -v' \
	  --config-input PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL \
	  --result $(addprefix $(MSU_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 6_final.gds) \
	--stage eco $(call msu_setting,$(MSU_RUN_eco)) $(call msu_setting,$(MSU_FINISH_eco)) \
	  --input $(MSU_ROOT)/flow/eco.tcl \
	  --config-input PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL \
	  --result $(addprefix $(MSU_ECO_WORK)/results/,6_final.odb 6_final.gds)

# FLOW STAGES
# Each stage first brings the one before it up to date. The check runs under
# make -n as well, which then lists the commands of the stages that would run.
.PHONY: $(MSU_STAGES) $(addprefix run-,$(MSU_STAGES)) flow-clean

floorplan: synth
place: floorplan
cts: place
grt: cts
route: grt
final: route
eco: final

$(MSU_STAGES): $(MSU_FAST_MACRO_LIBS)
	+@$(MSU_STAGE_KEY) check $@ $(MSU_STAGE_CHAIN) || { test $$? = 3 && $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) run-$@; }

$(addprefix run-,$(filter-out eco,$(MSU_STAGES))): run-%:
	$(MSU_RUN_$*)
	mv $(MSU_KEYS)/$*.next $(MSU_KEYS)/$*.key

run-eco:
	mkdir -p $(MSU_ECO_WORK)/results
	cp $(MSU_RESULTS)/6_final.odb $(MSU_ECO_WORK)/results/6_eco_start.odb
	cp $(MSU_RESULTS)/6_final.sdc $(MSU_ECO_WORK)/results/6_eco_start.sdc
	cp $(MSU_RESULTS)/6_final.spef $(MSU_ECO_WORK)/results/6_eco_start.spef
	$(MSU_RUN_eco)
	$(MSU_FINISH_eco)
	mv $(MSU_KEYS)/eco.next $(MSU_KEYS)/eco.key

flow-clean:
	rm -rf $(MSU_WORK)

# LAYOUT CHECKS
# The project's own checks of the routed database: core_clk skew, SLVT share,
# reserved tracks, clock layers and placement padding.
MSU_PYTHON ?= $(or $(PYTHON_EXE),python3)
MSU_CASES = $(MSU_WORK)/cases

.PHONY: layout-checks layout-check-cases layout-pictures

layout-checks:
	python3 $(MSU_ROOT)/checks/check_layout.py --odb $(MSU_ECO_WORK)/results/6_final.odb

# Causes of clock wire off its layers, one row a group of trunk wire below M6
# with a piece over 1.0 um and one a leaf shape above M5. A report: the
# clock-layer item of layout-checks judges.
.PHONY: clock-layer-causes
clock-layer-causes:
	openroad -no_init -no_splash -python -exit $(MSU_ROOT)/checks/clock_layer_causes.py \
	  $(or $(MSU_CAUSES_ODB),$(MSU_ECO_WORK)/results/6_final.odb) $(MSU_WORK)/clock_layer_causes.csv

# The skew on the global routes, to judge the tree before detailed routing.
# The estimate reads high: route-4 gave 139.6 ps here and 90.6 ps routed.
.PHONY: grt-skew
grt-skew:
	python3 $(MSU_ROOT)/checks/check_layout.py --odb $(MSU_RESULTS)/5_1_grt.odb --only skew

# Each generator in tests/cases spoils a copy of the routed database for one
# check, which must then fail. A generator that prints "spoiled: NAME LAYER"
# must also see that object among the check's offenders, since the routed
# database may fail the same item already (route-3 fails both clock-layer
# items, and the trunk case then passed on the old failure alone).
MSU_LAYOUT_CASES = reserved_wire:reserved leaf_on_m6:clock_layers trunk_on_m4:clock_layers gate_feed_on_m4:clock_layers \
	padding_lost:padding slvt_share:slvt skew:skew

layout-check-cases:
	mkdir -p $(MSU_CASES)
	@for entry in $(MSU_LAYOUT_CASES); do \
	  name=$${entry%%:*}; only=$${entry##*:}; \
	  GOOD_ODB=$(MSU_ECO_WORK)/results/6_final.odb BAD_ODB=$(MSU_CASES)/$$name.odb \
	    openroad -no_init -no_splash -exit $(MSU_ROOT)/tests/cases/layout_$$name.tcl > $(MSU_CASES)/$$name.log 2>&1 || exit 1; \
	  spoiled=$$(sed -n 's/^spoiled: //p' $(MSU_CASES)/$$name.log | head -1); \
	  if python3 $(MSU_ROOT)/checks/check_layout.py --odb $(MSU_CASES)/$$name.odb --only $$only --offenders > $(MSU_CASES)/$$name.txt 2>&1; then \
	    echo "FAIL  $$name: check $$only passed a spoiled layout"; exit 1; \
	  elif [ -n "$$spoiled" ] && ! grep -qF "offender $$spoiled" $(MSU_CASES)/$$name.txt; then \
	    echo "FAIL  $$name: check $$only did not name the spoiled $$spoiled"; exit 1; \
	  elif [ -n "$$spoiled" ]; then \
	    echo "ok    $$name: $$(grep -m1 -F "offender $$spoiled" $(MSU_CASES)/$$name.txt)"; \
	  elif grep -q '^FAIL  ' $(MSU_CASES)/$$name.txt; then \
	    echo "ok    $$name: $$(grep -m1 '^FAIL  ' $(MSU_CASES)/$$name.txt)"; \
	  else \
	    echo "FAIL  $$name: check $$only did not run, see $(MSU_CASES)/$$name.txt"; exit 1; \
	  fi; \
	done

# The open-pin test of the route steps (net_wires.tcl) must pass the routed
# core_clk and fail it cut down to one stub.
.PHONY: open-pin-cases
open-pin-cases:
	mkdir -p $(MSU_CASES)
	GOOD_ODB=$(MSU_ECO_WORK)/results/6_final.odb MSU_FLOW_DIR=$(MSU_ROOT)/flow \
	  openroad -no_init -no_splash -exit $(MSU_ROOT)/tests/cases/open_net.tcl > $(MSU_CASES)/open_net.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL)  ' $(MSU_CASES)/open_net.log; \
	  test $$status = 0 && test $$(grep -c '^ok    ' $(MSU_CASES)/open_net.log) = 2

# The clock layer stop of the route repair (net_wires.tcl) must pass the
# repaired database and a short trunk jog, and stop on a trunk piece on M4
# longer than 1.0 um and on a leaf wire on M6.
.PHONY: repair-guard-cases
repair-guard-cases:
	mkdir -p $(MSU_CASES)
	GOOD_ODB=$(MSU_RESULTS)/5_2_route.odb MSU_FLOW_DIR=$(MSU_ROOT)/flow \
	  openroad -no_init -no_splash -exit $(MSU_ROOT)/tests/cases/route_repair_guard.tcl > $(MSU_CASES)/route_repair_guard.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL)  ' $(MSU_CASES)/route_repair_guard.log; \
	  test $$status = 0 && test $$(grep -c '^ok    ' $(MSU_CASES)/route_repair_guard.log) = 4

# The floorplan check must fail on a turned macro and on a moved outline.
.PHONY: floorplan-check-cases
floorplan-check-cases:
	mkdir -p $(MSU_CASES)
	GOOD_ODB=$(MSU_RESULTS)/3_place.odb BAD_ODB=$(MSU_CASES)/macro_turned.odb \
	  openroad -no_init -no_splash -exit $(MSU_ROOT)/tests/cases/macro_turned.tcl > $(MSU_CASES)/macro_turned.log 2>&1
	! python3 $(MSU_ROOT)/checks/check_floorplan.py --results $(MSU_RESULTS) \
	  --placed $(MSU_CASES)/macro_turned.odb > $(MSU_CASES)/macro_turned.txt 2>&1
	grep -m1 '^FAIL  .*orientation' $(MSU_CASES)/macro_turned.txt
	$(MSU_ROOT)/tests/cases/floorplan_outline_moved.sh $(MSU_ROOT)/flow/config.mk $(MSU_CASES)/outline_moved.mk
	! python3 $(MSU_ROOT)/checks/check_floorplan.py --results $(MSU_RESULTS) \
	  --config $(MSU_CASES)/outline_moved.mk > $(MSU_CASES)/outline_moved.txt 2>&1
	grep -m1 '^FAIL  .*frozen outline' $(MSU_CASES)/outline_moved.txt

layout-pictures:
	$(MSU_PYTHON) $(MSU_ROOT)/flow/layout_picture.py --gds $(MSU_ECO_WORK)/results/6_final.gds \
	  --out $(MSU_WORK)/reports/final.png
	$(MSU_PYTHON) $(MSU_ROOT)/flow/layout_picture.py --odb $(MSU_RESULTS)/3_place.odb \
	  --out $(MSU_WORK)/reports/place.png
	$(MSU_PYTHON) $(MSU_ROOT)/flow/layout_picture.py --reading $(MSU_ECO_WORK)/results/6_final.odb \
	  --out $(MSU_WORK)/reports/reading.png --width 600

# HAND-OFF VIEWS
# One openroad session writes the abstract, netlist, pin order, SPEF and func
# SDC from the final database, then one session each writes the shift SDC
# and the Liberty view of each corner. Sessions run one after another on four
# threads.
MSU_HANDOFF_ODB ?= $(MSU_ECO_WORK)/results/6_final.odb
MSU_HANDOFF_GDS ?= $(MSU_ECO_WORK)/results/6_final.gds
MSU_HANDOFF_DIR ?= $(MSU_ROOT)/build/handoff
MSU_HANDOFF_PARASITICS ?= extract
MSU_RUN_NAME ?= unnamed
MSU_HANDOFF_VIEWS = brayer_msu.gds brayer_msu.lef brayer_msu.v brayer_msu_pins.csv \
	brayer_msu_slow.spef brayer_msu_fast.spef brayer_msu_func.sdc brayer_msu_shift.sdc \
	brayer_msu_slow.lib brayer_msu_fast.lib

MSU_HANDOFF_WORK = $(abspath $(MSU_HANDOFF_DIR))/work
MSU_HANDOFF_RUN = $(MSU_ORFS) NUM_CORES=4 \
	WORK_HOME=$(MSU_HANDOFF_WORK) \
	RESULTS_DIR=$(MSU_HANDOFF_WORK)/results \
	LOG_DIR=$(MSU_HANDOFF_WORK)/logs \
	REPORTS_DIR=$(MSU_HANDOFF_WORK)/reports \
	OBJECTS_DIR=$(MSU_HANDOFF_WORK)/objects \
	MSU_HANDOFF_ODB=$(abspath $(MSU_HANDOFF_ODB)) \
	MSU_HANDOFF_DIR=$(abspath $(MSU_HANDOFF_DIR)) \
	MSU_HANDOFF_PARASITICS=$(MSU_HANDOFF_PARASITICS) \
	RUN_SCRIPT=$(MSU_ROOT)/flow/handoff.tcl run

.PHONY: handoff
handoff: $(MSU_FAST_MACRO_LIBS)
	test -s $(MSU_HANDOFF_ODB)
	test -s $(MSU_HANDOFF_GDS)
	mkdir -p $(MSU_HANDOFF_DIR)
	cd $(MSU_HANDOFF_DIR) && rm -f $(MSU_HANDOFF_VIEWS)
	cp $(MSU_HANDOFF_GDS) $(MSU_HANDOFF_DIR)/brayer_msu.gds
	for step in layout shift slow fast; do \
	  $(MSU_HANDOFF_RUN) MSU_HANDOFF_STEP=$$step RUN_LOG_NAME_STEM=handoff_$$step || exit 1; \
	done
	@cd $(MSU_HANDOFF_DIR) || exit 1; status=0; \
	for view in $(MSU_HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "FAIL  $$view is missing or empty"; status=1; fi; \
	done; \
	[ $$status = 0 ] || exit 1; \
	pins=$$(grep -c '^  PIN ' brayer_msu.lef); \
	supplies=$$(grep -c -E '^    USE (POWER|GROUND) ;' brayer_msu.lef); \
	listed=$$(grep -c -v -e '^#' -e '^name,' brayer_msu_pins.csv); \
	if [ $$pins = 0 ] || [ $$listed != $$((pins - supplies)) ]; then \
	  echo "FAIL  brayer_msu_pins.csv lists $$listed pins, the abstract $$pins with $$supplies supplies"; status=1; \
	fi; \
	for corner in slow fast; do \
	  count=$$(grep -c -E '^\s*pin\s*\(' brayer_msu_$$corner.lib); \
	  if [ $$count != $$pins ]; then \
	    echo "FAIL  brayer_msu_$$corner.lib has $$count pins, the abstract $$pins"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "ok    $(words $(MSU_HANDOFF_VIEWS)) views in $(MSU_HANDOFF_DIR), $$pins pins"; fi; \
	exit $$status
	cd $(MSU_HANDOFF_DIR) && stamp="Made by make handoff from run $(MSU_RUN_NAME), commit $$(git -C $(MSU_ROOT) rev-parse --short HEAD)"; \
	  for view in brayer_msu.lef brayer_msu_pins.csv brayer_msu_func.sdc brayer_msu_shift.sdc; do sed -i "1i # $$stamp" $$view; done; \
	  for view in brayer_msu.v brayer_msu_slow.spef brayer_msu_fast.spef; do sed -i "1i // $$stamp" $$view; done; \
	  for view in brayer_msu_slow.lib brayer_msu_fast.lib; do sed -i "1i /* $$stamp */" $$view; done
	# runs/signoff.csv is left out of the check for uncommitted changes: the
	# sign-off run of make signoff writes it before the views are made.
	cd $(MSU_HANDOFF_DIR) && { \
	  echo "# Generated by make handoff (flow/flow.mk): the run and commit that made these views."; \
	  echo "run $(MSU_RUN_NAME)"; \
	  echo "commit $$(git -C $(MSU_ROOT) rev-parse HEAD)$$(git -C $(MSU_ROOT) diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || echo ' with uncommitted changes')"; \
	  echo "database $(abspath $(MSU_HANDOFF_ODB))"; \
	  sha256sum $(MSU_HANDOFF_VIEWS); \
	} > brayer_msu_manifest.txt

# The views against one another and read back by the tools that take them.
.PHONY: handoff-check handoff-check-cases
handoff-check:
	python3 $(MSU_ROOT)/checks/check_handoff.py --dir $(abspath $(MSU_HANDOFF_DIR))

# A moved pin in the abstract, a lost label in the GDS and a stray
# constraint must each fail the check.
MSU_HANDOFF_CASES = pin_moved label_lost sdc_stray

handoff-check-cases:
	mkdir -p $(MSU_CASES)
	@for name in $(MSU_HANDOFF_CASES); do \
	  $(MSU_PYTHON) $(MSU_ROOT)/tests/cases/handoff_spoil.py $(abspath $(MSU_HANDOFF_DIR)) \
	    $(MSU_CASES)/handoff_$$name $$name > $(MSU_CASES)/handoff_$$name.log 2>&1 || exit 1; \
	  if python3 $(MSU_ROOT)/checks/check_handoff.py --dir $(MSU_CASES)/handoff_$$name \
	      > $(MSU_CASES)/handoff_$$name.txt 2>&1; then \
	    echo "FAIL  handoff_$$name: the check passed spoiled views"; exit 1; \
	  elif grep -q '^FAIL' $(MSU_CASES)/handoff_$$name.txt; then \
	    echo "ok    handoff_$$name: $$(grep -m1 '^FAIL' $(MSU_CASES)/handoff_$$name.txt)"; \
	  else \
	    echo "FAIL  handoff_$$name: the check did not run, see $(MSU_CASES)/handoff_$$name.txt"; exit 1; \
	  fi; \
	done

# SPEED GRADE PATHS
# The setup endpoints of one corner at a grade, grouped by start and end
# unit, with the make-up of the worst paths. By default on sign-off's final
# database and slow extraction; MSU_PATHS_SPEF=global or placement estimates
# the parasitics of an earlier stage's database instead.
MSU_PATHS_GRADE  ?= 900
MSU_PATHS_CORNER ?= SS
MSU_PATHS_ODB    ?= $(MSU_ROOT)/build/signoff/brayer_msu/layout/final.odb
MSU_PATHS_SPEF   ?= $(MSU_ROOT)/build/signoff/brayer_msu/parasitics/$(MSU_PATHS_CORNER).spef
MSU_PATHS_OUT    ?= $(MSU_WORK)/paths/$(MSU_PATHS_GRADE)_$(MSU_PATHS_CORNER)
.PHONY: grade-paths
grade-paths:
	mkdir -p $(MSU_PATHS_OUT)
	MSU_ODB=$(MSU_PATHS_ODB) MSU_SPEF=$(MSU_PATHS_SPEF) MSU_GRADE=$(MSU_PATHS_GRADE) \
	  MSU_CORNER=$(MSU_PATHS_CORNER) MSU_OUT=$(MSU_PATHS_OUT) \
	  openroad -no_init -no_splash -exit -threads 4 $(MSU_ROOT)/checks/grade_paths.tcl > $(MSU_PATHS_OUT)/sta.log 2>&1
	python3 $(MSU_ROOT)/checks/grade_paths.py $(MSU_PATHS_OUT) | tee $(MSU_PATHS_OUT)/table.txt

# The worst input and output path slacks of the hand-off views at both
# grades, setup at the slow corner and hold at the fast one.
.PHONY: port-slacks
port-slacks:
	mkdir -p $(MSU_CASES)
	for grade in 800 900; do for corner in slow fast; do \
	  MSU_VIEWS=$(abspath $(MSU_HANDOFF_DIR)) MSU_CORNER=$$corner MSU_GRADE=$$grade \
	    openroad -no_init -no_splash -exit -threads 4 $(MSU_ROOT)/checks/port_slacks.tcl \
	    > $(MSU_CASES)/port_slacks_$${grade}_$$corner.log 2>&1 || exit 1; \
	  grep '^port_slack ' $(MSU_CASES)/port_slacks_$${grade}_$$corner.log | grep -q . || exit 1; \
	  grep '^port_slack ' $(MSU_CASES)/port_slacks_$${grade}_$$corner.log; \
	done; done
