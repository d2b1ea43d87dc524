# Petrolina-DBA build: synthesis through placement, the equivalence check,
# the early sign-off and the floorplan check

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
export PLATFORM_DIR

RTL    := $(sort $(wildcard rtl/*.sv))
BUILD  := build/dba
LOGS   := build/logs
RERUN  := $(PYTHON) scripts/rerun.py
SETTINGS := flow/settings.tcl flow/read.tcl
comma    := ,

include tools/tools.mk

.PHONY: synth floorplan place eqcheck early picture check flow-ci clean

# Synthesis
synth:
	@mkdir -p $(BUILD)/synth $(LOGS)
	$(RERUN) $(BUILD)/synth.sha --out $(BUILD)/synth/dba.v $(RTL) tools/synth.tcl tools/tools.mk constraints/dba_func.sdc -- \
	    "$(call synth_cmd,$(BUILD)/synth) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }"

# Floorplan, pins and power grid
floorplan: synth
	$(RERUN) $(BUILD)/floorplan.sha --out $(BUILD)/pdn.odb $(BUILD)/synth/dba.v $(SETTINGS) constraints/dba_func.sdc \
	    flow/floorplan.tcl flow/io.tcl flow/pdn.tcl tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_cmd,flow/floorplan.tcl,$(LOGS)/floorplan.log) && \
	     $(call layout_cmd,flow/io.tcl,$(LOGS)/io.log) && \
	     $(call layout_cmd,flow/pdn.tcl,$(LOGS)/pdn.log)"

# Scan swap, global placement, chain stitching and detailed placement
place: floorplan
	$(RERUN) $(BUILD)/place.sha --out $(BUILD)/place.def --out $(BUILD)/place.v $(BUILD)/pdn.odb $(SETTINGS) \
	    constraints/dba_func.sdc flow/scan_swap.tcl flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
	    tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_cmd,flow/scan_swap.tcl,$(LOGS)/scan_swap.log) && \
	     $(call layout_cmd,flow/place.tcl,$(LOGS)/place.log) && \
	     $(call layout_cmd,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log) && \
	     $(call layout_cmd,flow/detail_place.tcl,$(LOGS)/detail_place.log)"

# Equivalence of the placed netlist with the RTL, in functional mode
EQUIV_DIR = $(realpath build)/dba/eqcheck
LIBERTY   = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ SIMPLE AO OA INVBUF,\
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
eqcheck: place
	@mkdir -p $(BUILD)/eqcheck
	$(RERUN) $(BUILD)/eqcheck.sha $(BUILD)/place.v $(RTL) tools/eqcheck.yaml.in tools/tools.mk scripts/strip_ports.py -- \
	    "rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
	     $(call equiv_ref_cmd,$(EQUIV_DIR)/in/ref.v) > $(LOGS)/eqcheck_ref.log 2>&1 && \
	     cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages && \
	     $(PYTHON) scripts/strip_ports.py $(BUILD)/place.v $(EQUIV_DIR)/in/net.v scan_out && \
	     sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	         tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml && \
	     ( $(call equiv_cmd,$(EQUIV_DIR)) ) > $(LOGS)/eqcheck.log 2>&1 || { tail -30 $(LOGS)/eqcheck.log; exit 1; }"

# Early sign-off on the placed design
early: place
	@test -f signoff/dba.toml || { echo "early: signoff/dba.toml is missing"; exit 1; }
	signoff run signoff/dba.toml --early $(BUILD)/place.def

# Picture of the placed layout, cells coloured by unit
PICTURE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                 fakeram_256x128 fakeram_256x64,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
picture: place
	$(RERUN) $(BUILD)/picture.sha --out $(BUILD)/place.png $(BUILD)/place.def scripts/layout_picture.py -- \
	    "$(PYTHON) scripts/layout_picture.py $(BUILD)/place.def $(BUILD)/place.png $(PICTURE_LEFS)"

# Floorplan and scan targets
check: place
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place.def flow/settings.tcl

flow-ci: synth floorplan place eqcheck early picture check

clean:
	rm -rf $(BUILD) $(LOGS)

# Continuous integration: model and script tests, the bench with its mutants,
# and the flow through placement with its checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: test ci signoff-ci
test:
	$(PYTHON) -m pytest -q tests

signoff-ci:
	signoff run signoff/dba.toml --only $(SIGNOFF_CI_CHECKS)

ci: test signoff-ci flow-ci
