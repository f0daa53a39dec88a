# zither_ser top level: synthesis through placement

THREADS ?= 4
TOP_BUILD ?= build/zither_ser
TOP_RTL_DIR ?= rtl/top
TOP_FLOW := flow/zither_ser

TOP_RTL = rtl/common/ser_pkg.sv $(filter-out rtl/common/ser_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))

# partition views: the partition's own once they exist, else the stand-in
TOP_STAND_IN := $(TOP_BUILD)/stand_in
TOP_BANK_VIEWS ?= $(TOP_STAND_IN)
TOP_BANK_LEF ?= $(TOP_BANK_VIEWS)/ser_bank.lef
TOP_BANK_LIB_SLOW ?= $(TOP_BANK_VIEWS)/ser_bank_slow.lib
TOP_BANK_LIB_FAST ?= $(TOP_BANK_VIEWS)/ser_bank_fast.lib

top_env = TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) THREADS=$(THREADS) \
  BANK_LEF=$(TOP_BANK_LEF) BANK_LIB_SLOW=$(TOP_BANK_LIB_SLOW) BANK_LIB_FAST=$(TOP_BANK_LIB_FAST) \
  TOP_SDC=constraints/zither_ser_func.sdc

TOP_COMMON := $(TOP_FLOW)/load.tcl flow/common/platform.tcl flow/common/util.tcl flow/common/scan.tcl

top_openroad = env $(top_env) openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: top-stand-in top-synth top-floorplan top-partitions top-pins top-pdn top-place top-picture top-picture-final top-clean

top-stand-in: $(TOP_STAND_IN)/ser_bank.lef
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-partitions: $(TOP_BUILD)/3_partitions.odb
top-pins: $(TOP_BUILD)/4_pins.odb
top-pdn: $(TOP_BUILD)/5_pdn.odb
top-place: $(TOP_BUILD)/6_place.odb

$(TOP_STAND_IN)/ser_bank.lef $(TOP_STAND_IN)/ser_bank_slow.lib $(TOP_STAND_IN)/ser_bank_fast.lib &: \
    $(TOP_FLOW)/stand_in.tcl
	tclsh $< $(TOP_STAND_IN)

# Synthesis to placement
# Each stage depends on a stamp that holds the hash of its inputs' content,
# as the later stages do, so that a restored build folder is not run again.
TOP_SYNTH_INPUTS = $(TOP_FLOW)/synth.tcl flow/common/platform.tcl $(TOP_RTL) $(TOP_BANK_LIB_SLOW)
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/outline.tcl $(TOP_COMMON) \
  $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) constraints/zither_ser_func.sdc
TOP_PARTITIONS_INPUTS = $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/partitions.tcl $(TOP_FLOW)/outline.tcl $(TOP_COMMON)
TOP_PINS_INPUTS = $(TOP_BUILD)/3_partitions.odb $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/outline.tcl $(TOP_COMMON)
TOP_PDN_INPUTS = $(TOP_BUILD)/4_pins.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON)
TOP_PLACE_INPUTS = $(TOP_BUILD)/5_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/outline.tcl \
  $(TOP_COMMON) constraints/zither_ser_func.sdc

$(TOP_BUILD)/stamps/synth: $(TOP_BANK_LIB_SLOW) FORCE
	$(call top_stamp,SYNTH)
$(TOP_BUILD)/stamps/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) FORCE
	$(call top_stamp,FLOORPLAN)
$(TOP_BUILD)/stamps/partitions: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stamp,PARTITIONS)
$(TOP_BUILD)/stamps/pins: $(TOP_BUILD)/3_partitions.odb FORCE
	$(call top_stamp,PINS)
$(TOP_BUILD)/stamps/pdn: $(TOP_BUILD)/4_pins.odb FORCE
	$(call top_stamp,PDN)
# 1: the partitions' chains are entered straight from their scan_in ports
# (place.tcl); off by default, and then no setting enters the stamp
TOP_SCAN_PARTITION_FIRST ?= 0
TOP_PLACE_SETTINGS = $(if $(filter 1,$(TOP_SCAN_PARTITION_FIRST)),scan_partition_first)
$(TOP_BUILD)/stamps/place: $(TOP_BUILD)/5_pdn.odb FORCE
	$(call top_stamp,PLACE)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs
	/usr/bin/time -f "synth %e s" -o $(TOP_BUILD)/logs/1_synth.time \
	  env TMPDIR=/tmp $(top_env) TOP_NETLIST=$@.tmp TOP_RTL="$(TOP_RTL)" \
	  yosys -q -l $(TOP_BUILD)/logs/1_synth.log -c $(TOP_FLOW)/synth.tcl
	mv $@.tmp $@

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	/usr/bin/time -f "floorplan %e s" -o $(TOP_BUILD)/logs/2_floorplan.time \
	  $(top_openroad) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/3_partitions.odb: $(TOP_BUILD)/stamps/partitions
	/usr/bin/time -f "partitions %e s" -o $(TOP_BUILD)/logs/3_partitions.time \
	  $(top_openroad) -log $(TOP_BUILD)/logs/3_partitions.log $(TOP_FLOW)/partitions.tcl

