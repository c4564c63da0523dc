# Runs one stage script of flow/ under --no-guess, so that a constraint that matches
# nothing or a value that laypnr would default stops the stage. The closing checks of
# check_run are left to the stages themselves and to sign-off.
check_run {}
# The detailed router names the LEF rules that it does not hold. Metal density is left to
# fill and the decks, and current density is no limit of the block, so these pass.
check_run -allow {DRT-9890:PREFERENCLOSURE DRT-9890:MINIMUMDENSITY DRT-9890:MAXIMUMDENSITY DRT-9890:DCCURRENTDENSITY}
source $::env(STAGE_SCRIPT)
