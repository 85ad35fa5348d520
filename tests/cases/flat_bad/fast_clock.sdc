# The top's constraints at a 400 ps core clock, which no layout of the engine meets
set ::env(CORE_PERIOD_PS) 400
source flow/constraints/bpe_top.sdc