$(TOP_BUILD)/4_pins.odb: $(TOP_BUILD)/stamps/pins
	/usr/bin/time -f "pins %e s" -o $(TOP_BUILD)/logs/4_pins.time \
	  $(top_openroad) -log $(TOP_BUILD)/logs/4_pins.log $(TOP_FLOW)/pins.tcl

$(TOP_BUILD)/5_pdn.odb: $(TOP_BUILD)/stamps/pdn
	/usr/bin/time -f "pdn %e s" -o $(TOP_BUILD)/logs/5_pdn.time \
	  $(top_openroad) -log $(TOP_BUILD)/logs/5_pdn.log $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/stamps/place
	/usr/bin/time -f "place %e s" -o $(TOP_BUILD)/logs/6_place.time \
	  env SCAN_PARTITION_FIRST=$(TOP_SCAN_PARTITION_FIRST) $(top_openroad) -log $(TOP_BUILD)/logs/6_place.log $(TOP_FLOW)/place.tcl

top-picture: $(TOP_BUILD)/reports/place.png
top-picture-final: $(TOP_BUILD)/reports/final.png

$(TOP_BUILD)/reports/place.png: $(TOP_FLOW)/picture.tcl $(TOP_BUILD)/6_place.odb
	env TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $<

$(TOP_BUILD)/reports/final.png: $(TOP_FLOW)/picture.tcl $(TOP_BUILD)/9_final.odb
	env TOP_BUILD=$(TOP_BUILD) PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $<

top-clean:
	rm -rf $(TOP_BUILD)

# Clock trees, routing and the final views
# These stages take 6_place.odb as they find it, whatever made it. Each one
# depends on a stamp that holds the hash of its inputs, the database that it
# starts from included, and the stamp is rewritten only when that hash
# changes, so a date alone redoes nothing and a new placement redoes all.
TOP_ROUTE_ADJUST_M2 ?= 0.5
TOP_ROUTE_ADJUST_M3 ?= 0.3
TOP_ROUTE_ADJUST_UPPER ?= 0.15
TOP_ROUTE_SETUP_GATE_PS ?= 50
# The route goes on with the overflow that 3 congestion iterations leave,
# without the repair on global-route parasitics (runs/zither_ser_route.rst).
TOP_ROUTE_ITERATIONS ?= 3
TOP_ROUTE_ALLOW_CONGESTION ?= 1
TOP_ROUTE_REPAIR ?= 0
TOP_BANK_GDS ?=

# Clock leaves whose sinks span more than this (um, half perimeter) are split
# after the trees are built; 0 splits none. At 50 um the global route of
# trial t2 lost 59 ps of setup and gained 422 overflow against t1, so the
# repair stage splits the leaves by their routed slew instead.
TOP_CTS_LEAF_SPAN ?= 0
# Scan flops are ordered by clock leaf within this many places of their
# order from placement; 0 keeps that order
TOP_CTS_SCAN_WINDOW ?= 16
TOP_CTS_SETTINGS = $(TOP_CTS_LEAF_SPAN) $(TOP_CTS_SCAN_WINDOW)
TOP_CTS_INPUTS = $(TOP_BUILD)/6_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_units.tcl $(TOP_FLOW)/clock_leaves.tcl \
  $(TOP_FLOW)/scan_order.tcl \
  $(TOP_FLOW)/outline.tcl $(TOP_COMMON) \
  constraints/zither_ser_func.sdc $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_ROUTE_INPUTS = $(TOP_BUILD)/7_cts.odb $(TOP_FLOW)/route.tcl $(TOP_COMMON) constraints/zither_ser_func.sdc
