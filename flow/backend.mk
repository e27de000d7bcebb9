# SETTINGS

TYPICAL_CORNER := tt_025C_1v80
TYPICAL_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
ROUTE_THREADS := 12
SRAM_GDS := $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
BACKEND_TCL := flow/setup.tcl flow/backend_common.tcl constraints/func.sdc

CTS_ODB := $(FLOW_BUILD)/5_cts.odb
DIODE_ODB := $(FLOW_BUILD)/6_0_diodes.odb
TRUNK_ODB := $(FLOW_BUILD)/6_0_trunks.odb
TRUNK_RETRY_IN := $(FLOW_BUILD)/6_0_trunks_kept.odb
TRUNK_RETRY_ODB := $(FLOW_BUILD)/6_0_trunks_retry.odb
TRUNK_FIXED_ODB := $(FLOW_BUILD)/6_0_trunks_fixed.odb
DROUTE_ODB := $(FLOW_BUILD)/6_1_droute.odb
ROUTE_ODB := $(FLOW_BUILD)/6_route.odb
ECO_ODB := $(FLOW_BUILD)/7_eco.odb
ECO2_ODB := $(FLOW_BUILD)/7_1_eco.odb
ECO3_ODB := $(FLOW_BUILD)/7_1_eco_pass3.odb
ECO4_ODB := $(FLOW_BUILD)/7_1_eco_pass4.odb
MARKER_ODB := $(FLOW_BUILD)/7_2_markers.odb
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_ODB := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_LIB := $(FINAL_DIR)/$(DESIGN)_$(SLOW_CORNER).lib

# Parasitics the ECO stage starts from; sign-off's are build/signoff/$(DESIGN)/parasitics/%s.spef
ECO_SPEF ?= $(FLOW_BUILD)/6_route_%s.spef

# The abstract and LVS netlist come from HANDOFF_ODB, which may name a copy of an earlier stage's
# database to try the step on its own.
HANDOFF_ODB ?= $(FINAL_ODB)
HANDOFF_VIEWS ?= $(FLOW_BUILD)/handoff_views
HANDOFF_LEF := $(HANDOFF_VIEWS)/$(DESIGN).lef
HANDOFF_DIR := build/handoff
RUN ?= unnamed

export TYPICAL_CORNER TYPICAL_LIB RCX_RULES ROUTE_THREADS ECO2_ODB ECO3_ODB ECO4_ODB MARKER_ODB CTS_ODB DIODE_ODB TRUNK_ODB TRUNK_RETRY_IN TRUNK_RETRY_ODB TRUNK_FIXED_ODB DROUTE_ODB ROUTE_ODB ECO_ODB FINAL_DIR ECO_SPEF HANDOFF_ODB HANDOFF_VIEWS

STAMP_INPUTS_cts := flow/cts.tcl $(BACKEND_TCL)
STAMP_INPUTS_route := flow/route_antenna.tcl flow/route.tcl flow/trunk_retry.tcl flow/droute.tcl flow/trunk_wires.py flow/check_clock_trunks.py $(BACKEND_TCL)
STAMP_INPUTS_antenna := flow/antenna.tcl flow/reroute.tcl $(BACKEND_TCL)
STAMP_INPUTS_eco := flow/eco.tcl flow/reroute.tcl $(BACKEND_TCL)
STAMP_INPUTS_markers := flow/route_markers.tcl flow/reroute.tcl $(BACKEND_TCL)
STAMP_INPUTS_finish := flow/finish.tcl flow/wire_stubs.py flow/trunk_wires.py flow/setup.tcl
STAMP_INPUTS_timing_model := flow/timing_model.tcl constraints/func.sdc
STAMP_INPUTS_handoff := flow/handoff.tcl flow/abstract_obs.py flow/setup.tcl

.PHONY: cts route eco finish handoff-views handoff check-abstract check-abstract-fault integration-tables integration-tables-fault path-excerpts layout check-clock-trunks check-trunk-spacing check-trunk-spacing-fault check-clock-tree check-clock-fault check-wire-stubs check-wire-stubs-fault clean-backend

