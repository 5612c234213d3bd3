# ============================================================================
# checks.mk
# Sign-off checks of the project's own, and their faults
# ============================================================================

CHECKS_PYTHON   ?= python3
CHECKS_OPENROAD ?= openroad -no_init -exit
CHECKS_WORK     ?= build/checks
CHECK_ODB       ?= build/krill_ofe/final.odb
CHECK_PLACE_ODB ?= build/krill_ofe/place.odb
CHECK_NETLIST   ?= build/krill_ofe/final.v
CHECK_VIEWS     ?= build/krill_ofe/views
SIGNOFF_OUT     ?= build/signoff/krill_ofe
POWER_CONFIG    ?= signoff/krill_ofe_power.toml
POWER_NAME      ?= krill_ofe
# The functional window besides sign-off's: the sweeps where sign-off took
# the warp pass (releases 1.1 to 1.3), the warp pass where it took the
# sweeps, solved for drop and current too (release 1.4).
OTHER_WINDOW    ?= sweeps
OTHER_ARGS      ?=
OTHER_CHECKS    ?= power
FUNC_POWER      ?= $(SIGNOFF_OUT)/power/instances.tsv build/signoff/$(POWER_NAME)_$(OTHER_WINDOW)/power/instances.tsv
IR_FOLDERS      ?= $(SIGNOFF_OUT)/ir
IR_REPORTS      ?= $(SIGNOFF_OUT)/report.json
MBIST_POWER     ?= $(foreach group,0 1 2 3,build/signoff/$(POWER_NAME)_mbist$(group)/power/instances.tsv)
ECO1_COPY       ?= build/eco1

OWN_CHECKS = check-insertion check-em check-ir check-scan-shift check-four-state check-outline
OWN_CHECKS += check-mbist-netlist check-views
# A release can add checks of its own, such as ECO 2's spare check.
EXTRA_CHECKS ?=
OWN_FAULTS = $(addsuffix -fault,$(OWN_CHECKS) $(EXTRA_CHECKS)) check-scan-shift-synthetic

