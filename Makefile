# Lachute-EWU implementation

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

RERUN := scripts/rerun.sh
YOSYS := yosys -c
OPENROAD := openroad -no_splash -exit
OPENROAD_GUI := env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit
SIGNOFF := signoff run -j 8 $(SIGNOFF_RECORD)
# SIGNOFF_RECORD=--record writes each level's figures into runs/signoff.csv instead of comparing them
SIGNOFF_RECORD ?=

FLOW := flow/config.tcl flow/lib.tcl
CORNERS := ss tt ff

# Stage that the tile's abstract and timing views are written from: the routed tile after its timing ECO.
# CI starts the top early from the placed tile's views.
TILE_VIEWS_FROM ?= eco

.PHONY: help FORCE ci-flow early test signoff
FORCE:

help:
	@echo "make LEVEL-STAGE   with LEVEL ewu_tile or ewu_top and STAGE synth, floorplan, place, cts, route, finish, abstract"
	@echo "make ci-flow       tile through placement, with the constraint, macro and supply checks"
	@echo "make early         signoff --early on each level"
	@echo "make test          signoff --only lock,design,bench on each level"
	@echo "make signoff       every signoff check on each level"

# one OpenROAD stage of a level: $(call stage,LEVEL,SCRIPT,OUTPUT,INPUTS)
define stage
$(3): $(4) FORCE
	@$$(RERUN) $$@ build/$(1)/logs/$(2).log $(4) $$(FLOW) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl -- \
	    env EWU_LEVEL=$(1) $$(OPENROAD) flow/$(1)/$(2).tcl
endef

# one layout picture: $(call picture,LEVEL,STAGE)
define picture
build/$(1)/$(2).png: build/$(1)/$(2).odb FORCE
	@$$(RERUN) $$@ build/$(1)/logs/$(2)_picture.log $$< $$(FLOW) flow/$(1)/setup.tcl flow/picture.tcl -- \
	    env EWU_LEVEL=$(1) EWU_STAGE=$(2) EWU_PICTURE=$$@ $$(OPENROAD_GUI) flow/picture.tcl
endef

