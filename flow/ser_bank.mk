# ser_bank partition, from RTL through global placement

BANK_BUILD ?= build/ser_bank
BANK_RTL ?= rtl/common/ser_pkg.sv \
  $(filter-out rtl/common/ser_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC ?= constraints/ser_bank_func.sdc

# ABC maps for the 1.25 ns clock at the slow corner.
BANK_ABC_DELAY_PS ?= 1250

# The layout picture is drawn without a display.
BANK_ENV = BUILD_DIR=$(BANK_BUILD) SDC_FILE=$(BANK_SDC) QT_QPA_PLATFORM=offscreen
BANK_COMMON = flow/common/platform.tcl flow/common/util.tcl

# Stage inputs
# A stage is redone when the content of one of its inputs changes. Each stage
# depends on a stamp that holds the hash of its inputs and settings, and the
# stamp is rewritten only when that hash changes, so dates alone redo nothing.
BANK_SYNTH_INPUTS = $(BANK_RTL) flow/ser_bank/synth.tcl flow/common/platform.tcl
BANK_FLOORPLAN_INPUTS = $(BANK_BUILD)/1_synth.v flow/ser_bank/floorplan.tcl \
  flow/ser_bank/macro_plan.tcl flow/common/scan.tcl $(BANK_COMMON) $(BANK_SDC)
BANK_MACROS_INPUTS = $(BANK_BUILD)/2_floorplan.odb flow/ser_bank/macros.tcl \
  flow/ser_bank/macro_plan.tcl $(BANK_COMMON) $(BANK_SDC)
BANK_PINS_INPUTS = $(BANK_BUILD)/3_macros.odb flow/ser_bank/pins.tcl $(BANK_COMMON) $(BANK_SDC)
BANK_PDN_INPUTS = $(BANK_BUILD)/4_pins.odb flow/ser_bank/pdn.tcl \
  flow/ser_bank/macro_plan.tcl $(BANK_COMMON) $(BANK_SDC)
BANK_PLACE_INPUTS = $(BANK_BUILD)/5_pdn.odb flow/ser_bank/place.tcl flow/common/scan.tcl \
  $(BANK_COMMON) $(BANK_SDC)

BANK_SYNTH_SETTINGS = $(BANK_ABC_DELAY_PS)

# $(call bank_stamp,stage): hash the stage's inputs into its stamp
define bank_stamp
	@mkdir -p $(@D)
	@{ echo '$(BANK_$(1)_SETTINGS)'; sha256sum $(BANK_$(1)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call bank_run,log,command): run a stage, log it and record its run time
define bank_run
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	@rm -f $@
	@echo "$(1): running, log in $(BANK_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(BANK_ENV) $(2) > $(BANK_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(BANK_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(BANK_BUILD)/reports/runtime_$(1).txt
endef

$(BANK_BUILD)/stamps/synth: $(BANK_SYNTH_INPUTS) FORCE
	$(call bank_stamp,SYNTH)
$(BANK_BUILD)/stamps/floorplan: $(BANK_FLOORPLAN_INPUTS) FORCE
	$(call bank_stamp,FLOORPLAN)
$(BANK_BUILD)/stamps/macros: $(BANK_MACROS_INPUTS) FORCE
	$(call bank_stamp,MACROS)
$(BANK_BUILD)/stamps/pins: $(BANK_PINS_INPUTS) FORCE
	$(call bank_stamp,PINS)
$(BANK_BUILD)/stamps/pdn: $(BANK_PDN_INPUTS) FORCE
	$(call bank_stamp,PDN)
$(BANK_BUILD)/stamps/place: $(BANK_PLACE_INPUTS) FORCE
	$(call bank_stamp,PLACE)

OPENROAD_RUN = $(OPENROAD) -no_init -exit

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/stamps/synth
	$(call bank_run,1_synth,RTL_FILES="$(strip $(BANK_RTL))" ABC_DELAY_PS=$(BANK_ABC_DELAY_PS) \
	  $(YOSYS) -c flow/ser_bank/synth.tcl)
$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/stamps/floorplan
	$(call bank_run,2_floorplan,$(OPENROAD_RUN) flow/ser_bank/floorplan.tcl)
$(BANK_BUILD)/3_macros.odb: $(BANK_BUILD)/stamps/macros
	$(call bank_run,3_macros,$(OPENROAD_RUN) flow/ser_bank/macros.tcl)
$(BANK_BUILD)/4_pins.odb: $(BANK_BUILD)/stamps/pins
	$(call bank_run,4_pins,$(OPENROAD_RUN) flow/ser_bank/pins.tcl)
$(BANK_BUILD)/5_pdn.odb: $(BANK_BUILD)/stamps/pdn
	$(call bank_run,5_pdn,$(OPENROAD_RUN) flow/ser_bank/pdn.tcl)
$(BANK_BUILD)/6_place.odb: $(BANK_BUILD)/stamps/place
	$(call bank_run,6_place,$(OPENROAD_RUN) flow/ser_bank/place.tcl)

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-check-bad
bank-synth: $(BANK_BUILD)/1_synth.v

# Outline, macros, pins and power grid
bank-floorplan: $(BANK_BUILD)/5_pdn.odb

# Global placement, scan chains, repair and detailed placement
bank-place: $(BANK_BUILD)/6_place.odb

# Floorplan and scan targets on the placed database
bank-check: $(BANK_BUILD)/6_place.odb
	CHECK_DB=$(BANK_BUILD)/6_place.odb CHECK_FLOORPLAN_DB=$(BANK_BUILD)/2_floorplan.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The same check on a spoiled copy (remap slice moved off the east edge, routing
# allowed on M6), which must fail at least on those two targets. This target
# passes only when the check does so.
bank-check-bad: $(BANK_BUILD)/6_place.odb
	@mkdir -p $(BANK_BUILD)/bad
	BUILD_DIR=$(BANK_BUILD) $(OPENROAD_RUN) flow/ser_bank/spoil.tcl > $(BANK_BUILD)/bad/spoil.log 2>&1
	CHECK_DB=$(BANK_BUILD)/bad/6_place.odb CHECK_FLOORPLAN_DB=$(BANK_BUILD)/2_floorplan.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BANK_BUILD)/bad/check.log 2>&1; \
	  echo $$? > $(BANK_BUILD)/bad/check.status
	@grep -E "^(PASS|FAIL)|^check_floorplan" $(BANK_BUILD)/bad/check.log
	@test "$$(cat $(BANK_BUILD)/bad/check.status)" = 1
	@grep -q "^FAIL macros: remap_slice" $(BANK_BUILD)/bad/check.log
	@grep -q "^FAIL layers: max routing layer is M6" $(BANK_BUILD)/bad/check.log
	@echo "bank-check-bad: the check rejected the spoiled database"

# Views of the placed partition for the top, one corner a session
BANK_VIEW_INPUTS = $(BANK_BUILD)/6_place.odb flow/ser_bank/views.tcl flow/common/platform.tcl $(BANK_SDC)

$(BANK_BUILD)/stamps/views: $(BANK_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BANK_VIEW_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(BANK_BUILD)/views/ser_bank_slow.lib $(BANK_BUILD)/views/ser_bank_fast.lib $(BANK_BUILD)/views/ser_bank_typical.lib $(BANK_BUILD)/views/ser_bank.lef &: $(BANK_BUILD)/stamps/views
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/views
	@for corner in slow typical fast; do \
	  echo "views $$corner: running, log in $(BANK_BUILD)/logs/7_views_$$corner.log"; \
	  BANK_VIEWS=1 VIEW_CORNER=$$corner $(BANK_ENV) $(OPENROAD) -no_init -exit flow/ser_bank/views.tcl \
	    > $(BANK_BUILD)/logs/7_views_$$corner.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	done

.PHONY: bank-views
bank-views: $(BANK_BUILD)/views/ser_bank.lef
