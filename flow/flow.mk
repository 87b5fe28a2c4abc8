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

.PHONY: synth floorplan place flow-clean

synth: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) synth

floorplan: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) floorplan

place: $(MSU_FAST_MACRO_LIBS)
	$(MSU_ORFS) place

flow-clean:
	rm -rf $(MSU_WORK)
