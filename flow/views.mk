VIEW_REV ?= $(FLOW_DIR)
VIEW_DIR := $(VIEW_REV)/views
# the late-change revision runs clk_core at 124.8 MHz
VIEW_CORE_PERIOD ?= $(if $(filter eco,$(notdir $(patsubst %/,%,$(VIEW_REV)))),8.0128,8.3333)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_COMMON := flow/settings.tcl flow/scripts/views_open.tcl
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sts_$(corner).spef)
VIEW_FILES := $(addprefix $(VIEW_DIR)/,sts.gds sts.lef sts.v \
	$(foreach mode,$(VIEW_MODES),sts_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),sts_$(corner).lib)) $(VIEW_SPEFS)
VIEW_OPENROAD := VIEW_REV=$(VIEW_REV) VIEW_DIR=$(VIEW_DIR) CORE_PERIOD=$(VIEW_CORE_PERIOD) \
	$(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# script, log name, settings
define view_run
	@mkdir -p $(VIEW_DIR) $(VIEW_REV)/logs
	$(3) $(VIEW_OPENROAD) flow/scripts/$(1).tcl > $(VIEW_REV)/logs/$(2).log 2>&1 \
	  || { rm -f $@; tail -30 $(VIEW_REV)/logs/$(2).log; exit 1; }
	@tail -1 $(VIEW_REV)/STATUS.txt
endef

.PHONY: views check-views

views: $(VIEW_FILES)

# GDS
$(VIEW_DIR)/sts.gds: $(VIEW_REV)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# abstract and netlist
$(VIEW_DIR)/sts.lef $(VIEW_DIR)/sts.v &: $(VIEW_REV)/6_final.odb flow/scripts/views_abstract.tcl $(VIEW_COMMON)
	$(call view_run,views_abstract,views_abstract)

# parasitics, one SPEF for each corner
$(VIEW_SPEFS) &: $(VIEW_REV)/6_final.odb flow/scripts/views_spef.tcl flow/scripts/spef.tcl $(VIEW_COMMON)
	$(call view_run,views_spef,views_spef)

# constraints by mode, flat
$(VIEW_DIR)/sts_func.sdc: constraints/sts.sdc
$(VIEW_DIR)/sts_shift.sdc: constraints/sts_shift.sdc
$(VIEW_DIR)/sts_%.sdc: $(VIEW_REV)/6_final.odb $(VIEW_SPEFS) flow/scripts/views_sdc.tcl $(VIEW_COMMON)
	$(call view_run,views_sdc,views_sdc_$*,VIEW_MODE=$*)

# timing models by corner, each in a process of its own
$(VIEW_DIR)/sts_%.lib: $(VIEW_REV)/6_final.odb $(VIEW_DIR)/sts_%.spef $(VIEW_DIR)/sts_func.sdc \
	  flow/scripts/views_liberty.tcl $(VIEW_COMMON)
	$(call view_run,views_liberty,views_lib_$*,VIEW_CORNER=$*)

# read-back of every view
check-views: $(VIEW_FILES)
	$(PIN) $(PYTHON) flow/check/check_views.py $(VIEW_REV) --period $(VIEW_CORE_PERIOD) \
	  > $(VIEW_REV)/logs/check_views.log 2>&1; status=$$?; cat $(VIEW_REV)/logs/check_views.log; exit $$status
