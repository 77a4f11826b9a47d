# Signal pins of the released layouts. Each level of 1.1, the grade and the 32-flit derivative reads
# its pin file in the floorplan (flow/pin_map.tcl), so that a new layout keeps the pins of its
# release's hand-off LEF. The files are derived from those LEFs, which a build of release 1.4
# (commit 04241a3) writes byte for byte as the releases did: make release-pins RELEASE_BUILD=FOLDER.
RELEASE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# release LEF, pin file, module and layout of each: 1.1's partition and top, the derivative's
RELEASE_PIN_SETS := \
  cpb_port/views/cpb_port.lef:$(RELEASE_PORT_PINS):cpb_port:partition_of_release_1.1 \
  cpb_top/views/cpb_top.lef:$(RELEASE_TOP_PINS):cpb_top:top_of_release_1.1 \
  cpb_port_d32/views/cpb_port.lef:$(D32_PORT_PINS):cpb_port_d32:derivative_partition_of_release_1.3 \
  cpb_top_d32/views/cpb_top.lef:$(D32_TOP_PINS):cpb_top_d32:derivative_top_of_release_1.3

.PHONY: release-pins check-release-pins

release-pins:
	test -n "$(RELEASE_BUILD)" || { echo "release-pins: give RELEASE_BUILD, the build folder of release 1.4"; exit 1; }
	for set in $(RELEASE_PIN_SETS); do \
	  set -- $$(echo $$set | tr : ' '); \
	  python3 scripts/die_pins.py derive --reference $(RELEASE_BUILD)/$$1 --tech-lef $(RELEASE_TECH_LEF) --design $$3 \
	    --source "$$(echo $$4 | tr _ ' ')" --target release-pins --output $$2 || exit 1; \
	done

# Each hand-off LEF against the pin file of its release, pin by pin: 1.1 and the grade against
# release 1.1, the derivative against release 1.3. A pin file with one pin displaced must fail.
RELEASE_PINS_DIR := $(BUILD)/checks/release_pins
RELEASE_PIN_CHECKS = \
  $(HANDOFF)/cpb_port/cpb_port.lef:$(RELEASE_PORT_PINS):cpb_port \
  $(HANDOFF)/cpb_top/cpb_top.lef:$(RELEASE_TOP_PINS):cpb_top \
  $(GRADE_HANDOFF)/cpb_port/cpb_port.lef:$(RELEASE_PORT_PINS):cpb_port_1250 \
  $(GRADE_HANDOFF)/cpb_top/cpb_top.lef:$(RELEASE_TOP_PINS):cpb_top_1250 \
  $(D32_HANDOFF)/cpb_port_d32/cpb_port_d32.lef:$(D32_PORT_PINS):cpb_port_d32 \
  $(D32_HANDOFF)/cpb_top_d32/cpb_top_d32.lef:$(D32_TOP_PINS):cpb_top_d32

check-release-pins:
	rm -rf $(RELEASE_PINS_DIR)
	mkdir -p $(RELEASE_PINS_DIR)
	awk '/^- die1_flit_data\[5\] /{pin=1} pin && /PLACED/{$$4+=192; pin=0} {print}' $(RELEASE_TOP_PINS) > $(RELEASE_PINS_DIR)/top_pins_displaced.def
	status=0; python3 scripts/die_pins.py compare --reference $(RELEASE_TOP_PINS) --tech-lef $(RELEASE_TECH_LEF) \
	  --layout $(RELEASE_PINS_DIR)/top_pins_displaced.def --report $(RELEASE_PINS_DIR)/displaced.txt > /dev/null || status=$$?; \
	  test $$status = 1 || { echo "check-release-pins: FAIL, a pin file with die1_flit_data[5] displaced by 0.192 um gave status $$status, not 1"; exit 1; }
	status=0; \
	for check in $(RELEASE_PIN_CHECKS); do \
	  set -- $$(echo $$check | tr : ' '); \
	  python3 scripts/die_pins.py compare --reference $$2 --tech-lef $(RELEASE_TECH_LEF) --layout $$1 \
	    --report $(RELEASE_PINS_DIR)/$$3.txt > /dev/null 2>&1 || status=1; \
	  echo "$$3: $$(tail -n 1 $(RELEASE_PINS_DIR)/$$3.txt)"; \
	done; \
	test $$status = 0 || { echo "check-release-pins: FAIL"; exit 1; }
	echo "check-release-pins: PASS" | tee $(RELEASE_PINS_DIR)/check_release_pins.txt
