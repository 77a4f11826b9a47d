# Options of the layout tool for the top's back end, which its stage scripts take from the
# environment so that they keep to OpenROAD's commands.

# The tool's hold repair also pads ends that already meet the hold margin. At the top that padding
# put some 2,400 cells on the PCS streams, which meet hold by 30 ps, and took the hold cells over a
# tenth of the cell area; with -hold_missed_only 530 cells mended the same 304 ends.
TOP_HOLD_OPTIONS := -hold_missed_only

$(BUILD)/cpb_top/%: export FLOW_HOLD_OPTIONS = $(TOP_HOLD_OPTIONS)
