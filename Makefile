# Petrolina-DBA build: synthesis through placement, clock trees, routing and
# GDS, the equivalence check, the early sign-off and the floorplan check.
# CONFIG names the grade: dba (1.06 GHz, the default) or dba_1200 (1.2 GHz).
# Each has its sign-off configuration signoff/CONFIG.toml and its build
# folder build/CONFIG/, and the compute period comes from the configuration.

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PLATFORM_DIR

CONFIG ?= dba
CONFIG_TOML := signoff/$(CONFIG).toml
ifeq ($(wildcard $(CONFIG_TOML)),)
$(error CONFIG=$(CONFIG): $(CONFIG_TOML) is missing)
endif
CLK_PERIOD_NS := $(shell $(PYTHON) scripts/config.py $(CONFIG_TOML))
ifeq ($(CLK_PERIOD_NS),)
$(error CONFIG=$(CONFIG): no compute period from $(CONFIG_TOML), see scripts/config.py)
endif
export DBA_CONFIG := $(CONFIG)
export CLK_PERIOD_NS
# The steps that read the SDC rerun when the period changes, and only then.
PERIOD_FILE := build/$(CONFIG)/clk_period_ns
# It is written only when it differs, so that makes side by side never read it half written.
$(shell mkdir -p build/$(CONFIG) && { test "$$(cat $(PERIOD_FILE) 2>/dev/null)" = "$(CLK_PERIOD_NS)" || echo $(CLK_PERIOD_NS) > $(PERIOD_FILE); })

