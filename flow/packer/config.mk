# Packer partition

export DESIGN_NAME = bpe_packer
export DESIGN_NICKNAME = packer
MACROS = $(packer_MACROS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Clock tree
# Fed two levels up, the packer's memories were clocked 25 ps ahead of its
# earliest register; one level up they fall within the registers' spread.
export MEMORY_CLOCK_CLIMB = 1
