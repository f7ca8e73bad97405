# Hand-off views for chip integration

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_FINAL = $(FLOW_DIR)/results/final
HANDOFF_RUN = $(HANDOFF_WORK)/signoff_run.txt
HANDOFF_SUMMARY = $(HANDOFF_WORK)/readback_summary.txt
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2

# Every view carries the level's top module name, the macro's name in the chip
export HANDOFF_TOP = $(TOP)

HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .lef _SS.lib _FF.lib .v _SS.spef _FF.spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_LOOPS = $(HANDOFF_DIR)/$(TOP)_accumulator_loops.txt
HANDOFF_STATUS = $(HANDOFF_DIR)/$(TOP)_status.txt
HANDOFF_DIFFERENCES = flow/handoff_differences$(GRADE_SUFFIX).tsv

# Level of the views, whose final DEF must be its released one, and the lists of its open items
HANDOFF_LEVEL = $(LEVEL_KEY)
HANDOFF_PENDING = $(strip tb/pending $(wildcard signoff/pending))

# Run one session with its log, print its progress lines and stop at its failure
# Arguments: log name, command
handoff_session = mkdir -p $(HANDOFF_WORK); $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
  grep -E '^(Handoff|PASS|FAIL)' $(HANDOFF_WORK)/$(1).log; \
  test $$status -eq 0 || { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }

# Run one read-back with its log, print its progress lines and note its failure in the shell variable failed
# Arguments: log name, command
handoff_check_session = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || failed="$$failed $(1)"; \
  grep -E '^(Handoff|PASS|FAIL)' $(HANDOFF_WORK)/$(1).log

.PHONY: handoff handoff_check handoff_signoff_run outline_match

handoff: $(HANDOFF_RUN) $(HANDOFF_LOOPS) handoff_check
	ls -l $(HANDOFF_VIEWS) $(HANDOFF_LOOPS) $(HANDOFF_SUMMARY) $(HANDOFF_STATUS)
	cat $(HANDOFF_STATUS)
ifeq ($(GRADE),1250)
	$(MAKE) --no-print-directory outline_match OUTLINE_VIEW=lef
endif

# Layout sessions on four threads, leaving the flow's own count alone
$(HANDOFF_DIR)/%: private LAYOUT_THREADS = 4

# Merged GDS of the final layout, once the sign-off run has passed its checks
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FINAL)/$(TOP).gds | $(HANDOFF_RUN)
	mkdir -p $(@D)
	cp $< $@

# Functional constraints without the input drivers, for the timing models
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc $(GRADE_CONSTRAINTS)
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# Released database and sign-off run of the final layout, checked on every call and before any view is written
# A final DEF other than the level's released one stops the hand-off first. The record is rewritten only when the
# run, its layout or the constraints change, so that the views are made again only then. A missing run, a verdict
# other than PASS, or a run of another layout or of other constraints stops the hand-off, since the views would not be
# those that the sign-off judged. The constraints are the files of each mode and the grade's vars, which the run must
# have set alike. The status names the level's rows of the pending lists. It is removed first and written anew on
# every call, so that a stopped hand-off leaves none behind.
$(HANDOFF_RUN): handoff_signoff_run flow/handoff_signoff.tcl flow/handoff_check.tcl flow/handoff_status.tcl
	rm -f $(HANDOFF_STATUS)
	$(call check_release_def,$(HANDOFF_LEVEL),$(HANDOFF_FINAL)/$(TOP).def)
	@$(call handoff_session,signoff,HANDOFF_SIGNOFF=$(SIGNOFF_OUT) HANDOFF_DEF=$(REPORT_DEF) HANDOFF_RECORD=$@ \
	  HANDOFF_CONSTRAINTS="$(HANDOFF_MODES:%=constraints/%.sdc)" \
	  HANDOFF_VARIABLES="$(foreach mode,$(HANDOFF_MODES),$(mode) {$(CONSTRAINT_VARIABLES_$(mode))})" tclsh flow/handoff_signoff.tcl)
	@$(call handoff_session,status,HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_RECORD=$@ HANDOFF_PENDING="$(HANDOFF_PENDING)" \
	  HANDOFF_STATUS=$(HANDOFF_STATUS) tclsh flow/handoff_status.tcl)

# Parasitics of one corner, those of the sign-off run
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_RUN) $(SIGNOFF_OUT)/parasitics/%.spef
	cp $(SIGNOFF_OUT)/parasitics/$*.spef $@.new
	mv $@.new $@

# Timing model of one corner from its shipped parasitics, each corner in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_WORK)/func_model.sdc \
    flow/handoff_corner.tcl flow/handoff_libraries.tcl
	@$(call handoff_session,corner_$*,HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(TOP)_$*.lib $(LAYOUT_TCL) flow/handoff_corner.tcl)

# Abstract and netlist
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v &: $(HANDOFF_FINAL)/$(TOP).gds \
    flow/handoff_views.tcl flow/handoff_libraries.tcl | $(HANDOFF_RUN)
	@$(call handoff_session,views,HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v $(LAYOUT_TCL) flow/handoff_views.tcl)

# Constraints of each mode as read against the slow corner's wires
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(GRADE_CONSTRAINTS) $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_SS.spef \
    flow/handoff_constraints.tcl flow/handoff_libraries.tcl
	@$(call handoff_session,constraints_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef \
	  HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< HANDOFF_OUT_SDC=$@ $(LAYOUT_TCL) flow/handoff_constraints.tcl)

