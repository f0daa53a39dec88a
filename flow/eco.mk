# ECO revision of ser_bank: the threshold patch on a copy of the RTL, its cell count and its testbench

ECO_BUILD ?= build/eco
ECO_PATCH = eco/ser_bank_threshold.patch
ECO_RTL = $(ECO_BUILD)/rtl

# The specification's limit for cells added or moved in a partition
ECO_CELL_LIMIT = 300

# Partition sources in synthesis order, for the base RTL and for the patched copy
ECO_BANK_FILES = common/ser_pkg.sv \
  $(filter-out common/ser_pkg.sv,$(sort $(patsubst rtl/%,%,$(wildcard rtl/common/*.sv)))) \
  $(sort $(patsubst rtl/%,%,$(wildcard rtl/bank/*.sv)))
ECO_MACRO_FILES = $(sort $(patsubst rtl/%,%,$(wildcard rtl/macros/*.sv)))
ECO_RTL_INPUTS = $(wildcard rtl/*/*.sv)

# Patched copy
$(ECO_RTL)/.patched: $(ECO_PATCH) $(ECO_RTL_INPUTS)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/.patched

# Synthesis of both revisions with the partition's own script and settings
$(ECO_BUILD)/synth_base/1_synth.v: $(ECO_RTL_INPUTS) flow/ser_bank/synth.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(@D) RTL_FILES="$(addprefix rtl/,$(ECO_BANK_FILES))" ABC_DELAY_PS=$(BANK_ABC_DELAY_PS) \
	  $(YOSYS) -c flow/ser_bank/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

$(ECO_BUILD)/synth_eco/1_synth.v: $(ECO_RTL)/.patched flow/ser_bank/synth.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(@D) RTL_FILES="$(addprefix $(ECO_RTL)/,$(ECO_BANK_FILES))" ABC_DELAY_PS=$(BANK_ABC_DELAY_PS) \
	  $(YOSYS) -c flow/ser_bank/synth.tcl > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# Fails when the patch adds more cells than the limit allows.
.PHONY: eco-count
eco-count: $(ECO_BUILD)/synth_base/1_synth.v $(ECO_BUILD)/synth_eco/1_synth.v
	tclsh eco/cell_diff.tcl $(ECO_BUILD)/synth_base/reports $(ECO_BUILD)/synth_eco/reports \
	  $(ECO_CELL_LIMIT) > $(ECO_BUILD)/cell_diff.rpt; status=$$?; cat $(ECO_BUILD)/cell_diff.rpt; exit $$status

# Worst paths into the scan unit of both netlists, before placement
.PHONY: eco-timing
eco-timing: $(ECO_BUILD)/synth_base/1_synth.v $(ECO_BUILD)/synth_eco/1_synth.v
	for revision in base eco; do \
	  NETLIST=$(ECO_BUILD)/synth_$$revision/1_synth.v SDC_FILE=$(BANK_SDC) \
	    sta -no_init -exit eco/scan_timing.tcl > $(ECO_BUILD)/scan_timing_$$revision.rpt 2>&1 || exit 1; \
	  echo "$$revision: $$(grep -m1 'worst path' $(ECO_BUILD)/scan_timing_$$revision.rpt)"; \
	done

# Testbench
# Every run must end in BENCH PASS on the patched RTL. On the base RTL the
# round-up, overrun, multiple-bin and scan-cost runs must end in BENCH FAIL, so
# that eco-bench-base passes only when the bench tells the revisions apart.
ECO_TB = tests/eco/ser_bank_eco_tb.sv
ECO_RUNS = round_up overrun multi off sampled scan_cost random+seed=1 random+seed=2 random+seed=3
ECO_BASE_RUNS = round_up overrun multi scan_cost

ECO_VERILATOR = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module ser_bank_eco_tb -o tb

$(ECO_BUILD)/bench_eco/tb: $(ECO_RTL)/.patched $(ECO_TB)
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D)/obj $(addprefix $(ECO_RTL)/,$(ECO_BANK_FILES) $(ECO_MACRO_FILES)) \
	  $(ECO_TB) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/tb $@

$(ECO_BUILD)/bench_base/tb: $(ECO_RTL_INPUTS) $(ECO_TB)
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D)/obj $(addprefix rtl/,$(ECO_BANK_FILES) $(ECO_MACRO_FILES)) \
	  $(ECO_TB) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/tb $@

$(ECO_BUILD)/bench_eco_icarus/tb: $(ECO_RTL)/.patched $(ECO_TB)
	@mkdir -p $(@D)
	iverilog -g2012 -s ser_bank_eco_tb -o $@ $(ECO_TB) \
	  $(addprefix $(ECO_RTL)/,$(ECO_BANK_FILES) $(ECO_MACRO_FILES)) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

# $(call eco_runs,simulator command,runs,log folder,expected last line)
define eco_runs
	@mkdir -p $(3)
	@failed=0; for run in $(2); do \
	  log=$(3)/$$run.log; \
	  timeout 120 $(1) $$(echo +test=$$run | sed 's/+seed/ +seed/') > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  echo "$$run: $${last:-no verdict}"; \
	  [ "$$last" = "$(4)" ] || failed=1; \
	done; exit $$failed
endef

.PHONY: eco-bench eco-bench-base eco-bench-icarus
eco-bench: $(ECO_BUILD)/bench_eco/tb
	$(call eco_runs,$<,$(ECO_RUNS),$(ECO_BUILD)/bench_eco/runs,BENCH PASS)

eco-bench-base: $(ECO_BUILD)/bench_base/tb
	$(call eco_runs,$<,$(ECO_BASE_RUNS),$(ECO_BUILD)/bench_base/runs,BENCH FAIL)

eco-bench-icarus: $(ECO_BUILD)/bench_eco_icarus/tb
	$(call eco_runs,vvp -n $<,$(ECO_RUNS),$(ECO_BUILD)/bench_eco_icarus/runs,BENCH PASS)

# Netlist ECO on the routed partition
# The stage works on a copy of a routed base partition (ECO_BASE, the base's
# build folder by default) and writes the patched partition, its GDS and its
# views into ECO_BANK. The base's files are hashed into the stamps and not
# named as make prerequisites, so that make never rebuilds the base here.
ECO_BASE ?= $(BANK_BUILD)
ECO_BANK = $(ECO_BUILD)/bank
ECO_ENV = BUILD_DIR=$(ECO_BANK) ECO_BASE=$(ECO_BASE) SDC_FILE=$(BANK_SDC) QT_QPA_PLATFORM=offscreen
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(BANK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

ECO_PATCH_INPUTS = $(ECO_BASE)/9_route.odb $(ECO_BUILD)/synth_eco/1_synth.v eco/netlist_patch.py \
  flow/ser_bank/eco_dump.tcl flow/common/platform.tcl
ECO_GRT_INPUTS = $(ECO_BASE)/9_route.odb $(ECO_BANK)/patch.tcl flow/ser_bank/eco.tcl \
  $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
ECO_ROUTE_INPUTS = $(ECO_BANK)/9_eco_grt.odb flow/ser_bank/eco_route.tcl $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
ECO_VT_INPUTS = $(ECO_BANK)/9_route.odb flow/ser_bank/eco_vt.tcl $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
# setup margin of the threshold swap on the routed database, in ps
ECO_VT_MARGIN_PS ?= 5
ECO_VT_SETTINGS = $(ECO_VT_MARGIN_PS)
ECO_FINAL_INPUTS = $(ECO_BANK)/9_vt.odb flow/ser_bank/finish.tcl flow/common/scan.tcl \
  $(BANK_CLOCK) $(BANK_COMMON) $(BANK_SDC)
ECO_GDS_INPUTS = $(ECO_BANK)/final.def flow/common/stream.py
ECO_VIEW_INPUTS = $(ECO_BANK)/final.odb $(ECO_BANK)/final.spef flow/ser_bank/views.tcl \
  flow/common/platform.tcl $(BANK_SDC) scripts/split_power_pins.py
# 1 routes every net again globally after the edits, and repairs setup and
# hold on the new routes; 0 routes only the touched nets around the base's
# kept routes, which detoured the new nets (run e8: -479.5 ps extracted)
ECO_FULL_GRT ?= 1
# sites kept free on each side of every new cell when it is legalized
ECO_PADDING ?= 1
# setup margin of the global-route repair, in ps (e11 worked to 5 and read
# -9.9 ps extracted)
ECO_SETUP_MARGIN_PS ?= 15
# 1 lets the global-route repair give base cells another width (the
# legalizer then moves them); 0 gives them their width back after it
ECO_BASE_RESIZE ?= 1
# slew and capacitance margins (%) of the global-route repair's repair_design
ECO_DRV_MARGIN ?= 20
ECO_GRT_SETTINGS = $(BANK_LAYER_ADJUST) $(ECO_FULL_GRT) $(ECO_PADDING) $(ECO_SETUP_MARGIN_PS) $(ECO_BASE_RESIZE) $(ECO_DRV_MARGIN)
# 1 routes only the touched nets and keeps the other wires (eco_route.tcl);
# 0 routes every net again in the guides that the global route kept
ECO_KEEP_WIRES ?= 0
# passes of the detailed route
ECO_ROUTE_PASSES ?= 16
ECO_ROUTE_SETTINGS = $(ECO_KEEP_WIRES) $(ECO_ROUTE_PASSES)

# $(call eco_stamp,stage): hash the stage's inputs and settings into its stamp
define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(ECO_$(1)_SETTINGS)'; sha256sum $(ECO_$(1)_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call eco_run,log,command): run a stage, log it and record its run time and
# peak memory
define eco_run
	@mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/reports
	@rm -f $@
	@echo "$(1): running, log in $(ECO_BANK)/logs/$(1).log"
	@if ! $(ECO_ENV) /usr/bin/time -f "$(1) %e s, peak %M kB" -o $(ECO_BANK)/reports/runtime_$(1).txt \
	    env $(2) > $(ECO_BANK)/logs/$(1).log 2>&1; then \
	  tail -n 30 $(ECO_BANK)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	fi
endef

$(ECO_BANK)/stamps/patch: $(ECO_BUILD)/synth_eco/1_synth.v FORCE
	$(call eco_stamp,PATCH)
$(ECO_BANK)/stamps/grt: $(ECO_BANK)/patch.tcl FORCE
	$(call eco_stamp,GRT)
$(ECO_BANK)/stamps/route: $(ECO_BANK)/9_eco_grt.odb FORCE
	$(call eco_stamp,ROUTE)
$(ECO_BANK)/stamps/vt: $(ECO_BANK)/9_route.odb FORCE
	$(call eco_stamp,VT)
$(ECO_BANK)/stamps/final: $(ECO_BANK)/9_vt.odb FORCE
	$(call eco_stamp,FINAL)
$(ECO_BANK)/stamps/gds: $(ECO_BANK)/final.def FORCE
	$(call eco_stamp,GDS)
$(ECO_BANK)/stamps/views: $(ECO_BANK)/final.odb FORCE
	$(call eco_stamp,VIEW)

# Netlist edits: both netlists as connection lists, the compare and the
# proof of every compare point (eco/netlist_patch.py)
$(ECO_BANK)/patch.tcl: $(ECO_BANK)/stamps/patch
	@mkdir -p $(ECO_BANK)/proof
	$(call eco_run,9_eco_dump_base,DUMP_DB=$(ECO_BASE)/9_route.odb DUMP_OUT=$(ECO_BANK)/base.tsv \
	  $(OPENROAD_RUN) flow/ser_bank/eco_dump.tcl)
	$(call eco_run,9_eco_dump_patched,DUMP_NETLIST=$(ECO_BUILD)/synth_eco/1_synth.v DUMP_OUT=$(ECO_BANK)/patched.tsv \
	  $(OPENROAD_RUN) flow/ser_bank/eco_dump.tcl)
	$(call eco_run,9_eco_patch,python3 eco/netlist_patch.py --base $(ECO_BANK)/base.tsv \
	  --patched $(ECO_BANK)/patched.tsv --liberty $(ECO_LIBERTY) --out $@ \
	  --report $(ECO_BANK)/reports/eco_patch.rpt --proof $(ECO_BANK)/proof)
	@tail -n 1 $(ECO_BANK)/logs/9_eco_patch.log

# Edits, placement, clocks, scan, repair and the incremental global route
$(ECO_BANK)/9_eco_grt.odb: $(ECO_BANK)/stamps/grt
	$(call eco_run,9_eco_grt,LAYER_ADJUST="$(BANK_LAYER_ADJUST)" ECO_FULL_GRT=$(ECO_FULL_GRT) ECO_PADDING=$(ECO_PADDING) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_BASE_RESIZE=$(ECO_BASE_RESIZE) ECO_DRV_MARGIN=$(ECO_DRV_MARGIN) $(OPENROAD_RUN) flow/ser_bank/eco.tcl)
	@cat $(ECO_BANK)/reports/eco.rpt

# Detailed routing of the touched nets
$(ECO_BANK)/9_route.odb: $(ECO_BANK)/stamps/route
	$(call eco_run,9_eco_droute,ECO_KEEP_WIRES=$(ECO_KEEP_WIRES) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) $(OPENROAD_RUN) flow/ser_bank/eco_route.tcl)
	@cat $(ECO_BANK)/reports/route.rpt

# Threshold swap on the routed database: setup left short by the route is
# repaired with the LVT flavour of cells on the worst paths, which keeps
# every wire (eco_vt.tcl)
$(ECO_BANK)/9_vt.odb: $(ECO_BANK)/stamps/vt
	$(call eco_run,9_eco_vt,ECO_VT_MARGIN_PS=$(ECO_VT_MARGIN_PS) $(OPENROAD_RUN) flow/ser_bank/eco_vt.tcl)
	@cat $(ECO_BANK)/reports/vt.rpt

# Fill, final files and GDS, by the base's own scripts
$(ECO_BANK)/final.odb $(ECO_BANK)/final.def $(ECO_BANK)/final.v $(ECO_BANK)/final_fill.v \
    $(ECO_BANK)/final.spef &: $(ECO_BANK)/stamps/final
	$(call eco_run,10_final,FINISH_DB=$(ECO_BANK)/9_vt.odb $(OPENROAD_RUN) flow/ser_bank/finish.tcl)

$(ECO_BANK)/final.gds: $(ECO_BANK)/stamps/gds
	@mkdir -p $(ECO_BANK)/gds
	sed -e 's|<lef-files>[^<]*</lef-files>||' \
	  -e 's|</lefdef>|$(foreach lef,$(BANK_GDS_LEFS),<lef-files>$(lef)</lef-files>)</lefdef>|' \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(ECO_BANK)/gds/asap7.lyt
	$(call eco_run,11_gds,klayout -zz -rd tech_file=$(ECO_BANK)/gds/asap7.lyt \
	  -rd in_def=$(ECO_BANK)/final.def -rd design_name=ser_bank \
	  -rd in_files="$(BANK_GDS_CELLS)" -rd allow_empty="$(BANK_GDS_EMPTY)" \
	  -rd out_file=$@ -r flow/common/stream.py)

# Views, one corner a session
$(ECO_BANK)/views/ser_bank_slow.lib $(ECO_BANK)/views/ser_bank_fast.lib $(ECO_BANK)/views/ser_bank_typical.lib \
    $(ECO_BANK)/views/ser_bank.lef &: $(ECO_BANK)/stamps/views
	@mkdir -p $(ECO_BANK)/logs $(ECO_BANK)/views
	@for corner in slow typical fast; do \
	  echo "views $$corner: running, log in $(ECO_BANK)/logs/12_views_$$corner.log"; \
	  BANK_VIEWS=1 VIEW_CORNER=$$corner $(ECO_ENV) $(OPENROAD) -no_init -exit flow/ser_bank/views.tcl \
	    > $(ECO_BANK)/logs/12_views_$$corner.log 2>&1 || { tail -n 20 $(ECO_BANK)/logs/12_views_$$corner.log; exit 1; }; \
	done
	python3 scripts/split_power_pins.py $(ECO_BANK)/views/ser_bank_abstract.lef $(ECO_BANK)/views/ser_bank.lef

.PHONY: eco-patch eco-patch-bad eco-bank eco-bank-views
eco-patch: $(ECO_BANK)/patch.tcl
eco-bank: $(ECO_BANK)/final.gds $(ECO_BANK)/final.v $(ECO_BANK)/final.spef
eco-bank-views: $(ECO_BANK)/views/ser_bank.lef

# The same patch with a single round of patch and proof, which rests on
# random values alone: the proof must reject the points that they miss. This
# target passes only when the tool fails for that reason.
eco-patch-bad: $(ECO_BANK)/patch.tcl
	@mkdir -p $(ECO_BUILD)/patch_bad/proof
	@if python3 eco/netlist_patch.py --base $(ECO_BANK)/base.tsv --patched $(ECO_BANK)/patched.tsv \
	    --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/patch_bad/patch.tcl --report $(ECO_BUILD)/patch_bad/patch.rpt \
	    --proof $(ECO_BUILD)/patch_bad/proof --attempts 1 > $(ECO_BUILD)/patch_bad/patch.log 2>&1; then \
	  echo "eco-patch-bad: the unproven patch was accepted"; exit 1; fi
	@grep -m3 "is not proven equal" $(ECO_BUILD)/patch_bad/patch.log
	@grep -q "is not proven equal" $(ECO_BUILD)/patch_bad/patch.log
	@echo "eco-patch-bad: the proof rejected the patch"

# Top testbench of the ECO revision, patched on a copy as the RTL is
ECO_TOP_TB_PATCH = eco/zither_ser_tb.patch
ECO_TOP_TB = $(ECO_BUILD)/tb/zither_ser_tb.sv

$(ECO_TOP_TB): tb/zither_ser_tb.sv $(ECO_TOP_TB_PATCH)
	@mkdir -p $(@D)
	cp tb/zither_ser_tb.sv $@
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_TOP_TB_PATCH) || { rm -f $@; exit 1; }

