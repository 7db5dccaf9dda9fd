# Tile binner: the release 1.3 RTL and bench, patched into a copy of the frozen release 1.2 sources

.PHONY: eco-rtl

ECO_DIR    := $(BUILD)/eco
ECO_PATCH  := eco/release_1_3.patch
ECO_INPUTS  = $(ECO_PATCH) design.json flow/lib/eco_design.py $(sort $(shell find rtl tb -type f))

eco-rtl: $(ECO_DIR)/design.json

$(STAMPS)/eco_rtl: FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

# The copy is rebuilt whole, so that a file that the patch no longer touches is back to release 1.2.
$(ECO_DIR)/design.json: $(STAMPS)/eco_rtl
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb design.json $(ECO_DIR)/
	patch -p1 -s --batch --forward --no-backup-if-mismatch -r - -d $(ECO_DIR) -i $(abspath $(ECO_PATCH))
	$(PYTHON) flow/lib/eco_design.py design.json $(ECO_DIR) > $@.tmp
	mv $@.tmp $@