.PHONY: own-checks own-checks-faults power-windows $(OWN_CHECKS) $(OWN_FAULTS)
.PHONY: check-saturation check-saturation-fault check-spares check-spares-fault

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs even after one has failed, and the target fails if any did.
own-checks:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS) $(EXTRA_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "failed:$$missed"; exit 1; fi

own-checks-faults:
	@passed=0; failed=0; missed=""; \
	for check in $(OWN_FAULTS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "own-checks-faults: $$passed passed, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "failed:$$missed"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-insertion:
	INSERTION_ODB=$(CHECK_ODB) INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics \
	INSERTION_WORK=$(CHECKS_WORK)/insertion \
	  $(CHECKS_OPENROAD) scripts/check_insertion.tcl

check-em:
	$(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECK_ODB) --ir $(IR_FOLDERS) \
	  --power $(FUNC_POWER) --mbist-power $(MBIST_POWER) --work $(CHECKS_WORK)/em

check-ir:
	$(CHECKS_PYTHON) scripts/check_ir.py --report $(IR_REPORTS) --odb $(CHECK_ODB)

check-scan-shift:
	$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/scan_shift

check-four-state:
	$(CHECKS_PYTHON) scripts/check_four_state.py --root . --netlist $(CHECK_NETLIST) --work $(CHECKS_WORK)/four_state

# Power of the final database in the other functional window and in each
# MBIST group's window, for the supply checks
power-windows:
	signoff run $(POWER_CONFIG) --only $(OTHER_CHECKS) -D window=$(OTHER_WINDOW) $(OTHER_ARGS)
	$(foreach group,0 1 2 3,signoff run $(POWER_CONFIG) --only power -D window=mbist$(group) \
	  -D mode=mbist -D workload=test=mbist -D from=mbist$(group)_from_ns -D to=mbist$(group)_to_ns &&) true

# The routed database is measured too once it exists.
check-outline:
	OUTLINE_ODB=$(CHECK_PLACE_ODB) $(CHECKS_OPENROAD) scripts/check_outline.tcl
	@if [ -f $(CHECK_ODB) ]; then \
	  OUTLINE_ODB=$(CHECK_ODB) $(CHECKS_OPENROAD) scripts/check_outline.tcl; \
	else echo "Outline of $(CHECK_ODB): not built, not measured"; fi

# SDF of the slow and fast corners, written here from the routed database.
# MBIST_NETLIST_ARGS can add options, such as --estimate for a placed one.
MBIST_NETLIST_ARGS ?=

check-mbist-netlist:
	$(CHECKS_PYTHON) scripts/check_mbist_netlist.py --root . --netlist $(CHECK_NETLIST) --odb $(CHECK_ODB) \
	  --spef-dir $(SIGNOFF_OUT)/parasitics --work $(CHECKS_WORK)/mbist_netlist $(MBIST_NETLIST_ARGS)

check-views:
	$(CHECKS_PYTHON) scripts/check_views.py --views $(CHECK_VIEWS) --openroad "$(CHECKS_OPENROAD)" \
	  --work $(CHECKS_WORK)/views

# Release 1.1 from the checkout, release 1.2 from the patched copy that
# make eco1-src writes.
check-saturation:
	$(CHECKS_PYTHON) scripts/check_saturation.py --released . --patched $(ECO1_COPY) \
	  --work $(CHECKS_WORK)/saturation

check-spares:
	CHECK_ODB=$(CHECK_ODB) $(CHECKS_OPENROAD) scripts/check_spares.tcl

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault target runs its check on a damaged copy in the scratch folder and
# passes only when the check fails with the expected finding. Arguments: the
# command, its log and the finding.
define expect_failure
	@mkdir -p $(dir $(strip $(2)))
	@if $(1) > $(strip $(2)) 2>&1; then cat $(strip $(2)); echo "FAULT MISSED: the check passed on a bad input"; exit 1; fi
	@if ! grep -Eq '$(strip $(3))' $(strip $(2)); then cat $(strip $(2)); echo "FAULT MISSED: no '$(strip $(3))'"; exit 1; fi
	@grep -E '$(strip $(3))' $(strip $(2)) | head -3
	@echo "fault found as expected, see $(strip $(2))"
endef

FAULT_WORK = $(CHECKS_WORK)/faults

check-insertion-fault:
	@mkdir -p $(FAULT_WORK)/insertion/sdc $(FAULT_WORK)/insertion/no_spef
	FAULT_SOURCE=$(CHECK_ODB) FAULT_COPY=$(FAULT_WORK)/insertion/delay.odb \
	  $(CHECKS_OPENROAD) tests/faults/insertion_delay_chain.tcl
	$(call expect_failure,INSERTION_ODB=$(FAULT_WORK)/insertion/delay.odb INSERTION_SPEF=$(FAULT_WORK)/insertion/no_spef \
	  INSERTION_WORK=$(FAULT_WORK)/insertion/delay INSERTION_MODES=func INSERTION_CORNERS=slow \
	  $(CHECKS_OPENROAD) scripts/check_insertion.tcl,$(FAULT_WORK)/insertion/delay.log,clock pins over 3.0 ns)
	cat constraints/krill_ofe_func.sdc tests/faults/insertion_clock_slew.sdc > $(FAULT_WORK)/insertion/sdc/krill_ofe_func.sdc
	$(call expect_failure,INSERTION_ODB=$(CHECK_ODB) INSERTION_SPEF=$(SIGNOFF_OUT)/parasitics \
	  INSERTION_SDC=$(FAULT_WORK)/insertion/sdc/krill_ofe_%s.sdc INSERTION_WORK=$(FAULT_WORK)/insertion/slew \
	  INSERTION_MODES=func $(CHECKS_OPENROAD) scripts/check_insertion.tcl,$(FAULT_WORK)/insertion/slew.log,over the clock-path slew limit)

# The hot via is judged alone and then as the second window beside sign-off's
# own, and a second window one segment short must fail.
check-em-fault:
	$(CHECKS_PYTHON) tests/faults/em_hot_via.py $(SIGNOFF_OUT)/ir $(FAULT_WORK)/em/ir
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECK_ODB) --ir $(FAULT_WORK)/em/ir \
	  --work $(FAULT_WORK)/em/work,$(FAULT_WORK)/em/check.log,FAIL: VDD (Via|TopVia).* of the derated limit)
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECK_ODB) --ir $(SIGNOFF_OUT)/ir $(FAULT_WORK)/em/ir \
	  --work $(FAULT_WORK)/em/work_second,$(FAULT_WORK)/em/second.log,FAIL: VDD (Via|TopVia).* of the derated limit)
	$(CHECKS_PYTHON) tests/faults/em_short_window.py $(SIGNOFF_OUT)/ir $(FAULT_WORK)/em/short
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_em.py --odb $(CHECK_ODB) --ir $(SIGNOFF_OUT)/ir $(FAULT_WORK)/em/short \
	  --work $(FAULT_WORK)/em/work_short,$(FAULT_WORK)/em/short.log,FAIL: .*VDD.current.csv: [0-9]+ segments against)

