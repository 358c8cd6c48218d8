# trial Z: trial X with 200 congestion iterations, since the first route's overflow still fell at
# its 75th
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trial_x.mk
export GLOBAL_ROUTE_ARGS = -congestion_iterations 200 -congestion_report_iter_step 5 -verbose
