# ECO 3 walk-start bounds: the bench runs of design_eco3.json at DEPTH 12, and
# the cross runs and the workload at DEPTH 16, each with the monitor bound in

WALK_BOUND_DIR   := build/eco3-walk-bound
WALK_BOUND_JOBS  ?= 4
WALK_BOUND_DEPTH := 16
WALK_BOUND_TESTS := cross_busy_pair crosses,exclude_crosses,cross_busy_legs,cross_busy_sides,cross_busy_many \
                    workload,exclude_provider
WALK_BOUND_TB    := build/eco3/src/tb

# Four runs side by side take one thread each, to stay within four in all.
.PHONY: eco3-walk-bound
eco3-walk-bound: SIM_THREADS = 1
eco3-walk-bound: eco3-src
	@rm -rf $(WALK_BOUND_DIR) && mkdir -p $(WALK_BOUND_DIR)
	$(PYTHON) scripts/scan_shift.py models $(WALK_BOUND_DIR)/models --gate-model $(WALK_BOUND_TB)/cells/ICGx1_ASAP7_75t_L.v
	{ echo "-f $(WALK_BOUND_DIR)/models/models.f"; ls build/eco3/src/rtl/*.sv; \
	  printf '%s\n' $(WALK_BOUND_TB)/dba_tb_pkg.sv $(WALK_BOUND_TB)/dba_tb.sv eco/eco3_walk_bound.sv; } > $(WALK_BOUND_DIR)/files_12.f
	{ echo "-DDBA_TB_DEPTH=$(WALK_BOUND_DEPTH)"; cat $(WALK_BOUND_DIR)/files_12.f; } > $(WALK_BOUND_DIR)/files_$(WALK_BOUND_DEPTH).f
	$(PYTHON) scripts/walk_bound_check.py runs --depth $(WALK_BOUND_DEPTH) design_eco3.json $(WALK_BOUND_TESTS) \
	    > $(WALK_BOUND_DIR)/runs
	xargs -L 1 -P $(WALK_BOUND_JOBS) sh -c 'depth=$$1 name=$$2; shift 2; \
	    $(call sim_cmd,$(WALK_BOUND_DIR)/files_$$depth.f,dba_tb,"$$@") > $(WALK_BOUND_DIR)/$$name.log 2>&1; \
	    echo $$? > $(WALK_BOUND_DIR)/$$name.status' run < $(WALK_BOUND_DIR)/runs
	$(PYTHON) scripts/walk_bound_check.py check $(WALK_BOUND_DIR)
