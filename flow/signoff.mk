# Every level from a clean checkout to GDS, then sign-off and the project's
# own checks, with the scan shift simulation, the SLVT share, flat timing and
# the IR split on both revisions. It takes hours, so it runs outside CI. Each
# step runs even when an earlier check fails, and the target fails if any
# step did or if any verdict is not SIGNOFF PASS. The ECO revision is patched on the
# routed base partition and signed off at both levels after the base, and
# the hand-off views of both revisions come last.

SIGNOFF_OUT ?= build/signoff

# Every make that reaches the base top's databases, the ECO top's included,
# names the partition's routed views, or it would build the top again on
# the stand-in views
SIGNOFF_TOP_VIEWS = TOP_BANK_VIEWS=build/ser_bank/views TOP_BANK_GDS=build/ser_bank/final.gds

.PHONY: signoff
signoff:
	@status=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; status=1; }; }; \
	verdict() { echo "== signoff $$1"; signoff run signoff/$$1.toml --out $(SIGNOFF_OUT)/$$1 | tee $(SIGNOFF_OUT)/$$1.log; \
	  tail -n 1 $(SIGNOFF_OUT)/$$1.log | grep -q "^SIGNOFF PASS" || { echo "NOT SIGNED OFF: $$1"; status=1; }; }; \
	mkdir -p $(SIGNOFF_OUT); \
	run $(MAKE) bank-gds bank-views THREADS=$(THREADS); \
	verdict ser_bank; \
	run $(MAKE) bank-check THREADS=$(THREADS); \
	run $(MAKE) scan-sim-bank CHECK_BANK_DB=build/ser_bank/final.odb; \
	run $(MAKE) slvt-check-bank; \
	run $(MAKE) slvt-check-bad; \
	run $(MAKE) top-place top-cts top-grt top-route top-repair top-vt top-drv top-swap top-finish top-gds \
	  $(SIGNOFF_TOP_VIEWS) THREADS=$(THREADS); \
	verdict zither_ser; \
	run $(MAKE) top-picture-final $(SIGNOFF_TOP_VIEWS); \
	run $(MAKE) top-check $(SIGNOFF_TOP_VIEWS); \
	run $(MAKE) scan-sim-top $(SIGNOFF_TOP_VIEWS) CHECK_TOP_DB=build/zither_ser/9_final.odb \
	  CHECK_BANK_DB=build/ser_bank/final.odb; \
	run $(MAKE) slvt-check-top; \
	run $(MAKE) reset-check; \
	run $(MAKE) flat-timing FLAT_BANK_OUT=$(SIGNOFF_OUT)/ser_bank FLAT_TOP_OUT=$(SIGNOFF_OUT)/zither_ser; \
	run $(MAKE) flat-timing-bad FLAT_BANK_OUT=$(SIGNOFF_OUT)/ser_bank FLAT_TOP_OUT=$(SIGNOFF_OUT)/zither_ser; \
	run $(MAKE) ir-split FLAT_BANK_OUT=$(SIGNOFF_OUT)/ser_bank FLAT_TOP_OUT=$(SIGNOFF_OUT)/zither_ser; \
	run $(MAKE) ir-split-bad; \
	run $(MAKE) eco-count; \
	run $(MAKE) eco-bank eco-bank-views THREADS=$(THREADS); \
	verdict ser_bank-eco; \
	run $(MAKE) scan-sim-bank CHECK_BANK_DB=build/eco/bank/final.odb CHECK_BUILD=build/checks/eco; \
	run $(MAKE) slvt-check-bank SLVT_BANK_DB=build/eco/bank/final.odb; \
	run $(MAKE) eco-tb eco-top $(SIGNOFF_TOP_VIEWS) THREADS=$(THREADS); \
	verdict zither_ser-eco; \
	run $(MAKE) scan-sim-top $(SIGNOFF_TOP_VIEWS) CHECK_TOP_DB=build/eco/top/9_final.odb \
	  CHECK_BANK_DB=build/eco/bank/final.odb CHECK_BUILD=build/checks/eco; \
	run $(MAKE) slvt-check-top SLVT_TOP_DB=build/eco/top/9_final.odb SLVT_BANK_DB=build/eco/bank/final.odb; \
	run $(MAKE) flat-timing FLAT_BANK_OUT=$(SIGNOFF_OUT)/ser_bank-eco FLAT_TOP_OUT=$(SIGNOFF_OUT)/zither_ser-eco \
	  FLAT_OUT=build/flat/eco; \
	run $(MAKE) ir-split FLAT_BANK_OUT=$(SIGNOFF_OUT)/ser_bank-eco FLAT_TOP_OUT=$(SIGNOFF_OUT)/zither_ser-eco; \
	run $(MAKE) handoff THREADS=$(THREADS); \
	exit $$status
