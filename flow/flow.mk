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

.PHONY: synth floorplan place cts grt route final flow-clean

synth: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) synth

floorplan: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) floorplan

place: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) place

# From the tree on, each stage starts from the database that the stage before
# saved, whatever the time stamps of the sources, and the stock metrics (minutes
# a stage) give way to the own summary of flow/report.tcl.
MSU_LATE = $(MSU_ORFS) SKIP_REPORT_METRICS=1

cts: $(MSU_FAST_MACRO_LIBS)
	test -f $(MSU_RESULTS)/3_place.odb
	$(MSU_LATE) do-cts

# Global route alone, to judge overflow and timing before detailed routing.
grt: $(MSU_FAST_MACRO_LIBS)
	test -f $(MSU_RESULTS)/4_cts.odb
	$(MSU_LATE) do-5_1_grt

route: $(MSU_FAST_MACRO_LIBS)
	test -f $(MSU_RESULTS)/5_1_grt.odb
	$(MSU_LATE) do-5_2_route

# Fill cells, the final report with extracted parasitics, and the GDS.
final: $(MSU_FAST_MACRO_LIBS)
	test -f $(MSU_RESULTS)/5_2_route.odb
	$(MSU_LATE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

flow-clean:
	rm -rf $(MSU_WORK)

# LAYOUT CHECKS
# The project's own checks of the routed database: core_clk skew, SLVT share,
# reserved tracks, clock layers and placement padding.
MSU_PYTHON ?= $(or $(PYTHON_EXE),python3)
MSU_CASES = $(MSU_WORK)/cases

.PHONY: layout-checks layout-check-cases layout-pictures

layout-checks:
	python3 $(MSU_ROOT)/checks/check_layout.py --odb $(MSU_RESULTS)/6_final.odb

# Each generator in tests/cases spoils a copy of the routed database for one
# check, which must then fail.
MSU_LAYOUT_CASES = reserved_wire:reserved leaf_on_m6:clock_layers trunk_on_m4:clock_layers \
	padding_lost:padding slvt_share:slvt skew:skew

layout-check-cases:
	mkdir -p $(MSU_CASES)
	@for entry in $(MSU_LAYOUT_CASES); do \
	  name=$${entry%%:*}; only=$${entry##*:}; \
	  GOOD_ODB=$(MSU_RESULTS)/6_final.odb BAD_ODB=$(MSU_CASES)/$$name.odb \
	    openroad -no_init -no_splash -exit $(MSU_ROOT)/tests/cases/layout_$$name.tcl > $(MSU_CASES)/$$name.log 2>&1 || exit 1; \
	  if python3 $(MSU_ROOT)/checks/check_layout.py --odb $(MSU_CASES)/$$name.odb --only $$only > $(MSU_CASES)/$$name.txt 2>&1; then \
	    echo "FAIL  $$name: check $$only passed a spoiled layout"; exit 1; \
	  elif grep -q '^FAIL  ' $(MSU_CASES)/$$name.txt; then \
	    echo "ok    $$name: $$(grep -m1 '^FAIL  ' $(MSU_CASES)/$$name.txt)"; \
	  else \
	    echo "FAIL  $$name: check $$only did not run, see $(MSU_CASES)/$$name.txt"; exit 1; \
	  fi; \
	done

layout-pictures:
	$(MSU_PYTHON) $(MSU_ROOT)/flow/layout_picture.py --gds $(MSU_RESULTS)/6_final.gds \
	  --out $(MSU_WORK)/reports/final.png
	$(MSU_PYTHON) $(MSU_ROOT)/flow/layout_picture.py --odb $(MSU_RESULTS)/3_place.odb \
	  --out $(MSU_WORK)/reports/place.png
