# trial O: trial M with the response region holding the response register alone, the response
# buffer placed freely beside it
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_m.mk
export RESPONSE_REGION_PATTERNS = u_pipe.response_register*
