FLOW_DIR ?= build/flow
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/sts/base
ORFS_REPORTS := $(ORFS_DIR)/reports/ihp-sg13g2/sts/base
NUM_CORES ?= 8
FLOW_CPUS ?= 0-$(shell echo $$(($(NUM_CORES) - 1)))
PIN := taskset -c $(FLOW_CPUS)

ORFS_MAKE := $(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_DIR) NUM_CORES=$(NUM_CORES)
OPENROAD := FLOW_DIR=$(FLOW_DIR) $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/scripts/open.tcl constraints/sts.sdc

# stage keys
# A stage runs again when the content of its inputs changes, not their dates,
# since a fresh checkout gives every file a new date. Each key holds a checksum
# of the stage's inputs and of the previous stage's key, and is rewritten only
# when that changes. The thread count is an input, since results depend on it.
define write_key
	@mkdir -p $(dir $@)
	@{ echo threads $(NUM_CORES); cat $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# stage: database, previous database, script, other scripts it sources
define flow_stage
$(FLOW_DIR)/keys/$(1).key: $(FLOW_DIR)/keys/$(2).key FORCE
	$$(call write_key,$(FLOW_DIR)/keys/$(2).key flow/scripts/$(3).tcl $(4) $(FLOW_COMMON))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/keys/$(1).key $(FLOW_DIR)/$(2).odb
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) flow/scripts/$(3).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(FLOW_DIR)/STATUS.txt
endef

.PHONY: synth floorplan place flow-ci flow-reports flow-clean

# synthesis
synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/keys/1_synth.key: FORCE
	$(call write_key,$(RTL) constraints/sts.sdc flow/config.mk flow/scripts/synth_keep.tcl)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/keys/1_synth.key
	@mkdir -p $(FLOW_DIR)/logs
	rm -rf $(ORFS_DIR)
	@start=$$(date +%s); \
	$(ORFS_MAKE) VERILOG_FILES="$(abspath $(RTL))" synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1; }; \
	area=$$(sed -n 's/.*Chip area for module .*: //p' $(ORFS_REPORTS)/synth_stat.txt); \
	printf "%-14s %5d s  %s\n" 1_synth $$(($$(date +%s) - start)) "area $$area um2 with ABC buffers" > $(FLOW_DIR)/STATUS.txt
	@cat $(FLOW_DIR)/STATUS.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# floorplan: outline, macros, pins, scan flops, power grid
$(eval $(call flow_stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call flow_stage,2_2_macros,2_1_floorplan,macros))
$(eval $(call flow_stage,2_3_pins,2_2_macros,pins))
$(eval $(call flow_stage,2_4_scan,2_3_pins,scan_swap))
$(eval $(call flow_stage,2_floorplan,2_4_scan,pdn))

floorplan: $(FLOW_DIR)/2_floorplan.odb

# placement: global placement, scan stitching, spare cells, repair, detailed
# placement
$(eval $(call flow_stage,3_1_global,2_floorplan,global_place))
$(eval $(call flow_stage,3_2_stitch,3_1_global,scan_stitch))
$(eval $(call flow_stage,3_2_spares,3_2_stitch,spares))
$(eval $(call flow_stage,3_3_resized,3_2_spares,resize))
$(eval $(call flow_stage,3_place,3_3_resized,detail_place))

place: $(FLOW_DIR)/3_place.odb flow-reports

# clock trees and repair after them, at the late change's period
$(eval $(call flow_stage,4_1_cts,3_place,cts))
$(eval $(call flow_stage,4_cts,4_1_cts,cts_repair))

# global routing, detailed routing, fill
$(eval $(call flow_stage,5_1_grt,4_cts,grt,flow/scripts/diodes.tcl))
$(eval $(call flow_stage,5_2_route,5_1_grt,route))

# repair on the routed database, from parasitics extracted in a process of
# its own, in two passes (flow/scripts/repair_routed.tcl): extraction stage,
# repair stage, database they start from
define routed_pass
$(FLOW_DIR)/keys/$(1).key: $(FLOW_DIR)/keys/$(3).key FORCE
	$$(call write_key,$(FLOW_DIR)/keys/$(3).key flow/scripts/extract.tcl flow/scripts/spef.tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(1).spef: $(FLOW_DIR)/keys/$(1).key $(FLOW_DIR)/$(3).odb
	EXTRACT_FROM=$(3) EXTRACT_STAGE=$(1) $(OPENROAD) flow/scripts/extract.tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(FLOW_DIR)/STATUS.txt

$(FLOW_DIR)/keys/$(2).key: $(FLOW_DIR)/keys/$(1).key FORCE
	$$(call write_key,$(FLOW_DIR)/keys/$(1).key flow/scripts/repair_routed.tcl flow/scripts/reroute.tcl flow/scripts/spef.tcl flow/scripts/diodes.tcl $(FLOW_COMMON))

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/keys/$(2).key $(FLOW_DIR)/$(3).odb $(FLOW_DIR)/$(1).spef
	REPAIR_FROM=$(3) REPAIR_EXTRACT=$(1) REPAIR_STAGE=$(2) \
	  $(OPENROAD) flow/scripts/repair_routed.tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { rm -f $$@; tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	@tail -1 $(FLOW_DIR)/STATUS.txt
endef

$(eval $(call routed_pass,5_3_extract,5_3_repair,5_2_route))
$(eval $(call routed_pass,5_4_extract,5_4_repair,5_3_repair))

$(eval $(call flow_stage,6_final,5_4_repair,final,flow/drc_places.tcl flow/scripts/reroute.tcl flow/scripts/spef.tcl))

.PHONY: cts grt route repair final gds
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
repair: $(FLOW_DIR)/5_4_repair.odb
final: $(FLOW_DIR)/6_final.odb

# GDS: the stock stream-out of the final DEF, with the kit's cell and SRAM layouts
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS_MAKE) do-gds > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/6_gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

# timing at both clk_core periods, the spare modules, and a picture of the
# placed layout
flow-reports: $(FLOW_DIR)/3_place.odb flow/scripts/report_place.tcl flow/scripts/report_spares.tcl flow/scripts/save_image.tcl
	CORE_PERIOD=8.3333 $(OPENROAD) flow/scripts/report_place.tcl > $(FLOW_DIR)/logs/report_8.3333.log 2>&1
	CORE_PERIOD=8.0128 $(OPENROAD) flow/scripts/report_place.tcl > $(FLOW_DIR)/logs/report_8.0128.log 2>&1
	$(OPENROAD) flow/scripts/report_spares.tcl > $(FLOW_DIR)/logs/report_spares.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/report_spares.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) $(PIN) openroad -no_init -no_splash -gui flow/scripts/save_image.tcl \
	  > $(FLOW_DIR)/logs/save_image.log 2>&1
	@test -s $(FLOW_DIR)/reports/3_place.png
	@tail -3 $(FLOW_DIR)/STATUS.txt

# CI: through global placement and scan stitching, then the checks that
# must stop a landing
flow-ci: $(FLOW_DIR)/3_2_stitch.odb
	$(OPENROAD) flow/scripts/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/ci_checks.log; tail -5 $(FLOW_DIR)/logs/ci_checks.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(FLOW_DIR)/logs/ci_checks.log

flow-clean:
	rm -rf $(FLOW_DIR)