check-ir-fault:
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_ir.py --report tests/faults/ir_over_target.json \
	  --odb none,$(FAULT_WORK)/ir/check.log,FAIL: VDD: .* over 2.0%)
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_ir.py --report tests/faults/ir_over_target.json \
	  tests/faults/ir_missing_rail.json --odb none,$(FAULT_WORK)/ir/rails.log,FAIL: .*ir_missing_rail.json holds rails VDD, not VDD, VSS)

check-scan-shift-fault:
	@mkdir -p $(FAULT_WORK)/scan_shift
	$(CHECKS_PYTHON) tests/faults/scan_enable_cut.py $(CHECK_NETLIST) $(FAULT_WORK)/scan_shift/enable_cut.v
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(FAULT_WORK)/scan_shift/enable_cut.v \
	  --work $(FAULT_WORK)/scan_shift/enable_cut,$(FAULT_WORK)/scan_shift/enable_cut.log,FAIL: chain [0-9]+: [0-9]+ wrong)

# The stand-in chains serve until the flow writes a stitched netlist: the
# good one must pass, the two broken ones must fail.
check-scan-shift-synthetic:
	@mkdir -p $(FAULT_WORK)/synthetic
	$(CHECKS_PYTHON) tests/faults/scan_chain_synthetic.py $(FAULT_WORK)/synthetic/good.v
	$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(FAULT_WORK)/synthetic/good.v --work $(FAULT_WORK)/synthetic/good
	$(CHECKS_PYTHON) tests/faults/scan_chain_synthetic.py $(FAULT_WORK)/synthetic/enable.v --fault enable
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(FAULT_WORK)/synthetic/enable.v \
	  --work $(FAULT_WORK)/synthetic/enable,$(FAULT_WORK)/synthetic/enable.log,FAIL: chain 6: [0-9]+ wrong)
	$(CHECKS_PYTHON) tests/faults/scan_chain_synthetic.py $(FAULT_WORK)/synthetic/open.v --fault open
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_scan_shift.py --netlist $(FAULT_WORK)/synthetic/open.v \
	  --work $(FAULT_WORK)/synthetic/open,$(FAULT_WORK)/synthetic/open.log,FAIL: chain 5: .* reaches 0)

check-four-state-fault:
	@rm -rf $(FAULT_WORK)/four_state/copy
	@mkdir -p $(FAULT_WORK)/four_state/copy
	cp -r rtl design.json $(FAULT_WORK)/four_state/copy/
	patch -s -d $(FAULT_WORK)/four_state/copy -p1 < tests/faults/four_state_no_reset.patch
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_four_state.py --root $(FAULT_WORK)/four_state/copy --rtl-only \
	  --work $(FAULT_WORK)/four_state/work,$(FAULT_WORK)/four_state/check.log,FAIL: rtl: .* unknown in)
	$(CHECKS_PYTHON) tests/faults/four_state_scan_in_open.py $(CHECK_NETLIST) $(FAULT_WORK)/four_state/scan_in_open.v
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_four_state.py --root . --netlist $(FAULT_WORK)/four_state/scan_in_open.v \
	  --work $(FAULT_WORK)/four_state/scan_in_open,$(FAULT_WORK)/four_state/scan_in_open.log,FAIL: netlist: scan_out/shift unknown in)

check-outline-fault:
	@mkdir -p $(FAULT_WORK)/outline
	FAULT_SOURCE=$(CHECK_PLACE_ODB) FAULT_COPY=$(FAULT_WORK)/outline/wide.odb \
	  $(CHECKS_OPENROAD) tests/faults/outline_wide_die.tcl
	$(call expect_failure,OUTLINE_ODB=$(FAULT_WORK)/outline/wide.odb \
	  $(CHECKS_OPENROAD) scripts/check_outline.tcl,$(FAULT_WORK)/outline/check.log,outline ratio .* from 3:2)

# The stuck bit of the RTL fault patch, in a copy of that macro's model.
check-mbist-netlist-fault:
	@mkdir -p $(FAULT_WORK)/mbist_netlist
	$(CHECKS_PYTHON) tests/faults/mbist_stuck_bit.py $(CHECK_NETLIST) $(FAULT_WORK)/mbist_netlist/stuck_model.v
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_mbist_netlist.py --root . --netlist $(CHECK_NETLIST) \
	  --model $(FAULT_WORK)/mbist_netlist/stuck_model.v --odb $(CHECK_ODB) --spef-dir $(SIGNOFF_OUT)/parasitics \
	  --corner slow --work $(FAULT_WORK)/mbist_netlist/work $(MBIST_NETLIST_ARGS),$(FAULT_WORK)/mbist_netlist/check.log,FAIL: .*group 0: fail bit 7 is 1. flow bank 2)

