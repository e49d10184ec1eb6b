# revision 0x02: a metal-only change on the late change's routed database
# The frozen RTL, model, bench and vectors are copied to METAL_SRC, the
# patches in eco/metal/ are applied there and the copy's model writes its
# vectors. The copy's design.json names the copied files, since the sign-off
# command reads them from the project's root.
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_CONFIG := signoff/sts_metal.toml

.PHONY: metal-src metal-synth metal-bench metal-validate

$(METAL_SRC)/design.json: $(METAL_PATCHES) design.json $(RTL) $(wildcard model/*.py tb/*.sv) $(shell find tests/cases -type f)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl model tb tests design.json $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --batch --forward --quiet < $$patch || { rm -f $@; exit 1; }; done
	$(PYTHON) $(METAL_SRC)/model/gen_cases.py > $(METAL_DIR)/gen_cases.log || { cat $(METAL_DIR)/gen_cases.log; rm -f $@; exit 1; }
	sed -i -E 's#"(rtl|tb|tests|model)/#"$(METAL_SRC)/\1/#' $(METAL_SRC)/design.json

metal-src: $(METAL_SRC)/design.json

# the copy's synthesis, with the base's own script and settings; its netlist
# is the reference for equivalence
# (listed by the shell when the recipe runs: make's own wildcard can answer from
# a listing of the folder that it cached before the same make filled it)
METAL_RTL = $(sort $(shell find $(METAL_SRC)/rtl -name '*.sv'))
METAL_ORFS_DIR := $(METAL_DIR)/orfs

$(METAL_DIR)/1_synth.v: $(METAL_SRC)/design.json constraints/sts.sdc flow/config.mk flow/scripts/synth_keep.tcl
	rm -rf $(METAL_ORFS_DIR)
	@mkdir -p $(METAL_DIR)/logs
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(METAL_ORFS_DIR) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(abspath $(METAL_RTL))" synth > $(METAL_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/1_synth.log; exit 1; }
	cp $(METAL_ORFS_DIR)/results/ihp-sg13g2/sts/base/1_2_yosys.v $@

metal-synth: $(METAL_DIR)/1_synth.v

metal-bench: $(METAL_SRC)/design.json
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out build/signoff/metal_bench

metal-validate:
	$(SIGNOFF) validate $(METAL_CONFIG)

# the change on a copy of the late change's final database
METAL_BASE ?= $(ECO_DIR)/6_final.odb
METAL_GDS_DIR := $(METAL_DIR)/gds_orfs
METAL_GDS_RESULTS := $(METAL_GDS_DIR)/results/ihp-sg13g2/sts/base

$(METAL_DIR)/plan.tcl: $(METAL_BASE) eco/metal/plan.py
	@mkdir -p $(METAL_DIR)/logs
	$(PIN) openroad -python -no_init -no_splash -exit eco/metal/plan.py $(METAL_BASE) $@.new $(METAL_DIR)/plan.txt \
	  > $(METAL_DIR)/logs/plan.log 2>&1 || { tail -5 $(METAL_DIR)/logs/plan.log; exit 1; }
	mv $@.new $@

# The change's incremental routing runs at the thread count that metal-1 was
# run and checked at, since routes can differ with the count.
METAL_THREADS ?= 6
$(METAL_DIR)/6_final.odb: $(METAL_DIR)/plan.tcl eco/metal/change.tcl flow/scripts/reroute.tcl flow/scripts/spef.tcl $(FLOW_COMMON)
	@mkdir -p $(METAL_DIR)/logs
	rm -f $(METAL_DIR)/STATUS.txt
	METAL_DIR=$(METAL_DIR) METAL_BASE=$(METAL_BASE) METAL_PLAN=$(METAL_DIR)/plan.tcl \
	  $(PIN) openroad -no_init -no_splash -exit -threads $(METAL_THREADS) eco/metal/change.tcl \
	  > $(METAL_DIR)/logs/metal.log 2>&1 || { rm -f $@; tail -30 $(METAL_DIR)/logs/metal.log; exit 1; }
	@tail -1 $(METAL_DIR)/STATUS.txt

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb
	@mkdir -p $(METAL_GDS_RESULTS) $(METAL_GDS_DIR)/logs/ihp-sg13g2/sts/base $(METAL_GDS_DIR)/reports/ihp-sg13g2/sts/base
	@# the stream-out needs the objects that the base flow's synthesis made
	rm -rf $(METAL_GDS_DIR)/objects
	cp -r $(ORFS_DIR)/objects $(METAL_GDS_DIR)/objects
	cp $(METAL_DIR)/6_final.def $(METAL_GDS_RESULTS)/6_final.def
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(METAL_GDS_DIR) NUM_CORES=$(NUM_CORES) do-gds > $(METAL_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/gds.log; exit 1; }
	cp $(METAL_GDS_RESULTS)/6_final.gds $@

.PHONY: metal metal-gds metal-signoff-run metal-reports metal-checks metal-hold-report metal-views metal-strict-antenna
metal: $(METAL_DIR)/6_final.odb
metal-gds: $(METAL_DIR)/6_final.gds

metal-signoff-run: $(METAL_DIR)/6_final.gds $(METAL_DIR)/1_synth.v
	$(SIGNOFF_ONE) $(SIGNOFF) run $(METAL_CONFIG) $(RECORD) --out build/signoff/sts_metal

$(eval $(call parasitics_run,sts_metal,$(METAL_DIR)/6_final.odb $(METAL_DIR)/6_final.gds $(METAL_SRC)/design.json))

# reports first, so that a failing check does not leave them out
METAL_EDGE = $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES) eco/metal/report_edge.tcl
metal-reports: $(METAL_DIR)/6_final.odb eco/metal/report_edge.tcl
	REPORT=edge_8.0128 FLOW_DIR=$(ECO_DIR) $(METAL_EDGE) > $(ECO_DIR)/logs/edge_8.0128.log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/edge_8.0128.log; exit 1; }
	REPORT=edge_8.0128 FLOW_DIR=$(METAL_DIR) METAL_PLAN=$(METAL_DIR)/plan.tcl $(METAL_EDGE) \
	  > $(METAL_DIR)/logs/edge_8.0128.log 2>&1 || { tail -5 $(METAL_DIR)/logs/edge_8.0128.log; exit 1; }
	CORE_PERIOD=8.0128 STAGE=6_final FLOW_DIR=$(METAL_DIR) $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/scripts/report_final.tcl > $(METAL_DIR)/logs/final_8.0128.log 2>&1
	STAGE=6_final FLOW_DIR=$(METAL_DIR) $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/scripts/report_clocks.tcl > $(METAL_DIR)/logs/report_clocks.log 2>&1
	QT_QPA_PLATFORM=offscreen STAGE=6_final FLOW_DIR=$(METAL_DIR) $(PIN) openroad -no_init -no_splash -gui \
	  flow/scripts/save_image.tcl > $(METAL_DIR)/logs/save_image_final.log 2>&1
	@tail -5 $(METAL_DIR)/STATUS.txt

# count, scan shift against the late change's chains, floorplan, reset check
# The late change's chain lengths come from its own scan shift, the file that
# eco-checks makes too.
metal-checks: metal-reports $(SCAN_SHIFT_ECO)/lengths.txt
	$(PYTHON) flow/check/scan_shift.py --odb $(METAL_DIR)/6_final.odb --out build/scan_shift_metal \
	  --reference $(SCAN_SHIFT_ECO)/lengths.txt --grown 2
	$(PIN) openroad -python -no_init -no_splash -exit eco/metal/count_metal.py $(METAL_BASE) $(METAL_DIR)/6_final.odb \
	  --lengths $(SCAN_SHIFT_ECO)/lengths.txt build/scan_shift_metal/lengths.txt > $(METAL_DIR)/count.txt 2>&1; \
	  status=$$?; cat $(METAL_DIR)/count.txt; exit $$status
	$(PYTHON) flow/check/check_floorplan.py $(METAL_DIR)/6_final.odb
	$(PYTHON) flow/check/xcheck.py --rtl $(METAL_SRC)/rtl --out build/xcheck/metal_rtl
	$(PYTHON) flow/check/xcheck.py --netlist $(METAL_DIR)/6_final.v --out build/xcheck/metal_final $(XCHECK_NETLIST_TIMEOUT)

metal-views: $(METAL_DIR)/6_final.gds
	$(MAKE) --no-print-directory -o $(METAL_DIR)/6_final.odb -o $(METAL_DIR)/6_final.gds \
	  views check-views VIEW_REV=$(METAL_DIR) VIEW_CORE_PERIOD=8.0128

metal-strict-antenna: $(METAL_DIR)/6_final.gds
	$(STRICT_ANTENNA) $(METAL_DIR)/6_final.gds $(METAL_DIR)/6_final.odb build/strict_antenna_metal

# the repair's view of revision 0x02 is the late change's last extraction
metal-hold-report: flow/scripts/report_hold.tcl $(call SIGNOFF_SPEFS,sts_metal)
	HOLD_EXTRACT=$(ECO_EXTRACT_1)/5_3_extract HOLD_SPEF_SLOW=$(word 1,$(call SIGNOFF_SPEFS,sts_metal)) \
	  HOLD_SPEF_FAST=$(word 2,$(call SIGNOFF_SPEFS,sts_metal)) CORE_PERIOD=8.0128 STAGE=6_final FLOW_DIR=$(METAL_DIR) \
	  $(HOLD_REPORT) > $(METAL_DIR)/logs/hold_8.0128.log 2>&1 || { tail -5 $(METAL_DIR)/logs/hold_8.0128.log; exit 1; }
	@tail -1 $(METAL_DIR)/STATUS.txt
