# ============================================================================
# Makefile
# krill_ofe physical flow from RTL to GDS
# ============================================================================

DESIGN    := krill_ofe
BUILD     := build/$(DESIGN)
THREADS   ?= 8
OPENROAD  ?= openroad
YOSYS     ?= yosys
KLAYOUT   ?= klayout
PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SDC_FILE  ?= constraints/$(DESIGN)_func.sdc

# RTL in the order of design.json, or the package first until it exists
RTL_FILES ?= $(shell if [ -f design.json ]; then \
                 python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
               else \
                 echo rtl/ofe_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/ofe_pkg.sv$$'); \
               fi)

COMMON    := flow/common.tcl flow/krill_ofe/setup.tcl
export SDC_FILE

.PHONY: synth floorplan place cts grt route eco final views route-picture picture ci-flow ci-check \
        check-floorplan check-floorplan-fault clean-flow

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# A stage runs only when the content hash of its inputs differs from the one
# recorded by its last good run, or its output is missing.
#   $(1) stage name, $(2) input files, $(3) output file, $(4) command
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/hash $(BUILD)/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(BUILD)/hash/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(BUILD)/hash/$(1); \
	  start=$$(date +%s); \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	  if ! $(4) > $(BUILD)/logs/$(1).log 2>&1; then \
	    tail -30 $(BUILD)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  echo "$$hash" > $(BUILD)/hash/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(call run_stage,synth,$(RTL_FILES) flow/scripts/synth.tcl $(COMMON),$(BUILD)/synth.v,\
	  env SYNTH_FILES="$(RTL_FILES)" $(YOSYS) -c flow/scripts/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD)/synth.v $(SDC_FILE) flow/scripts/floorplan.tcl \
	  flow/krill_ofe/floorplan.tcl flow/krill_ofe/pdn.tcl $(COMMON),$(BUILD)/floorplan.odb,\
	  $(OPENROAD_RUN) flow/scripts/floorplan.tcl)

place: floorplan
	$(call run_stage,place,$(BUILD)/floorplan.odb $(SDC_FILE) flow/scripts/place.tcl flow/krill_ofe/reset.tcl $(COMMON),\
	  $(BUILD)/place.odb,$(OPENROAD_RUN) flow/scripts/place.tcl)

cts: place
	$(call run_stage,cts,$(BUILD)/place.odb $(SDC_FILE) flow/scripts/cts.tcl \
	  flow/krill_ofe/clock.tcl $(COMMON),$(BUILD)/cts.odb,$(OPENROAD_RUN) flow/scripts/cts.tcl)

grt: cts
	$(call run_stage,grt,$(BUILD)/cts.odb $(SDC_FILE) flow/scripts/grt.tcl $(COMMON),\
	  $(BUILD)/grt.odb,$(OPENROAD_RUN) flow/scripts/grt.tcl)

route: grt
	$(call run_stage,route,$(BUILD)/grt.odb $(SDC_FILE) flow/scripts/route.tcl $(COMMON),\
	  $(BUILD)/route.odb,$(OPENROAD_RUN) flow/scripts/route.tcl)

eco: route
	$(call run_stage,eco,$(BUILD)/route.odb $(SDC_FILE) flow/scripts/eco.tcl $(COMMON),\
	  $(BUILD)/eco.odb,$(OPENROAD_RUN) flow/scripts/eco.tcl)