# Copies of the views, each with one file damaged: a port that the netlist
# lacks in an SDC, a pin taken out of a model, a supply moved off its layer,
# a SPEF at the nominal capacitance, supplies written as plain pins and a
# model at another corner's voltage.
VIEWS_FAULT = $(CHECKS_PYTHON) scripts/check_views.py --openroad "$(CHECKS_OPENROAD)"

check-views-fault:
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/sdc_port sdc-port
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/sdc_port --work $(FAULT_WORK)/views/sdc_port_work,\
	  $(FAULT_WORK)/views/sdc_port.log,FAIL: sdc func: .WARNING STA-[0-9]+. port .reg_wen. not found)
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/lib_pin lib-pin
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/lib_pin --work $(FAULT_WORK)/views/lib_pin_work,\
	  $(FAULT_WORK)/views/lib_pin.log,FAIL: pins krill_ofe_typ.lib: 1 of the netlist.s pins missing: tap_tdo)
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/lef_supply lef-supply
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/lef_supply --work $(FAULT_WORK)/views/lef_supply_work,\
	  $(FAULT_WORK)/views/lef_supply.log,FAIL: pins krill_ofe.lef: VDD has shapes on Metal5)
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/spef_scale spef-scale
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/spef_scale --work $(FAULT_WORK)/views/spef_scale_work,\
	  $(FAULT_WORK)/views/spef_scale.log,FAIL: spef fast: .C_UNIT is 1 PF. not the corner.s 0.88 PF)
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/lib_plain lib-plain
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/lib_plain --work $(FAULT_WORK)/views/lib_plain_work,\
	  $(FAULT_WORK)/views/lib_plain.log,FAIL: pins krill_ofe_slow.lib: supply VDD is a plain pin.VDD., not a pg_pin)
	$(CHECKS_PYTHON) tests/faults/views_damage.py $(CHECK_VIEWS) $(FAULT_WORK)/views/lib_voltage lib-voltage
	$(call expect_failure,$(VIEWS_FAULT) --views $(FAULT_WORK)/views/lib_voltage --work $(FAULT_WORK)/views/lib_voltage_work,\
	  $(FAULT_WORK)/views/lib_voltage.log,FAIL: pins krill_ofe_fast.lib: voltage_map.VDD. is 1.08 V, not the corner.s 1.32 V)

# The stall accumulator of a patched copy wraps. Its phase proof cannot reach
# the wrap from reset and stops at the shorter time-out.
check-saturation-fault:
	@rm -rf $(FAULT_WORK)/saturation/copy
	@mkdir -p $(FAULT_WORK)/saturation/copy
	cp -r $(ECO1_COPY)/rtl $(FAULT_WORK)/saturation/copy/
	patch -s -d $(FAULT_WORK)/saturation/copy -p1 < tests/faults/saturation_wrap.patch
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_saturation.py --released . \
	  --patched $(FAULT_WORK)/saturation/copy --work $(FAULT_WORK)/saturation/work --timeout 120,\
	  $(FAULT_WORK)/saturation/check.log,FAIL: patched_stall_step: .*failed sum_saturate)

# A copy without cluster 1 and with one NAND2 input of cluster 2 open. One
# run of the check must report both.
check-spares-fault:
	@mkdir -p $(FAULT_WORK)/spares
	FAULT_SOURCE=$(CHECK_ODB) FAULT_COPY=$(FAULT_WORK)/spares/damaged.odb \
	  $(CHECKS_OPENROAD) tests/faults/spares_damage.tcl
	$(call expect_failure,CHECK_ODB=$(FAULT_WORK)/spares/damaged.odb $(CHECKS_OPENROAD) scripts/check_spares.tcl,\
	  $(FAULT_WORK)/spares/check.log,FAIL: cluster 1: no cells)
	@if ! grep -Eq 'FAIL: spare_2_nand/A is open' $(FAULT_WORK)/spares/check.log; then \
	  cat $(FAULT_WORK)/spares/check.log; echo "FAULT MISSED: no 'FAIL: spare_2_nand/A is open'"; exit 1; fi
	@grep -E 'FAIL: spare_2_nand/A is open' $(FAULT_WORK)/spares/check.log
