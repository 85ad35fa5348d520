# Index bank partition at 1 GHz

include $(dir $(lastword $(MAKEFILE_LIST)))../../bank/config.mk
