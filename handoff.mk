# Hand-off views

HANDOFF := build/handoff
HANDOFF_TOP_DIR ?= build/ewu_top
HANDOFF_TILE_DIR ?= build/ewu_tile
HANDOFF_TOP_STAGE ?= eco
HANDOFF_TILE_STAGE ?= eco
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

HANDOFF_TOP := $(HANDOFF)/ewu_top
HANDOFF_TILE := $(HANDOFF)/ewu_tile
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := build/checks/views
HANDOFF_TOP_DB := $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).odb
HANDOFF_TILE_DB := $(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).odb
HANDOFF_SCRIPTS := flow/config.tcl flow/lib.tcl
HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ewu_tile_$(corner).lib)

# run one session into its log, showing the flow's progress: $(call handoff_run,LOG,ENVIRONMENT,SCRIPT,OUTPUTS)
handoff_run = mkdir -p $(dir $(1)) && rm -f $(4) && echo "handoff: running $(3) (log $(1))" && \
    { env EWU_THREADS=$(HANDOFF_THREADS) $(2) openroad -no_splash -exit $(3) 2>&1 | tee $(1) \
    | { grep --line-buffered -E '^(ewu:|\[ERROR|Error:|ERROR:)' || true; }; } \
    || { rm -f $(4); echo "handoff: $(3) failed, see $(1)" >&2; exit 1; }

# tile views, as the top was built from them
$(HANDOFF_TILE)/ewu_tile.lef: $(HANDOFF_TILE_DIR)/ewu_tile.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TILE)/ewu_tile_%.lib: $(HANDOFF_TILE_DIR)/ewu_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_TILE)/ewu_tile.gds: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).gds $@
$(HANDOFF_TILE)/ewu_tile_%.spef: $(HANDOFF_TILE_DB) $(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).spef
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).spef $@

# top layout and parasitics
$(HANDOFF_TOP)/ewu_top.gds: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).gds
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).gds $@
$(HANDOFF_TOP)/ewu_top_%.spef: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef $@

# netlists of each level, and the top's abstract
$(HANDOFF_TILE)/ewu_tile.v $(HANDOFF_TILE)/ewu_tile_pg.v &: $(HANDOFF_TILE_DB) flow/handoff/layout.tcl flow/ewu_tile/setup.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_run,$(HANDOFF_WORK)/logs/ewu_tile_layout.log,EWU_LEVEL=ewu_tile EWU_HANDOFF_DB=$< \
	    EWU_HANDOFF_OUTPUT=$(HANDOFF_TILE)/ewu_tile,flow/handoff/layout.tcl,$(HANDOFF_TILE)/ewu_tile.v $(HANDOFF_TILE)/ewu_tile_pg.v)
$(HANDOFF_TOP)/ewu_top.v $(HANDOFF_TOP)/ewu_top_pg.v $(HANDOFF_TOP)/ewu_top.lef &: $(HANDOFF_TOP_DB) flow/handoff/layout.tcl flow/ewu_top/setup.tcl \
    $(HANDOFF_SCRIPTS)
	@$(call handoff_run,$(HANDOFF_WORK)/logs/ewu_top_layout.log,EWU_LEVEL=ewu_top EWU_HANDOFF_DB=$< \
	    EWU_HANDOFF_OUTPUT=$(HANDOFF_TOP)/ewu_top,flow/handoff/layout.tcl,$(HANDOFF_TOP)/ewu_top.v $(HANDOFF_TOP)/ewu_top_pg.v $(HANDOFF_TOP)/ewu_top.lef)

