# Every build reads a patched copy of rtl/ and tb/, which keep release 1.0 as it was: the change of
# release 1.1 (eco/) and the paired freeing of release 1.5 (fix/).
SRC_DIR := $(BUILD)/sources
SRC_PATCHES := eco/rtl.patch eco/tb.patch fix/rtl.patch

.PHONY: sources

$(SRC_DIR)/sources.sha: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(SRC_PATCHES)
	$(stamp)

$(SRC_DIR)/sources.done: $(SRC_DIR)/sources.sha
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb $(SRC_DIR)/copy
	mkdir -p $(SRC_DIR)/copy
	cp -r rtl tb $(SRC_DIR)/copy/
	cd $(SRC_DIR)/copy && for patch in $(SRC_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	mv $(SRC_DIR)/copy/rtl $(SRC_DIR)/copy/tb $(SRC_DIR)/
	rmdir $(SRC_DIR)/copy
	touch $@

$(SRC_DIR)/rtl/%.sv $(SRC_DIR)/tb/%.sv: $(SRC_DIR)/sources.done ;

sources: $(SRC_DIR)/sources.done
