# Layout flow

# The router and the picture tool; the first is set in the tools include
PNR_EXE ?= openroad
PICTURE_EXE ?= openroad
EXTRACT_EXE ?= openroad
FLOW_THREADS ?= 4

llc_bank_netlist ?= build/llc_bank/synth/llc_bank.v
llc_bank_place ?= build/llc_bank/place
llc_bank_views ?= build/llc_bank/views
llc_bank_final ?= build/llc_bank/final
llc_slice_netlist ?= build/llc_slice/synth/llc_slice.v
llc_slice_final ?= build/llc_slice/final
llc_slice_place ?= build/llc_slice/place
llc_bank_eco ?= build/llc_bank/eco
llc_slice_eco ?= build/llc_slice/eco

# Run the stock flow on one level with its own settings: $(call orfs,LEVEL)
# The flow starts from the copied netlist and constraints, which make must
# not try to rebuild, so both are named with -o. The level's scripts are
# named with -o too, because their keys decide when a step is redone.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath build/$(1)) \
  RESULTS_DIR=$(abspath $($(1)_place)) \
  LOG_DIR=$(abspath $($(1)_place))/logs \
  REPORTS_DIR=$(abspath $($(1)_place))/reports \
  OBJECTS_DIR=$(abspath $($(1)_place))/objects \
  SYNTH_NETLIST_FILES=$(abspath $($(1)_netlist)) \
  LLC_BANK_VIEWS=$(abspath $(llc_bank_views)) \
  LLC_BANK_FINAL=$(abspath $(llc_bank_final)) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
  NUM_CORES=$(FLOW_THREADS) \
  -o $(abspath $($(1)_place))/1_2_yosys.v \
  -o $(abspath $($(1)_place))/1_2_yosys.sdc \
  $(foreach script,$(wildcard flow/$(1)/*.tcl),-o $(abspath $(script)))

# Scripts of the clock tree and routing restart the flow at the clock tree,
# the others at the floorplan.
# The routed repair's scripts restart it alone.
route_scripts := $(wildcard flow/common/cts_*.tcl flow/common/clock_tree.tcl flow/common/route_*.tcl)
slice_route_scripts := $(route_scripts) flow/llc_slice/route_rules.tcl
eco_scripts := flow/common/eco.tcl flow/common/extract.tcl flow/common/eco_report.tcl
bank_scripts := $(filter-out $(route_scripts) $(eco_scripts) flow/llc_bank/views.tcl,$(wildcard flow/llc_bank/*.tcl flow/llc_bank/*.mk flow/common/*.tcl))
slice_scripts := $(filter-out flow/llc_slice/groute.tcl $(slice_route_scripts) $(eco_scripts),\
  $(wildcard flow/llc_slice/*.tcl flow/llc_slice/*.mk flow/common/*.tcl))

.PHONY: gplace-llc_bank place-llc_bank views-llc_bank picture-llc_bank check-floorplan-llc_bank
.PHONY: place-llc_slice groute-llc_slice picture-llc_slice check-floorplan-llc_slice clean-place-llc_bank clean-place-llc_slice

# Netlist and constraints
# A new netlist or a change of the layout scripts starts the flow again
# from the floorplan.
$(call stage_key,llc_bank,place,$(bank_scripts))
$(call stage_key,llc_bank,constraints,constraints/llc_bank.sdc)
$(call stage_key,llc_slice,place,$(slice_scripts))
$(call stage_key,llc_slice,constraints,constraints/llc_slice.sdc)

$(llc_bank_place)/1_2_yosys.v: $(llc_bank_netlist) $(llc_bank_place_key)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb
$(llc_bank_place)/1_2_yosys.sdc: $(llc_bank_constraints_key)
	mkdir -p $(@D)
	cp constraints/llc_bank.sdc $@
	rm -f $(@D)/1_synth.odb

$(llc_slice_place)/1_2_yosys.v: $(llc_slice_netlist) $(llc_slice_place_key) $(llc_bank_views)/llc_bank.lef $(llc_bank_views)/llc_bank_SS_ideal.lib \
  $(llc_bank_views)/llc_bank_FF_ideal.lib
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb
$(llc_slice_place)/1_2_yosys.sdc: $(llc_slice_constraints_key)
	mkdir -p $(@D)
	cp constraints/llc_slice.sdc $@
	rm -f $(@D)/1_synth.odb

# Floorplan and global placement
$(llc_bank_place)/3_3_place_gp.odb: $(llc_bank_place)/1_2_yosys.v $(llc_bank_place)/1_2_yosys.sdc
	$(call orfs,llc_bank) $(abspath $@)

# Placement
$(llc_bank_place)/3_place.odb: $(llc_bank_place)/3_3_place_gp.odb
	$(call orfs,llc_bank) $(abspath $@) $(abspath $(@D))/3_place.sdc

$(llc_slice_place)/3_place.odb: $(llc_slice_place)/1_2_yosys.v $(llc_slice_place)/1_2_yosys.sdc
	$(call orfs,llc_slice) LLC_BANK_VIEW_CLOCKS=_ideal $(abspath $@) $(abspath $(@D))/3_place.sdc

# Layouts as DEF, which the checks and pictures read
$(llc_bank_place)/%.def: $(llc_bank_place)/%.odb
	$(call orfs,llc_bank) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=$*_def ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@)
$(llc_slice_place)/%.def: $(llc_slice_place)/%.odb
	$(call orfs,llc_slice) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=$*_def ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@)

# Placed timing, utilization and threshold mix
$(call stage_key,llc_bank,placed_report,flow/common/report_placed.tcl)
$(call stage_key,llc_slice,placed_report,flow/common/report_placed.tcl)

$(llc_bank_place)/reports/placed.rpt: $(llc_bank_place)/3_place.odb $(llc_bank_placed_report_key)
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report PLACED_REPORT=$(abspath $@)
$(llc_slice_place)/reports/placed.rpt: $(llc_slice_place)/3_place.odb $(llc_slice_placed_report_key)
	$(call orfs,llc_slice) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_report PLACED_REPORT=$(abspath $@)

# Global route of the placed slice, with overflow by layer, the congested
# gcells, the timing on the routes and a picture of the congestion
$(call stage_key,llc_slice,groute,flow/llc_slice/groute.tcl flow/llc_slice/congestion_picture.py)

$(llc_slice_place)/reports/groute.rpt: $(llc_slice_place)/3_place.odb $(llc_slice_place)/3_place.def $(llc_slice_groute_key)
	$(call orfs,llc_slice) run RUN_SCRIPT=$(CURDIR)/flow/llc_slice/groute.tcl \
	  RUN_LOG_NAME_STEM=groute GROUTE_REPORT=$(abspath $@)
	sed -n '/Final congestion report/,/^Total /p' $(llc_slice_place)/logs/groute.log > $(@D)/groute_layers.rpt
	python3 flow/llc_slice/congestion_picture.py --def $(llc_slice_place)/3_place.def \
	  --lef $(llc_bank_views)/llc_bank.lef --congestion $(@D)/groute_congestion.rpt --output $(@D)/groute_congestion.png

# Stop on constraints that match nothing, unconstrained endpoints, illegal
# macros and supply pins off the grid
$(call stage_key,llc_bank,placed_checks,flow/common/check_placed.tcl)

$(llc_bank_place)/reports/placed_checks.log: $(llc_bank_place)/3_3_place_gp.odb $(llc_bank_placed_checks_key)
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=placed_checks
	cp $(llc_bank_place)/logs/placed_checks.log $@

# Logic netlist of global placement, with the scan flip-flops and chains
$(call stage_key,llc_bank,placed_netlist,flow/common/write_netlist.tcl)

$(llc_bank_place)/3_3_place_gp.v: $(llc_bank_place)/3_3_place_gp.odb $(llc_bank_placed_netlist_key)
	$(call orfs,llc_bank) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_gp_netlist ODB_FILE=$(abspath $<) NETLIST_FILE=$(abspath $@)

gplace-llc_bank: $(llc_bank_place)/3_3_place_gp.def $(llc_bank_place)/3_3_place_gp.v $(llc_bank_place)/reports/placed_checks.log
place-llc_bank: $(llc_bank_place)/3_place.def $(llc_bank_place)/reports/placed.rpt
place-llc_slice: $(llc_slice_place)/3_place.def $(llc_slice_place)/reports/placed.rpt
groute-llc_slice: $(llc_slice_place)/reports/groute.rpt

# Timing views and abstract of the routed bank
bank_view_inputs = VIEWS_ODB=$(abspath $(llc_bank_final))/llc_bank.odb VIEWS_SPEF=$(abspath $(llc_bank_final))/llc_bank.spef
# Each corner is written in a session of its own, with the slow or fast
# cells alone, so that no view takes another corner's delays.
$(call stage_key,llc_bank,views,flow/llc_bank/views.tcl)

$(llc_bank_views)/llc_bank_SS.lib: $(llc_bank_final)/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=WC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_SS VIEW_NAME=SS VIEWS_DIR=$(abspath $(@D)) $(bank_view_inputs)
$(llc_bank_views)/llc_bank_FF.lib: $(llc_bank_final)/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=BC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_FF VIEW_NAME=FF VIEWS_DIR=$(abspath $(@D)) $(bank_view_inputs)
$(llc_bank_views)/llc_bank_TT.lib: $(llc_bank_final)/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=TC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_TT VIEW_NAME=TT VIEWS_DIR=$(abspath $(@D)) $(bank_view_inputs)
$(llc_bank_views)/llc_bank_SS_ideal.lib: $(llc_bank_final)/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=WC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_SS_ideal VIEW_NAME=SS VIEW_CLOCKS=ideal VIEWS_DIR=$(abspath $(@D)) $(bank_view_inputs)
$(llc_bank_views)/llc_bank_FF_ideal.lib: $(llc_bank_final)/llc_bank.def $(llc_bank_views_key)
	$(call orfs,llc_bank) CORNER=BC run RUN_SCRIPT=$(CURDIR)/flow/llc_bank/views.tcl \
	  RUN_LOG_NAME_STEM=views_FF_ideal VIEW_NAME=FF VIEW_CLOCKS=ideal VIEWS_DIR=$(abspath $(@D)) $(bank_view_inputs)
abstract_closed_cuts := V4 V5
$(call stage_key,llc_bank,abstract,scripts/abstract_pins.py,abstract_closed_cuts)

$(llc_bank_views)/llc_bank.lef: $(llc_bank_views)/llc_bank_SS.lib $(llc_bank_abstract_key)
	python3 scripts/abstract_pins.py --input $(@D)/llc_bank.abstract.lef --output $@ --close-cuts $(abstract_closed_cuts)
$(llc_bank_final)/llc_bank.gds: $(llc_bank_final)/llc_bank.def

views-llc_bank: $(llc_bank_views)/llc_bank_SS.lib $(llc_bank_views)/llc_bank_TT.lib $(llc_bank_views)/llc_bank_FF.lib \
  $(llc_bank_views)/llc_bank_SS_ideal.lib $(llc_bank_views)/llc_bank_FF_ideal.lib \
  $(llc_bank_views)/llc_bank.lef

# Layout pictures
picture-llc_bank: runs/llc_bank_placed.png
picture-llc_slice: runs/llc_slice_placed.png

# The picture tool draws headless, from the DEF.
$(call stage_key,llc_bank,picture,flow/common/picture.tcl)
$(call stage_key,llc_slice,picture,flow/common/picture.tcl)

runs/llc_bank_placed.png: $(llc_bank_place)/3_place.def $(llc_bank_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_bank) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)
runs/llc_slice_placed.png: $(llc_slice_place)/3_place.def $(llc_slice_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_slice) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)

# Floorplan and scan targets
check-floorplan-llc_bank: $(llc_bank_place)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --level llc_bank --def $< --config flow/llc_bank/config.mk

check-floorplan-llc_slice: $(llc_slice_place)/3_place.def
	python3 scripts/check_floorplan.py --level llc_slice --def $< --config flow/llc_slice/config.mk --legal \
	  --lef $(llc_bank_views)/llc_bank.lef

clean-place-llc_bank:
	rm -rf $(llc_bank_place) $(llc_bank_views)
clean-place-llc_slice:
	rm -rf $(llc_slice_place)

# Clock tree, routing, fill and GDS
# The flow runs from the placed database to the merged GDS and its final
# report.
$(call stage_key,llc_bank,route,$(route_scripts))
$(call stage_key,llc_slice,route,$(slice_route_scripts))

$(llc_bank_place)/6_final.def: $(llc_bank_place)/3_place.odb $(llc_bank_route_key)
	rm -f $(llc_bank_place)/4_1_cts.odb
	$(call orfs,llc_bank) finish

$(llc_slice_place)/6_final.def: $(llc_slice_place)/3_place.odb $(llc_slice_route_key) $(llc_bank_final)/llc_bank.gds \
  $(llc_bank_views)/llc_bank_SS.lib $(llc_bank_views)/llc_bank_FF.lib
	rm -f $(llc_slice_place)/4_1_cts.odb
	$(call orfs,llc_slice) finish

# Repair on the routed database
# The routed layout is extracted and repaired for slew, capacitance, setup
# and the hold ends that miss, routed again where it changed, reported, streamed and
# extracted once more. A second round repairs what the new routes show, and a third cost the slice 80 ps of setup for one slew miss less. The
# margins are in percent of the slew and capacitance limits and in ps of
# setup and hold slack. build/LEVEL/eco/roundN/reports/ holds the counts before and
# after each round, and the last extraction is the hand-off SPEF.
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5

# With the port budgets' reference register chosen on the extracted
# parasitics, the flow's hold equals sign-off's within 0.2 ps. The slice
# keeps 5 ps for flat timing, whose mean clock arrival takes in the banks'
# registers and may sit a few ps from the top's own.
llc_bank_ECO_HOLD_MARGIN ?= 2
llc_slice_ECO_HOLD_MARGIN ?= 5

# Keys of the extractions, the repair with its margins and the reports
# after each round
repair_settings = ECO_SLEW_MARGIN ECO_SETUP_MARGIN $(1)_ECO_HOLD_MARGIN
$(foreach level,llc_bank llc_slice,\
  $(call stage_key,$(level),extract,flow/common/extract.tcl)\
  $(call stage_key,$(level),repair,flow/common/eco.tcl flow/common/clock_tree.tcl,$(call repair_settings,$(level)))\
  $(call stage_key,$(level),repair_report,flow/common/extract.tcl flow/common/eco_report.tcl flow/common/clock_tree.tcl))

# $(call repair_round,LEVEL,FROM,PARASITICS,TO)
define repair_round
$(4)/6_1_fill.odb: $(3) $$($(1)_repair_key)
	mkdir -p $$(@D)
	$$(call orfs,$(1)) RESULTS_DIR=$$(abspath $(2)) run RUN_SCRIPT=$$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  LOG_DIR=$$(abspath $$(@D))/logs REPORTS_DIR=$$(abspath $$(@D))/reports \
	  ECO_SLEW_MARGIN=$$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	  ECO_DIR=$$(abspath $$(@D)) ECO_SPEF=$$(abspath $$<) ECO_REPORT=$$(abspath $$(@D))/reports/eco.rpt
	cp $(2)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(2)/6_final.sdc $$(@D)/6_final.sdc

$(4)/6_final.def: $(4)/6_1_fill.odb
	$$(call orfs,$(1)) RESULTS_DIR=$$(abspath $$(@D)) LOG_DIR=$$(abspath $$(@D))/logs \
	  REPORTS_DIR=$$(abspath $$(@D))/reports OBJECTS_DIR=$$(abspath $$(@D))/objects do-6_report do-gds

$(4)/final.spef: $(4)/6_final.def $$($(1)_repair_report_key)
	$$(call orfs,$(1)) OPENROAD_EXE=$$(shell command -v $$(EXTRACT_EXE)) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_final \
	  LOG_DIR=$$(abspath $$(@D))/logs EXTRACT_DEF=$$(abspath $$<) EXTRACT_SPEF=$$(abspath $$@)
	$$(call orfs,$(1)) RESULTS_DIR=$$(abspath $$(@D)) run RUN_SCRIPT=$$(CURDIR)/flow/common/eco_report.tcl \
	  RUN_LOG_NAME_STEM=eco_report LOG_DIR=$$(abspath $$(@D))/logs \
	  ECO_SPEF=$$(abspath $$@) ECO_REPORT=$$(abspath $$(@D))/reports/eco_final.rpt
endef

# $(call routed_repair,LEVEL)
define routed_repair
$($(1)_eco)/routed.spef: $($(1)_place)/6_final.def $$($(1)_extract_key)
	mkdir -p $$(@D)
	$$(call orfs,$(1)) OPENROAD_EXE=$$(shell command -v $$(EXTRACT_EXE)) run \
	  RUN_SCRIPT=$$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract_routed \
	  LOG_DIR=$$(abspath $$(@D))/logs EXTRACT_DEF=$$(abspath $$<) EXTRACT_SPEF=$$(abspath $$@)
$(call repair_round,$(1),$($(1)_place),$($(1)_eco)/routed.spef,$($(1)_eco)/round1)
$(call repair_round,$(1),$($(1)_eco)/round1,$($(1)_eco)/round1/final.spef,$($(1)_eco)/round2)
endef
$(eval $(call routed_repair,llc_bank))
$(eval $(call routed_repair,llc_slice))

# Hand-off files under the level's name in build/LEVEL/final/: layout as
# DEF and GDS, netlist, parasitics, database and the functional constraints
eco_files = 6_final.def 6_final.gds 6_final.v 6_final.odb

$(llc_bank_final)/llc_bank.def: $(llc_bank_eco)/round2/final.spef $(llc_bank_constraints_key)
	mkdir -p $(@D)
	$(foreach f,$(eco_files),cp $(llc_bank_eco)/round2/$(f) $(@D)/llc_bank$(suffix $(f));)
	cp $< $(@D)/llc_bank.spef
	cp $(llc_bank_place)/clock_arrival.txt $(@D)/llc_bank_clock_arrival.txt
	cp constraints/llc_bank.sdc $(@D)/llc_bank.sdc

$(llc_slice_final)/llc_slice.def: $(llc_slice_eco)/round2/final.spef $(llc_slice_constraints_key)
	mkdir -p $(@D)
	$(foreach f,$(eco_files),cp $(llc_slice_eco)/round2/$(f) $(@D)/llc_slice$(suffix $(f));)
	cp $< $(@D)/llc_slice.spef
	cp constraints/llc_slice.sdc $(@D)/llc_slice.sdc

final-llc_bank: $(llc_bank_final)/llc_bank.def
final-llc_slice: $(llc_slice_final)/llc_slice.def

# Pictures of the routed levels
picture-final: runs/llc_bank_final.png runs/llc_slice_final.png
.PHONY: picture-final
runs/llc_bank_final.png: $(llc_bank_final)/llc_bank.def $(llc_bank_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_bank) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)
runs/llc_slice_final.png: $(llc_slice_final)/llc_slice.def $(llc_slice_picture_key)
	QT_QPA_PLATFORM=offscreen $(call orfs,llc_slice) OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@)

# Bank supply feed points for its IR run, where the slice's M7 straps cross
# the bank's M6 straps (a generated file, committed with its generator)
power-sources-llc_bank: signoff/llc_bank.power.toml
.PHONY: power-sources-llc_bank
$(call stage_key,llc_bank,power_sources,scripts/bank_power_sources.py)

signoff/llc_bank.power.toml: $(llc_bank_final)/llc_bank.def $(llc_slice_final)/llc_slice.def $(llc_bank_power_sources_key)
	python3 scripts/bank_power_sources.py --bank-def $(llc_bank_final)/llc_bank.def \
	  --slice-def $(llc_slice_final)/llc_slice.def --output $@
