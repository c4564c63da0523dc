# Runs one stage script of flow/ under --no-guess, so that a constraint that matches
# nothing or a value that laypnr would default stops the stage. The closing checks of
# check_run are left to the stages themselves and to sign-off.
check_run {}
# The detailed router names the LEF rules that it does not hold. Metal density is left to
# fill and the decks, and current density is no limit of the block, so these pass.
check_run -allow {DRT-9890:PREFERENCLOSURE DRT-9890:MINIMUMDENSITY DRT-9890:MAXIMUMDENSITY DRT-9890:DCCURRENTDENSITY}
# Estimates forecast the extraction by the rules that the route and ECO stages extract
# with, because the platform's wire values missed the routed hold at SRAM pins by up to
# 0.5 ns. Naming PLATFORM_DIR lets -flow keep the rules when the stages source setRC.tcl,
# which then only warns (EST-0323).
source flow/config.tcl
set ::env(PLATFORM_DIR) $platform_dir
set_extraction_rules_file -flow $rc_rules
check_run -allow {EST-0323}
source $::env(STAGE_SCRIPT)
