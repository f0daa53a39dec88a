# Landing checks, as run by CI
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
