# ---------------------------------------------------------------------------
# Makefile : Dagupan-L2PC build, flow and sign-off targets
# ---------------------------------------------------------------------------
SHELL     := /bin/bash
BUILD     := build
NUM_CORES ?= 8

export FLOW_HOME

.PHONY: all ci bench model reset-check pictures handoff signoff clean

all: handoff

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
bench:
	signoff run signoff/l2pc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

model:
	MODEL_BUILD=$(CURDIR)/$(BUILD)/model sh models/run.sh

# No control output of the top unknown after reset (Icarus, four-state)
reset-check:
	bash scripts/reset_check.sh

# ---------------------------------------------------------------------------
# Physical design, one fragment per level
# ---------------------------------------------------------------------------
include flow/part.mk
include flow/top.mk

# ---------------------------------------------------------------------------
# The project's own checks on the final databases and netlists
# ---------------------------------------------------------------------------
include flow/flat_timing.mk
include flow/gate_sim.mk
include flow/reports.mk

# ---------------------------------------------------------------------------
# Hand-off views of both levels
# ---------------------------------------------------------------------------
include flow/handoff.mk

# The top's stages choose their partition views when make starts, so the
# tree views are written by a make of their own first. The two levels then
# route side by side. The IR analysis runs before the views, which copy its
# reports; its verdict is taken by make signoff (ir-drop-verdict).
handoff:
	$(MAKE) --no-print-directory part-tree-views
	$(MAKE) --no-print-directory -j2 part-abstract top-route
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory ir-drop \
	  || echo "handoff: ir-drop failed or missed its limit; handoff-views checks that its reports exist"
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views

# ---------------------------------------------------------------------------
# Sign-off of both levels and the project's own checks
# ---------------------------------------------------------------------------
# Every step runs, so that one miss does not hide the next; the target fails
# if any step failed. signoff exits 0 on OPEN, when every miss is pending.
SIGNOFF_STEPS = "signoff run signoff/l2pc_part.toml -j $(NUM_CORES)" \
                "signoff run signoff/l2pc_top.toml -j $(NUM_CORES)" \
                "$(MAKE) flat-timing" "$(MAKE) scan-shift" "$(MAKE) bist-gates" \
                "$(MAKE) level-report" "$(MAKE) ir-drop-verdict" \
                "$(MAKE) port-buffer-check" "$(MAKE) scan-in-cone"

signoff: handoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $$step || { failed=$$((failed + 1)); echo "== failed: $$step"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Layout pictures in doc/images, from the routed databases
# ---------------------------------------------------------------------------
pictures: part-final top-final
	PICTURE_ODB=$(BUILD)/l2pc_part/results/asap7/l2pc_part/base/6_final.odb PICTURE_BOXES=$(BUILD)/part_boxes.txt \
	  PICTURE_STRAP_LAYERS="M5 M6" openroad -exit -no_splash scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py $(BUILD)/part_boxes.txt doc/images/l2pc_part_routed.png 480
	PICTURE_ODB=$(BUILD)/l2pc_top/results/asap7/l2pc_top/base/6_final.odb PICTURE_BOXES=$(BUILD)/top_boxes.txt \
	  PICTURE_STRAP_LAYERS="M8" openroad -exit -no_splash scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py $(BUILD)/top_boxes.txt doc/images/l2pc_top_routed.png 1040

# ---------------------------------------------------------------------------
# Checks held in CI
# ---------------------------------------------------------------------------
ci:
	bash .ci/checks.sh

clean: part-clean top-clean
