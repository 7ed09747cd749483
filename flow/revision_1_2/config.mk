# The revision 1.2 level keeps the released flow and changes what follows.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# SPARE CELLS
# The placement repair, which runs after the clusters, put a buffer of an
# input port's net in the channel under the south-west weight bank, 33.3 um
# from the nearest cluster, in this level's first run. The cover therefore
# takes the rows as well as the logic, a point every 5 um.
export SPARE_COVER_ROWS = 1
export SPARE_ROW_STEP   = 5

# PORT BUFFERS
# The buffers and inverters of the ports are held from the resize step on.
# The level's scripts are inputs of its floorplan stage, so an edit of
# them lays the level out again.
export POST_RESIZE_TCL = $(FLOW_ROOT)/flow/revision_1_2/place_repair.tcl
FLOW_EXTRA_INPUTS = $(wildcard $(FLOW_ROOT)/flow/revision_1_2/*.tcl)
