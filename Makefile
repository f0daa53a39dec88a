# Zither-SER

# Every tool run uses this many threads.
THREADS ?= 4
export THREADS

# yosys-abc writes its scratch files here.
export TMPDIR ?= /tmp

YOSYS ?= yosys
OPENROAD ?= openroad

.PHONY: all
all: bank-place

include flow/*.mk

.PHONY: FORCE
FORCE:
