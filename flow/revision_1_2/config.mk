# The revision 1.2 level keeps the released flow and changes what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# SPARE CELLS
# At 27 um this level's first run left one repair buffer, which the repair
# placed after the clusters in the channel under the south-west weight bank,
# 33.3 um from the nearest cluster. Covering to 25 um leaves 5 um of the
# 30 um reach for the cells that repair and the tree add later.
export SPARE_REACH = 25
