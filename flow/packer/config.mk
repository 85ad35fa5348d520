# Packer partition

export DESIGN_NAME = bpe_packer
export DESIGN_NICKNAME = packer
MACROS = $(packer_MACROS)

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