# Accumulator loop report from the layout and parasitics that the sign-off run read
# A failed report stays in the work folder, so that the next run makes it again.
$(HANDOFF_LOOPS): $(HANDOFF_RUN) $(REPORT_DEF) $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef \
    constraints/func.sdc $(GRADE_CONSTRAINTS) scripts/report_accumulators.tcl scripts/report_common.tcl $(REPORT_RTL_DIR)/dpd_pkg.sv \
    $(REPORT_RTL_DIR)/dpd_correlator.sv
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/accumulators* $@
	@( $(call accumulator_sessions,$(HANDOFF_WORK)/accumulators.txt,$(HANDOFF_WORK),REPORT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  REPORT_SIGNOFF=$(SIGNOFF_OUT) REPORT_SHORT=$(HANDOFF_WORK)/accumulators_short.txt) ) > $(HANDOFF_WORK)/accumulators.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Found|Expecting)' $(HANDOFF_WORK)/accumulators.log; \
	  test $$status -eq 0 || { echo "handoff: the accumulator loop report failed, see $(HANDOFF_WORK)/accumulators.txt"; exit 1; }
	cp $(HANDOFF_WORK)/accumulators.txt $@
	cat $(HANDOFF_WORK)/accumulators_short.txt

# Short copy of the loop report for runs/, named after the sign-off run and the checkout
# The checkout is named before the file is written, which would otherwise mark it as changed.
runs/ballarat_dpd$(GRADE_SUFFIX)_accumulator_loops.txt: $(HANDOFF_LOOPS)
	checkout=$$(git describe --always --dirty 2>/dev/null || echo unknown); \
	{ echo "# Written by 'make $@' (scripts/report_accumulators.tcl) from $(HANDOFF_LOOPS), sign-off run $(SIGNOFF_OUT) of $$(date -r $(SIGNOFF_OUT)/report.json +%F), checkout $$checkout"; \
	  cat $(HANDOFF_WORK)/accumulators_short.txt; } > $@
	cat $@

# Read every view back, each in a session of its own, sum up its figures beside the sign-off's and fail at the end if any
# failed or if any differs from the sign-off beyond the tolerance without a listed cause
handoff_check: $(HANDOFF_VIEWS) $(HANDOFF_RUN) flow/handoff_check.tcl flow/handoff_check_model.tcl \
    flow/handoff_check_netlist.tcl flow/handoff_check_lef.tcl flow/handoff_summary.tcl $(HANDOFF_DIFFERENCES)
	@echo "== GDS against the final layout's"
	cmp $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds
	@echo "== parasitics against the sign-off run's"
	cmp $(SIGNOFF_OUT)/parasitics/SS.spef $(HANDOFF_DIR)/$(TOP)_SS.spef
	cmp $(SIGNOFF_OUT)/parasitics/FF.spef $(HANDOFF_DIR)/$(TOP)_FF.spef
	rm -f $(HANDOFF_WORK)/figures_* $(HANDOFF_SUMMARY)
	@failed=""; \
	for corner in SS FF; do \
	  echo "== timing model at $$corner"; \
	  $(call handoff_check_session,check_model_$$corner,HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/$(TOP)_$$corner.lib $(HANDOFF_STA) flow/handoff_check_model.tcl); \
	  for mode in $(HANDOFF_MODES); do \
	    echo "== netlist, parasitics and $$mode constraints at $$corner"; \
	    $(call handoff_check_session,check_netlist_$${mode}_$$corner,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef $(HANDOFF_STA) flow/handoff_check_netlist.tcl); \
	  done; \
	done; \
	echo "== abstract and ports"; \
	$(call handoff_check_session,check_lef,HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef HANDOFF_DEF=$(HANDOFF_FINAL)/$(TOP).def \
	  HANDOFF_PORTS_NETLIST=$(HANDOFF_WORK)/ports_netlist_func_SS.txt \
	  HANDOFF_PORTS_SS=$(HANDOFF_WORK)/ports_model_SS.txt HANDOFF_PORTS_FF=$(HANDOFF_WORK)/ports_model_FF.txt \
	  HANDOFF_FIGURES_SS=$(HANDOFF_WORK)/figures_SS.txt HANDOFF_FIGURES_FF=$(HANDOFF_WORK)/figures_FF.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl); \
	echo "== read-back against the sign-off"; \
	$(call handoff_check_session,summary,HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_RECORD=$(HANDOFF_RUN) \
	  HANDOFF_DIFFERENCES=$(HANDOFF_DIFFERENCES) HANDOFF_SUMMARY=$(HANDOFF_SUMMARY) tclsh flow/handoff_summary.tcl); \
	test ! -f $(HANDOFF_SUMMARY) || cat $(HANDOFF_SUMMARY); \
	test -z "$$failed" || { echo "handoff: failed:$$failed, see their logs in $(HANDOFF_WORK)"; exit 1; }

# Outline and pins of the two grades, which must be alike, since the chip's floorplan takes either grade
# OUTLINE_VIEW=lef compares the hand-off abstracts, def the final layouts. The 1.25 GHz grade's hand-off runs it on
# the abstracts, so the 1.125 GHz grade's must be there.
OUTLINE_VIEW ?= lef
OUTLINE_FILES_lef = $(foreach grade,1125 1250,$(BUILD_DIR_$(grade))/handoff/ballarat_dpd.lef)
OUTLINE_FILES_def = $(foreach grade,1125 1250,$(BUILD_DIR_$(grade))/flow/results/final/ballarat_dpd.def)

outline_match:
	test -n "$(OUTLINE_FILES_$(OUTLINE_VIEW))" || { echo "outline match: OUTLINE_VIEW is lef or def, not $(OUTLINE_VIEW)"; exit 1; }
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/compare_outlines.py $(OUTLINE_FILES_$(OUTLINE_VIEW)) > $(HANDOFF_WORK)/outline_match_$(OUTLINE_VIEW).txt; \
	  status=$$?; cat $(HANDOFF_WORK)/outline_match_$(OUTLINE_VIEW).txt; exit $$status