TOP_DROUTE_INPUTS = $(TOP_BUILD)/8_grt.odb $(TOP_FLOW)/droute.tcl $(TOP_COMMON)
TOP_DROUTE_SETTINGS =
# The repair stage is off by default. Its three tries on r13 repaired hold
# to -56.1 ps at the slow corner but broke setup (-323.2 ps) where its hold
# cells were legalized up to 55 um from the intake's pins, and its second
# detailed route left 88 markers and 11 shorts (s17, DRC and LVS fail). The
# first route with the threshold swap (vt.tcl) keeps every wire of the
# first route, whose DRC and LVS pass (rel_top2 on r14). TOP_REPAIR=1 runs
# the stage as r13 did.
TOP_REPAIR ?= 0
# 1 keeps the routed wires of the clock nets that the repair left unchanged
TOP_REPAIR_KEEP_CLOCK_WIRES ?= 0
# clock leaves with a register clock pin over this slew (ps, slow corner) are split; 0 splits none
TOP_REPAIR_LEAF_SLEW_PS ?= 60
# 1 holds every unchanged cell in place while the new cells are legalized.
# With a second full route it raised the overflow over 10,000 (r12, tries A,
# B and D); with the wires kept it leaves 3,177 nets to route instead of
# nearly all (r12, try i4).
TOP_REPAIR_LOCK ?= 1
# 1 routes only the nets that the repair touched and keeps every other wire
TOP_REPAIR_INCREMENTAL ?= 1
# 1 takes the guides of the touched nets from a whole global route: the
# incremental global route's maze router had not ended after 50 minutes on
# one thread (r12, try i1)
TOP_REPAIR_FULL_GUIDES ?= 1
# 1 pads the early taps again on the routed database's extracted parasitics
TOP_REPAIR_BALANCE ?= 1
# 1 keeps the wires of the nets that the repair did not touch; 0 removes them
# after the global route and the detailed router routes every net again, the
# untouched ones in the guides of their first route. With the wires kept,
# r13's detailed route stood at about 50,000 markers for six passes.
TOP_REPAIR_KEEP_WIRES ?= 0
# 1 lets the hold repair use the library's hold buffers (HB*xp67), which the
# xp pattern keeps out of everything else: on r13 518 of them did the work
# of 1,247 BUFx2 (repair.tcl)
TOP_REPAIR_HOLD_DELAY_CELLS ?= 1
# passes of the repair's detailed route; 0 leaves the router's default (64)
TOP_REPAIR_ROUTE_PASSES ?= 20
TOP_REPAIR_INPUTS = $(TOP_BUILD)/8_route.odb $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/repair_extract.tcl $(TOP_FLOW)/clock_leaves.tcl \
  $(TOP_FLOW)/clock_wire.tcl \
  $(TOP_FLOW)/clock_units.tcl $(TOP_COMMON) $(TOP_BANK_LIB_SLOW) \
  constraints/zither_ser_func.sdc $(if $(filter 1,$(TOP_REPAIR)),$(TOP_FLOW)/route.tcl $(TOP_FLOW)/droute.tcl)
TOP_REPAIR_SETTINGS = $(TOP_REPAIR) $(TOP_CLOCK_WIRE_CLEAR_UM) $(TOP_REPAIR_INCREMENTAL) $(TOP_REPAIR_KEEP_WIRES) $(TOP_REPAIR_FULL_GUIDES) $(TOP_REPAIR_BALANCE) $(TOP_REPAIR_KEEP_CLOCK_WIRES) $(TOP_REPAIR_LEAF_SLEW_PS) $(TOP_REPAIR_LOCK) $(TOP_REPAIR_HOLD_DELAY_CELLS) $(TOP_REPAIR_ROUTE_PASSES) $(if $(filter 1,$(TOP_REPAIR)),$(TOP_ROUTE_SETTINGS))
TOP_VT_INPUTS = $(TOP_BUILD)/8_repair.odb $(TOP_BUILD)/repair.spef $(TOP_FLOW)/vt.tcl $(TOP_COMMON) \
  constraints/zither_ser_func.sdc $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_VT_SETTINGS = $(TOP_VT) $(TOP_VT_SETUP_MARGIN_PS) $(TOP_VT_HOLD_GUARD_PS)
TOP_DRV_INPUTS = $(TOP_BUILD)/8_vt.odb $(TOP_BUILD)/repair.spef $(TOP_FLOW)/drv.tcl $(TOP_FLOW)/clock_wire.tcl $(TOP_FLOW)/clock_units.tcl \
  $(TOP_FLOW)/clock_leaves.tcl \
  $(TOP_FLOW)/droute.tcl $(TOP_FLOW)/repair_extract.tcl $(TOP_FLOW)/hold_budget.tcl $(TOP_COMMON) \
  constraints/zither_ser_func.sdc $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_DRV_SETTINGS = $(TOP_DRV) $(TOP_DRV_ROUTE_PASSES) $(TOP_DRV_KEEP_WIRES) $(TOP_DRV_FULL_GUIDES) $(TOP_DRV_LEAF_SLEW_PS) $(TOP_DRV_GATE_SLEW_PS) $(TOP_DRV_TAP_TRIM_PS) $(TOP_DRV_TAP_TRIM_HOLD) $(TOP_DRV_HOLD_PADDING) $(TOP_DRV_TAP_TRIM_SKIP) $(TOP_DRV_CORNER_BLOCK_UM) $(TOP_DRV_HOLD_MARGIN_PS) $(TOP_DRV_HOLD_SETUP_MARGIN_PS) $(TOP_ROUTE_ADJUST_M2) $(TOP_ROUTE_ADJUST_M3) $(TOP_ROUTE_ADJUST_UPPER) \
  $(TOP_ROUTE_ITERATIONS) $(TOP_DRV_NOTCH_KEEPOUT_UM) $(TOP_DRV_BLOCK_HOLD_MARGIN_PS) $(TOP_DRV_BLOCK_HOLD_PINS) $(TOP_CLOCK_WIRE_CLEAR_UM)
