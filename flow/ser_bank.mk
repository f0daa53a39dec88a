# ser_bank partition, from RTL to GDS and the views for the top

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
# and peak memory
define bank_run
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	@rm -f $@
	@echo "$(1): running, log in $(BANK_BUILD)/logs/$(1).log"
	@if ! $(BANK_ENV) /usr/bin/time -f "$(1) %e s, peak %M kB" -o $(BANK_BUILD)/reports/runtime_$(1).txt \
	    env $(2) > $(BANK_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(BANK_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi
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

# Clock tree, routing and the final database
BANK_CLOCK = flow/common/clock.tcl flow/common/reports.tcl
BANK_CTS_INPUTS = $(BANK_BUILD)/6_place.odb flow/ser_bank/cts.tcl flow/common/scan.tcl \
  $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
BANK_GRT_INPUTS = $(BANK_BUILD)/7_cts.odb flow/ser_bank/grt.tcl $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
BANK_ROUTE_INPUTS = $(BANK_BUILD)/8_grt.odb flow/ser_bank/route.tcl $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
BANK_FINAL_INPUTS = $(BANK_BUILD)/9_route.odb flow/ser_bank/finish.tcl flow/common/scan.tcl $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)

# Global routing capacity left to each layer, M2 to M5
BANK_LAYER_ADJUST ?= 0.30 0.20 0.20 0.10
BANK_GRT_SETTINGS = $(BANK_LAYER_ADJUST)

$(BANK_BUILD)/stamps/cts: $(BANK_CTS_INPUTS) FORCE
	$(call bank_stamp,CTS)
$(BANK_BUILD)/stamps/grt: $(BANK_GRT_INPUTS) FORCE
	$(call bank_stamp,GRT)
$(BANK_BUILD)/stamps/route: $(BANK_ROUTE_INPUTS) FORCE
	$(call bank_stamp,ROUTE)
$(BANK_BUILD)/stamps/final: $(BANK_FINAL_INPUTS) FORCE
	$(call bank_stamp,FINAL)

$(BANK_BUILD)/7_cts.odb: $(BANK_BUILD)/stamps/cts
	$(call bank_run,7_cts,$(OPENROAD_RUN) flow/ser_bank/cts.tcl)
$(BANK_BUILD)/8_grt.odb: $(BANK_BUILD)/stamps/grt
	$(call bank_run,8_grt,LAYER_ADJUST="$(BANK_LAYER_ADJUST)" $(OPENROAD_RUN) flow/ser_bank/grt.tcl)
$(BANK_BUILD)/9_route.odb: $(BANK_BUILD)/stamps/route
	$(call bank_run,9_route,$(OPENROAD_RUN) flow/ser_bank/route.tcl)
$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/final_fill.v \
    $(BANK_BUILD)/final.spef &: $(BANK_BUILD)/stamps/final
	$(call bank_run,10_final,$(OPENROAD_RUN) flow/ser_bank/finish.tcl)

# GDS
# The cells' layouts are merged into the final DEF. The fakeram and
# fakeregfile macros ship no layout and stay empty cells, black boxes to the
# decks. KLayout reads the technology from a run-time copy of the platform's
# .lyt whose LEF paths are made absolute, because the copy in the platform
# counts them from the DEF's folder.
BANK_GDS_EMPTY = fakeram.*|fakeregfile.*
BANK_GDS_INPUTS = $(BANK_BUILD)/final.def flow/common/stream.py

$(BANK_BUILD)/stamps/gds: $(BANK_GDS_INPUTS) FORCE
	$(call bank_stamp,GDS)

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/stamps/gds
	@mkdir -p $(BANK_BUILD)/gds
	sed -e 's|<lef-files>[^<]*</lef-files>||' \
	  -e 's|</lefdef>|$(foreach lef,$(BANK_GDS_LEFS),<lef-files>$(lef)</lef-files>)</lefdef>|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(BANK_BUILD)/gds/asap7.lyt
	$(call bank_run,11_gds,klayout -zz -rd tech_file=$(BANK_BUILD)/gds/asap7.lyt \
	  -rd in_def=$(BANK_BUILD)/final.def -rd design_name=ser_bank \
	  -rd in_files="$(BANK_GDS_CELLS)" -rd allow_empty="$(BANK_GDS_EMPTY)" \
	  -rd out_file=$@ -r flow/common/stream.py)

BANK_PLATFORM = $(FLOW_HOME)/platforms/asap7
BANK_GDS_LEFS = $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(BANK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(BANK_PLATFORM)/lef/$(macro).lef)
BANK_GDS_CELLS = $(foreach vt,L R SL,$(BANK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: bank-cts bank-grt bank-route bank-final bank-gds
bank-cts: $(BANK_BUILD)/7_cts.odb
bank-grt: $(BANK_BUILD)/8_grt.odb
bank-route: $(BANK_BUILD)/9_route.odb
bank-final: $(BANK_BUILD)/final.odb
bank-gds: $(BANK_BUILD)/final.gds

# Views of the final partition for the top, one corner a session
BANK_VIEW_INPUTS = $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef flow/ser_bank/views.tcl \
  flow/common/platform.tcl $(BANK_SDC) scripts/split_power_pins.py

$(BANK_BUILD)/stamps/views: $(BANK_VIEW_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BANK_VIEW_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(BANK_BUILD)/views/ser_bank_slow.lib $(BANK_BUILD)/views/ser_bank_fast.lib $(BANK_BUILD)/views/ser_bank_typical.lib $(BANK_BUILD)/views/ser_bank.lef &: $(BANK_BUILD)/stamps/views
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/views
	@for corner in slow typical fast; do \
	  echo "views $$corner: running, log in $(BANK_BUILD)/logs/12_views_$$corner.log"; \
	  BANK_VIEWS=1 VIEW_CORNER=$$corner $(BANK_ENV) $(OPENROAD) -no_init -exit flow/ser_bank/views.tcl \
	    > $(BANK_BUILD)/logs/12_views_$$corner.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/12_views_$$corner.log; exit 1; }; \
	done
	python3 scripts/split_power_pins.py $(BANK_BUILD)/views/ser_bank_abstract.lef $(BANK_BUILD)/views/ser_bank.lef

.PHONY: bank-views bank-views-placed
bank-views: $(BANK_BUILD)/views/ser_bank.lef

# Views of the placed partition, for CI, which does not route
BANK_VIEW_PLACED_INPUTS = $(BANK_BUILD)/6_place.odb flow/ser_bank/views.tcl flow/common/platform.tcl $(BANK_SDC) \
  scripts/split_power_pins.py

$(BANK_BUILD)/stamps/views_placed: $(BANK_VIEW_PLACED_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BANK_VIEW_PLACED_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(BANK_BUILD)/views_placed/ser_bank_slow.lib $(BANK_BUILD)/views_placed/ser_bank_fast.lib \
    $(BANK_BUILD)/views_placed/ser_bank_typical.lib $(BANK_BUILD)/views_placed/ser_bank.lef &: \
    $(BANK_BUILD)/stamps/views_placed
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/views_placed
	@for corner in slow typical fast; do \
	  echo "placed views $$corner: running, log in $(BANK_BUILD)/logs/7_views_placed_$$corner.log"; \
	  BANK_VIEWS=1 VIEW_STAGE=placed VIEW_CORNER=$$corner $(BANK_ENV) $(OPENROAD) -no_init -exit flow/ser_bank/views.tcl \
	    > $(BANK_BUILD)/logs/7_views_placed_$$corner.log 2>&1 || { tail -n 20 $(BANK_BUILD)/logs/7_views_placed_$$corner.log; exit 1; }; \
	done
	python3 scripts/split_power_pins.py $(BANK_BUILD)/views_placed/ser_bank_abstract.lef $(BANK_BUILD)/views_placed/ser_bank.lef

bank-views-placed: $(BANK_BUILD)/views_placed/ser_bank.lef


# Layout picture of the routed partition
.PHONY: bank-picture
bank-picture: $(BANK_BUILD)/reports/final.png
$(BANK_BUILD)/reports/final.png: flow/ser_bank/picture.tcl $(BANK_BUILD)/final.odb
	@rm -f $@
	env PICTURE_DB=$(BANK_BUILD)/final.odb PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $<
	@test -f $@ || { echo "$@: not written"; exit 1; }