final: eco
	$(call run_stage,final,$(BUILD)/eco.odb $(SDC_FILE) flow/scripts/final.tcl $(COMMON),\
	  $(BUILD)/final.odb,$(OPENROAD_RUN) flow/scripts/final.tcl)
	$(call run_stage,gds,$(BUILD)/final.def flow/scripts/gds.py,$(BUILD)/final.gds,\
	  $(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd build=$(BUILD))

# Hand-off views: the abstract and a SPEF for each corner first, then a
# Liberty model for each corner and an SDC for each mode, each in a session
# of its own.
VIEWS      := $(BUILD)/views
VIEW_DEPS  := $(BUILD)/final.odb flow/scripts/views.tcl $(COMMON) $(wildcard constraints/*.sdc)
VIEW_RUN    = env VIEW=$(1) $(OPENROAD_RUN) flow/scripts/views.tcl

views: final
	$(call run_stage,abstract,$(BUILD)/final.odb flow/scripts/views.tcl $(COMMON),\
	  $(VIEWS)/$(DESIGN)_fast.spef,$(call VIEW_RUN,abstract))
	$(call run_stage,slow,$(VIEWS)/$(DESIGN)_slow.spef $(VIEW_DEPS),$(VIEWS)/$(DESIGN)_slow.lib,$(call VIEW_RUN,slow))
	$(call run_stage,typ,$(VIEWS)/$(DESIGN)_typ.spef $(VIEW_DEPS),$(VIEWS)/$(DESIGN)_typ.lib,$(call VIEW_RUN,typ))
	$(call run_stage,fast,$(VIEWS)/$(DESIGN)_fast.spef $(VIEW_DEPS),$(VIEWS)/$(DESIGN)_fast.lib,$(call VIEW_RUN,fast))
	$(call run_stage,sdc_func,$(VIEW_DEPS),$(VIEWS)/$(DESIGN)_func.sdc,$(call VIEW_RUN,sdc_func))
	$(call run_stage,sdc_mbist,$(VIEW_DEPS),$(VIEWS)/$(DESIGN)_mbist.sdc,$(call VIEW_RUN,sdc_mbist))
	$(call run_stage,sdc_shift,$(VIEW_DEPS),$(VIEWS)/$(DESIGN)_shift.sdc,$(call VIEW_RUN,sdc_shift))
	cp $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final_power.v $(VIEWS)/

route-picture: final
	$(call run_stage,route_picture,$(BUILD)/final.def flow/scripts/picture.py,$(BUILD)/reports/route.png,\
	  $(PYTHON) flow/scripts/picture.py $(BUILD)/final.def $(BUILD)/reports/route.png routed)
	@mkdir -p runs
	cp $(BUILD)/reports/route.png runs/route.png

picture: place
	$(call run_stage,picture,$(BUILD)/place.odb flow/scripts/picture.py flow/scripts/picture.tcl,\
	  $(BUILD)/reports/place.png,\
	  sh -c '$(OPENROAD_RUN) flow/scripts/picture.tcl && $(PYTHON) flow/scripts/picture.py $(BUILD)/place.def $(BUILD)/reports/place.png')
	@mkdir -p runs
	cp $(BUILD)/reports/place.png runs/place.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: place
	$(OPENROAD_RUN) flow/check_floorplan.tcl

# The fault is a copy of the placed database with one macro rotated; the
# check must reject it.
check-floorplan-fault: place
	$(OPENROAD_RUN) flow/scripts/rotate_macro.tcl
	@if env CHECK_DB=$(BUILD)/fault/place.odb $(OPENROAD_RUN) flow/check_floorplan.tcl \
	      > $(BUILD)/logs/check_floorplan_fault.log 2>&1; then \
	  cat $(BUILD)/logs/check_floorplan_fault.log; \
	  echo "check-floorplan-fault: the rotated macro was NOT caught"; exit 1; \
	fi
	@grep -E "^FAIL" $(BUILD)/logs/check_floorplan_fault.log
	@if ! grep -qE "^FAIL  orientation" $(BUILD)/logs/check_floorplan_fault.log; then \
	  echo "check-floorplan-fault: the check failed, but not on the rotated macro"; exit 1; \
	fi
	@echo "check-floorplan-fault: the rotated macro was caught"

ci-check: place
	$(OPENROAD_RUN) flow/scripts/ci_check.tcl

ci-flow: synth floorplan place ci-check check-floorplan

clean-flow:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off from a clean checkout: every stage to the GDS, the
# sign-off command, the power of the other load windows, then the project's
# own checks. Each runs even when one before it failed, and all must pass.
include scripts/checks.mk

.PHONY: signoff
signoff: final views
	@status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) --no-print-directory power-windows || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