# the swap stage reads the design-rule stage's extraction, or the repair
# stage's where the design-rule stage is off
TOP_SWAP_SPEF = $(TOP_BUILD)/$(if $(filter 1,$(TOP_DRV)),drv.spef,repair.spef)
TOP_SWAP_INPUTS = $(TOP_BUILD)/8_drv.odb $(TOP_SWAP_SPEF) $(TOP_FLOW)/swap.tcl $(TOP_FLOW)/hold_budget.tcl \
  $(TOP_FLOW)/clock_units.tcl $(TOP_COMMON) constraints/zither_ser_func.sdc $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
TOP_SWAP_SETTINGS = $(TOP_SWAP) $(TOP_SWAP_HOLD_MARGIN_PS) $(TOP_SWAP_HOLD_SLOW_MARGIN_PS) $(TOP_SWAP_SETUP_MARGIN_PS) \
  $(TOP_SWAP_HOLD_GUARD_PS) $(TOP_SWAP_BLOCK_HOLD_MARGIN_PS)
TOP_FINISH_INPUTS = $(TOP_BUILD)/8_swap.odb $(TOP_FLOW)/finish.tcl $(TOP_COMMON) $(TOP_BANK_LEF) \
  constraints/zither_ser_func.sdc $(TOP_BANK_GDS)
TOP_ROUTE_SETTINGS = $(TOP_ROUTE_ADJUST_M2) $(TOP_ROUTE_ADJUST_M3) $(TOP_ROUTE_ADJUST_UPPER) $(TOP_ROUTE_SETUP_GATE_PS) \
  $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_ALLOW_CONGESTION) $(TOP_ROUTE_REPAIR)
TOP_FINISH_SETTINGS = $(TOP_BANK_GDS)

# $(call top_stamp,stage): hash the stage's inputs and settings into its stamp
define top_stamp
	@mkdir -p $(@D)
	@for input in $(TOP_$(1)_INPUTS); do test -f $$input || { echo "$@: missing input $$input"; exit 1; }; done
	@{ echo '$(TOP_$(1)_SETTINGS)'; sha256sum $(TOP_$(1)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call top_run,log,command): run a stage with its run time and peak memory
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@rm -f $@
	@echo "$(1): running, log in $(TOP_BUILD)/logs/$(1).log"
	@if ! /usr/bin/time -f "$(1) %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(1).time \
	    $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi
	@cat $(TOP_BUILD)/logs/$(1).time
endef

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/6_place.odb FORCE
	$(call top_stamp,CTS)
$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/7_cts.odb FORCE
	$(call top_stamp,ROUTE)
$(TOP_BUILD)/stamps/droute: $(TOP_BUILD)/8_grt.odb FORCE
	$(call top_stamp,DROUTE)
$(TOP_BUILD)/stamps/repair: $(TOP_BUILD)/8_route.odb FORCE
	$(call top_stamp,REPAIR)
$(TOP_BUILD)/stamps/vt: $(TOP_BUILD)/8_repair.odb FORCE
	$(call top_stamp,VT)
$(TOP_BUILD)/stamps/drv: $(TOP_BUILD)/8_vt.odb FORCE
	$(call top_stamp,DRV)
$(TOP_BUILD)/stamps/swap: $(TOP_BUILD)/8_drv.odb FORCE
	$(call top_stamp,SWAP)
$(TOP_BUILD)/stamps/finish: $(TOP_BUILD)/8_swap.odb FORCE
	$(call top_stamp,FINISH)

$(TOP_BUILD)/7_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_run,7_cts,env CTS_LEAF_SPAN=$(TOP_CTS_LEAF_SPAN) CTS_SCAN_WINDOW=$(TOP_CTS_SCAN_WINDOW) \
	  $(top_openroad) $(TOP_FLOW)/cts.tcl)

$(TOP_BUILD)/8_grt.odb: $(TOP_BUILD)/stamps/route
	$(call top_run,8_grt,env ROUTE_ADJUST_M2=$(TOP_ROUTE_ADJUST_M2) ROUTE_ADJUST_M3=$(TOP_ROUTE_ADJUST_M3) \
	  ROUTE_ADJUST_UPPER=$(TOP_ROUTE_ADJUST_UPPER) ROUTE_SETUP_GATE_PS=$(TOP_ROUTE_SETUP_GATE_PS) \
	  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ROUTE_ALLOW_CONGESTION=$(TOP_ROUTE_ALLOW_CONGESTION) \
	  ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) $(top_openroad) $(TOP_FLOW)/route.tcl)

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/stamps/droute
	$(call top_run,8_route,$(top_openroad) $(TOP_FLOW)/droute.tcl)