# tile
TILE := build/ewu_tile
TILE_RTL := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/tile/*.v))
TILE_SDC := constraints/ewu_tile.func.sdc constraints/ewu_tile.shift.sdc constraints/ewu_tile.flow.sdc

$(TILE)/synth.v: $(TILE_RTL) FORCE
	@$(RERUN) $@ $(TILE)/logs/synth.log $(TILE_RTL) $(FLOW) flow/synth.tcl flow/ewu_tile/setup.tcl -- \
	    env EWU_LEVEL=ewu_tile $(YOSYS) flow/synth.tcl

$(eval $(call stage,ewu_tile,floorplan,$(TILE)/floorplan.odb,$(TILE)/synth.v $(TILE_SDC) scripts/port_buffers.tcl scripts/scan_swap.tcl))
$(eval $(call stage,ewu_tile,pdn,$(TILE)/pdn.odb,$(TILE)/floorplan.odb))
$(eval $(call stage,ewu_tile,place,$(TILE)/place.odb,$(TILE)/pdn.odb $(TILE_SDC) scripts/port_buffers.tcl scripts/scan_stitch.tcl))
$(eval $(call stage,ewu_tile,cts,$(TILE)/cts.odb,$(TILE)/place.odb $(TILE_SDC)))
$(eval $(call stage,ewu_tile,route,$(TILE)/route.odb,$(TILE)/cts.odb $(TILE_SDC)))
$(eval $(call stage,ewu_tile,views,$(TILE)/final.odb,$(TILE)/route.odb $(TILE_SDC)))
$(eval $(call stage,ewu_tile,eco,$(TILE)/eco.odb,$(TILE)/final.odb $(TILE_SDC) flow/ewu_tile/eco_route.tcl))
$(eval $(call picture,ewu_tile,place))
$(eval $(call picture,ewu_tile,eco))

# Each corner's timing view is written in a session of its own, and the ss session writes the abstract too.
$(TILE)/ewu_tile_%.lib: $(TILE)/$(TILE_VIEWS_FROM).odb $(TILE_SDC) FORCE
	@$(RERUN) $@ $(TILE)/logs/abstract_$*.log $< $(TILE_SDC) $(FLOW) flow/ewu_tile/setup.tcl flow/ewu_tile/abstract.tcl -- \
	    env EWU_LEVEL=ewu_tile EWU_CORNER=$* EWU_VIEWS_FROM=$(TILE_VIEWS_FROM) $(OPENROAD) flow/ewu_tile/abstract.tcl
$(TILE)/ewu_tile.lef: $(TILE)/ewu_tile_ss.lib

TILE_VIEWS := $(TILE)/ewu_tile.lef $(foreach corner,$(CORNERS),$(TILE)/ewu_tile_$(corner).lib)

.PHONY: ewu_tile-synth ewu_tile-floorplan ewu_tile-place ewu_tile-cts ewu_tile-route ewu_tile-finish ewu_tile-eco ewu_tile-abstract
ewu_tile-synth: $(TILE)/synth.v
ewu_tile-floorplan: $(TILE)/pdn.odb
ewu_tile-place: $(TILE)/place.odb $(TILE)/place.png
ewu_tile-cts: $(TILE)/cts.odb
ewu_tile-route: $(TILE)/route.odb
ewu_tile-finish: $(TILE)/final.odb
ewu_tile-eco: $(TILE)/eco.odb
ewu_tile-abstract: $(TILE_VIEWS)

# top
TOP := build/ewu_top
TOP_RTL := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/top/*.v))
TOP_SDC := constraints/ewu_top.func.sdc constraints/ewu_top.shift.sdc constraints/ewu_top.flow.sdc

$(TOP)/synth.v: $(TOP_RTL) $(TILE)/ewu_tile_ss.lib FORCE
	@$(RERUN) $@ $(TOP)/logs/synth.log $(TOP_RTL) $(TILE)/ewu_tile_ss.lib $(FLOW) flow/synth.tcl flow/ewu_top/setup.tcl -- \
	    env EWU_LEVEL=ewu_top $(YOSYS) flow/synth.tcl

$(eval $(call stage,ewu_top,floorplan,$(TOP)/floorplan.odb,$(TOP)/synth.v $(TILE_VIEWS) $(TOP_SDC) scripts/port_buffers.tcl scripts/scan_swap.tcl))
$(eval $(call stage,ewu_top,pdn,$(TOP)/pdn.odb,$(TOP)/floorplan.odb))
$(eval $(call stage,ewu_top,place,$(TOP)/place.odb,$(TOP)/pdn.odb $(TOP_SDC) scripts/port_buffers.tcl scripts/scan_stitch.tcl))
$(eval $(call stage,ewu_top,cts,$(TOP)/cts.odb,$(TOP)/place.odb $(TOP_SDC) flow/ewu_top/clock.tcl))
$(eval $(call stage,ewu_top,route,$(TOP)/route.odb,$(TOP)/cts.odb $(TOP_SDC)))
$(eval $(call stage,ewu_top,views,$(TOP)/final.odb,$(TOP)/route.odb $(TOP_SDC)))
$(eval $(call stage,ewu_top,eco,$(TOP)/eco.odb,$(TOP)/final.odb $(TOP_SDC) $(TOP)/reports/strip_offset.txt flow/ewu_top/clock.tcl flow/ewu_top/eco_route.tcl))
$(eval $(call picture,ewu_top,place))
$(eval $(call picture,ewu_top,eco))

# The strip's offset from row 0 at each corner, in flat timing of the routed top and the tile, for the ECO.
STRIP_OFFSET_FLAT := EWU_CHECK_TOP_NETLIST=$(TOP)/final.v EWU_CHECK_TOP_SPEF=$(TOP)/final.spef \
    EWU_CHECK_TILE_NETLIST=$(TILE)/$(TILE_VIEWS_FROM).v EWU_CHECK_TILE_SPEF=$(TILE)/$(TILE_VIEWS_FROM).spef
$(TOP)/reports/strip_offset.txt: $(TOP)/final.odb $(TILE)/$(TILE_VIEWS_FROM).odb FORCE
	@$(RERUN) $@ $(TOP)/logs/strip_offset.log $(TOP)/final.odb $(TILE)/$(TILE_VIEWS_FROM).odb $(FLOW) \
	    flow/ewu_top/strip_offset.tcl scripts/checks/flat_design.tcl scripts/checks/common.tcl constraints/ewu_top.func.sdc -- \
	    bash -c 'rm -f $@; for corner in ss ff; do env $(STRIP_OFFSET_FLAT) EWU_CORNER=$$corner EWU_OUTPUT=$@ \
	        sta -no_splash -exit -threads 4 flow/ewu_top/strip_offset.tcl || exit 1; done'

.PHONY: ewu_top-synth ewu_top-floorplan ewu_top-place ewu_top-cts ewu_top-route ewu_top-finish ewu_top-eco
ewu_top-synth: $(TOP)/synth.v
ewu_top-floorplan: $(TOP)/pdn.odb
ewu_top-place: $(TOP)/place.odb $(TOP)/place.png
ewu_top-cts: $(TOP)/cts.odb
ewu_top-route: $(TOP)/route.odb
ewu_top-finish: $(TOP)/final.odb
ewu_top-eco: $(TOP)/eco.odb

# The top's bump feed points for the IR drop, from its power grid, committed under signoff/.
.PHONY: bumps
bumps: $(TOP)/pdn.odb
	env EWU_BUMP_DB=$(TOP)/pdn.odb EWU_BUMP_OUTPUT=signoff/ewu_top.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# layout pictures kept with the runs
runs/%_place.png: build/%/place.png
	cp $< $@
runs/%_eco.png: build/%/eco.png
	cp $< $@

# CI: the tile through placement, then its constraints, macros and supplies
ci-flow: $(TILE)/place.odb
	env EWU_LEVEL=ewu_tile EWU_STAGE=place $(OPENROAD) flow/check.tcl

# constraints and taps of every level before routing
early: $(TILE)/place.odb $(TOP)/synth.v $(TILE_VIEWS)
	$(SIGNOFF) signoff/ewu_tile.toml --early $(TILE)/place.odb
	$(SIGNOFF) signoff/ewu_top.toml --early $(if $(wildcard $(TOP)/place.odb),$(TOP)/place.odb,$(TOP)/synth.v)

test:
	$(SIGNOFF) signoff/ewu_tile.toml --only lock,design,bench --out build/signoff/ewu_tile.ci
	$(SIGNOFF) signoff/ewu_top.toml --only lock,design,bench --out build/signoff/ewu_top.ci

# Every level, the own checks and the hand-off views, failing at the end if any of them failed. Each part
# notes its exit status, so that with make -j the tile's run goes on while the top is built, and the own
# checks and hand-off run beside the top's sign-off. The top's run waits for the tile's, since its levels
# check reads the tile's report, which a tile run empties when it starts.
.PHONY: signoff-ewu_tile signoff-ewu_top signoff-checks
signoff-ewu_tile: $(TILE)/eco.odb
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) signoff/ewu_tile.toml > build/signoff/ewu_tile.out 2>&1 || status=$$?; echo $$status > build/signoff/ewu_tile.status
	@tail -1 build/signoff/ewu_tile.out
signoff-ewu_top: $(TOP)/eco.odb signoff-ewu_tile
	@mkdir -p build/signoff
	status=0; $(SIGNOFF) signoff/ewu_top.toml > build/signoff/ewu_top.out 2>&1 || status=$$?; echo $$status > build/signoff/ewu_top.status
	@tail -1 build/signoff/ewu_top.out
signoff-checks: $(TILE)/eco.odb $(TOP)/eco.odb
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) check-all > build/signoff/checks.out 2>&1 || status=1; \
	$(MAKE) handoff >> build/signoff/checks.out 2>&1 || status=1; \
	$(MAKE) check-views >> build/signoff/checks.out 2>&1 || status=1; \
	echo $$status > build/signoff/checks.status
	@grep -E '^check-.*: (PASS|FAIL)' build/signoff/checks.out || true
signoff: signoff-ewu_tile signoff-ewu_top signoff-checks
	@status=0; \
	for part in ewu_tile ewu_top checks; do \
	    [[ $$(cat build/signoff/$$part.status) == 0 ]] || { echo "signoff: $$part failed, see build/signoff/$$part.out"; status=1; }; \
	done; \
	exit $$status

# own checks
-include checks.mk

# proofs, outside CI
-include formal/prove.mk

# hand-off views and their check
-include handoff.mk

# continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
