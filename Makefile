# Gaura-WPMR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

# Threads for every tool, so that runs side by side stay within the machine
THREADS ?= 4
export THREADS
export FLOW_THREADS := $(THREADS)
export OMP_NUM_THREADS := $(THREADS)

# ABC hangs with a long TMPDIR when TERM is unset, as it is in CI
export TMPDIR := /tmp

TOP := gaura_wpmr
CONFIG := signoff/$(TOP).toml
BUILD := build/$(TOP)
SIGNOFF := signoff run $(CONFIG) -j $(THREADS)

RTL := $(shell jq -r '.files[]' design.json)

# Rebuild a stage when the content of its inputs changes, whatever their dates.
# $(call content_stamp,STAMP,INPUTS) rewrites STAMP only when the inputs' hashes differ from those it holds.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

.PHONY: FORCE help synth bench early ci signoff release

help:
	@echo "make synth      synthesize $(TOP) into $(BUILD)/synth"
	@echo "make bench      run signoff's lock, design and bench checks"
	@echo "make early      run signoff --early on the placed database"
	@echo "make ci         what CI runs: bench, the flow through global placement, early and the floorplan check"
	@echo "make signoff    rebuild everything to GDS and run the whole sign-off"
	@echo "make release    the same with the release bars, under which an open item fails"
	@echo "make streaming-power  power, IR drop and current density of the built layout while it streams"

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL) flow/elaborate.tcl flow/synth.tcl))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: yosys on $(words $(RTL)) files, logs in $(SYNTH_DIR)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL)" yosys -c flow/elaborate.tcl > $(SYNTH_DIR)/elaborate.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/elaborate.log; echo "synth: elaboration failed"; exit 1; }
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) yosys -c flow/synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/yosys.log; echo "synth: failed"; exit 1; }
	@grep -E "ABC buffers removed" $(SYNTH_DIR)/yosys.log | tail -n 1
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(SYNTH_DIR)/stat.txt

synth: $(NETLIST)

# Physical stages, which define PLACED_ODB, FINAL_ODB, FINAL_GDS and the targets place, final and check-floorplan
include flow/stages.mk

# The project's own checks on the final layout and the RTL
include tests/checks/checks.mk

# Pad list of the final layout
include flow/pad_list.mk

# Model, vectors and unit tests
.PHONY: vectors check-vectors model-test unit

vectors:
	python3 model/gen_coef.py
	python3 model/gen_vectors.py

# The committed coefficient package and cases must equal what the generators write now
check-vectors:
	@mkdir -p build/model/check
	python3 model/gen_coef.py --out build/model/check/wpmr_coef_pkg.sv
	diff -q rtl/wpmr_coef_pkg.sv build/model/check/wpmr_coef_pkg.sv
	python3 model/gen_vectors.py --out build/model/check/cases > build/model/check/gen.log
	diff -r -x README.md build/model/check/cases tests/cases
	@echo "check-vectors: committed package and cases are current"

model-test:
	python3 tests/model/test_model.py

unit:
	python3 tests/unit/tree/run_tree.py
	bash tests/unit/eq/run.sh
	python3 tests/unit/infra/run.py
	python3 tests/unit/gating/run.py
	python3 tests/unit/chip/run.py

# Sign-off runs, each in a folder of its own since a run empties its folder
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) --only $(BENCH_CHECKS) --out build/signoff/bench

early: $(PLACED_ODB)
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# Run every CI step, even after a failure, and close with the tally
# Steps after place take the placed database as it stands (make -o), so that a failed placement is not run again.
CI_STEPS := model-test check-vectors unit check-xprop bench place early check-floorplan

ci:
	@passed=0; failed=0; hold=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$hold $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	  if [[ $$step == place ]]; then hold="-o $(PLACED_ODB)"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off, then the project's own checks; every step runs, and the target fails if any failed.
# The checks that read the run's parasitics and currents come after it.
# RELEASE=1 applies the release bars, under which an open item fails, and RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)

