# Hand-off views for chip integration

HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_FINAL = $(FLOW_DIR)/results/final
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_STA = sta -no_init -no_splash -exit
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/ballarat_dpd, .gds .lef _SS.lib _FF.lib .v _SS.spef _FF.spef .sdc)

# Run one session with its log, print its progress lines and stop at its failure
# Arguments: log name, command
handoff_session = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1; status=$$?; \
  grep -E '^(Handoff|PASS|FAIL)' $(HANDOFF_WORK)/$(1).log; \
  test $$status -eq 0 || { tail -20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }

.PHONY: handoff handoff_check

handoff: handoff_check
	ls -l $(HANDOFF_VIEWS)

# Layout sessions on four threads, leaving the flow's own count alone
$(HANDOFF_DIR)/%: private LAYOUT_THREADS = 4

# Merged GDS of the final layout
$(HANDOFF_DIR)/ballarat_dpd.gds: $(HANDOFF_FINAL)/ballarat_dpd.gds
	mkdir -p $(@D)
	cp $< $@

# Functional constraints without the input drivers, for the timing models
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# Parasitics and timing model of one corner, each corner in a session of its own
$(HANDOFF_DIR)/ballarat_dpd_%.lib $(HANDOFF_DIR)/ballarat_dpd_%.spef: $(HANDOFF_FINAL)/ballarat_dpd.gds $(HANDOFF_WORK)/func_model.sdc \
    flow/handoff_corner.tcl flow/handoff_libraries.tcl
	@$(call handoff_session,corner_$*,HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) \
	  HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/ballarat_dpd_$*.spef \
	  HANDOFF_LIB=$(HANDOFF_DIR)/ballarat_dpd_$*.lib $(LAYOUT_TCL) flow/handoff_corner.tcl)

# Abstract, netlist and the functional constraints as read against the slow corner's wires
$(HANDOFF_DIR)/ballarat_dpd.lef $(HANDOFF_DIR)/ballarat_dpd.v $(HANDOFF_DIR)/ballarat_dpd.sdc &: $(HANDOFF_FINAL)/ballarat_dpd.gds \
    $(HANDOFF_DIR)/ballarat_dpd_SS.spef constraints/func.sdc flow/handoff_views.tcl flow/handoff_libraries.tcl
	@$(call handoff_session,views,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/ballarat_dpd_SS.spef \
	  HANDOFF_FUNC_SDC=constraints/func.sdc HANDOFF_OUT_SDC=$(HANDOFF_DIR)/ballarat_dpd.sdc \
	  HANDOFF_LEF=$(HANDOFF_DIR)/ballarat_dpd.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/ballarat_dpd.v $(LAYOUT_TCL) flow/handoff_views.tcl)

# Read every view back
handoff_check: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff_check_model.tcl flow/handoff_check_netlist.tcl flow/handoff_check_lef.tcl
	@echo "== GDS against the final layout's"
	cmp $(HANDOFF_FINAL)/ballarat_dpd.gds $(HANDOFF_DIR)/ballarat_dpd.gds
	@for corner in SS FF; do \
	  echo "== timing model at $$corner"; \
	  $(call handoff_session,check_model_$$corner,HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_LIB=$(HANDOFF_DIR)/ballarat_dpd_$$corner.lib $(HANDOFF_STA) flow/handoff_check_model.tcl); \
	  echo "== netlist, parasitics and constraints at $$corner"; \
	  $(call handoff_session,check_netlist_$$corner,HANDOFF_CORNER=$$corner HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/ballarat_dpd.v HANDOFF_SDC=$(HANDOFF_DIR)/ballarat_dpd.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/ballarat_dpd_$$corner.spef $(HANDOFF_STA) flow/handoff_check_netlist.tcl); \
	done
	@echo "== abstract and ports"
	@$(call handoff_session,check_lef,HANDOFF_LEF=$(HANDOFF_DIR)/ballarat_dpd.lef HANDOFF_DEF=$(HANDOFF_FINAL)/ballarat_dpd.def \
	  HANDOFF_PORTS_NETLIST=$(HANDOFF_WORK)/ports_netlist_SS.txt \
	  HANDOFF_PORTS_SS=$(HANDOFF_WORK)/ports_model_SS.txt HANDOFF_PORTS_FF=$(HANDOFF_WORK)/ports_model_FF.txt \
	  HANDOFF_FIGURES_SS=$(HANDOFF_WORK)/figures_SS.txt HANDOFF_FIGURES_FF=$(HANDOFF_WORK)/figures_FF.txt \
	  $(HANDOFF_OPENROAD) flow/handoff_check_lef.tcl)
