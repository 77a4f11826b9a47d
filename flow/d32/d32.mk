# The 32-flit derivative: the release 1.1 function with the buffer depth doubled. Its patches are
# applied after those of release 1.1 to a copy of rtl/ and tb/, which keeps both releases as they were.

D32_DIR := $(BUILD)/d32
D32_PATCHES := eco/rtl.patch eco/tb.patch d32/rtl.patch d32/tb.patch

.PHONY: d32-sources

$(D32_DIR)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(D32_PATCHES)
	$(stamp)

$(D32_DIR)/sources.done: $(D32_DIR)/sources.sha
	rm -rf $(D32_DIR)/rtl $(D32_DIR)/tb $(D32_DIR)/copy
	mkdir -p $(D32_DIR)/copy
	cp -r rtl tb $(D32_DIR)/copy/
	cd $(D32_DIR)/copy && for patch in $(D32_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	mv $(D32_DIR)/copy/rtl $(D32_DIR)/copy/tb $(D32_DIR)/
	rmdir $(D32_DIR)/copy
	touch $@

d32-sources: $(D32_DIR)/sources.done
