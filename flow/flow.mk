# SETTINGS

DESIGN_JSON ?= design.json
DESIGN := ldpc_decoder
FLOW_BUILD := build/flow
LIB_BUILD := build/lib
FLOW_LOGS := $(FLOW_BUILD)/logs

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

SLOW_CORNER := ss_100C_1v60_aged
FAST_CORNER := ff_n40C_1v95
SLOW_LIB := $(LIB_BUILD)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
FAST_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib
TYPICAL_CELL_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO_LIBS := $(MACROS:%=$(FLOW_BUILD)/views/%.lib)
MACRO_LIBS_SLOW := $(MACROS:%=$(FLOW_BUILD)/views/%_$(SLOW_CORNER).lib)
MACRO_LIBS_FAST := $(MACROS:%=$(FLOW_BUILD)/views/%_$(FAST_CORNER).lib)
SRAM_CORNER_LIBS := $(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(MACROS:%=$(LIB_BUILD)/%_$(corner).lib))
MACRO_LEFS := $(MACROS:%=$(FLOW_BUILD)/views/%.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

FLOW_THREADS := 12
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
YOSYS := yosys

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
FLOORPLAN_ODB := $(FLOW_BUILD)/2_floorplan.odb
PDN_ODB := $(FLOW_BUILD)/3_pdn.odb
SCAN_ODB := $(FLOW_BUILD)/4_1_scan.odb
PLACE_ODB := $(FLOW_BUILD)/4_place.odb

export DESIGN_JSON DESIGN FLOW_BUILD FLOW_THREADS PDK_ROOT FLOW_HOME PLATFORM_DIR
export SLOW_CORNER FAST_CORNER SLOW_LIB FAST_LIB MACRO_LIBS MACRO_LIBS_SLOW MACRO_LIBS_FAST MACRO_LEFS TECH_LEF CELL_LEF
export SYNTH_DIR SYNTH_NETLIST FLOORPLAN_ODB PDN_ODB SCAN_ODB PLACE_ODB

.PHONY: aged-lib sram-libs views synth floorplan pdn place check-floorplan check-floorplan-fault clean-flow FORCE

# CONTENT STAMPS

# Each stage depends on a stamp of its committed inputs, rewritten only when their content
# changes. A new checkout, whose files all carry new dates, then reruns no stage that a kept
# build folder already holds, and any edited input reruns its stage and those after it.
STAMP_DIR := $(FLOW_BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sum

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis reads only the top and the file list of design.json, so its bench settings are left
# out of the stamp.
$(STAMP_DIR)/synth.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS_synth); python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["top"], *design["files"])' $(DESIGN_JSON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_INPUTS_aged_lib := flow/aged_liberty.py
STAMP_INPUTS_sram_lib := flow/sram_liberty.py
STAMP_INPUTS_synth := flow/synth.tcl $(RTL_FILES)
STAMP_INPUTS_floorplan := flow/floorplan.tcl flow/setup.tcl constraints/func.sdc
STAMP_INPUTS_pdn := flow/pdn.tcl flow/setup.tcl
STAMP_INPUTS_place := flow/place.tcl flow/scan.tcl flow/capture.tcl flow/setup.tcl constraints/func.sdc

# AGED LIBRARY

aged-lib: $(SLOW_LIB)

$(SLOW_LIB): $(call stamp,aged_lib) $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
	python3 flow/aged_liberty.py $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $@

# SRAM CORNER VIEWS

# The SRAMs have a typical view only. At the aged and fast corners their delays, transitions,
# setup and pulse-width tables are scaled by the median ratio of the kit's cell delays at that
# corner to typical (the aged library's 6% included). The figures are estimates.
$(LIB_BUILD)/%_$(SLOW_CORNER).lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib $(SLOW_LIB) $(call stamp,sram_lib)
	python3 flow/sram_liberty.py $< $@ --typical-cells $(TYPICAL_CELL_LIB) --corner-cells $(SLOW_LIB) --corner $(SLOW_CORNER)

$(LIB_BUILD)/%_$(FAST_CORNER).lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib $(FAST_LIB) $(call stamp,sram_lib)
	python3 flow/sram_liberty.py $< $@ --typical-cells $(TYPICAL_CELL_LIB) --corner-cells $(FAST_LIB) --corner $(FAST_CORNER)

sram-libs: $(SRAM_CORNER_LIBS)

# MACRO VIEWS

# The SRAMs' 0.04 ns limit on address and mask pins is met by no cell and stops repair_design,
# so the flow's copy drops it and the SDC's 1.0 ns limit applies there.
$(FLOW_BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/views/%_$(SLOW_CORNER).lib: $(LIB_BUILD)/%_$(SLOW_CORNER).lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(FLOW_BUILD)/views/%_$(FAST_CORNER).lib: $(LIB_BUILD)/%_$(FAST_CORNER).lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs carry no antenna data, so each input pin gets a gate area for antenna repair.
$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

views: $(MACRO_LIBS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_LEFS)

# SYNTHESIS

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth) $(SLOW_LIB) $(MACRO_LIBS)
	@mkdir -p $(FLOW_LOGS)
	$(YOSYS) -c flow/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	cat $(SYNTH_DIR)/cells.txt

# FLOORPLAN

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(call stamp,floorplan) $(SYNTH_NETLIST) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1)

# POWER GRID

pdn: $(PDN_ODB)

$(PDN_ODB): $(call stamp,pdn) $(FLOORPLAN_ODB)
	$(OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/3_pdn.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_pdn.log; exit 1)

# PLACEMENT

place: $(PLACE_ODB)

$(PLACE_ODB): $(call stamp,place) $(PDN_ODB)
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/4_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_place.log; exit 1)
	python3 flow/layout_image.py $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/reports/4_place.png \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef))
	cat $(FLOW_BUILD)/reports/4_place_timing.txt

# FLOORPLAN AND SCAN CHECK

check-floorplan: $(PLACE_ODB)
	openroad -python -no_init -exit flow/check_floorplan.py --start $(SCAN_ODB) --placed $(PLACE_ODB)

check-floorplan-fault: $(PLACE_ODB)
	bash tests/check_floorplan_fault.sh

clean-flow:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
