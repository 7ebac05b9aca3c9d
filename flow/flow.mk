# Physical flow of one level, run from the repository root:
#   make -f flow/flow.mk LEVEL=qm_bank final
# Every stage writes $(FLOW_BUILD)/$(LEVEL)/<stage>.odb. A stage is redone
# only when the content of its inputs or of its settings changes, because each
# stage depends on a stamp file that is rewritten only when its hash changes.

LEVEL        ?= qm_bank
FLOW_BUILD   ?= build
NUM_CORES    ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include flow/$(LEVEL).cfg

ECO_PASSES ?= 2

OUT      := $(FLOW_BUILD)/$(LEVEL)
SCRIPTS  := flow/scripts
VIEWS    := $(OUT)/views/$(LEVEL).lef $(foreach c,slow fast typical,$(OUT)/views/$(LEVEL)_$(c).lib)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ODBPY    := openroad -no_init -no_splash -threads $(NUM_CORES) -python -exit

$(shell mkdir -p $(OUT)/logs $(OUT)/reports)

export LEVEL FLOW_BUILD NUM_CORES PLATFORM_DIR OUT
export $(filter SYNTH_% FLOOR_% PDN_% PLACE_% SCAN_% CTS_% ROUTE_% ECO_% CLOSE_% TOP_%,$(.VARIABLES))

.PHONY: synth floorplan pdn gpl scan place cts grt route eco close final gds abstract floorplan-lef \
        handoff image check check-gpl clean-level FORCE
.DELETE_ON_ERROR:

synth:     $(OUT)/synth.odb
floorplan: $(OUT)/floorplan.odb
pdn:       $(OUT)/pdn.odb
gpl:       $(OUT)/gpl.odb
scan:      $(OUT)/scan.odb
place:     $(OUT)/place.odb
cts:       $(OUT)/cts.odb
grt:       $(OUT)/grt.odb
route:     $(OUT)/route.odb
eco:       $(OUT)/eco.odb
close:     $(OUT)/close.odb
final:     $(OUT)/final.odb
gds:       $(OUT)/final.gds
abstract:  $(VIEWS)
floorplan-lef: $(OUT)/$(LEVEL)_floorplan.lef
image:     $(OUT)/place.png
check:     $(OUT)/place.odb
	CHECK_LEVEL=$(LEVEL) CHECK_DIR=$(OUT) CHECK_ODB=place.odb $(ODBPY) $(SCRIPTS)/check_floorplan.py
check-gpl: $(OUT)/gpl.odb
	CHECK_LEVEL=$(LEVEL) CHECK_DIR=$(OUT) CHECK_ODB=gpl.odb $(ODBPY) $(SCRIPTS)/check_floorplan.py

# stamp: settings of one stage and the content of its input files
# $(1) stage, $(2) variable prefixes, $(3) files
define stamp_rule
$(OUT)/$(1).stamp: $(3) FORCE
	$$(file >$$@.new,$$(foreach v,$$(sort $$(filter $(2),$$(.VARIABLES))),$$(v)=$$($$(v))$$(newline)))
	@sha256sum $(3) >>$$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef
define newline


endef

