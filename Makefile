SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_OUT = build/flow
THREADS = 12
FIRE_QUEUE_DEPTH = 16
export FLOW_OUT THREADS FIRE_QUEUE_DEPTH

RTL = $(filter-out rtl/macros/%,$(wildcard rtl/*.sv))
SDC = $(wildcard constraints/*.sdc)
# the constraints that the layout stages read: flow.sdc and the files that it sources
FLOW_SDC = constraints/flow.sdc constraints/common.sdc constraints/mission.sdc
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

.PHONY: src synth floorplan place cts grt drt eco final ir-estimate views model test ci-flow ci-early ci-floorplan signoff own-checks check-faults check-floorplan check-floorplan-fault

synth:
	$(call stage,synth,flow/synth.tcl $(RTL),$(FLOW_OUT)/1_synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/common.tcl flow/floorplan.tcl $(FLOW_SDC) $(FLOW_OUT)/1_synth.v,$(FLOW_OUT)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

place: floorplan
	$(call stage,place,flow/common.tcl flow/scan.tcl flow/place.tcl flow/timing.tcl $(FLOW_SDC) $(FLOW_OUT)/2_floorplan.odb,$(FLOW_OUT)/3_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,flow/common.tcl flow/scan.tcl flow/cts.tcl $(FLOW_SDC) $(FLOW_OUT)/3_place.odb,$(FLOW_OUT)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,flow/common.tcl flow/scan.tcl flow/grt.tcl $(FLOW_SDC) $(FLOW_OUT)/4_cts.odb,$(FLOW_OUT)/5_grt.odb,$(OPENROAD) flow/grt.tcl)

drt: grt
	$(call stage,drt,flow/common.tcl flow/drt.tcl $(FLOW_SDC) $(FLOW_OUT)/5_grt.odb,$(FLOW_OUT)/6_drt.odb,$(OPENROAD) flow/drt.tcl)

# timing repair and the router's last violations, on the routed database
eco: drt
	$(call stage,eco,flow/common.tcl flow/eco.tcl $(FLOW_SDC) $(FLOW_OUT)/6_drt.odb,$(FLOW_OUT)/6_eco.odb,$(OPENROAD) flow/eco.tcl)

final: eco
	$(call stage,final,flow/common.tcl flow/final.tcl $(FLOW_SDC) $(FLOW_OUT)/6_eco.odb,$(FLOW_OUT)/7_final.odb,FINAL_INPUT=6_eco $(OPENROAD) flow/final.tcl)

# static drop of the grid on the placed database, at the loads that sign-off's analysis uses
ir-estimate: place
	IR_DB=$(FLOW_OUT)/3_place.odb IR_OUT=$(FLOW_OUT)/ir_estimate $(OPENROAD) scripts/ir_estimate.tcl > $(FLOW_OUT)/logs/ir_estimate.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/ir_estimate.log; exit 1; }
	grep '^IR ESTIMATE' $(FLOW_OUT)/logs/ir_estimate.log

model:
	models/run.sh

test: src
	signoff run signoff/niwot_toc.toml --only lock,design,bench,coverage,mutants

# through global placement, then every mode's constraints and the floorplan rules
ci-flow: floorplan
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) flow/place.tcl > $(FLOW_OUT)/logs/ci_place.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/ci_place.log; exit 1; }
	for mode in func shift capture; do \
	  MODE=$$mode CHECKPOINT=$(FLOW_OUT)/3_1_global.odb $(OPENROAD) flow/timing.tcl > $(FLOW_OUT)/logs/ci_timing_$$mode.log 2>&1 || exit 1; \
	done
	# STA-1111 is the kit's fast and slow Liberty differing in a few arcs, not a constraint
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_OUT)/logs/*.log | grep -v 'STA-1111'

ci-early: src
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

# the layout, the sign-off run and the project's own checks, each run even when one before it fails
signoff: final src
	@status=0; \
	signoff run signoff/niwot_toc.toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-faults || status=1; \
	exit $$status

# The bench and its cases are frozen at release 1.1. The patches in bench/ add the tests of
# later releases to a copy under build/design/src, beside the RTL and the model, whose cases
# the copy's model writes.
DESIGN_COPY = build/design
BENCH_PATCHES = bench/read_clear.patch bench/credit_and_core_reset.patch

src:
	@rm -rf $(DESIGN_COPY) && mkdir -p $(DESIGN_COPY)/src
	@cp -r rtl tb model $(DESIGN_COPY)/src/
	@for patch in $(BENCH_PATCHES); do patch -s -d $(DESIGN_COPY)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@mkdir -p $(DESIGN_COPY)/src/cases && python3 $(DESIGN_COPY)/src/model/toc_model.py --write $(DESIGN_COPY)/src/cases > $(DESIGN_COPY)/cases.log
	@python3 scripts/copy_design.py design.json $(DESIGN_COPY)/src > $(DESIGN_COPY)/design.json
	@echo "src: $(DESIGN_COPY)/src patched, $$(ls $(DESIGN_COPY)/src/cases | wc -l) cases written"
