# Own checks on the current build
OWN_OUT ?= build/own
VT_ODB ?= build/qm_bank/final.odb
SCAN_BUILD ?= build/qm_bank

.PHONY: check-own check-scan

# Both checks run even when the first fails, and a missing database fails the Vt check.
check-own:
	@status=0; \
	bash tests/reset_x/run.sh $(OWN_OUT)/reset_x || status=1; \
	openroad -python -no_splash -no_init tests/vt_share.py $(VT_ODB) || status=1; \
	exit $$status

# Scan shift through the stitched chains of a level's final netlist
check-scan:
	python3 tests/scan_shift/run.py $(SCAN_BUILD) $(OWN_OUT)/scan_shift
