# Runs one stage script of flow/ under --no-guess, so that a constraint that matches
# nothing or a value that laypnr would default stops the stage. The closing checks of
# check_run are left to the stages themselves and to sign-off.
check_run {}
source $::env(STAGE_SCRIPT)
