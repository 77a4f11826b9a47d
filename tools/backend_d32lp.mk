# Options of the layout tool for the top of the power-recovered derivative, the repair rules of the
# 1.0 top (tools/backend_top.mk).
$(BUILD)/cpb_top_d32lp/%: export FLOW_HOLD_OPTIONS = $(TOP_HOLD_OPTIONS)
