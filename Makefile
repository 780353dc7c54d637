LEVEL ?= xbar_slice

.DEFAULT_GOAL := place

include tools/flow.mk