# constraints of each level and mode, with the budgets written out
$(HANDOFF_TILE)/ewu_tile.%.sdc: constraints/ewu_tile.%.sdc $(HANDOFF_TILE_DB) flow/handoff/sdc.tcl flow/ewu_tile/setup.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_run,$(HANDOFF_WORK)/logs/ewu_tile_$*_sdc.log,EWU_LEVEL=ewu_tile EWU_HANDOFF_DB=$(HANDOFF_TILE_DB) \
	    EWU_HANDOFF_SPEF=$(HANDOFF_TILE_DIR)/$(HANDOFF_TILE_STAGE).spef EWU_HANDOFF_SDC=$< EWU_HANDOFF_OUTPUT=$@,flow/handoff/sdc.tcl,$@)
$(HANDOFF_TOP)/ewu_top.%.sdc: constraints/ewu_top.%.sdc $(HANDOFF_TOP_DB) $(HANDOFF_TILE_LIBS) flow/handoff/sdc.tcl flow/ewu_top/setup.tcl \
    $(HANDOFF_SCRIPTS)
	@$(call handoff_run,$(HANDOFF_WORK)/logs/ewu_top_$*_sdc.log,EWU_LEVEL=ewu_top EWU_HANDOFF_DB=$(HANDOFF_TOP_DB) \
	    EWU_HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef EWU_HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/ewu_tile_CORNER.lib \
	    EWU_HANDOFF_SDC=$< EWU_HANDOFF_OUTPUT=$@,flow/handoff/sdc.tcl,$@)

# The top's timing views read each mode's constraints without drivers and loads, because
# write_timing_model folds the clock port's driver into every arc and an output's load into its table.
# In shift the scan enable is left free as well: held at 1 it stops the clock at every clock gate in
# OpenSTA, and the chains that start behind a gate would have no arcs.
handoff_free_scan_en = -e 's/^set_case_analysis 1 \[get_ports scan_en\]/\# left out of the timing view: &/'
$(HANDOFF_WORK)/ewu_top.%.views.sdc: constraints/ewu_top.%.sdc handoff.mk
	@mkdir -p $(@D)
	sed -E -e 's/^( *)(set_driving_cell|set_load) /\1# left out of the timing view: \2 /' \
	    $(if $(filter shift,$*),$(handoff_free_scan_en)) $< > $@
	@if grep -nE '^[^#]*(set_driving_cell|set_load|set_drive|set_input_transition)' $@; then \
	    echo "handoff: $< sets a driver or load in a form that the view constraints do not remove"; rm -f $@; exit 1; fi
	@if [[ $* == shift ]] && grep -nE '^[^#]*set_case_analysis 1 .*scan_en' $@; then \
	    echo "handoff: $< holds scan_en in a form that the view constraints do not free"; rm -f $@; exit 1; fi

# one timing view of the top: $(call handoff_view,MODE,CORNER,FILE)
define handoff_view
$(3): $(HANDOFF_WORK)/ewu_top.$(1).views.sdc $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef \
    $(HANDOFF_TILE)/ewu_tile_$(2).lib flow/handoff/liberty.tcl flow/ewu_top/setup.tcl $(HANDOFF_SCRIPTS)
	@$$(call handoff_run,$(HANDOFF_WORK)/logs/ewu_top_$(1)_$(2)_lib.log,EWU_CORNER=$(2) EWU_MODE=$(1) \
	    EWU_HANDOFF_DB=$(HANDOFF_TOP_DB) EWU_HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef \
	    EWU_HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/ewu_tile_CORNER.lib EWU_HANDOFF_SDC=$$< EWU_HANDOFF_OUTPUT=$$@,flow/handoff/liberty.tcl,$$@)
endef
handoff_view_file = $(HANDOFF_TOP)/ewu_top_$(if $(filter func,$(1)),,$(1)_)$(2).lib
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner),$(call handoff_view_file,$(mode),$(corner))))))

HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/ewu_tile.gds $(HANDOFF_TILE)/ewu_tile.lef $(HANDOFF_TILE_LIBS) \
    $(HANDOFF_TILE)/ewu_tile.v $(HANDOFF_TILE)/ewu_tile_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ewu_tile_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/ewu_tile.$(mode).sdc)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/ewu_top.gds $(HANDOFF_TOP)/ewu_top.lef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view_file,$(mode),$(corner)))) \
    $(HANDOFF_TOP)/ewu_top.v $(HANDOFF_TOP)/ewu_top_pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ewu_top_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/ewu_top.$(mode).sdc)

.PHONY: handoff check-views check-views-selftest
handoff: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TOP_VIEWS)
	@echo "handoff: $(words $^) views of ewu_top ($(HANDOFF_TOP_STAGE)) and ewu_tile ($(HANDOFF_TILE_STAGE)) in $(HANDOFF)"

# top views against the routed layout: $(call check_views_run,MODE,CORNER,VIEW,REPORT)
check_views_run = env EWU_CHECK_MODE=$(1) EWU_CHECK_CORNER=$(2) EWU_CHECK_VIEW=$(3) EWU_CHECK_REPORT=$(4) \
    EWU_CHECK_NETLIST=$(HANDOFF_TOP)/ewu_top.v EWU_CHECK_SPEF=$(HANDOFF_TOP)/ewu_top_$(2).spef \
    EWU_CHECK_TILE_VIEW=$(HANDOFF_TILE)/ewu_tile_$(2).lib EWU_CHECK_SDC=$(HANDOFF_WORK)/ewu_top.$(1).views.sdc \
    $(CHECK_STA) scripts/checks/views.tcl

check-views: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_LIBS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ewu_top.$(mode).views.sdc)
	@$(call check_tools,check-views,sta)
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    view=$(HANDOFF_TOP)/ewu_top_$$([[ $$mode == func ]] || echo $${mode}_)$$corner.lib; \
	    $(call check_views_run,$$mode,$$corner,$$view,$(HANDOFF_CHECKS)/$${mode}_$$corner.txt) \
	        | grep --line-buffered -E '^(check-|  )' || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [[ -n "$$failed" ]]; then echo "check-views: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-views: PASS"

# The slow view offered as the fast one must fail on its arcs, and so must a view written from the
# functional constraints as they stand, with the clock port's driver and the outputs' load.
HANDOFF_SELFTEST := $(HANDOFF_CHECKS)/selftest
$(HANDOFF_SELFTEST)/ewu_top_driven_ss.lib: constraints/ewu_top.func.sdc $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef \
    $(HANDOFF_TILE)/ewu_tile_ss.lib flow/handoff/liberty.tcl flow/ewu_top/setup.tcl $(HANDOFF_SCRIPTS)
	@$(call handoff_run,$(HANDOFF_SELFTEST)/ewu_top_driven_ss.log,EWU_CORNER=ss EWU_MODE=func \
	    EWU_HANDOFF_DB=$(HANDOFF_TOP_DB) EWU_HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_STAGE).spef \
	    EWU_HANDOFF_TILE_VIEWS=$(HANDOFF_TILE)/ewu_tile_CORNER.lib EWU_HANDOFF_SDC=$< EWU_HANDOFF_OUTPUT=$@,flow/handoff/liberty.tcl,$@)

check-views-selftest: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_LIBS) $(HANDOFF_WORK)/ewu_top.func.views.sdc \
    $(HANDOFF_SELFTEST)/ewu_top_driven_ss.lib
	@$(CHECK_EXPECT) 'arc: .* differs by' $(HANDOFF_SELFTEST)/ss_as_ff.log -- \
	    $(call check_views_run,func,ff,$(call handoff_view_file,func,ss),$(HANDOFF_SELFTEST)/ss_as_ff.txt)
	@$(CHECK_EXPECT) 'arc: .* differs by' $(HANDOFF_SELFTEST)/driven_ss.log -- \
	    $(call check_views_run,func,ss,$(HANDOFF_SELFTEST)/ewu_top_driven_ss.lib,$(HANDOFF_SELFTEST)/driven_ss.txt)
