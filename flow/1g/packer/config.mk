# Packer partition at 1 GHz

include $(dir $(lastword $(MAKEFILE_LIST)))../../packer/config.mk
