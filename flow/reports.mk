# ---------------------------------------------------------------------------
# reports.mk : level report, tag macro power view and IR drop
# ---------------------------------------------------------------------------
BUILD          ?= build
REPORTS_BUILD  := $(BUILD)/reports
REPORTS_CORES  := 4

# Inputs, final databases unless given
PART_ODB       ?= $(BUILD)/l2pc_part/results/asap7/l2pc_part/base/6_final.odb
TOP_ODB        ?= $(BUILD)/l2pc_top/results/asap7/l2pc_top/base/6_final.odb
PART_POWER_LIB ?= $(BUILD)/l2pc_part/views/l2pc_part_typical.lib
IR_SOURCES     ?= signoff/l2pc_top.toml

# Tag macro power
MACRO_KIT_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
MACRO_POWER_LIB := $(REPORTS_BUILD)/fakeram7_256x34_power.lib
MACRO_MW        := 1.4
CORE_PERIOD_NS  := 0.938

# Workload activity on the final netlists (PART_NETLIST and TOP_NETLIST of
# gate_sim.mk), rebuilt when a netlist, the bench or the scripts change
WORKLOAD_DIR  := $(REPORTS_BUILD)/workload
WORKLOAD_VCD  := $(WORKLOAD_DIR)/workload.vcd
WORKLOAD_KEY   = $(shell cat $(PART_NETLIST) $(TOP_NETLIST) $(sort $(wildcard tb/*.sv tb/cells/*.v)) \
                   scripts/workload_vcd.sh scripts/gate_sim/cell_models.sh | sha256sum | cut -c1-16)

.PHONY: level-report macro-power workload-vcd ir-drop ir-drop-verdict ir-drop-verdict-cases ir-drop-part ir-drop-top

# ---------------------------------------------------------------------------
# Level report
# ---------------------------------------------------------------------------
level-report:
	@mkdir -p $(REPORTS_BUILD)
	set -o pipefail; PART_ODB=$(PART_ODB) TOP_ODB=$(TOP_ODB) \
	  openroad -exit -no_splash -threads $(REPORTS_CORES) scripts/level_report.tcl 2>&1 \
	  | grep -v '^\[INFO ODB' | tee $(REPORTS_BUILD)/level_report.txt

# ---------------------------------------------------------------------------
# Power view of the tag macro, for sign-off and the drop analysis
# ---------------------------------------------------------------------------
# Written afresh on every call, since it takes no time
macro-power:
	@mkdir -p $(REPORTS_BUILD)
	python3 scripts/macro_power.py $(MACRO_KIT_LIB) $(MACRO_POWER_LIB) $(MACRO_MW) $(CORE_PERIOD_NS)

workload-vcd:
	@if [ -s $(WORKLOAD_VCD) ] && [ "$$(cat $(WORKLOAD_DIR)/key 2>/dev/null)" = "$(WORKLOAD_KEY)" ]; then \
	  echo "workload-vcd: up to date"; \
	else \
	  rm -f $(WORKLOAD_DIR)/key && \
	  bash scripts/workload_vcd.sh $(WORKLOAD_DIR) $(PART_NETLIST) $(TOP_NETLIST) $(REPORTS_CORES) && \
	  echo $(WORKLOAD_KEY) > $(WORKLOAD_DIR)/key; \
	fi

# ---------------------------------------------------------------------------
# IR drop
# ---------------------------------------------------------------------------
# The partition runs first, since the top takes its power and drop. The top
# still runs when the partition is over its limit.
IR_COMMON = IR_VCD=$(WORKLOAD_VCD) IR_MACRO_LIB=$(MACRO_POWER_LIB)
IR_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ir-drop: macro-power workload-vcd
	@status=0; \
	$(IR_MAKE) ir-drop-part || status=1; \
	$(IR_MAKE) ir-drop-top || status=1; \
	exit $$status

# The verdict of the last ir-drop run, read from its logs, for make signoff,
# whose make handoff has run ir-drop already (the hand-off copies its
# reports). A log that is missing, older than its database, holds a FAIL
# line or lacks the closing line fails.
IR_LOGS := $(REPORTS_BUILD)/ir_part/ir_drop.log:$(PART_ODB) $(REPORTS_BUILD)/ir_top/ir_drop.log:$(TOP_ODB)

ir-drop-verdict:
	@status=0; \
	for pair in $(IR_LOGS); do \
	  log=$${pair%%:*}; odb=$${pair#*:}; \
	  if [ ! -s $$log ]; then echo "ir-drop-verdict: no log $$log"; status=1; continue; fi; \
	  if [ ! $$log -nt $$odb ]; then echo "ir-drop-verdict: $$log is older than $$odb"; status=1; continue; fi; \
	  grep -E '^FAIL ' $$log && status=1; \
	  grep -qx 'ir_drop: within the limits' $$log || { echo "ir-drop-verdict: $$log does not end within the limits"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "ir-drop-verdict: both levels within the limits"; \
	exit $$status

# The verdict on a good pair of logs and two bad ones: a FAIL line, and a
# log cut before its closing line. The databases are files dated 2000.
IR_VERDICT_CASES := tests/cases/ir_verdict
IR_VERDICT_WORK  := $(REPORTS_BUILD)/ir_verdict_cases
IR_VERDICT_CASE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-drop-verdict \
  REPORTS_BUILD=$(IR_VERDICT_CASES)/$(1) PART_ODB=$(IR_VERDICT_WORK)/old.odb TOP_ODB=$(IR_VERDICT_WORK)/old.odb

ir-drop-verdict-cases:
	@mkdir -p $(IR_VERDICT_WORK) && touch -d 2000-01-01 $(IR_VERDICT_WORK)/old.odb
	$(call IR_VERDICT_CASE,good)
	! $(call IR_VERDICT_CASE,bad_fail) > $(IR_VERDICT_WORK)/bad_fail.txt 2>&1
	grep -q '^FAIL  total_VSS' $(IR_VERDICT_WORK)/bad_fail.txt
	! $(call IR_VERDICT_CASE,bad_end) > $(IR_VERDICT_WORK)/bad_end.txt 2>&1
	grep -q 'ir_top/ir_drop.log does not end within the limits' $(IR_VERDICT_WORK)/bad_end.txt
	@echo "ir-drop-verdict-cases: the good logs passed and both bad ones failed"

# The ECO router's wire writer (flow/common/wire_type.tcl) on a wire drawn
# by the test: the wire comes back the same as FIXED and as ROUTED, and a
# changed wire and a wrong type are refused.
.PHONY: wire-type-cases
wire-type-cases:
	@mkdir -p $(REPORTS_BUILD)
	set -o pipefail; TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  openroad -no_init -no_splash -exit tests/cases/wire_type/wire_type_test.tcl 2>&1 \
	  | tee $(REPORTS_BUILD)/wire_type_cases.log
	grep -q '^wire_type_test: PASS$$' $(REPORTS_BUILD)/wire_type_cases.log

ir-drop-part: macro-power workload-vcd
	@rm -rf $(REPORTS_BUILD)/ir_part && mkdir -p $(REPORTS_BUILD)/ir_part
	set -o pipefail; $(IR_COMMON) IR_LEVEL=part IR_ODB=$(PART_ODB) IR_SCOPE=l2pc_tb/dut/u_part0 \
	  IR_OUT=$(REPORTS_BUILD)/ir_part \
	  openroad -exit -no_splash -threads $(REPORTS_CORES) scripts/ir_drop.tcl 2>&1 \
	  | tee $(REPORTS_BUILD)/ir_part/ir_drop.log | grep -E '^(PASS|FAIL|power:|ir_drop:)'; \
	status=$$?; \
	python3 scripts/drop_picture.py $(REPORTS_BUILD)/ir_part 1.0 600 $(REPORTS_BUILD)/ir_part/l2pc_part_drop.png; \
	exit $$status

ir-drop-top: macro-power workload-vcd
	@rm -rf $(REPORTS_BUILD)/ir_top && mkdir -p $(REPORTS_BUILD)/ir_top
	set -o pipefail; $(IR_COMMON) IR_LEVEL=top IR_ODB=$(TOP_ODB) IR_SCOPE=l2pc_tb/dut \
	  IR_PART_LIB=$(PART_POWER_LIB) IR_PART_SUMMARY=$(REPORTS_BUILD)/ir_part/summary.txt \
	  IR_SOURCES=$(IR_SOURCES) IR_OUT=$(REPORTS_BUILD)/ir_top \
	  openroad -exit -no_splash -threads $(REPORTS_CORES) scripts/ir_drop.tcl 2>&1 \
	  | tee $(REPORTS_BUILD)/ir_top/ir_drop.log | grep -E '^(PASS|FAIL|power:|ir_drop:)'; \
	status=$$?; \
	python3 scripts/drop_picture.py $(REPORTS_BUILD)/ir_top 2.0 1200 $(REPORTS_BUILD)/ir_top/l2pc_top_drop.png; \
	exit $$status

# ---------------------------------------------------------------------------
# Partition buffers behind the slice ports
# ---------------------------------------------------------------------------
# The slcN_* ports meet partition pins with no row of the top between them,
# so the partition must buffer each one itself. PORT_BUFFER_ALSO adds
# partition ports checked alone, for example 'thru_*'.
PORT_BUFFER_CASES := tests/cases/port_buffer
PORT_BUFFER_ALSO  ?=

.PHONY: port-buffer-check port-buffer-cases

port-buffer-check:
	@mkdir -p $(REPORTS_BUILD)
	set -o pipefail; python3 scripts/port_buffer_check.py --top $(TOP_NETLIST) --part $(PART_NETLIST) \
	  $(foreach pattern,$(PORT_BUFFER_ALSO),--also '$(pattern)') | tee $(REPORTS_BUILD)/port_buffer_check.txt

# Passes only when the good pair passes and each broken netlist fails with
# its own message.
port-buffer-cases:
	@mkdir -p $(REPORTS_BUILD)/port_buffer_cases
	python3 scripts/port_buffer_check.py --also 'thru_*' \
	  --top $(PORT_BUFFER_CASES)/top_good.v --part $(PORT_BUFFER_CASES)/part_good.v
	! python3 scripts/port_buffer_check.py --also 'thru_*' \
	  --top $(PORT_BUFFER_CASES)/top_good.v --part $(PORT_BUFFER_CASES)/part_bad.v \
	  > $(REPORTS_BUILD)/port_buffer_cases/part_bad.txt
	grep -q 'slc0_req_ready: u_part0/slc_req_ready: meets 2 pins' $(REPORTS_BUILD)/port_buffer_cases/part_bad.txt
	grep -q 'slc1_req_id\[1\]: u_part1/slc_req_id\[1\]: meets id_reg\[1\]/QN .* which is no buffer' $(REPORTS_BUILD)/port_buffer_cases/part_bad.txt
	grep -q 'thru_dn_in\[1\]: a bare feed-through to port thru_dn_out\[1\]' $(REPORTS_BUILD)/port_buffer_cases/part_bad.txt
	! python3 scripts/port_buffer_check.py \
	  --top $(PORT_BUFFER_CASES)/top_bad.v --part $(PORT_BUFFER_CASES)/part_good.v \
	  > $(REPORTS_BUILD)/port_buffer_cases/top_bad.txt
	grep -q 'slc0_req_valid: the net holds probe/A' $(REPORTS_BUILD)/port_buffer_cases/top_bad.txt
	grep -q 'slc1_req_id\[0\]: the net holds constant 0' $(REPORTS_BUILD)/port_buffer_cases/top_bad.txt
	@echo "port-buffer-cases: the good pair passed and both broken netlists failed"

# ---------------------------------------------------------------------------
# Scan inputs reach only SI pins
# ---------------------------------------------------------------------------
# The proof behind the func mode's false path from scan_in*: each scan_in bit
# meets only SI pins of scan flops, whose SE is scan_en through buffers.
SCAN_IN_CASES := tests/cases/scan_in_cone
SCAN_IN_WORK  := $(REPORTS_BUILD)/scan_in_cone_cases
SCAN_IN_CONE   = python3 scripts/scan_in_cone.py --top $(SCAN_IN_CASES)/$(1).v --part $(SCAN_IN_CASES)/$(2).v

.PHONY: scan-in-cone scan-in-cone-cases

scan-in-cone:
	@mkdir -p $(REPORTS_BUILD)
	set -o pipefail; python3 scripts/scan_in_cone.py --top $(TOP_NETLIST) --part $(PART_NETLIST) \
	  | tee $(REPORTS_BUILD)/scan_in_cone.txt

# Passes only when the good pair passes and each broken netlist fails with
# its own message, and a missing netlist fails too.
scan-in-cone-cases:
	@mkdir -p $(SCAN_IN_WORK)
	$(call SCAN_IN_CONE,top_good,part_good)
	! $(call SCAN_IN_CONE,top_good,part_bad_data) > $(SCAN_IN_WORK)/part_bad_data.txt
	grep -q '^FAIL scan_in\[1\]: scan_in\[1\] > u_part0/scan_in\[1\] meets u_part0/capture_reg/D (SDFHx1_ASAP7_75t_L), not a scan flop.s SI pin' \
	  $(SCAN_IN_WORK)/part_bad_data.txt
	! $(call SCAN_IN_CONE,top_good,part_bad_enable) > $(SCAN_IN_WORK)/part_bad_enable.txt
	grep -q '^FAIL scan_in\[0\]: u_part0/chain_reg\[0\]/SE > u_part0/test_mode > test_mode: SE comes from port test_mode, not scan_en' \
	  $(SCAN_IN_WORK)/part_bad_enable.txt
	grep -q '^FAIL scan_in\[1\]: u_part0/lane_reg/SE > u_part0/tie_se/L: SE is driven by TIELOx1_ASAP7_75t_L, not a buffer' \
	  $(SCAN_IN_WORK)/part_bad_enable.txt
	! $(call SCAN_IN_CONE,top_bad_open,part_good) > $(SCAN_IN_WORK)/top_bad_open.txt
	grep -q '^FAIL scan_in\[4\]: scan_in\[4\] reaches no SI pin, the chain is open' $(SCAN_IN_WORK)/top_bad_open.txt
	! $(call SCAN_IN_CONE,top_good,part_bad_inverted) > $(SCAN_IN_WORK)/part_bad_inverted.txt
	grep -q '^FAIL scan_in\[3\]: u_part1/lane_reg/SE > .*: SE is the complement of scan_en (1 inverter)' \
	  $(SCAN_IN_WORK)/part_bad_inverted.txt
	! $(call SCAN_IN_CONE,top_good,missing) > $(SCAN_IN_WORK)/missing.txt
	grep -q '^FAIL scan_in_cone: cannot run, cannot read $(SCAN_IN_CASES)/missing.v' $(SCAN_IN_WORK)/missing.txt
	@echo "scan-in-cone-cases: the good pair passed and each broken netlist failed"
