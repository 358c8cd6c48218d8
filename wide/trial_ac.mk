# trial AC: the settings of wide/config.mk with the update register alone in its region, the update
# buffer placed freely: beside the tcp_upd pins the buffer's inputs took 232 more delay cells for
# the ports' hold margin than the compact's (769 against 537), over the port class's limit
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
export UPDATE_REGION_PATTERNS = u_pipe.update_register*