.PHONY: eco-tb
eco-tb: $(ECO_TOP_TB)

# Top of the ECO revision: the base top's final DEF read again with the ECO
# partition's abstract (flow/zither_ser/eco_top.tcl; the ECO keeps the
# partition's outline, pins and pin order, so the top is neither placed nor
# routed again), and its GDS streamed again from that DEF with the ECO
# partition's GDS merged in. ECO_TOP_BASE is the base top's build folder.
# make reads this file ahead of the top's, and a rule's prerequisites are
# expanded as it is read, so the top's folder gets its default here as well
# (without it the prerequisite read /9_final.def).
TOP_BUILD ?= build/zither_ser
ECO_TOP_BASE ?= $(TOP_BUILD)
ECO_TOP = $(ECO_BUILD)/top

$(ECO_TOP)/9_final.odb: $(ECO_TOP_BASE)/9_final.def $(ECO_BANK)/views/ser_bank.lef flow/zither_ser/eco_top.tcl
	@mkdir -p $(@D)/logs
	ECO_BANK_LEF=$(ECO_BANK)/views/ser_bank.lef ECO_TOP_DEF=$(ECO_TOP_BASE)/9_final.def ECO_TOP_ODB=$@ \
	  $(OPENROAD) -no_init -exit flow/zither_ser/eco_top.tcl > $(@D)/logs/9_final.log 2>&1 || \
	  { tail -n 20 $(@D)/logs/9_final.log; rm -f $@; exit 1; }

$(ECO_TOP)/9_final.gds: $(ECO_TOP_BASE)/9_final.def $(ECO_BANK)/final.gds
	@mkdir -p $(@D)/logs
	env GDS_ALLOW_EMPTY='$(TOP_EMPTY_MACROS)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=zither_ser -rd in_def=$(ECO_TOP_BASE)/9_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(ECO_BANK)/final.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_TOP_BASE)/gds/zither_ser.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/9_gds.log 2>&1 || { tail -n 20 $(@D)/logs/9_gds.log; rm -f $@; exit 1; }

.PHONY: eco-top
eco-top: $(ECO_TOP)/9_final.odb $(ECO_TOP)/9_final.gds

# Layout picture of the routed ECO partition, the patch's gates highlighted
.PHONY: eco-bank-picture
eco-bank-picture: $(ECO_BANK)/reports/final.png
$(ECO_BANK)/reports/final.png: flow/ser_bank/picture.tcl $(ECO_BANK)/final.odb
	@rm -f $@
	env PICTURE_DB=$(ECO_BANK)/final.odb PICTURE_OUT=$@ PICTURE_ECO=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit $<
	@test -f $@ || { echo "$@: not written"; exit 1; }
