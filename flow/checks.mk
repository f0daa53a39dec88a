# Project checks beside sign-off: four-state reset and scan shift simulations

CHECK_BUILD ?= build/checks
CHECK_BANK_DB ?= build/ser_bank/6_place.odb
CHECK_TOP_DB ?= build/zither_ser/6_place.odb

# The whole unit's RTL and macro models, relative to an RTL folder, package first
CHECK_RTL_FILES = common/ser_pkg.sv \
  $(filter-out common/ser_pkg.sv,$(sort $(patsubst rtl/%,%,$(wildcard rtl/common/*.sv)))) \
  $(sort $(patsubst rtl/%,%,$(wildcard rtl/bank/*.sv))) \
  $(sort $(patsubst rtl/%,%,$(wildcard rtl/top/*.sv))) \
  $(sort $(patsubst rtl/%,%,$(wildcard rtl/macros/*.sv)))

.PHONY: reset-check reset-check-bad ring-lag-check ring-lag-check-bad scan-cells scan-sim-bank scan-sim-bank-bad scan-sim-top

# Both resets from time zero at their minimum length, every register unknown
reset-check:
	scripts/reset_check.sh rtl $(CHECK_BUILD)/reset $(CHECK_RTL_FILES)

# ring_rst_n alone with the core's copy of the ring reset one clk edge or part
# of a cycle late, which must repeat no ring word at the top station
ring-lag-check:
	scripts/ring_lag_check.sh rtl $(CHECK_BUILD)/ring_lag $(CHECK_RTL_FILES)

# The same check on a copy whose request toggle clears under ring_rst_n, which
# must fail with the message on the patch's first line
ring-lag-check-bad:
	@patch_file=tests/cases/ring_lag_bad_toggle.patch; \
	folder=$(CHECK_BUILD)/ring_lag_bad; \
	expected=$$(sed -n '1s/^Expected failure: //p' $$patch_file); \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	cp -r rtl $$folder/rtl; \
	patch -d $$folder -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file > $$folder/patch.log \
	  || { cat $$folder/patch.log; echo "ring-lag-check-bad: $$patch_file does not apply"; exit 1; }; \
	scripts/ring_lag_check.sh $$folder/rtl $$folder $(CHECK_RTL_FILES) > $$folder/check.log 2>&1; \
	status=$$?; \
	grep "^RING LAG CHECK FAIL" $$folder/check.log; \
	if [ $$status -eq 0 ]; then echo "ring-lag-check-bad: the spoiled copy passed the check"; exit 1; fi; \
	if [ -z "$$expected" ] || ! grep -q "$$expected" $$folder/check.log; then \
	  echo "ring-lag-check-bad: the spoiled copy did not fail with \"$$expected\""; exit 1; \
	fi; \
	echo "ring-lag-check-bad: the spoiled copy rejected"

# The same check on spoiled copies of the RTL, each of which must fail with the
# message named on its patch's first line. This target passes only when both do.
RESET_BAD_CASES = clear_edge desc_held

reset-check-bad:
	@for case in $(RESET_BAD_CASES); do \
	  patch_file=tests/cases/reset_bad_$$case.patch; \
	  folder=$(CHECK_BUILD)/reset_bad/$$case; \
	  expected=$$(sed -n '1s/^Expected failure: //p' $$patch_file); \
	  rm -rf $$folder; \
	  mkdir -p $$folder; \
	  cp -r rtl $$folder/rtl; \
	  patch -d $$folder -p1 --fuzz=0 --no-backup-if-mismatch < $$patch_file > $$folder/patch.log \
	    || { cat $$folder/patch.log; echo "reset-check-bad: $$patch_file does not apply"; exit 1; }; \
	  scripts/reset_check.sh $$folder/rtl $$folder $(CHECK_RTL_FILES) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  grep "^RESET CHECK FAIL" $$folder/check.log | head -n 3; \
	  if [ $$status -eq 0 ]; then echo "reset-check-bad: $$case passed the check"; exit 1; fi; \
	  if [ -z "$$expected" ] || ! grep -q "$$expected" $$folder/check.log; then \
	    echo "reset-check-bad: $$case did not fail with \"$$expected\""; exit 1; \
	  fi; \
	  echo "reset-check-bad: $$case rejected"; \
	done

# Run-time copies of the kit's cell models
SCAN_CELLS = $(CHECK_BUILD)/cells/asap7_R.v $(CHECK_BUILD)/cells/asap7_L.v $(CHECK_BUILD)/cells/asap7_SL.v

$(CHECK_BUILD)/cells/asap7_%.v: scripts/scan_cells.sh
	scripts/scan_cells.sh $* $@

scan-cells: $(SCAN_CELLS)

# Every chain of the placed partition, shifted with the length and inversion
# that its trace through the database gives
scan-sim-bank: $(CHECK_BANK_DB) $(SCAN_CELLS)
	SCAN_CELLS="$(SCAN_CELLS)" scripts/scan_check.sh ser_bank $(CHECK_BANK_DB) $(CHECK_BUILD)/scan_bank

# The top, whose bank chains run through the partition's netlist
scan-sim-top: $(CHECK_TOP_DB) $(CHECK_BANK_DB) $(SCAN_CELLS)
	SCAN_CELLS="$(SCAN_CELLS)" scripts/scan_check.sh zither_ser $(CHECK_TOP_DB) $(CHECK_BUILD)/scan_top $(CHECK_BANK_DB)

# Spoiled copies of the partition: one flop's SI cut, which the trace must
# reject, and one flop's SE left open, which only the simulation can see. This
# target passes only when both are rejected for those reasons.
SCAN_BAD_CASES = cut enable
SCAN_BAD_EXPECT_cut = ^FAIL chain [0-9]*: 0 chain ends
SCAN_BAD_EXPECT_enable = ^SCAN SHIFT FAIL: 1 of 4 chains

scan-sim-bank-bad: $(CHECK_BANK_DB) $(SCAN_CELLS)
	@$(foreach case,$(SCAN_BAD_CASES),$(call scan_bad,$(case),$(SCAN_BAD_EXPECT_$(case))) &&) true

# $(call scan_bad,case,expected line)
define scan_bad
{ folder=$(CHECK_BUILD)/scan_bad/$(1); \
  rm -rf $$folder; \
  mkdir -p $$folder; \
  SCAN_DB=$(CHECK_BANK_DB) SCAN_SPOIL=$(1) SCAN_SPOILED_DB=$$folder/spoiled.odb \
    openroad -no_init -no_splash -exit -threads 1 scripts/scan_spoil.tcl > $$folder/spoil.log 2>&1 \
    || { tail -n 5 $$folder/spoil.log; exit 1; }; \
  grep "^spoil" $$folder/spoil.log; \
  SCAN_CELLS="$(SCAN_CELLS)" scripts/scan_check.sh ser_bank $$folder/spoiled.odb $$folder > $$folder/check.log 2>&1; \
  status=$$?; \
  grep -E "$(2)" $$folder/check.log; \
  if [ $$status -eq 0 ]; then echo "scan-sim-bank-bad: $(1) passed the check"; exit 1; fi; \
  grep -qE "$(2)" $$folder/check.log || { echo "scan-sim-bank-bad: $(1) did not fail as expected"; tail -n 8 $$folder/check.log; exit 1; }; \
  echo "scan-sim-bank-bad: $(1) rejected"; }
endef

# SLVT share of the final databases: a partition alone, or a top with the
# partition's cells counted once for each instance
SLVT_BANK_DB ?= build/ser_bank/final.odb
SLVT_TOP_DB ?= build/zither_ser/9_final.odb
SLVT_CHECK = $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/check_slvt.tcl

.PHONY: slvt-check-bank slvt-check-top slvt-check-bad
slvt-check-bank:
	SLVT_DB=$(SLVT_BANK_DB) $(SLVT_CHECK)

slvt-check-top:
	SLVT_DB=$(SLVT_TOP_DB) SLVT_BLOCK_DB=$(SLVT_BANK_DB) $(SLVT_CHECK)

# The partition with every cell that has an SLVT twin swapped to it, which
# must fail. This target passes only when the check rejects it.
slvt-check-bad:
	@rm -rf $(CHECK_BUILD)/slvt_bad
	@mkdir -p $(CHECK_BUILD)/slvt_bad
	SLVT_DB=$(SLVT_BANK_DB) SLVT_SPOILED_DB=$(CHECK_BUILD)/slvt_bad/spoiled.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/slvt_spoil.tcl > $(CHECK_BUILD)/slvt_bad/spoil.log 2>&1 \
	  || { tail -n 5 $(CHECK_BUILD)/slvt_bad/spoil.log; exit 1; }
	@grep "^spoil" $(CHECK_BUILD)/slvt_bad/spoil.log
	@if SLVT_DB=$(CHECK_BUILD)/slvt_bad/spoiled.odb $(SLVT_CHECK) > $(CHECK_BUILD)/slvt_bad/check.log 2>&1; then \
	  cat $(CHECK_BUILD)/slvt_bad/check.log; echo "slvt-check-bad: the check passed the spoiled database"; exit 1; fi
	@grep "^FAIL" $(CHECK_BUILD)/slvt_bad/check.log
	@grep -Eq "^FAIL slvt: ser_bank [0-9.]+% of [0-9]+ cells .* at most 35%" $(CHECK_BUILD)/slvt_bad/check.log
	@echo "slvt-check-bad: the check rejected the spoiled database"