# Timing repair on the routed database (the ECO of the ECO revision is the
# partition's functional change, flow/eco.mk). With TOP_REPAIR=1 (not the
# default), slew, capacitance and hold are repaired on its extracted
# parasitics. With TOP_REPAIR_INCREMENTAL=1 (the default) the touched nets
# get guides from a whole global route and the others keep those of their
# first route (8_repair_grt.odb), and the detailed router routes them
# (8_repair_route.odb; reports repair_repair.rpt and repair_route_*).
# Otherwise the repaired database (8_repair_placed.odb) is routed again,
# globally and in detail, with the settings of the first route. The routed
# result, or with TOP_REPAIR=0 the first route as it is, becomes
# 8_repair.odb and is reported on its extracted parasitics
# (repair_report.rpt).
top_route_env = ROUTE_ADJUST_M2=$(TOP_ROUTE_ADJUST_M2) ROUTE_ADJUST_M3=$(TOP_ROUTE_ADJUST_M3) \
  ROUTE_ADJUST_UPPER=$(TOP_ROUTE_ADJUST_UPPER) ROUTE_SETUP_GATE_PS=$(TOP_ROUTE_SETUP_GATE_PS) \
  ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ROUTE_ALLOW_CONGESTION=$(TOP_ROUTE_ALLOW_CONGESTION)
ifeq ($(TOP_REPAIR)$(TOP_REPAIR_INCREMENTAL),11)
$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/stamps/repair
	$(call top_run,8_repair_edit,env REPAIR_STEP=repair REPAIR_INCREMENTAL=1 REPAIR_KEEP_WIRES=$(TOP_REPAIR_KEEP_WIRES) REPAIR_FULL_GUIDES=$(TOP_REPAIR_FULL_GUIDES) REPAIR_BALANCE=$(TOP_REPAIR_BALANCE) REPAIR_HOLD_DELAY_CELLS=$(TOP_REPAIR_HOLD_DELAY_CELLS) $(top_route_env) \
	  REPAIR_LEAF_SLEW_PS=$(TOP_REPAIR_LEAF_SLEW_PS) REPAIR_LOCK=$(TOP_REPAIR_LOCK) CLOCK_WIRE_CLEAR_UM=$(TOP_CLOCK_WIRE_CLEAR_UM) REPAIR_INPUT=$(TOP_BUILD)/8_route.odb $(top_openroad) $(TOP_FLOW)/repair.tcl)
	$(call top_run,8_repair_route,env DROUTE_INPUT=$(TOP_BUILD)/8_repair_grt.odb DROUTE_OUTPUT=$(TOP_BUILD)/8_repair_route.odb \
	  DROUTE_STEM=repair_route DROUTE_PASSES=$(TOP_REPAIR_ROUTE_PASSES) $(top_openroad) $(TOP_FLOW)/droute.tcl)
	$(call top_run,8_repair,env REPAIR_STEP=report REPAIR_INPUT=$(TOP_BUILD)/8_repair_route.odb $(top_openroad) $(TOP_FLOW)/repair.tcl)
else ifeq ($(TOP_REPAIR),1)
$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/stamps/repair
	$(call top_run,8_repair_edit,env REPAIR_STEP=repair REPAIR_BALANCE=$(TOP_REPAIR_BALANCE) REPAIR_HOLD_DELAY_CELLS=$(TOP_REPAIR_HOLD_DELAY_CELLS) REPAIR_KEEP_CLOCK_WIRES=$(TOP_REPAIR_KEEP_CLOCK_WIRES) \
	  REPAIR_LEAF_SLEW_PS=$(TOP_REPAIR_LEAF_SLEW_PS) REPAIR_LOCK=$(TOP_REPAIR_LOCK) CLOCK_WIRE_CLEAR_UM=$(TOP_CLOCK_WIRE_CLEAR_UM) REPAIR_INPUT=$(TOP_BUILD)/8_route.odb $(top_openroad) $(TOP_FLOW)/repair.tcl)
	$(call top_run,8_repair_grt,env $(top_route_env) ROUTE_REPAIR=0 ROUTE_INPUT=$(TOP_BUILD)/8_repair_placed.odb \
	  ROUTE_OUTPUT=$(TOP_BUILD)/8_repair_grt.odb ROUTE_STEM=repair_route $(top_openroad) $(TOP_FLOW)/route.tcl)
	$(call top_run,8_repair_route,env DROUTE_INPUT=$(TOP_BUILD)/8_repair_grt.odb DROUTE_OUTPUT=$(TOP_BUILD)/8_repair_route.odb \
	  DROUTE_STEM=repair_route DROUTE_PASSES=$(TOP_REPAIR_ROUTE_PASSES) $(top_openroad) $(TOP_FLOW)/droute.tcl)
	$(call top_run,8_repair,env REPAIR_STEP=report REPAIR_INPUT=$(TOP_BUILD)/8_repair_route.odb $(top_openroad) $(TOP_FLOW)/repair.tcl)