# The antenna check reads only the GDS and runs on one core for about half an hour, and the survivor proofs read
# only the RTL and take about ten minutes on four cores, so both run beside the rest.
signoff: $(NETLIST) $(FINAL_ODB) $(FINAL_GDS)
	@failed=""; mkdir -p $(CHECK_OUT); \
	$(MAKE) --no-print-directory check-antenna > $(CHECK_OUT)/check-antenna.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory check-survivors > $(CHECK_OUT)/check-survivors.log 2>&1 & survivors=$$!; \
	for step in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || failed="$$failed signoff"; \
	for step in $(POST_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	wait $$survivors || failed="$$failed check-survivors"; \
	cat $(CHECK_OUT)/check-survivors.log; \
	wait $$antenna || failed="$$failed check-antenna"; \
	cat $(CHECK_OUT)/check-antenna.log; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

release:
	$(MAKE) --no-print-directory signoff RELEASE=1

# Latency report from bench runs with a probe bound in; name the run with RUN=
.PHONY: latency-report
latency-report:
	$(if $(RUN),,$(error set RUN, for example make latency-report RUN=r08))
	python3 tests/latency/run_probe.py --out build/latency --threads $(THREADS)
	python3 tests/latency/latency_report.py --run $(RUN) --logs build/latency --out runs/reports/latency_report.rst

# Power, IR drop and current density while streaming, on the signed-off layout: sign-off's power and ir checks
# on the workload run's window from the first soft value (about 199.9 us) to the last compared symbol
# (about 238.3 us), with no reset inside, then the project's current density check on that run's currents.
# The configuration is written into the build folder, since it is a measurement and not a sign-off level.
STREAMING := build/streaming
STREAMING_FROM_NS := 200000
STREAMING_TO_NS := 238000

.PHONY: streaming-power
streaming-power: $(NETLIST) $(FINAL_ODB) $(FINAL_GDS)
	@mkdir -p $(STREAMING)
	@printf 'include = "$(CONFIG)"\nname = "$(TOP)"\n\n[power]\nfrom_ns = $(STREAMING_FROM_NS)\nto_ns = $(STREAMING_TO_NS)\n' \
	  > $(STREAMING)/streaming.toml
	signoff run $(STREAMING)/streaming.toml -j $(THREADS) --only power,ir --out $(STREAMING)/signoff
	python3 tests/checks/layout.py --gds $(FINAL_GDS) --odb $(FINAL_ODB) --ir-dir $(STREAMING)/signoff/ir \
	  --out $(STREAMING)/layout
	@jq -r '.figures | to_entries[] | select(.key | test("power|ir_drop")) | "\(.key) \(.value)"' \
	  $(STREAMING)/signoff/report.json

# Hand-off views for chip integration, from the signed-off database and sign-off's own extraction.
# The rule rebuilds no stage, so that the views come from the layout that sign-off judged. Run make signoff first.
HANDOFF := build/handoff
HANDOFF_CHECK := build/checks/handoff
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func scan_shift scan_capture

# $(call handoff_view,LOG,SETTINGS) runs one session of flow/handoff.tcl
handoff_view = echo "handoff: $(1)"; \
  HANDOFF_DIR=$(HANDOFF) FLOW_BUILD=$(BUILD) $(2) openroad -no_splash -threads $(THREADS) -exit flow/handoff.tcl \
  > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }

.PHONY: handoff handoff-check
handoff:
	@for file in $(FINAL_ODB) $(FINAL_GDS) $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_SPEF)/$(corner).spef); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_SPEF)/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef; done
	@$(call handoff_view,layout,HANDOFF_VIEW=layout)
	@for mode in $(HANDOFF_MODES); do $(call handoff_view,$$mode,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode); done
# Write the timing model of each corner in a session of its own, with its own parasitics
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_view,$$corner,HANDOFF_VIEW=liberty HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef); \
	done
	tclsh flow/handoff_manifest.tcl $(HANDOFF) $(HANDOFF_CORNERS) -- $(HANDOFF_MODES)
	@cat $(HANDOFF)/manifest.txt

# Read every view as an integrator would, and hold the slack to sign-off's own figures
handoff-check:
	python3 tests/checks/handoff_check.py --handoff $(HANDOFF) --report $(SIGNOFF_OUT)/report.json \
	  --threads $(THREADS) --out $(HANDOFF_CHECK)
