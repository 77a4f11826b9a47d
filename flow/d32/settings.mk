# The derivative's build: folders, designs, constraints and module names, the partition's outline, and
# its layout settings (doc/specification.rst, Derivative with 32-flit buffers). The stages behind the
# clock tree depend on this file, so a change of a setting builds them again.
D32_VARS := SYNTH_DIR=$(D32_SYNTH_DIR) PORT_DIR=$(D32_PORT_DIR) TOP_DIR=$(D32_TOP_DIR) \
  PORT_DESIGN=designs/cpb_port_d32.json TOP_DESIGN=designs/cpb_top_d32.json \
  PORT_SDC_NAME=cpb_port_d32 TOP_SDC_NAME=cpb_top_d32 PORT_MODULE=cpb_port_d32 TOP_MODULE=cpb_top_d32 \
  PORT_OUTLINE=flow/d32/port_outline.tcl CTS_CLEAR_MACRO_ROW=1 CTS_BALANCE_FIRST_LATEST=1 \
  CTS_MACRO_LEAD=40 ECO_SHIFT_SDC=constraints/cpb_top_d32.shift_eco.sdc \
  FLOW_SETTINGS=flow/d32/settings.mk