else
$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/stamps/repair
	$(call top_run,8_repair,env REPAIR_STEP=report REPAIR_INPUT=$(TOP_BUILD)/8_route.odb $(top_openroad) $(TOP_FLOW)/repair.tcl)
endif

# Threshold swap on the routed database (vt.tcl): drivers of signal pins over
# their slew limit and cells on setup paths under TOP_VT_SETUP_MARGIN_PS take
# the faster flavour of the same cell, with the same footprint and pin shapes,
# so no wire changes; a cell whose output hold slack is under
# TOP_VT_HOLD_GUARD_PS keeps its own. The margin allows for the difference
# between the stage's parasitics and sign-off's: 16.1 ps on r14's worst
# endpoint (flow +13.5 ps, rel_top2 -2.6 ps). TOP_VT=0 passes the database on.
TOP_VT ?= 1
TOP_VT_SETUP_MARGIN_PS ?= 30
TOP_VT_HOLD_GUARD_PS ?= 20
$(TOP_BUILD)/8_vt.odb: $(TOP_BUILD)/stamps/vt
	$(call top_run,8_vt,env VT=$(TOP_VT) VT_SETUP_MARGIN_PS=$(TOP_VT_SETUP_MARGIN_PS) VT_HOLD_GUARD_PS=$(TOP_VT_HOLD_GUARD_PS) \
	  $(top_openroad) $(TOP_FLOW)/vt.tcl)
	@grep -v '^  ' $(TOP_BUILD)/reports/vt.rpt | grep -v '^reason'

