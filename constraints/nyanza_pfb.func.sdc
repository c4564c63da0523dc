# Function mode of the standard grade: 140.8 MHz core clock.
set core_period 7.102
source constraints/nyanza_pfb.func_common.sdc
