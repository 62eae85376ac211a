# REVISION B
# Every timing repair of the flow keeps nothing in hand at ends that already meet the hold margin. The
# default repair pads such ends as well: the kit-update ECO saw some 930 of them.
REVB_REPAIR_TOOL_ARGS ?= -hold_missed_only

# Synthesis at high effort: 44 um2 less standard-cell area after layout than at medium on the same RTL.
REVB_SYNTH_OPTIONS ?= -effort high

# Clock tree of revision B, as release 1.0's.
REVB_CTS_ARGS ?= -max_skew $(CLOCK_MAX_SKEW_PS) -max_slew 55