# Design-rule repair on the routed database (drv.tcl): weak clock gates may
# take ICGx3 and long clock leaves may be split by their routed slew (both
# off by default), ring_clk's root wire gets a buffer every 120 um, late
# taps lose pads, repair_design mends signal slew and capacitance, register
# inputs under the hold margins get hold-cell chains, and every unchanged
# cell is held in place. The nets with a
# pin on a new, resized or moved cell and those at the first route's markers
# get guides from a whole global route, every other net keeps its first
# route's guides, and the detailed router routes every net again in them
# (8_drv_grt.odb, 8_drv_route.odb; reports drv.rpt and drv_route_*).
# TOP_DRV=0 passes 8_vt.odb on.
TOP_DRV ?= 1
# passes of the stage's detailed route; 0 leaves the router's default (64)
TOP_DRV_ROUTE_PASSES ?= 20
# 1 keeps the wires of the untouched nets; 0 (the default) removes them after
# the guides are set, and every net is routed again in detail
TOP_DRV_KEEP_WIRES ?= 0
# 1 gives every net the stage's new global-route guides; 0 gives the
# untouched nets back their first route's guides (the same guides in r16:
# both routes had 15,329 violations after their first pass, drv.tcl)
TOP_DRV_FULL_GUIDES ?= 0
# clock leaves with a register clock pin over this slew (ps, slow corner) are
# split, and clock gates whose output slew (ps, slow corner) is over
# TOP_DRV_GATE_SLEW_PS take ICGx3; 0 changes none. At 60 and 150 (run r14e:
# 33 leaves split, 3 gates resized) the clock-pin slew fell from 434.9 ps on
# 148 pins to 179.4 ps on 2 and the markers from 6 to 4, but hold at the
# slow corner fell from -125.2 to -188.0 ps, so both are off by default and
# the release build is r14d (runs/zither_ser_route.rst).
TOP_DRV_LEAF_SLEW_PS ?= 0
TOP_DRV_GATE_SLEW_PS ?= 0
# taps whose registers arrive on average more than this (ps, slow corner,
# extracted first route) after the mean of clk's registers lose pads from the
# start of their chain; 0 trims none. 20 in run r14i (5 taps, 10 pads off);
# r14d had 0.
TOP_DRV_TAP_TRIM_PS ?= 20
# 1 caps each tap's trim by the hold slack of the paths that its registers
# launch into other taps' registers, less the hold margins (drv.tcl); 0
# (the default) trims by lateness alone. In r16 the cap left clk_gate_29,
# _30 and _31 whole and the chains grew from 440 to 773 cells.
TOP_DRV_TAP_TRIM_HOLD ?= 0
# sites kept free on each side of every new hold cell (1, the global
# padding, by default; 3 left r16's placement unchanged)
TOP_DRV_HOLD_PADDING ?= 1
# taps that the trim leaves whole, however late (none by default)
TOP_DRV_TAP_TRIM_SKIP ?=
# size (um) of the box at the notch's inner corner that gets no new cell and
# whose register inputs get no hold chain (drv.tcl); 0 sets none. r16's
# route stood at about 450 markers there with 109 new hold cells in it.
TOP_DRV_CORNER_BLOCK_UM ?= 24
# register inputs under this hold margin (ps, fast corner; 5 ps at the slow
# corner) get chains of HB4xp67 hold cells, setup kept over
# TOP_DRV_HOLD_SETUP_MARGIN_PS; below 0 adds none. 15 in run r14i (233
# cells); r14d had -1.
TOP_DRV_HOLD_MARGIN_PS ?= 15
TOP_DRV_HOLD_SETUP_MARGIN_PS ?= 20
# partition inputs named like TOP_DRV_BLOCK_HOLD_PINS get hold chains up to
# this margin (ps, fast corner, on the partition's timing view); below 0 adds
# none. The flat timing of r16 read the paths into u_bank0's scan inputs
# 16 ps worse than the view and failed them by 5.8 ps (ECO revision:
# 12.7 ps), so 35.
TOP_DRV_BLOCK_HOLD_MARGIN_PS ?= 35
TOP_DRV_BLOCK_HOLD_PINS ?= scan_in*
# clearance (um, in x and y) of the ring_clk root wire's buffers from the
# clock trees' large buffers (clock_wire.tcl); 0 keeps them at the spacing.
# r16's sign-off read its worst VSS drop, 2.019%, at clk_leaf_tree_0, 3.8 um
# from ring_clk_root_0.
TOP_CLOCK_WIRE_CLEAR_UM ?= 10
# width (um) of a routing obstruction on M2 to M7 inside the L along the
# notch's vertical edge, whose spacing the first routes broke (r14i: 6 of 7
# markers; r14k with 0.15: none); 0 sets none (r14i)
TOP_DRV_NOTCH_KEEPOUT_UM ?= 0.15
ifeq ($(TOP_DRV),1)
$(TOP_BUILD)/8_drv.odb: $(TOP_BUILD)/stamps/drv
	$(call top_run,8_drv_edit,env DRV_STEP=edit DRV_KEEP_WIRES=$(TOP_DRV_KEEP_WIRES) DRV_FULL_GUIDES=$(TOP_DRV_FULL_GUIDES) DRV_LEAF_SLEW_PS=$(TOP_DRV_LEAF_SLEW_PS) DRV_GATE_SLEW_PS=$(TOP_DRV_GATE_SLEW_PS) \
	  DRV_TAP_TRIM_PS=$(TOP_DRV_TAP_TRIM_PS) DRV_TAP_TRIM_HOLD=$(TOP_DRV_TAP_TRIM_HOLD) DRV_HOLD_PADDING=$(TOP_DRV_HOLD_PADDING) DRV_TAP_TRIM_SKIP='$(TOP_DRV_TAP_TRIM_SKIP)' DRV_CORNER_BLOCK_UM=$(TOP_DRV_CORNER_BLOCK_UM) DRV_HOLD_MARGIN_PS=$(TOP_DRV_HOLD_MARGIN_PS) DRV_HOLD_SETUP_MARGIN_PS=$(TOP_DRV_HOLD_SETUP_MARGIN_PS) \
	  DRV_BLOCK_HOLD_MARGIN_PS=$(TOP_DRV_BLOCK_HOLD_MARGIN_PS) DRV_BLOCK_HOLD_PINS='$(TOP_DRV_BLOCK_HOLD_PINS)' CLOCK_WIRE_CLEAR_UM=$(TOP_CLOCK_WIRE_CLEAR_UM) \
	  DRV_NOTCH_KEEPOUT_UM=$(TOP_DRV_NOTCH_KEEPOUT_UM) $(top_route_env) $(top_openroad) $(TOP_FLOW)/drv.tcl)
	$(call top_run,8_drv_route,env DROUTE_INPUT=$(TOP_BUILD)/8_drv_grt.odb DROUTE_OUTPUT=$(TOP_BUILD)/8_drv_route.odb \
	  DROUTE_STEM=drv_route DROUTE_PASSES=$(TOP_DRV_ROUTE_PASSES) DROUTE_REPORT_STEP=1 $(top_openroad) $(TOP_FLOW)/droute.tcl)
	$(call top_run,8_drv,env DRV_STEP=report DRV_INPUT=$(TOP_BUILD)/8_drv_route.odb $(top_openroad) $(TOP_FLOW)/drv.tcl)
	@grep -v '^  ' $(TOP_BUILD)/reports/drv.rpt | grep -v '^nets touched'
else
$(TOP_BUILD)/8_drv.odb: $(TOP_BUILD)/stamps/drv
	cp $(TOP_BUILD)/8_vt.odb $@
endif