# CLOCK TREE

cts: $(CTS_ODB)

$(CTS_ODB): $(call stamp,cts) $(PLACE_ODB)
	$(OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/5_cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_cts.log; exit 1)
	cat $(FLOW_BUILD)/reports/5_cts_timing.txt

# ROUTING

route: $(ROUTE_ODB)

# After each stage that routes again, every clock net's pins must be joined by its wire (run 009's
# antenna stage left 188 trunk nets open without a marker). A database that fails is kept under
# another name for diagnosis, so that the next make runs the stage again.
define clock_opens
	openroad -python -no_init -exit flow/check_clock_trunks.py --opens-only $(FLOW_BUILD)/$(1).odb \
	    $(FLOW_BUILD)/reports/$(1)_clock_opens.txt > $(FLOW_LOGS)/$(1)_clock_opens.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(1)_clock_opens.log; mv $(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/$(1)_open.odb; exit 1; }
endef

# Global and detailed route, then antenna repair with its reroutes, fill and extraction, each
# with its own database, so that a stopped run resumes after the first detailed route.
# The trunk nets are routed first and alone, and their wires are fixed before every other net is
# routed. The trunk report on the fixed wires is read, not judged, here: make own-checks judges
# the final database.
$(DIODE_ODB): $(call stamp,route) $(CTS_ODB)
	$(OPENROAD) flow/route_antenna.tcl > $(FLOW_LOGS)/6_0_diodes.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_0_diodes.log; exit 1)

$(TRUNK_ODB): $(DIODE_ODB)
	$(OPENROAD) flow/route.tcl > $(FLOW_LOGS)/6_0_trunks.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_0_trunks.log; exit 1)
	cat $(FLOW_BUILD)/reports/6_route_repair.txt

# Trunks without a marker are fixed first; those with one are routed again alone, with met2 for
# pin access (flow/trunk_retry.tcl), and then fixed too.
$(TRUNK_RETRY_ODB): $(TRUNK_ODB)
	openroad -python -no_init -exit flow/trunk_wires.py FIXED $< $(TRUNK_RETRY_IN) $(FLOW_BUILD)/reports/6_0_trunks_drc.rpt \
	    > $(FLOW_LOGS)/6_0_trunks_kept.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_0_trunks_kept.log; exit 1)
	$(OPENROAD) flow/trunk_retry.tcl > $(FLOW_LOGS)/6_0_trunks_retry.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_0_trunks_retry.log; exit 1)

$(TRUNK_FIXED_ODB): $(TRUNK_RETRY_ODB)
	openroad -python -no_init -exit flow/trunk_wires.py FIXED $< $@ $(FLOW_BUILD)/reports/6_0_trunks_retry_drc.rpt > $(FLOW_LOGS)/6_0_trunks_fixed.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/6_0_trunks_fixed.log; exit 1)
	-openroad -python -no_init -exit flow/check_clock_trunks.py $@ $(FLOW_BUILD)/reports/6_0_trunks.txt \
	    > $(FLOW_LOGS)/6_0_trunks_report.log 2>&1
	grep -E "^[0-9]+ trunk nets," $(FLOW_BUILD)/reports/6_0_trunks.txt

$(DROUTE_ODB): $(TRUNK_FIXED_ODB)
	$(OPENROAD) flow/droute.tcl > $(FLOW_LOGS)/6_1_droute.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_1_droute.log; exit 1)
	-openroad -python -no_init -exit flow/check_clock_trunks.py $@ $(FLOW_BUILD)/reports/6_1_droute_trunks.txt \
	    > $(FLOW_LOGS)/6_1_droute_trunks.log 2>&1
	grep -E "^[0-9]+ trunk nets," $(FLOW_BUILD)/reports/6_1_droute_trunks.txt

$(ROUTE_ODB): $(call stamp,antenna) $(DROUTE_ODB)
	$(OPENROAD) flow/antenna.tcl > $(FLOW_LOGS)/6_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_route.log; exit 1)
	$(call clock_opens,6_route)
	python3 flow/layout_image.py $(FLOW_BUILD)/6_route.def $(FLOW_BUILD)/reports/6_route.png \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef))
	cat $(FLOW_BUILD)/reports/6_route_timing.txt

