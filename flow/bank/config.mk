# Index bank partition

export DESIGN_NAME = bpe_bank
export DESIGN_NICKNAME = bank
MACROS = $(bank_MACROS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