# Threshold swap on the routed database (swap.tcl), without a wire changed:
# drivers of signal pins over the slew limit take a faster flavour, and
# cells on the worst paths into register inputs under the hold margins (ps;
# fast, slow) a slower one, setup kept over TOP_SWAP_SETUP_MARGIN_PS
# (reports/swap.rpt). The flow's extraction of r14i's routed database read
# its worst hold path as sign-off did (-12.6 ps at the fast corner), so the
# margins need only cover the swaps' own estimate. 2,167 s at 8 threads on
# r14k, most of it in the clock buffers' trials. TOP_SWAP=0 passes
# 8_drv.odb on.
TOP_SWAP ?= 1
TOP_SWAP_HOLD_MARGIN_PS ?= 5
TOP_SWAP_HOLD_SLOW_MARGIN_PS ?= 5
TOP_SWAP_SETUP_MARGIN_PS ?= 15
TOP_SWAP_HOLD_GUARD_PS ?= 10
# The partitions' input pins are judged against their own hold margin (ps,
# both corners), which covers the timing view's optimism against flat timing
# (9.0 ps on u_bank2/rec_ptr[6] on r14k: +8.3 ps in the view, -0.7 ps flat).
TOP_SWAP_BLOCK_HOLD_MARGIN_PS ?= 10
$(TOP_BUILD)/8_swap.odb: $(TOP_BUILD)/stamps/swap
	$(call top_run,8_swap,env SWAP=$(TOP_SWAP) SWAP_SPEF=$(TOP_SWAP_SPEF) SWAP_HOLD_MARGIN_PS=$(TOP_SWAP_HOLD_MARGIN_PS) \
	  SWAP_HOLD_SLOW_MARGIN_PS=$(TOP_SWAP_HOLD_SLOW_MARGIN_PS) SWAP_SETUP_MARGIN_PS=$(TOP_SWAP_SETUP_MARGIN_PS) \
	  SWAP_HOLD_GUARD_PS=$(TOP_SWAP_HOLD_GUARD_PS) SWAP_BLOCK_HOLD_MARGIN_PS=$(TOP_SWAP_BLOCK_HOLD_MARGIN_PS) \
	  $(top_openroad) $(TOP_FLOW)/swap.tcl)
	@grep -v '^  ' $(TOP_BUILD)/reports/swap.rpt

# The SRAM masters ship no layout, so they stay empty cells in the GDS, as in
# the partition's own.
TOP_EMPTY_MACROS = fakeram_256x64|fakeram7_256x32|fakeregfile_64x64

# Final database, DEF, netlist and GDS. The partition's cell stays empty in
# the GDS until TOP_BANK_GDS names its routed GDS, which is then merged in.
$(TOP_BUILD)/9_final.odb $(TOP_BUILD)/9_final.def $(TOP_BUILD)/9_final.v &: $(TOP_BUILD)/stamps/finish
	$(call top_run,9_finish,$(top_openroad) $(TOP_FLOW)/finish.tcl)

$(TOP_BUILD)/9_final.gds: $(TOP_BUILD)/9_final.def $(TOP_BUILD)/stamps/finish
	$(call top_run,9_gds,env GDS_ALLOW_EMPTY='$(if $(TOP_BANK_GDS),,ser_bank|)$(TOP_EMPTY_MACROS)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=zither_ser -rd in_def=$(TOP_BUILD)/9_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(TOP_BANK_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/gds/zither_ser.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# A short trial of the global route (two extra iterations, congestion
# allowed, its map in reports/route_judge_congestion.rpt), to judge a change
# before the full route.
$(TOP_BUILD)/8_route_judge.odb: $(TOP_BUILD)/stamps/route
	$(call top_run,8_route_judge,env ROUTE_JUDGE=1 ROUTE_ADJUST_M2=$(TOP_ROUTE_ADJUST_M2) \
	  ROUTE_ADJUST_M3=$(TOP_ROUTE_ADJUST_M3) ROUTE_ADJUST_UPPER=$(TOP_ROUTE_ADJUST_UPPER) \
	  ROUTE_SETUP_GATE_PS=$(TOP_ROUTE_SETUP_GATE_PS) ROUTE_ITERATIONS=2 ROUTE_ALLOW_CONGESTION=1 \
	  ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) $(top_openroad) $(TOP_FLOW)/route.tcl)

.PHONY: top-cts top-grt top-route top-route-judge top-repair top-vt top-drv top-swap top-finish top-gds
top-grt: $(TOP_BUILD)/8_grt.odb
top-route-judge: $(TOP_BUILD)/8_route_judge.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top-route: $(TOP_BUILD)/8_route.odb
top-repair: $(TOP_BUILD)/8_repair.odb
top-vt: $(TOP_BUILD)/8_vt.odb
top-drv: $(TOP_BUILD)/8_drv.odb
top-swap: $(TOP_BUILD)/8_swap.odb
top-finish: $(TOP_BUILD)/9_final.odb
top-gds: $(TOP_BUILD)/9_final.gds