# ECO

eco: $(ECO_ODB)

$(ECO_ODB): $(call stamp,eco) $(ROUTE_ODB)
	$(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/7_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_eco.log; exit 1)
	$(call clock_opens,7_eco)
	cat $(FLOW_BUILD)/reports/7_eco.txt

# The second pass repairs on the parasitics of the first pass's routed result. Run 017's first
# pass repaired on estimates for the nets it changed and, once routed, left one setup endpoint at
# -0.037 ns and four pins at 1.001 ns of slew.
$(ECO2_ODB): $(call stamp,eco) $(ECO_ODB)
	ROUTE_ODB=$(ECO_ODB) ECO_SPEF=$(FLOW_BUILD)/7_eco_%s.spef ECO_ODB=$(ECO2_ODB) \
	    $(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/7_1_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_1_eco.log; exit 1)
	$(call clock_opens,7_1_eco)
	cat $(FLOW_BUILD)/reports/7_1_eco.txt

# Third and fourth passes, each on the previous pass's routed result: in runs 022 and 023 the
# second pass took the worst setup slack from -0.367 to -0.190 ns and from -0.282 to -0.212 ns,
# still short of zero, and in run 024 the third took it from -0.202 to -0.082 ns.
$(ECO3_ODB): $(call stamp,eco) $(ECO2_ODB)
	ROUTE_ODB=$(ECO2_ODB) ECO_SPEF=$(FLOW_BUILD)/7_1_eco_%s.spef ECO_ODB=$(ECO3_ODB) \
	    $(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/7_1_eco_pass3.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_1_eco_pass3.log; exit 1)
	$(call clock_opens,7_1_eco_pass3)
	cat $(FLOW_BUILD)/reports/7_1_eco_pass3.txt

$(ECO4_ODB): $(call stamp,eco) $(ECO3_ODB)
	ROUTE_ODB=$(ECO3_ODB) ECO_SPEF=$(FLOW_BUILD)/7_1_eco_pass3_%s.spef ECO_ODB=$(ECO4_ODB) \
	    $(OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/7_1_eco_pass4.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_1_eco_pass4.log; exit 1)
	$(call clock_opens,7_1_eco_pass4)
	cat $(FLOW_BUILD)/reports/7_1_eco_pass4.txt

# HAND-OFF VIEWS

finish: $(FINAL_GDS) $(FINAL_LIB)

# Nets named by a marker of the ECO's last route are routed again, fixed trunks among them.
$(MARKER_ODB): $(call stamp,markers) $(ECO4_ODB)
	$(OPENROAD) flow/route_markers.tcl > $(FLOW_LOGS)/7_2_markers.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_2_markers.log; exit 1)
	$(call clock_opens,7_2_markers)

$(FINAL_ODB): $(call stamp,finish) $(MARKER_ODB)
	ECO_ODB=$(MARKER_ODB) $(OPENROAD) flow/finish.tcl > $(FLOW_LOGS)/8_finish.log 2>&1 || (tail -20 $(FLOW_LOGS)/8_finish.log; exit 1)

$(FINAL_LIB): $(call stamp,timing_model) $(FINAL_ODB)
	$(OPENROAD) flow/timing_model.tcl > $(FLOW_LOGS)/8_timing_model.log 2>&1 || (tail -20 $(FLOW_LOGS)/8_timing_model.log; exit 1)

# The stream reads the DEF with LEF paths from a copy of the platform's technology file, made
# absolute, since KLayout counts relative ones from the DEF's folder and drops the vias without
# an error when it misses them.
$(FINAL_GDS): $(FINAL_ODB) $(PLATFORM_DIR)/sky130hd.lyt $(CELL_GDS) $(SRAM_GDS)
	sed -e 's|<base-path>.*</base-path>|<base-path>$(abspath $(PLATFORM_DIR))</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(PLATFORM_DIR)/sky130hd.lyt > $(FINAL_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd layer_map="" \
	    -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/8_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/8_gds.log; exit 1)
	! grep -q ERROR $(FLOW_LOGS)/8_gds.log

