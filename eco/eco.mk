ECO_DIR ?= build/eco
ECO_BASE ?= build/flow/6_final.odb
ECO_LIMIT ?= 1500
ECO_CONFIG := signoff/sts_eco.toml
ECO_COUNT = $(PIN) openroad -python -no_init -no_splash -exit eco/count_changes.py

.PHONY: eco-count eco-validate

# disturbance against the routed base database
# The databases are not prerequisites, so that a count never starts a rebuild
# of the base flow. A missing database fails the count.
eco-count:
	@mkdir -p $(ECO_DIR)
	$(ECO_COUNT) $(ECO_BASE) $(ECO_DIR)/6_final.odb --limit $(ECO_LIMIT) > $(ECO_DIR)/count.txt 2>&1; \
	  status=$$?; cat $(ECO_DIR)/count.txt; exit $$status

eco-validate:
	$(SIGNOFF) validate $(ECO_CONFIG)

# the sign-off command's extraction of a revision, run alone in a folder of
# its own (signoff run --only parasitics, about three minutes), so that the
# steps that read it need not wait for the whole sign-off run and its DRC.
# On route-19's base database its SPEFs equal the whole run's but for the
# date line. Configuration, files it reads
SIGNOFF_SPEFS = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,build/signoff/$(1)_parasitics/parasitics/$(corner).spef)
define parasitics_run
$(call SIGNOFF_SPEFS,$(1)) &: signoff/$(1).toml $(2)
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(1).toml --only parasitics --out build/signoff/$(1)_parasitics \
	  > build/signoff/$(1)_parasitics.log 2>&1 || { rm -f $(call SIGNOFF_SPEFS,$(1)); tail -5 build/signoff/$(1)_parasitics.log; exit 1; }
	@tail -1 build/signoff/$(1)_parasitics.log
	@test -s $(word 1,$(call SIGNOFF_SPEFS,$(1))) && test -s $(word 2,$(call SIGNOFF_SPEFS,$(1)))
endef

# round 1 on a copy of the routed base database, timed with the base
# sign-off's parasitics, and round 2 on round 1's
ECO_PARASITICS ?= build/signoff/sts_parasitics/parasitics
ECO_ORFS_DIR := $(ECO_DIR)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_DIR)/results/ihp-sg13g2/sts/base

.PHONY: eco eco-gds

$(eval $(call parasitics_run,sts,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds))
$(eval $(call parasitics_run,sts_eco,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds))

ECO_ROUND_1 := $(ECO_DIR)/round_1
ECO_EXTRACT_1 := $(ECO_DIR)/extract_1

ECO_ROUND := $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES) eco/round.tcl
ECO_ROUND_INPUTS := eco/round.tcl flow/scripts/reroute.tcl flow/scripts/spef.tcl flow/scripts/diodes.tcl $(FLOW_COMMON)

$(ECO_ROUND_1)/6_final.odb: $(FLOW_DIR)/6_final.odb $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	  $(ECO_ROUND_INPUTS)
	@mkdir -p $(ECO_ROUND_1)/logs
	ECO_ROUND=1 ECO_DIR=$(ECO_ROUND_1) ECO_BASE=$(ECO_BASE) ECO_SPEF_SLOW=$(ECO_PARASITICS)/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(ECO_PARASITICS)/fast_1p32V_m40C.spef $(ECO_ROUND) > $(ECO_ROUND_1)/logs/round_1.log 2>&1 \
	  || { rm -f $@; tail -30 $(ECO_ROUND_1)/logs/round_1.log; exit 1; }
	@tail -1 $(ECO_ROUND_1)/STATUS.txt

# round 1's database extracted in a process of its own, as the base's
# routed repair is (kit vias, corner spread)
$(ECO_EXTRACT_1)/5_3_extract_slow.spef: $(ECO_ROUND_1)/6_final.odb flow/scripts/extract.tcl flow/scripts/spef.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_EXTRACT_1)
	cp $(ECO_ROUND_1)/6_final.odb $(ECO_EXTRACT_1)/5_2_route.odb
	FLOW_DIR=$(ECO_EXTRACT_1) $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/extract.tcl \
	  > $(ECO_EXTRACT_1)/extract.log 2>&1 || { rm -f $@; tail -30 $(ECO_EXTRACT_1)/extract.log; exit 1; }
	@tail -1 $(ECO_EXTRACT_1)/STATUS.txt

# round 2 on round 1's database, timed with that extraction, with the
# weak-driver step (eco/round.tcl)
ECO_WEAK_SLEW ?= 0.25
$(ECO_DIR)/6_final.odb: $(ECO_ROUND_1)/6_final.odb $(ECO_EXTRACT_1)/5_3_extract_slow.spef $(ECO_ROUND_INPUTS)
	@mkdir -p $(ECO_DIR)/logs
	cat $(ECO_ROUND_1)/STATUS.txt $(ECO_EXTRACT_1)/STATUS.txt > $(ECO_DIR)/STATUS.txt
	ECO_ROUND=2 ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_ROUND_1)/6_final.odb ECO_SPEF_SLOW=$(ECO_EXTRACT_1)/5_3_extract_slow.spef \
	  ECO_SPEF_FAST=$(ECO_EXTRACT_1)/5_3_extract_fast.spef ECO_WEAK_SLEW=$(ECO_WEAK_SLEW) $(ECO_ROUND) \
	  > $(ECO_DIR)/logs/round_2.log 2>&1 || { rm -f $@; tail -30 $(ECO_DIR)/logs/round_2.log; exit 1; }
	@tail -1 $(ECO_DIR)/STATUS.txt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS_DIR)/logs/ihp-sg13g2/sts/base $(ECO_ORFS_DIR)/reports/ihp-sg13g2/sts/base
	@# the stream-out needs the objects that the base flow's synthesis made
	rm -rf $(ECO_ORFS_DIR)/objects
	cp -r $(ORFS_DIR)/objects $(ECO_ORFS_DIR)/objects
	cp $(ECO_DIR)/6_final.def $(ECO_ORFS_RESULTS)/6_final.def
	$(PIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_ORFS_DIR) NUM_CORES=$(NUM_CORES) do-gds > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/gds.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