MACRO_LEFS  = $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(TOP_BLOCK_LEFS)
MACRO_LIBS  = $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(TOP_BLOCK_LIBS)
LINK_LEFS   = $(foreach m,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(TOP_LINK_LEFS)
TIMING_SDC  = $(PLACE_SDC) constraints/common/$(LEVEL).tcl

$(eval $(call stamp_rule,synth,SYNTH_%,$(SYNTH_RTL) $(SCRIPTS)/synth.tcl $(SCRIPTS)/link.tcl $(SCRIPTS)/scan_swap.py $(SCRIPTS)/platform.tcl $(LINK_LEFS)))
$(eval $(call stamp_rule,floorplan,FLOOR_% TOP_%,$(OUT)/synth.odb $(SCRIPTS)/floorplan.py $(SCRIPTS)/plan.py))
$(eval $(call stamp_rule,pdn,PDN_%,$(OUT)/floorplan.odb $(SCRIPTS)/pdn.tcl))
$(eval $(call stamp_rule,gpl,PLACE_% FLOOR_MAX_LAYER,$(OUT)/pdn.odb $(TIMING_SDC) $(SCRIPTS)/gpl.tcl $(SCRIPTS)/port_island.tcl $(SCRIPTS)/repair_sdc.tcl $(SCRIPTS)/check_physical.py $(SCRIPTS)/plan.py $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
$(eval $(call stamp_rule,scan,SCAN_%,$(OUT)/gpl.odb $(SCRIPTS)/scan_stitch.py $(SCRIPTS)/plan.py $(SCAN_THROUGH_REPORT)))
$(eval $(call stamp_rule,place,PLACE_% FLOOR_MAX_LAYER,$(OUT)/scan.odb $(TIMING_SDC) $(SCRIPTS)/place.tcl $(SCRIPTS)/repair_sdc.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
$(eval $(call stamp_rule,cts,CTS_% PLACE_% FLOOR_MAX_LAYER,$(OUT)/place.odb $(TIMING_SDC) $(SCRIPTS)/cts.tcl $(CTS_TRUNK_SCRIPT) $(CTS_BANK_REPORT) $(SCRIPTS)/report.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
$(eval $(call stamp_rule,grt,ROUTE_% CTS_% PLACE_% FLOOR_MAX_LAYER,$(OUT)/cts.odb $(TIMING_SDC) $(SCRIPTS)/grt.tcl $(SCRIPTS)/grt_capacity.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
$(eval $(call stamp_rule,route,ROUTE_% FLOOR_MAX_LAYER,$(OUT)/grt.odb $(SCRIPTS)/route.tcl $(SCRIPTS)/platform.tcl))
$(eval $(call stamp_rule,eco,ECO_% ROUTE_% PLACE_% CTS_% FLOOR_MAX_LAYER,$(OUT)/route.odb $(TIMING_SDC) $(SCRIPTS)/eco.tcl $(SCRIPTS)/repair_sdc.tcl $(SCRIPTS)/grt_capacity.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
# A level with CLOSE_STAGE = 1 takes a closing ECO on the repaired database before the final stage.
FINAL_IN := $(if $(filter 1,$(CLOSE_STAGE)),close.odb,eco.odb)
$(eval $(call stamp_rule,close,CLOSE_% ROUTE_END_ITER PLACE_VT PLACE_MAX_DISPLACEMENT FLOOR_MAX_LAYER,$(OUT)/eco.odb $(TIMING_SDC) $(SCRIPTS)/close.tcl $(SCRIPTS)/repair_sdc.tcl $(SCRIPTS)/grt_capacity.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))
$(eval $(call stamp_rule,final,ROUTE_% PLACE_% CTS_%,$(OUT)/$(FINAL_IN) $(TIMING_SDC) $(SCRIPTS)/final.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/platform.tcl $(MACRO_LIBS)))

# a partition's make runs without this level's settings in its environment
SUBMAKE = env $(foreach v,$(filter SYNTH_% FLOOR_% PDN_% PLACE_% SCAN_% CTS_% ROUTE_% ECO_% CLOSE_% TOP_%,$(.VARIABLES)),-u $(v)) \
          $(MAKE) -f flow/flow.mk MAKEOVERRIDES= LEVEL=$(TOP_BANK_MASTER) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)

# The top links its netlist against the bank's floorplan abstract, which
# already has the final size and pins, so that its synthesis needs no routed bank.
# BANK_AS_IS=1 (below) takes that abstract as it stands too.
ifeq ($(BANK_AS_IS),1)
else ifneq ($(TOP_LINK_LEFS),)
$(TOP_LINK_LEFS): bank-floorplan-lef
bank-floorplan-lef:
	$(SUBMAKE) floorplan-lef
.PHONY: bank-floorplan-lef
endif

# The top's bank views come from the partition's own routed run. BANK_AS_IS=1 on the command line
# takes the views as they stand, while the partition is rebuilt in another make; the stamps still
# hash their content.
ifeq ($(BANK_AS_IS),1)
else ifneq ($(TOP_BLOCK_LEFS),)
$(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) $(TOP_BLOCK_GDS): bank-abstract
bank-abstract:
	$(SUBMAKE) abstract gds
.PHONY: bank-abstract
endif

# synthesis, cell counts and scan flops
$(OUT)/synth.odb: $(OUT)/synth.stamp
	yosys -c $(SCRIPTS)/synth.tcl -l $(OUT)/logs/synth.log >/dev/null
	$(OPENROAD) -log $(OUT)/logs/link.log $(SCRIPTS)/link.tcl >/dev/null
	FLOW_IN=$(OUT)/synth_noscan.odb FLOW_OUT=$@ \
	  $(ODBPY) $(SCRIPTS)/scan_swap.py >$(OUT)/logs/scan_swap.log 2>&1
	@cat $(OUT)/reports/cell_count.txt
	@grep '^scan flops' $(OUT)/logs/scan_swap.log

# floorplan, pins and macros
$(OUT)/floorplan.odb: $(OUT)/floorplan.stamp
	FLOW_IN=$(OUT)/synth.odb FLOW_OUT=$@ \
	  $(ODBPY) $(SCRIPTS)/floorplan.py >$(OUT)/logs/floorplan.log 2>&1
	@grep -E '^(die|utilisation|placed|spine)' $(OUT)/logs/floorplan.log

# power grid
$(OUT)/pdn.odb: $(OUT)/pdn.stamp
	$(OPENROAD) -log $(OUT)/logs/pdn.log $(SCRIPTS)/pdn.tcl >/dev/null

# gates, then global placement
$(OUT)/gpl.odb: $(OUT)/gpl.stamp
	FLOW_IN=$(OUT)/pdn.odb $(ODBPY) $(SCRIPTS)/check_physical.py >$(OUT)/logs/check_physical.log 2>&1 \
	  || { grep FAIL $(OUT)/logs/check_physical.log; tail -3 $(OUT)/logs/check_physical.log; exit 1; }
	$(OPENROAD) -log $(OUT)/logs/gpl.log $(SCRIPTS)/gpl.tcl >/dev/null \
	  || { grep -E '^(FAIL|Error)' $(OUT)/logs/gpl.log; exit 1; }
	@cat $(OUT)/reports/gpl_summary.txt

# scan chains stitched by placement
$(OUT)/scan.odb: $(OUT)/scan.stamp
	FLOW_IN=$(OUT)/gpl.odb FLOW_OUT=$@ \
	  $(ODBPY) $(SCRIPTS)/scan_stitch.py >$(OUT)/logs/scan.log 2>&1 || { tail -5 $(OUT)/logs/scan.log; exit 1; }
	@cat $(OUT)/reports/scan_chains.txt

# repair and legalisation
$(OUT)/place.odb: $(OUT)/place.stamp
	$(OPENROAD) -log $(OUT)/logs/place.log $(SCRIPTS)/place.tcl >/dev/null
	@cat $(OUT)/reports/place_summary.txt

# clock tree and repair with the tree built
$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(OPENROAD) -log $(OUT)/logs/cts.log $(SCRIPTS)/cts.tcl >/dev/null
	@cat $(OUT)/reports/cts_summary.txt

# global route, repair on its parasitics
$(OUT)/grt.odb: $(OUT)/grt.stamp
	$(OPENROAD) -log $(OUT)/logs/grt.log $(SCRIPTS)/grt.tcl >/dev/null
	@cat $(OUT)/reports/grt_summary.txt

# detailed route
$(OUT)/route.odb: $(OUT)/route.stamp
	$(OPENROAD) -log $(OUT)/logs/route.log $(SCRIPTS)/route.tcl >/dev/null
	@cat $(OUT)/reports/route_summary.txt

# repair on the extracted routes, and routing of the changes, in ECO_PASSES passes: each pass
# reads a fresh extraction made in a session of its own
$(OUT)/eco.odb: $(OUT)/eco.stamp
	@set -e; in=route.odb; \
	for pass in $$(seq 1 $(ECO_PASSES)); do \
	  out=eco_$$pass.odb; [ $$pass -eq $(ECO_PASSES) ] && out=eco.odb; \
	  EXTRACT_IN=$$in EXTRACT_SPEF=$${in%.odb}.spef \
	    $(OPENROAD) -log $(OUT)/logs/extract_$$pass.log $(SCRIPTS)/extract.tcl >/dev/null; \
	  ECO_PASS=$$pass ECO_IN=$$in ECO_SPEF=$${in%.odb}.spef ECO_OUT=$$out \
	    $(OPENROAD) -log $(OUT)/logs/eco_$$pass.log $(SCRIPTS)/eco.tcl >/dev/null; \
	  in=$$out; \
	done
	@cat $(OUT)/reports/eco_summary.txt

# closing ECO in CLOSE_STEPS steps, each on the previous step's extraction
$(OUT)/close.odb: $(OUT)/close.stamp
	@set -e; in=eco.odb; n=0; last=$(words $(CLOSE_STEPS)); \
	for step in $(CLOSE_STEPS); do \
	  n=$$((n + 1)); out=close_$$n.odb; [ $$n -eq $$last ] && out=close.odb; \
	  CLOSE_STEP=$$step CLOSE_IN=$$in CLOSE_SPEF=$${in%.odb}.spef CLOSE_OUT=$$out \
	    $(OPENROAD) -log $(OUT)/logs/close_$$n.log $(SCRIPTS)/close.tcl >/dev/null; \
	  in=$$out; \
	done
	@cat $(OUT)/reports/close_summary.txt

# filler, extraction, netlist and final timing
$(OUT)/final.odb: $(OUT)/final.stamp
	FINAL_IN=$(FINAL_IN) $(OPENROAD) -log $(OUT)/logs/final.log $(SCRIPTS)/final.tcl >/dev/null
	@cat $(OUT)/reports/final_summary.txt

# layout streamed with the platform's layer map
$(OUT)/final.gds: $(OUT)/final.odb $(SCRIPTS)/stream.py $(TOP_BLOCK_GDS)
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/stream.py \
	  -rd def_file=$(OUT)/final.def -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs_extra="$(MACRO_LEFS)" -rd gds_extra="$(TOP_BLOCK_GDS)" >$(OUT)/logs/stream.log 2>&1 || { tail -5 $(OUT)/logs/stream.log; exit 1; }
	@tail -2 $(OUT)/logs/stream.log

# views for the top, one corner to a session
$(OUT)/views/$(LEVEL).lef: $(OUT)/final.odb $(SCRIPTS)/abstract.tcl
	@mkdir -p $(OUT)/views
	VIEW_CORNER=lef $(OPENROAD) -log $(OUT)/logs/abstract_lef.log $(SCRIPTS)/abstract.tcl >/dev/null
$(OUT)/views/$(LEVEL)_%.lib: $(OUT)/final.odb $(TIMING_SDC) $(SCRIPTS)/abstract.tcl
	@mkdir -p $(OUT)/views
	VIEW_CORNER=$* $(OPENROAD) -log $(OUT)/logs/abstract_$*.log $(SCRIPTS)/abstract.tcl >/dev/null

# size and pins only, for linking the level above
# hand-off for integration: layout, abstract, timing views, netlist, parasitics and the constraints
# of every mode, with their checksums
HANDOFF_DIR   := $(FLOW_BUILD)/handoff/$(LEVEL)
HANDOFF_MODES := $(basename $(notdir $(wildcard constraints/$(LEVEL)/*.sdc)))
handoff: $(HANDOFF_DIR)/manifest.txt
$(HANDOFF_DIR)/manifest.txt: $(OUT)/final.odb $(OUT)/final.gds $(SCRIPTS)/handoff.tcl \
                             $(wildcard constraints/$(LEVEL)/*.sdc) constraints/common/$(LEVEL).tcl $(MACRO_LIBS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(OUT)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(OUT)/final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(OUT)/final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	@set -e; for view in lef slow fast typical $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$$view \
	    $(OPENROAD) -log $(OUT)/logs/handoff_$$view.log $(SCRIPTS)/handoff.tcl >/dev/null; \
	done
	cd $(HANDOFF_DIR) && sha256sum $(LEVEL).* $(LEVEL)_* >manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

$(OUT)/$(LEVEL)_floorplan.lef: $(OUT)/floorplan.odb $(SCRIPTS)/abstract.tcl
	VIEW_CORNER=floorplan $(OPENROAD) -log $(OUT)/logs/abstract_floorplan.log $(SCRIPTS)/abstract.tcl >/dev/null

# layout picture
$(OUT)/place.png: $(OUT)/place.odb $(SCRIPTS)/image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(SCRIPTS)/image.py \
	  -rd def_file=$(OUT)/place.def -rd png=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd lefs_extra="$(MACRO_LEFS)" >$(OUT)/logs/image.log 2>&1

clean-level:
	rm -rf $(OUT)

FORCE:
