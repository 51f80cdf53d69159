# Project checks

CHECKS := build/checks
CHECK_OPENROAD := openroad -no_splash -exit -threads 4
CHECK_STA := sta -no_splash -exit -threads 4
CHECK_EXPECT := scripts/checks/expect_fail.sh

# find the latest databases
check_latest = $(firstword $(foreach stage,eco final route cts place,$(if $(wildcard build/$(1)/$(stage).odb),$(stage))))
check_tree = $(filter eco final route cts,$(1))

CHECK_TILE_STAGE ?= $(call check_latest,ewu_tile)
CHECK_TOP_STAGE ?= $(call check_latest,ewu_top)
CHECK_TILE_DB ?= build/ewu_tile/$(CHECK_TILE_STAGE).odb
CHECK_TOP_DB ?= build/ewu_top/$(CHECK_TOP_STAGE).odb
CHECK_FLOORPLAN_TILE_DB ?= build/ewu_tile/place.odb
CHECK_FLOORPLAN_TOP_DB ?= build/ewu_top/place.odb

# Flat runs read the routed netlists and extracted parasitics, or else an estimate exported from the latest stage.
check_routed = $(filter eco final,$(1))
check_export_base = $(CHECKS)/export/$(1)_$(2)
check_netlist = $(if $(call check_routed,$(2)),build/$(1)/$(2).v,$(call check_export_base,$(1),$(2)).v)
check_spef = $(if $(call check_routed,$(2)),build/$(1)/$(2).spef,$(call check_export_base,$(1),$(2)).spef)
CHECK_SOURCE = $(if $(filter-out eco final,$(CHECK_TILE_STAGE) $(CHECK_TOP_STAGE)),estimate from the tile's $(CHECK_TILE_STAGE) and the top's $(CHECK_TOP_STAGE) stage,extracted parasitics)

CHECK_TILE_SPEF ?= $(call check_spef,ewu_tile,$(CHECK_TILE_STAGE))
CHECK_TOP_SPEF ?= $(call check_spef,ewu_top,$(CHECK_TOP_STAGE))
CHECK_FLAT = EWU_CHECK_TILE_NETLIST=$(call check_netlist,ewu_tile,$(CHECK_TILE_STAGE)) \
    EWU_CHECK_TOP_NETLIST=$(call check_netlist,ewu_top,$(CHECK_TOP_STAGE)) \
    EWU_CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) EWU_CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
    EWU_CHECK_SOURCE="$(CHECK_SOURCE)"

# Flat timing reads the netlists as named here, so that both can be pointed at a copy of the layouts.
CHECK_TILE_NETLIST ?= $(call check_netlist,ewu_tile,$(CHECK_TILE_STAGE))
CHECK_TOP_NETLIST ?= $(call check_netlist,ewu_top,$(CHECK_TOP_STAGE))
CHECK_FLAT_TIMING = env EWU_CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) EWU_CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    EWU_CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) EWU_CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) EWU_CHECK_SOURCE="$(CHECK_SOURCE)"

# export a level: $(call check_export,LEVEL,STAGE,DATABASE)
check_export = env EWU_CHECK_LEVEL=$(1) EWU_CHECK_STAGE=$(2) EWU_CHECK_DB=$(3) \
    EWU_CHECK_OUTPUT=$(call check_export_base,$(1),$(2)) $(CHECK_OPENROAD) scripts/checks/export.tcl \
    | grep --line-buffered -E '^(export|  )'

# export a level for flat timing only where its stage has no extraction
check_flat_export = $(if $(call check_routed,$(2)),,$(call check_export,$(1),$(2),$(3)))

# check a floorplan: $(call check_floorplan,LEVEL,DATABASE,PARTS)
check_floorplan_run = env EWU_CHECK_LEVEL=$(1) EWU_CHECK_DB=$(2) $(if $(3),EWU_CHECK_NAME=check-utilization EWU_CHECK_PARTS="$(3)") \
    $(CHECK_OPENROAD) scripts/checks/floorplan.tcl
check_floorplan = $(call check_floorplan_run,$(1),$(2),$(3)) | grep --line-buffered -E '^(check-|  )'

# require the tools: $(call check_tools,TARGET,TOOLS)
check_tools = for tool in $(2); do command -v $$tool >/dev/null || { echo "$(1): FAIL ($$tool is not installed)"; exit 1; }; done

# require clock trees at both levels
check_need_trees = if [[ -z "$(call check_tree,$(CHECK_TILE_STAGE))" || -z "$(call check_tree,$(CHECK_TOP_STAGE))" ]]; then \
    echo "$(1): FAIL (needs a clock tree at both levels, and the latest databases are the tile's $(or $(CHECK_TILE_STAGE),none) and the top's $(or $(CHECK_TOP_STAGE),none))"; \
    exit 1; fi

.PHONY: check-ci check-floorplan check-utilization check-slvt check-clock check-flat-timing check-scan-shift check-reset-x check-all
.PHONY: check-floorplan-selftest check-utilization-selftest check-slvt-selftest check-clock-selftest
.PHONY: check-flat-timing-selftest check-scan-shift-selftest check-reset-x-selftest check-selftest

# check the placed tile in CI
check-ci: build/ewu_tile/place.odb
	@$(call check_tools,check-ci,openroad)
	@$(call check_floorplan,ewu_tile,build/ewu_tile/place.odb)

# check both placed levels
check-floorplan:
	@$(call check_tools,check-floorplan,openroad)
	@status=0; \
	$(call check_floorplan,ewu_tile,$(CHECK_FLOORPLAN_TILE_DB)) || status=1; \
	if [[ -f $(CHECK_FLOORPLAN_TOP_DB) ]]; then \
	    $(call check_floorplan,ewu_top,$(CHECK_FLOORPLAN_TOP_DB)) || status=1; \
	else \
	    echo "check-floorplan ewu_top: not run, $(CHECK_FLOORPLAN_TOP_DB) is not built yet"; \
	fi; \
	exit $$status

check-utilization:
	@$(call check_tools,check-utilization,openroad)
	@$(call check_floorplan,ewu_tile,$(CHECK_TILE_DB),outline)

check-slvt:
	@$(call check_tools,check-slvt,openroad)
	@env EWU_CHECK_TILE_DB=$(CHECK_TILE_DB) EWU_CHECK_TOP_DB=$(CHECK_TOP_DB) \
	    $(CHECK_OPENROAD) scripts/checks/slvt.tcl | grep --line-buffered -E '^(check-|  )'

check-clock:
	@$(call check_tools,check-clock,openroad sta)
	@$(call check_need_trees,check-clock)
	@$(call check_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@$(call check_export,ewu_top,$(CHECK_TOP_STAGE),$(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/clock
	@status=0; for corner in ss ff; do \
	    env $(CHECK_FLAT) EWU_CHECK_CORNER=$$corner EWU_CHECK_REPORT=$(CHECKS)/clock/$$corner.txt \
	        $(CHECK_STA) scripts/checks/clock.tcl | grep --line-buffered -E '^(check-|  )' || status=1; \
	done; exit $$status

# Flat timing runs at both corners in both modes, and each run is a check of its own.
check-flat-timing:
	@$(call check_tools,check-flat-timing,openroad sta)
	@$(call check_need_trees,check-flat-timing)
	@$(call check_flat_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@$(call check_flat_export,ewu_top,$(CHECK_TOP_STAGE),$(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/*.rpt
	@failed=""; for corner in ss ff; do for mode in func shift; do \
	    $(CHECK_FLAT_TIMING) EWU_CHECK_CORNER=$$corner EWU_CHECK_MODE=$$mode \
	        EWU_CHECK_REPORT=$(CHECKS)/flat_timing/$${corner}_$$mode.rpt \
	        $(CHECK_STA) scripts/checks/flat_timing.tcl | grep --line-buffered -E '^(check-|  )' || failed="$$failed $${corner}_$$mode"; \
	done; done; \
	if [[ -n "$$failed" ]]; then echo "check-flat-timing: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-flat-timing: PASS"

# shift the tile, then the flat top
check-scan-shift:
	@$(call check_tools,check-scan-shift,openroad iverilog vvp python3)
	@$(call check_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@python3 scripts/checks/scan_shift.py --level ewu_tile --netlist $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).v \
	    --chains $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).chains --work $(CHECKS)/scan_shift/ewu_tile
	@$(call check_export,ewu_top,$(CHECK_TOP_STAGE),$(CHECK_TOP_DB))
	@python3 scripts/checks/scan_shift.py --level ewu_top --netlist $(call check_export_base,ewu_top,$(CHECK_TOP_STAGE)).v \
	    --netlist $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).v \
	    --chains $(call check_export_base,ewu_top,$(CHECK_TOP_STAGE)).chains \
	    --tile-chains $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).chains --work $(CHECKS)/scan_shift/ewu_top

check-reset-x:
	@$(call check_tools,check-reset-x,iverilog vvp python3)
	@python3 scripts/checks/reset_x.py --work $(CHECKS)/reset_x

# Every check runs, so that the first failure does not hide the others.
CHECK_ALL := check-floorplan check-slvt check-clock check-flat-timing check-scan-shift check-reset-x check-utilization
check-all:
	@failed=""; \
	for target in $(CHECK_ALL); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "check-all: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-all: PASS"

# self-tests on bad inputs
SELFTEST := $(CHECKS)/selftest

check-floorplan-selftest:
	@env EWU_CHECK_LEVEL=ewu_tile EWU_MUTATION=pin_south EWU_CHECK_DB=$(CHECK_FLOORPLAN_TILE_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/floorplan/tile_pin_south.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'north_op_in\[5\] is on the south edge' $(SELFTEST)/floorplan/tile_pin_south.log -- \
	    $(call check_floorplan_run,ewu_tile,$(SELFTEST)/floorplan/tile_pin_south.odb)
	@env EWU_CHECK_LEVEL=ewu_tile EWU_MUTATION=chain_cut EWU_CHECK_DB=$(CHECK_FLOORPLAN_TILE_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/floorplan/tile_chain_cut.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'chain 2 .* is cut' $(SELFTEST)/floorplan/tile_chain_cut.log -- \
	    $(call check_floorplan_run,ewu_tile,$(SELFTEST)/floorplan/tile_chain_cut.odb)
	@env EWU_CHECK_LEVEL=ewu_top EWU_MUTATION=tile_mirrored EWU_CHECK_DB=$(CHECK_FLOORPLAN_TOP_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/floorplan/top_tile_mirrored.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'u_tile_c1_r3 is placed MX' $(SELFTEST)/floorplan/top_tile_mirrored.log -- \
	    $(call check_floorplan_run,ewu_top,$(SELFTEST)/floorplan/top_tile_mirrored.odb)

check-utilization-selftest:
	@env EWU_CHECK_LEVEL=ewu_tile EWU_MUTATION=wide EWU_CHECK_DB=$(CHECK_TILE_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/utilization/tile_wide.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'not about 3:2' $(SELFTEST)/utilization/tile_wide.log -- \
	    $(call check_floorplan_run,ewu_tile,$(SELFTEST)/utilization/tile_wide.odb,outline)
	@env EWU_CHECK_LEVEL=ewu_tile EWU_MUTATION=narrow EWU_CHECK_DB=$(CHECK_TILE_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/utilization/tile_narrow.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'differs from the frozen' $(SELFTEST)/utilization/tile_narrow.log -- \
	    $(call check_floorplan_run,ewu_tile,$(SELFTEST)/utilization/tile_narrow.odb,outline)

check-slvt-selftest:
	@env EWU_CHECK_LEVEL=ewu_tile EWU_MUTATION=slvt EWU_CHECK_DB=$(CHECK_TILE_DB) \
	    EWU_CHECK_OUTPUT=$(SELFTEST)/slvt/tile_slvt.odb $(CHECK_OPENROAD) scripts/checks/mutate.tcl | grep --line-buffered -E '^(bad|  )'
	@$(CHECK_EXPECT) 'ewu_tile has .* SLVT cells, over 28%' $(SELFTEST)/slvt/tile_slvt.log -- \
	    env EWU_CHECK_TILE_DB=$(SELFTEST)/slvt/tile_slvt.odb EWU_CHECK_TOP_DB=$(CHECK_TOP_DB) \
	    $(CHECK_OPENROAD) scripts/checks/slvt.tcl

# The fabric clock passes on a good layout, so its tree is slowed for the bad input.
check-clock-selftest:
	@$(call check_need_trees,check-clock-selftest)
	@$(call check_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@$(call check_export,ewu_top,$(CHECK_TOP_STAGE),$(CHECK_TOP_DB))
	@python3 scripts/checks/bad_inputs.py slow-nets $(call check_spef,ewu_top,$(CHECK_TOP_STAGE)) \
	    $(SELFTEST)/clock/top_slow_fabric_clk.spef fabric_clk 2000
	@$(CHECK_EXPECT) 'fabric_clk (insertion delay|skew) .* is over' $(SELFTEST)/clock/ss.log -- \
	    env $(CHECK_FLAT) EWU_CHECK_TOP_SPEF=$(SELFTEST)/clock/top_slow_fabric_clk.spef EWU_CHECK_CORNER=ss \
	    EWU_CHECK_REPORT=$(SELFTEST)/clock/ss.txt $(CHECK_STA) scripts/checks/clock.tcl

# make every net of the tile three times heavier
check-flat-timing-selftest:
	@$(call check_need_trees,check-flat-timing-selftest)
	@$(call check_flat_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@$(call check_flat_export,ewu_top,$(CHECK_TOP_STAGE),$(CHECK_TOP_DB))
	@python3 scripts/checks/bad_inputs.py heavy-nets $(CHECK_TILE_SPEF) $(SELFTEST)/flat_timing/tile_heavy.spef . 3
	@$(CHECK_EXPECT) 'setup slack .* \(inside the tile\)' $(SELFTEST)/flat_timing/ss_func.log -- \
	    $(CHECK_FLAT_TIMING) EWU_CHECK_TILE_SPEF=$(SELFTEST)/flat_timing/tile_heavy.spef \
	    EWU_CHECK_CORNER=ss EWU_CHECK_MODE=func EWU_CHECK_REPORT=$(SELFTEST)/flat_timing/ss_func.rpt \
	    $(CHECK_STA) scripts/checks/flat_timing.tcl

check-scan-shift-selftest:
	@$(call check_export,ewu_tile,$(CHECK_TILE_STAGE),$(CHECK_TILE_DB))
	@python3 scripts/checks/bad_inputs.py cut-chain $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).v \
	    $(SELFTEST)/scan_shift/ewu_tile_cut.v
	@$(CHECK_EXPECT) 'chain [0-3] .*(never comes out|comes out after)' $(SELFTEST)/scan_shift/ewu_tile.log -- \
	    python3 scripts/checks/scan_shift.py --level ewu_tile --netlist $(SELFTEST)/scan_shift/ewu_tile_cut.v \
	    --chains $(call check_export_base,ewu_tile,$(CHECK_TILE_STAGE)).chains --work $(SELFTEST)/scan_shift/work

check-reset-x-selftest:
	@python3 scripts/checks/bad_inputs.py open-fifo-reset rtl $(SELFTEST)/reset_x/rtl
	@$(CHECK_EXPECT) 'unknown m_axis_tvalid' $(SELFTEST)/reset_x/reset_x.log -- \
	    python3 scripts/checks/reset_x.py --rtl $(SELFTEST)/reset_x/rtl --work $(SELFTEST)/reset_x/work

CHECK_SELFTESTS := check-floorplan-selftest check-utilization-selftest check-slvt-selftest check-clock-selftest \
    check-flat-timing-selftest check-scan-shift-selftest check-reset-x-selftest
check-selftest:
	@failed=""; \
	for target in $(CHECK_SELFTESTS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [[ -n "$$failed" ]]; then echo "check-selftest: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-selftest: PASS"
