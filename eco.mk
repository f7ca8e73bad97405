# ECO 1: saturation status

# The released rtl/, model/ and tb/ stay as they are. The ECO's change is eco/saturation.patch, which make applies to a
# copy of the three folders under build/eco1/source, named by design_eco1.json.
ECO_DIR = build/eco1
ECO_PATCH = eco/saturation.patch
ECO_FOLDERS = rtl model tb
ECO_RELEASED = $(wildcard $(addsuffix /*,$(ECO_FOLDERS)))
ECO_SOURCE = $(ECO_DIR)/source
ECO_EDIT = $(ECO_DIR)/edit
ECO_DESIGN_DESCRIPTION = design_eco1.json
ECO_SIGNOFF_CONFIG = signoff/ballarat_dpd_eco1.toml

.PHONY: eco_source eco_edit eco_patch eco_synth eco_bench

# Patched copy of the sources
eco_source: $(ECO_SOURCE)/applied

# Apply with no fuzz and stop on any reject, so that the patch never lands on sources it was not made from
$(ECO_SOURCE)/applied: $(ECO_PATCH) $(ECO_RELEASED)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FOLDERS) $(ECO_SOURCE)/
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH) \
	  > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco_source: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	cat $(ECO_DIR)/patch.log
	touch $@

# Editable copy of the patched sources, the input of eco_patch; an existing copy is kept
eco_edit: $(ECO_SOURCE)/applied
	test -d $(ECO_EDIT) || { mkdir -p $(ECO_EDIT) && cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_FOLDERS)) $(ECO_EDIT)/; }
	@echo "eco_edit: edit $(ECO_EDIT), then run make eco_patch"

# Renew the patch from the edited copy against the released sources, with a/ and b/ paths for -p1 and no dates.
# diff exits with 1 when the trees differ, and only 2 is an error.
eco_patch:
	test -d $(ECO_EDIT) || { echo "eco_patch: no edited copy in $(ECO_EDIT), run make eco_edit first"; exit 1; }
	rm -rf $(ECO_DIR)/diff
	mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	cp -r $(ECO_FOLDERS) $(ECO_DIR)/diff/a/
	cp -r $(addprefix $(ECO_EDIT)/,$(ECO_FOLDERS)) $(ECO_DIR)/diff/b/
	mkdir -p eco
	cd $(ECO_DIR)/diff && { diff -ruN a b > patch.diff; test $$? -le 1; }
	sed -E -e '/^diff -ruN /d' -e 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(ECO_DIR)/diff/patch.diff > $(ECO_PATCH)
	test -s $(ECO_PATCH) || { echo "eco_patch: the edited copy equals the released sources"; exit 1; }
	grep '^+++ ' $(ECO_PATCH)

# Synthesis of the patched RTL, by the project's own rule, in a folder of its own
eco_synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory synth DESIGN_DESCRIPTION=$(ECO_DESIGN_DESCRIPTION) SYNTH_DIR=$(ECO_DIR)/synth

# Testbench runs of the patched copy
eco_bench: $(ECO_SOURCE)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(ECO_DIR)/signoff/bench
