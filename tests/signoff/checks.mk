# PROJECT CHECKS
# By default they judge the final layout and the synthesized netlist. A metal-only change is judged
# by giving its database, netlist and folders (CHECK_ODB, CHECK_NETLIST, CHECKS_OUT, SIGNOFF_OUT).
.PHONY: checks checks-database check-rules check-skew check-power check-scan check-xprop check-antenna check-bad-inputs

CHECK := tests/signoff/run.sh
CHECK_ODB ?= $(PNR)/6_final.odb
CHECK_SPARES ?= $(PNR)/6_final_spares.csv
CHECK_NETLIST ?= $(SYNTH_OUT)/fdmd.v
CHECK_GDS ?= $(PNR)/6_final.gds
CHECKS_OUT ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff/fdmd
BENCH_ROOT ?= .

export CHECKS_OUT SIGNOFF_OUT BENCH_ROOT

checks: checks-database check-antenna

checks-database: check-rules check-skew check-power check-scan check-xprop

check-rules: $(RULES)
	RULES_ODB=$(CHECK_ODB) RULES_OUT=$(CHECKS_OUT)/rules $(CHECK) check-rules 1800 openroad -no_init -exit -threads 1 tests/signoff/check_rules.tcl

check-skew:
	SKEW_ODB=$(CHECK_ODB) $(CHECK) check-skew 1800 tests/signoff/check_skew.sh

check-power: $(CHECK_NETLIST)
	POWER_SOURCE_ODB=$(CHECK_ODB) POWER_SOURCE_NETLIST=$(CHECK_NETLIST) $(CHECK) check-power 5400 tests/signoff/check_power.sh

check-scan: $(RULES)
	SCAN_ODB=$(CHECK_ODB) $(CHECK) check-scan 3600 tests/signoff/check_scan.sh

check-xprop: $(CHECK_NETLIST)
	XPROP_NETLIST=$(CHECK_NETLIST) $(CHECK) check-xprop 1800 tests/signoff/check_xprop.sh

check-antenna:
	ANTENNA_GDS=$(CHECK_GDS) $(CHECK) check-antenna 5400 tests/signoff/check_antenna.sh

# Every check must fail on its bad input. Their logs stay in build/checks.
check-bad-inputs: export CHECKS_OUT = $(BUILD)/checks
check-bad-inputs: $(RULES) $(CHECK_NETLIST)
	BAD_SOURCE_ODB=$(CHECK_ODB) BAD_SOURCE_SPARES=$(CHECK_SPARES) SKEW_SOURCE_ODB=$(CHECK_ODB) \
		POWER_SOURCE_ODB=$(CHECK_ODB) POWER_SOURCE_NETLIST=$(CHECK_NETLIST) SCAN_ODB=$(CHECK_ODB) \
		XPROP_SOURCE=$(CHECK_NETLIST) tests/signoff/bad_inputs.sh