# HAND-OFF

handoff-views: $(HANDOFF_LEF)

# The writer's OBS on nwell and pwell are left out of the abstract. The chip uses no well shape of
# the block, and in a placed block they are most of the file.
$(HANDOFF_LEF): $(call stamp,handoff) $(HANDOFF_ODB) $(SLOW_LIB) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/handoff.tcl > $(FLOW_LOGS)/9_handoff.log 2>&1 || (tail -20 $(FLOW_LOGS)/9_handoff.log; exit 1)
	python3 flow/abstract_obs.py $(HANDOFF_VIEWS)/$(DESIGN)_writer.lef $@ --drop nwell pwell

check-abstract: $(HANDOFF_LEF)
	openroad -python -no_init -exit flow/check_abstract.py $(HANDOFF_ODB) $(HANDOFF_LEF)

check-abstract-fault: $(HANDOFF_LEF)
	bash tests/abstract_fault.sh $(HANDOFF_ODB) $(HANDOFF_LEF)

# The folder is made anew from the final views, so that nothing of an earlier hand-off is left in
# it, and the manifest is written last.
HANDOFF_SPEF := $(foreach corner,$(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER),$(FINAL_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC := $(FINAL_DIR)/$(DESIGN)_func.sdc $(FINAL_DIR)/$(DESIGN)_shift.sdc

handoff: $(HANDOFF_LEF) $(FINAL_GDS) $(FINAL_LIB)
	@test "$(HANDOFF_ODB)" = "$(FINAL_ODB)" || { echo "make handoff takes the final database, not $(HANDOFF_ODB)"; exit 1; }
	openroad -python -no_init -exit flow/check_abstract.py $(HANDOFF_ODB) $(HANDOFF_LEF)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_LEF) $(FINAL_LIB) $(FINAL_DIR)/$(DESIGN).v $(HANDOFF_VIEWS)/$(DESIGN)_lvs.v \
	    $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --run "$(RUN)" --database $(HANDOFF_ODB)

# INTEGRATION TABLES

# The tables of doc/integration.rst come from the views that make handoff delivered, checked
# against its manifest, and from the clock-tree reports of make check-clock-tree on the same
# final database. The INTEGRATION_ settings may name other copies to try the script on.
INTEGRATION_TABLES ?= doc/integration_tables.rst
INTEGRATION_LEF ?= $(HANDOFF_LEF)
INTEGRATION_LIB ?= $(FINAL_LIB)
INTEGRATION_CLOCK_REPORTS ?= $(FLOW_BUILD)/reports
INTEGRATION_MANIFEST ?= $(HANDOFF_DIR)/MANIFEST.txt

integration-tables:
	python3 scripts/integration_tables.py --lef $(INTEGRATION_LEF) --liberty $(INTEGRATION_LIB) --sdc constraints/func.sdc \
	    --clock-check flow/check_clock_tree.tcl --clock-reports $(INTEGRATION_CLOCK_REPORTS) \
	    --corners $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER) --design $(DESIGN) \
	    --manifest $(INTEGRATION_MANIFEST) --output $(INTEGRATION_TABLES)

integration-tables-fault:
	bash tests/integration_tables_fault.sh $(INTEGRATION_LEF) $(INTEGRATION_LIB) $(INTEGRATION_CLOCK_REPORTS) $(INTEGRATION_MANIFEST)

# PATH EXCERPTS

path-excerpts: $(FINAL_ODB)
	EXCERPT_ODB=$(FINAL_ODB) EXCERPT_SPEF=$(FINAL_DIR)/$(DESIGN)_%s.spef EXCERPT_REPORT=$(FLOW_BUILD)/reports/path_excerpts.txt \
	    FLOW_THREADS=2 openroad -exit -no_init -threads 2 flow/path_excerpts.tcl > $(FLOW_LOGS)/path_excerpts.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/path_excerpts.log; exit 1)

