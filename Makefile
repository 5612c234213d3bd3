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
#   $(5), where given, holds the logs and hashes instead of $(BUILD).
define run_stage
	@mkdir -p $(or $(5),$(BUILD))/logs $(or $(5),$(BUILD))/hash $(or $(5),$(BUILD))/reports
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(or $(5),$(BUILD))/hash/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(or $(5),$(BUILD))/hash/$(1); \
	  start=$$(date +%s); \
	  echo "$(1): running, log in $(or $(5),$(BUILD))/logs/$(1).log"; \
	  if ! $(4) > $(or $(5),$(BUILD))/logs/$(1).log 2>&1; then \
	    tail -30 $(or $(5),$(BUILD))/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	  echo "$$hash" > $(or $(5),$(BUILD))/hash/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(or $(5),$(BUILD))/logs/$(1).time; \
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
	$(call run_stage,place,$(BUILD)/floorplan.odb $(SDC_FILE) flow/scripts/place.tcl flow/krill_ofe/reset.tcl \
	  flow/krill_ofe/mirroring.tcl flow/krill_ofe/release_mirrored.txt $(COMMON),\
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

# ----------------------------------------------------------------------------
# ECO 1 (release 1.2)
# ----------------------------------------------------------------------------
# The patched copy holds the RTL, bench, scripts and constraints with the
# patches of eco/eco1 applied; the checkout is never patched. Its flow runs
# inside the copy, so that the stage scripts are the released ones, and its
# database starts from release 1.1's final database.
ECO1          := build/eco1
ECO1_BUILD    := $(ECO1)/build/$(DESIGN)
ECO1_PATCHES  := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES  := $(RTL_FILES) tb/krill_ofe_tb.sv design.json $(wildcard flow/*.tcl flow/*/*.tcl flow/scripts/*) \
                 $(wildcard constraints/*.sdc)
ECO1_RTL       = $(addprefix $(ECO1)/,$(RTL_FILES))
ECO1_VIEWS    := $(ECO1_BUILD)/views
ECO1_VIEW_DEPS = $(ECO1_BUILD)/final.odb $(ECO1)/flow/scripts/views.tcl $(wildcard constraints/*.sdc)
ECO1_VIEW_RUN  = sh -c 'cd $(ECO1) && env VIEW=$(1) $(OPENROAD_RUN) flow/scripts/views.tcl'
ECO_STEPS     := flow/krill_ofe/eco_steps.tcl flow/krill_ofe/eco_opens.py
ECO_PATCH     := flow/krill_ofe/eco_patch.tcl

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-views eco1-picture

eco1-src:
	$(call run_stage,eco1_src,$(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1/design.py,$(ECO1)/design.json,\
	  sh -c 'rm -rf $(ECO1)/rtl $(ECO1)/tb $(ECO1)/flow $(ECO1)/constraints && \
	         cp -r rtl tb flow constraints $(ECO1)/ && \
	         for patch_file in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1) -i $(CURDIR)/$$patch_file || exit 1; done && \
	         python3 eco/eco1/design.py design.json $(ECO1) > $(ECO1)/design.json',$(ECO1_BUILD))

eco1-synth: eco1-src
	$(call run_stage,eco1_synth,$(ECO1_RTL) $(ECO1)/flow/scripts/synth.tcl,$(ECO1_BUILD)/synth.v,\
	  sh -c 'cd $(ECO1) && env SYNTH_FILES="$(RTL_FILES)" $(YOSYS) -c flow/scripts/synth.tcl',$(ECO1_BUILD))

# The functional ECO on release 1.1's routed database: the registers whose
# next state changes, the new registers' cones mapped again, the read
# correction and the patch list, then the ECO itself, and the released
# repair rounds, final stage and GDS inside the copy.

eco1: final eco1-synth
	$(call run_stage,eco1_diff,$(RTL_FILES) $(ECO1_RTL) flow/krill_ofe/eco1_diff.tcl flow/krill_ofe/eco1_diff.py $(COMMON),\
	  $(ECO1_BUILD)/eco1_changed.txt,sh -c 'env ECO_RELEASED="$(RTL_FILES)" ECO_PATCHED="$(ECO1_RTL)" \
	    ECO_TARGET=$(ECO1_BUILD) $(YOSYS) -c flow/krill_ofe/eco1_diff.tcl && \
	    python3 flow/krill_ofe/eco1_diff.py $(ECO1_BUILD)/diff_released.json $(ECO1_BUILD)/diff_patched.json \
	      $(ECO1_BUILD)/eco1_changed.txt',$(ECO1_BUILD))
	$(call run_stage,eco1_cones,$(BUILD)/synth.v $(ECO1_BUILD)/synth.v flow/krill_ofe/eco1_patch.py \
	  flow/krill_ofe/eco1_cones.tcl $(COMMON),$(ECO1_BUILD)/eco1_cones_mapped.v,\
	  sh -c 'python3 flow/krill_ofe/eco1_patch.py cones $(BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/eco1_cones.v && \
	    env ECO_TARGET=$(ECO1_BUILD) $(YOSYS) -c flow/krill_ofe/eco1_cones.tcl',$(ECO1_BUILD))
	$(call run_stage,eco1_correction,eco/eco1/read_correction.sv flow/krill_ofe/eco1_correction.tcl $(COMMON),\
	  $(ECO1_BUILD)/read_correction.v,env ECO_TARGET=$(ECO1_BUILD) $(YOSYS) -c flow/krill_ofe/eco1_correction.tcl,$(ECO1_BUILD))
	$(call run_stage,eco1_patch,$(BUILD)/synth.v $(ECO1_BUILD)/synth.v $(ECO1_BUILD)/eco1_cones_mapped.v \
	  $(ECO1_BUILD)/read_correction.v $(ECO1_BUILD)/eco1_changed.txt flow/krill_ofe/eco1_patch.py,\
	  $(ECO1_BUILD)/eco1_patch.tcl,python3 flow/krill_ofe/eco1_patch.py patch $(BUILD)/synth.v $(ECO1_BUILD)/synth.v \
	    $(ECO1_BUILD)/eco1_cones_mapped.v $(ECO1_BUILD)/read_correction.v $(ECO1_BUILD)/eco1_changed.txt \
	    $(ECO1_BUILD)/eco1_patch.tcl,$(ECO1_BUILD))
	$(call run_stage,eco1,$(BUILD)/final.odb $(ECO1_BUILD)/eco1_patch.tcl flow/krill_ofe/eco1.tcl $(ECO_STEPS) $(ECO_PATCH) \
	  $(SDC_FILE) $(COMMON),\
	  $(ECO1_BUILD)/route.odb,env ECO_SOURCE=$(BUILD) ECO_TARGET=$(ECO1_BUILD) $(OPENROAD_RUN) flow/krill_ofe/eco1.tcl,$(ECO1_BUILD))
	$(call run_stage,eco1_rounds,$(ECO1_BUILD)/route.odb $(ECO1)/flow/scripts/eco.tcl,$(ECO1_BUILD)/eco.odb,\
	  sh -c 'cd $(ECO1) && $(OPENROAD_RUN) flow/scripts/eco.tcl',$(ECO1_BUILD))

eco1-final: eco1
	$(call run_stage,eco1_final,$(ECO1_BUILD)/eco.odb $(ECO1)/flow/scripts/final.tcl,$(ECO1_BUILD)/final.odb,\
	  sh -c 'cd $(ECO1) && $(OPENROAD_RUN) flow/scripts/final.tcl',$(ECO1_BUILD))
	$(call run_stage,eco1_gds,$(ECO1_BUILD)/final.def flow/scripts/gds.py,$(ECO1_BUILD)/final.gds,\
	  $(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd build=$(ECO1_BUILD),$(ECO1_BUILD))

eco1-views: eco1-final
	$(call run_stage,eco1_abstract,$(ECO1_BUILD)/final.odb $(ECO1)/flow/scripts/views.tcl,\
	  $(ECO1_VIEWS)/$(DESIGN)_fast.spef,$(call ECO1_VIEW_RUN,abstract),$(ECO1_BUILD))
	$(call run_stage,eco1_slow,$(ECO1_VIEWS)/$(DESIGN)_slow.spef $(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_slow.lib,\
	  $(call ECO1_VIEW_RUN,slow),$(ECO1_BUILD))
	$(call run_stage,eco1_typ,$(ECO1_VIEWS)/$(DESIGN)_typ.spef $(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_typ.lib,\
	  $(call ECO1_VIEW_RUN,typ),$(ECO1_BUILD))
	$(call run_stage,eco1_fast,$(ECO1_VIEWS)/$(DESIGN)_fast.spef $(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_fast.lib,\
	  $(call ECO1_VIEW_RUN,fast),$(ECO1_BUILD))
	$(call run_stage,eco1_sdc_func,$(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_func.sdc,$(call ECO1_VIEW_RUN,sdc_func),$(ECO1_BUILD))
	$(call run_stage,eco1_sdc_mbist,$(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_mbist.sdc,$(call ECO1_VIEW_RUN,sdc_mbist),$(ECO1_BUILD))
	$(call run_stage,eco1_sdc_shift,$(ECO1_VIEW_DEPS),$(ECO1_VIEWS)/$(DESIGN)_shift.sdc,$(call ECO1_VIEW_RUN,sdc_shift),$(ECO1_BUILD))
	cp $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final_power.v $(ECO1_VIEWS)/


eco1-picture: eco1-final
	$(call run_stage,eco1_picture,$(ECO1_BUILD)/final.def flow/krill_ofe/eco1_picture.py flow/scripts/picture.py,\
	  $(ECO1_BUILD)/reports/eco1.png,\
	  $(PYTHON) flow/krill_ofe/eco1_picture.py $(ECO1_BUILD)/final.def $(ECO1_BUILD)/reports/eco1.png,$(ECO1_BUILD))
	@mkdir -p runs
	cp $(ECO1_BUILD)/reports/eco1.png runs/eco1.png

# ----------------------------------------------------------------------------
# ECO 2 (release 1.3)
# ----------------------------------------------------------------------------
# Spare clusters on release 1.2's final database. ECO 2 changes no RTL, so
# its copy holds the checkout's flow scripts and constraints only, for the
# released final stage and views.
ECO2          := build/eco2
ECO2_BUILD    := $(ECO2)/build/$(DESIGN)
ECO2_VIEWS    := $(ECO2_BUILD)/views
ECO2_VIEW_DEPS = $(ECO2_BUILD)/final.odb $(ECO2)/flow/scripts/views.tcl $(wildcard constraints/*.sdc)
ECO2_VIEW_RUN  = sh -c 'cd $(ECO2) && env VIEW=$(1) $(OPENROAD_RUN) flow/scripts/views.tcl'
KIT_LEFS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(foreach master,512x64 256x64 256x32,\
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(master)_c2_bm_bist.lef)

.PHONY: eco2-src eco2 eco2-final eco2-views eco2-picture

eco2-src:
	$(call run_stage,eco2_src,$(wildcard flow/*.tcl flow/*/*.tcl flow/scripts/*) $(wildcard constraints/*.sdc),\
	  $(ECO2)/flow/scripts/final.tcl,\
	  sh -c 'rm -rf $(ECO2)/flow $(ECO2)/constraints && cp -r flow constraints $(ECO2)/',$(ECO2_BUILD))

eco2: eco1-final
	$(call run_stage,eco2_sites,$(ECO1_BUILD)/final.def flow/krill_ofe/eco2_sites.py,$(ECO2_BUILD)/eco2_sites.tcl,\
	  python3 flow/krill_ofe/eco2_sites.py $(ECO1_BUILD)/final.def $(ECO2_BUILD)/eco2_sites.tcl $(KIT_LEFS),$(ECO2_BUILD))
	$(call run_stage,eco2,$(ECO1_BUILD)/final.odb $(ECO2_BUILD)/eco2_sites.tcl flow/krill_ofe/eco2.tcl $(ECO_STEPS) \
	  $(COMMON),$(ECO2_BUILD)/eco.odb,\
	  env ECO_SOURCE=$(ECO1_BUILD) ECO_TARGET=$(ECO2_BUILD) $(OPENROAD_RUN) flow/krill_ofe/eco2.tcl,$(ECO2_BUILD))

eco2-final: eco2 eco2-src
	$(call run_stage,eco2_final,$(ECO2_BUILD)/eco.odb $(ECO2)/flow/scripts/final.tcl,$(ECO2_BUILD)/final.odb,\
	  sh -c 'cd $(ECO2) && $(OPENROAD_RUN) flow/scripts/final.tcl',$(ECO2_BUILD))
	$(call run_stage,eco2_gds,$(ECO2_BUILD)/final.def flow/scripts/gds.py,$(ECO2_BUILD)/final.gds,\
	  $(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd build=$(ECO2_BUILD),$(ECO2_BUILD))

eco2-views: eco2-final
	$(call run_stage,eco2_abstract,$(ECO2_BUILD)/final.odb $(ECO2)/flow/scripts/views.tcl,\
	  $(ECO2_VIEWS)/$(DESIGN)_fast.spef,$(call ECO2_VIEW_RUN,abstract),$(ECO2_BUILD))
	$(call run_stage,eco2_slow,$(ECO2_VIEWS)/$(DESIGN)_slow.spef $(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_slow.lib,\
	  $(call ECO2_VIEW_RUN,slow),$(ECO2_BUILD))
	$(call run_stage,eco2_typ,$(ECO2_VIEWS)/$(DESIGN)_typ.spef $(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_typ.lib,\
	  $(call ECO2_VIEW_RUN,typ),$(ECO2_BUILD))
	$(call run_stage,eco2_fast,$(ECO2_VIEWS)/$(DESIGN)_fast.spef $(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_fast.lib,\
	  $(call ECO2_VIEW_RUN,fast),$(ECO2_BUILD))
	$(call run_stage,eco2_sdc_func,$(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_func.sdc,$(call ECO2_VIEW_RUN,sdc_func),$(ECO2_BUILD))
	$(call run_stage,eco2_sdc_mbist,$(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_mbist.sdc,$(call ECO2_VIEW_RUN,sdc_mbist),$(ECO2_BUILD))
	$(call run_stage,eco2_sdc_shift,$(ECO2_VIEW_DEPS),$(ECO2_VIEWS)/$(DESIGN)_shift.sdc,$(call ECO2_VIEW_RUN,sdc_shift),$(ECO2_BUILD))
	cp $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final_power.v $(ECO2_VIEWS)/

eco2-picture: eco2-final
	$(call run_stage,eco2_picture,$(ECO2_BUILD)/final.def flow/krill_ofe/eco2_picture.py flow/scripts/picture.py,\
	  $(ECO2_BUILD)/reports/eco2.png,\
	  $(PYTHON) flow/krill_ofe/eco2_picture.py $(ECO2_BUILD)/final.def $(ECO2_BUILD)/reports/eco2.png,$(ECO2_BUILD))
	@mkdir -p runs
	cp $(ECO2_BUILD)/reports/eco2.png runs/eco2.png

# ----------------------------------------------------------------------------
# ECO 3 (release 1.4)
# ----------------------------------------------------------------------------
# ECO 1's patches and then eco/eco3's go into a copy of their own. The
# registers whose next state changes from release 1.3 take new cones from the
# copy's synthesis, on release 1.3's final database, and the final stage and
# views run inside the copy.
ECO3          := build/eco3
ECO3_BUILD    := $(ECO3)/build/$(DESIGN)
ECO3_PATCHES  := $(ECO1_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_RTL       = $(addprefix $(ECO3)/,$(RTL_FILES))
ECO3_VIEWS    := $(ECO3_BUILD)/views
ECO3_VIEW_DEPS = $(ECO3_BUILD)/final.odb $(ECO3)/flow/scripts/views.tcl $(wildcard constraints/*.sdc)
ECO3_VIEW_RUN  = sh -c 'cd $(ECO3) && env VIEW=$(1) $(OPENROAD_RUN) flow/scripts/views.tcl'

.PHONY: eco3-src eco3-synth eco3 eco3-final eco3-views eco3-picture

eco3-src:
	$(call run_stage,eco3_src,$(ECO3_PATCHES) $(ECO1_SOURCES) eco/eco3/design.py,$(ECO3)/design.json,\
	  sh -c 'rm -rf $(ECO3)/rtl $(ECO3)/tb $(ECO3)/flow $(ECO3)/constraints && \
	         cp -r rtl tb flow constraints $(ECO3)/ && \
	         for patch_file in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO3) -i $(CURDIR)/$$patch_file || exit 1; done && \
	         python3 eco/eco3/design.py design.json $(ECO3) > $(ECO3)/design.json',$(ECO3_BUILD))

eco3-synth: eco3-src
	$(call run_stage,eco3_synth,$(ECO3_RTL) $(ECO3)/flow/scripts/synth.tcl,$(ECO3_BUILD)/synth.v,\
	  sh -c 'cd $(ECO3) && env SYNTH_FILES="$(RTL_FILES)" $(YOSYS) -c flow/scripts/synth.tcl',$(ECO3_BUILD))

# The register diff compares release 1.3's RTL (ECO 1's copy) with the copy's,
# and the cones are cut against release 1.3's final netlist, whose names are
# the database's.
eco3: eco2-final eco1-src eco3-synth
	$(call run_stage,eco3_diff,$(ECO1_RTL) $(ECO3_RTL) flow/krill_ofe/eco1_diff.tcl flow/krill_ofe/eco1_diff.py $(COMMON),\
	  $(ECO3_BUILD)/eco3_changed.txt,sh -c 'env ECO_RELEASED="$(ECO1_RTL)" ECO_PATCHED="$(ECO3_RTL)" \
	    ECO_TARGET=$(ECO3_BUILD) $(YOSYS) -c flow/krill_ofe/eco1_diff.tcl && \
	    python3 flow/krill_ofe/eco1_diff.py $(ECO3_BUILD)/diff_released.json $(ECO3_BUILD)/diff_patched.json \
	      $(ECO3_BUILD)/eco3_changed.txt',$(ECO3_BUILD))
	$(call run_stage,eco3_cones,$(ECO2_BUILD)/final.v $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/eco3_changed.txt \
	  $(ECO3_BUILD)/diff_patched.json flow/krill_ofe/eco3_patch.py flow/krill_ofe/eco1_diff.py flow/krill_ofe/eco1_patch.py flow/krill_ofe/eco1_cones.tcl $(COMMON),\
	  $(ECO3_BUILD)/eco1_cones_mapped.v,\
	  sh -c 'python3 flow/krill_ofe/eco3_patch.py cones $(ECO2_BUILD)/final.v $(ECO3_BUILD)/synth.v \
	    $(ECO3_BUILD)/eco3_changed.txt $(ECO3_BUILD)/diff_patched.json $(ECO3_BUILD)/eco1_cones.v && \
	    env ECO_TARGET=$(ECO3_BUILD) $(YOSYS) -c flow/krill_ofe/eco1_cones.tcl',$(ECO3_BUILD))
	$(call run_stage,eco3_patch,$(ECO2_BUILD)/final.v $(ECO3_BUILD)/synth.v $(ECO3_BUILD)/eco1_cones_mapped.v \
	  flow/krill_ofe/eco3_patch.py,$(ECO3_BUILD)/eco3_patch.tcl,\
	  python3 flow/krill_ofe/eco3_patch.py patch $(ECO2_BUILD)/final.v $(ECO3_BUILD)/synth.v \
	    $(ECO3_BUILD)/eco1_cones.v $(ECO3_BUILD)/eco1_cones_mapped.v $(ECO3_BUILD)/eco3_patch.tcl,$(ECO3_BUILD))
	$(call run_stage,eco3,$(ECO2_BUILD)/final.odb $(ECO3_BUILD)/eco3_patch.tcl flow/krill_ofe/eco3.tcl $(ECO_STEPS) $(ECO_PATCH) \
	  $(SDC_FILE) $(COMMON),$(ECO3_BUILD)/eco.odb,\
	  env ECO_SOURCE=$(ECO2_BUILD) ECO_TARGET=$(ECO3_BUILD) $(OPENROAD_RUN) flow/krill_ofe/eco3.tcl,$(ECO3_BUILD))

eco3-final: eco3
	$(call run_stage,eco3_final,$(ECO3_BUILD)/eco.odb $(ECO3)/flow/scripts/final.tcl,$(ECO3_BUILD)/final.odb,\
	  sh -c 'cd $(ECO3) && $(OPENROAD_RUN) flow/scripts/final.tcl',$(ECO3_BUILD))
	$(call run_stage,eco3_gds,$(ECO3_BUILD)/final.def flow/scripts/gds.py,$(ECO3_BUILD)/final.gds,\
	  $(KLAYOUT) -zz -r flow/scripts/gds.py -rd design=$(DESIGN) -rd build=$(ECO3_BUILD),$(ECO3_BUILD))

eco3-views: eco3-final
	$(call run_stage,eco3_abstract,$(ECO3_BUILD)/final.odb $(ECO3)/flow/scripts/views.tcl,\
	  $(ECO3_VIEWS)/$(DESIGN)_fast.spef,$(call ECO3_VIEW_RUN,abstract),$(ECO3_BUILD))
	$(call run_stage,eco3_slow,$(ECO3_VIEWS)/$(DESIGN)_slow.spef $(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_slow.lib,\
	  $(call ECO3_VIEW_RUN,slow),$(ECO3_BUILD))
	$(call run_stage,eco3_typ,$(ECO3_VIEWS)/$(DESIGN)_typ.spef $(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_typ.lib,\
	  $(call ECO3_VIEW_RUN,typ),$(ECO3_BUILD))
	$(call run_stage,eco3_fast,$(ECO3_VIEWS)/$(DESIGN)_fast.spef $(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_fast.lib,\
	  $(call ECO3_VIEW_RUN,fast),$(ECO3_BUILD))
	$(call run_stage,eco3_sdc_func,$(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_func.sdc,$(call ECO3_VIEW_RUN,sdc_func),$(ECO3_BUILD))
	$(call run_stage,eco3_sdc_mbist,$(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_mbist.sdc,$(call ECO3_VIEW_RUN,sdc_mbist),$(ECO3_BUILD))
	$(call run_stage,eco3_sdc_shift,$(ECO3_VIEW_DEPS),$(ECO3_VIEWS)/$(DESIGN)_shift.sdc,$(call ECO3_VIEW_RUN,sdc_shift),$(ECO3_BUILD))
	cp $(ECO3_BUILD)/final.gds $(ECO3_BUILD)/final.v $(ECO3_BUILD)/final_power.v $(ECO3_VIEWS)/

eco3-picture: eco3-final
	$(call run_stage,eco3_picture,$(ECO3_BUILD)/final.def flow/krill_ofe/eco3_picture.py flow/scripts/picture.py,\
	  $(ECO3_BUILD)/reports/eco3.png,\
	  $(PYTHON) flow/krill_ofe/eco3_picture.py $(ECO3_BUILD)/final.def $(ECO3_BUILD)/reports/eco3.png,$(ECO3_BUILD))
	@mkdir -p runs
	cp $(ECO3_BUILD)/reports/eco3.png runs/eco3.png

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

# ECO 1's own checks read its database, views and sign-off results.
ECO1_CHECKS = CHECK_ODB=$(ECO1_BUILD)/final.odb CHECK_PLACE_ODB=$(ECO1_BUILD)/final.odb \
              CHECK_NETLIST=$(ECO1_BUILD)/final.v CHECK_VIEWS=$(ECO1_VIEWS) \
              SIGNOFF_OUT=build/signoff/krill_ofe_eco1 CHECKS_WORK=build/checks_eco1 \
              POWER_CONFIG=signoff/krill_ofe_eco1_power.toml POWER_NAME=krill_ofe_eco1 \
              MBIST_NETLIST_ARGS="--id 4B4F4602"

# ECO 2's own checks add the spare check and read release 1.2's identity.
ECO2_CHECKS = CHECK_ODB=$(ECO2_BUILD)/final.odb CHECK_PLACE_ODB=$(ECO2_BUILD)/final.odb \
              CHECK_NETLIST=$(ECO2_BUILD)/final.v CHECK_VIEWS=$(ECO2_VIEWS) \
              SIGNOFF_OUT=build/signoff/krill_ofe_eco2 CHECKS_WORK=build/checks_eco2 \
              POWER_CONFIG=signoff/krill_ofe_eco2_power.toml POWER_NAME=krill_ofe_eco2 \
              MBIST_NETLIST_ARGS="--id 4B4F4602" EXTRA_CHECKS=check-spares

# ECO 3's sign-off takes the sweeps, the specified peak, for its power
# window. Its own checks judge drop and current at the worse of the sweeps
# and the warp pass, the MBIST request case on the final netlist, and
# release 1.4's identity.
ECO3_WARP   = build/signoff/krill_ofe_eco3_warp
ECO3_CHECKS = CHECK_ODB=$(ECO3_BUILD)/final.odb CHECK_PLACE_ODB=$(ECO3_BUILD)/final.odb \
              CHECK_NETLIST=$(ECO3_BUILD)/final.v CHECK_VIEWS=$(ECO3_VIEWS) \
              SIGNOFF_OUT=build/signoff/krill_ofe_eco3 CHECKS_WORK=build/checks_eco3 \
              POWER_CONFIG=signoff/krill_ofe_eco3_power.toml POWER_NAME=krill_ofe_eco3 \
              OTHER_WINDOW=warp OTHER_CHECKS=power,ir OTHER_ARGS="-D from=warp_from_ns -D to=warp_to_ns" \
              IR_FOLDERS="build/signoff/krill_ofe_eco3/ir $(ECO3_WARP)/ir" \
              IR_REPORTS="build/signoff/krill_ofe_eco3/report.json $(ECO3_WARP)/report.json" \
              MBIST_NETLIST_ARGS="--id 4B4F4603 --requests" EXTRA_CHECKS=check-spares

# Release 1.1 is built first. Its views and sign-off then run beside ECO 1's
# stages, ECO 1's sign-off beside ECO 2's stages, ECO 2's beside ECO 3's, and
# ECO 3's sign-off last, at SIGNOFF_THREADS each; the ECO stages keep the
# flow's THREADS.
SIGNOFF_THREADS ?= 4

.PHONY: signoff signoff-release signoff-eco1 signoff-eco2 signoff-eco3
signoff: final
	$(MAKE) --no-print-directory -j4 signoff-release signoff-eco1 signoff-eco2 signoff-eco3

signoff-release: views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory power-windows || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-eco1: eco1-views
	@status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory $(ECO1_CHECKS) power-windows || status=1; \
	$(MAKE) --no-print-directory $(ECO1_CHECKS) own-checks || status=1; \
	exit $$status

signoff-eco2: eco2-views
	@status=0; \
	signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory $(ECO2_CHECKS) power-windows || status=1; \
	$(MAKE) --no-print-directory $(ECO2_CHECKS) own-checks || status=1; \
	exit $$status

signoff-eco3: eco3-views
	@status=0; \
	signoff run signoff/$(DESIGN)_eco3.toml -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) --no-print-directory $(ECO3_CHECKS) power-windows || status=1; \
	$(MAKE) --no-print-directory $(ECO3_CHECKS) own-checks || status=1; \
	exit $$status
