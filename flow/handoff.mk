# Hand-off views of both revisions

HANDOFF_DIR ?= build/handoff
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_ABSTRACT_TCL ?= tools/abstract.tcl
HANDOFF_THREADS ?= 2
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_levels := llc_bank llc_slice

# The timing views take the layout flow's mode, as the bank's own views
# do. Each mode's constraints are resolved with the slow and fast corners
# loaded, so that their reference register suits both.
HANDOFF_VIEW_MODE ?= flow
HANDOFF_SDC_CORNERS ?= SS FF

# Cut layers closed over the slice's abstract. Its west pins are on M4 and
# the others on M5, so the cuts on both sides of each close, as V4 and V5
# do over the bank.
handoff_closed_cuts := V3 V4 V5

# Inputs of each revision: the routed layouts, each named without its
# extension, the bank's views and the constraints
HANDOFF_REVA_BANK ?= build/llc_bank/final/llc_bank
HANDOFF_REVA_SLICE ?= build/llc_slice/final/llc_slice
HANDOFF_REVA_BANK_VIEWS ?= build/llc_bank/views
HANDOFF_REVA_BANK_SDC ?= constraints/llc_bank.sdc
HANDOFF_REVA_SLICE_SDC ?= constraints/llc_slice.sdc
HANDOFF_REVB_BANK ?= build/llc_bank/revb/final/llc_bank
HANDOFF_REVB_SLICE ?= build/llc_slice/revb/final/llc_slice
HANDOFF_REVB_BANK_VIEWS ?= build/llc_bank/revb/views
HANDOFF_REVB_BANK_SDC ?= build/llc_bank/revb/llc_bank.sdc
HANDOFF_REVB_SLICE_SDC ?= build/llc_slice/revb/llc_slice.sdc

handoff_load := $(HANDOFF_SCRIPTS)/load.tcl

# Files of one revision's hand-off, relative to its folder
handoff_files := README.rst $(foreach level,$(handoff_levels),$(addprefix $(level)/$(level),\
  .gds .v .odb .def .lef $(handoff_corners:%=_%.lib) $(handoff_corners:%=_%.spef) $(handoff_modes:%=_%.sdc)))

# Run one session of the router, its output in a log: $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = mkdir -p $(dir $(2)) && start=$$(date +%s) && \
  if $(3) $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/$(1) > $(2) 2>&1; then \
    echo "handoff: $@ in $$(($$(date +%s) - start)) s"; \
  else \
    tail -n 20 $(2); echo "handoff: $@ failed after $$(($$(date +%s) - start)) s, see $(2)"; exit 1; \
  fi

# Layout, netlist, parasitics and constraints of a level
# The one extraction serves every corner and is copied under each
# corner's name.
# $(call handoff_layout,REVISION,LEVEL,LAYOUT,SDC,BANK_VIEWS)
define handoff_layout
$(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .v .odb .def): $(HANDOFF_DIR)/$(1)/$(2)/$(2)%: $(3)%
	mkdir -p $$(@D)
	cp $$< $$@

