include flow/common.mk
include $(filter-out flow/common.mk,$(wildcard flow/*.mk))

.DEFAULT_GOAL := bank-place
