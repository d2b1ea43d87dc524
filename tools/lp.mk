# Low-power revision dba_compact_lp: its proofs against ECO 2's RTL and the
# check of the macros' clock gates

LP_CONFIG     := dba_compact_lp
LP_NETLIST    ?= build/$(LP_CONFIG)/synth/dba.v
LP_STAGES     ?= build/$(LP_CONFIG)/synth/stages
LP_RTL        ?= $(patsubst rtl/%,build/lp/src/rtl/%,$(RTL_BASE))
LP_GOLDEN_RTL := $(patsubst rtl/%,build/eco2/src/rtl/%,$(RTL_BASE))
LP_EQUIV      ?= lp_equiv
LP_EQUIV_DIR   = $(realpath build)/lp_rtl/$(LP_EQUIV)
LP_EQUIV_JOB  := tools/lp_equiv.yaml.in

# A netlist given on the command line is taken as it is
lp_synth_step = $(if $(filter command line,$(origin LP_NETLIST)),,lp-synth)

.PHONY: lp-synth lp-equiv lp-gate-check
lp-synth:
	$(MAKE) --no-print-directory CONFIG=$(LP_CONFIG) synth

lp_ref_cmd = $(SYNTH_TOOL) ref --top dba --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib -o $(1) $(2)

# The checker takes only a netlist as its candidate, so both proofs take the
# synthesis of the low-power RTL. ECO 2's macros run on clk and the low-power
# ones on their gated clocks, so the first proof ties every macro's clock pin
# to 0 in both copies and compares all other pins in every cycle. The macros'
# read data are then the same free values on both sides, which covers read
# data held over a closed cycle, where the kit's model gives x. The second
# proof holds the netlist to its own RTL with the clock pins in place, and
# lp-gate-check ties each gate's enable to its macro's ce_in.
lp_unclocked = awk '/^[ \t]*fakeram_256x(64|128) / {macro = 1} \
    macro && /^[ \t]*\.clk\(/ {sub(/\.clk\([^)]*\)/, ".clk(1\047b0)"); macro = 0; tied++} \
    {print} END {exit (tied != 8)}' $(1) > $(2) || { echo "lp-equiv: $(1) has not eight macro clock pins"; exit 1; }

# One proof: WORK, golden RTL, 1 to tie the macro clocks
define lp_proof
rm -rf $(1) && mkdir -p $(1)/in
$(call lp_ref_cmd,$(1)/ref.v,$(2)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
cp $(1)/ref.v.boxes $(1)/in/ref.v.boxes
$(if $(3),$(call lp_unclocked,$(1)/ref.v,$(1)/in/ref.v),cp $(1)/ref.v $(1)/in/ref.v)
$(if $(3),$(call lp_unclocked,$(LP_NETLIST),$(1)/in/net.v),cp $(LP_NETLIST) $(1)/in/net.v)
cp -r $(LP_STAGES) $(1)/in/stages
sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY)))|' -e 's|@THREADS@|$(THREADS)|' $(LP_EQUIV_JOB) > $(1)/job.yaml
( $(call equiv_cmd,$(1)) ) > $(1)/run.log 2>&1; \
    $(PYTHON) scripts/equivalence_report.py $(1)/report.json --status $$? || { tail -20 $(1)/run.log; exit 1; }
endef

lp-equiv: $(lp_synth_step) eco2-src lp-src
	@test -f $(LP_NETLIST) || { echo "lp-equiv: $(LP_NETLIST) is missing"; exit 1; }
	$(call lp_proof,$(LP_EQUIV_DIR)/eco2,$(LP_GOLDEN_RTL),1)
	$(call lp_proof,$(LP_EQUIV_DIR)/lp,$(LP_RTL),)

# The macros' clock gates in the netlist
lp-gate-check: $(lp_synth_step)
	$(PYTHON) scripts/check_macro_gates.py $(LP_NETLIST)
