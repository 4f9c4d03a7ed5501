# The hand-off views keep their own thread count. This file stays apart from tools.mk, which every
# layout stage counts among its inputs, so that a change here reruns no stage of the flow.
PNR_RUN_THREADS = $(PNR) -no_init -no_splash -threads $(3) -exit -log $(2) $(1)
