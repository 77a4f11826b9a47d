# The power-recovered derivative's build: folders, designs, constraints and module names, the
# partition's outline, and its layout settings (doc/specification.rst, Power-recovered derivative).
# The stages behind the clock tree depend on this file, so a change of a setting builds them again.
D32LP_VARS := SYNTH_DIR=$(D32LP_SYNTH_DIR) PORT_DIR=$(D32LP_PORT_DIR) TOP_DIR=$(D32LP_TOP_DIR) \
  PORT_DESIGN=designs/cpb_port_d32lp.json TOP_DESIGN=designs/cpb_top_d32lp.json \
  PORT_SDC_NAME=cpb_port_d32lp TOP_SDC_NAME=cpb_top_d32lp PORT_MODULE=cpb_port_d32lp TOP_MODULE=cpb_top_d32lp \
  PORT_OUTLINE=flow/d32lp/port_outline.tcl CTS_CLEAR_MACRO_ROW=1 CTS_BALANCE_FIRST_LATEST=1 \
  CTS_MACRO_LEAD=40 CTS_GATED_MACROS=1 ECO_SHIFT_SDC=constraints/cpb_top_d32lp.shift_eco.sdc \
  CTS_BUFFER_ROOT_INPUTS=1 SCAN_FIRST_ROOT=1 FLOW_SETTINGS=flow/d32lp/settings.mk BUMP_MAP_CENTRED=1 PORT_HOLD_DELAY_CELLS=1
