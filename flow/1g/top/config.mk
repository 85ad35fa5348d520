# Engine top level at 1 GHz

include $(dir $(lastword $(MAKEFILE_LIST)))../../top/config.mk
