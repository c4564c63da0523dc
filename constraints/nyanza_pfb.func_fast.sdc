# Function mode of the fast grade: 160 MHz core clock. Every core budget, bound and
# uncertainty of the function mode derives from core_period.
set core_period 6.25
source constraints/nyanza_pfb.func_common.sdc