# The clock checks are own checks (make own-checks), so that a failing one stops neither the
# hand-off views nor the sign-off run.
layout: finish

# CLOCK CHECKS

check-clock-trunks: $(FINAL_ODB)
	openroad -python -no_init -exit flow/check_clock_trunks.py $(FINAL_ODB) $(FLOW_BUILD)/reports/clock_trunks.txt

# The sign-off routing check holds nets with a non-default rule to the LEF's spacing, so the trunk
# rule's double spacing has a check of its own.
check-trunk-spacing: $(FINAL_ODB)
	openroad -python -no_init -exit flow/check_trunk_spacing.py $(FINAL_ODB) $(FLOW_BUILD)/reports/trunk_spacing.txt

check-trunk-spacing-fault: $(FINAL_ODB)
	@mkdir -p build/checks/trunk_spacing_fault
	openroad -python -no_init -exit tests/trunk_spacing/damage.py $(FINAL_ODB) build/checks/trunk_spacing_fault/close.odb
	@if openroad -python -no_init -exit flow/check_trunk_spacing.py build/checks/trunk_spacing_fault/close.odb \
	        build/checks/trunk_spacing_fault/trunk_spacing.txt; then \
	    echo "FAIL: the spacing check passed a wire 0.45 um from a trunk segment"; exit 1; fi; \
	    grep -q "is 0.450 um from trunk_spacing_fault" build/checks/trunk_spacing_fault/trunk_spacing.txt \
	    || { echo "FAIL: the close wire of trunk_spacing_fault is not in the report"; exit 1; }; \
	    echo "PASS: the spacing check fails on the damaged copy"

# Every corner is measured, also after a miss, and the target fails once all have run.
check-clock-tree: $(FINAL_ODB)
	status=0; \
	for corner in $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER); do \
	    CHECK_CORNER=$$corner openroad -exit -no_init -threads $(FLOW_THREADS) flow/check_clock_tree.tcl \
	        > $(FLOW_LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	    cat $(FLOW_BUILD)/reports/clock_tree_$$corner.txt || status=1; \
	done; \
	exit $$status

check-clock-fault: $(FINAL_ODB)
	bash tests/clock_tree_fault.sh

# The final database has every one-point clock wire drawn; a copy with one undrawn one-point path
# added is the damaged input on which the same check must fail.
check-wire-stubs: $(FINAL_ODB)
	openroad -python -no_init -exit flow/wire_stubs.py --check $(FINAL_ODB)

check-wire-stubs-fault: $(FINAL_ODB)
	@mkdir -p build/checks/wire_stubs_fault
	openroad -python -no_init -exit tests/wire_stubs/damage.py $(FINAL_ODB) build/checks/wire_stubs_fault/stub.odb
	@if openroad -python -no_init -exit flow/wire_stubs.py --check build/checks/wire_stubs_fault/stub.odb; then \
	    echo "FAIL: the stub check passed a database with an undrawn one-point path"; exit 1; fi; \
	    echo "PASS: the stub check fails on the damaged copy"

clean-backend:
	rm -rf $(CTS_ODB) $(DIODE_ODB) $(TRUNK_ODB) $(TRUNK_RETRY_IN) $(TRUNK_RETRY_ODB) $(TRUNK_FIXED_ODB) $(DROUTE_ODB) $(ROUTE_ODB) $(ECO_ODB) $(FINAL_DIR) $(FLOW_BUILD)/5_1_tree.odb $(FLOW_BUILD)/6_route.* \
	    $(FLOW_BUILD)/6_route_*.spef $(FLOW_BUILD)/7_eco.* $(FLOW_BUILD)/7_eco_*.spef $(FLOW_BUILD)/7_1_eco.* $(FLOW_BUILD)/7_1_eco_*.spef $(FLOW_BUILD)/7_1_eco_pass3.* $(FLOW_BUILD)/7_1_eco_pass4.* $(FLOW_BUILD)/7_2_markers.* \
	    $(FLOW_BUILD)/handoff_views
