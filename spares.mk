# Spare cells

.PHONY: check_spares spares_trial test_spares

# Spares of a later stage against the placed design: STAGE is 4_cts, 5_route, 5_4_eco or 6_final
# SPARE_DEF names another DEF of that stage, such as a bad input of tests/cases/spares, and SPARE_PLACED another placed DEF.
# SPARES_USED names a file of the spares that an ECO uses, one instance name to a line. Those may be connected
# anew, and every other spare must still be connected as placed.
STAGE ?= 4_cts
SPARE_PLACED ?= $(RESULTS)/3_place.def
SPARE_DEF ?= $(RESULTS)/$(STAGE).def
SPARES_USED ?=

check_spares: $(SPARE_PLACED) $(SPARE_DEF)
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/check_spares_$(STAGE).txt
	python3 scripts/check_spares.py --placed $(SPARE_PLACED) --def $(SPARE_DEF) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  > $(REPORTS_DIR)/check_spares_$(STAGE).txt; \
	  status=$$?; cat $(REPORTS_DIR)/check_spares_$(STAGE).txt; exit $$status

# Trial on the block's own layout: the grade's flow with spare cells, in a build folder of its own, through the
# clock tree. The block's own build and flow are left as they are.
SPARE_TRIAL_DIR = $(BUILD_DIR)/spares_trial
SPARE_TRIAL = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_TRIAL_DIR) NETLIST=$(NETLIST) DPD_SPARES=1

spares_trial: $(NETLIST)
	$(SPARE_TRIAL) check_floorplan
	$(SPARE_TRIAL) cts
	$(SPARE_TRIAL) check_spares STAGE=4_cts

# Bad inputs of tests/cases/spares, cut at run time from the derivative's DEFs of every stage
# SPARE_CASES_RESULTS names another results folder of the derivative, which is only read.
SPARE_CASES_RESULTS ?= $(K3_RESULTS)

test_spares:
	python3 tests/spares/run_cases.py --results $(SPARE_CASES_RESULTS) --work $(K3_DIR)/spare_cases
