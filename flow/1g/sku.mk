# 1 GHz speed grade: the frozen RTL laid out anew at 1000 ps, in BUILD/1g

# An alternative plan of the top (TOP_PLAN, see 1g/top/config.mk) builds in
# a folder of its own, since the stamps do not hold the plan's name.
SKU_FOLDER := 1g$(if $(TOP_PLAN),-$(TOP_PLAN))
ifneq ($(notdir $(BUILD)),$(SKU_FOLDER))
override BUILD := $(BUILD)/$(SKU_FOLDER)
endif
export CORE_PERIOD_PS := 1000.0

bank_SDC := flow/constraints/bpe_bank_1g.sdc
packer_SDC := flow/constraints/bpe_packer_1g.sdc
top_SDC := flow/constraints/bpe_top_1g.sdc
bank_CONFIG := flow/1g/bank/config.mk
packer_CONFIG := flow/1g/packer/config.mk
top_CONFIG := flow/1g/top/config.mk
# The 1 GHz files read the base's, so both count as a stage's inputs.
SKU_INPUTS := flow/1g/sku.mk $(foreach level,bank packer top,flow/constraints/bpe_$(level).sdc flow/$(level)/config.mk)

# The top's own hooks count for its stages alone
top_stages := synth floorplan place cts route final
$(foreach stage,$(top_stages),$(stage)-top do-$(stage)-top): private SKU_INPUTS += $(wildcard flow/1g/top/*.tcl) tools/plans.mk

# Closure rounds on the routed layouts, at the same period
ECO_PERIOD_PS := 1000.0
ECO_CONSTRAINTS := flow/constraints
ECO_CONSTRAINTS_SUFFIX := _1g

# The specification's SLVT share; the plan's 25% is the base's alone
VT_LIMITS := 35
TOP_POWER_FILE := signoff/bpe_top_1g.power.toml