# ECO 1 (provider exclusion) is a change on a grade's final database:
# CONFIG=dba_eco1 starts from build/dba/, dba_1200_eco1 from build/dba_1200/.
# ECO 2 (a metal-only change on the spare cells) starts from the ECO 1
# revision: dba_eco2 from build/dba_eco1/, dba_1200_eco2 from
# build/dba_1200_eco1/. Each ECO's RTL, bench and model are copies in
# build/ecoN/src/ with the patches of eco/ applied in order (ECO 1's, then
# ECO 2's), so that rtl/ and tb/ stay release 1.1's.
# The derivative dba_compact is the ECO 2 revision's function, built again
# from synthesis in a smaller outline: it takes build/eco2/src/ as its source.
# Its low-power revision dba_compact_lp takes build/lp/src/, the same copy
# with the low-power patch applied after ECO 2's.
# ECO 3 (cross walks while their legs are rebuilt back to back) goes into
# every layout that ships, each built again from synthesis with the flow and
# settings of the layout that it replaces: dba_eco3 as dba, dba_1200_eco3 as
# dba_1200, dba_compact_eco3 as dba_compact and dba_compact_lp_eco3 as
# dba_compact_lp. Its sources are build/eco3/src/ (ECO 2's copy with
# eco/eco3_*.patch) and build/lp3/src/ (the low-power copy with the same
# patches).
ECO3_CONFIGS     := dba_eco3 dba_1200_eco3 dba_compact_eco3 dba_compact_lp_eco3
ECO_LEVEL        := $(if $(filter %_eco2,$(CONFIG)),2,$(if $(filter %_eco1,$(CONFIG)),1))
ECO_GRADE        := $(patsubst %_eco1,%,$(patsubst %_eco2,%,$(CONFIG)))
ECO_START_CONFIG := $(if $(ECO_LEVEL),$(if $(filter 2,$(ECO_LEVEL)),$(ECO_GRADE)_eco1,$(ECO_GRADE)))
# The layout family whose flow, settings and checks apply: for an ECO 3
# revision the layout's that it replaces, CONFIG's own otherwise
COMPACT_CONFIGS := dba_compact dba_compact_lp
FAMILY          := $(if $(filter $(ECO3_CONFIGS),$(CONFIG)),$(patsubst %_eco3,%,$(CONFIG)),$(CONFIG))
DERIVED_LEVEL   := $(if $(filter dba_compact,$(CONFIG)),2,$(if $(filter $(ECO3_CONFIGS),$(CONFIG)),3))
SRC_LEVEL   := $(or $(ECO_LEVEL),$(DERIVED_LEVEL))
SRC_NAME    := $(if $(filter dba_compact_lp,$(CONFIG)),lp,$(if $(filter dba_compact_lp_eco3,$(CONFIG)),lp3,$(if $(SRC_LEVEL),eco$(SRC_LEVEL))))
ECO_SRC     := build/$(SRC_NAME)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
LP_PATCHES   := $(ECO2_PATCHES) eco/lp_rtl.patch
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
LP3_PATCHES  := $(LP_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO_COPIED  := $(sort $(shell find rtl tb model tests -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))
RTL_BASE    := $(sort $(wildcard rtl/*.sv))
ifeq ($(SRC_NAME),)
RTL    := $(RTL_BASE)
else
RTL    := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_BASE))
endif
ifneq ($(ECO_START_CONFIG),)
START  := build/$(ECO_START_CONFIG)
endif
BUILD  := build/$(CONFIG)
# The benches of the scan and four-state scripts: the patched copies for ECO 1
TB_DIR := $(if $(SRC_NAME),$(ECO_SRC)/tb,tb)
LOGS   := $(BUILD)/logs
RERUN  := $(PYTHON) scripts/rerun.py
# Steps that only the derivative runs, before global placement
PRE_PLACE_STEPS := $(if $(filter $(COMPACT_CONFIGS),$(FAMILY)),unit_regions spares_fixed)
UNIT_LEFS = $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# A configuration may have settings of its own, which flow/settings.tcl reads
# last. The low-power revision's own file reads the derivative's first.
# An ECO 3 revision reads its family's settings, as its own file does.
CONFIG_SETTINGS := $(wildcard $(if $(filter dba_compact_lp,$(FAMILY)),flow/settings_dba_compact.tcl) \
                     $(if $(filter-out $(CONFIG),$(FAMILY)),flow/settings_$(FAMILY).tcl) flow/settings_$(CONFIG).tcl)
SETTINGS := flow/settings.tcl flow/read.tcl $(PERIOD_FILE) $(CONFIG_SETTINGS)
CORNERS  := $(SETTINGS) flow/corners.tcl constraints/dba_func.sdc constraints/dba_shift.sdc /opt/signoff/sdc.tcl
comma    := ,

include tools/tools.mk
include tools/eco.mk
include tools/lp.mk
include eco/eco3_walk_bound.mk

.PHONY: synth floorplan place cts route finish gds equivalence early picture picture-final check flow-ci clean

# The patched copies of the RTL, bench, model and tests: build/eco1/src/
# with ECO 1's patches, build/eco2/src/ with ECO 1's and then ECO 2's. Each
# is written under a lock held across the check and the copy, so that makes
# side by side (two ECO configurations, or make signoff's parallel judges)
# never write one copy at once: the second waits and then finds it current.
.PHONY: eco1-src eco2-src lp-src eco3-src lp3-src eco-src
define src_rule
$(1)-src:
	@mkdir -p build/$(1)
	flock build/$(1)/src.lock $$(RERUN) build/$(1)/src.sha $$(foreach file,$$(RTL_BASE),--out build/$(1)/src/$$(file)) \
	    $$(ECO_COPIED) $$($(2)) -- \
	    "rm -rf build/$(1)/src build/$(1)/src.tmp && mkdir -p build/$(1)/src.tmp && cp -r rtl tb model tests build/$(1)/src.tmp/ && \
	     for patch in $$($(2)); do patch -p1 -s --no-backup-if-mismatch -d build/$(1)/src.tmp < \$$$$patch || exit 1; done && \
	     mv build/$(1)/src.tmp build/$(1)/src"
endef
$(eval $(call src_rule,eco1,ECO1_PATCHES))
$(eval $(call src_rule,eco2,ECO2_PATCHES))
$(eval $(call src_rule,lp,LP_PATCHES))
$(eval $(call src_rule,eco3,ECO3_PATCHES))
$(eval $(call src_rule,lp3,LP3_PATCHES))
# The copy that CONFIG needs, if any
eco-src: $(if $(SRC_NAME),$(SRC_NAME)-src)

# Synthesis
synth: eco-src
	@mkdir -p $(BUILD)/synth $(LOGS)
	$(RERUN) $(BUILD)/synth.sha --out $(BUILD)/synth/dba.v $(RTL) tools/synth.tcl tools/tools.mk constraints/dba_func.sdc \
	    $(PERIOD_FILE) -- \
	    "$(call synth_cmd,$(BUILD)/synth) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }"

# ECO 2's synthesis onto the spare cells' kinds alone, so that its changed
# cones map one gate to one spare. The ordinary synthesis stays files.synth,
# whose structure is the layout's, so that sign-off's equiv can match it.
.PHONY: synth-spare
synth-spare: eco-src
	@mkdir -p $(BUILD)/synth_spare $(LOGS)
	$(RERUN) $(BUILD)/synth_spare.sha --out $(BUILD)/synth_spare/dba.v $(RTL) tools/synth_spare.tcl tools/eco.mk \
	    constraints/dba_func.sdc $(PERIOD_FILE) -- \
	    "$(call synth_spare_cmd,$(BUILD)/synth_spare) > $(LOGS)/synth_spare.log 2>&1 || { tail -20 $(LOGS)/synth_spare.log; exit 1; }"

# Floorplan, pins and power grid
floorplan: synth
	$(RERUN) $(BUILD)/floorplan.sha --out $(BUILD)/pdn.odb $(BUILD)/synth/dba.v $(SETTINGS) constraints/dba_func.sdc \
	    flow/floorplan.tcl flow/io.tcl flow/pdn.tcl tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_cmd,flow/floorplan.tcl,$(LOGS)/floorplan.log) && \
	     $(call layout_cmd,flow/io.tcl,$(LOGS)/io.log) && \
	     $(call layout_cmd,flow/pdn.tcl,$(LOGS)/pdn.log)"

ifeq ($(PRE_PLACE_STEPS),)
# Scan swap, global placement, chain stitching and detailed placement
place: floorplan
	$(RERUN) $(BUILD)/place.sha --out $(BUILD)/place.def --out $(BUILD)/place.v $(BUILD)/pdn.odb $(SETTINGS) \
	    constraints/dba_func.sdc flow/scan_swap.tcl flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
	    tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_cmd,flow/scan_swap.tcl,$(LOGS)/scan_swap.log) && \
	     $(call layout_cmd,flow/place.tcl,$(LOGS)/place.log) && \
	     $(call layout_cmd,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log) && \
	     $(call layout_cmd,flow/detail_place.tcl,$(LOGS)/detail_place.log)"
else
# The derivative's unit regions and its fixed spare cells come between the
# scan swap and global placement. The flat logic of synthesis takes its
# unit from its neighbours first (scripts/unit_areas.py).
place: floorplan
	$(RERUN) $(BUILD)/place.sha --out $(BUILD)/place.def --out $(BUILD)/place.v $(BUILD)/pdn.odb $(SETTINGS) \
	    constraints/dba_func.sdc flow/scan_swap.tcl flow/place.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
	    $(BUILD)/synth/dba.v scripts/unit_areas.py $(foreach step,$(PRE_PLACE_STEPS),flow/$(step).tcl) \
	    tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(PYTHON) scripts/unit_areas.py $(BUILD)/synth/dba.v $(firstword $(CONFIG_SETTINGS)) $(UNIT_LEFS) --out $(BUILD)/units.tsv \
	         > $(LOGS)/unit_areas.log || { cat $(LOGS)/unit_areas.log; exit 1; } && \
	     $(call layout_cmd,flow/scan_swap.tcl,$(LOGS)/scan_swap.log) && \
	     $(foreach step,$(PRE_PLACE_STEPS),UNIT_TABLE=$(BUILD)/units.tsv $(call layout_cmd,flow/$(step).tcl,$(LOGS)/$(step).log) &&) \
	     $(call layout_cmd,flow/place.tcl,$(LOGS)/place.log) && \
	     $(call layout_cmd,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log) && \
	     $(call layout_cmd,flow/detail_place.tcl,$(LOGS)/detail_place.log)"
endif

# Clock trees, SRAM clocks on the register tree, repair at both corners
cts: place
	$(RERUN) $(BUILD)/cts.sha --out $(BUILD)/cts.odb --out $(BUILD)/cts.def $(BUILD)/place.odb $(CORNERS) \
	    flow/cts.tcl flow/clock_even.tcl tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_corners_cmd,flow/cts.tcl,$(LOGS)/cts.log)"

# Global route with the overflow over the arrays and the pass bus, repair,
# then detailed route
route: cts
	$(RERUN) $(BUILD)/route.sha --out $(BUILD)/route.odb --out $(BUILD)/route.def $(BUILD)/cts.odb $(CORNERS) \
	    flow/route.tcl flow/clock_even.tcl scripts/route_overflow.py tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_corners_cmd,flow/route.tcl,$(LOGS)/route.log)"

# Release 1.3's final DEFs by their sha256 (scripts/def_digest.py write).
# Each ECO step starts only from its start's released DEF, and stops before
# it changes anything when the rebuilt start differs.
DIGESTS      := signoff/released_defs.csv
start_digest  = $(PYTHON) scripts/def_digest.py check --table $(DIGESTS) --config $(ECO_START_CONFIG) $(START)/final/dba.def

# Leakage recovery on the routed layout of the low-power revision: cells
# with setup to spare move from SLVT to LVT
.PHONY: recover
recover: route
	$(RERUN) $(BUILD)/recover.sha --out $(BUILD)/recover.odb --out $(BUILD)/recover.def $(BUILD)/route.odb $(CORNERS) \
	    flow/recover.tcl tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(call layout_corners_cmd,flow/recover.tcl,$(LOGS)/recover.log)"

ifeq ($(ECO_START_CONFIG),)
# Fill, final database, DEF and netlist
FINISH_FROM := $(if $(filter dba_compact_lp,$(FAMILY)),recover,route)
finish: $(FINISH_FROM)
	$(RERUN) $(BUILD)/finish.sha --out $(BUILD)/final.odb --out $(BUILD)/final.def \
	    --out $(BUILD)/final/dba.def --out $(BUILD)/final/dba.v $(BUILD)/$(FINISH_FROM).odb $(CORNERS) \
	    flow/finish.tcl tools/tools.mk tools/hooks/checks.tcl -- \
	    "$(if $(filter recover,$(FINISH_FROM)),FINISH_FROM=recover )$(call layout_corners_cmd,flow/finish.tcl,$(LOGS)/finish.log)"
else
# ECO 1: the patch from the start's final netlist and the patched synthesis,
# then the ECO step on the start's final database. The step times the edit on
# estimates until it is routed (LPN-0016); its figures come from extraction.
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
.PHONY: eco-start eco-trial
eco-start:
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) gds
# ECO 2's patch finder draws 12,288 patterns, and in a quarter of them the
# AHB address takes every word address of the map in turn (and one unaligned
# and one outside it) and the size mostly 32 bits. On random patterns alone
# it missed data_bad's change twice, which only a write to one of a few
# addresses shows (13 port bits at once), and the rtl check caught both.
ECO2_PATTERNS := 12288
ECO2_ADDRESSES := $(shell seq -s, 0 4 252),0x91,0x100
ECO2_PICKS := --pick ahb_haddr=$(ECO2_ADDRESSES) --pick ahb_hsize=2,2,2,1,2,0,2
ifeq ($(ECO_LEVEL),1)
# ECO 1 also places the spare cells. The trial mapping of ECO 2 onto the
# ECO 1 netlist, which sizes the stock by the CSR, takes ECO 2's synthesis.
TRIAL_NEW := build/$(ECO_GRADE)_eco2/synth_spare/dba.v
eco-trial:
	$(MAKE) --no-print-directory CONFIG=$(ECO_GRADE)_eco2 synth-spare
finish: synth eco-start eco-trial
	@mkdir -p $(BUILD)/eco $(LOGS)
	$(RERUN) $(BUILD)/eco.sha --out $(BUILD)/final.odb --out $(BUILD)/final.def \
	    --out $(BUILD)/final/dba.def --out $(BUILD)/final/dba.v $(START)/final.odb $(START)/final/dba.v $(BUILD)/synth/dba.v \
	    $(TRIAL_NEW) $(CORNERS) flow/eco.tcl flow/spares.tcl scripts/eco_patch.py scripts/route_overflow.py \
	    $(START)/final/dba.def $(DIGESTS) scripts/def_digest.py tools/tools.mk tools/eco.mk tools/hooks/checks.tcl -- \
	    "$(start_digest) || exit 1; \
	     $(PYTHON) scripts/eco_patch.py --start $(START)/final/dba.v --new $(BUILD)/synth/dba.v \
	         $(foreach lib,$(ECO_LIBERTY),--lib $(lib)) --ignore 'port:scan_out*' \
	         --out $(BUILD)/eco/patch.json --tcl $(BUILD)/eco/patch.tcl > $(LOGS)/eco_patch.log 2>&1 || \
	         { tail -20 $(LOGS)/eco_patch.log; exit 1; } && \
	     ECO_START=$(START) ECO_PATCH=$(BUILD)/eco/patch.tcl SPARE_TRIAL_NEW=$(TRIAL_NEW) \
	         SPARE_TRIAL_ARGS=\"$(foreach lib,$(ECO_LIBERTY),--lib $(lib)) --patterns $(ECO2_PATTERNS) $(ECO2_PICKS)\" \
	         $(call layout_eco_cmd,flow/eco.tcl,$(LOGS)/eco.log)"

# The spare mix against the synthesis onto the spare kinds of ECO 1's cones
# (against release 1.1's final netlist) and the ECO step's trial of ECO 2
.PHONY: spare-mix
spare-mix: finish
	@mkdir -p $(BUILD)/mix $(LOGS)
	$(RERUN) $(BUILD)/mix.sha --out $(BUILD)/mix/patch.json $(RTL) tools/synth_spare.tcl tools/eco.mk $(START)/final/dba.v \
	    scripts/eco_patch.py $(PERIOD_FILE) -- \
	    "$(call synth_spare_cmd,$(BUILD)/mix) > $(LOGS)/mix_synth.log 2>&1 && \
	     $(PYTHON) scripts/eco_patch.py --start $(START)/final/dba.v --new $(BUILD)/mix/dba.v \
	         $(foreach lib,$(ECO_LIBERTY),--lib $(lib)) --ignore 'port:scan_out*' --inverter INVx1_ASAP7_75t_L \
	         --out $(BUILD)/mix/patch.json > $(LOGS)/mix_patch.log 2>&1 || { tail -20 $(LOGS)/mix_patch.log; exit 1; }"
	$(PYTHON) scripts/spare_mix.py --spares flow/spares.tcl --patch eco1=$(BUILD)/mix/patch.json \
	    --patch eco2_trial=$(BUILD)/eco/trial.json | tee $(LOGS)/spare_mix.rpt
else
# ECO 2: the patch from the ECO 1 revision's final netlist and ECO 2's
# synthesis onto the spare kinds, each gate then mapped onto a spare
finish: synth synth-spare eco-start
	@mkdir -p $(BUILD)/eco $(LOGS)
	$(RERUN) $(BUILD)/eco.sha --out $(BUILD)/final.odb --out $(BUILD)/final.def \
	    --out $(BUILD)/final/dba.def --out $(BUILD)/final/dba.v $(START)/final.odb $(START)/final/dba.v $(BUILD)/synth_spare/dba.v \
	    $(CORNERS) flow/eco2.tcl scripts/eco_patch.py scripts/route_overflow.py \
	    $(START)/final/dba.def $(DIGESTS) scripts/def_digest.py tools/tools.mk tools/eco.mk tools/hooks/checks.tcl -- \
	    "$(start_digest) || exit 1; \
	     $(PYTHON) scripts/eco_patch.py --start $(START)/final/dba.v --new $(BUILD)/synth_spare/dba.v \
	         $(foreach lib,$(ECO_LIBERTY),--lib $(lib)) --ignore 'port:scan_out*' --spares 'spare_*' \
	         --prefix eco2 --inverter INVx1_ASAP7_75t_L --patterns $(ECO2_PATTERNS) $(ECO2_PICKS) \
	         --out $(BUILD)/eco/patch.json --tcl $(BUILD)/eco/patch.tcl > $(LOGS)/eco_patch.log 2>&1 || \
	         { tail -20 $(LOGS)/eco_patch.log; exit 1; } && \
	     ECO_START=$(START) ECO_PATCH=$(BUILD)/eco/patch.tcl \
	         $(call layout_eco_cmd,flow/eco2.tcl,$(LOGS)/eco.log)"
endif

# The [frozen] table of the configuration, from what the ECO step removed and
# added; it is committed, and written again only when the ECO changes.
.PHONY: frozen
frozen: finish
	$(PYTHON) scripts/eco_frozen.py --config $(CONFIG) --start $(START)/final/dba.def --patch $(BUILD)/eco/patch.json \
	    --removed $(BUILD)/eco/removed.txt --added $(BUILD)/eco/added_registers.txt --out signoff/$(CONFIG)_frozen.toml
endif

# GDS from the final DEF and the kit's cell layouts
gds: finish
	$(RERUN) $(BUILD)/gds.sha --out $(BUILD)/final/dba.gds $(BUILD)/final/dba.def flow/gds.py -- \
	    "$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final/dba.def $(BUILD)/final/dba.gds > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }"

# Views for the chip from the final layout, with their checks against it.
# HANDOFF_FROM takes them from another copy of the final layout, which is then
# not rebuilt.
HANDOFF_FROM    ?= $(BUILD)
HANDOFF         := $(HANDOFF_FROM)/handoff
HANDOFF_WORK    := $(HANDOFF_FROM)/handoff_work
HANDOFF_CORNERS := SS FF
COMPACT_HANDOFF := build/dba_compact/handoff
# Revisions of the derivative whose views must equal dba_compact's
COMPACT_SAME    := dba_compact_lp dba_compact_eco3 dba_compact_lp_eco3
# A grade's ECO 3 revision must match release 1.1's abstract and pin order,
# which its ECO revisions kept
GRADE_ECO3      := dba_eco3 dba_1200_eco3
GRADE_HANDOFF   := $(if $(filter $(GRADE_ECO3),$(CONFIG)),build/$(FAMILY)/handoff)
HANDOFF_MODES   := func shift
HANDOFF_FILES   := dba.gds dba.lef dba.v dba.spef dba_SS.lib dba_FF.lib dba_pins.csv dba_figures.csv \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),dba_$(mode)_$(corner).sdc))
HANDOFF_INPUTS  := $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final/dba.def $(HANDOFF_FROM)/final/dba.gds \
                   constraints/dba_func.sdc constraints/dba_shift.sdc /opt/signoff/sdc.tcl \
                   $(SETTINGS) flow/handoff.tcl flow/handoff_common.tcl flow/handoff_timing.tcl flow/handoff_chip.tcl \
                   scripts/handoff_timing.py scripts/check_abstract.py scripts/pin_order.py scripts/scan_shift.py \
                   tools/tools.mk tools/hooks/checks.tcl $(if $(filter 2,$(ECO_LEVEL)),$(START)/handoff/dba.lef) $(if $(GRADE_HANDOFF),$(GRADE_HANDOFF)/dba.lef) \
                   $(if $(filter $(COMPACT_SAME),$(CONFIG)),$(COMPACT_HANDOFF)/dba.lef $(COMPACT_HANDOFF)/dba_pins.csv)

# One session: SCRIPT, its settings, LOG NAME
handoff_session = HANDOFF_FROM=$(HANDOFF_FROM) $(2) $(call layout_cmd,flow/$(1).tcl,$(HANDOFF_WORK)/$(3).log) \
    > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; exit 1; }
handoff_sdc = $(PYTHON) scripts/handoff_timing.py sdc --constraints constraints/dba_$(1).sdc --mode $(1) --corner $(2) \
    --clocks $(HANDOFF_WORK)/layout_$(1)_$(2).clocks.json --out $(HANDOFF)/dba_$(1)_$(2).sdc \
    $(if $(filter func,$(1)),--model $(HANDOFF_WORK)/model_func_$(2).sdc --chip $(HANDOFF_WORK)/chip_func_$(2).sdc)
each_corner = $(foreach corner,$(HANDOFF_CORNERS),$(call $(1),$(corner)) &&)
each_mode_corner = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call $(1),$(mode),$(corner)) &&))
handoff_layout = $(call handoff_session,handoff_timing,HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_TIMING=layout,layout_$(1)_$(2))
handoff_alone  = $(call handoff_session,handoff_timing,HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_TIMING=handoff,handoff_$(1)_$(2))
handoff_model  = $(call handoff_session,handoff,HANDOFF_VIEW=model HANDOFF_CORNER=$(1),model_$(1))
# dba_compact_lp's model asked 1.0 to 1.1 ps less hold at four scan inputs
# than its layout (R32), where the limit is 1 ps: its hold constraints carry
# a margin, which the check then measures with the rest. The FF models of
# the grades' ECO 3 revisions asked up to 1.1 ps less setup and gave outputs
# up to 1.1 ps later than their layouts (516 and 8 port checks over 1 ps,
# R36), so their setup constraints and clock-to-output delays carry one.
# dba_compact_eco3's models asked 1.3 (SS) and 1.4 ps (FF) less hold at
# scan_in[15] than its layout (R37), so its hold constraints carry one too.
HANDOFF_MARGIN := $(strip $(if $(filter dba_compact_lp,$(FAMILY))$(filter dba_compact_eco3,$(CONFIG)),--hold-ps 1.0) \
                    $(if $(filter $(GRADE_ECO3),$(CONFIG)),--setup-ps 1.0 --output-ps 1.0))
handoff_margin = $(if $(HANDOFF_MARGIN),$(PYTHON) scripts/handoff_timing.py margin $(HANDOFF)/dba_$(1).lib \
    $(HANDOFF_MARGIN),true)
handoff_chip   = $(call handoff_session,handoff_chip,HANDOFF_CORNER=$(1),chip_$(1))

# An ECO revision keeps release 1.1's pin order, which the grade's final
# layout holds: the two pin order files must be equal. ECO 2 changes metal
# only, so its LEF must equal its ECO 1 revision's. A grade's ECO 3 revision,
# built again, must equal release 1.1's LEF in size, pins and layers.
# The low-power revision drops into dba_compact's slot: its pin order file
# must equal dba_compact's, and its LEF dba_compact's in size, pins and layers.
handoff_same_as  = $(if $(filter $(COMPACT_SAME),$(CONFIG)),--same-as $(COMPACT_HANDOFF)/dba.lef)$(if $(GRADE_HANDOFF),--same-as $(GRADE_HANDOFF)/dba.lef)
handoff_pin_order = $(if $(filter $(COMPACT_SAME),$(CONFIG)),&& cmp $(COMPACT_HANDOFF)/dba_pins.csv $(HANDOFF)/dba_pins.csv)$(if $(ECO_START_CONFIG),&& $(PYTHON) scripts/pin_order.py build/$(ECO_GRADE)/final/dba.def $(HANDOFF_WORK)/start_pins.csv \
    && cmp $(HANDOFF_WORK)/start_pins.csv $(HANDOFF)/dba_pins.csv)$(if $(filter 2,$(ECO_LEVEL)), \
    && cmp $(START)/handoff/dba.lef $(HANDOFF)/dba.lef)$(if $(GRADE_HANDOFF), \
    && $(PYTHON) scripts/pin_order.py build/$(FAMILY)/final/dba.def $(HANDOFF_WORK)/start_pins.csv \
    && cmp $(HANDOFF_WORK)/start_pins.csv $(HANDOFF)/dba_pins.csv)

# make handoff writes the views of the ECO 3 revisions that ship, and of
# dba_compact and dba_compact_lp, each in its build folder, two at a time
# (HANDOFF_JOBS), each revision after the views that it is compared with
# (a grade's release 1.1 views, dba_compact's); handoff-config writes those
# of CONFIG alone. The ECO 1 and ECO 2 revisions' views are outside the build
# (see SIGNOFF_CONFIGS).
HANDOFF_CONFIGS ?= dba_compact dba_compact_lp dba_eco3 dba_1200_eco3 dba_compact_eco3 dba_compact_lp_eco3
HANDOFF_JOBS    ?= 2
.PHONY: handoff handoff-config
handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-grade-,$(sort $(foreach config,$(HANDOFF_CONFIGS),$(patsubst %_lp,%,$(patsubst %_eco1,%,$(patsubst %_eco2,%,$(patsubst %_eco3,%,$(config))))))))
handoff-grade-%:
	$(if $(filter $*,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$* handoff-config)
	$(if $(filter $*_eco1,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco1 handoff-config)
	$(if $(filter $*_eco2,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco2 handoff-config)
	$(if $(filter $*_lp,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_lp handoff-config)
	$(if $(filter $*_eco3,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco3 handoff-config)
	$(if $(filter $*_lp_eco3,$(HANDOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_lp_eco3 handoff-config)

.PHONY: handoff-start handoff-compact handoff-family
handoff-family:
	$(MAKE) --no-print-directory CONFIG=$(FAMILY) handoff-config
handoff-start:
	$(MAKE) --no-print-directory CONFIG=$(ECO_START_CONFIG) handoff-config
handoff-compact:
	$(MAKE) --no-print-directory CONFIG=dba_compact handoff-config
handoff-config: $(if $(filter $(BUILD),$(HANDOFF_FROM)),gds) $(if $(filter 2,$(ECO_LEVEL)),handoff-start) \
    $(if $(GRADE_HANDOFF),handoff-family) \
    $(if $(filter $(COMPACT_SAME),$(CONFIG)),handoff-compact)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(RERUN) $(HANDOFF_WORK)/handoff.sha $(foreach file,$(HANDOFF_FILES),--out $(HANDOFF)/$(file)) $(HANDOFF_INPUTS) -- \
	    "$(call handoff_session,handoff,HANDOFF_VIEW=abstract,abstract) && \
	     $(call each_mode_corner,handoff_layout) $(call each_mode_corner,handoff_sdc) \
	     $(call each_corner,handoff_model) $(call each_corner,handoff_margin) $(call each_mode_corner,handoff_alone) \
	     $(PYTHON) scripts/handoff_timing.py wrapper --netlist $(HANDOFF)/dba.v --out $(HANDOFF_WORK)/dba_chip.v && \
	     $(call each_corner,handoff_chip) \
	     cp $(HANDOFF_FROM)/final/dba.gds $(HANDOFF)/dba.gds && \
	     $(PYTHON) scripts/pin_order.py $(HANDOFF_FROM)/final/dba.def $(HANDOFF)/dba_pins.csv $(handoff_pin_order) && \
	     $(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(HANDOFF)/dba.lef --gds $(HANDOFF)/dba.gds \
	         --pins $(HANDOFF)/dba_pins.csv --def $(HANDOFF_FROM)/final/dba.def $(handoff_same_as) && \
	     $(PYTHON) scripts/handoff_timing.py check --work $(HANDOFF_WORK) --def $(HANDOFF_FROM)/final/dba.def \
	         --table $(HANDOFF_WORK)/model.rst && \
	     $(PYTHON) scripts/handoff_timing.py figures --work $(HANDOFF_WORK) --netlist $(HANDOFF)/dba.v \
	         --out $(HANDOFF)/dba_figures.csv"

# Equivalence of the placed netlist with the RTL, in functional mode
EQUIV_DIR = $(realpath build)/$(CONFIG)/equivalence
LIBERTY   = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ SIMPLE AO OA INVBUF,\
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
equivalence: place
	@mkdir -p $(BUILD)/equivalence
	$(RERUN) $(BUILD)/equivalence.sha $(BUILD)/place.v $(RTL) $(EQUIV_JOB) tools/tools.mk scripts/strip_ports.py -- \
	    "rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in && \
	     $(call equiv_ref_cmd,$(EQUIV_DIR)/in/ref.v) > $(LOGS)/equivalence_ref.log 2>&1 && \
	     cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages && \
	     $(PYTHON) scripts/strip_ports.py $(BUILD)/place.v $(EQUIV_DIR)/in/net.v scan_out && \
	     sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	         $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml && \
	     ( $(call equiv_cmd,$(EQUIV_DIR)) ) > $(LOGS)/equivalence.log 2>&1 || { tail -30 $(LOGS)/equivalence.log; exit 1; }"

# Equivalence of the final netlist (NETLIST, the routed one by default) with
# the RTL, in functional mode. EQUIV_FINAL names the work folder, stamp and
# logs, so that a damaged copy can be checked beside the real result. The
# work folder is emptied first, so that a run that writes no report fails.
EQUIV_FINAL     ?= equivalence_final
EQUIV_FINAL_DIR  = $(realpath build)/$(CONFIG)/$(EQUIV_FINAL)
equiv_final_netlist = $(or $(NETLIST),$(BUILD)/final/dba.v)
# In an ECO 2 revision a register stands on a spare flop of another name. The
# proof's copy of the netlist gives the spare the register's name, from the
# ECO step's list of used spares, so that the search pairs them (with the
# spare's own name the proof ended INCONCLUSIVE). The proof takes registers
# free, so a name only guides it.
equiv_final_names   = $(if $(filter 2,$(ECO_LEVEL)),--register-names $(BUILD)/eco/used_spares.txt $(BUILD)/synth/dba.v)
.PHONY: equivalence-final
equivalence-final: finish
	@test -f $(equiv_final_netlist) || { echo "equivalence-final: $(equiv_final_netlist) is missing"; exit 1; }
	@mkdir -p $(LOGS)
	$(RERUN) $(BUILD)/$(EQUIV_FINAL).sha --out $(BUILD)/$(EQUIV_FINAL)/report.json $(equiv_final_netlist) $(RTL) $(EQUIV_FINAL_JOB) tools/tools.mk \
	    scripts/strip_ports.py scripts/equivalence_report.py $(if $(equiv_final_names),$(BUILD)/eco/used_spares.txt $(BUILD)/synth/dba.v) -- \
	    "rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in && \
	     $(call equiv_ref_cmd,$(EQUIV_FINAL_DIR)/in/ref.v) > $(LOGS)/$(EQUIV_FINAL)_ref.log 2>&1 && \
	     cp -r $(BUILD)/synth/stages $(EQUIV_FINAL_DIR)/in/stages && \
	     $(PYTHON) scripts/strip_ports.py $(equiv_final_netlist) $(EQUIV_FINAL_DIR)/in/net.v scan_out $(equiv_final_names) && \
	     sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' \
	         $(EQUIV_FINAL_JOB) > $(EQUIV_FINAL_DIR)/job.yaml || \
	         { echo \"equivalence-final: inputs not written, see $(LOGS)/$(EQUIV_FINAL)_ref.log\"; exit 1; }; \
	     ( $(call equiv_cmd,$(EQUIV_FINAL_DIR)) ) > $(LOGS)/$(EQUIV_FINAL).log 2>&1; \
	     $(PYTHON) scripts/equivalence_report.py $(EQUIV_FINAL_DIR)/report.json --status \$$? \
	         || { tail -30 $(LOGS)/$(EQUIV_FINAL).log; exit 1; }"

# Early sign-off on the placed design
early: place
	signoff run $(CONFIG_TOML) --early $(BUILD)/place.def

# Picture of the placed layout, cells coloured by unit
PICTURE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                 fakeram_256x128 fakeram_256x64,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
picture: place
	$(RERUN) $(BUILD)/picture.sha --out $(BUILD)/place.png $(BUILD)/place.def scripts/layout_picture.py scripts/cell_origins.py -- \
	    "$(PYTHON) scripts/layout_picture.py $(BUILD)/place.def $(BUILD)/place.png $(PICTURE_LEFS) > $(LOGS)/picture.log || { cat $(LOGS)/picture.log; exit 1; }"

# The same of the final layout, with the table of shares by unit; for an
# ECO, its final layout with the cells that it added and removed marked
ifeq ($(ECO_START_CONFIG),)
picture-final: finish
	$(RERUN) $(BUILD)/picture_final.sha --out $(BUILD)/final.png $(BUILD)/final/dba.def scripts/layout_picture.py scripts/cell_origins.py -- \
	    "$(PYTHON) scripts/layout_picture.py $(BUILD)/final/dba.def $(BUILD)/final.png $(PICTURE_LEFS) > $(LOGS)/picture_final.log || { cat $(LOGS)/picture_final.log; exit 1; }"
else
picture-final: finish
	$(RERUN) $(BUILD)/picture_final.sha --out $(BUILD)/final.png $(START)/final/dba.def $(BUILD)/final/dba.def \
	    scripts/eco_picture.py scripts/layout_picture.py scripts/cell_origins.py -- \
	    "$(PYTHON) scripts/eco_picture.py $(START)/final/dba.def $(BUILD)/final/dba.def $(BUILD)/final.png $(PICTURE_LEFS) \
	         > $(LOGS)/picture_final.log || { cat $(LOGS)/picture_final.log; exit 1; }"
endif

# Floorplan and scan targets
check: place
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/place.def flow/settings.tcl $(foreach file,$(CONFIG_SETTINGS),--overlay $(file)) \
	    --start $(BUILD)/scan_swap.def $(PICTURE_LEFS) \
	    $(if $(PRE_PLACE_STEPS),--unit-boxes $(BUILD)/unit_boxes.tsv --unit-table $(BUILD)/units.tsv)

flow-ci: synth floorplan place equivalence early picture check scan-sim xcheck

.PHONY: scan-sim xcheck targets clock-arrivals

# Scan shift through every chain of a stitched netlist (NETLIST, the placed
# one by default). CHAINS_FROM traces the chains from another netlist, which
# lets a damaged copy be simulated against the chains of the intact one.
SCAN_DIR     ?= $(BUILD)/scan
scan_netlist  = $(or $(NETLIST),$(BUILD)/place.v)
scan-sim:
	@test -f $(scan_netlist) || { echo "scan-sim: $(scan_netlist) is missing"; exit 1; }
	$(PYTHON) scripts/scan_shift.py models $(SCAN_DIR)/models --netlist $(scan_netlist)
	$(PYTHON) scripts/scan_shift.py stimulus $(or $(CHAINS_FROM),$(scan_netlist)) $(SCAN_DIR)
	printf '%s\n' "-f $(SCAN_DIR)/models/models.f" $(scan_netlist) $(TB_DIR)/scan/dba_scan_tb.sv > $(SCAN_DIR)/files.f
	$(call sim_cmd,$(SCAN_DIR)/files.f,dba_scan_tb,$$(cat $(SCAN_DIR)/plusargs)) > $(SCAN_DIR)/sim.log 2>&1; \
	    $(PYTHON) scripts/scan_shift.py check $(SCAN_DIR) --status $$?

# Four-state reset check of the RTL, or of NETLIST when it is given
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL)
xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/scan_shift.py models $(XCHECK_DIR)/models $(if $(NETLIST),--netlist $(NETLIST))
	printf '%s\n' "-f $(XCHECK_DIR)/models/models.f" $(or $(NETLIST),$(XCHECK_RTL)) $(TB_DIR)/xcheck/dba_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call sim_cmd,$(XCHECK_DIR)/files.f,dba_xcheck_tb,) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	    grep -E '^(xcheck:|ERROR|FATAL)' $(XCHECK_DIR)/sim.log | head -40; \
	    test $$status -eq 0 && grep -q 'XCHECK PASS' $(XCHECK_DIR)/sim.log || { echo "xcheck: fail, see $(XCHECK_DIR)/sim.log"; exit 1; }

# Macro activity (tb/activity/): every run of the configuration's bench with
# a check that each book and synthetic-ladder macro is selected only when its
# unit asks. The outputs do not show a select that nothing asked for, so the
# sign-off's mutant draw of dba_compact_lp left one such survivor (the book
# memory's walk grant stuck at 1 in a macro's select). activity-mutant runs
# the check on a copy of the RTL with that mutant put in, where it must fail.
ACTIVITY_DIR    ?= $(BUILD)/activity
ACTIVITY_RTL    ?= $(RTL)
ACTIVITY_EXPECT ?= pass
ACTIVITY_MUTANT  = $(BUILD)/activity-mutant
.PHONY: activity activity-mutant
activity: eco-src
	@rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)
	$(PYTHON) scripts/scan_shift.py models $(ACTIVITY_DIR)/models --gate-model $(TB_DIR)/cells/ICGx1_ASAP7_75t_L.v
	printf '%s\n' "-f $(ACTIVITY_DIR)/models/models.f" \
	    $(foreach cell,$(filter-out %/ICGx1_ASAP7_75t_L.v,$(wildcard $(TB_DIR)/cells/*.v)),"-v $(cell)") \
	    $(ACTIVITY_RTL) $(TB_DIR)/dba_tb_pkg.sv $(TB_DIR)/dba_tb.sv $(TB_DIR)/activity/dba_activity_tb.sv > $(ACTIVITY_DIR)/files.f
	$(PYTHON) scripts/activity.py runs $(CONFIG_TOML) > $(ACTIVITY_DIR)/runs
	number=0; while read -r args; do number=$$((number + 1)); \
	    $(call sim_cmd,$(ACTIVITY_DIR)/files.f,dba_activity_tb,$$args +period_ns=$(CLK_PERIOD_NS)) \
	        > $(ACTIVITY_DIR)/run$$number.log 2>&1; echo $$? > $(ACTIVITY_DIR)/run$$number.status; \
	done < $(ACTIVITY_DIR)/runs
	$(PYTHON) scripts/activity.py check $(ACTIVITY_DIR) --expect $(ACTIVITY_EXPECT)
# The bad copies: book, the survivor in each book macro's select; syn, each
# synthetic macro selected on every publisher read of either side
activity_edit_book = sed -i "s/assign walk_access = walk_grant && walk_side == side;/assign walk_access = 1'b1 \&\& walk_side == side;/" \
    $(1)/dba_book_mem.sv && grep -q "walk_access = 1'b1 && walk_side == side;" $(1)/dba_book_mem.sv
activity_edit_syn = sed -i "s/\.ce    (write || read),/.ce    (write || read || syn_re),/" \
    $(1)/dba_syn_mem.sv && grep -q "(write || read || syn_re)" $(1)/dba_syn_mem.sv
activity-mutant: eco-src
	$(foreach bad,book syn,rm -rf $(ACTIVITY_MUTANT)/$(bad) && mkdir -p $(ACTIVITY_MUTANT)/$(bad) && \
	    cp -r $(dir $(firstword $(RTL))) $(ACTIVITY_MUTANT)/$(bad)/rtl && \
	    { $(call activity_edit_$(bad),$(ACTIVITY_MUTANT)/$(bad)/rtl) || { echo "activity-mutant: the $(bad) edit found no line"; exit 1; }; } && \
	    $(MAKE) --no-print-directory activity ACTIVITY_DIR=$(ACTIVITY_MUTANT)/$(bad)/run ACTIVITY_EXPECT=fail \
	        ACTIVITY_RTL="$(patsubst $(dir $(firstword $(RTL)))%,$(ACTIVITY_MUTANT)/$(bad)/rtl/%,$(RTL))" &&) true

# Targets that the sign-off command does not measure, on the final layout
# The clock figures come from the arrival at every sink on the extracted
# final layout, one session a corner, and the overflow from the last table
# that the route step printed before detailed routing.
CLOCK_CORNERS := ss ff
# An ECO keeps the start's floorplan, and its overflow table is the ECO step's
ROUTE_LOG     := $(LOGS)/$(if $(ECO_START_CONFIG),eco,route).log
FLOORPLAN_DEF := $(if $(ECO_START_CONFIG),build/$(ECO_GRADE),$(BUILD))/floorplan.def
clock-arrivals: finish
	$(RERUN) $(BUILD)/clock_arrivals.sha $(foreach corner,$(CLOCK_CORNERS),--out $(BUILD)/clock_final_$(corner).csv --out $(BUILD)/sram_timing_final_$(corner).rpt) \
	    $(BUILD)/final.odb $(SETTINGS) flow/clock_report.tcl constraints/dba_func.sdc /opt/signoff/sdc.tcl tools/tools.mk -- \
	    "$(foreach corner,$(CLOCK_CORNERS),CLOCK_STAGE=final CLOCK_CORNER=$(corner) \
	        $(call layout_cmd,flow/clock_report.tcl,$(LOGS)/clock_final_$(corner).log) > /dev/null 2>&1 || \
	        { tail -20 $(LOGS)/clock_final_$(corner).log; exit 1; } &&) true"

targets: clock-arrivals
	@test -f $(ROUTE_LOG) || { echo "targets: $(ROUTE_LOG) is missing"; exit 1; }
	awk '/^area +overflow +gcells/ {table = ""; keep = 1} keep {table = table $$0 "\n"} /^pass_bus / {keep = 0} END {printf "%s", table}' \
	    $(ROUTE_LOG) > $(LOGS)/route_overflow.rpt
	$(PYTHON) scripts/check_targets.py --period-ns $(CLK_PERIOD_NS) $(foreach file,$(CONFIG_SETTINGS),--overlay $(file)) \
	    --utilization $(if $(filter $(COMPACT_CONFIGS),$(FAMILY)),0.55,0.46) \
	    --floorplan $(FLOORPLAN_DEF) --cells $(BUILD)/final/dba.v \
	    $(foreach corner,$(CLOCK_CORNERS),--clock-arrivals $(BUILD)/clock_final_$(corner).csv) \
	    --overflow-report $(LOGS)/route_overflow.rpt --misses signoff/target_misses.csv --config $(CONFIG)

# Power of the final layout by unit and kind, the SRAM clocks' shares and the
# clock trees by level, from the sign-off's power report of CONFIG
.PHONY: power-table
power-table:
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/power_table.py build/signoff/$(CONFIG) $(BUILD)/final/dba.def \
	    $(if $(CONFIG_SETTINGS),--settings $(firstword $(CONFIG_SETTINGS))) --csv $(BUILD)/power > $(LOGS)/power_table.rpt; \
	    status=$$?; cat $(LOGS)/power_table.rpt; exit $$status

# The derivatives' spares repeat dba_eco1's by name and kind. dba_compact's
# stock was held to dba_eco1's in releases 1.4 and 1.5 (R28, R34); dba_eco1 is
# outside the build now, so dba_compact's final DEF is held to its release
# 1.4 digest, which fixes its stock, and every other derivative's stock to
# dba_compact's.
.PHONY: spare-stock
spare-stock: finish
ifeq ($(CONFIG),dba_compact)
	$(PYTHON) scripts/spare_stock.py $(BUILD)/final/dba.def
	$(PYTHON) scripts/def_digest.py check --table $(DIGESTS) --config dba_compact $(BUILD)/final/dba.def
else
	@test -f build/dba_compact/final/dba.def || { echo "spare-stock: build/dba_compact/final/dba.def is missing"; exit 1; }
	$(PYTHON) scripts/spare_stock.py $(BUILD)/final/dba.def --same-as build/dba_compact/final/dba.def
endif

# Where each unit's cells ended up on the final layout against its room
.PHONY: unit-rooms
unit-rooms: finish
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/unit_rooms.py $(BUILD)/final/dba.def $(BUILD)/unit_boxes.tsv $(firstword $(CONFIG_SETTINGS)) \
	    --csv $(BUILD)/unit_rooms.csv > $(LOGS)/unit_rooms.rpt; status=$$?; cat $(LOGS)/unit_rooms.rpt; exit $$status

clean:
	rm -rf $(BUILD) $(LOGS)

# Continuous integration: model and script tests, the bench with its mutants,
# and the flow through placement with its checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci signoff-ci
ECO_STEP_TESTS := tests/test_eco_patch.py tests/test_spare_mix.py
test: eco1-src eco2-src lp-src
	$(PYTHON) -m pytest -q tests $(addprefix --ignore=,$(ECO_STEP_TESTS))
	cd build/eco1/src && $(PYTHON) -m pytest -q tests/test_model.py
	cd build/eco2/src && $(PYTHON) -m pytest -q tests/test_model.py

signoff-ci: eco-src
	signoff run $(CONFIG_TOML) --only $(SIGNOFF_CI_CHECKS)

# The 1.2 GHz grade goes through the same steps with its own configuration:
# the bench under its period, then placement with its checks and its early
# sign-off. The mutants are drawn in dba only, since the RTL and the bench
# are the same.
SIGNOFF_CI_CHECKS_1200 ?= lock,design,bench
# The ECO 3 revisions: the patched bench under each grade and derivative,
# with the mutants drawn in dba_eco3, whose RTL holds all three ECOs' logic.
# The ECO 1 and ECO 2 revisions, their ECO steps and the tests of those
# steps' scripts (tests/test_eco_patch.py, tests/test_spare_mix.py) are
# outside CI, as they are outside the build (see SIGNOFF_CONFIGS).
SIGNOFF_CI_CHECKS_ECO ?= lock,design,bench
SIGNOFF_CI_CHECKS_ECO_MUTANTS ?= lock,design,bench,mutants
# The derivative: the bench of the twice-patched RTL under its own
# configuration, and its flow through placement as for dba. CI runs in two
# lanes side by side (CI_JOBS) to stay near 20 minutes.
SIGNOFF_CI_CHECKS_COMPACT ?= lock,design,bench
# The low-power revision: its bench under its own configuration, the proof of
# its RTL against the twice-patched RTL, the macro gates' enables, and its
# flow through placement, in a third lane.
SIGNOFF_CI_CHECKS_COMPACT_LP ?= lock,design,bench
CI_JOBS ?= 3
.PHONY: ci-lane-dba ci-lane-1200 ci-lane-lp
ci: test eco1-src eco2-src lp-src eco3-src lp3-src eco3-walk-bound
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-lane-dba ci-lane-1200 ci-lane-lp
ci-lane-dba:
	$(MAKE) --no-print-directory -j1 CONFIG=dba signoff-ci flow-ci
	$(MAKE) --no-print-directory -j1 CONFIG=dba_1200_eco3 SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_ECO) signoff-ci
ci-lane-1200:
	$(MAKE) --no-print-directory -j1 CONFIG=dba_1200 SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_1200) signoff-ci flow-ci
	$(MAKE) --no-print-directory -j1 CONFIG=dba_compact SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_COMPACT) signoff-ci flow-ci
	$(MAKE) --no-print-directory -j1 CONFIG=dba_eco3 SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_ECO_MUTANTS) signoff-ci
ci-lane-lp:
	$(MAKE) --no-print-directory -j1 CONFIG=dba_compact_lp SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_COMPACT_LP) signoff-ci flow-ci
	$(MAKE) --no-print-directory -j1 lp-equiv lp-gate-check
	$(MAKE) --no-print-directory -j1 CONFIG=dba_compact_lp activity activity-mutant
	$(MAKE) --no-print-directory -j1 CONFIG=dba_compact_eco3 SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_ECO) signoff-ci
	$(MAKE) --no-print-directory -j1 CONFIG=dba_compact_lp_eco3 SIGNOFF_CI_CHECKS=$(SIGNOFF_CI_CHECKS_ECO) signoff-ci

# The whole sign-off of the final layout, then the project's own scripts on
# the final netlist. The sign-off command exits 0 on SIGNOFF OPEN; each miss
# stays listed in signoff/pending. SIGNOFF_ARGS=--record writes the run's
# figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_ARGS ?=
# make signoff builds every layout and then judges every configuration:
# each grade's release 1.1 database, its ECO 1 revision with the spares, its
# ECO 2 revision, the derivative dba_compact and its low-power revision
# dba_compact_lp. The layouts are built two at a time (LAYOUT_JOBS), each
# grade's chain in order, since each ECO starts from the one before. Every
# rebuilt released layout must equal its recorded digest. The judges only
# read the layouts, each at SIGNOFF_THREADS cores. At most SIGNOFF_JOBS of
# them run side by side, largest first, and one starts only while its peak
# memory (signoff/judge_memory.csv) and those of the running ones fit the
# machine's memory less SIGNOFF_RESERVE_GB. Two judges of the 1.2 GHz grade
# at once were killed for want of memory in release 1.4's run. Each judge's
# own peak goes to build/signoff-memory.csv. signoff-config judges CONFIG
# alone.
# The ECO 1 and ECO 2 revisions (dba_eco1, dba_1200_eco1, dba_eco2,
# dba_1200_eco2) are outside the build: the layouts that ship are built
# again from synthesis with ECO 3, so no shipping layout needs their ECO
# steps. Their steps, scripts and configurations stay in the tree, and
# CONFIG=dba_eco1 and the like still name them, but make signoff, make
# handoff and make ci leave them out.
SIGNOFF_CONFIGS ?= dba_1200 dba_1200_eco3 dba dba_eco3 \
                   dba_compact dba_compact_eco3 dba_compact_lp dba_compact_lp_eco3
LAYOUT_JOBS     ?= 2
SIGNOFF_JOBS    ?= 2
SIGNOFF_THREADS ?= 8
SIGNOFF_RESERVE_GB ?= 6
RELEASED        := $(shell $(PYTHON) scripts/def_digest.py list --table $(DIGESTS))
.PHONY: signoff signoff-config layouts digest-check
layouts: eco1-src eco2-src lp-src eco3-src lp3-src
	$(MAKE) --no-print-directory -j$(LAYOUT_JOBS) $(addprefix layout-,$(filter-out %_eco1 %_eco2 %_eco3,$(SIGNOFF_CONFIGS)))
layout-%:
	$(MAKE) --no-print-directory CONFIG=$* gds digest-check
	$(if $(filter $*_eco1,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco1 gds digest-check)
	$(if $(filter $*_eco2,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco2 gds digest-check)
	$(if $(filter $*_eco3,$(SIGNOFF_CONFIGS)),$(MAKE) --no-print-directory CONFIG=$*_eco3 gds digest-check)
# A released configuration's rebuilt final DEF must equal its digest
digest-check: gds
	$(if $(filter $(CONFIG),$(RELEASED)),$(PYTHON) scripts/def_digest.py check --table $(DIGESTS) --config $(CONFIG) $(BUILD)/final/dba.def,@echo "digest-check: $(CONFIG) is not a released configuration")
judge-%:
	@echo "signoff: $*"
	$(MAKE) --no-print-directory CONFIG=$* signoff-config > build/signoff-$*.log 2>&1; status=$$?; \
	    grep -E "^SIGNOFF (PASS|OPEN|FAIL)|^(scan|xcheck|equivalence|targets|check_targets).*(pass|fail|FAIL|PASS)" build/signoff-$*.log | tail -8; \
	    echo "signoff: $* exit $$status, log build/signoff-$*.log"; exit $$status
signoff: layouts
	$(PYTHON) scripts/judge_schedule.py --make "$(MAKE)" --jobs $(SIGNOFF_JOBS) --reserve $(SIGNOFF_RESERVE_GB) \
	    $(SIGNOFF_CONFIGS)

signoff-config: gds
	status=0; \
	signoff run $(CONFIG_TOML) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(BUILD)/final/dba.v SCAN_DIR=$(BUILD)/scan-final || status=1; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(BUILD)/final/dba.v XCHECK_DIR=$(BUILD)/xcheck-final || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory activity || status=1; \
	$(MAKE) --no-print-directory picture-final || status=1; \
	$(if $(filter $(COMPACT_CONFIGS),$(FAMILY)),$(MAKE) --no-print-directory power-table || status=1;) \
	$(if $(filter $(COMPACT_CONFIGS),$(FAMILY)),$(MAKE) --no-print-directory unit-rooms || status=1;) \
	$(if $(filter $(COMPACT_CONFIGS),$(FAMILY)),$(MAKE) --no-print-directory spare-stock || status=1;) \
	$(if $(filter dba_compact_lp,$(FAMILY)),$(MAKE) --no-print-directory lp-gate-check LP_NETLIST=$(BUILD)/final/dba.v || status=1;) \
	exit $$status

# The 1.2 GHz grade: its layout, sign-off and hand-off views in build/dba_1200/
.PHONY: flow-1200 signoff-1200 handoff-1200
flow-1200:
	$(MAKE) --no-print-directory CONFIG=dba_1200 gds
signoff-1200:
	$(MAKE) --no-print-directory CONFIG=dba_1200 signoff-config
handoff-1200:
	$(MAKE) --no-print-directory CONFIG=dba_1200 handoff-config
