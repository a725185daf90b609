# ============================================================================
# metal.mk : revision 1.3 RTL made from the revised RTL and its patch
# ============================================================================

METAL_DIR  := $(BUILD)/metal
METAL_RTL  := $(METAL_DIR)/rtl
METAL_MARK := $(METAL_RTL)/.patched

.PHONY: metal-rtl

$(METAL_DIR)/rtl.key: FORCE
	$(call stage_key,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch eco/metal/rtl.patch,$(sort $(notdir $(wildcard rtl/*.sv))),true)

metal-rtl: $(METAL_MARK)
$(METAL_MARK): $(METAL_DIR)/rtl.key $(REVISED_MARK)
	rm -rf $(METAL_DIR)/rtl.tmp
	mkdir -p $(METAL_DIR)/rtl.tmp
	cp -r $(REVISED_RTL) $(METAL_DIR)/rtl.tmp/rtl
	rm -f $(METAL_DIR)/rtl.tmp/rtl/.patched
	patch -d $(METAL_DIR)/rtl.tmp -p1 --no-backup-if-mismatch -s < eco/metal/rtl.patch
	rm -rf $(METAL_RTL)
	mv $(METAL_DIR)/rtl.tmp/rtl $(METAL_RTL)
	rmdir $(METAL_DIR)/rtl.tmp
	touch $@
