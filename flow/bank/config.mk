# Index bank partition

export DESIGN_NAME = bpe_bank
export DESIGN_NICKNAME = bank
MACROS = $(bank_MACROS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Clock tree
# A gated memory's clock buffer is fed this many levels above the nearest
# register leaf, so that the memory is clocked within its registers' spread.
# Fed one level up, the memories were clocked 20 ps after the latest register.
export MEMORY_CLOCK_CLIMB = 2
