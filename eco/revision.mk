# ============================================================================
# revision.mk : revised RTL made from the frozen RTL and its patch
# ============================================================================

REVISED_DIR  := $(BUILD)/revised
REVISED_RTL  := $(REVISED_DIR)/rtl
REVISED_MARK := $(REVISED_RTL)/.patched

.PHONY: revised-rtl

# The key holds a digest of the frozen RTL and the patch, so the copy is made
# again when their content changes and not when a file is only touched.
$(REVISED_DIR)/rtl.key: FORCE
	$(call stage_key,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch,$(sort $(notdir $(wildcard rtl/*.sv))),true)

revised-rtl: $(REVISED_MARK)
$(REVISED_MARK): $(REVISED_DIR)/rtl.key
	rm -rf $(REVISED_DIR)/rtl.tmp
	mkdir -p $(REVISED_DIR)/rtl.tmp
	cp -r rtl $(REVISED_DIR)/rtl.tmp/rtl
	patch -d $(REVISED_DIR)/rtl.tmp -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	rm -rf $(REVISED_RTL)
	mv $(REVISED_DIR)/rtl.tmp/rtl $(REVISED_RTL)
	rmdir $(REVISED_DIR)/rtl.tmp
	touch $@

# Gate-level patch, its proof and the revised synthesis
include tools/revision.mk
