# Project checks beside the sign-off command

# The final layout by default. Point CHECK_ODB at an earlier database (3_place, 4_cts) while the flow grows.
TOP ?= gaura_wpmr
BUILD ?= build/$(TOP)
THREADS ?= 4
CHECK_ODB ?= $(BUILD)/6_final.odb
CHECK_GDS ?= $(BUILD)/6_final.gds
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_SIGNOFF ?= build/signoff/$(TOP)
CHECK_OUT := build/checks

.PHONY: check-scan check-xprop check-clocks check-layout check-antenna check-survivors check-trials clock-report port-slack gate-lead

# Flush every scan chain of the layout's netlist
check-scan:
	python3 tests/checks/scan_shift.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) --threads $(THREADS) \
	  --out $(CHECK_OUT)/scan

# Look for unknown control outputs after reset in the RTL
check-xprop:
	python3 tests/checks/xprop.py --out $(CHECK_OUT)/xprop

# Insertion, skew, hold cells and the SRAM table, on the sign-off run's parasitics, which must be newer than the database
check-clocks:
	python3 tests/checks/clocks.py --odb $(CHECK_ODB) --spef-dir $(CHECK_SIGNOFF)/parasitics --threads $(THREADS) \
	  --out $(CHECK_OUT)/clocks

# Write the clock report of a run for the integrator, e.g. make clock-report CLOCK_RUN=r08 CLOCK_COMMIT=1234abc.
# It lists the clock check's misses, and fails only where it cannot be written.
clock-report:
	@test -n "$(CLOCK_RUN)" -a -n "$(CLOCK_COMMIT)" || { echo "clock-report: set CLOCK_RUN and CLOCK_COMMIT"; exit 1; }
	python3 tests/checks/clocks.py --odb $(CHECK_ODB) --spef-dir $(CHECK_SIGNOFF)/parasitics --threads $(THREADS) \
	  --out $(CHECK_OUT)/clock_report --report runs/reports/clock_report.rst --run $(CLOCK_RUN) --commit $(CLOCK_COMMIT)

# Worst setup and hold slack of each port interface, on the sign-off run's parasitics, one corner a session
port-slack:
	@mkdir -p $(CHECK_OUT)/ports
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PORT_CORNER=$${corner%%_*} PORT_ODB=$(CHECK_ODB) PORT_SPEF=$(CHECK_SIGNOFF)/parasitics/$$corner.spef \
	    openroad -no_init -exit tests/checks/port_slack.tcl > $(CHECK_OUT)/ports/$$corner.log 2>&1 || exit 1; \
	  grep '^ports:\|^port ' $(CHECK_OUT)/ports/$$corner.log; \
	done

# Lead of each clock gate's clock pin over the mean of its registers, slow corner
gate-lead:
	@mkdir -p $(CHECK_OUT)/gates
	LEAD_ODB=$(CHECK_ODB) LEAD_SPEF=$(CHECK_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -exit tests/checks/gate_lead.tcl > $(CHECK_OUT)/gates/gate_lead.log 2>&1 || \
	  { tail -5 $(CHECK_OUT)/gates/gate_lead.log; exit 1; }
	grep '^gates:' $(CHECK_OUT)/gates/gate_lead.log

# TopMetal2 spacing in the GDS, and current density from the sign-off run's IR analysis
check-layout:
	python3 tests/checks/layout.py --gds $(CHECK_GDS) --odb $(CHECK_ODB) --ir-dir $(CHECK_SIGNOFF)/ir \
	  --out $(CHECK_OUT)/layout

# Antenna ratios in the GDS with the kit's deck edited to count a diode only where it joins
check-antenna:
	python3 tests/checks/antenna.py --gds $(CHECK_GDS) --threads $(THREADS) --out $(CHECK_OUT)/antenna

# Prove four survivors of the mutant draw equivalent while scan_en is low, with three trials that must fail
check-survivors:
	python3 tests/mutants/survivors.py --jobs 4 --out $(CHECK_OUT)/survivors

# Show that each check fails on a bad input
check-trials:
	python3 tests/checks/trials.py --odb $(CHECK_ODB) --gds $(CHECK_GDS) --chains $(CHECK_CHAINS) --threads $(THREADS) \
	  --out $(CHECK_OUT)/trials

# check-clocks and check-layout read the sign-off run's parasitics and currents, so they run after it
PROJECT_CHECKS += check-scan check-xprop
POST_SIGNOFF_CHECKS := check-clocks check-layout