$(handoff_corners:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef): $(3).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(handoff_modes:%=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc): $(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.sdc: $(3).odb $(3).spef $(4) \
  $(if $(5),$(HANDOFF_SDC_CORNERS:%=$(5)/llc_bank_%.lib)) $(handoff_load) $(HANDOFF_SCRIPTS)/constraints.tcl
	$$(call handoff_session,constraints.tcl,$(HANDOFF_DIR)/work/$(1)/$(2)_$$*_sdc.log,\
	  HANDOFF_LEVEL=$(2) HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_ODB=$(3).odb HANDOFF_SPEF=$(3).spef \
	  $(if $(5),$(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_BLOCK_VIEW_$(corner)=$(5)/llc_bank_$(corner).lib)) \
	  HANDOFF_SDC=$(4) HANDOFF_MODE=$$* HANDOFF_OUTPUT=$$@)
endef

# The bank's abstract and timing views, as its layout flow wrote them
# $(call handoff_bank_views,REVISION,BANK_VIEWS)
define handoff_bank_views
$(addprefix $(HANDOFF_DIR)/$(1)/llc_bank/llc_bank,.lef $(handoff_corners:%=_%.lib)): $(HANDOFF_DIR)/$(1)/llc_bank/llc_bank%: $(2)/llc_bank%
	mkdir -p $$(@D)
	cp $$< $$@
endef

# The slice's timing view of each corner, with the bank's of that corner,
# and its abstract
# $(call handoff_slice_views,REVISION,LAYOUT,SDC,BANK_VIEWS)
define handoff_slice_views
$(handoff_corners:%=$(HANDOFF_DIR)/$(1)/llc_slice/llc_slice_%.lib): $(HANDOFF_DIR)/$(1)/llc_slice/llc_slice_%.lib: \
  $(2).odb $(2).spef $(3) $(4)/llc_bank_%.lib $(handoff_load) $(HANDOFF_SCRIPTS)/views.tcl
	$$(call handoff_session,views.tcl,$(HANDOFF_DIR)/work/$(1)/llc_slice_$$*_view.log,\
	  HANDOFF_LEVEL=llc_slice HANDOFF_CORNERS=$$* HANDOFF_ODB=$(2).odb HANDOFF_SPEF=$(2).spef \
	  HANDOFF_BLOCK_VIEW_$$*=$(4)/llc_bank_$$*.lib HANDOFF_SDC=$(3) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_DIR)/work/$(1)/llc_slice_view_$$*.sdc HANDOFF_MODE=$(HANDOFF_VIEW_MODE) HANDOFF_OUTPUT=$$@)

$(HANDOFF_DIR)/work/$(1)/llc_slice.abstract.lef: $(2).odb $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_ABSTRACT_TCL)
	$$(call handoff_session,abstract.tcl,$(HANDOFF_DIR)/work/$(1)/llc_slice_abstract.log,\
	  HANDOFF_ODB=$(2).odb HANDOFF_ABSTRACT_TCL=$(HANDOFF_ABSTRACT_TCL) HANDOFF_OUTPUT=$$@)

$(HANDOFF_DIR)/$(1)/llc_slice/llc_slice.lef: $(HANDOFF_DIR)/work/$(1)/llc_slice.abstract.lef scripts/abstract_pins.py
	mkdir -p $$(@D)
	python3 scripts/abstract_pins.py --input $$< --output $$@ --close-cuts $(handoff_closed_cuts)
endef

# One revision, with its guide and manifest, and each level alone
# Its inputs are named by absolute path. The layout flow's rules name the
# same files relative to the checkout, so they never match, and make takes
# the layouts and views as they are: a missing one stops the hand-off.
# $(call handoff_revision,REVISION,PREFIX)
define handoff_revision
$(call handoff_layout,$(1),llc_bank,$(abspath $($(2)_BANK)),$(abspath $($(2)_BANK_SDC)),)
$(call handoff_layout,$(1),llc_slice,$(abspath $($(2)_SLICE)),$(abspath $($(2)_SLICE_SDC)),$(abspath $($(2)_BANK_VIEWS)))
$(call handoff_bank_views,$(1),$(abspath $($(2)_BANK_VIEWS)))
$(call handoff_slice_views,$(1),$(abspath $($(2)_SLICE)),$(abspath $($(2)_SLICE_SDC)),$(abspath $($(2)_BANK_VIEWS)))

$(HANDOFF_DIR)/$(1)/README.rst: $(HANDOFF_SCRIPTS)/README.rst
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/manifest.tsv: $(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_files)) $(HANDOFF_SCRIPTS)/manifest.py
	python3 $(HANDOFF_SCRIPTS)/manifest.py --folder $$(@D) --output $$@ $(handoff_files)

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.tsv
$(foreach level,$(handoff_levels),handoff-$(1)-$(level): $(addprefix $(HANDOFF_DIR)/$(1)/,$(filter $(level)/%,$(handoff_files)))
)
endef

$(eval $(call handoff_revision,reva,HANDOFF_REVA))
$(eval $(call handoff_revision,revb,HANDOFF_REVB))

.PHONY: handoff handoff-reva handoff-revb clean-handoff
.PHONY: $(foreach revision,reva revb,$(handoff_levels:%=handoff-$(revision)-%))
handoff: handoff-reva handoff-revb

clean-handoff:
	rm -rf $(HANDOFF_DIR)
