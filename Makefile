# Revati-QM: RTL, bench, models, physical flow and sign-off
SHELL := /bin/bash
NUM_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES)
SIGNOFF_OUT := build/signoff-runs

.PHONY: all lint bench model bank top place ci signoff handoff early clean

all: place

include tests/own.mk

# RTL lint, the whole design
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module revati_qm \
	  rtl/common/qm_pkg.sv $(filter-out rtl/common/qm_pkg.sv,$(wildcard rtl/common/*.sv)) \
	  $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv) tb/models/qm_sram_fault_pkg.sv tb/models/fakeram7_*.sv tb/cells/*.sv

# bench on the RTL, through the sign-off command
bench:
	signoff run signoff/revati_qm.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# protocol and reference models (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model model

# physical flow, one level at a time
bank:
	$(FLOW) LEVEL=qm_bank place

top: bank
	$(FLOW) LEVEL=qm_bank abstract
	$(FLOW) LEVEL=revati_qm place

place: top

early:
	signoff run signoff/qm_bank.toml --early build/qm_bank/gpl.odb --out $(SIGNOFF_OUT)/early_qm_bank
	signoff run signoff/revati_qm.toml --early build/revati_qm/synth.v --out $(SIGNOFF_OUT)/early_revati_qm

# the checks that run at every landing
ci:
	bash tests/ci.sh

# Both levels from RTL to GDS, the sign-off command at both levels and the own checks. It runs
# outside CI and takes about three hours on 8 threads.
signoff:
	NUM_CORES=$(NUM_CORES) bash tests/signoff.sh

# Hand-off views of both levels in build/handoff, from their final databases
handoff:
	$(FLOW) LEVEL=qm_bank final gds abstract handoff
	$(FLOW) LEVEL=revati_qm final gds handoff

clean:
	rm -rf build/qm_bank build/revati_qm $(SIGNOFF_OUT)
