SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_OUT = build/flow
THREADS = 12
FIRE_QUEUE_DEPTH = 16
export FLOW_OUT THREADS FIRE_QUEUE_DEPTH

RTL = $(filter-out rtl/macros/%,$(wildcard rtl/*.sv))
SDC = $(wildcard constraints/*.sdc)
OPENROAD = openroad -exit -no_init

# A stage reruns when the content of its inputs changes, not their dates: it keeps a
# checksum of its inputs and its settings beside its checkpoint.
# $(call stage,name,inputs,checkpoint,command)
define stage
@mkdir -p $(FLOW_OUT)/logs; \
sum="$$(cat $(2) | sha256sum | cut -d' ' -f1) $(FIRE_QUEUE_DEPTH)"; \
if [ ! -f $(3) ] || [ "$$sum" != "$$(cat $(FLOW_OUT)/$(1).stamp 2>/dev/null)" ]; then \
  echo "$(1): running, log in $(FLOW_OUT)/logs/$(1).log"; \
  rm -f $(FLOW_OUT)/$(1).stamp; \
  $(4) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1; }; \
  echo "$$sum" > $(FLOW_OUT)/$(1).stamp; \
else \
  echo "$(1): inputs unchanged"; \
fi
endef

# The floorplan check must fail on a turned register file, a moved port pin and a narrowed
# die, and for those reasons, not for a crash.
# $(call floorplan_fault,placed database)
define floorplan_fault
! FLOORPLAN_FAULT=1 FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb PLACED=$(1) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_OUT)/logs/floorplan_fault.log 2>&1
grep -q 'u_bank1.u_arm_ram.u_macro is R0, not MY' $(FLOW_OUT)/logs/floorplan_fault.log
grep -q 'pin p2_rx_valid .* outside quarter 2' $(FLOW_OUT)/logs/floorplan_fault.log
grep -q 'die is 140.912 x 142.020 um' $(FLOW_OUT)/logs/floorplan_fault.log
endef

.PHONY: signoff-base eco-source eco-synth eco-patch eco-route eco-final eco-views eco-own-checks eco-check-faults eco-signoff synth floorplan place cts grt drt eco final ir-estimate views model test ci-flow ci-early ci-floorplan signoff own-checks check-faults check-floorplan check-floorplan-fault

synth:
	$(call stage,synth,flow/synth.tcl $(RTL),$(FLOW_OUT)/1_synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/common.tcl flow/floorplan.tcl $(SDC) $(FLOW_OUT)/1_synth.v,$(FLOW_OUT)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,flow/common.tcl flow/scan.tcl flow/place.tcl flow/timing.tcl $(SDC) $(FLOW_OUT)/2_floorplan.odb,$(FLOW_OUT)/3_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,flow/common.tcl flow/scan.tcl flow/cts.tcl $(SDC) $(FLOW_OUT)/3_place.odb,$(FLOW_OUT)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,flow/common.tcl flow/scan.tcl flow/grt.tcl $(SDC) $(FLOW_OUT)/4_cts.odb,$(FLOW_OUT)/5_grt.odb,$(OPENROAD) flow/grt.tcl)

drt: grt
	$(call stage,drt,flow/common.tcl flow/drt.tcl $(SDC) $(FLOW_OUT)/5_grt.odb,$(FLOW_OUT)/6_drt.odb,$(OPENROAD) flow/drt.tcl)

# timing repair and the router's last violations, on the routed database
eco: drt
	$(call stage,eco,flow/common.tcl flow/eco.tcl $(SDC) $(FLOW_OUT)/6_drt.odb,$(FLOW_OUT)/6_eco.odb,$(OPENROAD) flow/eco.tcl)

final: eco
	$(call stage,final,flow/common.tcl flow/final.tcl $(SDC) $(FLOW_OUT)/6_eco.odb,$(FLOW_OUT)/7_final.odb,FINAL_INPUT=6_eco $(OPENROAD) flow/final.tcl)

# static drop of the grid on the placed database, at the loads that sign-off's analysis uses
ir-estimate: place
	IR_DB=$(FLOW_OUT)/3_place.odb IR_OUT=$(FLOW_OUT)/ir_estimate $(OPENROAD) scripts/ir_estimate.tcl > $(FLOW_OUT)/logs/ir_estimate.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/ir_estimate.log; exit 1; }
	grep '^IR ESTIMATE' $(FLOW_OUT)/logs/ir_estimate.log

model:
	models/run.sh

test: eco-source
	signoff run signoff/niwot_toc.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/niwot_toc_read_clear.toml --only lock,design,bench,coverage,mutants

# through global placement, then every mode's constraints and the floorplan rules
ci-flow: floorplan
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/place.tcl > $(FLOW_OUT)/logs/ci_place.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/ci_place.log; exit 1; }
	for mode in func shift capture; do \
	  MODE=$$mode CHECKPOINT=$(FLOW_OUT)/3_1_global.odb $(OPENROAD) flow/timing.tcl > $(FLOW_OUT)/logs/ci_timing_$$mode.log 2>&1 || exit 1; \
	done
	# STA-1111 is the kit's fast and slow Liberty differing in a few arcs, not a constraint
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_OUT)/logs/*.log | grep -v 'STA-1111'

ci-early:
	signoff run signoff/niwot_toc.toml --early $(FLOW_OUT)/3_1_global.odb

ci-floorplan:
	FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb PLACED=$(FLOW_OUT)/3_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(call floorplan_fault,$(FLOW_OUT)/3_1_global.odb)

check-floorplan: place
	FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb PLACED=$(FLOW_OUT)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: place
	$(call floorplan_fault,$(FLOW_OUT)/3_place.odb)

# The project's own checks on the final layout. Each runs even when one before it fails, and
# the target fails at the end if any did.
own-checks: final
	@status=0; \
	CLOCK_STAGE=7_final $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/logs/clock_report.log 2>&1 || status=1; \
	grep -E '^(CLOCK REPORT|FAIL|cclk|pclk|scan_clk) ' $(FLOW_OUT)/logs/clock_report.log; \
	VT_STAGE=7_final $(OPENROAD) scripts/vt_share.tcl 2>&1 | grep -E '^(VT SHARE|L |R |SL )' || status=1; \
	for stage in 2_floorplan 7_final; do \
	  UTILIZATION_STAGE=$$stage $(OPENROAD) scripts/utilization.tcl 2>&1 | grep -E '^(UTILIZATION|utilization|die|core)' || status=1; \
	done; \
	scripts/occ_sim || status=1; \
	scripts/occ_layout || status=1; \
	scripts/four_state || status=1; \
	scripts/scan_flush || status=1; \
	HOPS_STAGE=7_final $(OPENROAD) scripts/scan_hops.tcl > $(FLOW_OUT)/logs/scan_hops.log 2>&1 || status=1; \
	grep -E '^7_final: ' $(FLOW_OUT)/logs/scan_hops.log; grep -q '^SCAN HOPS DONE' $(FLOW_OUT)/logs/scan_hops.log || status=1; \
	FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb PLACED=$(FLOW_OUT)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_OUT)/logs/check_floorplan.log 2>&1 || status=1; \
	tail -1 $(FLOW_OUT)/logs/check_floorplan.log; \
	exit $$status

# hand-off views of the final layout, in views/
views: final
	$(OPENROAD) flow/views.tcl > $(FLOW_OUT)/logs/views.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/views.log; exit 1; }
	scripts/check_views $(FLOW_OUT)/views

# each own check on a bad input, which it must reject
check-faults: final
	FAULT_STAGE=7_final scripts/check_faults
	scripts/check_views --fault $(FLOW_OUT)/views
	! scripts/occ_layout --fault > $(FLOW_OUT)/logs/occ_layout_fault.log 2>&1
	grep -q '^OCC LAYOUT FAIL$$' $(FLOW_OUT)/logs/occ_layout_fault.log
	grep -m1 -E '^(cclk|pclk) (ss|ff): FAIL: output high for [0-9.]+ ps at [0-9.]+ ps, shorter than' $(FLOW_OUT)/logs/occ_layout_fault.log

# Release 1.1's layout and its checks, and beside them the read and clear ECO on that layout
# and the ECO's checks. The two share only the 1.1 layout, so they run side by side; each runs
# all of its checks even when one fails.
signoff: final
	$(MAKE) --no-print-directory -j2 signoff-base eco-signoff

signoff-base: final
	@status=0; \
	signoff run signoff/niwot_toc.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-faults || status=1; \
	exit $$status

eco-signoff: eco-final
	@status=0; \
	signoff run signoff/niwot_toc_read_clear.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-check-faults || status=1; \
	exit $$status

# ---------------------------------------------------------------- release 1.2: read and clear
# The frozen RTL, model, bench and cases of release 1.1 stay as they are; the change is the
# patches in eco/read_clear, applied to a copy under build/, and a netlist patch on the 1.1
# layout (flow/eco_read_clear.tcl).
ECO_DIR = build/eco_read_clear
ECO_SRC = $(ECO_DIR)/src

# the patched copy of the RTL, model and bench, the cases that its model writes, and its
# design.json
eco-source:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in eco/read_clear/*.patch; do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@mkdir -p $(ECO_SRC)/cases && python3 $(ECO_SRC)/model/toc_model.py --write $(ECO_SRC)/cases > $(ECO_DIR)/cases.log
	@python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	@echo "eco-source: $(ECO_SRC) patched, $$(ls $(ECO_SRC)/cases | wc -l) cases written"

# $(call eco_stage,name,inputs,checkpoint,command): a stage of the ECO, stamped in $(ECO_DIR)
define eco_stage
@mkdir -p $(ECO_DIR)/logs; \
sum="$$(cat $(2) | sha256sum | cut -d' ' -f1) $(FIRE_QUEUE_DEPTH)"; \
if [ ! -f $(3) ] || [ "$$sum" != "$$(cat $(ECO_DIR)/$(1).stamp 2>/dev/null)" ]; then \
  echo "$(1): running, log in $(ECO_DIR)/logs/$(1).log"; \
  rm -f $(ECO_DIR)/$(1).stamp; \
  $(4) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }; \
  echo "$$sum" > $(ECO_DIR)/$(1).stamp; \
else \
  echo "$(1): inputs unchanged"; \
fi
endef

# synthesis of the patched RTL, by the frozen synthesis script
eco-synth: eco-source
	$(call eco_stage,eco_synth,flow/synth.tcl $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)),$(ECO_DIR)/1_synth.v,(cd $(ECO_SRC) && TMPDIR=/tmp FLOW_OUT=$(abspath $(ECO_DIR)) yosys -c $(abspath flow/synth.tcl)))

# the netlist patch of the 1.1 layout
eco-patch: eco-synth final
	$(call eco_stage,eco_patch,scripts/eco_patch.py signoff/niwot_toc_read_clear.toml $(ECO_DIR)/1_synth.v $(FLOW_OUT)/final.v,$(ECO_DIR)/patch.tcl,python3 scripts/eco_patch.py --start $(FLOW_OUT)/final.v --new $(ECO_DIR)/1_synth.v --lib $(ECO_DIR)/lib --def $(FLOW_OUT)/final.def --out $(ECO_DIR)/patch.tcl --log $(ECO_DIR)/reports/patch.log --work $(ECO_DIR)/patch_work --frozen signoff/niwot_toc_read_clear.toml)
	@grep -E '^(round|registers|new netlist|sinks|added|removed|ECO PATCH)' $(ECO_DIR)/logs/eco_patch.log | cut -c1-200

# patch, placement, repair of the changed logic and route, on the 1.1 final database
eco-route: eco-patch
	$(call eco_stage,eco_route,flow/common.tcl flow/eco_read_clear.tcl $(SDC) $(ECO_DIR)/patch.tcl $(FLOW_OUT)/7_final.odb,$(ECO_DIR)/8_eco.odb,ECO_OUT=$(ECO_DIR) $(OPENROAD) flow/eco_read_clear.tcl)

# fill, database, netlist, GDS and parasitics of the ECO layout, by the frozen final stage
eco-final: eco-route
	$(call eco_stage,eco_final,flow/common.tcl flow/final.tcl $(SDC) $(ECO_DIR)/8_eco.odb,$(ECO_DIR)/7_final.odb,FLOW_OUT=$(ECO_DIR) FINAL_INPUT=8_eco $(OPENROAD) flow/final.tcl)

# hand-off views of the ECO layout, in $(ECO_DIR)/views
eco-views: eco-final
	FLOW_OUT=$(ECO_DIR) $(OPENROAD) flow/views.tcl > $(ECO_DIR)/logs/views.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views.log; exit 1; }
	FLOW_OUT=$(ECO_DIR) scripts/check_views $(ECO_DIR)/views

# the project's own checks on the ECO layout and the patched RTL
eco-own-checks: eco-final
	@status=0; \
	FLOW_OUT=$(ECO_DIR) CLOCK_STAGE=7_final $(OPENROAD) scripts/clock_report.tcl > $(ECO_DIR)/logs/clock_report.log 2>&1 || status=1; \
	grep -E '^(CLOCK REPORT|FAIL|cclk|pclk|scan_clk) ' $(ECO_DIR)/logs/clock_report.log; \
	FLOW_OUT=$(ECO_DIR) VT_STAGE=7_final $(OPENROAD) scripts/vt_share.tcl 2>&1 | grep -E '^(VT SHARE|L |R |SL )' || status=1; \
	FLOW_OUT=$(ECO_DIR) UTILIZATION_STAGE=7_final $(OPENROAD) scripts/utilization.tcl 2>&1 | grep -E '^(UTILIZATION|utilization|die|core)' || status=1; \
	OCC_RTL=$(ECO_SRC)/rtl OCC_WORK=$(ECO_DIR)/occ_sim scripts/occ_sim || status=1; \
	FLOW_OUT=$(ECO_DIR) OCC_LAYOUT_WORK=$(ECO_DIR)/occ_layout scripts/occ_layout || status=1; \
	FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_WORK=$(ECO_DIR)/four_state scripts/four_state || status=1; \
	FLOW_OUT=$(ECO_DIR) SCAN_WORK=$(ECO_DIR)/scan_flush scripts/scan_flush || status=1; \
	FLOW_OUT=$(ECO_DIR) HOPS_STAGE=7_final $(OPENROAD) scripts/scan_hops.tcl > $(ECO_DIR)/logs/scan_hops.log 2>&1 || status=1; \
	grep -E '^7_final: ' $(ECO_DIR)/logs/scan_hops.log; grep -q '^SCAN HOPS DONE' $(ECO_DIR)/logs/scan_hops.log || status=1; \
	FLOORPLAN=$(FLOW_OUT)/2_floorplan.odb PLACED=$(ECO_DIR)/7_final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_DIR)/logs/check_floorplan.log 2>&1 || status=1; \
	tail -1 $(ECO_DIR)/logs/check_floorplan.log; \
	exit $$status

# each own check of the ECO on a bad input, which it must reject; the patch's proof must reject
# a patch without its last rewired pin
eco-check-faults: eco-final
	FLOW_OUT=$(ECO_DIR) FAULT_STAGE=7_final FAULT_RTL=$(ECO_SRC)/rtl FAULT_WORK=$(ECO_DIR)/check_faults scripts/check_faults
	FLOW_OUT=$(ECO_DIR) scripts/check_views --fault $(ECO_DIR)/views
	! FLOW_OUT=$(ECO_DIR) OCC_LAYOUT_WORK=$(ECO_DIR)/occ_layout_fault scripts/occ_layout --fault > $(ECO_DIR)/logs/occ_layout_fault.log 2>&1
	grep -q '^OCC LAYOUT FAIL$$' $(ECO_DIR)/logs/occ_layout_fault.log
	grep -m1 -E '^(cclk|pclk) (ss|ff): FAIL: output high for [0-9.]+ ps at [0-9.]+ ps, shorter than' $(ECO_DIR)/logs/occ_layout_fault.log
	! python3 scripts/eco_patch.py --fault --start $(FLOW_OUT)/final.v --new $(ECO_DIR)/1_synth.v --lib $(ECO_DIR)/lib --def $(FLOW_OUT)/final.def --work $(ECO_DIR)/patch_fault > $(ECO_DIR)/logs/eco_patch_fault.log 2>&1
	grep -m1 '^ECO PATCH FAIL: the patched netlist differs from the new netlist at' $(ECO_DIR)/logs/eco_patch_fault.log
